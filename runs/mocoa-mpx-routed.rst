mocoa-mpx-routed: top clock tree, detailed route and GDS
========================================================

Placement is unchanged from ``mocoa-mpx-cts`` but for the partition's LEF,
which the floorplan now reads from a run-time copy (see below). The stages
``cts.tcl``, ``grt.tcl``, ``route.tcl``, ``route_eco.tcl`` and ``final.tcl``
ran with six threads and with the scratch partition views of
``mocoa-mpx-cts`` (insertion delay 2.16 to 2.37 ns at ss, 0.83 to 0.93 ns at
ff), since the routed partition's views were written only after the top's
detailed route had started. Every CTS and global-route figure below rests on
those views and on placement or global-route parasitics: all are estimates.
Corners ss_100C_1v60 and ff_n40C_1v95, SRAM at its typical view with the
SDC's 10% derate.

Partition clock pins
--------------------

The trunk had never been what the script meant. ``insert_buffer`` leaves the
loads on the net it is given, so after the root was inserted the variable
``trunk_net`` named the root's output. The partitions' pin buffers therefore
hung on the root buffer, which the tree builder had moved 525 um south to the
register tree's first buffer: a 1.5 mm wire back up to the pins, driven at
0.75 to 0.80 ns of slew, put each pin a whole stage after the root. The stage
now takes the trunk net from the root's input, so each pin buffer hangs on
the trunk beside the root and the pins are the earliest sinks.

.. code-block:: text

   grt: ss u_mpx0/clk_core 1.862 ns + view insertion 2.156 to 2.368 ns, top registers' mean 4.365 ns, offset -0.348 to -0.135 ns
   grt: ss u_mpx3/clk_core 1.878 ns + view insertion 2.156 to 2.368 ns, top registers' mean 4.365 ns, offset -0.331 to -0.119 ns
   grt: ff u_mpx0/clk_core 0.750 ns + view insertion 0.827 to 0.933 ns, top registers' mean 1.748 ns, offset -0.171 to -0.065 ns
   grt: ff u_mpx3/clk_core 0.765 ns + view insertion 0.827 to 0.933 ns, top registers' mean 1.748 ns, offset -0.156 to -0.050 ns
   grt: largest partition offset 0.353 ns against a limit of 0.300 ns (estimate from the view), missed

The report now gives the range from the view's shortest to its longest
insertion delay. With the longest, as the earlier record counted, the offset
is -0.12 to -0.14 ns at ss and -0.05 to -0.07 ns at ff; with the shortest it
is -0.35 ns at ss, 50 ps over the limit. A branch buffer of its own for the
partitions (trunk, branch, pin buffer) was tried at CTS and overshot: pins at
2.15 ns, the registers' mean at 3.90 ns, offset +0.40 to +0.61 ns at ss. It is
not kept.

Clock slew
----------

After the tree, a pass moves the 11 registers that the builder had left on
branch nets (up to 0.82 ns at ss) onto the nearest leaf of their tree, then
splits every clock buffer whose loads see more than 0.20 ns at ss (on clock
pins) or 0.50 ns (on buffers) between it and a copy, each moved to the middle
of its half of the loads. Three rounds split 22 nets.

.. code-block:: text

   cts tree: 37 of 1278 clock pins over 0.20 ns at ss, worst 0.817 ns
   cts: 11 registers moved from branch nets to leaves
   cts split: 0 of 1278 clock pins over 0.20 ns at ss, worst 0.193 ns

At global route, with the typical Liberty loaded in a separate session, 7 of
1,278 clock pins are over sign-off's 150 ps at typical, the worst 0.271 ns on
a split leaf of ``u_fifo2``'s write gate (44 before the pass, at placement
parasitics). The trunk buffer drives 0.46 pF at 0.69 ns of slew at ss, under
the 0.75 ns limit; no clock net breaks it at global route.

Global route
------------

Antenna repair after the timing repair had cost the worst path 0.26 ns in
``mocoa-mpx-cts``. Putting it first stops ``global_route -start_incremental``
with EST-0104, so the repair keeps its place and ``repair_timing`` runs with
a setup margin of 0.2 ns; after antenna repair (745 diodes, 402 jumpers) the
worst setup path is +0.03 ns.

.. code-block:: text

   grt before repair: ss setup 0.084 ns, hold -0.211 ns
   grt: ss setup 0.030 ns, hold 0.362 ns
   grt: ff setup 2.682 ns, hold 0.070 ns
   Total          1154134        117875           10.21%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

One slew violation is left at global route: ``_8027_`` (nor4_2) at 0.75 ns
against 0.75 ns, on ``laser_fire`` to ``u_seq.shot_index[7]``; a nor4_4 would
give 0.62 ns, but repair_design leaves it.

Detailed route
--------------

The first pass ended with no violation after 12 minutes. Antenna repair
after it found 33 nets, then 4, and left 1 (``net5822``, met1 into
``u_fifo2.write_word[17]``); ``route_eco.tcl`` repairs it on the routed
database and routes the touched nets again. The wires of the routed top stay
out of the routed partition's obstructions, which are wider than the placed
abstract's (2.365 to 462.23 um against 5.52 to 458.16 um): no met1 to met4
shape lies in the difference.

The partitions' pin buffers had been named after their nets, which a
Verilog netlist rejects: sign-off's power check stopped on it in a first run.
``final.tcl`` renames such instances (four, to ``clk_core_u_mpxN_buf``), and
the tree now names them so itself.

The route stage's own timing on OpenRCX parasitics is not given: that
session put the same 0.81 ns on every partition pin and a register mean of
2.05 ns at ss, so the extraction did not reach the slow corner, and the
report was dropped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
     - Partition offset ss
   * - grt in ``mocoa-mpx-cts``
     - -0.243 ns
     - +0.172 ns
     - +2.682 ns
     - +0.071 ns
     - +0.36 to +0.44 ns (longest)
   * - cts, repaired
     - +0.060 ns
     - +0.294 ns
     - +2.694 ns
     - +0.106 ns
     - -0.11 ns (longest)
   * - grt, repaired, with diodes
     - +0.030 ns
     - +0.362 ns
     - +2.682 ns
     - +0.070 ns
     - -0.35 to -0.12 ns

Partition LEF
-------------

``partition_lef.py`` writes ``build/mocoa_mpx/views/mpx_macropixel.lef``: an
``ANTENNAGATEAREA 0.06`` on each input pin that states none (308 on the
placed abstract) and ``USE CLOCK`` on ``clk_core``. The floorplan and the
KLayout technology read it; it stays out of the DEF's folder, where KLayout
reads every LEF a second time and stopped on the duplicate macro. The routed
partition's abstract already states
gate areas (0.126 and others), which the copy keeps. Sign-off's
``[[macro]]`` still names the partition's own LEF.

Sign-off of timing and layout
-----------------------------

``signoff run signoff/mocoa_mpx.toml --only timing,layout -j 6 --out
build/mocoa_mpx/signoff_timing`` on ``final.odb`` at the commit of these
stages. By then the routed partition's views had been written (18:21 to
18:22, after its ``final.odb``), and sign-off read them: its figures are the
first on the routed partition, the SRAM still at its typical view.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net5823 on met3 at u_fifo2.write_word[16]$_SDFF_PP0_/D (ratio 2553.01, at most 400.00)
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 11 pins over; worst u_fifo3.u_ram.u_sram/din0[25] 0.9326 ns (at most 0.75), u_fifo3.u_ram.u_sram/din0[2] 0.9312 ns (at most 0.75)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/ss_100C_1v60/clk_core: 0.74673 ns (at most 0.5), u_fifo2.write_word[30]$_DFF_P_/CLK at 5.068, mean 4.321; 1 of 102 port registers over
           fail slew/func/tt_025C_1v80: 323.8 ps (at most 150), u_fifo2.write_word[7]$_DFF_P_/CLK; 6 of 1266 pins over
   FAIL  macros       10 of 11 items passed
           fail lef/mpx_macropixel: 7 differences from the LEF that the layout was made with: the obstructions on nwell, the obstructions on pwell, the obstructions on li1, the obstructions on met1, the obstructions on met2 and 2 more
   figures: cell_area_um2=95309 wire_length_um=8.2502e+05 power_mw=45.873 setup_slack_ns=0.088203 hold_slack_ns=0.082544

Placement, grid, parasitics, corners, power, IR (0.04% drop), routing (no
marker, opens or shorts), constrained, exceptions and sdc pass. The other
slew misses over 0.75 ns at ss are the trunk: ``clk_core_root5739/A`` at
0.78 ns and ``clk_core_u_mpx3_buf/A`` at 0.75 ns. The nine ``din0`` pins of
``u_fifo3``'s SRAM sit 1.1 to 1.2 mm from their buf_12 drivers
(``place4887`` to the pin of ``din0[25]``: 0.23 pF of wire). The port-skew
miss is a register of ``u_fifo2``'s write word 0.75 ns after the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mocoa-mpx-cts`` (grt, estimate)
     - this run
   * - setup at ss
     - -0.243 ns
     - +0.088 ns (sign-off)
   * - hold at ff
     - +0.071 ns
     - +0.083 ns (sign-off)
   * - partition offset at ss, scratch views
     - +0.36 to +0.44 ns
     - -0.35 to -0.12 ns (grt)
   * - clock pins over 150 ps at typical
     - not measured
     - 6 of 1266 (sign-off), worst 324 ps
   * - router markers, antenna nets
     - not routed
     - 0, 1

Not done or not met
-------------------

- The routed partition's views came after the top's route had started, and
  the top was not run again on them. Its abstract has wider obstructions than
  the placed one, so sign-off's ``macros`` check fails on the partition's LEF.
  Its clock insertion is 1.64 to 1.83 ns at ss and 0.63 to 0.74 ns at ff, 0.5
  and 0.2 ns shorter than the scratch views', which puts the partitions'
  registers well before the top's mean (the figure below). The branch buffer
  tried at CTS moved the offset by about +0.7 ns at ss and is the first thing
  to try on those views. On ``final.odb`` with sign-off's slow parasitics:

  .. code-block:: text

     final: ss u_mpx0/clk_core 1.864 ns + view insertion 1.639 to 1.834 ns, top registers' mean 4.321 ns, offset -0.819 to -0.624 ns
     final: ss u_mpx3/clk_core 1.925 ns + view insertion 1.639 to 1.834 ns, top registers' mean 4.321 ns, offset -0.757 to -0.563 ns
     final: ff u_mpx1/clk_core 0.684 ns + view insertion 0.633 to 0.736 ns, top registers' mean 1.593 ns, offset -0.276 to -0.173 ns
     final: ff u_mpx3/clk_core 0.715 ns + view insertion 0.633 to 0.736 ns, top registers' mean 1.593 ns, offset -0.245 to -0.142 ns
     final: largest partition offset 0.828 ns against a limit of 0.300 ns (estimate from the view), missed

- One antenna net (``net5823``, side-area ratio 2553 against 400 on met3) is
  left after the ECO's one round; each round of repair and routing moves the
  violation to another of ``u_fifo2``'s write-word nets.
- Slew at ss on nine SRAM data pins of ``u_fifo3`` (up to 0.93 ns) and on
  the trunk (0.78 ns): the long data nets want a repeater each, and the trunk
  a lighter load.
- Clock pin slew at typical (6 pins, worst 324 ps) and port skew (0.75 ns on
  one register) in ``u_fifo2``'s write path, where the split buffers were
  moved furthest by legalization.
- The whole sign-off run (``--out build/mocoa_mpx/signoff``, DRC, LVS and
  the function and level checks) was not run. The GDS contains the
  partition's ``final.gds`` in each of the four instances and the SRAM's kit
  GDS (``gds_check.py``: 184,376 and 215,199 shapes), but no deck has read
  it.
- Flat timing across the levels was not run; every partition offset here is
  the view's insertion delay added to the pin's latency.
