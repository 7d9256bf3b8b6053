mocoa-mpx specification
=======================

mocoa-mpx is the photon coincidence and timestamp cluster of an automotive dToF SPAD sensor. It serves four macropixels of 64 SPADs each. In every 12 ns cycle of ``clk_core`` the front end delivers, for each macropixel, four 3 ns bins of SPAD pulses and a 4-bit fine code per bin. Each macropixel partition removes afterpulses and hot pixels, finds coincidences between its 16 SPAD groups and emits at most one timestamped event per cycle. The top level buffers each macropixel's events in a separate SRAM FIFO, closes every laser shot with end-of-shot markers and merges the four FIFOs in timestamp order onto one readout stream. Software configures the cluster over an AHB-Lite slave on the 50 MHz ``clk_fabric``.

The design uses the sky130 PDK with sky130hd cells and the kit's ``sky130_sram_2kbyte_1rw1r_32x512_8`` macro. The partition ``mpx_macropixel`` is hardened once and placed four times as ``u_mpx0`` to ``u_mpx3``, west to east. The partition is planned at 13,000 cells and synthesizes to 13,411 (run mpx-window-bins). The top has about 6,000 cells of its own (5,983 synthesized, an estimate of the as-built size that replaces the 9,000 planned before the RTL), about 59,600 in all, plus four SRAMs. The top keeps its events in the four SRAMs and only pointers, registers and control in flip-flops (1,266 of them), so it came out smaller than that first estimate. Nothing was added to reach the old figure. Ports, registers and their timing are specified in the Interface document and are not repeated here.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Domain
     - Function
   * - ``mpx_macropixel``
     - ``u_mpx0`` to ``u_mpx3``
     - core
     - dead-time, coincidence window, event capture, ambient counts, partition registers
   * - ``mpx_ahb_slave``
     - 1
     - fabric
     - AHB-Lite decode, fabric registers, wait states, OKAY and ERROR responses
   * - ``mpx_bridge``
     - 1
     - both
     - four-phase request and acknowledge between the domains, with held address and data
   * - ``mpx_registers``
     - 1
     - core
     - control, gate, k table, FIFO status, drop and missed-shot counters
   * - ``mpx_sequencer``
     - 1
     - core
     - laser-fire sync, range gate, shot broadcast, markers, automatic k
   * - ``mpx_config_master``
     - ``u_cfg0`` to ``u_cfg3``
     - core
     - one partition config bus each, sequencer first and bridge second
   * - ``mpx_event_fifo``
     - 4
     - core
     - write register, pending marker, ``mpx_fifo_ram`` (SRAM wrapper), two read prefetch registers
   * - ``mpx_merge``
     - 1
     - core
     - four-way merge in timestamp order, one shot at a time
   * - ``mpx_readout``
     - 1
     - core
     - two-entry output buffer with a registered space signal to the merge

Synchronizers are instances of ``mpx_sync``, clock gates are instances of ``mpx_clock_gate``, and every SRAM is behind ``mpx_fifo_ram``. The partitions and config masters are written out one by one so that their names stay plain in every netlist and report.

Macropixel pipeline
-------------------

A frame is on the ``fe_*`` pins in cycle *f*, launched by the front end at edge *f*. The partition takes five edges to turn it into an event.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - P1
     - *f* + 1
     - registers ``bin_in``, ``fine_in``, ``shot_start`` and ``shot_gate``
   * - P2
     - *f* + 2
     - dead-time and SPAD enables for the four bins of every SPAD
   * - P3
     - *f* + 3
     - group OR and window OR for each of the four bins, per-SPAD ambient counts
   * - P4
     - *f* + 4
     - window count of each bin (population count of 16 window flags) and compare with k
   * - P5
     - *f* + 5
     - earliest qualifying bin, fine-code select, later-bin count, event word into ``event_data``

P2 holds nothing but the dead-time loop. Each SPAD's 6-bit hold-off counter is stepped through the four bins of a frame in one cycle, because a hold-off opened in bin 0 can close in bin 2 of the same frame. The ambient counters therefore add the passed pulses one stage later, at edge *f* + 3. P3 keeps each group's flags for the ``WINDOW_BINS`` - 1 bins before the frame, 16 x 5 = 80 registers at ``WINDOW_BINS`` = 6, so that windows cross frame boundaries and the gate.

A bin of a gated frame qualifies when its window count is at least k, and the earliest qualifying bin of a frame makes the event. This level rule has two consequences that you should expect downstream. A single coincidence makes an event in every frame that has a window holding it, which is up to ceil((``WINDOW_BINS`` + 3) / 4) = 3 consecutive frames. At ``WINDOW_BINS`` = 6 a coincidence in bins 0 to 2 makes events in two frames and one in bin 3 makes events in three. Each of these events carries the timestamp of its own earliest qualifying bin, so the first has the coincidence's bin and the later ones have bin 0 of the following coarse counts. The host can merge them. Saturating input, with a hold-off shorter than the window, makes one event per gated frame. A rule that made events only where the window count rises to k was rejected, because it loses returns over steady ambient light (Design review, S1).

k is held as k - 1 in 4 bits. Frame 0 of a shot is on the pins in cycle *r*. ``K_NEXT`` is copied into ``K_ACTIVE`` at edge *r* + 1, when frame 0 is registered, and P4 uses it from frame 0 on. The previous shot's frames have left P5 by then, because a shot starts only after the previous shot's markers are written.

The ambient sum adds the passed pulses of all 64 SPADs in gated frames. Its population count of 256 bits is spread over three stages. Each group's pass count is registered at edge *f* + 3, four quarter sums at *f* + 4 and the frame total at *f* + 5. The 16-bit sum takes the frame at edge *f* + 6 and saturates at 65,535. Saturation is needed because a 512-cycle gate with every SPAD firing in every bin passes 64 x 4 x 512 = 131,072 pulses at hold-off 0 and 64 x 1,024 = 65,536 at hold-off 1, and a wrapped sum would select the lowest k in the brightest light. The event and later-bin counts of the shot take the frame's event at the same edge, *f* + 6.

``WINDOW_BINS`` is the one sizing parameter. The specification accepts 6 to 12 bins. It was set once, at the first synthesis, to the accepted value that brings the partition nearest 13,000 cells, and is not changed afterwards. That synthesis counted 13,411 cells at 6 bins, 13,475 at 8 and 13,571 at 12 (run mpx-window-bins), so ``WINDOW_BINS`` is 6. The length moves the partition by only 160 cells over the accepted range, because the partition's size is set by the 64 dead-time units and the 64 ambient counters.

Event and marker words
----------------------

FIFO words are 32 bits wide. An event word carries the coarse count (cycles since frame 0), the bin within the frame, that bin's fine code, its window count (k to 16), the number of later qualifying bins in the frame and the 10-bit shot index. A marker carries the FIFO's drop count for the shot and the shot index, with 0 in the window-count field. Because k is at least 1, a word is a marker exactly when that field is 0. The readout word adds the 2-bit macropixel index above the FIFO word. Bit positions are given in the Interface document, sections Event word, Marker word and Readout order.

Event latency
-------------

The specification allows 8 cycles from a bin to the completed write of its event in the FIFO's SRAM. They are counted from cycle *f*, in which the frame is on the pins, to the end of the cycle in which the SRAM completes the write.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Register
   * - *f* + 1 to *f* + 5
     - partition
     - P1 to P5, ``event_data`` and ``event_valid`` at the south pins
   * - *f* + 6
     - top, at the SRAM corner
     - FIFO write register
   * - *f* + 7
     - SRAM
     - write sampled on ``clk0``, array written in the low phase before *f* + 8

The write completes in cycle *f* + 7, the eighth cycle, so there is no spare cycle. A register between ``event_data`` and the FIFO write register, for example to split the long route of ``u_mpx2``, would break the limit in that instance and would move its marker timing as well. Every instance has this depth, and the long routes are closed in one cycle through the ``event_data`` budget.

Shot end
--------

The last gated frame of a shot is on the pins in cycle *g* = *r* + ``LENGTH_M1``. Its event, if any, is sampled by the SRAM at edge *g* + 7. The sequencer presents one marker to every FIFO in cycle *g* + 6, the write register takes it at edge *g* + 7, and the SRAM samples it at edge *g* + 8, one edge after the last event. The write register is free in cycle *g* + 7 because frame *g* + 1 is outside the gate and cannot make an event.

The running ambient sum, the event count and the later-bin count take frame *g* at edge *g* + 6. At the same edge the values that include frame *g* are copied into ``LAST_AMBIENT_SUM``, ``LAST_EVENTS`` and ``LAST_LATER``. With ``AUTO_K`` set, the sequencer issues its first read in cycle *g* + 7 or later, so it always reads the final sum. The next shot can start only when all four ``K_NEXT`` writes are acknowledged.

Throughput
----------

Each partition writes at most one event per cycle, and one per gated frame under saturating input. The readout moves one word per cycle while ``ro_ready`` is high. The four partitions can therefore produce four times what the readout drains, and the FIFOs absorb the difference. A FIFO keeps its last free entry for the marker, so it holds at most 511 events.

Each FIFO counts its words in a level register from acceptance until the merge takes them, prefetch registers included. Its room and full flags are decoded from that register and are not registered themselves. The merge's pop then runs into the level register alone and not through a 10-bit compare into a flag register.

In a full 512-cycle gate with all four macropixels saturated, 2,048 events arrive. The merge drains the four FIFOs in turn, one word per cycle, so each FIFO peaks near 512 x 3/4 = 384 entries and a single shot loses nothing. The 1,536 words left at the end of the gate take 1,536 more cycles to drain. A saturated shot that starts before they are gone raises the backlog further. A FIFO with fewer than two free entries drops each event that reaches it, and it takes events again once the merge has freed entries, so a shot's events can have gaps. Drops are counted in the shot's marker and in ``DROPS[m]``. Markers are never dropped. A marker that finds its FIFO full waits in the pending register, and shot requests are refused and counted in ``MISSED_SHOTS`` until it is written. The testbench's workload run (``test=workload``) measures both rates, and both come out at 1,000 per mille (Verification, section Figures).

Floorplan
---------

The outlines were first derived from the planned cell counts and the SRAM view. The flow derives them again in the same way from the synthesized netlist and the macro views, so each planned derivation below is followed by the as-built figures. The as-built figures in this section come from the clean sign-off run (run clean-signoff, commit c2c168e), at ``WINDOW_BINS`` = 6, and equal those of the earlier runs mpx-routed and mocoa-mpx-cts.

Partition
~~~~~~~~~

The partition is a 1:1.5 rectangle, taller than wide, routed on met1 to met4 at 50% utilization. The plan assumed a mean cell area of 10.8 um², a cell about 4 um wide on the 2.72 um row, which allows for the large share of scan flops.

- Cell area: 13,000 x 10.8 um² = 140,400 um².
- Core area at 50%: 140,400 / 0.5 = 280,800 um².
- Width: sqrt(280,800 / 1.5) = 433 um. Height: 1.5 x 433 = 649.5 um, rounded up to 650 um (239 rows of 2.72 um).

The flow takes the cell area of the synthesized netlist with every flop counted as the scan flop that replaces it, and applies the same ratio and utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - As built
   * - Cells
     - 13,000
     - 13,411
   * - Cell area
     - 140,400 um²
     - 141,133 um², 154,919 um² with scan flops
   * - Core
     - 433 x 650 um
     - 452.64 x 685.44 um (252 rows)
   * - Die
     -
     - 463.68 x 696.32 um (1:1.502)
   * - Utilization at the floorplan
     - 50%
     - 49.9%

After placement and scan stitching the logic cells, without taps, fill and diodes, take 54.1% of the core (floorplan check in the project test run at commit 3417c94).

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
   * - ``bin_in``
     - 256
     - north, in 16 groups of 16 pins, each group centred over its 28.29 um column, the four bins of one SPAD side by side
   * - ``fine_in``
     - 16
     - north, together at the middle of the edge between groups 7 and 8
   * - ``clk_core``
     - 1
     - south, middle
   * - ``event_data``, ``event_valid``, ``shot_start``, ``shot_gate``, ``rst_core_n``
     - 36
     - south, west of ``clk_core``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``cfg_*``
     - 53
     - south, east of ``clk_core``

Every pin is on met2. Within a group the bin pins sit on every second met2 track, 0.92 um apart, so that each SPAD's dead-time counter, which steps through the four bins in turn, finds its four pins together. The ``fine_in`` pins sit one track apart at the middle of the north edge, because only the capture logic at the south middle reads them. The south pins are four tracks, 1.84 um, apart.

The plan put each group's dead-time, ambient counters and window history in a column under its pins, and the population counts, the capture logic and the registers near the south edge. The flow places freely instead. Placement regions in that shape cost 47% more wire length and 0.7 ns of slack on ``event_data`` (run mpx-placement-regions), because the window flags, pass counts and register reads of all 16 groups meet in the shared units, which free placement puts in the middle.

Top
~~~

The top is a 1.25:1 rectangle routed on met1 to met5. Its height is fixed by what is stacked from south to north, and the aspect ratio then sets the width. The flow moves both SRAM pairs so that the top edge of each sits 1.2 um above a multiple of 6.9 um, which lets routes reach its pins, and rounds the die height to whole rows.

.. list-table::
   :header-rows: 1

   * - From south to north
     - Plan (um)
     - As built (um)
   * - south strip
     - 67
     - 60.76
   * - lower SRAM pair (R0)
     - 416.54
     - 416.54
   * - middle channel
     - 100
     - 100.96
   * - upper SRAM pair (MX)
     - 416.54
     - 416.54
   * - channel below the partitions
     - 80
     - 82.24
   * - partitions
     - 650
     - 696.32
   * - north strip
     - 30
     - 30.00
   * - die height
     - 1,760
     - 1,803.36

In the plan the width is 1.25 x 1,760 = 2,200 um. The partition row needs 4 x 433 + 3 x 20 = 1,792 um. The SRAM block with its west channel needs 40 + 683.1 + 60 + 683.1 = 1,466.2 um, which leaves 2,200 - 200 - 1,466.2 = 533.8 um between the lower-right SRAM and the keep-out. The top's own cells, planned at 9,000 and built at about 6,000, take about 6,000 x 10.8 = 64,800 um² (97,200 um² at the planned size) of the 1,568,000 um² left beside the partitions (1,125,800 um²), the SRAMs (1,138,154 um²) and the keep-out (40,000 um²). The top outline is therefore set by the macros and not by the top's logic, and the smaller top leaves it unchanged.

As built, the die is 2,254.00 x 1,803.36 um. The partition row starts 40.02 um from the west edge, above the west channel, and runs 4 x 463.68 + 3 x 20.24 = 1,915.44 um, which leaves 298.54 um to the east edge. The SRAM block ends at x = 1,466.20 um, 587.8 um west of the keep-out.

.. list-table::
   :header-rows: 1

   * - Object
     - Planned lower-left corner (um)
     - As-built lower-left corner (um)
     - Orientation
   * - ``u_mpx0`` to ``u_mpx3``
     - (0, 1080), (453, 1080), (906, 1080), (1359, 1080)
     - (40.02, 1077.04), (523.94, 1077.04), (1007.86, 1077.04), (1491.78, 1077.04)
     - R0
   * - upper-left and upper-right SRAM (``u_fifo0``, ``u_fifo1``)
     - (40, 583.46), (783.1, 583.46)
     - (40.00, 578.26), (783.10, 578.26)
     - MX
   * - lower-left and lower-right SRAM (``u_fifo2``, ``u_fifo3``)
     - (40, 66.92), (783.1, 66.92)
     - (40.00, 60.76), (783.10, 60.76)
     - R0
   * - keep-out, 200 x 200 um
     - (2000, 0)
     - (2054.00, 0)
     -

The upper pair is mirrored about the x axis, so its write data faces the partitions and its read data faces the middle channel. The lower pair at R0 has its read data on the middle channel and its write data on the south strip. The rest of the write port (``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``) is on the west face, the rest of the read port (``addr1[6:2]``, ``csb1``) on the east face, and ``addr1[8:7]`` on the write-data face near the east corner. Each FIFO write register therefore sits at the corner of its SRAM's write-data and west faces, and each read head at the end of the middle channel nearest its SRAM's east face. No SRAM is turned by 90 degrees, because its met4 pins would then face sideways. The floorplan check lists the face of every SRAM signal pin and the free width in front of it. The smallest is 40 um, on the west face of the left column.

.. list-table::
   :header-rows: 1

   * - Channel
     - Planned width
     - As-built width
     - Contents
   * - between partitions
     - 20 um
     - 20.24 um
     - within the specification's 30 um
   * - north strip
     - 30 um, 11 rows
     - 30.00 um
     - one port buffer per front-end port
   * - below the partitions
     - 80 um, 29 rows
     - 82.24 um
     - config masters under their partitions, upper write registers, core reset synchronizer, clock port buffer, trunk and root
   * - SRAM column gap
     - 60 um
     - 60 um, soft placement blockage
     - west-face pins of the right column, east-face pins of the left column, event bus of ``u_mpx2``
   * - middle channel
     - 100 um
     - 100.96 um
     - read data of all four SRAMs, read heads, merge, readout buffer beside the west ``ro_*`` pins
   * - west channel
     - 40 um
     - 40 um
     - west-face pins of the left column, write registers of ``u_mpx0`` and ``u_mpx2``
   * - south strip
     - 67 um
     - 60.76 um
     - write data of the lower pair, write registers of ``u_mpx2`` and ``u_mpx3``, their event buses
   * - east strip
     - 534 to 734 um
     - 587.8 to 787.8 um beside the SRAM block, 298.54 um beside the partitions
     - AHB slave, bridge, registers and sequencer above the keep-out, event bus of ``u_mpx3``

The contents column is the plan. The placer is free within each channel, and the placed positions of these units have not been compared with it.

The channel below the partitions is the busiest. At its busiest cut it carries about 190 horizontal wires. They are the 33-bit event bus of ``u_mpx2`` on its way to the column gap, the sequencer's and the bridge's config requests (26 bits each), four 17-bit config responses, the shot broadcast and reset, and the partitions' scan and test nets. These use about half of the 117 met3 tracks and 235 met1 tracks that an 80 um channel offers. The top's global route had no overflow and used 10.5% of the routing resources, and its detailed route ended with no router marker (run clean-signoff).

The event routes differ by instance. From the middle of each partition's south edge to its write register they are about 0.26 mm (``u_mpx0``), 0.2 mm (``u_mpx1``), 2.1 mm (``u_mpx2``, down the column gap and west along the south strip) and 1.8 mm (``u_mpx3``, down the east strip and west along the south strip). The keep-out in the south-east corner has a hard placement blockage and routing blockages on met1 to met4.

.. list-table::
   :header-rows: 1

   * - Top pins
     - Edge
   * - ``fe_bin*``, ``fe_fine*``
     - north, each straight above the partition pin that it feeds
   * - ``clk_core``, ``rst_core_n``
     - west, in the band below the partitions, at about y = 1,036 um
   * - ``ro_*``
     - west, at the middle channel
   * - ``ahb_*``, ``clk_fabric``
     - east, above the keep-out
   * - ``laser_fire``, ``scan_*``, ``test_mode``
     - south, on met2, between the SRAM block and the keep-out

The front-end ports are 4 x 256 ``fe_bin`` and 4 x 16 ``fe_fine``, 1,088 in all. The plan buffered each with a ``sky130_fd_sc_hd__buf_4`` of 2.76 um, whose 3,003 um fill 16% of the 19,060 um of rows in the strip. As built, each front-end port has one port buffer, inserted as a ``sky130_fd_sc_hd__buf_2``, in the north strip below its pin, and the strip's cells and taps take 10.7% of its 62,345 um² of rows (run clean-signoff). Each connection is a short straight wire through one buffer. Hold delay for these inputs is added inside the partition at its pins. There the front-end port buffers are ``dlygate4sd3_1`` delay cells, and hold repair adds 385 delay buffers in all (run mpx-routed).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk_core``
     - 12.0 ns (83.3 MHz)
     - 40 ns
     - partitions, sequencer, registers, config masters, FIFOs, merge, readout, core half of the bridge
   * - ``clk_fabric``
     - 20.0 ns (50 MHz)
     - 40 ns
     - AHB slave, fabric registers, fabric half of the bridge

The two clocks are asynchronous in both modes. In ``shift`` the tester drives both clock ports at 25 MHz, and the constraints name the clocks as in ``func``. Uncertainty is 360 ps for setup and 50 ps for hold in both modes. Timing is closed at ss (1.60 V, 100 °C) with on-chip variation, and hold also at ff.

Only ``mpx_sync`` instances and the bridge cross between the domains. The bridge holds its address, write data and read data stable while the request or acknowledge passes two synchronizer stages. Those held paths carry a maximum delay of one period of the receiving clock, so that they settle before the receiving side can use them.

Each partition builds its own tree from its ``clk_core`` pin at the middle of its south edge. The top tree is built after the partitions are hardened, and it must bring the partitions' registers within 300 ps of the top registers' mean arrival. Because a partition's insertion delay comes on top of the latency at its pin, the four partition clock pins must be the earliest sinks of the top tree.

The ``clk_core`` port, with ``rst_core_n`` beside it, is therefore on the west edge at the height of the band between the SRAM block and the partitions, at about y = 1,036 um. That band runs past all four partition clock pins. No edge is nearer the middle of the partition row: the north edge holds the front end above the partitions, and the south and east edges lie 1 mm or more from it, so the port stays where release 1.0 put it. The top tree is built in the parts below (``flow/mocoa_mpx/cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Part
     - Cell
     - Place
   * - port buffer
     - ``clkbuf_16``
     - at the ``clk_core`` port
   * - repeater
     - ``clkbuf_16``
     - in the band, between the clock pins of ``u_mpx0`` and ``u_mpx1``
   * - trunk
     - ``clkbuf_16``, driven from the repeater
     - in the band, at the middle of the four partition clock pins
   * - west half
     - a feed ``clkbuf_16`` on the repeater's net and a half buffer ``clkbuf_16``
     - beside the repeater, and between the clock pins of ``u_mpx0`` and ``u_mpx1``
   * - east half
     - a half buffer ``clkbuf_16``, driven from the trunk
     - between the clock pins of ``u_mpx2`` and ``u_mpx3``
   * - partition delay
     - a chain of 0 to 5 ``clkbuf_4`` or ``clkbuf_8`` for each half, chosen by the flow
     - beside each partition's pin buffer
   * - partition pin buffers
     - one ``clkbuf_16`` each
     - at each partition's clock pin
   * - register tree root
     - ``buf_16``, driven from the trunk
     - beside the trunk
   * - clock gates
     - ``sdlclkp_4``, grown from the ``sdlclkp_1`` that synthesis maps
     - where placement put them
   * - balance buffers
     - one ``clkbuf_16`` for each unit that the balance step moves
     - beside the driver of the tree net that feeds the unit
   * - slew repair
     - ``clkbuf_16`` after a clock gate, repeaters halfway to a far load, copies of a leaf buffer
     - as the rule below places them
   * - SRAM ``clk0`` and ``clk1``
     -
     - on the register leaf or balance buffer that brings them nearest the mean
   * - ``clk_fabric``
     - a ``clkbuf_16`` port buffer and a ``buf_16`` root
     - at the ``clk_fabric`` port

Each stage of the trunk drives one wire of about 500 um and one or two buffers. The first trunk drove the root and both halves from one buffer, 392 fF at 0.59 ns of slew at ss. The west half hangs on the repeater and the east half on the trunk, so that both lie four buffers from the port, and the partition delay of each half is chosen by itself. Clock nets are routed from met3 up and estimated on met3, as the kit's flow does. Routing them on met4 and met5 alone, which have less capacitance per micron, left the global route with overflow, and estimating them on met4 while routing from met3 misjudged the balance by up to 0.7 ns of setup slack.

The partition clock pins are taken off the net while the register tree is built, because the tree builder skips a net that a clock buffer drives, and are then hung on the trunk through the half buffers and their own buffers. The register tree and the trees below each clock gate grow from the ``buf_16`` root. The SRAM clock pins are also taken off before the tree is built, so that they are not balanced with the partitions. ``clk_fabric`` gets its own tree in the same step.

Every net of the tree is then held to 0.27 ns of slew at ss on placement estimates, which leaves room for the routed wires under the 0.30 ns target. A clock gate that misses it gets a ``clkbuf_16`` beside it, a smaller clock buffer grows a size, a buffer that drives four sinks or more and no buffer is split in two at the widest gap between its sinks, and any other gets a repeater halfway to its farthest load. A buffer that drives buffers is never split, since each copy would hang on a long wire before it. Before that, a leaf that drives registers alone is also split where its registers lie in two clusters more than 150 um apart, because the placement estimate does not see the router's detours round the SRAMs: one such leaf of run dev-1.2b read 0.199 ns at ss on the estimate and 0.247 ns at typical once routed.

The tree builder balances no branch below a clock gate against the rest of the tree, and its own leaves came out 0.9 ns apart. A balance step therefore follows (``flow/mocoa_mpx/balance.tcl``). It treats each clock gate, each leaf buffer that drives only registers, and each SRAM clock pin as a unit, whose registers follow the arrival at its input. In each round every unit more than 0.12 ns from the units' mean, weighted by their registers (an SRAM pin counts as eight), is fed from the tree net below the root that brings it nearest that mean: straight from the net's driver within 80 um, otherwise through a ``clkbuf_16`` beside the driver, which gives the net one short stub. A round is kept only where it lowers the registers' summed distance beyond 0.1 ns from the mean without raising the mean by more than 0.1 ns, and is taken back otherwise. Three passes of up to six rounds each alternate with a slew repair that only grows cells. The same step then tries delay chains of 0 to 5 buffers on each half of the partition row and keeps on each the chain that brings its partitions' registers, at the insertion delay of their routed timing views, nearest the top registers' mean at ss and ff.

The offset is judged in flat timing at both corners; the flow reports its own estimate after the tree, after global route and on extracted wires in the final stage. The first top tree, balanced against partition views from the partition's clock-tree stage (insertion 2.16 to 2.37 ns at ss against 1.64 to 1.83 ns once routed), left the partitions' registers 0.49 to 0.56 ns early at ss in flat timing (run flat-timing). The balanced tree on the routed views, with two ``clkbuf_4`` on each partition branch, puts them +0.08 to +0.18 ns after the top registers' mean at ss and +0.02 to +0.08 ns at ff, and every top register on a port or macro path within 0.364 ns of the mean at ss (run clean-signoff). The top's registers then see ``clk_core`` 4.48 ns after the port at ss, and the partitions set that figure: their own trees take 1.65 to 1.86 ns from their pins, which are the earliest sinks of the top tree. The rebuilt tree of run dev-1.2 clocked the top's registers at 4.47 ns on average at ss within 0.585 ns, against 0.965 ns before. Its west half's partitions came out 0.29 and 0.30 ns early at ss, the first 3 ps beyond the limit, because the flow judges a partition by the midpoint of its view's shortest and longest insertion rather than by its registers' mean (runs record dev-1.2). With chains of up to five buffers, the tree of release 1.2 (run clean-1.2c) puts the four partitions 0.078 to 0.146 ns before the top registers' mean at ss and 0.014 to 0.039 ns before it at ff, with the top's registers at 4.597 ns on average at ss and spread over 0.779 ns with the SRAM clock pins (runs records dev-1.2 and release-1.2). The same flow on the top of release 1.3 (run clean-1.3) puts the partitions 0.034 ns before to 0.016 ns after the mean at ss and 0.006 ns before to 0.014 ns after it at ff, with the top's registers at 4.499 ns on average at ss and spread over 0.657 ns (runs record release-1.3).

Resets
------

``rst_core_n`` is asserted asynchronously, held low for at least 1.5 ns, and released through a two-stage reset synchronizer at the top, placed beside the clock root. The core domain leaves reset at the second ``clk_core`` edge after ``rst_core_n`` rises. The synchronized reset reaches the four partitions and the top's core registers as a timed signal (5.0 ns budget at the partition, 6.0 ns in the first budgets), and every core register leaves reset in the same cycle.

``ahb_hresetn`` is the AHB-Lite bus reset, held low by the system for at least 1.5 ns and across at least one ``clk_fabric`` edge and released in step with ``clk_fabric``. It drives the fabric registers and the AHB slave directly as a timed input under the 8.0 ns AHB budget, and the slave serves an access at the first edge after its release. No core register samples it.

Each half of ``mpx_bridge`` is reset by the reset of its domain and learns of the other domain's reset from the capture that resets that domain, never from a capture of its own. A short pulse can be taken by one flip-flop and missed by another, and two captures that disagreed could leave one half waiting for the other for good.

The fabric half's view of the core is a reset stretcher, cleared asynchronously by the synchronized core reset and released by two ``clk_fabric`` edges, followed by an ``mpx_sync``. A pulse that the synchronizer's first stage takes gives a synchronized reset of at least one ``clk_core`` period, which reaches the view because the stretcher holds it even when it falls between two ``clk_fabric`` edges. The view falls at the second ``clk_fabric`` edge after ``rst_core_n`` falls and rises at the fourth after the core domain leaves reset. The bus reset does not reset it, which lets the fabric half see the core's state as soon as it leaves reset.

The core half's view of the bus reset is an ``mpx_sync`` of the fabric half's ``core_cleared`` flag. The bus reset clears the flag with the other fabric registers, and the flag sets once the fabric half has seen the core half's view low. The core half therefore clears, the fabric half sees the clear, the core half leaves it, and only then does the fabric half launch, so an acknowledge still in flight from before the bus reset cannot end a new transfer. After a bus reset held over two ``clk_core`` edges or more, the flag sets at the third ``clk_fabric`` edge at which ``ahb_hresetn`` is high, and the core half leaves its clear at the second ``clk_core`` edge after that.

Both reset ports have a minimum low time of 1.5 ns, which the Interface's Resets section states, and the bus reset must also be low across at least one ``clk_fabric`` edge. The figure is the widest pulse that any asynchronous reset load needs at the port, over the loads that each port reaches. At each load it is the kit's minimum low pulse width of the pin plus what the path from the port takes off the pulse:

- The minimum pulse width is the Liberty table of the pin's cell for a low pulse. It is indexed by the pin's own transition and read at the larger of its rising and falling transitions. The sky130hd flip-flops with a set or reset pin need 0.34 to 0.68 ns at a 0.01 ns transition and 4.17 ns at 2.5 ns, so the transition that the reset tree gives a pin counts.
- The narrowing is the latest arrival of the falling edge, under the constraints' 5% late derate, less the earliest arrival of the rising edge, under the 5% early derate. It is counted only where it is positive.

The figures were read on the routed databases of run clean-1.3 with sign-off's extraction at ss (1.60 V, 100 C), the ports driven by ``buf_4`` as the constraints drive them. The reading is an OpenSTA session outside the flow (run reset-pulse-width), and no check repeats it.

.. list-table:: Minimum low time of the reset ports at ss, run reset-pulse-width on run clean-1.3's layout
   :header-rows: 1

   * - Port and mode
     - Loads
     - Load that needs most
     - Its transition (ns)
     - Kit minimum there (ns)
     - Narrowing (ns)
     - Needed at the port (ns)
   * - ``rst_core_n``, ``test_mode`` low
     - the synchronizer's two stages
     - ``u_core_reset_sync`` ``q`` and ``meta``, ``sdfstp_1`` ``SET_B``
     - 0.37
     - 0.91
     - 0.00
     - 0.91
   * - ``rst_core_n``, ``test_mode`` high
     - 544 top registers and the four partition pins
     - ``u_cfg0.cfg_req``, ``sdfrbp_1`` ``RESET_B``
     - 0.47
     - 1.16
     - 0.12
     - 1.28
   * - the same pulse inside each partition
     - 2,107 registers from the partition pin
     - ``u_regs`` ``holdoff_after``, ``sdfrtp_4`` ``RESET_B``
     - 0.31
     - 1.09
     - none, since the partition's tree widens the pulse by more than the 0.04 ns that the top takes off
     - 1.09
   * - ``ahb_hresetn``
     - 36 fabric registers
     - ``u_bridge.u_fabric.req``, ``sdfrbp_2`` ``RESET_B``
     - 0.34
     - 1.04
     - 0.35
     - 1.39

The partitions were read on their own routed database with the transitions that the top gives their pin, 0.36 ns rising and 0.20 ns falling, and the top's narrowing on the way to that pin is counted with the partition tree's own. At tt and ff every load needs less: 0.61 ns at most at tt and 0.46 ns at ff. The 1.5 ns minimum leaves 0.11 ns over the bus reset's need and 0.22 ns over the core reset's need in test mode. The tables climb linearly from their 0.01 ns entry to 4.17 ns at 2.5 ns, so this reading is a cautious one. A transistor-level simulation of the two worst function-mode paths at ss, in the same run, had the flip-flops take a pulse of 0.6 ns at the port on the bus reset path and 0.5 ns on the core reset path. It also keeps allowed every reset pulse that the project's bench drives, from 1.5 ns up, except the 0.5 ns pulse of the bench's start-up sequence, which the Verification document explains under Sign-off runs and the project's own checks.

A pulse of 1.5 ns sets both stages of the core reset synchronizer. The two flip-flops sit side by side on one net, and each edge of ``rst_core_n`` reaches them within 0.001 ns of each other. The synchronized reset then lasts at least one ``clk_core`` period, and every load of it takes it, the fabric half's stretcher included. A shorter pulse is not allowed. At the edge of the flip-flops' minimum width it can set the second stage and miss the first just before a ``clk_core`` edge. The synchronized reset then ends at that edge, and a far load such as the stretcher can miss it while the core half takes it, which leaves the core half unarmed and core and partition accesses waiting until the next core reset. Setting the second stage from the first would close that window even for such a pulse, but a first stage that goes metastable as ``rst_core_n`` is released would then drive the second stage's set directly. The first stage therefore feeds nothing but the second stage's data input.

Each view is used only as a synchronous clear of its half and as the abort to its neighbours, the AHB slave on the fabric side and the four config masters on the core side. No register that live logic samples is therefore cleared asynchronously by the other domain's reset.

Requests carry a one-bit tag that the acknowledge returns, and the fabric half completes a transfer only on an acknowledge with the current tag. After a core reset the core half arms only when two things have been seen. The fabric half's view of the core reset, synchronized back into the core domain, must have been low and high again, and the request must have been low. A request that the fabric half launched before it noticed a short core pulse is then answered ERROR there and never performed here. Every core reset brings the view low, so the core half always arms. A config master drops a queued bridge request on the abort. A transfer cut by a core reset ends with ERROR unless its acknowledge passed the fabric half's synchronizer before the view fell. A transfer cut by either reset has been performed once or not at all.

.. list-table:: First served access after a reset
   :header-rows: 1

   * - Reset released
     - Core or partition register access
   * - ``rst_core_n``, with the core domain out of reset (the second ``clk_core`` edge after the rise) at least 1 ns before ``clk_fabric`` edge 1, the first edge after it
     - ERROR at edges 1 to 4 and served from edge 5, because the fabric half's view takes two stretcher edges and two ``mpx_sync`` edges. An access sampled at any edge after ``rst_core_n`` falls and before edge 1 gives ERROR too.
   * - ``ahb_hresetn`` high at a ``clk_fabric`` edge
     - served from that edge, with wait states until the core half leaves its clear

Fabric registers stay accessible through a core reset. When ``test_mode`` is high, the core synchronizer is bypassed and ``rst_core_n`` drives the core registers and the fabric half's stretcher directly.

Power grid
----------

The partition grid is met1 rails along the rows and met4 vertical straps, and the straps are the partition's supply pins. The top adds met4 straps over its own rows and met5 horizontal straps over the whole die. The met5 straps land on the partitions' and the SRAMs' met4 supply pins and cross the keep-out, where nothing below met5 is drawn. The top is fed at the west and east ends of the met5 straps. Strap width and pitch are set in the grid scripts from the first static analysis.

Static IR drop is limited to 3% per rail, shared as 1.5% at the top and 1.5% in the partition, with 5 mW assumed for each SRAM. The two shares add because the levels are in series. The partition's drop is measured from its met4 pins, and those pins already sit below the supply by the top's drop, which a cell in a partition sees as well. The top's figure rests on the assumed SRAM power and on the partition's current at its pins, and is marked as an estimate.

Scan and clock gating
---------------------

Every register is a scan flop, and the SRAMs are not in the chains. Every chain stays inside one clock domain, so no lockup latch is needed. The scan ports have 10.0 ns, 25% of the 40 ns shift period.

The partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, all on ``clk_core``. They are stitched by location and hold 546 to 547 flops each, 2,187 in all. Each chain walks one quarter of the partition in lanes about 20 um wide and starts and ends at the south edge beside its ports (run mpx-routed). The partition replaces each flop by its scan twin itself, ``dfrtp`` by ``sdfrtp``, ``dfxtp`` by ``sdfxtp`` and ``dfstp`` by ``sdfstp``, because ``scan_replace`` chose the larger ``sdfrbp`` (run mpx-scan-swap).

At the top, bits 4\ *m* + *c* of ``scan_in`` and ``scan_out`` carry chain *c* of ``u_mpx``\ *m*, which passes straight through the top. Bits 18 to 16 are the top's three core chains of 394 flops each and bit 19 its fabric chain of 84 flops (run mocoa-mpx-cts). These are also stitched by location. Each synchronizer goes into its chain in data order together with its reset stretcher, so that a first stage feeds only its second stage and no chain ends on a first stage. The top's flops are replaced by ``scan_replace`` at the floorplan, which takes ``sdfrbp`` for the flops with an asynchronous reset.

Clock gates are instances of ``mpx_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_1``, grown to ``sdlclkp_4`` at the top's clock tree stage) on register groups that hold their value for most cycles, such as the partition and top configuration registers and the last-shot copies. The test enable of a gate is high when ``scan_en`` or ``test_mode`` is high, which keeps the gated registers shifting. In the partition it is also high while the core reset is asserted, so that the gated registers see clock edges in reset and leave it reset even in a simulation that holds the reset low from time zero.

Partition budgets
-----------------

One constraint set serves all four instances. Budgets are the delays outside the partition, counted from the mean clock arrival in the 12.0 ns cycle (40 ns in ``shift``). The last column is what the partition keeps after the 0.36 ns setup uncertainty.

.. list-table:: First partition budgets
   :header-rows: 1

   * - Port
     - Maximum delay
     - Minimum delay
     - Left to the partition
   * - ``bin_in``, ``fine_in``
     - 5.9 ns in
     - -0.35 ns
     - 5.74 ns to P1
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``shot_start``, ``shot_gate``
     - 8.0 ns in
     - -0.35 ns
     - 3.64 ns
   * - ``rst_core_n``
     - 6.0 ns in
     - -0.35 ns
     - 5.64 ns
   * - ``event_data``, ``event_valid``
     - 9.0 ns out
     - -0.35 ns
     - 2.64 ns from P5
   * - ``cfg_rdata``, ``cfg_ack``
     - 8.0 ns out
     - -0.35 ns
     - 3.64 ns
   * - scan ports in ``shift``
     - 10.0 ns
     - -0.35 ns
     - 29.64 ns

Every minimum is -0.35 ns because a partition's registers may be clocked up to 300 ps from the top's mean, and 50 ps is added as margin. The partition meets these minimums with hold buffers at its pins, which keeps them out of the north strip and the channels. ``bin_in`` and ``fine_in`` get 5.9 ns, the front end's 5.4 ns at the top port plus about 0.2 ns for the port buffer and its wire plus 0.3 ns for a partition clocked early. ``event_data`` leaves the partition straight from the P5 register, which lets the top have 9.0 ns for the 2.1 mm route of ``u_mpx2``.

The budgets are set once more after the first flat timing run, from each port's worst of the four placed contexts, and the partition is closed again with its outline and pins unchanged. Both tables are kept.

Ports that the top wires straight from its own pins to the partition's are budgeted by a rule of their own. These are the front end (``fe_*`` to ``bin_in`` and ``fine_in``) and scan chain bits 15:0 (``scan_in`` and ``scan_out``). The budget at the partition is the top port's budget in that mode, plus the worst delay between the top pin and the partition pin over the four instances at ss, plus at least 1 ns, rounded up to the half nanosecond. Flat timing gives that delay as the arrival at the first cell inside less the arrival at the top port on the same path for an input, and as the latest arrival at the top port less the latest arrival at the driver inside for an output. It therefore includes the partition's own wire to its first cell, which the partition also counts.

.. list-table:: Pass-through budgets (run passthrough-rebudget, flat timing of run clean-signoff at ss)
   :header-rows: 1

   * - Port
     - Mode
     - Top budget
     - Worst delay between the pins
     - Rule
     - Budget in use
   * - ``bin_in``, ``fine_in``
     - ``func``
     - 5.4 ns
     - 0.36 ns (``fe_bin0[120]`` to ``u_mpx0``)
     - 7.0 ns
     - 7.0 ns (6.6 ns before)
   * - ``bin_in``, ``fine_in``
     - ``shift``
     - 10.0 ns
     - 0.36 ns
     - 11.5 ns
     - 11.5 ns (10.0 ns before)
   * - ``scan_in``
     - ``func``
     - 3.0 ns
     - 2.22 ns (``scan_in[2]`` to ``u_mpx0``)
     - 6.5 ns
     - 6.5 ns (3.0 ns before)
   * - ``scan_in``
     - ``shift``
     - 10.0 ns
     - 2.22 ns
     - 13.5 ns
     - 13.5 ns (13.0 ns before)
   * - ``scan_out``
     - ``func``
     - 3.0 ns
     - 2.73 ns (``u_mpx2`` to ``scan_out[10]``)
     - 7.0 ns
     - 7.5 ns (3.0 ns, then 7.0 ns before)
   * - ``scan_out``
     - ``shift``
     - 10.0 ns
     - 2.73 ns
     - 14.0 ns
     - 16.0 ns (unchanged)

The rebuilt top of run clean-1.1 takes 3.05 ns from a partition's ``scan_out`` to the top pin and 2.27 ns on ``scan_in``. For ``scan_out`` in ``func`` the rule then gives 7.5 ns against the 7.0 ns first set from release 1.0's top, so the budget was raised to 7.5 ns (runs record release-1.1). The top delivers 6.31 ns, so the group keeps 1.19 ns of margin, and ``make handoff`` passes in run clean-1.1-whole. The scan inputs' 2.27 ns still fit their 6.5 ns rule.

Two of the groups that were set from measurement did not meet the rule. The front end in ``func`` had 6.6 ns, which kept 0.84 ns over the top's 5.4 ns and the 0.36 ns between the pins, and the scan inputs in ``shift`` had 13.0 ns, which kept 0.78 ns. Both are raised to the rule. The scan outputs in ``shift`` keep 16.0 ns, which is 2.0 ns over the rule. The partition's own constraints in the flow's mode keep the front-end and scan budgets that the signed-off layout was closed with (6.6 ns and 3.0 ns), so the partition is rebuilt unchanged. Sign-off holds it to the budgets in use. Timed in OpenSTA on the routed netlist and sign-off parasitics of run clean-signoff at ss under those budgets, the front end keeps 0.67 ns of setup slack, the scan inputs 1.33 ns and the scan outputs 1.72 ns in ``func``.

.. list-table:: Second partition budgets (in use)
   :header-rows: 1

   * - Port
     - Maximum delay
     - Worst of the four contexts at ss
     - Left to the partition
   * - ``bin_in``, ``fine_in``
     - 7.0 ns in (pass-through)
     - 6.58 ns
     - 4.64 ns to P1
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``shot_start``, ``shot_gate``
     - 5.5 ns in
     - 4.41 ns
     - 6.14 ns
   * - ``rst_core_n``
     - 5.0 ns in
     - 3.74 ns
     - 6.64 ns
   * - ``event_data``, ``event_valid``
     - 7.0 ns out
     - 4.93 ns
     - 4.64 ns from P5
   * - ``cfg_rdata``, ``cfg_ack``
     - 4.0 ns out
     - 1.77 ns
     - 7.64 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - 6.5 ns in, 7.5 ns out (pass-through)
     - 5.28 ns, 6.07 ns (run clean-signoff)
     - 5.14 ns, 4.14 ns
   * - ``bin_in``, ``fine_in`` in ``shift``
     - 11.5 ns in (pass-through)
     - 10.50 ns (run clean-signoff)
     - 28.14 ns
   * - ``scan_in`` in ``shift``
     - 13.5 ns in (pass-through)
     - 11.80 ns
     - 26.14 ns
   * - ``scan_out`` in ``shift``
     - 16.0 ns out
     - 14.87 ns
     - 23.64 ns
   * - other ports in ``shift``
     - 10.0 ns
     - not recorded
     - 29.64 ns

The worst figures come from the first flat timing run of both routed levels unless another run is named (``scripts/flat_timing.tcl`` writes each port group's worst over the four instances, in the partition's own terms: an input's latest arrival at its first cell less the mean clock arrival at that partition's registers, an output's period plus that mean less its earliest required time; runs record mpx-rebudget). In that run the partitions' registers were clocked 0.49 to 0.56 ns before the top registers' mean, which makes inputs look later and outputs earlier by that much. The config inputs, the reset and both output groups keep 1.0 to 1.5 ns for the rebuilt top. The scan outputs in ``shift`` come from the same run, in which the top's scan wiring took them to 14.87 ns. Like the config inputs and the reset, they keep at least 1 ns over the worst figure, rounded up to the half nanosecond, which gives 16.0 ns. The other ports keep 25% of the tester's period in ``shift``. The table above is the one in the partition's constraints and in its sign-off configuration. The hand-off set carries both tables by mode, machine-readable, beside the flat timing figures of the signed-off run, and ``make handoff`` fails when a group in either mode does not cover its flat timing figure or a pass-through group is under its rule.

Minimum budgets
~~~~~~~~~~~~~~~

The minimums follow from what the top delivers at ff. Flat timing gives, for each input group, the earliest arrival at the first cells inside the partition, and for each output group the latest time to which the top needs the data held, over the four instances in both modes. Both are taken with the partition's registers clocked at the top registers' mean, so that they do not depend on where the top's tree happens to put a partition. A partition may arrive up to 0.3 ns from that mean in either direction, so the minimum is the figure less 0.3 ns and a margin of 0.05 ns, rounded down to a multiple of 0.05 ns. For an output the figure is the mean less the hold requirement, which makes it the largest minimum output delay that the top honours at no offset. The same minimums hold in ``func`` and ``shift``, and the flow closes the partition on them. The reset has none in ``shift``, where it is held inactive.

The config outputs' minimum was -0.40 ns from release 1.1's figure (-0.027 ns at ``u_mpx0/cfg_rdata[7]``). The rebuilt top of run dev-1.2 clocks the config masters' response registers later against its mean and asks -0.138 ns, which the -0.40 ns minimum did not honour, so the same rule on that run's figure gives -0.50 ns.

.. list-table:: Minimum budgets, from flat timing of run clean-1.1-whole at ff unless another run is named
   :header-rows: 1

   * - Group
     - Figure at ff
     - Minimum
     - Before
   * - ``bin_in``, ``fine_in``
     - -0.019 ns (``u_mpx1/fine_in[15]``)
     - -0.40 ns
     - -0.35 ns
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``shot_start``, ``shot_gate``
     - 0.054 ns (``u_mpx3/cfg_addr[4]``)
     - -0.30 ns
     - -0.35 ns
   * - ``rst_core_n``
     - 0.455 ns (``u_mpx2/rst_core_n``)
     - 0.10 ns
     - -0.35 ns
   * - ``scan_in``
     - 0.259 ns (``u_mpx3/scan_in[2]``)
     - -0.10 ns
     - -0.35 ns
   * - ``event_data``, ``event_valid``
     - 0.035 ns (``u_mpx0/event_data[1]``)
     - -0.35 ns
     - -0.35 ns
   * - ``cfg_rdata``, ``cfg_ack``
     - -0.138 ns (``u_mpx3/cfg_rdata[10]``, run dev-1.2)
     - -0.50 ns
     - -0.35 ns
   * - ``scan_out``
     - 0.406 ns (``u_mpx3/scan_out[3]``)
     - 0.05 ns
     - -0.35 ns

The front end and the config outputs get a lower minimum than before. The top launches the front end from its ports, whose own minimum is 0 ns at the top registers' mean, so the data can arrive at a partition's pins as soon as that mean, and 0.3 ns before the partition's registers if the partition is clocked late. The partition therefore keeps delay cells on the front end: a ``clkdlybuf4s50_2`` at each pin and a ``clkdlybuf4s50_1`` at the registers that the pin feeds, about 0.6 ns at ff together. The reset and the scan ports get much higher minimums, because the top's reset synchronizer and scan wiring deliver them late. The reset needs no hold buffer any more, and its distribution inside the partition is a buffer tree from the pin, three buffers deep to every register.

``make handoff`` fails when a minimum in the partition's written constraints differs from this table, and when the top does not honour it, which is when the figure of the signed-off run is less than the minimum plus 0.3 ns.

Risks
-----

.. list-table::
   :header-rows: 1

   * - Risk
     - Plan
   * - The dead-time loop steps four bins in one cycle.
     - P2 holds only this loop, registered on both sides.
   * - The window tree sits behind 272 inputs.
     - P3 and P4 split the OR and the count.
   * - The event latency has no spare cycle, and two event routes are about 2 mm long.
     - 9.0 ns ``event_data`` budget at first, 7.0 ns since the flat run. The RTL assertions check the write edge in every bench run, and flat timing gave the event path from each partition's registers to its FIFO write register at least 4.78 ns of setup slack at ss in all four contexts, with the clock moved by up to 0.3 ns (run clean-signoff).
   * - Partitions are clocked late at the top.
     - The clock port and root sit in the band beside the partition clock pins, which hang on the trunk through half buffers, a delay chain that the flow chooses from the routed partition views, and a buffer at each pin. Flat timing judges the offset at ss and ff.
   * - The SRAM views are typical only.
     - 10% derate, and figures that rest on them are marked as estimates.
   * - The SRAM view asks for 0.04 ns input slew on its pins.
     - The flow reads a run-time copy of the view without that limit, the constraints' own slew limit applies, and the pins concerned are listed.
   * - One return makes events in two or three consecutive frames at ``WINDOW_BINS`` = 6, and ambient light alone can reach k.
     - The host merges repeated events, and automatic k raises k with the ambient sum.
   * - The first synthesis lands away from 13,000 cells.
     - ``WINDOW_BINS`` was set to 6 at 13,411 cells, and the outline follows from the synthesized cell area.
