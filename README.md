# mocoa-mpx

mocoa-mpx is the photon coincidence and timestamp cluster of an automotive dToF SPAD sensor, built in sky130 (sky130hd cells and the kit's SRAM macros) for an 83.3 MHz core clock. It serves four macropixels of 64 SPADs. Each macropixel partition, `mpx_macropixel`, removes afterpulses and hot pixels, finds coincidences between its 16 SPAD groups in a sliding window and writes at most one timestamped event per cycle. The partition is hardened once and placed four times under the top, `mocoa_mpx`, which buffers each macropixel's events in its own 512 x 32 SRAM FIFO, closes every laser shot with end-of-shot markers, merges the four FIFOs in timestamp order onto a 34-bit readout stream and is configured over AHB-Lite on a 50 MHz fabric clock.

![Top level after detailed routing: four partitions along the north edge, the SRAM block in the south-west, the keep-out in the south-east](doc/images/mocoa_mpx_routed.png)

Both levels are signed off: the whole sign-off runs of the partition `mpx_macropixel` (run mpx-signoff B) and of the top `mocoa_mpx` (run mocoa-mpx-signoff D) end **SIGNOFF PASS**, with `signoff/pending` empty. The project's own checks pass too: flat timing of both levels, scan shift, the IR drop of both levels, the floorplan check and the four-state simulation. What is estimated or thin stands under Status below.

## Targets and results

Figures are from the runs named, at the commits that `runs/runs.csv` gives for them, read from sign-off's own reports where a sign-off run exists. Top-level timing rests on the partition's Liberty views and the SRAM's typical-only view, so it is an estimate; flat timing times both levels' netlists together.

| Target (specification) | Partition `mpx_macropixel` | Top `mocoa_mpx` | Run |
|---|---|---|---|
| Core clock 12.0 ns, setup at ss with 5% OCV and 360 ps uncertainty | +0.922 ns, TNS 0 | +0.393 ns, TNS 0 (estimate) | mpx-signoff B; mocoa-mpx-signoff C |
| Hold at ff, 50 ps uncertainty | +0.029 ns | +0.085 ns (estimate) | mpx-signoff B; mocoa-mpx-signoff C |
| Scan shift 25 MHz | setup +25.67 ns, hold +0.096 ns | setup +5.65 ns, hold +0.085 ns | mpx-signoff B; mocoa-mpx-signoff C |
| Flat timing, four contexts, ss and ff, func and shift, clock pin moved by -0.3, 0, +0.3 ns | every slack positive in both levels linked: worst setup +1.571 ns, worst hold +0.126 ns | | flat-timing-b |
| Partition registers within 300 ps of the top registers' mean | +0.08 to +0.18 ns at ss, +0.02 to +0.08 ns at ff | | flat-timing-b |
| Registers on port and macro paths within 500 ps of the mean | 0.149 ns | 0.364 ns | mpx-signoff B; mocoa-mpx-signoff C |
| Clock-pin slew at typical, at most 150 ps | 84.8 ps | 107.0 ps | mpx-signoff B; mocoa-mpx-signoff C |
| Global-route overflow | 0 | 0 | mpx-signoff B; mocoa-mpx-signoff C |
| DRC, router markers, antenna, LVS | 0, 0, 0, clean | 0, 0, 0, clean | mpx-signoff B; mocoa-mpx-signoff C |
| Planned cells | 13,411 synthesized against 13,000 | 5,983 synthesized, macros included, against 9,000 | mpx-window-bins; mocoa-mpx-signoff C |
| `WINDOW_BINS` from 6 to 12, nearest 13,000 cells | 6 (13,411; 13,475 at 8; 13,571 at 12) | | mpx-window-bins |
| Partition 1:1.5 at 50% utilization | 463.68 x 696.32 um, 1:1.502, 49.9% at the floorplan, 61.4% routed with taps | | rtl-freeze; mpx-signoff B |
| Top near 1.25:1, channels under 30 um | | 2,254.00 x 1,803.36 um, 1.250, 20.24 um channels | rtl-freeze; floorplan check |
| Cell area | 185,310 um2 (16,627 cells) | 105,111 um2 (10,086 cells) besides the macros | mpx-signoff B; mocoa-mpx-signoff C |
| South-east keep-out 200 x 200 um, no cells, no met1 to met4 | | held (hard blockage, met1 to met4 obstructions) | floorplan check |
| One event per cycle per partition, one readout word per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | bench run `test=workload` |
| Event in its SRAM within 8 cycles | write sampled at edge f + 7, asserted in every bench run | | bench, RTL assertions |
| Static IR drop, 1.5% per level, 3% both | 0.015% (fed over its own pins) | 0.257% (fed at the west and east ends of the met5 straps; typical SRAM view, estimate); both 0.272% | mpx-signoff B; mocoa-mpx-signoff C; `make ir-sum` |
| Power (workload, typical) | 24.51 mW | 144.51 mW with the four partitions (estimate) | mpx-signoff B; mocoa-mpx-signoff C |
| Coverage 90% lines and branches | 100% and 97.8% | 100% and 98.9% | mpx-signoff B; mocoa-mpx-signoff C |
| Mutants 85% and 70% | 100% and 95% | 93.3% and 100% | mpx-signoff B; mocoa-mpx-signoff C |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (31 checks) | mpx-signoff B; mocoa-mpx-signoff D |

## Using the repository

You need the tools installed on the project's build machine: OpenROAD-flow-scripts and OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Magic and Netgen, the sky130A PDK under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every level and is the only source of a sign-off verdict.

| Command | What it does |
|---|---|
| `make test` | the test run that continuous integration calls: the bench, coverage and mutants through `signoff --only`, the partition flow through global placement with its checks, early sign-off of both levels, top placement, the floorplan check, the feed-point check, the RTL freeze check, the IR sum's failing cases and the four-state simulation; it ends with a passed and failed count |
| `make signoff` | everything from a clean checkout: both levels from the RTL to GDS, `signoff run` on the partition and then the top, the project's own checks (flat timing, scan shift, IR sum, floorplan, four-state, feed points) and the hand-off views; it fails at the end if any check failed |
| `make synth-macropixel`, `make place-macropixel` | partition synthesis, and the stages through detailed placement |
| `make route-macropixel`, `make abstract-macropixel`, `make signoff-macropixel` | partition scan stitching, clock tree, routing and GDS; its abstract and its timing views (one corner a session); its whole sign-off run |
| `make synth-top`, `make place-top`, `make route-top`, `make signoff-top` | the same for the top, on the routed partition's views |
| `make handoff` | hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF at each corner, SDC), with a manifest; needs both whole sign-off runs |
| `make flat-timing` | flat timing of both routed levels at ss and ff, in `func` and `shift`, with each partition's clock moved by -0.3, 0 and +0.3 ns, and the partitions' register arrival against the top's mean |
| `make scan-shift` | shifts a known stream through every scan chain of both routed levels in Icarus |
| `make ir-sum` | adds both levels' static IR drop from their whole sign-off runs and judges it against 3% |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `make rtl-freeze` | the files under `rtl/` must be the frozen RTL of `runs/rtl-freeze.sha256` |
| `make power-sources`, `make power-sources-check` | write or check the top's feed points in its sign-off configuration |
| `make views` | run-time copies of the SRAM's LEF and Liberty |

Each own check is shown failing on bad inputs by a target of the same name ending in `-bad` or `-cases`. Every stage saves `build/LEVEL/STAGE.odb` and reruns only when the content of its inputs changes.

## RTL freeze

The RTL is frozen at commit ba95b53 (`runs/rtl-freeze.rst`). The outlines that 50% utilization and the floorplan give: the partition 463.68 x 696.32 um (322,870 um2, core 310,258 um2), the top 2,254.00 x 1,803.36 um (4,064,773 um2).

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking, resets, power and budgets.
- `doc/interface.rst`: ports and registers of both levels, with the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the bench, coverage, mutants and the project's own checks.
- `runs/`: the run table and a record of each run that decided something.

## Status

Both levels are routed at full size on the designed floorplan, with GDS, and have had whole sign-off runs. `signoff/pending` is empty: no check is waived. What is still thin, estimated or not run:

- The top's timing, power and IR drop rest on the SRAM's typical-only view (timed with a 10% derate) and on the partition's timing views, so they are estimates; flat timing, which links both levels' netlists, passes.
- The partition's hold slack at ff is +0.029 ns at its own sign-off (+0.126 ns inside each partition in flat timing).
- The top's own registers spread 0.70 ns at ss (the clock skew figure, not judged); registers on port and macro paths stay within 0.364 ns of the mean, against 0.5 ns. After the tree the balance step's own estimate still put `u_fifo2`'s 32 write registers 0.55 ns after the mean, with no tree net that it tried bringing them closer.
- The partition's shift budgets stay at 10 ns although the top's scan wiring delivers the scan inputs 11.8 ns and takes the outputs 14.9 ns after the partition's mean clock; shift setup slack inside the partition is 25.7 ns, and flat timing times shift at the real delays. Raising them to 13 and 16 ns is left for the next partition run.
- The top holds 5,983 synthesized cells of its own against the planned 9,000; nothing was added to reach the plan.
- `make signoff` has not yet been run as one command from a clean checkout: each of its steps ran here through the same make targets, on the build folder of this machine, in the runs that `runs/runs.csv` names (partition stages about 40 minutes, top stages about 50, the top's sign-off run about 16).
- Continuous integration runs the function checks, the partition's flow through global placement, the top's placement and the fast own checks, not the routed stages or the whole sign-off runs.
