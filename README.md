# mocoa-mpx

mocoa-mpx is the photon coincidence and timestamp cluster of an automotive dToF SPAD sensor, built in sky130 (sky130hd cells and the kit's SRAM macros) for an 83.3 MHz core clock. It serves four macropixels of 64 SPADs. Each macropixel partition, `mpx_macropixel`, removes afterpulses and hot pixels, finds coincidences between its 16 SPAD groups in a sliding window and writes at most one timestamped event per cycle. The partition is hardened once and placed four times under the top, `mocoa_mpx`, which buffers each macropixel's events in its own 512 x 32 SRAM FIFO, closes every laser shot with end-of-shot markers, merges the four FIFOs in timestamp order onto a 34-bit readout stream and is configured over AHB-Lite on a 50 MHz fabric clock.

![Top level after detailed routing: four partitions along the north edge, the SRAM block in the south-west, the keep-out in the south-east](doc/images/mocoa_mpx_routed.png)

Release 1.2 is built by run clean-1.2c (`runs/release-1.2.rst`): one `make signoff` in a fresh clone of commit 3cde219, with `build/` linked to an empty folder, which built both levels from the RTL to GDS and ran every sign-off run and own check without a stop, in 1 hour 2 minutes. Its sign-off runs of the partition `mpx_macropixel` and of the top `mocoa_mpx` both end **SIGNOFF PASS**, with `signoff/pending` empty, and so do the release runs (`signoff run --release`) on its databases. The project's own checks pass, among them flat timing, the hand-off's budget check with the new minimum budgets, and the check of the timing views against their layouts. The partition's setup target and the top's hold target of this release are met; the clock targets, the top's setup target and its power are not, and stand under Release 1.2 and Status with what limits each.

## Targets and results

Every figure is from run clean-1.2c (commit 3cde219), read from sign-off's own reports and from the project's checks in that run, unless the Run column names another run. Top-level timing, power and IR drop rest on the partition's Liberty views and the SRAM's typical-only view, so they are estimates. Flat timing times both levels' netlists together.

| Target (specification) | Partition `mpx_macropixel` | Top `mocoa_mpx` | Run |
|---|---|---|---|
| Core clock 12.0 ns, setup at ss with 5% OCV and 360 ps uncertainty | +1.734 ns, TNS 0 (front end on its 7.0 ns budget) | +0.268 ns, TNS 0 (estimate) | clean-1.2c |
| Hold at ff, 50 ps uncertainty | +0.073 ns | +0.145 ns (estimate) | clean-1.2c |
| Scan shift 25 MHz | setup +22.23 ns, hold +0.073 ns | setup +5.94 ns, hold +0.145 ns | clean-1.2c |
| Flat timing, four contexts, ss and ff, func and shift, clock pin moved by -0.3, 0, +0.3 ns | every slack positive in both levels linked: worst setup +2.410 ns, worst hold +0.038 ns | | clean-1.2c |
| Partition registers within 300 ps of the top registers' mean | -0.146 to -0.078 ns at ss, -0.039 to -0.014 ns at ff | | clean-1.2c |
| Registers on port and macro paths within 500 ps of the mean | 0.119 ns | 0.436 ns | clean-1.2c |
| Clock-pin slew at typical, at most 150 ps | 89.9 ps | 108.0 ps | clean-1.2c |
| Global-route overflow | 0 | 0 | clean-1.2c |
| DRC, router markers, antenna, LVS | 0, 0, 0, clean | 0, 0, 0, clean | clean-1.2c |
| Outline goal (die area) | 322,870 um2 against at most 322,900 | 4,064,773 um2 against at most 4,065,000 | clean-1.2c |
| Planned cells | 13,411 synthesized against 13,000 | 5,983 synthesized of its own, against 9,000 planned (specification corrected to about 6,000) | clean-1.2c; mpx-window-bins |
| `WINDOW_BINS` from 6 to 12, nearest 13,000 cells | 6 (13,411; 13,475 at 8; 13,571 at 12) | | mpx-window-bins |
| Partition 1:1.5 at 50% utilization | 463.68 x 696.32 um, 1:1.502, 49.9% at the floorplan, 62.9% routed with taps | | clean-1.2c |
| Top near 1.25:1, channels under 30 um | | 2,254.00 x 1,803.36 um, 1.250, 20.24 um channels | clean-1.2c |
| Cell area | 190,067 um2 (16,549 cells) | 112,409 um2 (10,657 cells) besides the macros | clean-1.2c |
| South-east keep-out 200 x 200 um, no cells, no met1 to met4 | | held (hard blockage, met1 to met4 obstructions) | clean-1.2c (floorplan check) |
| One event per cycle per partition, one readout word per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | clean-1.2c (`test=workload`) |
| Event in its SRAM within 8 cycles | write sampled at edge f + 7, asserted in every bench run; event path setup slack at least +5.597 ns at ss in all four contexts | | clean-1.2c (bench, flat timing) |
| Static IR drop, 1.5% per level, 3% both | 0.014% (fed over its own pins) | 0.257% (fed at the west and east ends of the met5 straps; estimate); both 0.271% | clean-1.2c (`make ir-sum`) |
| Power (workload, typical) | 24.41 mW | 145.80 mW with the four partitions (estimate) | clean-1.2c |
| Coverage 90% lines and branches | 100% and 97.8% | 100% and 99.3% | clean-1.2c |
| Mutants 85% and 70% | 100% and 95% | 93.3% and 100% | clean-1.2c |
| Partition budgets cover the top's delays in both modes, and the top honours each minimum | every group, and every pass-through group meets its rule; least margin 0.777 ns (front end in `shift`), 0.877 ns in `func`; every minimum honoured with 0.052 ns or more beyond the 0.3 ns clock offset | | clean-1.2c (`make handoff`) |
| Timing views agree with their layouts at ss, tt and ff | every port and arc within tolerance at ss, tt and ff; worst 52 ps (clock-to-output), checks within 7 ps | every port and arc within tolerance at ss, tt and ff; worst 16 ps, checks within 1 ps; `clk_core` insertion 3.90 to 5.13 ns at ss | clean-1.2c (`make views-check`) |
| Sign-off verdict in the run | SIGNOFF PASS (29 checks) | SIGNOFF PASS (31 checks) | clean-1.2c |
| Release bars (`signoff run --release`) | SIGNOFF PASS (29 checks, 403 s) | SIGNOFF PASS (31 checks, 666 s) | clean-1.2c |

The targets of release 1.2, against release 1.1 (run clean-1.1-whole) and run clean-1.2, which built the same partition and the top without the larger hold margin at global route. Clock figures time both levels flat on sign-off's extracted wires (the hand-off set's clock tables); the top's are estimates.

| Target of release 1.2 | Release 1.1 | Run clean-1.2 | Release 1.2 | Met | Run |
|---|---|---|---|---|---|
| Partition setup at ss at least +1.5 ns on its sign-off budgets | +0.674 ns | +1.734 ns | +1.734 ns | yes | clean-1.2c |
| Partition hold at ff no lower than +0.029 ns | +0.029 ns | +0.073 ns | +0.073 ns | yes | clean-1.2c |
| Top setup at ss at least +0.75 ns | +0.358 ns | +0.219 ns | +0.268 ns | no | clean-1.2c |
| Top hold at ff no lower than +0.098 ns | +0.098 ns | +0.025 ns | +0.145 ns | yes | clean-1.2c |
| `clk_core` mean insertion at the top's registers, 3.6 ns at ss | 4.572 ns (1.70 ns at ff) | 4.575 ns (1.702 ns at ff) | 4.597 ns (1.710 ns at ff) | no | clean-1.2c |
| Spread of the top's registers and SRAM clock pins, 0.40 ns at ss | 0.965 ns (0.38 ns at ff) | 0.807 ns (0.297 ns at ff) | 0.779 ns (0.286 ns at ff) | no | clean-1.2c |
| Worst clock transition 0.30 ns at ss, top tree and partitions' trees | 0.661 and 0.326 ns | 0.545 and 0.379 ns | 0.478 and 0.379 ns | no | clean-1.2c |
| `clk_fabric` spread no wider than release 1.1's | 0.185 ns | 0.331 ns | 0.331 ns (0.101 ns at ff) | no | clean-1.2c |
| Top power at typical not to rise | 144.62 mW | 145.72 mW | 145.80 mW | no | clean-1.2c |

## Using the repository

You need the tools installed on the project's build machine: OpenROAD-flow-scripts and OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Magic and Netgen, the sky130A PDK under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every level and is the only source of a sign-off verdict.

| Command | What it does |
|---|---|
| `make test` | the test run that continuous integration calls: the bench, coverage and mutants through `signoff --only`, the partition flow through global placement with its checks, `signoff run --early` on the partition's `global_place.odb`, partition placement, scan stitching and placed views at ss, tt and ff, the placed partition's pins against the committed list, top placement on those views, `signoff run --early` on the top's `place.odb` with the partitions timed by their placed views, the floorplan check, the feed-point check, the RTL freeze check, the failing cases of the IR sum and of the hand-off budget table, and the four-state simulation; it ends with a passed and failed count |
| `make signoff` | everything from a clean checkout: both levels from the RTL to GDS, the partition's pin check, `signoff run` on the partition, its timing views, `signoff run` on the top, the project's own checks (flat timing, scan shift, IR sum, floorplan, four-state, feed points), the hand-off set and the check of its views; it fails at the end if any check failed |
| `make synth-macropixel`, `make place-macropixel` | partition synthesis, and the stages through detailed placement |
| `make route-macropixel`, `make signoff-macropixel`, `make abstract-macropixel` | partition scan stitching, clock tree, routing and GDS; its whole sign-off run; its abstract and its timing views (one corner a session, on the sign-off run's SPEF, so after that run) |
| `make synth-top`, `make place-top`, `make route-top`, `make signoff-top` | the same for the top, on the routed partition's views |
| `make handoff` | the hand-off set in `build/handoff`: both levels' GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF at each corner and constraints by mode, the partition's first and second budget tables by mode beside the flat timing figures, the flat timing reports and the top's clock insertion at ss and ff, listed in `MANIFEST.tsv` with checksums, the commit and each file's run and verdict; needs both whole sign-off runs and flat timing, and fails when a budget group does not cover its flat timing figure in either mode or a pass-through group is under its rule |
| `make views-check` | each level's hand-off Liberty views at ss, tt and ff against timing the routed netlist on sign-off's SPEF under the same constraints: ports of LEF, Liberty and netlist, every setup and hold check, clock-to-output and the clock insertion, within 20 ps plus 2%; report in `build/views_check` |
| `make worst-paths` | each level's worst setup path at ss and worst hold path at ff in `func` from the sign-off reports, with stages, repeaters, wire share and clock stages, in `build/worst_paths.txt` |
| `signoff run signoff/NAME.toml --release --out build/release/NAME` | the release bars on a level's built databases (NAME is `mpx_macropixel` or `mocoa_mpx`); the partition's first, since the top reads its verdict |
| `make flat-timing` | flat timing of both routed levels at ss and ff, in `func` and `shift`, with each partition's clock moved by -0.3, 0 and +0.3 ns, and the partitions' register arrival against the top's mean |
| `make scan-shift` | shifts a known stream through every scan chain of both routed levels in Icarus |
| `make ir-sum` | adds both levels' static IR drop from their whole sign-off runs and judges it against 3% |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make pin-check`, `make pin-list` | the routed partition's outline and every pin's layer and rectangle against `designs/mpx_macropixel.pins`, or write that list from the routed abstract |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `make rtl-freeze` | the files under `rtl/` must be the frozen RTL of `runs/rtl-freeze.sha256` |
| `make power-sources`, `make power-sources-check` | write or check the top's feed points in its sign-off configuration |
| `make views` | run-time copies of the SRAM's LEF and Liberty |

Each own check is shown failing on bad inputs by a target of the same name ending in `-bad` or `-cases`. `make views-check-bad` needs a built hand-off set, so continuous integration does not run it. Every stage saves `build/LEVEL/STAGE.odb` and reruns only when the content of its inputs changes.

## RTL freeze

The RTL is frozen at commit ba95b53 (`runs/rtl-freeze.rst`). The outlines that 50% utilization and the floorplan give: the partition 463.68 x 696.32 um (322,870 um2, core 310,258 um2), the top 2,254.00 x 1,803.36 um (4,064,773 um2).

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking, resets, power and budgets.
- `doc/interface.rst`: ports and registers of both levels, with the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the guide for chip integration and the hand-off set.
- `doc/verification.rst`: the bench, coverage, mutants and the project's own checks.
- `runs/`: the run table and a record of each run that decided something.

## Release 1.2

Release 1.2 is the layout of run clean-1.2c at commit 3cde219 (`runs/release-1.2.rst`). It changes no RTL and no function, and the partition keeps its outline and every pin (`make pin-check`). Release 1.1 had given every partition input and output the same -0.35 ns minimum budget, so the partition padded its reset with eight hold buffers and its front end with two slow delay cells, and its setup slack was +0.674 ns; the top's `clk_core` tree spread its registers 0.965 ns at ss with clock transitions up to 0.661 ns. What changed, and why (runs record dev-1.2 has each step and the runs that judged it):

- The partition's minimum budgets are set from what the top delivers at ff: each group's earliest figure in flat timing, less the 0.3 ns clock offset that the specification allows and 0.05 ns, rounded down to 0.05 ns (from -0.40 ns on the front end to +0.10 ns on the reset). `make handoff` fails when a written minimum differs from the budget table or when the top does not honour it.
- The partition's reset is distributed by a buffer tree from its pin, with no hold buffer; the front end's delay cells are a `clkdlybuf4s50_2` at the pin and a `clkdlybuf4s50_1` at the registers; the flow closes the partition on the budgets that sign-off judges. The partition's setup slack rose to +1.734 ns.
- The top's `clk_core` tree has a repeated trunk along the band below the partitions, a delay chain for each half of the partition row, `sdlclkp_4` clock gates, a slew repair on every tree net, a balance that moves clock gates, leaves and SRAM clock pins as units, and register leaves split at gaps of more than 150 um. The spread fell to 0.779 ns at ss and the worst top tree transition to 0.478 ns; the insertion, 4.597 ns, did not move.
- Global route's hold repair at the top keeps 0.25 ns of margin instead of 0.05 ns, because the routed wires took up to 0.06 ns beyond what repair reached: the top's hold slack rose from +0.025 ns to +0.145 ns (run top-hold-margin).
- The hand-off set carries the clock transitions by group at ss and ff, and `make power-split` splits each level's power into the clock network and the rest.

`signoff run --release` on both levels, on the run's databases, gives the verdicts in the table above. `make handoff` writes the hand-off set into `build/handoff` with:

- both levels' GDS, LEF abstract, Liberty at ss, tt and ff, netlist, SPEF at each corner, and constraints for `func` and `shift`, resolved on the routed database;
- the partition's first and second budget tables by mode, with the minimum budgets, beside the worst figures of the first flat run and of this run's flat timing, and for each pass-through group the top pin, its budget, the delay between the pins and the rule's figure;
- the flat timing reports of all four contexts at ss and ff, in both modes, with each partition's clock moved by -0.3, 0 and +0.3 ns;
- the top's clock insertion, spread and clock transitions by group at ss and ff;
- `MANIFEST.tsv`, with each file's checksum, source, sign-off run and verdict, the commit of the build and the commit of the hand-off.

`doc/integration.rst` is the guide for chip integration: outline and pins, keep-out, power feeds and IR-drop shares, clock insertion, resets, scan, timing views and constraints by mode, with the new minimum budgets.

Run clean-1.2, one `make signoff` from a clean checkout of commit 789fb5a, built the same partition and the top with the 0.05 ns hold margin; it passed sign-off at both levels and every own check, with the top's hold at +0.025 ns, and stands in the release record as the earlier run. Run clean-1.2b, the same `make signoff` at commit 3cde219 on an earlier build machine, passed both sign-off runs with the figures of this release; its build folder was lost with that machine before its hand-off set and release runs were read, so run clean-1.2c repeated it.

Release 1.1 was the layout of run clean-1.1-whole, one `make signoff` from a clean checkout of commit 7757665 (an earlier attempt, run clean-1.1, at commits c2874c0 and 7db6b81), recorded at ed1b390 and 4493c8d (`runs/release-1.1.rst`). It set the partition's budgets on the ports that the top wires straight through by the pass-through rule, wrote the timing views on sign-off's SPEF with the derates' share, and checked them against their layouts.

Release 1.0 was the layout of run clean-signoff, one `make signoff` from a clean checkout of commit c2c168e, handed off at commit 3cdae9c and recorded at d453db6 (`runs/release-1.0.rst`).

## Status

Both levels are routed at full size on the designed floorplan, with GDS, and pass sign-off at the release bars on the databases of run clean-1.2c. `signoff/pending` is empty: no check is waived. What is still open, thin, estimated or not run:

- Release 1.2 misses these targets of its own, each after the attempts that runs record dev-1.2 lists (`runs/release-1.2.rst` names what limits each): top setup +0.268 ns against +0.75 ns (+0.358 ns in release 1.1); mean `clk_core` insertion 4.597 ns at ss against 3.6 ns; the spread of the top's registers and SRAM clock pins 0.779 ns against 0.40 ns; the worst clock transition 0.478 ns on the top's tree and 0.379 ns in the partitions' against 0.30 ns; `clk_fabric`'s spread 0.331 ns against release 1.1's 0.185 ns; and the top's power, 145.80 mW against 144.62 mW. The top's worst setup path is `laser_fire` into the shot sequencer, whose input delay counts from a register clocked 0.54 ns after the capture register; the head-word path that limited run clean-1.2 has +0.327 ns.
- Some figures are worse than release 1.1's, each within its limit: flat timing's worst hold is +0.038 ns (+0.126 ns), on a config output with the partition clocked 0.3 ns early, since the partitions now sit 0.08 to 0.15 ns before the top's mean at ss where they sat 0.02 to 0.04 ns after it; the registers on the top's port and macro paths lie within 0.436 ns of the mean (0.387 ns), against 0.5 ns; the top's shift setup is +5.94 ns (+6.38 ns); the top's cell area grew to 112,409 um2 (104,413 um2), 5,593 um2 of it in the 579 hold buffers of the larger hold margin.
- The timing views agree with their layouts (`make views-check` passes), but only under the constraints' own 5% derates, which are built into their checks, and only at the constraints' boundary slews and loads. The top's view keeps setup checks on `ahb_hresetn`, `rst_core_n`, `scan_en` and `test_mode` into the other clock that include the capture clock's latency, so they are optimistic under a bound that ignores latency; meet the port budgets for those ports instead (`doc/integration.rst`).
- The top's timing, power and IR drop rest on the SRAM's typical-only view (timed with a 10% derate) and on the partition's timing views, so they are estimates; flat timing, which links both levels' netlists, passes.
- The minimum budgets hold for this top with 0.052 to 0.398 ns to spare beyond the 0.3 ns clock offset (run clean-1.2c). A rebuilt top that moves a group's earliest arrival by more than that fails `make handoff`, and the minimum must then be set again by the rule.
- The top holds 5,983 synthesized cells of its own against the 9,000 planned before the RTL; the specification gives the as-built estimate and its cause, and nothing was added to reach the plan.
- Mutants that still survive are listed in `doc/verification.rst` with what was tried; several are argued equivalent without a proof.
- The floorplan check reads the partition before scan stitching and leaves its chain count unchecked; the scan shift simulation checks every chain of both routed levels.
- The top's early sign-off in continuous integration times the partitions by views of their placed database, written before scan stitching, whose scan pins have no timing arcs. The top's paths through `scan_in` and `scan_out` 15:0 are therefore not judged there, and neither is any slack. The whole sign-off run judges them on the routed views.
- The bad-input runs of the clock tables, of the power split and of the views check (`tests/cases/clock_figures_bad/run.sh`, `tests/cases/power_split_bad/run.sh`, `make views-check-bad`) need a built hand-off set; they ran by hand on run clean-1.2c's, and each case failed as it must, but continuous integration does not run them.
- Continuous integration runs the function checks, the partition's flow through global placement with its pin check, the top's placement, the early sign-off of each level on its placed database and the fast own checks, not the routed stages, the whole sign-off runs or `make views-check-bad`, which needs a built hand-off set. `make signoff` took 1 hour 2 minutes on this machine in run clean-1.2c (2 hours 21 minutes for run clean-1.2 on an earlier, slower build machine).
