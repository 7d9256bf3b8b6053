# Checks that sign-off does not make: flat timing and scan shift

.PHONY: flat-timing flat-timing-bad scan-shift scan-shift-bad

# Time both levels flat at ss and ff in both modes, with each partition's clock moved by -0.3, 0 and +0.3 ns
flat-timing:
	scripts/flat_timing.sh

# Show that flat timing fails on a slow event path and on a missing SPEF
flat-timing-bad:
	tests/cases/flat_timing_bad/run.sh

# Shift a known stream through every scan chain of both levels
scan-shift:
	scripts/scan_shift.sh

# Show that the shift simulation fails on a chain with one flop skipped
scan-shift-bad:
	tests/cases/scan_shift_bad/run.sh
