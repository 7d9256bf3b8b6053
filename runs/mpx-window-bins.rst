mpx-window-bins: cell count against the window length
======================================================

``WINDOW_BINS`` was set at first synthesis by build-only variants of the partition
(``make window-cells``, which passes the value as a top parameter), with the
synthesis settings of ``flow/mpx_macropixel/config.mk``.

.. list-table::
   :header-rows: 1

   * - WINDOW_BINS
     - Cells
     - Cell area
   * - 6
     - 13,411
     - 141,000 um2
   * - 8
     - 13,475
     - 142,000 um2
   * - 12
     - 13,571
     - 144,000 um2

.. code-block:: text

   nearest 13000 cells: WINDOW_BINS 6

The window is a short shift register and an OR per group, 20 cells at 8 bins, so
the length moves the partition by only 160 cells over the accepted range. Its
size is set by the 64 dead-time units (80 cells each) and the 64 ambient counters
(69 cells each). Counts are before scan replacement and placement, which added 1,770 cells
(port buffers and the scan-enable tree) at 8 bins.
