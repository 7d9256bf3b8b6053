mocoa-mpx-signoff C and D: the top's closing runs
=================================================

``make route-top`` at commit 1f8c85d, from the clock tree: clock leaf nets split at the widest gap between their sinks, load repaired at global route with a 40% margin. Then ``signoff run signoff/mocoa_mpx.toml -j 8 --record --out build/mocoa_mpx/signoff`` (run C), and, with the pending row that nothing failed under any more removed, ``signoff run signoff/mocoa_mpx.toml -j 8 --out build/signoff/mocoa_mpx`` on the same layout (run D).

Flow
----

.. code-block:: text

   cts: 18 leaf buffers moved to the middle of their sinks; 16 splits; 0 of 1278 clock pins over 0.20 ns at ss
   cts balanced: top registers at ss from 4.151 to 5.033 ns around 4.483 ns; at ff within 0.3 ns of the mean
   balance: chose 2 x clkbuf_4 on each partition branch, worst offset 0.008 ns (estimate from the views)
   cts: 85 repair buffers, 71 hold buffers; grt: 418 repair buffers, 301 diodes, 308 jumpers, 0 overflow (10.5%)
   grt: ss setup 0.043 ns, ff hold 0.061 ns
   route: 0 markers; antenna round 1, 40 nets; round 2, 2 nets; route_eco: 0 nets
   final (flow extraction): ss setup 0.471 ns, ff hold 0.101 ns; top registers at ss from 3.985 to 4.652 ns
     around 4.291 ns; partitions' registers -0.01 to +0.25 ns at ss and -0.07 to +0.09 ns at ff from the top's
     mean, with the views' shortest and longest insertion delay

Sign-off
--------

.. code-block:: text

   run C: SIGNOFF FAIL mocoa_mpx (not signed off): 29 passed; failed: clocks
          (clocks: nothing fails under the pending row mocoa_mpx:clocks:slew/*/tt_025C_1v80: remove the row)
   setup_slack_ns=0.3930  hold_slack_ns=0.0854  shift: setup 5.65 ns, hold 0.085 ns
   power_mw=144.51 (four partitions at 24.51 mW each from their own run)  ir_drop_pct=0.2572
   drc_violations=0  router_violations=0  LVS clean  levels pass  DRC 945 s
   clock_skew_ns=0.701  port_skew_ns=0.364  clock_slew_ps=106.97  clock_latency_ns=4.478
   lines 100%  branches 98.9%  mutants 93.3%  control mutants 100%
   cell_area_um2=105111  placed_cells=10086  utilisation_pct=63.0  wire_length_um=831848

.. code-block:: text

   run D: SIGNOFF PASS mocoa_mpx: 31 passed; not applicable: frozen, rebuilt, faults
          (record: every main figure within 2% of run C's in runs/signoff.csv; DRC 1004 s)

The top's figures of run C are recorded in ``runs/signoff.csv``. Every figure rests on the SRAM's typical-only view (with the 10% derate) and on the partition's timing views, so the top's timing and power are estimates; flat timing (runs record flat-timing-b) times both levels' netlists together.
