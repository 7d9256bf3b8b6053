Interface
=========

This is what you see at the ports and registers of ``mocoa_mpx`` and of its partition ``mpx_macropixel``. It is complete enough to verify the design from. Cycle numbers count rising edges of ``clk_core`` unless a paragraph says otherwise. A value is driven after edge *n* and sampled at edge *n* + 1, and "cycle *n*" is the time between those two edges.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 12.0 ns
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, active low, asserted asynchronously and held low for at least 1.5 ns, released through a two-stage synchronizer
   * - ``clk_fabric``
     - 1
     - in
     -
     - fabric clock, 20.0 ns, asynchronous to ``clk_core``
   * - ``fe_bin0`` to ``fe_bin3``
     - 256 each
     - in
     - ``clk_core``
     - SPAD pulses of macropixel *m*; bit 64*b* + *s* is SPAD *s* in bin *b*, bin 0 earliest; SPADs 4*g* to 4*g* + 3 must be the 2 x 2 square of group *g*
   * - ``fe_fine0`` to ``fe_fine3``
     - 16 each
     - in
     - ``clk_core``
     - fine codes of macropixel *m*; bits 4*b* + 3 to 4*b* belong to bin *b*
   * - ``laser_fire``
     - 1
     - in
     - ``clk_core``
     - laser-fire sync; a rising level requests a shot
   * - ``ro_data``
     - 34
     - out
     - ``clk_core``
     - readout word: bits 33:32 macropixel index, bits 31:0 the FIFO word
   * - ``ro_valid``
     - 1
     - out
     - ``clk_core``
     - readout word valid
   * - ``ro_ready``
     - 1
     - in
     - ``clk_core``
     - readout sink ready
   * - ``ahb_hsel``, ``ahb_haddr`` (32), ``ahb_htrans`` (2), ``ahb_hwrite``, ``ahb_hsize`` (3), ``ahb_hburst`` (3), ``ahb_hprot`` (4), ``ahb_hwdata`` (32), ``ahb_hready``
     -
     - in
     - ``clk_fabric``
     - AHB-Lite slave inputs
   * - ``ahb_hresetn``
     - 1
     - in
     - ``clk_fabric``
     - AHB-Lite bus reset, active low, held low for at least 1.5 ns and across at least one ``clk_fabric`` edge, released in step with ``clk_fabric``
   * - ``ahb_hrdata`` (32), ``ahb_hreadyout``, ``ahb_hresp``
     -
     - out
     - ``clk_fabric``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - static
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 20 each
     - in, out
     - both
     - scan chains: bits 4*m* + *c* are chain *c* of ``u_mpx``\ *m*, bits 18:16 the top's core chains, bit 19 the top's fabric chain

``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored. ``scan_out`` is driven low until the chains are stitched in the netlist.

Hold ``scan_en`` and ``test_mode`` low in functional operation. With either of them high, every clock gate is open and no function is specified.

Shots
-----

Set ``CTRL.SHOT_ENABLE`` to allow shots. A shot request is a cycle in which ``laser_fire`` is high after a cycle in which it was low, both sampled by ``clk_core``. A ``laser_fire`` that is already high when the core domain leaves reset makes no request until it has been seen low. A request starts a shot when the sequencer is idle: no shot is active, no k update is running and no FIFO holds a pending marker. Otherwise the request is refused and ``MISSED_SHOTS`` counts it. A request while ``SHOT_ENABLE`` is 0 is ignored and not counted. ``SHOT_ENABLE`` gates requests only. If you clear it during a shot, that shot runs to its end, with its markers and its k update.

The frame that is on the ``fe_*`` pins in the cycle after the request was sampled is frame 0 of the shot. It carries coarse count 0. The range gate covers frames 0 to ``GATE.LENGTH_M1``, so a shot has 1 to 512 gated frames and the 9-bit coarse count never wraps. Events come only from gated frames.

A request sampled at edge *r* therefore makes the sequencer drive ``shot_start`` in cycle *r* and ``shot_gate`` in cycles *r* to *r* + ``LENGTH_M1``, and frame 0 is the frame on the pins in cycle *r*. The partition registers these two signals together with the frame. ``GATE`` is taken when the shot starts, so a write during a shot acts from the next shot.

The shot index is a 10-bit count of started shots. The first shot after a core reset has index 0, and the index wraps from 1023 to 0.

Macropixel processing
---------------------

Each partition treats its 64 SPADs and four bins per cycle in this order.

1. Dead-time. Each SPAD has a hold-off counter. A pulse passes when its SPAD is enabled and the counter is 0, and it then loads the counter with ``HOLDOFF``. In every other bin a non-zero counter counts down by one. A pulse that arrives during hold-off is lost and does not extend it, so with hold-off *H* a SPAD that fires in every bin passes one pulse every *H* + 1 bins. The counters run in every frame, gated or not, and keep running across shots. A disabled SPAD passes nothing, and its counter still counts down.
2. Groups. Group *g* (0 to 15) is the OR of SPADs 4*g* to 4*g* + 3 after dead-time, bin by bin. The front end must number the SPADs so that SPADs 4*g* to 4*g* + 3 are the 2 x 2 square of group *g* in the macropixel's 8 x 8 array. An array numbered row by row would make each group a 1 x 4 strip.
3. Window. The window that ends at a bin holds that bin and the ``WINDOW_BINS`` - 1 bins before it, across frame boundaries and across the gate. A group is in the window when it fired in any bin of it. The window count (0 to 16) is the number of groups in the window.
4. Qualification. A bin of a gated frame qualifies when its window count is at least k.
5. Event. In a frame with at least one qualifying bin, the earliest such bin makes one event. The number of later qualifying bins in the same frame (0 to 3) is carried in the event.

Bins before the first frame after a core reset count as empty in the window.

Event word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:23
     - coarse count of the frame, cycles since frame 0 of the shot
   * - 22:21
     - bin within the frame
   * - 20:17
     - fine code of that bin
   * - 16:12
     - window count of that bin (k to 16)
   * - 11:10
     - later qualifying bins in the frame
   * - 9:0
     - shot index

Marker word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:22
     - events dropped by this FIFO in this shot, saturating at 1023
   * - 21:12
     - 0
   * - 11:10
     - 0
   * - 9:0
     - shot index

A word is a marker exactly when bits 16:12 are 0.

Event latency
~~~~~~~~~~~~~

An event from frame *f* (on the pins in cycle *f*) is on the partition's ``event_data`` port in cycle *f* + 5, in the FIFO write register in cycle *f* + 6, and its SRAM write is sampled at edge *f* + 7. The write is complete before edge *f* + 8. Every macropixel has exactly this depth.

Ambient counts
~~~~~~~~~~~~~~

``AMBIENT[s]`` counts the pulses of SPAD *s* that pass dead-time in gated frames of the current shot, and saturates at 1023. The running ambient sum counts every pulse of every SPAD that passes dead-time in a gated frame, and saturates at 65,535. Both are cleared at frame 0 of each shot. At edge *f* + 6 of the last gated frame *f* the sum, the event count and the later-bin count are copied into ``LAST_AMBIENT_SUM``, ``LAST_EVENTS`` and ``LAST_LATER``, which hold until the next shot's copy. ``AMBIENT[s]`` is not copied. It holds its final value until it restarts with frame 0's passes at edge *r* + 3 of the next shot, so a read whose data the partition registers at edge *r* + 3 or earlier returns the last shot's final count.

FIFOs and markers
-----------------

Each macropixel writes into its own 512-entry FIFO. The FIFO accepts an event only while at least two entries are free, counting the word in its write register. An event that finds fewer is dropped, and counted for the shot's marker and in ``DROPS[m]``.

The sequencer writes one marker into each FIFO in cycle *g* + 6, where *g* is the cycle of the last gated frame, so the marker's SRAM write is sampled at edge *g* + 8, one edge after the last event's. A marker and an event never reach one FIFO in the same cycle, because frame *g* + 1 is outside the gate. A marker that finds the FIFO full waits in the FIFO's pending register and is written at the first free entry. No shot starts while a marker waits. When the merge takes a word from the full FIFO at edge *x*, the waiting marker enters the write register at edge *x* + 1. A request sampled at edge *x* + 2 or later can then start a shot, and one sampled earlier is refused and counted. A marker is never dropped. After the marker the FIFO's per-shot drop count restarts at 0.

An entry can be read from the cycle after its write was sampled, so the same address is never on both SRAM ports at one edge.

The merge holds no word of its own. A word leaves ``FIFO_LEVEL`` at the edge at which the merge moves it into the two-entry readout buffer. The readout buffer, the word on ``ro_data`` included, therefore holds at most two words that no ``FIFO_LEVEL`` counts.

Readout order
-------------

The merge works one shot at a time and moves one word per cycle. While the current shot has events left, it compares the heads of all four FIFOs and sends the word with the smallest timestamp {coarse, bin, fine} (bits 31:17). A marker head counts as later than any event. Equal timestamps go out in macropixel order, 0 first. If any FIFO is empty and the other heads are not all markers, the merge waits, because the missing head could be earlier.

When the heads of all four FIFOs are markers, the four markers go out in four consecutive cycles in macropixel order, as one round, and the merge moves to the next shot. An empty FIFO does not stall the round, only ``ro_ready`` does. No word of a later shot ever passes a marker of an earlier one, so between two rounds the stream holds exactly the events of one shot, in ascending timestamp order.

``ro_valid`` and ``ro_data`` hold their values until a cycle in which ``ro_ready`` is high. A word moves in every cycle in which both ``ro_valid`` and ``ro_ready`` are high, so with ``ro_ready`` held high the stream carries one word per cycle while words are waiting. ``ro_ready`` may change in any cycle. ``ro_valid`` is low while the core domain is in reset.

Partition config bus
--------------------

Each partition has its own config bus, driven by its config master ``u_cfg``\ *m* at the top. A request is a cycle in which ``cfg_req`` is high, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The partition registers the request at the next edge, and at the edge after that it performs the write, or registers the read data. ``cfg_ack`` is high, and ``cfg_rdata`` valid, in the second cycle after the request cycle. A write returns ``cfg_rdata`` = 0. The bus takes one request per cycle.

.. list-table:: Partition registers (``cfg_addr``, 16-bit data)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00 to 0x3F
     - ``AMBIENT[s]``
     - R
     - 0
     - bits 9:0, ambient count of SPAD *s*
   * - 0x40 to 0x43
     - ``SPAD_ENABLE[i]``
     - RW
     - 0xFFFF
     - bit *j* enables SPAD 16*i* + *j*
   * - 0x44
     - ``HOLDOFF``
     - RW
     - 4
     - bits 5:0, hold-off length in bins
   * - 0x45
     - ``K_NEXT``
     - RW
     - 3
     - bits 3:0, k - 1 for the next shot
   * - 0x46
     - ``K_ACTIVE``
     - R
     - 3
     - bits 3:0, k - 1 of the current shot
   * - 0x47
     - ``LAST_AMBIENT_SUM``
     - R
     - 0
     - ambient sum of the last shot
   * - 0x48
     - ``LAST_EVENTS``
     - R
     - 0
     - events of the last shot, saturating at 65,535
   * - 0x49
     - ``LAST_LATER``
     - R
     - 0
     - sum of the later-bin fields of the last shot's events, saturating at 65,535
   * - 0x4A
     - ``SHOT_INDEX``
     - R
     - 0x3FF
     - bits 9:0, index of the current or last shot

Other addresses read 0 and ignore writes. A write to a read-only register is acknowledged and ignored, so software can never disturb a counter that the partition updates. ``SPAD_ENABLE`` and ``HOLDOFF`` act on frames that reach dead-time after the write. ``K_NEXT`` is copied into ``K_ACTIVE`` when frame 0 of a shot is registered, so a ``K_NEXT`` write during a shot acts from the next shot on. A write performed at the edge that registers frame 0 also acts from the next shot, because the copy takes the old value. ``SHOT_INDEX`` and the coarse count move with the event pipeline, so ``SHOT_INDEX`` shows the new shot from edge *r* + 4.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr`` bits 13:0. Only word transfers are supported. A transfer is accepted at a ``clk_fabric`` edge at which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Target
     - Domain
   * - 0x0000 to 0x00FF
     - fabric registers
     - fabric
   * - 0x0100 to 0x01FF
     - core registers
     - core, through the bridge
   * - 0x1000 + 0x400 *m* to 0x13FF + 0x400 *m*
     - registers of ``u_mpx``\ *m*, ``cfg_addr`` = ``ahb_haddr[9:2]``
     - core, through the bridge
   * - anything else
     - none
     -

Responses:

- A fabric register completes with no wait state.
- A core or partition register completes with wait states while the bridge carries the transfer. Partition registers return their 16 bits in ``ahb_hrdata[15:0]``, with the upper half 0, and take ``ahb_hwdata[15:0]`` on a write.
- An unmapped address, an ``ahb_hsize`` other than word, or a core or partition access while the core domain is in reset ends with the two-cycle ERROR response and has no effect. Every offset of the core window, a hole included, is a core access.
- An IDLE or BUSY transfer gets a zero-wait OKAY.

Unused address bits within a register read 0 and ignore writes. Unmapped offsets inside the fabric window (0x0008 to 0x00FF) read 0 and ignore writes with OKAY, and so do writes to ``ID`` and ``STATUS``. Unmapped offsets inside the core window (0x0100 to 0x01FF) read 0 and ignore writes with OKAY only while the core domain is up.

.. list-table:: Fabric registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - R
     - 0x4D505834
     -
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - bit 0 is 1 while the core domain is out of reset, as the bridge sees it

.. list-table:: Core registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x100
     - ``CTRL``
     - RW
     - 0x2
     - bit 0 ``SHOT_ENABLE``, bit 1 ``AUTO_K``
   * - 0x104
     - ``GATE``
     - RW
     - 0x1FF
     - bits 8:0 ``LENGTH_M1``, gate length - 1 in cycles
   * - 0x108
     - ``SEQ_STATUS``
     - R
     - 0
     - bit 0 shot active, bit 1 k update running, bits 7:4 marker pending in FIFO 0 to 3
   * - 0x10C
     - ``MISSED_SHOTS``
     - R
     - 0
     - bits 15:0, refused shot requests, saturating
   * - 0x110
     - ``SHOT_INDEX``
     - R
     - 0x3FF
     - bits 9:0, index of the current or last shot, showing a new shot from edge *r*
   * - 0x120 + 4 *m*
     - ``DROPS[m]``
     - R
     - 0
     - bits 15:0, events dropped by FIFO *m* since reset, saturating
   * - 0x130 + 4 *m*
     - ``FIFO_LEVEL[m]``
     - R
     - 0
     - bits 9:0, words of FIFO *m* from its write register until the merge takes them, prefetch registers included
   * - 0x140 + 4 *j*, *j* = 0 to 7
     - ``K_TABLE[j]``
     - RW
     - 0x3FFFF, and 0x30000 for *j* = 0
     - bits 15:0 threshold, bits 19:16 k - 1

Automatic k
~~~~~~~~~~~

When ``AUTO_K`` is 1, the sequencer updates every partition's k after each shot, from edge *g* + 7. For each partition it reads ``LAST_AMBIENT_SUM``, selects the highest *j* whose threshold is at most the sum (entry 0 always matches, whatever its threshold), and writes that entry's k - 1 into ``K_NEXT``. Program the thresholds in ascending order. The first read is issued no earlier than cycle *g* + 7, after the copy at edge *g* + 6. ``AUTO_K`` is sampled at edge *g* + 7, and the update starts then even while a marker is pending. The next shot can start only when all four writes are acknowledged, which is the request sampled at edge *g* + 21 at the earliest. With ``AUTO_K`` at 0 and no pending marker it is the request sampled at edge *g* + 8. With ``AUTO_K`` at 0 the sequencer leaves k alone.

Clock-domain bridge
-------------------

A core or partition access crosses to the core domain as a four-phase request and acknowledge, each over a two-stage synchronizer. The request carries a one-bit tag, which flips with every transfer, and the acknowledge returns it. The fabric side completes a transfer only on an acknowledge with the current tag. Address, write data and read data are held stable while they cross.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Sequencer and bridge request one partition's config bus in the same cycle
     - The sequencer goes first, and the bridge request waits in the config master.
   * - Sequencer and bridge both write ``K_NEXT`` of one partition
     - They are performed in the order they won the config bus, so the later write stands. In the same cycle the bridge write is later and stands.
   * - ``K_NEXT`` written during a shot
     - It takes effect at frame 0 of the next shot. With ``AUTO_K`` at 1 the sequencer's write after the shot comes later and replaces it.
   * - Write to a counter that the partition or top updates
     - Ignored and acknowledged; counters are read-only.
   * - Marker write and event write on one FIFO
     - Never in the same cycle, as stated under FIFOs and markers.
   * - Pending marker and new events
     - Cannot meet, because no shot starts while a marker waits and events come only from gated frames.
   * - Equal timestamps from two macropixels
     - The lower macropixel index goes first.
   * - ``laser_fire`` during a shot, a k update or a pending marker
     - Refused and counted in ``MISSED_SHOTS``.
   * - AHB access to a core or partition register while the core domain is in reset
     - ERROR, with no effect.
   * - Bridge transfer when ``rst_core_n`` is asserted
     - It completes with OKAY if its acknowledge reached the fabric half before the fabric half's view of the core dropped, and ends with ERROR otherwise, as stated under Resets. It has been performed once or not at all.
   * - Bridge transfer when ``ahb_hresetn`` is asserted
     - The AHB transfer is abandoned by the bus reset. A request waiting in a config master is dropped. It has been performed once or not at all.

Resets
------

A reset of one domain alone leaves the other working. Each reset port has a minimum low time, which the specification's Resets section derives from the kit's minimum pulse widths and the reset paths of the layout.

Hold ``rst_core_n`` low for at least 1.5 ns. A shorter pulse is not allowed.

``rst_core_n`` low resets every core register, the partitions included, the core half of the bridge, and the fabric half's view of the core. In it, ``ro_valid`` is low, ``laser_fire`` and the ``fe_*`` inputs are ignored, and core or partition accesses end with ERROR. Fabric registers stay accessible. The fabric half's view of the core drops at the second ``clk_fabric`` edge after ``rst_core_n`` falls. A bridge transfer whose acknowledge has passed the fabric half's synchronizer before then completes with OKAY, at the third edge after the fall at the latest. One still waiting then ends with ERROR. Either way it has been performed once or not at all. The core domain leaves reset at the second ``clk_core`` edge after ``rst_core_n`` rises. An AHB access to a core or partition register whose address phase is sampled after ``rst_core_n`` falls and up to the fourth ``clk_fabric`` edge after the core domain leaves reset ends with ERROR and has no effect, however short the reset was, down to the 1.5 ns minimum. One sampled at the fifth such edge or later is served, where the core domain left reset at least 1 ns before the first of these edges. A pulse shorter than 1.5 ns can set one stage of the core reset synchronizer and miss the other, and can then leave core and partition accesses waiting until the next core reset (specification, Resets). After a core reset the core half of the bridge takes no request until the fabric half has seen that reset, so a request launched just before the fabric half noticed a short pulse is never performed.

Hold ``ahb_hresetn`` low for at least 1.5 ns and across at least one ``clk_fabric`` edge. A shorter pulse, or one that falls and rises between two edges, is not allowed. The integration guide's Resets section says what such a pulse can do.

``ahb_hresetn`` low resets the fabric registers, the AHB slave and the fabric half of the bridge, and clears the core half of the bridge. The core domain keeps capturing, buffering and reading out. An access whose address phase is sampled at the first ``clk_fabric`` edge at which ``ahb_hresetn`` is high is served, core and partition registers included, with wait states until the core half of the bridge has left its clear.

When ``test_mode`` is high, ``rst_core_n`` drives the core registers and the fabric half's view directly, without the synchronizer. The same 1.5 ns minimum holds.
