release-1.2: the clk_core distribution and the partition's minimum budgets
==========================================================================

Release 1.2 is the layout of run clean-1.2c, one ``make signoff`` from a clean checkout of commit 3cde219 with ``build/`` linked to an empty folder. It changes no RTL, no function and no locked limit, and the bench is the locked one. The partition keeps its outline and every pin (``make pin-check`` passes in the run). The partition's layout is that of run dev-1.2b, and the top's is run dev-1.2b's top with global route's hold margin at 0.25 ns, which run top-hold-margin built and recorded (runs record dev-1.2). Both levels' sign-off figures equal those that ``runs/signoff.csv`` holds from those runs, which the record check of every sign-off run compares.

Against release 1.1 it changes three things. The partition's minimum budgets are set from what the top delivers at ff instead of -0.35 ns on every port, which lets the partition drop the reset's hold buffers and shorten the front end's delay, and the partition is closed on the budgets that sign-off judges. The top's ``clk_core`` distribution is rebuilt, with a repeated trunk, stronger clock gates, a slew repair and a balance of whole units, to cut the spread of the top's registers and the clock transitions. The top's hold repair at global route keeps a larger margin. The partition's setup and hold targets and the top's hold target are met; the targets of the clock work, the top's setup target and its power are not, and each stands below with its best figure and what limits it.

What changed from release 1.1
-----------------------------

The runs record dev-1.2 gives each change with the run that judged it. In short:

- Partition budgets. Each minimum budget is the group's earliest figure at ff in flat timing, with the partition clocked at the top registers' mean, less the 0.3 ns clock offset that the specification allows and 0.05 ns, rounded down to 0.05 ns. ``make handoff`` fails when a written minimum differs from the budget table or the top does not honour it. The table is under Budgets, below.
- Partition reset. ``rst_core_n`` is distributed by a buffer tree from its pin, three buffers deep to all 2,108 sinks, instead of the chain that repair built; with the reset's minimum at 0.10 ns it needs no hold buffer.
- Partition front end. The first delay cell is a ``clkdlybuf4s50_2`` at the pin and the second a ``clkdlybuf4s50_1`` at the middle of the registers that the pin feeds, in place of two ``dlygate4sd3_1`` (2.93 ns at ss in release 1.1, 1.95 ns now). The front-end pins read 3.2 to 24.4 fF at ss.
- Partition flow. The flow closes the partition on the budgets that sign-off judges. Its constraints differ from sign-off's only in leaving ``scan_en`` and ``test_mode`` free with a -0.35 ns minimum on the scan inputs, so that the shift paths get hold repair; the constraint file says so. Global route's slew repair keeps a 35% margin.
- Top ``clk_core`` tree. A ``clkbuf_16`` at the west port, a repeater and a trunk buffer along the band below the partitions to a ``buf_16`` root; each half of the partition row on its own half buffer with a delay chain of zero to five buffers chosen by the flow; every clock gate grown to ``sdlclkp_4``; each tree net held to 0.27 ns of slew at ss on placement estimates; a balance step that moves each clock gate, leaf buffer and SRAM clock pin as a unit; register leaves split where their sinks lie in clusters more than 150 um apart.
- Top ``clk_fabric``. A ``clkbuf_16`` at its pin and a ``buf_16`` root.
- Top hold repair. Global route's hold repair keeps 0.25 ns of margin on its estimate instead of 0.05 ns, since the routed wires took up to 0.06 ns beyond what repair reached (run top-hold-margin). It adds 579 hold buffers.
- Measurements. The hand-off set carries the clock transitions by group (``mocoa_mpx_clock_slews_ss.tsv``, ``_ff.tsv``), and ``make power-split`` splits each level's power at typical into the clock network and the rest.

Run clean-1.2c
--------------

Run clean-1.2c ran ``/usr/bin/make signoff`` in a fresh clone of commit 3cde219 (``build/`` linked to an empty folder under ``/var/cache``), in an environment with only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` set and an empty ``HOME``, with the thread count pinned at four. It ran from 15:26:26 to 16:28:28 UTC on 22 December 2026, 3,722 s, without a stop and with exit 0. The verdict lines of its log:

.. code-block:: text

   start 2026-12-22T15:26:26Z commit 3cde219
   pin_list: PASS: build/mpx_macropixel/mpx_macropixel.lef: outline 463.68 x 696.32 um and 364 pins (410 shapes) equal designs/mpx_macropixel.pins
   SIGNOFF PASS mpx_macropixel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   power_sources: signoff/mocoa_mpx.toml holds the 264 feed points of build/mocoa_mpx/power_sources.txt
   SIGNOFF PASS mocoa_mpx: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS in 151 s
   scan_shift: PASS, partition top in 96 s
   ir_sum: PASS
   35 passed, 0 failed
   fourstate: PASS
   handoff_budgets: func: every group covers its flat timing figure and the pass-through rule, and the top honours every minimum
   handoff_budgets: shift: every group covers its flat timing figure and the pass-through rule, and the top honours every minimum
   handoff: 53 files in build/handoff, listed in build/handoff/MANIFEST.tsv
   views_check: PASS, every view agrees with its netlist at ss tt ff (144 s)
   signoff: both levels built and signed off; project checks passed; hand-off views in build/handoff
   end 2026-12-22T16:28:28Z rc 0

Both sign-off runs passed their record check, so every figure that ``runs/signoff.csv`` holds for the two levels came out again: partition setup +1.734 ns and hold +0.073 ns, top setup +0.268 ns and hold +0.145 ns. The hand-off's manifest says that it was written "with uncommitted changes": the build writes the layout pictures into ``doc/images``, and those were the only changed files of the clone.

Run clean-1.2b, the same ``make signoff`` at the same commit on an earlier build machine, passed both sign-off runs and every own check with the same sign-off figures. Its build folder was lost with that machine before its hand-off set, its release runs and its stage times were read, so run clean-1.2c repeated it, and every figure of this record is run clean-1.2c's unless another run is named. The build machine of run clean-1.2c is faster: run clean-1.2 took 8,489 s on the earlier one.

Release runs
------------

The release bars, in the same clean environment, on the databases of run clean-1.2c, the partition's first and then the top's, four threads each:

.. code-block:: text

   signoff run signoff/mpx_macropixel.toml --release -j 4 --out build/release/mpx_macropixel
   SIGNOFF PASS mpx_macropixel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (403 s)
   signoff run signoff/mocoa_mpx.toml --release -j 4 --out build/release/mocoa_mpx
   SIGNOFF PASS mocoa_mpx: 31 passed; not applicable: frozen, rebuilt, faults   (666 s)

The two ran side by side; the top's read the partition's verdict of the run above. ``signoff lock`` passes on the commit that records this release.

Stage times
-----------

From the stage databases' times and the log of run clean-1.2c (UTC, 22 December 2026):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - macro views, partition synthesis
     - 15:27:14
     - 48 s
   * - partition floorplan, scan, taps, grid, placement, stitch
     - 15:28:52
     - 98 s
   * - partition clock tree
     - 15:29:20
     - 28 s
   * - partition global route
     - 15:34:32
     - 312 s
   * - partition detailed route, final stage, GDS, abstract, pictures
     - 15:43:24
     - 532 s
   * - partition sign-off run
     - 15:48:50
     - about 5 min
   * - partition timing views, top synthesis
     - 15:49:36
     - 46 s
   * - top floorplan, grid, placement
     - 15:50:56
     - 80 s
   * - top clock tree and balance
     - 15:57:41
     - 405 s
   * - top global route
     - 15:58:43
     - 62 s
   * - top detailed route, antenna ECO, final stage
     - 16:06:40
     - 477 s
   * - top GDS and sign-off run
     - 16:15:35
     - about 9 min
   * - flat timing
     - 16:18:08
     - 151 s
   * - scan shift, IR sum, floorplan, four-state, feed points, power split, top views, hand-off
     - 16:26:04
     - about 8 min
   * - views check
     - 16:28:28
     - 144 s

The earlier run, clean-1.2
--------------------------

Run clean-1.2 made the same ``make signoff`` on a clean checkout of commit 789fb5a, whose scripts build run dev-1.2b's layout with global route's hold margin at 0.05 ns. It ran from 04:32:56 to 06:54:25 UTC on 22 December 2026, 8,489 s, without a stop and with exit 0:

.. code-block:: text

   start 2026-12-22T04:32:56Z commit 789fb5a190f65f939224fded28fd4173e1739c8e
   pin_list: PASS: build/mpx_macropixel/mpx_macropixel.lef: outline 463.68 x 696.32 um and 364 pins (410 shapes) equal designs/mpx_macropixel.pins
   SIGNOFF PASS mpx_macropixel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS mocoa_mpx: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS in 329 s
   scan_shift: PASS, partition top in 209 s
   ir_sum: PASS
   35 passed, 0 failed
   fourstate: PASS
   handoff_budgets: func: every group covers its flat timing figure and the pass-through rule, and the top honours every minimum
   handoff_budgets: shift: every group covers its flat timing figure and the pass-through rule, and the top honours every minimum
   handoff: 53 files in build/handoff, listed in build/handoff/MANIFEST.tsv
   views_check: PASS, every view agrees with its netlist at ss tt ff (244 s)
   signoff: both levels built and signed off; project checks passed; hand-off views in build/handoff
   end 2026-12-22T06:54:25Z rc 0

Its figures equal run dev-1.2b's to the last digit that sign-off writes at both levels (top setup +0.219 ns, hold +0.025 ns), and its clock tables, budget tables and power split equal those of run dev-1.2b's hand-off set byte for byte. It missed the top's hold target. While it ran, run top-hold-margin showed that a 0.25 ns hold margin at global route meets it, so the margin was committed (3cde219) and run clean-1.2c made the release. Run clean-1.2's figures stand in the tables below as the layout without that change.

Main figures
------------

.. list-table:: Release 1.1 (run clean-1.1-whole), run clean-1.2 and release 1.2 (run clean-1.2c)
   :header-rows: 1

   * - Figure
     - Partition, 1.1
     - Partition, 1.2 (both runs)
     - Top, 1.1
     - Top, clean-1.2
     - Top, 1.2
   * - setup at ss, ``func``
     - +0.674 ns
     - +1.734 ns
     - +0.358 ns
     - +0.219 ns
     - +0.268 ns
   * - hold at ff, ``func`` and ``shift``
     - +0.029 ns
     - +0.073 ns
     - +0.098 ns
     - +0.025 ns
     - +0.145 ns
   * - setup at ss, ``shift``
     - +20.72 ns
     - +22.23 ns
     - +6.38 ns
     - +5.93 ns
     - +5.94 ns
   * - power at typical (workload)
     - 24.51 mW
     - 24.41 mW
     - 144.62 mW
     - 145.72 mW
     - 145.80 mW
   * - cell area, cells placed
     - 185,310 um2, 16,627
     - 190,067 um2, 16,549
     - 104,413 um2, 9,941
     - 106,816 um2, 10,157
     - 112,409 um2, 10,657
   * - wire length
     - 645,865 um
     - 640,495 um
     - 831,848 um
     - 836,787 um
     - 841,263 um
   * - registers on port and macro paths from the mean (at most 0.5 ns)
     - 0.149 ns
     - 0.119 ns
     - 0.387 ns
     - 0.463 ns
     - 0.436 ns
   * - clock skew of the top's registers (sign-off, not judged)
     -
     -
     - 0.965 ns
     - 0.807 ns
     - 0.779 ns
   * - static IR drop
     - 0.015%
     - 0.014%
     - 0.257%
     - 0.257%
     - 0.257%
   * - DRC, router markers, antenna nets, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0, 0, 0, clean

The top's figures are estimates: they rest on the SRAM's typical-only view and the partition's timing views. Flat timing, which links both levels' netlists, passes in all four contexts at ss and ff, in both modes and at every clock offset: worst setup +2.410 ns and worst hold +0.038 ns (``u_mpx3``'s config outputs with the partition clocked 0.3 ns early), and the event path into the SRAM has at least +5.597 ns at ss.

Clock figures
-------------

The clock tables of the hand-off set (``mocoa_mpx_clocks_ss.tsv`` and ``_ff.tsv``, ``mocoa_mpx_clock_slews_ss.tsv`` and ``_ff.tsv``) time both levels flat on sign-off's extracted wires. The insertion is the mean arrival at the top's own registers, the spread that of the midway arrivals over the top's registers and SRAM clock pins, and the worst transition the latest transition on an input pin of a tree cell. Clock power is from ``make power-split`` at typical on the workload. Release 1.1's figures at ff are those of its hand-off set; its clock transitions were measured on its databases in run dev-1.2's work, with the same script.

.. list-table:: ``clk_core`` and ``clk_fabric``, release 1.1 (run clean-1.1-whole), run clean-1.2 and release 1.2 (run clean-1.2c)
   :header-rows: 1

   * - Figure
     - 1.1 at ss
     - clean-1.2 at ss
     - 1.2 at ss
     - 1.1 at ff
     - 1.2 at ff
     - Target
   * - ``clk_core`` mean insertion, top registers
     - 4.572 ns
     - 4.575 ns
     - 4.597 ns
     - 1.70 ns
     - 1.710 ns
     - 3.6 ns at ss
   * - spread, top registers and SRAM clock pins
     - 0.965 ns
     - 0.807 ns
     - 0.779 ns
     - 0.38 ns
     - 0.286 ns
     - 0.40 ns at ss
   * - partitions' register means against the top's
     - +0.019 to +0.035 ns
     - -0.149 to -0.067 ns
     - -0.146 to -0.078 ns
     - +0.017 to +0.026 ns
     - -0.039 to -0.014 ns
     - within 0.30 ns
   * - worst transition, top tree
     - 0.661 ns
     - 0.545 ns
     - 0.478 ns
     - 0.305 ns
     - 0.226 ns
     - 0.30 ns
   * - worst transition, partitions' own trees
     - 0.326 ns
     - 0.379 ns
     - 0.379 ns
     - 0.147 ns
     - 0.174 ns
     - 0.30 ns
   * - worst register clock pin at typical (sign-off), top and partition
     - 110.7 and 84.8 ps
     - 112.5 and 89.9 ps
     - 108.0 and 89.9 ps
     -
     -
     - 150 ps
   * - ``clk_fabric`` mean insertion and spread
     - 1.80 ns, 0.185 ns
     - 1.766 ns, 0.331 ns
     - 1.766 ns, 0.331 ns
     - 0.67 ns, 0.09 ns
     - 0.656 ns, 0.101 ns
     - spread no wider than 0.185 ns
   * - clock-network power at typical, top's own cells
     - 24.54 mW
     - 26.03 mW
     - 26.04 mW
     -
     -
     - top total not to rise
   * - clock-network power at typical, partition
     - 17.29 mW
     - 16.86 mW
     - 16.86 mW
     -
     -
     -

The top's tree is built by the same scripts from the same inputs in runs clean-1.2 and clean-1.2c; only global route's hold repair differs, and its 579 hold buffers moved the routed wires around the tree. The worst top-tree transition at ss is now the input of a split copy of a register buffer below the port (``clkbuf_0_clk_core_port5776_regs_split27_split36``, 0.478 ns); in the partition it is still the tree's first register buffer, which drives 243 fF (0.379 ns).

The top's own clock network, 26.04 mW of its 28.17 mW (``build/power/mocoa_mpx.tsv``), is 5.93 mW of tree cells and their wires (4.43 mW in release 1.1), 1.69 mW of register clock pins and 18.41 mW on the SRAMs' clock pins, which is their whole access power as their view books it. The partition's, 16.86 mW of 24.43 mW, is 8.86 mW of tree (9.29 mW) and 7.98 mW of register clock pins. The top's sign-off total adds the four partitions. It rose by 1.18 mW from release 1.1: the top's tree costs 1.50 mW more for its repeaters, balance buffers and ``sdlclkp_4`` gates, the hold buffers of the larger margin about 0.08 mW (145.72 mW in run clean-1.2), and the four partitions save 0.40 mW. All figures rest on the SRAM's typical-only view and are estimates.

Budgets
-------

The minimum budgets changed with this release; no maximum budget did. Each minimum names the run whose figure at ff set it:

.. list-table:: Minimum budgets (``constraints/mpx_macropixel_budgets.tsv``)
   :header-rows: 1

   * - Group
     - Figure at ff that set it, and its run
     - Minimum
     - Release 1.1
     - Figure at ff in run clean-1.2
   * - front end (``bin_in``, ``fine_in``)
     - -0.019 ns, clean-1.1-whole
     - -0.40 ns
     - -0.35 ns
     - -0.022 ns (``u_mpx3/bin_in[32]``)
   * - config inputs and shot broadcast
     - 0.054 ns, clean-1.1-whole
     - -0.30 ns
     - -0.35 ns
     - 0.044 ns (``u_mpx1/cfg_req``)
   * - ``rst_core_n``
     - 0.455 ns, clean-1.1-whole
     - 0.10 ns
     - -0.35 ns
     - 0.485 ns (``u_mpx1/rst_core_n``)
   * - ``event_data``, ``event_valid``
     - 0.035 ns, clean-1.1-whole
     - -0.35 ns
     - -0.35 ns
     - 0.017 ns (``u_mpx0/event_data[0]``)
   * - ``cfg_rdata``, ``cfg_ack``
     - -0.138 ns, dev-1.2
     - -0.50 ns
     - -0.35 ns
     - -0.140 ns (``u_mpx3/cfg_rdata[11]``)
   * - ``scan_in``
     - 0.259 ns, clean-1.1-whole
     - -0.10 ns
     - -0.35 ns
     - 0.254 ns (``u_mpx3/scan_in[2]``)
   * - ``scan_out``
     - 0.406 ns, clean-1.1-whole
     - 0.05 ns
     - -0.35 ns
     - 0.399 ns (``u_mpx3/scan_out[0]``)

The top honours a minimum when its figure is at least the minimum plus the 0.3 ns offset. Run clean-1.2's figures did so with 0.044 to 0.085 ns to spare, and run clean-1.2c's do so with 0.052 to 0.398 ns (the scan ports least, the reset most). The config outputs' minimum was -0.40 ns from release 1.1's figure, and the rebuilt top of run dev-1.2 asked -0.138 ns, so it went to -0.50 ns by the same rule. The minimums do not follow from the figures of this run, and a next top that moves a group's figure by more than its spare margin makes ``make handoff`` fail, as it should.

The hand-off's budget tables, as ``make handoff`` wrote them in the run (``budgets/mpx_macropixel_budgets_func.tsv`` and ``_shift.tsv``; the columns for the first run are left out):

.. code-block:: text

   mode  group       dir     second  flat worst (pin)              margin  top pin        delay between pins  rule  minimum  figure at ff (pin)               spare
   func  front_end   input   7.0     6.123  u_mpx2/bin_in[123]     0.877   fe_bin2[123]   0.351               7.0   -0.40    -0.023  u_mpx3/bin_in[32]        0.077
   func  config_in   input   5.5     4.077  u_mpx0/shot_start      1.423   -              -                   -     -0.30     0.054  u_mpx1/cfg_req           0.054
   func  reset       input   5.0     3.956  u_mpx3/rst_core_n      1.044   -              -                   -      0.10     0.798  u_mpx1/rst_core_n        0.398
   func  config_out  output  4.0     2.181  u_mpx1/cfg_ack         1.819   -              -                   -     -0.50    -0.138  u_mpx3/cfg_rdata[11]     0.062
   func  event       output  7.0     5.273  u_mpx2/event_valid     1.727   -              -                   -     -0.35     0.007  u_mpx0/event_data[0]     0.057
   func  scan        input   6.5     5.534  u_mpx0/scan_in[1]      0.966   scan_in[1]     2.220               6.5   -0.10     0.252  u_mpx3/scan_in[2]        0.052
   func  scan        output  7.5     6.510  u_mpx0/scan_out[3]     0.990   scan_out[3]    3.433               7.5    0.05     0.402  u_mpx3/scan_out[0]       0.052
   shift front_end   input   11.5    10.723 u_mpx2/bin_in[123]     0.777   fe_bin2[123]   0.351               11.5  -0.40    -0.023  u_mpx3/bin_in[32]        0.077
   shift config_in   input   10.0    4.077  u_mpx0/shot_start      5.923   -              -                   -     -0.30     0.054  u_mpx1/cfg_req           0.054
   shift config_out  output  10.0    2.181  u_mpx1/cfg_ack         7.819   -              -                   -     -0.50    -0.138  u_mpx3/cfg_rdata[11]     0.062
   shift event       output  10.0    5.273  u_mpx2/event_valid     4.727   -              -                   -     -0.35     0.007  u_mpx0/event_data[0]     0.057
   shift scan        input   13.5    12.534 u_mpx0/scan_in[1]      0.966   scan_in[1]     2.220               13.5  -0.10     0.252  u_mpx3/scan_in[2]        0.052
   shift scan        output  16.0    13.510 u_mpx0/scan_out[3]     2.490   scan_out[3]    3.433               14.5   0.05     0.402  u_mpx3/scan_out[0]       0.052

The spare is the figure at ff less the minimum and the 0.3 ns clock offset. The reset arrives 0.31 ns later at ff than in run clean-1.2 (0.798 against 0.485 ns): global route's larger hold margin put hold buffers on the top's reset paths.

Every group of both tables covers what the top delivers and every pass-through group meets its rule. The front end in ``shift`` meets its rule with no margin beyond the rounding: 10.0 ns at ``fe_bin2[123]`` plus 0.351 ns between the pins plus 1 ns gives 11.5 ns, the budget. Its least margin to the budget is 0.776 ns (0.935 ns in release 1.1).

Views check
-----------

``make views-check`` compared each level's three views with its routed netlist on sign-off's SPEF in run clean-1.2c (144 s), and every port and arc agreed within its tolerance. Partition, 362 signal pins in the LEF, the Liberty and the netlist: 614 setup and 614 hold checks, 108 clock-to-output arcs each way and the two insertion figures at each corner; the worst difference is -0.052 ns on ``event_data[11]``'s clock-to-output at ss, and every check is within 7 ps. Top, 1,284 signal pins: 2,311 setup and 2,303 hold checks, 166 clock-to-output arcs each way and four insertion figures at each corner; the worst difference is -0.016 ns on ``ro_data[33]`` at ss, and every check is within 1 ps. The top's view gives ``clk_core`` an insertion of 3.90 to 5.13 ns at ss and 1.45 to 1.91 ns at ff on the rising edge, with the 5% derates applied.

Hand-off set
------------

``make handoff`` wrote 53 files into ``build/handoff`` (``MANIFEST.tsv`` lists them with checksums, sources, sign-off runs and verdicts): both levels' GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF at each corner and constraints for ``func`` and ``shift``; the budget tables by mode; the flat timing reports; the top's clock tables and clock transitions at ss and ff. Its budget check passed in both modes: every group covers its flat timing figure, every pass-through group meets its rule, and the top honours every minimum.

Worst paths
-----------

``make worst-paths`` on run clean-1.2c's reports (``build/worst_paths.txt``):

- Partition setup at ss, +1.734 ns: ``bin_in[169]`` into ``gen_group[10]``'s ``bin_q[9]``, on the front end's 7.0 ns budget. The two delay cells take 1.954 ns of the 1.985 ns path (``clkdlybuf4s50_2`` at the pin 1.004 ns, ``clkdlybuf4s50_1`` at the register 0.950 ns), and the capture register is clocked 0.20 ns before the reference register of the input delay. Next: a single delay cell where the front end's minimum (-0.40 ns) allows it.
- Partition hold at ff, +0.073 ns: ``scan_in[0]`` into a scan input of an ambient counter, on the scan inputs' -0.10 ns minimum, through the input buffer only. It is above the target; a hold buffer on the scan inputs would raise it.
- Top setup at ss, +0.268 ns: ``laser_fire`` into ``u_seq.shot_index[6]``, 16 cell arcs and 3.58 ns of data path. The input delay counts from ``u_fifo2.pending``, which the clock reaches at 4.827 ns, and the capture register is clocked at 4.286 ns, 0.54 ns earlier, behind the root's heaviest register branch (308.6 fF, 0.475 ns of slew). The head-word path that limited run clean-1.2 now has +0.327 ns. Next: move the shot sequencer's capture registers to a later leaf of the tree, or take the input delay's reference from a register nearer the tree's mean.
- Top hold at ff, +0.145 ns: ``u_seq.write_done[1]`` into the scan input of ``u_seq.shot_index[8]``, a scan stitch without a buffer, with the capture register clocked 0.24 ns after the launch. It is above the +0.098 ns target.

Targets not met
---------------

Each target below was missed after the attempts that the runs record dev-1.2 lists, and the release goes on with the best figure:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.2
     - What limits it
   * - top setup at ss at least +0.75 ns
     - +0.358 ns
     - +0.268 ns
     - ``laser_fire`` into ``u_seq.shot_index[6]``: the input delay counts from a register clocked 0.54 ns after the capture register, which hangs on the root's heaviest register branch; the balance moves whole units and leaves a leaf's registers where its unit lands (Worst paths)
   * - ``clk_core`` mean insertion 3.6 ns at ss
     - 4.572 ns
     - 4.597 ns
     - the partitions' own trees take 1.81 to 2.03 ns at ss, and their registers must lie within 0.3 ns of the top's mean; the port stays on the west edge, since the north edge holds the front end and the others lie 1 mm or more from the partition row
   * - spread of the top's registers and SRAM clock pins 0.40 ns at ss
     - 0.965 ns
     - 0.779 ns
     - the balance moves whole units and keeps a round only where the summed distance from the mean falls, so it reached 0.634 ns on run dev-1.2's placement and 0.807 ns on run dev-1.2b's, which the hold buffers' routing moved to 0.779 ns
   * - worst clock transition 0.30 ns at ss
     - 0.661 and 0.326 ns
     - 0.478 and 0.379 ns
     - at the top, the input of a split copy of the tree builder's first register buffer, which the root drives over long wires through a slew repeater; in the partition, an inner tree buffer of ``u_mpx0`` that drives 243 fF
   * - ``clk_fabric`` spread no wider than release 1.1's
     - 0.185 ns
     - 0.331 ns
     - its new port buffer and the unit balance moved its five units apart
   * - top power not to rise
     - 144.62 mW
     - 145.80 mW
     - the top's tree cells, 1.50 mW more, and the hold buffers, about 0.08 mW (Clock figures)

The partition's setup target, +1.5 ns at ss, is met with +1.734 ns, its hold, +0.073 ns, is above release 1.1's +0.029 ns, and the top's hold, +0.145 ns, is above its +0.098 ns target. Flat timing, scan shift, the minimums and every other target of the README's table are met.

What failed or went unchecked
-----------------------------

- The targets under Targets not met stay missed in this release.
- The top's timing, power, IR drop and clock figures rest on the SRAM's typical-only view (timed at every corner with a 10% derate) and on the partition's timing views, and are estimates. Flat timing links both levels' netlists and SPEF, but still times the SRAMs through their typical view.
- The clock tables and the power split are the project's own measurements, not sign-off's. Their bad-input runs ran by hand on run clean-1.2c's hand-off set at commit 3cde219: ``tests/cases/clock_figures_bad/run.sh`` (a missing SPEF, an SDC without a clock) and ``tests/cases/power_split_bad/run.sh`` (a sign-off total raised by 1%, a run without its power step) each failed 2 of 2 cases, as they must. Continuous integration does not run them, since they need a built hand-off set. Release 1.1's clock transitions were measured with the same script on the databases of run clean-1.1-whole, kept on this machine, after that release.
- The views check compares the views in the flow mode, in which they are written, and only at the constraints' boundary slews and loads. The derates' share in each check is right only for a parent that applies the same 5% derates. At the top the setup checks of ``ahb_hresetn``, ``rst_core_n``, ``scan_en`` and ``test_mode`` into the other clock include the capture latency and are optimistic under a bound that ignores latency. The check reads the LEF's pins, not its shapes. ``make views-check-bad`` ran by hand on the same hand-off set and failed 4 of 4 cases as it must (a moved setup, a renamed port, an unparsed line and a missing view).
- Sign-off's notes name what it left out: density at both levels; glitch power; the inside of the partition and of the SRAM at the top; the top's timing through the partition's Liberty views and the SRAM's typical-only view.
- The bench is the locked one and did not change; the mutants that still survive, and those argued equivalent without a proof, are those of release 1.1, listed in the Verification document.
- The minimum budgets hold for this top with 0.052 to 0.398 ns beyond the 0.3 ns offset (0.044 to 0.085 ns in run clean-1.2). They were set from earlier runs' figures, not from this run's.
- ``make signoff`` and the release runs ran on this machine, not in continuous integration.
