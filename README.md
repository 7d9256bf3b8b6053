# mocoa-mpx

mocoa-mpx is the photon coincidence and timestamp cluster of an automotive dToF SPAD sensor, built in sky130 (sky130hd cells and the kit's SRAM macros) for an 83.3 MHz core clock. It serves four macropixels of 64 SPADs. Each macropixel partition, `mpx_macropixel`, removes afterpulses and hot pixels, finds coincidences between its 16 SPAD groups in a sliding window and writes at most one timestamped event per cycle. The partition is hardened once and placed four times under the top, `mocoa_mpx`, which buffers each macropixel's events in its own 512 x 32 SRAM FIFO, closes every laser shot with end-of-shot markers, merges the four FIFOs in timestamp order onto a 34-bit readout stream and is configured over AHB-Lite on a 50 MHz fabric clock.

![Top level after detailed routing: four partitions along the north edge, the SRAM block in the south-west, the keep-out in the south-east](doc/images/mocoa_mpx_routed.png)

The design is **not signed off**. Both levels are routed at full size on the designed floorplan and have GDS. The partition's whole sign-off run ends SIGNOFF OPEN, and the top has been judged on timing and layout only. Every open item stands in `signoff/pending` and under Status below.

## Targets and results

All figures are from runs at the commits named in `runs/runs.csv`, read from sign-off's own reports where a sign-off run exists. Top-level timing rests on the partition's Liberty views and the SRAM's typical-only view, so it is an estimate.

| Target (specification) | Partition `mpx_macropixel` | Top `mocoa_mpx` | Run |
|---|---|---|---|
| Core clock 12.0 ns, setup at ss with 5% OCV and 360 ps uncertainty | -0.026 ns, one endpoint (open) | +0.088 ns (estimate) | mpx-signoff; mocoa-mpx-routed |
| Hold at ff, 50 ps uncertainty | +0.078 ns | +0.083 ns (estimate) | mpx-signoff; mocoa-mpx-routed |
| Scan shift 25 MHz | setup +25.2 ns, hold +0.097 ns | setup +5.57 ns, hold +0.083 ns | mpx-signoff; mocoa-mpx-routed |
| Flat timing, four contexts, ss and ff, func and shift, clock pin moved by -0.3, 0, +0.3 ns | every slack positive (worst hold +0.018 ns at ff with -0.3 ns) | | `make flat-timing` on both routed levels |
| Partition registers within 300 ps of the top registers' mean | -0.49 to -0.56 ns at ss (missed), +0.10 to +0.13 ns at ff | | `make flat-timing` |
| Planned cells | 13,411 synthesized against 13,000 | 5,991 synthesized, macros included, against 9,000 | mpx-window-bins; top synthesis |
| `WINDOW_BINS` from 6 to 12, nearest 13,000 cells | 6 (13,411; 13,475 at 8; 13,571 at 12) | | mpx-window-bins |
| Partition 1:1.5 at 50% utilization | 463.68 x 696.32 um, 1:1.502, 49.9% at the floorplan | | mpx-placed, floorplan check |
| Top near 1.25:1, channels under 30 um | | 2,254.00 x 1,803.36 um, 1.250, 20.24 um channels | floorplan check |
| South-east keep-out 200 x 200 um, no cells, no met1 to met4 | | held (hard blockage, met1 to met4 obstructions) | floorplan check |
| One event per cycle per partition, one readout word per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | bench run `test=workload` |
| Event in its SRAM within 8 cycles | write sampled at edge f + 7, asserted in every bench run | | bench, RTL assertions |
| Static IR drop 1.5% per level | 0.014% (fed over the partition's own pins) | 0.039% (estimate, fed over every met5 strap) | mpx-signoff; mocoa-mpx-routed |
| Coverage 90% lines and branches | 100% and 97.8% | 100% and 98.9% | sign-off coverage |
| Mutants 85% and 70% | 100% and 95% | 93% and 100% | sign-off mutants |
| DRC and LVS | 0 markers, LVS clean | not run | mpx-signoff |
| Sign-off verdict | SIGNOFF OPEN, four items pending | not run whole; timing and layout: macros, antenna, clocks and electrical fail | mpx-signoff; mocoa-mpx-routed |

## Using the repository

You need the tools installed on the project's build machine: OpenROAD-flow-scripts and OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Magic and Netgen, the sky130A PDK under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every level and is the only source of a sign-off verdict.

| Command | What it does |
|---|---|
| `make test` | the test run that continuous integration calls: the bench, coverage and mutants through `signoff --only`, the partition flow through global placement with its checks, early sign-off of both levels, top placement, the floorplan check and the four-state simulation; it ends with a passed and failed count |
| `make synth-macropixel`, `make place-macropixel` | partition synthesis, and the stages through detailed placement |
| `make route-macropixel`, `make signoff-macropixel` | partition scan stitching, clock tree, routing, GDS, and its whole sign-off run |
| `make synth-top`, `make place-top`, `make route-top`, `make signoff-top` | the same for the top |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `make views` | run-time copies of the SRAM's LEF and Liberty |

Every stage saves `build/LEVEL/STAGE.odb` and reruns only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking, resets, power and budgets.
- `doc/interface.rst`: ports and registers of both levels, with the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table and a record of each run that decided something.

## Status

The RTL, testbench and constraints are complete for both levels, and every bench run passes. These items are open, each with its figure in `signoff/pending`:

- Partition setup at ss misses by 0.026 ns on one config input that carries two hold delay cells. The scripted delay-cell swap (`make eco-macropixel`) does not yet route.
- One antenna net in each level (partition `bin_in[128]`, 416.75 against 400; top `net5823`, 2553 against 400).
- Slew over 0.75 ns at ss on 9 partition pins and 11 top pins, nine of them SRAM data pins of `u_fifo3` far from their drivers.
- The top's clock tree: port skew 0.75 ns on `u_fifo2`'s write register and 324 ps clock-pin slew at typical on six pins. In flat timing the partitions' registers arrive 0.49 to 0.56 ns before the top registers' mean at ss, against 300 ps.
- The top was routed on the partition's placed abstract, so its `macros` check fails on the routed abstract's obstructions. It must be rebuilt from its floorplan on the routed partition views.
- Gate-level simulation passes at both levels on the synthesized and routed netlists, from three random starts and all ones (sign-off `--only gatesim`), after the bench was corrected to give the netlist a real reset edge at start-up.
- The top has not had a whole sign-off run, so its equivalence, crossings, DRC, LVS and level checks have not run. Its IR drop (0.039%) was computed with every met5 strap as a feed, not with the west and east feed points, and is an estimate.

The RTL is not frozen yet, because the fixes above may still reach it.

