mpx-routed: scan chains, clock tree and global route of the partition
=====================================================================

The stages ``stitch``, ``cts``, ``grt`` and ``route`` on the placed partition at
``WINDOW_BINS`` 6, each run as ``openroad -threads 4 flow/mpx_macropixel/STAGE.tcl``
with the Makefile's stage environment. Timing is over both corners
(ss_100C_1v60 and ff_n40C_1v95, 5% derates), with placement or global-route
parasitics, propagated clocks and the port budgets counted from the registers'
mean clock arrival.

.. code-block:: text

   place: setup slack 1.538 ns (WNS 0.000, TNS 0.000), hold slack -0.659 ns (TNS -146.570), ideal clocks
   stitch: chain 0 has 546 flops in 6 lanes, 7611 um from flop to flop
   stitch: chain 1 has 547 flops in 4 lanes, 7300 um from flop to flop
   stitch: chain 2 has 547 flops in 4 lanes, 7488 um from flop to flop
   stitch: chain 3 has 547 flops in 6 lanes, 7623 um from flop to flop
   cts_tree: setup slack 1.427 ns (WNS 0.000, TNS 0.000), hold slack -0.947 ns (TNS -228.897), propagated clocks
   cts: setup slack 0.061 ns (WNS 0.000, TNS 0.000), hold slack 0.009 ns (TNS 0.000), propagated clocks
   grt_initial: setup slack 0.029 ns (WNS 0.000, TNS 0.000), hold slack 0.020 ns (TNS 0.000), propagated clocks
   grt: setup slack -0.098 ns (WNS -0.098, TNS -0.201), hold slack 0.114 ns (TNS 0.000), propagated clocks

Scan chains
-----------

The 2,187 scan flops are split at the x quartiles of their centres, and each
quarter is walked in upright lanes about 20 um wide, north and south in turn,
so that every chain starts and ends at the south edge beside its ports. The
order is in ``build/mpx_macropixel/scan_chains.txt``. The RTL ties the four
``scan_out`` ports to one tie cell; the stage removes it and drives each port
through a ``buf_4``, and gives each unread ``scan_in`` a ``buf_2``.

Hold at the inputs
------------------

After the tree the worst hold miss was reset removal at ss (-0.92 ns: 0.71 ns
removal time of ``sdfrtp`` and 0.23 ns of derate between the mean register and
the capture register). Hold repair put two ``dlygate4sd3_1`` beside each of the
272 front-end input buffers (657 delay cells in all, 512 of them on ``bin_in``),
with a margin of 0.1 ns or of 0.05 ns alike. With a margin of 0.1 ns, setup
also failed on the config inputs (-0.12 ns), so the margin is 0.05 ns and setup
is repaired again after the hold buffers are legalized. Global routing of that
placement overflowed in the band under the north pins:

.. code-block:: text

   met2             49617         35537           71.62%             0 /  1 / 15
   met4             34551         19766           57.21%             0 /  1 / 12
   Total           164898         92630           56.17%             2 /  3 / 34
   [ERROR GRT-0116] Global routing finished with congestion.

The front end's port buffers are now ``dlygate4sd3_1`` themselves (their inputs
have over 4 ns to spare at ss), and the global route's adjustments on met1 and met2 are 0.5 and 0.3 in place of 0.6 and 0.45.

.. list-table::
   :header-rows: 1

   * - Setting
     - Hold buffers
     - Cells after the tree
     - Global route overflow
   * - ``buf_2`` port buffers, margin 0.05 ns, adjustments 0.6 / 0.45
     - 657
     - 16,607
     - 34
   * - ``dlygate4sd3_1`` on the front end, adjustments 0.5 / 0.3
     - 385
     - 16,335
     - 0

Config inputs
-------------

The config registers sit at the south edge near the root and are clocked
0.28 ns before the mean at ss. The config inputs keep about 2.7 ns at ss after
their 8.0 ns budget, and two ``dlygate4sd3_1`` for hold at ff take 2.5 ns there.
After the antenna diodes they miss setup at ss:

.. code-block:: text

   8.00   10.37 v input external delay
   1.26   11.65 v hold5031/X (sky130_fd_sc_hd__dlygate4sd3_1)
   1.25   12.90 v hold4698/X (sky130_fd_sc_hd__dlygate4sd3_1)
   0.28   13.18 v input264/X (sky130_fd_sc_hd__buf_2)
          -0.10   slack (VIOLATED)

The repair's move list has no down-sizing of delay cells, so a shorter delay
cell for the second one (about 0.6 ns at ss) is left for a scripted ECO.

Detailed route
--------------

The first ``detailed_route`` of ``grt.odb`` ended clean, in 10 iterations
(8,633 markers after the first, then 3,880, 3,601, 568, 63, 5, 3, 2, 2 and 0),
with 656,142 um of wire. ``check_antennas`` then found three nets:

.. code-block:: text

   [INFO ANT-0002] Found 3 net violations.
   [INFO ANT-0001] Found 3 pin violations.
   route: antenna repair round 1

The stage's repair round reruns the whole detailed route, which had not ended
when this record was written; ``route.odb``, ``final.odb``, the GDS, the routed
views and the picture do not exist yet, and sign-off was not run.

Not done or not checked
-----------------------

- The stages were run one by one with the Makefile's stage environment, not
  through ``make route-macropixel``, whose chain would first rebuild floorplan to
  placement (the stage report changed).
- The setup miss on the config inputs at global route (-0.098 ns, TNS -0.201 ns)
  has no ECO yet.
- The stream script's via check passed on the placed DEF (three grid vias) and
  has not yet been seen on a routed DEF, nor failing on a bad one.
- Run times: stitch 12 s, cts 81 s, grt 756 s (the global route itself 8 s;
  the rest is repair and five antenna rounds), first detailed route about
  33 minutes on 4 threads beside other jobs (load about 13).
