mpx-scan-swap: scan replacement of the partition
================================================

The scan stage first used ``scan_replace`` after ``set_dft_config -max_chains 4
-clock_mixing no_mix``. On the partition netlist (13,475 cells) it swapped every
``dfrtp_1`` for ``sdfrtp``'s larger twin with an inverted output:

.. code-block:: text

   sky130_fd_sc_hd__sdfrbp_1 2056 sky130_fd_sc_hd__sdfxtp_1 80 sky130_fd_sc_hd__sdfstp_1 83

It did the same with ``set_dont_use`` on ``sdfrbp_*``. Swapping the masters back by
odb is refused, because the pin counts differ:

.. code-block:: text

   [WARNING ODB-0045] Failed(termSize) to swap: sky130_fd_sc_hd__sdfrbp_1 -> sky130_fd_sc_hd__sdfrtp_1

The scan stage now replaces each flop itself: the master whose name has ``s`` in
front (``dfrtp_1`` to ``sdfrtp_1``), the same instance name and connections, the
scan input on the flop's own output and the scan enable on ``scan_en`` until the
chains are stitched. The floorplan sizes the die with the same pairing.

.. list-table::
   :header-rows: 1

   * - Scan cell for dfrtp_1
     - Area each
     - Area of 2,056 flops
   * - sdfrbp_1 (scan_replace)
     - 35.03 um2
     - 72,030 um2
   * - sdfrtp_1 (own swap)
     - 31.28 um2
     - 64,310 um2

The swap saves 7,720 um2, 5% of the partition's cell area. A first version tied
the scan input to the flop's D input. That kept the function whatever ``scan_en``
did, but put the slower scan-input setup (0.84 ns against 0.69 ns) on every D
path: the window count's worst endpoint moved to ``SCD`` and lost 0.15 ns. The
flop's own output carries no such penalty. Chains are not stitched yet.
