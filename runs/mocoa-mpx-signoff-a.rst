mocoa-mpx-signoff A: first whole sign-off run of the top
========================================================

``make route-top`` at commit 5cf1b2b, from the floorplan on the routed partition views of mpx-signoff B: the balanced clock tree (gated branches fed through balance buffers, one ``clkbuf_8`` pair of delay on each partition branch chosen from the views), slew repaired at a 50% margin and wires over 800 um repeated at global route. Then ``signoff run signoff/mocoa_mpx.toml -j 8 --record --out build/mocoa_mpx/signoff``, with the partition's passing run in ``build/signoff/mpx_macropixel``.

.. code-block:: text

   grt: ss setup 0.191 ns, hold 0.352 ns; ff setup 2.999 ns, hold 0.071 ns; 0 overflow
   route: antenna round 1, 35 violating nets; round 2, 1; route_eco: 0 violating nets
   final (flow extraction): ss setup 0.507 ns, ff hold 0.016 ns; partitions' registers +0.11 to +0.33 ns at ss
     against the top's mean with the views' shortest and longest insertion delay, -0.01 to +0.13 ns at ff

   SIGNOFF FAIL mocoa_mpx (not signed off): 24 passed; failed: structure, macros, antenna, lvs, clocks, electrical
   setup_slack_ns=0.0666  hold_slack_ns=0.0794  power_mw=144.36 (four partitions at their own run's 24.51 mW)
   ir_drop_pct=0.2569 (fed at the west and east ends of the met5 straps)  drc_violations=0  router_violations=0
   clock_skew_ns=0.633  port_skew_ns=0.357  clock_slew_ps=344.8  clock_latency_ns=4.363
   lines 100%  branches 98.9%  mutants 93.3%  control mutants 100%  DRC 1449 s

What failed, and what followed:

- ``antenna``, ``electrical`` (slew), ``macros`` (the partition LEF) and ``clocks`` (port skew): nothing failed under their pending rows any more, and the rows were removed. Port skew is 0.357 ns against 0.5 ns.
- ``clocks``, clock-pin slew at typical: 344.8 ps on 11 of 1,266 pins against 150 ps, all ``u_fifo2.write_word``. The tree builder left their leaf buffer 430 um from its five registers. The tree step now moves each leaf buffer to the middle of its sinks where it stands more than 60 um away (run mocoa-mpx-signoff B).
- ``structure``: 40 unread AHB inputs and 6 read-data bits that are always 0, which the interface describes; they are listed under ``[[allow]]`` with their reasons.
- ``lvs``, ``gds/macros``: the partition's cell in the top's GDS differed from the partition's GDS. Streamed together, the partition's standard cells and vias merged into the top's cells of the same names, and the top took the cells' GDS from the platform, whose copy differs from the kit's on one layer. The top is now streamed with the kit's cells and the partition cell empty, and ``flow/mocoa_mpx/merge_partition.py`` reads the partition's GDS into it after checking that every shared cell has the same shapes.
