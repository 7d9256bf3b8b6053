mocoa-mpx-signoff B: the top with leaf buffers centred and the partition's GDS read into its cell
=================================================================================================

``make route-top`` at commit 7248fc8, from the clock tree: each leaf buffer moved to the middle of its sinks where it stood more than 60 um away (18 moved), and the top's GDS streamed with the kit's cells and the partition cell empty, then filled from the partition's GDS by ``merge_partition.py`` (4 instances, 103 shared cells equal). Then ``signoff run signoff/mocoa_mpx.toml -j 8 --record --out build/mocoa_mpx/signoff``.

.. code-block:: text

   grt: ss setup -0.043 ns after repair; final (flow extraction): ss setup 0.146 ns, ff hold 0.062 ns
   final: top registers at ss from 3.789 to 4.707 ns around a mean of 4.337 ns; partitions -0.07 to +0.14 ns

   SIGNOFF FAIL mocoa_mpx (not signed off): 28 passed; failed: electrical; open: clocks
   setup_slack_ns=0.0663  hold_slack_ns=0.0621  shift: setup 5.64 ns, hold 0.062 ns
   power_mw=144.40  ir_drop_pct=0.2571  drc_violations=0  router_violations=0  LVS clean
   clock_skew_ns=0.949  port_skew_ns=0.371  clock_slew_ps=261.5  clock_latency_ns=4.509
   lines 100%  branches 98.9%  mutants 93.3%  control mutants 100%  levels pass  DRC 816 s

- ``lvs`` and ``macros`` now pass: the partition's cell in the top's GDS equals its own GDS.
- ``electrical``, a new miss: ``u_fifo1.u_ram.u_sram/dout1[24]`` drives 28.58 fF at ss against the SRAM view's 27.56 fF. Global route repaired load with a 20% margin, which the detailed wire used up. The margin is now 40% (run mocoa-mpx-signoff C).
- ``clocks``, clock-pin slew at typical: 261.5 ps on 6 of 1,266 pins, ``u_fifo2.write_word`` again. The split step cut a leaf net of 11 sinks at its median, and the sinks lie in two rows 450 um apart, so one part kept sinks in both rows. The split now cuts at the widest gap along the axis (run mocoa-mpx-signoff C).
