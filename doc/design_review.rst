Design review
=============

The plan was read against the requirements before design work, and every fault that could be shown with a concrete failing case is listed below as R1 to R11. A second reading of the revised plan found S1 to S3. Each fault has been fixed in the specification, or the reason for leaving it is given. A row is closed only when the test or check named in it has passed. Directed tests are runs of the top-level testbench (``test=``\ *name*), and layout and timing items name the flow stage or check. No run exists yet, so every row is planned.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 25 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Two back-to-back shots with every macropixel active. FIFO 0's marker leaves first, its next-shot event then beats the other FIFOs' markers, and from then on FIFO 0 always wins while the others fill and drop.
     - high
     - The merge works one shot at a time. When all four heads are markers, they leave in four consecutive cycles as one round that no empty FIFO stalls, and no word of a later shot passes a marker of an earlier one.
     - ``test=shots``, two and three back-to-back shots, with an assertion that no word of shot *n* + 1 leaves before the round of shot *n* is complete
     - planned
   * - R2
     - With ``ro_ready`` registered in the output stage, the word at a rising ``ro_ready`` goes out twice and the word at a falling ``ro_ready`` is lost. A safe registered form moves one word every other cycle.
     - high
     - ``ro_ready`` acts on the output register in the same cycle, and the two-entry buffer gives the merge a registered space signal.
     - ``test=ready``, random ``ro_ready`` with single-cycle highs and lows, scoreboard with no duplicate and no gap, and ``test=workload`` for one word per cycle
     - planned
   * - R3
     - ``ro_ready`` low across four shots with a bright macropixel. A second marker meets the occupied pending register, and from then on the merge pairs different shots of different FIFOs.
     - high
     - No shot starts while any FIFO holds a pending marker. The refused ``laser_fire`` is counted in ``MISSED_SHOTS``.
     - ``test=backpressure``, ``ro_ready`` low across six shot requests, with an assertion on any write into an occupied pending register
     - planned
   * - R4
     - ``WINDOW_BINS`` = 8, k = 3, and three groups fire in one bin. Every window in the next eight bins holds that bin, so one coincidence makes events in up to three frames.
     - medium
     - None. The rise rule first adopted was withdrawn (S1). Under the level rule each event carries the timestamp of its own qualifying bin, the repeats have consecutive coarse counts, and the host merges them.
     - ``test=coincidence``, a single coincidence at each bin position, expecting one event in every frame whose window holds it, as the reference model gives
     - planned
   * - R5
     - The plan kept edge 8 as a spare cycle. Counted from the frame's cycle to the completed array write, a write sampled at edge 7 already uses all 8 cycles, and a repeater register would break the limit.
     - medium
     - Latency is counted to the completed write, the SRAM samples the write at edge *f* + 7 in every instance, with no register after ``event_data``, and the marker is sampled at edge *g* + 8.
     - testbench assertion in every run on each event's and marker's write edge, and the flat timing script at ss on the ``u_mpx2`` event route
     - planned
   * - R6
     - A fabric reset clears the request while the core half still holds it queued, and the next transfer completes on the old acknowledge. A 5 ns core reset between two fabric edges clears the acknowledge, and the write runs twice.
     - high
     - Tagged requests and acknowledges, a view of the other domain's reset in each half (S2), the core half waits for the request low after a core reset, a config master drops its queued bridge request on the abort, and a cut transfer ends with ERROR, performed once or not at all.
     - ``test=bridge_reset``, core-reset pulses of 5, 20 and 50 ns swept over the 100 ns after a write's acknowledge, counting config writes per transfer, and ``test=core_reset`` and ``test=fabric_reset`` in mid-traffic
     - planned
   * - R7
     - The fabric reset rises 1 ns after a ``clk_fabric`` edge and NONSEQ follows at the next edge. Behind a synchronizer the slave is still in reset, and the write completes OKAY without effect.
     - high
     - ``ahb_hresetn`` is the bus reset, released in step with ``clk_fabric``, drives the fabric registers directly as a timed input and is synchronized only into the core domain. The first served edge is specified for each reset.
     - ``test=first_access``, an access in the first cycle after ``ahb_hresetn`` and in each of the first five fabric cycles after ``rst_core_n`` rises, and sign-off timing of recovery and removal on ``ahb_hresetn``
     - planned
   * - R8
     - k = 0 makes an event with 0 in the window-count field in every gated cycle, which reads as a marker. A gate of 600 cycles wraps the 9-bit coarse count and breaks the merge order.
     - medium
     - k is stored as k - 1 in 4 bits and the gate as length - 1 in 9 bits, the k table likewise, with legal reset values.
     - ``test=limits``, out-of-range writes read back, then a dark and a bright shot, the first after a core reset included
     - planned
   * - R9
     - Ten write-port pins of each SRAM are on its west face, and the left column's face the die edge with no channel, so the FIFOs of ``u_mpx0`` and ``u_mpx2`` cannot be wired.
     - medium
     - A 40 um west channel. Write registers sit at the corner of the write-data and west faces, read heads at the middle-channel end nearest the east face.
     - floorplan check of every SRAM signal pin's face and the free width in front of it, and top global route with no overflow
     - planned
   * - R10
     - With 0 ns minimum delays at both levels, a partition clocked 0.3 ns late fails hold on all 1,088 front-end inputs at ff, and one clocked 0.3 ns early puts ``bin_in`` past a 5.6 ns budget at ss.
     - medium
     - Every minimum in the first partition budgets is -0.35 ns and ``bin_in`` and ``fine_in`` get 5.9 ns. The ``clk_core`` port and root sit at the partition clock pins, which are the earliest sinks.
     - flat timing script at ss and ff with each partition's clock pin latency at -0.3, 0 and +0.3 ns, in all four contexts
     - planned
   * - R11
     - One buffer is needed at every top port, the front-end ports included. A 10 um north strip holds about 5,250 um of rows against 1,501 um of buffers plus 4,004 um of hold cells.
     - medium
     - A 30 um north strip with one buffer per front-end port, and hold buffers inside the partition at its pins.
     - floorplan check of the strip's utilization after top placement with every port buffered
     - planned
   * - S1
     - Events made only where the window count rises to k. With k = 4, an 8-bin window and ambient light that keeps four groups in every window, a return at coarse count 100 that fires the other 12 groups gives no event.
     - high
     - Level rule: a bin of a gated frame qualifies when its window count is at least k. No carried bin-3 register.
     - ``test=coincidence``, the ambient case above and a single coincidence at each bin position
     - planned
   * - S2
     - A reset of one domain clears bridge registers asynchronously while live logic in the other domain samples them. A config master or the registers then take request, address or data while they change, which can write a wrong register or hang the k update.
     - high
     - Each half sees the other domain's reset through a reset stretcher and an ``mpx_sync`` on its own clock, used only as a synchronous clear of that half and as the abort to its neighbours.
     - ``test=bridge_reset``, ``test=fabric_reset`` and the sign-off clock-domain crossing check
     - planned
   * - S3
     - The 16-bit ambient sum has no overflow rule. A full 512-cycle gate at hold-off 1 passes 65,536 pulses, which wraps to 0 and selects the lowest k in the brightest light.
     - medium
     - The sum saturates at 65,535 and is copied into ``LAST_AMBIENT_SUM`` at edge *g* + 6, before the first k read at *g* + 7.
     - ``test=ambient``, saturating input over a full gate at hold-off 0 and 1, with automatic k
     - planned
