mpx-placement-regions: group columns against free placement
============================================================

The plan puts each group's dead-time, counters and window in a column under its
pins, and the window count, capture, totals and registers near the south edge.
Free timing-driven placement, with the pins in group order, gives columns in the
upper half only: groups break into clumps of one SPAD's cells, the lower half
mixes neighbouring groups, and the shared units lie along the middle, the
totals and registers over most of the height.

The experiment put each group in a region over its pin column (85% of the column
width, leaving channels for buffers and the frame unit) and the four shared units
in a full-width band at the south edge, sized for their 21,400 um2 at 50% (95.2 um
high). Both region types gave the same result.

.. code-block:: text

   regions: south area 21367.993599999903 um2, band 95.2 um
   [INFO GPL-1014] Final placement area: 187092.46 (+11.26%)
   global_place: setup slack 0.560 ns (WNS 0.000, TNS 0.000), hold slack -0.501 ns, ideal clocks

.. list-table:: Global placement at ss, setting D
   :header-rows: 1

   * - Placement
     - HPWL
     - Worst slack
     - Area after timing repair
   * - Free
     - 414,600 um
     - +1.28 ns
     - 182,500 um2
   * - Regions, inclusive or exclusive
     - 610,100 um
     - +0.56 ns
     - 187,100 um2

The picture then matches the plan, but the wire length grows by 47%, and the
``event_data`` outputs lose 0.7 ns. The window flags, pass counts and register
reads of all 16 groups meet in the shared units, and free placement puts those
where the groups' wires are shortest, in the middle, while each column stretches
a group's 700 cells over 590 um. The flow places freely. Routing congestion has
not been compared, since neither run was routed.
