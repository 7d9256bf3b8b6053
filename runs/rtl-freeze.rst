rtl-freeze: the frozen RTL and the outlines it gives
====================================================

The RTL is frozen with the content it had at commit 332a689. It was first frozen at ba95b53, after the first full pass of both levels (placement, scan chains, clock trees, routing, GDS, sign-off of the partition, timing and layout sign-off of the top, flat timing in four contexts) called for no further RTL change. The freeze was declared again at 332a689 for a change to the bridge's reset views, which touches four files of the top and none of the partition. Commits 28bc542 and 20f9ed4 then replaced the core reset synchronizer with one whose second stage was set from its first, and commit ca76aad took that back, because the sign-off crossing check requires the first stage to feed only the second stage's data input (the specification's Resets section gives the window that this leaves). The RTL changes around the freezes, with their reasons, are in the commits that touched ``rtl/``:

.. code-block:: text

   ca76aad  the two-stage mpx_sync synchronizer again, with both stages on rst_core_n
   20f9ed4  the synchronizer's second stage is named after its output
   28bc542  only the first stage of the core reset synchronizer takes rst_core_n, and the second is set from
            the first: a pulse that set the second stage alone just before an edge gave a synchronized reset
            shorter than a period, which the fabric half's stretcher could miss
   332a689  each half of the bridge takes its view of the other domain's reset from the capture that resets
            that domain: a core reset pulse that set the core reset synchronizer but missed the fabric half's
            own stretcher left the core half unarmed, and a bus reset pulse that the fabric registers took but
            the core half's stretcher missed left the fabric half waiting, each hanging the bus for good
   ba95b53  assertions disabled while reset is asserted: from random register starts the FIFO, merge and
            sequencer checks fired during reset in gate-level simulation
   57082b6  the bridge's core half is armed after a core reset only once the fabric half has seen that reset
            fall and rise (bench runs core_reset and bridge_cut)
   0c39cfc  the FIFO's room and full flags are decoded from the level register (bench run backpressure)

``runs/rtl-freeze.sha256`` (written by ``scripts/rtl_freeze.sh --write``) holds the checksum of each of the 24 files under ``rtl/``; ``make rtl-freeze`` fails on any change, on a file added or removed, and on its own three failing cases (``tests/cases/rtl_freeze_bad``). It runs in CI. From here the RTL changes only with a record in this file.

Outlines
--------

From the floorplan stages (``build/mpx_macropixel/logs/floorplan.log`` and ``build/mocoa_mpx/floorplan.log``) at commit ba95b53, which the change at 332a689 does not move, the same outlines that the partition's sign-off run (mpx-signoff) and the top's timing and layout run (mocoa-mpx-routed B) measured:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Die area
     - Core
     - How it follows
   * - ``mpx_macropixel``
     - 463.68 x 696.32 um (1:1.50)
     - 322,870 um2
     - 452.64 x 685.44 um, 310,258 um2
     - 13,411 cells, 141,133 um2 synthesized, 154,919 um2 with scan flops, at 49.9% of the core; the height is the bin_in pin row's, 16 groups of 16 pins
   * - ``mocoa_mpx``
     - 2254.00 x 1803.36 um (1.25:1)
     - 4,064,773 um2
     - the die
     - four partitions in a row 20 um apart under a 30 um north strip, the 2x2 SRAM block with 60 um between macros, a 100.96 um middle channel, a 60.76 um south strip and the 200 x 200 um keep-out
