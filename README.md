# mocoa-mpx

mocoa-mpx is the photon coincidence and timestamp cluster of an automotive dToF SPAD sensor, built in sky130 (sky130hd cells and the kit's SRAM macros) for an 83.3 MHz core clock. It serves four macropixels of 64 SPADs. Each macropixel partition, `mpx_macropixel`, removes afterpulses and hot pixels, finds coincidences between its 16 SPAD groups in a sliding window and writes at most one timestamped event per cycle. The partition is hardened once and placed four times under the top, `mocoa_mpx`, which buffers each macropixel's events in its own 512 x 32 SRAM FIFO, closes every laser shot with end-of-shot markers, merges the four FIFOs in timestamp order onto a 34-bit readout stream and is configured over AHB-Lite on a 50 MHz fabric clock.

![Top level after detailed routing: four partitions along the north edge, the SRAM block in the south-west, the keep-out in the south-east](doc/images/mocoa_mpx_routed.png)

Release 1.1 is built by run clean-1.1-whole (`runs/release-1.1.rst`): one `make signoff` in a fresh clone of commit 7757665, with `build/` linked to an empty folder, which built both levels from the RTL to GDS and ran every sign-off run and own check without a stop, in 2 hours 33 minutes. Its sign-off runs of the partition `mpx_macropixel` and of the top `mocoa_mpx` both end **SIGNOFF PASS**, with `signoff/pending` empty, and so do the release runs (`signoff run --release`) on its databases. The project's own checks pass, among them the hand-off's budget check and the check of the timing views against their layouts. What is open, estimated or thin stands under Status.

## Targets and results

Every figure is from run clean-1.1-whole (commit 7757665), read from sign-off's own reports and from the project's checks in that run, unless the Run column names another run. Top-level timing, power and IR drop rest on the partition's Liberty views and the SRAM's typical-only view, so they are estimates. Flat timing times both levels' netlists together.

| Target (specification) | Partition `mpx_macropixel` | Top `mocoa_mpx` | Run |
|---|---|---|---|
| Core clock 12.0 ns, setup at ss with 5% OCV and 360 ps uncertainty | +0.674 ns, TNS 0 (front end on its 7.0 ns budget) | +0.358 ns, TNS 0 (estimate) | clean-1.1-whole |
| Hold at ff, 50 ps uncertainty | +0.029 ns | +0.098 ns (estimate) | clean-1.1-whole |
| Scan shift 25 MHz | setup +20.72 ns, hold +0.096 ns | setup +6.38 ns, hold +0.098 ns | clean-1.1-whole |
| Flat timing, four contexts, ss and ff, func and shift, clock pin moved by -0.3, 0, +0.3 ns | every slack positive in both levels linked: worst setup +1.503 ns, worst hold +0.126 ns | | clean-1.1-whole |
| Partition registers within 300 ps of the top registers' mean | +0.019 to +0.035 ns at ss, +0.017 to +0.026 ns at ff | | clean-1.1-whole |
| Registers on port and macro paths within 500 ps of the mean | 0.149 ns | 0.387 ns | clean-1.1-whole |
| Clock-pin slew at typical, at most 150 ps | 84.8 ps | 110.7 ps | clean-1.1-whole |
| Global-route overflow | 0 | 0 | clean-1.1-whole |
| DRC, router markers, antenna, LVS | 0, 0, 0, clean | 0, 0, 0, clean | clean-1.1-whole |
| Outline goal (die area) | 322,870 um2 against at most 322,900 | 4,064,773 um2 against at most 4,065,000 | clean-1.1-whole |
| Planned cells | 13,411 synthesized against 13,000 | 5,983 synthesized of its own, against 9,000 planned (specification corrected to about 6,000) | clean-1.1-whole; mpx-window-bins |
| `WINDOW_BINS` from 6 to 12, nearest 13,000 cells | 6 (13,411; 13,475 at 8; 13,571 at 12) | | mpx-window-bins |
| Partition 1:1.5 at 50% utilization | 463.68 x 696.32 um, 1:1.502, 49.9% at the floorplan, 61.4% routed with taps | | clean-1.1-whole |
| Top near 1.25:1, channels under 30 um | | 2,254.00 x 1,803.36 um, 1.250, 20.24 um channels | clean-1.1-whole |
| Cell area | 185,310 um2 (16,627 cells) | 104,413 um2 (9,941 cells) besides the macros | clean-1.1-whole |
| South-east keep-out 200 x 200 um, no cells, no met1 to met4 | | held (hard blockage, met1 to met4 obstructions) | clean-1.1-whole (floorplan check) |
| One event per cycle per partition, one readout word per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | clean-1.1-whole (`test=workload`) |
| Event in its SRAM within 8 cycles | write sampled at edge f + 7, asserted in every bench run; event path setup slack at least +4.90 ns at ss in all four contexts | | clean-1.1-whole (bench, flat timing) |
| Static IR drop, 1.5% per level, 3% both | 0.015% (fed over its own pins) | 0.257% (fed at the west and east ends of the met5 straps; estimate); both 0.272% | clean-1.1-whole (`make ir-sum`) |
| Power (workload, typical) | 24.51 mW | 144.62 mW with the four partitions (estimate) | clean-1.1-whole |
| Coverage 90% lines and branches | 100% and 97.8% | 100% and 99.3% | clean-1.1-whole |
| Mutants 85% and 70% | 100% and 95% | 93.3% and 100% | clean-1.1-whole |
| Partition budgets cover the top's delays in both modes | every group, and every pass-through group meets its rule; least margin 0.935 ns (front end in `shift`), 1.035 ns in `func` | | clean-1.1-whole (`make handoff`) |
| Timing views agree with their layouts at ss, tt and ff | every port and arc within tolerance at ss, tt and ff; worst 41 ps (clock-to-output), checks within 5 ps | every port and arc within tolerance at ss, tt and ff; worst 16 ps, checks within 4 ps; `clk_core` insertion 3.80 to 5.21 ns at ss | clean-1.1-whole (`make views-check`) |
| Sign-off verdict in the run | SIGNOFF PASS (29 checks) | SIGNOFF PASS (31 checks) | clean-1.1-whole |
| Release bars (`signoff run --release`) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (31 checks) | clean-1.1-whole |

## Using the repository

You need the tools installed on the project's build machine: OpenROAD-flow-scripts and OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Magic and Netgen, the sky130A PDK under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every level and is the only source of a sign-off verdict.

| Command | What it does |
|---|---|
| `make test` | the test run that continuous integration calls: the bench, coverage and mutants through `signoff --only`, the partition flow through global placement with its checks, early sign-off of both levels, the placed partition's pins against the committed list, top placement, the floorplan check, the feed-point check, the RTL freeze check, the failing cases of the IR sum and of the hand-off budget table, and the four-state simulation; it ends with a passed and failed count |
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

## Release 1.1

Release 1.1 is the layout of run clean-1.1-whole at commit 7757665. It changes no RTL, and the partition keeps its outline and every pin. Its layout came out identical to release 1.0 (in the earlier attempt, run clean-1.1, the DEF was equal and `strmcmp` found no difference in the GDS; run clean-1.1-whole gives the same figures and views). The top was rebuilt, because the partition's timing views changed. What changed from release 1.0, and why:

- The ports that the top wires straight from its own pins to the partitions (the front end and scan chain bits 15:0) are budgeted at the partition as the top port's budget plus the worst delay between the two pins at ss plus at least 1 ns, rounded up to the half nanosecond (runs record passthrough-rebudget). Release 1.0 had given them the top port's own budget, which left nothing for the wire and buffers between the pins, so three groups did not cover what the top delivers. The partition's flow keeps the budgets that its layout was closed with, so only sign-off's timing of the partition moved (setup +0.922 to +0.674 ns). The rule was first applied to release 1.0's top; the rebuilt top's scan wiring takes 3.05 ns against 2.73 ns, so the `scan_out` budget in `func` was raised again, from 7.0 to 7.5 ns, before the release run. `make handoff` now fails when a group does not cover its flat timing figure in either mode, or a pass-through group is under its rule.
- The timing views are written on sign-off's SPEF of each corner, after each level's sign-off run, with the inputs' driver slews, with the supply ports as `pg_pin` groups, with every check moved by the share of the constraints' derates that `write_timing_model` leaves out, and, at the top, without the checks that the constraints declare false and with a clock insertion taken over every sink. `make views-check` compares each view with its layout at ss, tt and ff and runs at the end of `make signoff`.
- The bench has four tests for mutants that release 1.0 listed as surviving (`doc/verification.rst`).
- `make signoff` goes on past a failing sign-off run, so every check runs before it fails, and `make worst-paths` names each level's worst paths.

`signoff run --release` on both levels, on the run's databases, gives the verdicts in the table above. `make handoff` writes the hand-off set into `build/handoff` with:

- both levels' GDS, LEF abstract, Liberty at ss, tt and ff, netlist, SPEF at each corner, and constraints for `func` and `shift`, resolved on the routed database;
- the partition's first and second budget tables by mode, beside the worst figures of the first flat run and of this run's flat timing, and for each pass-through group the top pin, its budget, the delay between the pins and the rule's figure;
- the flat timing reports of all four contexts at ss and ff, in both modes, with each partition's clock moved by -0.3, 0 and +0.3 ns;
- the top's clock insertion and spread at ss and ff;
- `MANIFEST.tsv`, with each file's checksum, source, sign-off run and verdict, the commit of the build and the commit of the hand-off.

`doc/integration.rst` is the guide for chip integration: outline and pins, keep-out, power feeds and IR-drop shares, clock insertion, resets, scan, timing views and constraints by mode.

Run clean-1.1 (commits c2874c0 and 7db6b81) built the same layout before in two parts, stopped once by sign-off's record check, and its hand-off failed the `scan_out` rule; its history is in the release record.

Release 1.0 was the layout of run clean-signoff, one `make signoff` from a clean checkout of commit c2c168e, handed off at commit 3cdae9c and recorded at d453db6 (`runs/release-1.0.rst`).

## Toward release 1.2

The scripts at this commit no longer build release 1.1's layout. They set the partition's minimum budgets from what the top delivers at ff instead of -0.35 ns everywhere, with `make handoff` failing when the top does not honour one; they distribute the partition's reset through a buffer tree from its pin, put the front end's first delay cell at its pin and the second at its registers, and close the partition on the budgets that sign-off judges; and they rebuild the top's `clk_core` tree with a repeated trunk, stronger clock gates, slew repair, a balance of gates, leaves and SRAM pins, and split register leaves. Run dev-1.2b built both levels with them in a working build: both pass sign-off (partition setup +1.734 ns and hold +0.073 ns, top +0.219 ns and +0.025 ns), and every own check that `make signoff` runs passes on it, flat timing, `make handoff` and the views check among them. Release 1.2 is that layout from one `make signoff` on a clean checkout, which has not been run yet. `runs/dev-1.2.rst` has the figures and what the build still misses. The table above and the hand-off set remain release 1.1's.

## Status

Both levels are routed at full size on the designed floorplan, with GDS, and pass sign-off at the release bars on the databases of run clean-1.1-whole. `signoff/pending` is empty: no check is waived. What is still open, thin, estimated or not run:

- Release 1.2 is not made. The scripts at this commit build run dev-1.2b's layout, which passes sign-off at both levels and every own check in a working build. Against the clock targets of that work it misses: mean insertion 4.575 ns at ss against 3.6 ns, the spread of the top registers and SRAM clock pins 0.807 ns against 0.40 ns (0.965 ns in release 1.1), worst clock transition 0.545 ns at the top and 0.379 ns in the partitions against 0.30 ns, `clk_fabric` spread 0.331 ns against 0.185 ns, top setup +0.219 ns against +0.75 ns (+0.358 ns in release 1.1) and hold +0.025 ns against +0.098 ns; the top's power rose from 144.62 to 145.72 mW. The partition's setup target is met (+1.734 ns against +1.5 ns). `runs/dev-1.2.rst` names the cause of each and the next step.

- The timing views agree with their layouts (`make views-check` passes), but only under the constraints' own 5% derates, which are built into their checks, and only at the constraints' boundary slews and loads. The top's view keeps setup checks on `ahb_hresetn`, `rst_core_n`, `scan_en` and `test_mode` into the other clock that include the capture clock's latency, so they are optimistic under a bound that ignores latency; meet the port budgets for those ports instead (`doc/integration.rst`).
- The top's timing, power and IR drop rest on the SRAM's typical-only view (timed with a 10% derate) and on the partition's timing views, so they are estimates; flat timing, which links both levels' netlists, passes.
- The partition's hold slack at ff is +0.029 ns at its own sign-off, on the removal check of `u_stats/last_events[3]` against `rst_core_n` (+0.126 ns inside each partition in flat timing). Nothing was padded.
- The top's own registers spread 0.97 ns at ss (the clock skew figure, not judged; 0.70 ns in release 1.0); registers on port and macro paths stay within 0.387 ns of the mean, against 0.5 ns. The insertion delay of 4.57 ns at ss is set by the partitions' own trees (1.83 to 2.08 ns in their views, which now include the clock port's driver slew), which the top's registers are balanced against. The flow's own estimate of the partitions' offset, which takes the range of a view's insertion rather than the registers' mean, read up to 0.356 ns at the final stage; flat timing measured +0.019 to +0.035 ns.
- The top holds 5,983 synthesized cells of its own against the 9,000 planned before the RTL; the specification gives the as-built estimate and its cause, and nothing was added to reach the plan.
- Mutants that still survive are listed in `doc/verification.rst` with what was tried; several are argued equivalent without a proof.
- The floorplan check reads the partition before scan stitching and leaves its chain count unchecked; the scan shift simulation checks every chain of both routed levels.
- Continuous integration runs the function checks, the partition's flow through global placement with its pin check, the top's placement and the fast own checks, not the routed stages, the whole sign-off runs or `make views-check-bad`, which needs a built hand-off set. `make signoff` took 2 hours 33 minutes on this machine in run clean-1.1-whole.
