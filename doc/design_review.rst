Design review
=============

The plan was read against the requirements before design work, and every fault that could be shown with a concrete failing case is listed below as R1 to R11. A second reading of the revised plan found S1 to S3. B1 is a fault that a bench run found in the RTL, and B2 and B3 faults that a simulation with forced reset captures found. Each fault has been fixed in the specification and the design, closed by a stated limit on an input, or the reason for leaving it is given.

A row is closed only when every test or check named in it has passed. Directed tests are runs of the top-level testbench (``test=``\ *name*), and layout and timing items name the flow stage or check. Every bench run passes on the RTL, with 16 of 16 bench items and both workload figures at 1,000 per mille, in the top's whole sign-off run of the clean sign-off run (run clean-signoff, commit c2c168e), which also ran the bench on the synthesized and routed netlists. Every status below holds for that run. The RTL assertions are checked in every bench run. The Verification document describes the runs and what they leave out.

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
     - ``test=back_to_back``, two and three back-to-back shots with and without automatic k. The reference model fails any word of shot *n* + 1 before the round of shot *n* in every run, and the merge's assertions check the same in the RTL.
     - closed
   * - R2
     - With ``ro_ready`` registered in the output stage, the word at a rising ``ro_ready`` goes out twice and the word at a falling ``ro_ready`` is lost. A safe registered form moves one word every other cycle.
     - high
     - ``ro_ready`` acts on the output register in the same cycle, and the two-entry buffer gives the merge a registered space signal.
     - ``test=ready_random``, ``ro_ready`` in runs of one to six cycles and then at random, with every word checked against the model for no duplicate and no gap, and ``test=workload`` for one word per cycle
     - closed
   * - R3
     - ``ro_ready`` low across four shots with a bright macropixel. A second marker meets the occupied pending register, and from then on the merge pairs different shots of different FIFOs.
     - high
     - No shot starts while any FIFO holds a pending marker. The refused ``laser_fire`` is counted in ``MISSED_SHOTS``.
     - ``test=backpressure``, ``ro_ready`` low across six shot requests, with an RTL assertion on any marker that meets an occupied pending register
     - closed
   * - R4
     - ``WINDOW_BINS`` = 6, k = 3, and three groups fire in bin 3 of a frame. Every window of the next six bins holds that bin, so one coincidence makes events in three frames, and in two when it falls in bins 0 to 2.
     - medium
     - None. The rise rule first adopted was withdrawn (S1). Under the level rule each event carries the timestamp of its own qualifying bin, the repeats have consecutive coarse counts, and the host merges them.
     - ``test=coincidence``, single coincidences and windows spread over exactly ``WINDOW_BINS`` and one bin more, expecting one event in every frame whose window holds it, as the reference model gives
     - closed
   * - R5
     - The plan kept edge 8 as a spare cycle. Counted from the frame's cycle to the completed array write, a write sampled at edge 7 already uses all 8 cycles, and a repeater register would break the limit.
     - medium
     - Latency is counted to the completed write, the SRAM samples the write at edge *f* + 7 in every instance, with no register after ``event_data``, and the marker is sampled at edge *g* + 8.
     - RTL assertions in every bench run on each event's SRAM write edge *f* + 7 and on the marker after the last event, which pass. Flat timing of the event path from each partition's registers to its FIFO write register, in the clean sign-off run (run clean-signoff): setup slack at ss of +7.60, +6.69, +4.78 and +7.15 ns for ``u_mpx0`` to ``u_mpx3`` (the least of the clock moves -0.3, 0 and +0.3 ns), and hold slack at ff of +0.33, +0.46, +0.82 and +0.41 ns.
     - closed
   * - R6
     - A fabric reset clears the request while the core half still holds it queued, and the next transfer completes on the old acknowledge. A 5 ns core reset between two fabric edges clears the acknowledge, and the write runs twice.
     - high
     - Tagged requests and acknowledges, a view of the other domain's reset in each half (S2), the core half's arming after a core reset (B1), a config master drops its queued bridge request on the abort, and a transfer cut by a core reset ends with ERROR unless its acknowledge has already crossed, performed once or not at all.
     - ``test=bridge_cut``, core-reset pulses of 5, 20 and 50 ns swept in 7.3 ns steps over the longest uncut write and 100 ns more, with each write read back, and ``test=core_reset`` and ``test=fabric_reset`` in mid-traffic
     - closed
   * - R7
     - The fabric reset rises 1 ns after a ``clk_fabric`` edge and NONSEQ follows at the next edge. Behind a synchronizer the slave is still in reset, and the write completes OKAY without effect.
     - high
     - ``ahb_hresetn`` is the bus reset, released in step with ``clk_fabric``, drives the fabric registers directly as a timed input and reaches the core domain only through the bridge fabric half's ``core_cleared`` flag. The first served edge is specified for each reset.
     - ``test=fabric_reset``, an access at the first edge after ``ahb_hresetn`` rises, and ``test=core_reset`` and ``test=registers``, accesses at each of the first six fabric edges after ``rst_core_n`` rises, which pass. Recovery and removal on ``ahb_hresetn`` passed in the top's whole sign-off run of run clean-signoff.
     - closed
   * - R8
     - k = 0 makes an event with 0 in the window-count field in every gated cycle, which reads as a marker. A gate of 600 cycles wraps the 9-bit coarse count and breaks the merge order.
     - medium
     - k is stored as k - 1 in 4 bits and the gate as length - 1 in 9 bits, the k table likewise, with legal reset values.
     - ``test=limits``, out-of-range writes read back, then dark and bright shots, the first after a core reset included
     - closed
   * - R9
     - Ten write-port pins of each SRAM are on its west face, and the left column's face the die edge with no channel, so the FIFOs of ``u_mpx0`` and ``u_mpx2`` cannot be wired.
     - medium
     - A 40 um west channel. Write registers sit at the corner of the write-data and west faces, read heads at the middle-channel end nearest the east face.
     - The floorplan check lists each SRAM signal pin's face and the free width in front of it, the smallest 40 um on the west face. The top routed with no overflow and no router marker, and its whole sign-off run found no DRC violation (run clean-signoff).
     - closed
   * - R10
     - With 0 ns minimum delays at both levels, a partition clocked 0.3 ns late fails hold on all 1,088 front-end inputs at ff, and one clocked 0.3 ns early puts ``bin_in`` past a 5.6 ns budget at ss.
     - medium
     - Every minimum in the first partition budgets is -0.35 ns and ``bin_in`` and ``fine_in`` get 5.9 ns. The ``clk_core`` port and root sit in the band beside the partition clock pins, which are the earliest sinks.
     - The flat timing script at ss and ff with each partition's clock pin latency at -0.3, 0 and +0.3 ns, in all four contexts: every slack positive, the partitions' registers +0.08 to +0.18 ns from the top registers' mean at ss and +0.02 to +0.08 ns at ff (run clean-signoff). The budgets were set a second time from the first flat run (run mpx-rebudget).
     - closed
   * - R11
     - One buffer is needed at every top port, the front-end ports included. A 10 um north strip holds about 5,250 um of rows against 1,501 um of buffers plus 4,004 um of hold cells.
     - medium
     - A 30 um north strip with one buffer per front-end port, and hold buffers inside the partition at its pins.
     - Top placement with one buffer per front-end port, and the floorplan check of the north strip at 10.7% utilization
     - closed
   * - S1
     - Events made only where the window count rises to k. With k = 4, an 8-bin window and ambient light that keeps four groups in every window, a return at coarse count 100 that fires the other 12 groups gives no event.
     - high
     - The level rule. A bin of a gated frame qualifies when its window count is at least k. No carried bin-3 register.
     - ``test=coincidence``, and every run with random frames, where the reference model applies the level rule to every gated bin. The ambient case itself is not scripted as a directed case.
     - closed
   * - S2
     - A reset of one domain clears bridge registers asynchronously while live logic in the other domain samples them. A config master or the registers then take request, address or data while they change, which can write a wrong register or hang the k update.
     - high
     - Each half sees the other domain's reset through a view on its own clock, used only as a synchronous clear of that half and as the abort to its neighbours: the fabric half through a reset stretcher and an ``mpx_sync``, the core half through an ``mpx_sync`` of the fabric half's ``core_cleared`` flag (B2).
     - ``test=bridge_cut``, ``test=core_reset`` and ``test=fabric_reset``, which pass. The sign-off crossing entries list the bridge's synchronizers and held paths, and sign-off's crossing check passed on the routed top in run clean-signoff (10 of 10 items) and, with the bridge of release 1.3, in run clean-1.3 (11 of 11).
     - closed
   * - S3
     - The 16-bit ambient sum has no overflow rule. A full 512-cycle gate at hold-off 1 passes 65,536 pulses, which wraps to 0 and selects the lowest k in the brightest light.
     - medium
     - The sum saturates at 65,535 and is copied into ``LAST_AMBIENT_SUM`` at edge *g* + 6, before the first k read at *g* + 7.
     - ``test=ambient``, saturating input over a full gate at hold-off 0 and 1, with automatic k
     - closed
   * - B1
     - A write to a partition register sampled at the first fabric edge after a core reset pulse of 3 to 6 ns answered ERROR yet was performed (``test=core_reset``, ``HOLDOFF`` read 0x14 where 0x4 was expected). The core half had re-armed on seeing the request low before the fabric half had seen the pulse.
     - high
     - The core half arms after a core reset only once the fabric half's view of that reset has been seen low and high again and the request has been seen low.
     - ``test=core_reset``, writes at the first four fabric edges after short core pulses, and ``test=bridge_cut``
     - closed
   * - B2
     - A 0.2 ns core reset pulse that set the core reset synchronizer and missed the fabric half's own stretcher of ``rst_core_n`` left the core half unarmed for good, and a bus reset pulse that the fabric registers took and the core half's own stretcher of ``ahb_hresetn`` missed left the fabric half waiting for the core half's clear. Every later core or partition access then waited with ``ahb_hreadyout`` low (the bridge capture check, with the captures forced).
     - high
     - Each half takes its view of the other domain's reset from the capture that resets that domain: the fabric half's stretcher is cleared by the synchronized core reset, and the core half clears on the fabric half's ``core_cleared`` flag. The bridge no longer needs two captures of one reset to agree.
     - ``make bridge-capture``, each pulse with the other capture missing it, on the RTL and on the top's synthesized and routed netlists, which passed in run clean-1.3 with only B3's listed miss, and the pre-change RTL as its failing case
     - closed
   * - B3
     - A pulse at the edge of the core reset synchronizer's minimum width that sets its second stage and misses its first, 0.5 ns before a ``clk_core`` edge, gives a synchronized reset that ends at that edge. A far load such as the fabric half's stretcher can miss it while the core half takes it, and the core half then stays unarmed (``core_stage_alone`` of the bridge capture check, with the stretcher modelled to miss pulses under 2.0 ns).
     - low
     - Closed by a limit on the input, not by a change to the design. The Interface requires ``rst_core_n`` low for at least 1.5 ns and allows no shorter pulse. A pulse of that width sets both stages, which sit side by side on one net, so the synchronized reset lasts at least one ``clk_core`` period and every load takes it (specification, Resets, with the figures of run reset-pulse-width on run clean-1.3's layout). Only a shorter pulse can set one stage alone, and what it can do is stated as the outcome of a pulse that is not allowed. Setting the second stage from the first would close the window even for such a pulse, but would let a first stage that goes metastable as ``rst_core_n`` is released drive the second stage's set, and the sign-off crossing check rejects it.
     - ``core_stage_alone``, kept as a listed miss of the bridge capture check, which fails if it ever passes; it stands for a pulse shorter than the minimum. The 1.5 ns figure rests on a reading of the layout's reset paths and a transistor-level simulation of the two worst function-mode paths, not on a check in the flow.
     - closed by the input limit
