mpx-synthesis-settings: ABC and adder settings placed at ss
============================================================

The partition was synthesized with four settings and taken through detailed
placement with the same scripts, at the slow corner (ss_100C_1v60, 5% derates,
360 ps setup uncertainty, ideal clocks). The RTL was the same in all four
(WINDOW_BINS 8), and so were floorplan rules, scan swap and placement settings.

.. list-table::
   :header-rows: 1

   * - Setting
     - ABC script
     - Adder map
     - Yosys ABC pass
     - Cells
     - Cell area
     - Placed cells
     - Die
     - Slack between registers
     - Worst slack
   * - A
     - area script (maps for delay)
     - none
     - no (-noabc)
     - 22,092
     - 155,826 um2
     - 23,696
     - 485.30 x 728.96 um
     - +4.36 ns
     - +1.16 ns
   * - B (stock)
     - speed script
     - full adders
     - yes
     - 12,536
     - 135,865 um2
     - 13,981
     - 456.32 x 685.44 um
     - +1.02 ns
     - +1.02 ns
   * - C
     - area script
     - none
     - yes
     - 20,648
     - 153,296 um2
     - 22,142
     - 481.62 x 723.52 um
     - +3.80 ns
     - +1.04 ns
   * - D (chosen)
     - speed script
     - none
     - no (-noabc)
     - 13,475
     - 141,974 um2
     - 15,241
     - 465.52 x 699.04 um
     - +3.46 ns
     - +1.28 ns

In B the worst path is the window count, a chain of ``fa_1`` cells of 0.9 to 1.2 ns
each at ss:

.. code-block:: text

   1    0.01    0.13    1.23    1.98 ^ u_coincidence/_381_/SUM (sky130_fd_sc_hd__fa_1)
   1    0.01    0.13    1.14    3.32 ^ u_coincidence/_382_/SUM (sky130_fd_sc_hd__fa_1)
   1    0.01    0.18    1.09    4.54 v u_coincidence/_383_/SUM (sky130_fd_sc_hd__fa_1)
   1    0.00    0.14    1.05    5.59 v u_coincidence/_385_/SUM (sky130_fd_sc_hd__fa_1)
                                  1.02   slack (MET)

Without the adder map and the generic ABC pass, ABC maps the counts and adders
against the Liberty delays. D keeps 3.46 ns between registers for 7% more cells
than B, where A and C buy another 0.3 to 0.9 ns with 60% more cells. In A, C and
D the worst paths are now the ``event_data`` outputs, whose 9.0 ns budget leaves
2.64 ns inside the partition. D is the setting in ``flow/mpx_macropixel/config.mk``.
