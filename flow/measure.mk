# Clock network power of both levels

.PHONY: power-split

# Split each level's typical power into its clock network and the rest, from its whole sign-off run
power-split:
	scripts/power_split.sh build/mocoa_mpx/signoff build/power/mocoa_mpx.tsv
	scripts/power_split.sh build/signoff/mpx_macropixel build/power/mpx_macropixel.tsv

# Show that the split fails on a total that disagrees with the sign-off and on a run without its power step
.PHONY: power-split-bad
power-split-bad:
	tests/cases/power_split_bad/run.sh
