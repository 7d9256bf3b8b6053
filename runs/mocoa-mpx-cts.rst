mocoa-mpx-cts: top scan chains, clock tree and global route
============================================================

``make place-top``, then the stages ``flow/mocoa_mpx/cts.tcl`` and
``flow/mocoa_mpx/grt.tcl`` run with the partition's timing views replaced by
scratch views written from the partition's clock-tree database (one corner a
session, propagated clock, placement parasitics). The placed partition's views
give its clock pin 4.99 pF and no tree, which put 7.8 ns of latency on each
partition pin at ss and would have asked for hold buffers on every front-end
input; the scratch views give 0.093 pF and an insertion delay of 2.16 to
2.37 ns at ss and 0.83 to 0.93 ns at ff. Every figure below rests on those
scratch views and on placement or global-route parasitics, so all are
estimates. Corners ss_100C_1v60 and ff_n40C_1v95, SRAM at its typical view with
the SDC's 10% derate.

Scan chains
-----------

.. code-block:: text

   scan: 1182 core and 84 fabric scan flops enabled by net1164
   scan: chain 16, 394 flops, first u_fifo2.write_word\[11\]$_SDFF_PP0_, last u_cfg0.cfg_addr\[1\]$_DFF_P_
   scan: chain 17, 394 flops, first u_fifo3.write_pointer\[0\]$_DFFE_PN0N_, last u_fifo2.write_word\[30\]$_DFF_P_
   scan: chain 18, 394 flops, first u_bridge.u_core.fabric_stretch\[0\]$_DFF_PN0_, last u_bridge.u_core.rdata\[19\]$_SDFF_PN0_
   scan: chain 19, 84 flops, first u_bridge.u_fabric.core_stretch\[0\]$_DFF_PN0_, last u_ahb.hrdata\[9\]$_DFF_PN0_
   scan: 16 partition chains pass from scan_in[15:0] to scan_out[15:0]

``scan_replace`` had left every scan input and scan enable of the top's flops
open; the stitch connects the enables to ``scan_en`` and orders each chain by
nearest neighbour from its scan-in pin. Each synchronizer goes into its chain
with the stages before and after it in data order (the bus reset stretchers,
then the two-flop synchronizer), so that a first stage feeds only its second
stage and no chain ends on one. The RTL already passes the partition chains
through; the stage checks each one through its port buffers.

Clock tree
----------

The stock tree builder put the partitions' clock pins and the 42 clock gates
on one macro tree, clustered four to a leaf, with the SRAM clocks on the same
tree: register arrivals spread from 3.2 to 11.0 ns at ss. The tree is now
built in parts:

- the clock port is buffered at its pin and repeated at the root, in the band
  below the partitions at the middle of their clock pins (the port's wire
  alone gave 2.2 ns of slew and 0.51 pF on a buf_4);
- each partition's clock pin hangs on that trunk through one clkbuf_16 at the
  pin, taken off the net while the tree is built, as the builder skips a net
  that a clock buffer drives;
- the register tree and the trees below each clock gate are built from a
  plain buf_16 root with ``-clk_nets``;
- the SRAM clock pins are hung on the nearest register leaf afterwards.

.. code-block:: text

   cts: ss u_mpx0/clk_core 2.319 ns + view insertion 2.368 = 4.687 ns, top registers' mean 4.278 ns, offset +0.409 ns
   cts: ff u_mpx0/clk_core 0.945 ns + view insertion 0.933 = 1.878 ns, top registers' mean 1.711 ns, offset +0.167 ns
   cts: largest partition offset 0.410 ns against a limit of 0.300 ns (estimate from the view), missed

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrivals at ss
     - Partition pins at ss
     - Offset ss / ff
     - Setup ss before repair
   * - stock, one macro tree
     - 3.18 to 11.02 ns
     - 8.5 to 9.1 ns (placed view)
     - not comparable
     - -6.31 ns
   * - partitions straight from the port
     - 3.88 to 5.22 ns, mean 4.69
     - 2.54 to 2.59 ns
     - +0.27 / +0.14 ns
     - -0.80 ns
   * - buffered port and trunk
     - mean 4.28 ns
     - 2.31 to 2.32 ns
     - +0.41 / +0.17 ns
     - -0.96 ns

The second form met the 300 ps estimate but left the port's wire at 2.2 ns of
slew; the third is the committed one. The offset uses the view's longest
insertion delay (2.37 ns); with the shortest (2.16 ns) it is +0.20 ns at ss.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
   * - place (ideal clocks)
     - +0.43 ns
     -
     -
     -
   * - cts, repaired
     - +0.059 ns
     - +0.190 ns
     - +2.695 ns
     - +0.104 ns
   * - grt, before repair
     - -0.293 ns
     - -0.171 ns
     - +2.684 ns
     - -0.058 ns
   * - grt, repaired, with diodes
     - -0.243 ns (TNS -0.43)
     - +0.172 ns
     - +2.682 ns
     - +0.071 ns

The worst path at global route is ``laser_fire`` to
``u_seq.shot_index[7]`` against its 6.6 ns input budget: a nor4_2 with
0.86 ns of output slew and a buf_2 after it. Repair after the tree added 21
hold buffers; global route had no overflow (10.2% of the resources), and
antenna repair added 494 diodes and 409 jumpers and left no violation by the
technology LEF's rules.

Not done or not met
-------------------

- The partitions' registers are estimated at +0.41 ns from the top's mean at
  ss, over the 0.3 ns limit; only flat timing can confirm either figure.
- Clock slew sits at 0.75 to 0.82 ns on some leaves and on the trunk, at or
  over the 0.75 ns limit.
- Detailed route, fill, ``final.odb``, ``final.gds`` and sign-off were not run.
- The partition's LEF has no antenna gate area, so nets into it are not
  protected; the scan stitch's own checks have not yet been shown to fail on
  a bad input.
