mpx-placed: partition through detailed placement
================================================

``make place-macropixel abstract-macropixel image-macropixel``, with synthesis
setting D and ``WINDOW_BINS`` 8, at the slow corner (ss_100C_1v60, 5% derates,
360 ps setup uncertainty, ideal clocks, placement parasitics). The SDC was the
committed one plus input delays on ``scan_en`` and ``test_mode`` (see
mpx-flow-checks).

.. code-block:: text

   floorplan: 13475 cells, 141974 um2, 155960 um2 with scan flops
   floorplan: die 465.52 x 699.04 um (1:1.502), core 454.48 x 688.16 um, utilization 49.9%
   scan: 2056 flops now sky130_fd_sc_hd__sdfrtp_1
   scan: 80 flops now sky130_fd_sc_hd__sdfxtp_1
   scan: 83 flops now sky130_fd_sc_hd__sdfstp_1
   pdn: met4 pairs every 56.81 um from 26.81 um
   place: setup slack 1.410 ns (WNS 0.000, TNS 0.000), hold slack -0.625 ns, ideal clocks
   place: 15285 cells, 168943 um2, utilization 54.0% (55.7% with 4080 taps)

Port buffers
------------

The first run of this setting left ``buffer_ports`` to choose its cell, and it took
the delay buffer ``clkdlybuf4s15_1`` for every port:

.. code-block:: text

   0.73    0.73 v u_capture/event_data[4]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.64    1.36 v output347/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
                                  1.27   slack (MET)

Inputs now get ``buf_2`` and outputs ``buf_4``.

.. list-table::
   :header-rows: 1

   * - Port buffers
     - Worst slack
     - Worst output
     - Cells
     - Cell area
   * - chosen by buffer_ports
     - +1.27 ns
     - +1.27 ns
     - 15,253
     - 170,575 um2
   * - buf_2 in, buf_4 out
     - +1.41 ns
     - +1.41 ns
     - 15,285
     - 168,943 um2

Worst paths at ss
-----------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Path
     - Slack
   * - register to output
     - ``u_capture/event_data[10]`` to ``event_data[10]`` (9.0 ns budget)
     - +1.41 ns
   * - input to register
     - ``cfg_addr`` to ``u_regs/address_q[0]``, ``shot_start`` to ``u_frame/first[1]``
     - +2.69 ns
   * - reset recovery
     - ``rst_core_n`` to ``gen_group[7].u_group/bin_q[11]``
     - +2.18 ns
   * - register to register
     - ``u_regs/address_q[0]``, four buffers to the 16 groups, two ``mux4_2`` and
       the read mux to ``u_regs/cfg_rdata[7]``
     - +3.31 ns

Hold at ff is met between registers (+0.17 ns) and missed only from inputs,
whose minimum budget is -0.35 ns: -0.42 ns on reset removal and -0.30 ns from
``cfg_wdata`` and ``fine_in``. Hold buffers at the pins come with the clock tree,
which is not built yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 465.52 x 699.04 um (1:1.502)
   * - Core
     - 454.48 x 688.16 um
   * - Utilization at the floorplan
     - 49.9% (synthesized cells with scan flops)
   * - Utilization placed
     - 54.0% of the core, 55.7% with taps
   * - Cells synthesized, placed
     - 13,475 and 15,285 (4,080 taps besides)
   * - Early sign-off (taps, sdc, constrained, exceptions)
     - SIGNOFF PARTIAL, every item passed
   * - Run time
     - synthesis 1.9 min, floorplan to grid 14 s, global placement 2.7 min,
       repair 17 s, detailed placement 15 s, on 4 threads

The same inputs gave the same figures twice (a run in a clean clone reached the
same global placement slack, +1.293 ns, before the port-buffer change). Not run:
clock tree, routing, stitching of the scan chains, and any check that needs them.
The timing views carry ideal clocks.
