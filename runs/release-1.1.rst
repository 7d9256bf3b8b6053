release-1.1: pass-through budgets, timing views checked against their layouts
===============================================================================

Release 1.1 is the layout of run clean-1.1-whole, one ``make signoff`` from a clean checkout of commit 7757665 with ``build/`` linked to an empty folder. It changes no RTL, and the partition keeps its outline and every pin. Against release 1.0 it changes three things: the partition's budgets on the ports that pass straight through the top (runs record passthrough-rebudget, and the ``scan_out`` budget in ``func`` below), the way both levels' timing views are written, and a new check of those views against their layouts (``make views-check``). The bench gained four tests for surviving mutants.

Run clean-1.1-whole
-------------------

A fresh clone of commit 7757665, with ``build/`` linked to an empty folder under ``/var/cache`` and an environment of only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``, ran ``make signoff`` from 13:53:11 UTC on 21 December 2026 to 16:26:07 UTC, 9,176 s, without a stop and with exit 0. It built both levels from the RTL to GDS and ran every sign-off run and own check on its own databases. Its verdict lines, from the log:

.. code-block:: text

   start 2026-12-21T13:53:11Z commit 77576655b8a8d6aad9a2fb5098959b313335c7b7
   pin_list: PASS: build/mpx_macropixel/mpx_macropixel.lef: outline 463.68 x 696.32 um and 364 pins (410 shapes) equal designs/mpx_macropixel.pins
   SIGNOFF PASS mpx_macropixel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS mocoa_mpx: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS in 334 s
   scan_shift: PASS, partition top in 194 s
   ir_sum: PASS
   35 passed, 0 failed
   fourstate: PASS
   handoff_budgets: func: every group covers its flat timing figure and the pass-through rule
   handoff_budgets: shift: every group covers its flat timing figure and the pass-through rule
   handoff: 47 files in build/handoff, listed in build/handoff/MANIFEST.tsv
   views_check: PASS, every view agrees with its netlist at ss tt ff (408 s)
   signoff: both levels built and signed off; project checks passed; hand-off views in build/handoff
   end 2026-12-21T16:26:07Z rc 0

Both levels' figures equal those that ``runs/signoff.csv`` holds from run clean-1.1 (below) to the last digit that sign-off writes: partition setup 0.674457 ns at ss and hold 0.028703 ns at ff, top setup 0.35795 ns and hold 0.097702 ns, 1,410 excepted endpoints at the top. In the hand-off manifest, the checksums of both levels' Liberty views at ss and of the top's clock insertion table at ss equal those of run clean-1.1's set (Hand-off set, below), and the four layout pictures that the run drew equal the committed ones byte for byte. The GDS files' checksums differ; they were not compared shape by shape with run clean-1.1's, whose build is gone. In an earlier start of this run at the same commit, which a restart of the machine stopped while the top's GDS was written, the partition's DEF was compared with run clean-1.1's and was identical apart from the header.

Release runs
------------

On the run's databases, in the same clone and environment, each level with its own ``--out``:

.. code-block:: text

   signoff run signoff/mpx_macropixel.toml --release -j 4 --out build/release/mpx_macropixel
   SIGNOFF PASS mpx_macropixel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   signoff run signoff/mocoa_mpx.toml --release -j 6 --out build/release/mocoa_mpx
   SIGNOFF PASS mocoa_mpx: 31 passed; not applicable: frozen, rebuilt, faults

Stage times
-----------

Wall-clock times, from the stage lines of the log and the times of the databases and report folders. Nothing else ran on the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - SRAM views, partition synthesis, floorplan to placement, scan stitching, tree (59 s)
     - 5.9 min
   * - partition global route, detailed route, final
     - 637 s, 1,725 s, 48 s
   * - partition GDS, abstract, pictures, pin check
     - 1 min
   * - partition sign-off (``-j 6``)
     - 9.9 min
   * - partition timing views, three at once
     - 1 min
   * - top synthesis, floorplan, grid, placement
     - 3.7 min
   * - top tree with the balance step, global route
     - 18 min, 2.7 min
   * - top detailed route with two antenna rounds, ECO check, final, GDS and merge
     - 24 min
   * - top sign-off (``-j 6``)
     - 16.8 min
   * - flat timing, scan shift, IR sum, floorplan, four-state, feed points
     - 9.2 min (flat timing 334 s, scan shift 194 s)
   * - top timing views, two at once, hand-off set, views check
     - 21 min (views check 408 s)
   * - whole run
     - 9,176 s

The earlier attempt, run clean-1.1
----------------------------------

Run clean-1.1 had built the same layout before, but not in one piece. A fresh clone of commit c2874c0 ran ``make signoff`` from 08:46:38 UTC and stopped after 3,562 s on sign-off's record check at the partition, which holds the main figures within 2% of ``runs/signoff.csv``: the new front-end budget had moved the partition's setup figure from 0.922 to 0.674 ns, as it intends.

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.67446, recorded as 0.9223 (within 0.24)
   SIGNOFF FAIL mpx_macropixel (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults

The figure was recorded (commit 7db6b81, which also lets a failing sign-off run stop neither the build nor the checks that follow), and the same clone went on at that commit on the databases it had written. Its top sign-off run failed the record check too, since the rebuilt top's timed and excepted endpoints had risen by two and by four; the two new timed endpoints are the pins of two antenna diodes (``ANTENNA_71``, ``ANTENNA_402``) that the top's routing added. Those figures were recorded at commit cda5cb3. Its ``make handoff`` failed on one pass-through rule:

.. code-block:: text

   handoff_budgets: FAIL func scan output: budget 7.0 ns is below the pass-through rule, 3.000 ns at scan_out[2] + 3.048 ns + 1.0 ns rounded up = 7.5 ns

The rule had been applied to the delays of release 1.0's top, in which the worst scan output took 2.73 ns from the partition pin to the top pin. The rebuilt top's scan wiring takes 3.05 ns (``u_mpx0/scan_out[2]`` to ``scan_out[2]``). Commit 7757665 raised the partition's ``scan_out`` budget in ``func`` from 7.0 to 7.5 ns, in sign-off's constraints and in the budget table. The flow mode keeps the budgets that the layout was closed with, so the layout did not change, and run clean-1.1-whole above is the whole run at that commit. Timed at the 7.0 ns budget, these paths kept +1.72 ns of setup at ss (runs record passthrough-rebudget), so the 0.5 ns more leaves about +1.22 ns, above the partition's worst path of +0.674 ns. This run's sign-off reads the 7.5 ns budget, and no main figure moved.

Partition layout
----------------

The partition came out identical to release 1.0. In run clean-1.1 its DEF equalled that of run clean-signoff apart from the header, and ``strmcmp`` found no difference between the two GDS files; run clean-1.1-whole gives the same figures and views (above). The flow reads the partition's constraints in their own mode, which keeps the budgets that the layout was closed with, so only sign-off's timing moved (runs record passthrough-rebudget).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (clean-signoff)
     - clean-1.1-whole (and clean-1.1)
   * - partition setup at ss, hold at ff
     - +0.922, +0.029 ns
     - +0.674 (front end, on its 7.0 ns budget), +0.029 ns
   * - partition shift setup at ss, hold at ff
     - +20.72, +0.096 ns
     - +20.72, +0.096 ns
   * - partition DRC, router markers, antenna nets, LVS, IR drop, power
     - 0, 0, 0, clean, 0.015%, 24.51 mW
     - the same
   * - top setup at ss, hold at ff (estimates)
     - +0.393, +0.085 ns
     - +0.358, +0.098 ns
   * - top shift setup at ss, hold at ff
     - +5.65, +0.085 ns
     - +6.38, +0.098 ns
   * - top port skew, clock-pin slew at typical, clock skew
     - 0.364 ns, 107.0 ps, 0.701 ns
     - 0.387 ns, 110.7 ps, 0.965 ns
   * - top cells, cell area, utilization
     - 10,086, 105,111 um2, 63.0%
     - 9,941, 104,413 um2, 63.0%
   * - top DRC, LVS, IR drop, power (estimates)
     - 0, clean, 0.257%, 144.51 mW
     - 0, clean, 0.257%, 144.62 mW
   * - flat timing worst setup, worst hold
     - +1.571, +0.126 ns
     - +1.503, +0.126 ns
   * - partitions' registers from the top's mean (flat timing)
     - +0.08 to +0.18 ns at ss, +0.02 to +0.08 ns at ff
     - +0.019 to +0.035 ns at ss, +0.017 to +0.026 ns at ff
   * - ``clk_core`` insertion at the top's registers, ss
     - 4.48 ns
     - 4.57 ns

The top came out different from release 1.0 because the partition's views changed. They now carry the clock port's driver slew, which makes the partition's own insertion 0.18 ns longer at ss (1.83 to 2.08 ns against 1.65 to 1.86 ns), and their checks carry the derates' share. The top's tree balanced its registers against the longer insertion, so the partitions' registers now sit within 35 ps of the top's mean in flat timing, against up to 0.18 ns before, while the top's own registers spread wider (0.97 ns against 0.70 ns, not judged). The event path from each partition to its FIFO keeps at least +4.90 ns of setup at ss in all four contexts and +0.32 ns of hold at ff.

Budget tables
-------------

``make handoff`` joins both budget tables with the run's flat timing at ss and checks them. As written (``budgets/mpx_macropixel_budgets_func.tsv`` and ``_shift.tsv``; first and second budget, the run that set the second, the flat timing figure and its pin, the margin to the second budget, and for pass-through groups the top pin, its budget, the delay between the pins and the rule's figure, all in ns):

.. code-block:: text

   mode   group       dir     first second set by                flat   pin                  margin  top pin       top    delay  rule
   func   front_end   input     5.9   7.0  passthrough-rebudget   5.965 u_mpx2/bin_in[178]    1.035  fe_bin0[120]   5.400  0.363   7.0
   func   config_in   input     8.0   5.5  mpx-rebudget           3.664 u_mpx0/shot_start     1.836  -
   func   reset       input     6.0   5.0  mpx-rebudget           2.701 u_mpx3/rst_core_n     2.299  -
   func   config_out  output    8.0   4.0  mpx-rebudget           2.051 u_mpx1/cfg_ack        1.949  -
   func   event       output    9.0   7.0  mpx-rebudget           4.913 u_mpx2/event_valid    2.087  -
   func   scan        input     3.0   6.5  passthrough-rebudget   5.464 u_mpx0/scan_in[2]     1.036  scan_in[2]     3.000  2.269   6.5
   func   scan        output    3.0   7.5  release-1.1            6.306 u_mpx0/scan_out[2]    1.194  scan_out[2]    3.000  3.048   7.5
   shift  front_end   input    10.0  11.5  passthrough-rebudget  10.565 u_mpx2/bin_in[178]    0.935  fe_bin0[120]  10.000  0.363  11.5
   shift  config_in   input    10.0  10.0  first table            3.664 u_mpx0/shot_start     6.336  -
   shift  config_out  output   10.0  10.0  first table            2.051 u_mpx1/cfg_ack        7.949  -
   shift  event       output   10.0  10.0  first table            4.913 u_mpx2/event_valid    5.087  -
   shift  scan        input    10.0  13.5  passthrough-rebudget  12.464 u_mpx0/scan_in[2]     1.036  scan_in[2]    10.000  2.269  13.5
   shift  scan        output   10.0  16.0  mpx-rebudget          13.306 u_mpx0/scan_out[2]    2.694  scan_out[2]   10.000  3.048  14.5

Every group of both tables covers what the top delivers, with 0.935 to 7.949 ns of margin, and every pass-through group meets its rule, so ``make handoff`` passes:

.. code-block:: text

   handoff_budgets: func scan output: second 7.5 ns, flat timing 6.306 ns at u_mpx0/scan_out[2], pass-through rule 7.5 ns from scan_out[2], 4 ports in build/handoff/mpx_macropixel/mpx_macropixel_func.sdc
   handoff_budgets: func: every group covers its flat timing figure and the pass-through rule
   handoff_budgets: shift: every group covers its flat timing figure and the pass-through rule
   handoff: 47 files in build/handoff, listed in build/handoff/MANIFEST.tsv

The least margin is the front end in ``shift`` (0.935 ns); in ``func`` it is the front end (1.035 ns), with the scan inputs next (1.036 ns). The scan outputs in ``func`` have 1.194 ns since their budget was raised to 7.5 ns (``set by`` names this release). Before that, in run clean-1.1, the group had 0.694 ns and missed its rule, as told above. The rule shows a weakness: a budget set from one top's layout holds for the next only with the margin that the rounding leaves.

Views check
-----------

``make views-check`` ran at the end of the run on the hand-off set and passed at both levels and all three corners in 408 s:

.. code-block:: text

   level           corner  compared: setup  hold  clock-to-output  insertion   worst difference (view - netlist)
   mpx_macropixel  ss      614  614  216  4      -0.041 ns output cfg_rdata[11] (4.187 / 4.228), checks within 5 ps
   mpx_macropixel  tt      614  614  216  4      -0.023 ns output cfg_rdata[11], checks within 3 ps
   mpx_macropixel  ff      614  614  216  4      -0.016 ns output cfg_rdata[11], checks within 2 ps
   mocoa_mpx       ss      2311 2303 332  8      -0.016 ns output ro_data[33] (6.512 / 6.528), checks within 4 ps
   mocoa_mpx       tt      2311 2303 332  8      -0.009 ns output ro_data[7], checks within 2 ps
   mocoa_mpx       ff      2311 2303 332  8      -0.006 ns output ro_data[7], checks within 1 ps
   views_check: PASS, every view agrees with its netlist at ss tt ff (408 s)

Every port of the LEF, the Liberty and the netlist agrees in name, direction and width (362 signal pins at the partition, 1,284 at the top, and the supplies as ``pg_pin`` groups). Neither level has a combinational arc. The tolerance is 20 ps plus 2% of the netlist's figure. The largest differences are clock-to-output, where the view's table is read by interpolation at 20 fF. The top's ``clk_core`` insertion, with the parent's 5% derates, is 3.80 to 5.21 ns at ss (rising edge) and 1.40 to 1.95 ns at ff in both the view and the netlist.

The check found six causes of disagreement on release 1.0's views, each fixed in how the views are written, not in the tolerance:

.. list-table::
   :header-rows: 1

   * - Cause
     - Worst effect on release 1.0's views at ss
     - Fix
   * - The clock port's slew was ideal, since the views are written without driving cells
     - partition clock-to-output -0.31 ns, insertion -0.22 ns
     - a first session measures each input's slew under the drivers, and the view's session sets it
   * - The views used OpenROAD's nominal extraction at every corner
     - partition clock-to-output -0.15 ns after the first fix
     - the views read sign-off's SPEF of their corner, after the level's sign-off run
   * - ``write_timing_model`` sets every derate aside, and a parent derates only delay arcs
     - setup -0.38 ns (``rst_core_n``), hold -0.24 ns at the partition; -0.39 and -0.37 ns at the top
     - each check moves by the difference of its figures with and without the derates
   * - At the top, each input is timed from an unclocked arrival, so cross-clock exceptions never applied
     - five holds a corner that the constraints declare false (``ahb_hresetn`` to ``clk_core`` 4.6 ns)
     - those checks are dropped
   * - The top's latest clock insertion left out the partition's own tree
     - ``clk_core`` latest 2.6 ns against 4.6 ns
     - the insertion is the earliest and latest arrival over every sink, partitions' trees included
   * - The supply ports were written as signal inputs
     - ``VDD``, ``VSS`` in the Liberty only
     - written as ``pg_pin`` groups

Two faults of the check itself were found on the way and fixed: under a ``set_max_delay`` the check kept one capture clock per input, and it did not take the worst register there. ``make views-check-bad`` fails on its four bad inputs.

Hand-off set
------------

The set holds 47 files, 215 MB. The start of its manifest, and some of its rows:

.. code-block:: text

   # mocoa_mpx hand-off set, written by scripts/handoff.sh (make handoff) at commit 77576655b8a8d6aad9a2fb5098959b313335c7b7
   # databases built by make signoff at commit 77576655b8a8d6aad9a2fb5098959b313335c7b7
   # partition sign-off: build/signoff/mpx_macropixel, SIGNOFF PASS
   # top sign-off: build/mocoa_mpx/signoff, SIGNOFF PASS
   # flat timing: build/flat, PASS
   # file   sha256   source   run   verdict
   mpx_macropixel/mpx_macropixel.gds   6a97c080...   build/mpx_macropixel/final.gds   build/signoff/mpx_macropixel   PASS
   mpx_macropixel/mpx_macropixel_ss.lib   74bbe97e...   build/mpx_macropixel/mpx_macropixel_ss.lib   build/signoff/mpx_macropixel   PASS
   mocoa_mpx/mocoa_mpx.gds   6214d1f9...   build/mocoa_mpx/final.gds   build/mocoa_mpx/signoff   PASS
   mocoa_mpx/mocoa_mpx_ss.lib   540fef50...   build/mocoa_mpx/views/handoff/mocoa_mpx_ss.lib   build/mocoa_mpx/signoff   PASS
   budgets/mpx_macropixel_budgets_func.tsv   5f80d5ed...   constraints/mpx_macropixel_budgets.tsv build/flat/ss_func_budgets.tsv   build/flat   PASS
   mocoa_mpx/mocoa_mpx_clocks_ss.tsv   0335a140...   build/mocoa_mpx/signoff build/signoff/mpx_macropixel   build/mocoa_mpx/signoff   PASS

The checksums of the ss Liberty views and of the clock table equal those of run clean-1.1's set; the GDS files' differ (above), and the ``func`` budget table's differs by the ``scan_out`` row. The clock insertion at ss, from the same set:

.. code-block:: text

   clock       sinks   count  earliest  mean   latest  spread of the midway arrivals (ns)
   clk_core    top     1182   3.836     4.572  5.253   0.965
   clk_core    sram       8   3.999     4.475  5.240   0.781
   clk_core    u_mpx0  2187   4.230     4.602  4.933   0.246
   clk_core    u_mpx3  2187   4.225     4.596  4.927   0.246
   clk_fabric  top       84   1.638     1.797  2.004   0.185

Worst paths
-----------

``make worst-paths`` on the databases of run clean-1.1-whole (``scripts/worst_paths.py``) names each level's worst setup path at ss and worst hold path at ff in ``func`` from sign-off's reports, and re-times each in OpenSTA from the hand-off netlist and SPEF to split wire from cell delay. All four re-timed slacks equal sign-off's. None of the changes proposed below was made or tried in this release.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Start, end
     - Slack
     - Stages
     - Wire share
   * - partition, setup at ss
     - ``bin_in[155]`` to ``gen_group[6].u_group/bin_q[11]`` D
     - +0.674 ns
     - 2 cell arcs, both hold delay cells
     - 0.003 of 2.975 ns, 0.1%
   * - partition, removal at ff
     - ``rst_core_n`` to ``u_stats/last_events[3]`` RESET_B
     - +0.029 ns
     - 9, the input buffer and 8 hold buffers
     - 0.015 of 0.696 ns, 2.2%
   * - top, setup at ss
     - ``laser_fire`` to ``u_seq.shot_index[6]`` D
     - +0.358 ns
     - 15, of which the input buffer and 3 placement buffers
     - 0.114 of 3.618 ns, 3.2%
   * - top, hold at ff
     - ``u_fifo3.write_word[28]`` Q to ``u_fifo2.level[4]`` SCD
     - +0.098 ns
     - 1 (a scan stitch)
     - 0.000 of 0.245 ns

Partition setup. The front-end input reaches its first register through two ``dlygate4sd3_1`` cells, 1.374 and 1.557 ns at ss, the second being the input buffer that hold repair swapped for a delay cell. They meet the -0.35 ns minimum budget at ff, which lets every input arrive before the partition's mean clock, because a partition was allowed to be clocked 0.3 ns away from the top's mean. With the 7.0 ns budget and a setup time of 0.761 ns at 0.35 ns of slew, the delay cells are what is left to cut. Flat timing of this run puts the partitions within 35 ps of the top's mean, so a minimum budget set from the top's earliest front-end arrival would let most of the 2.93 ns go. Release 1.0's worst path, the reset's recovery check (+0.922 ns), is now second. Its 15 stages are the input buffer, eight hold buffers (1.73 ns at ss) and a chain of six placement buffers (3.80 ns), which a balanced tree would shorten.

Partition hold. The removal check of ``u_stats/last_events[3]`` needs ``rst_core_n`` 1.110 ns after the reference clock edge at ff, and the reset's -0.35 ns minimum budget lets it arrive at 0.443 ns. Hold repair put eight buffers after the input buffer (0.605 ns at ff). The top's sign-off shows +0.86 to +1.20 ns of hold at the partitions' ``rst_core_n`` pins, so the top's synchronized reset comes about 0.8 ns later than the budget allows for. A minimum budget of its own for ``rst_core_n``, for example +0.2 ns, would take out six of the buffers and raise the recovery slack at ss by about 1.1 ns. The reset's earliest arrival per instance must first be taken from flat timing.

Top setup. ``laser_fire`` has 6.6 ns of its 12.0 ns period outside the block, counted from the register clock pin nearest the mean arrival (``u_cfg0.cfg_addr[5]``, 4.800 ns late at ss behind ``u_cfg0``'s request clock gate), and the capture register is clocked at 4.382 ns early, 0.418 ns before it. The data path is 3.618 ns of logic in the shot sequencer, with 3.2% wire. The reference pin and the capture register share the port buffer, repeater, trunk and root (2.25 ns at ss), but no reconvergence credit is taken between an input delay's reference pin and the capture clock, so their 5% derates cost about 0.2 ns. The trunk and root drive 392 and 282 fF at 0.59 and 0.44 ns of slew. A shorter trunk, or a reference pin on the register tree rather than behind a clock gate, would recover part of the 0.418 ns. In release 1.0 the worst top path was ``u_fifo3.head_word[14]`` to ``u_fifo0.read_pointer[9]`` through the merge (+0.393 ns, 35 stages with 15 repeaters), which the rebuilt top placed differently.

Top hold. The path is one scan stitch from ``u_fifo3.write_word[28]`` to the scan input of ``u_fifo2.level[4]``, with no wire to speak of. The capture clock arrives 0.299 ns after the launch clock at ff (1.907 against 1.608 ns), through a register-tree branch that drives 292 fF, and the shared trunk and root return 0.081 ns. Nothing on the path costs delay today. Stitching the chain within one clock leaf, or a hold margin on scan stitches in the flow, would give it room.

Mutant survivors
----------------

The bench has four new tests, run inside four of its twelve runs (the Verification document lists them): ``config_race``, ``test_mode``, ``reset_release`` and ``bridge_reset``. ``signoff run ... --only bench,coverage,mutants`` at both levels, at the default draw and with ``--seed 1`` and ``--seed 4``, before them (a clean checkout of d453db6) and after them (4390ef6 with the bench that commit 249d0bc holds):

.. code-block:: text

   level      draw     all mutants      control logic
   top        default  28/30 -> 28/30   20/20 -> 20/20
   top        seed 1   27/30 -> 27/30   19/20 -> 19/20
   top        seed 4   27/30 -> 28/30   19/20 -> 20/20
   partition  default  30/30 -> 30/30   19/20 -> 19/20
   partition  seed 1   28/30 -> 28/30   20/20 -> 20/20
   partition  seed 4   28/30 -> 29/30   20/20 -> 20/20

Of the survivors that release 1.0 listed, the fabric half's ready flag stuck at 1 and ``test_mode`` stuck at 0 in the partition's clock-gate enable are caught by the new tests in the sign-off draws, and the lost resets of ``bin_q`` and of the readout's ``spare_valid`` are caught in copies of the RTL with the mutant put in by hand. Every form of the bridge request tag was proved equivalent with SymbiYosys, and the hold-off constant with a Yosys SAT check for two of its four possible forms. Still surviving: config master 3's repeated bridge request, the clock inversion on ``u_mpx3``'s ``SPAD_ENABLE[2]`` gate and, argued equivalent without a proof, the SRAM write clock inversion, the lost resets of ``cfg_ack``, the frame control's ``last``, the dead-time ``pass`` and the FIFO's ``drop``, and the capture's ``found`` stuck at 1. The proofs ran outside sign-off. The whole sign-off runs of this release ran the default draw again (below).

What failed or went unchecked
-----------------------------

- Run clean-1.1, the earlier attempt, was not one uninterrupted run and its hand-off failed one pass-through rule (above). Both were put right by run clean-1.1-whole at commit 7757665, which is the release run.
- The GDS files of run clean-1.1-whole were not compared shape by shape with those of run clean-1.1, whose build is gone. Its sign-off figures, the ss Liberty views' and clock table's checksums and the pictures were compared and are the same; the tt and ff views were compared only through the views check.
- The views check compares the views in the flow mode, in which they are written, and only at the constraints' boundary slews and loads. The derates' share that is now in each check is right only for a parent that applies the same 5% derates. At the top the setup checks of ``ahb_hresetn``, ``rst_core_n``, ``scan_en`` and ``test_mode`` into the other clock include the capture latency and are optimistic under a bound that ignores latency. The check reads the LEF's pins, not its shapes.
- ``make views-check-bad`` needs a built hand-off set and is not part of ``make signoff``. It ran by hand on run clean-1.1-whole's set (4 of 4 bad inputs failed as they must: a moved setup, a renamed port, an unparsed line and a missing view); continuous integration does not run it.
- Sign-off's notes name what it left out: density at both levels; glitch power; the inside of the partition and of the SRAM at the top; the top's timing through the partition's Liberty views and the SRAM's typical-only view, which makes the top's timing, power and IR drop estimates.
- Mutants that still survive, and those argued equivalent without a proof, are listed above and in the Verification document. The proofs of the others ran outside sign-off.
- ``make signoff`` and the release runs ran on this machine, not in continuous integration.
