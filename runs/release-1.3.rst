release-1.3: the bridge's reset views
=====================================

Release 1.3 is the layout of run clean-1.3, one ``make signoff`` from a clean checkout of commit 61d6c40 with ``build/`` linked to an empty folder. It changes the RTL of the clock-domain bridge (four files of the top) and nothing in the partition, whose RTL, flow and layout are those of release 1.2. Both levels were built again from the RTL by the same flow, since the changed bridge moves cells of the top. No locked limit changed. The partition keeps its outline and every pin (``make pin-check`` passes in the run).

Cause
-----

Each asynchronous reset was captured twice. ``rst_core_n`` set the core reset synchronizer ``u_core_reset_sync``, which resets the core domain, and cleared the bridge fabric half's stretcher ``core_stretch``, which gives the fabric half its view of the core. ``ahb_hresetn`` reset the fabric registers and, separately, the core half's stretcher ``fabric_stretch``. The captures are different cells about 2 mm apart, behind a port buffer and repeaters, so a short pulse can be taken by one and missed by the other.

The core half arms after its reset only once it has seen the fabric half's view low, and the fabric half launches after a bus reset only once it has seen the core half's clear. So a core pulse that set the synchronizer and missed ``core_stretch`` left the core half unarmed for good, and a bus pulse that the fabric registers took and ``fabric_stretch`` missed left the fabric half waiting for good. Every later core or partition access then waited with ``ahb_hreadyout`` low, which also stalls every other slave on the bus, while ``STATUS`` read 1.

Fix
---

Each half now takes its view of the other domain's reset from the capture that resets that domain (commit 332a689):

- ``core_stretch`` is cleared by the synchronized core reset ``core_reset_n``, the net that resets the core half, instead of by ``rst_core_n``. Every core reset that the core half takes therefore also clears the fabric half's view, and the core half always arms.
- The core half's clear follows an ``mpx_sync`` of the fabric half's ``core_cleared`` flag instead of its own stretcher of ``ahb_hresetn``. The bus reset clears the flag with the other fabric registers, the core half clears while it is low, and the flag sets once the fabric half has seen that clear, so the wait and the clear start from one capture.

The first served access after a core reset is now counted from the edge at which the core domain leaves reset (the second ``clk_core`` edge after ``rst_core_n`` rises): ERROR at the first four ``clk_fabric`` edges after it and served from the fifth. Before, it was counted from the rise of ``rst_core_n``, and with the fabric half's view released by the raw reset it could come up to two ``clk_fabric`` edges sooner. After a bus reset the core half leaves its clear a few edges later than before, and the first access is still served, with wait states. The specification, the Interface and the integration guide give both rules, and the project bench checks them (``test=core_reset``, ``test=registers``).

The same pattern sits inside the synchronizer, whose two flip-flops are both set by ``rst_core_n``. A pulse that sets the second and misses the first just before a ``clk_core`` edge gives a synchronized reset that ends at that edge, and a far load can miss it. Commits 28bc542 and 20f9ed4 set the second stage from the first to close this. On a placed top of 20f9ed4 the sign-off crossing check rejected that structure:

.. code-block:: text

   fail reset/rst_core_n: rst_core_n to u_core_reset_sync.meta: stage 1 of 2 (u_core_reset_sync.meta) must
        feed one flip-flop of its own clock and nothing else, and feeds u_core_reset_sync.reset

The check is right to: a first stage that goes metastable as ``rst_core_n`` is released would drive the second stage's set directly, and the synchronized reset could be upset at any time. Commit ca76aad restored the two-stage ``mpx_sync``. The window stays open (design review B3) and is stated in the specification's Resets section.

Tests
-----

The project bench cannot show a capture that misses a pulse: it must not reach inside the design, and a zero-delay simulation gives every flip-flop the whole pulse. The bridge capture check (``make bridge-capture``, ``tests/bridge_capture``) is an Icarus bench of its own that forces a 0.2 ns pulse into one capture alone and requires every later access to be answered within 400 fabric cycles by the Resets rules. It runs on the RTL, the top's synthesized netlist and its routed netlist, in CI on the first two and in ``make signoff`` on all three.

.. list-table::
   :header-rows: 1

   * - Case
     - Bridge of ad1d448 (through ``own_captures.patch``)
     - Bridge of release 1.3
   * - ``baseline``
     - pass
     - pass
   * - ``core_pulse``: synchronizer set, ``rst_core_n`` high
     - ``GATE`` read waits 400 cycles, ``ahb_hreadyout`` low
     - ``GATE`` 0x1FF served at edge 6 after the core domain leaves reset
   * - ``core_pulse_edges``: writes at edges 1 to 5 after release
     - hang
     - ERROR at 1 to 4, served at 5
   * - ``bus_pulse``: fabric registers take it, no core capture
     - hang (with ``fabric_stretch`` held)
     - ``GATE`` 0x55 served after 11 wait states
   * - ``core_then_bus_reset``
     - hang
     - ERROR at edge 4, then 0x1FF
   * - ``core_stage_alone``: first stage alone, then second stage alone
     - hang
     - first stage passes; second stage alone hangs (listed miss, B3)

The check passes only when ``core_stage_alone`` fails with its stated line and nothing else fails, and it fails if that case ever passes (``tests/bridge_capture/misses.txt``). ``make bridge-capture-bad`` shows the check failing on the bridge of ad1d448.

The bench's first-served checks now count from the core domain's release. On the RTL of ad1d448 the updated bench fails ``test=core_reset`` and ``test=registers`` with "access at edge 4 after the release answered OKAY". In the top's whole sign-off run of run clean-1.3a the bench passed 16 of 16 items on the RTL, gate-level simulation 24 of 24 on both netlists, coverage reached 100% of lines and 99.3% of branches, and 93.3% of mutants and 100% of control mutants were caught. The partition's figures are those of release 1.2.

Runs clean-1.3a and clean-1.3
-----------------------------

Run clean-1.3a, one ``make signoff`` in a fresh clone of commit 1352c07 with an empty ``HOME`` and four threads, ran from 01:53:46 to 02:53:22 UTC on 23 December 2026 (3,576 s). The partition passed sign-off, and the top passed every check but its record: the changed bridge has 1,406 excepted endpoints where ``runs/signoff.csv`` held 1,410. Commit 61d6c40 recorded the new count, and run clean-1.3 repeated the whole build at that commit.

Run clean-1.3 ran ``/usr/bin/make signoff`` in a fresh clone of commit 61d6c40 (``build/`` linked to an empty folder under ``/var/cache``), in an environment with only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` set and an empty ``HOME``, with the thread count pinned at four. It ran from 02:47:13 to 03:55:51 UTC on 23 December 2026, 4,118 s, without a stop and with exit 0; other runs shared the machine for part of it. The verdict lines of its log:

.. code-block:: text

   start 2026-12-23T02:47:13 commit 61d6c40
   pin_list: PASS: build/mpx_macropixel/mpx_macropixel.lef: outline 463.68 x 696.32 um and 364 pins (410 shapes) equal designs/mpx_macropixel.pins
   SIGNOFF PASS mpx_macropixel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS mocoa_mpx: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS in 168 s
   scan_shift: PASS, partition top in 169 s
   ir_sum: PASS
   fourstate: PASS
   bridge_capture: final listed miss core_stage_alone: FAIL core_stage_alone: read of GATE (00000104) did not end within 400 fabric cycles, ahb_hreadyout 0, after the pulse into u_core_reset_sync.q$_DFF_PN1_
   bridge_capture: PASS rtl synth final
   handoff_budgets: func: every group covers its flat timing figure and the pass-through rule, and the top honours every minimum
   handoff_budgets: shift: every group covers its flat timing figure and the pass-through rule, and the top honours every minimum
   handoff: 53 files in build/handoff, listed in build/handoff/MANIFEST.tsv
   views_check: PASS, every view agrees with its netlist at ss tt ff (192 s)
   signoff: both levels built and signed off; project checks passed; hand-off views in build/handoff
   end 2026-12-23T03:55:51 rc 0

Both levels' sign-off figures, the flat timing summary, the clock tables and the budget tables of run clean-1.3 are the same as run clean-1.3a's. Commit 3a8f842 then wrote the top's figures of this layout into ``runs/signoff.csv`` with ``signoff run --record`` on run clean-1.3a's database, since the top's setup, hold, power and area had moved within the record check's 2%.

Figures
-------

Every figure is run clean-1.3's. The top's timing, power and IR drop rest on the SRAM's typical-only view and the partition's timing views, so they are estimates.

.. list-table:: Release 1.2 (run clean-1.2c) and release 1.3 (run clean-1.3)
   :header-rows: 1

   * - Figure
     - Partition 1.2
     - Partition 1.3
     - Top 1.2
     - Top 1.3
   * - setup slack at ss, ``func``
     - +1.734 ns
     - +1.734 ns
     - +0.268 ns
     - +0.109 ns
   * - hold slack at ff, ``func``
     - +0.073 ns
     - +0.073 ns
     - +0.145 ns
     - +0.206 ns
   * - setup slack at ss, ``shift``
     - +22.23 ns
     - +22.23 ns
     - +5.94 ns
     - +6.00 ns
   * - cell area, cells
     - 190,067 um2, 16,549
     - 190,067 um2, 16,549
     - 112,409 um2, 10,657
     - 111,630 um2, 10,541
   * - power at typical, workload
     - 24.41 mW
     - 24.40 mW
     - 145.80 mW
     - 145.50 mW
   * - static IR drop
     - 0.014%
     - 0.014%
     - 0.257%
     - 0.257%
   * - registers on port and macro paths from the mean
     - 0.119 ns
     - 0.119 ns
     - 0.436 ns
     - 0.241 ns
   * - DRC, router markers, antenna nets, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0, 0, 0, clean

The top's worst setup path is now the merge's head-word path, ``u_fifo2.head_word[16]`` into ``u_readout.spare_data[8]`` (+0.109 ns), which limited run clean-1.2 at +0.219 ns. The worst hold path is ``u_ahb.hreadyout`` to the ``ahb_hreadyout`` port (+0.206 ns). Flat timing passes in all four contexts at ss and ff, in both modes and at every clock offset: worst setup +2.527 ns, worst hold +0.103 ns (``u_mpx2``'s outputs with the partition clocked 0.3 ns early), and the event path has at least +5.322 ns at ss.

.. list-table:: ``clk_core`` and ``clk_fabric`` from the hand-off set's clock tables
   :header-rows: 1

   * - Figure
     - 1.2 at ss
     - 1.3 at ss
     - 1.3 at ff
     - Target
   * - ``clk_core`` mean insertion, top registers
     - 4.597 ns
     - 4.499 ns
     - 1.684 ns
     - 3.6 ns at ss
   * - spread, top registers and SRAM clock pins
     - 0.779 ns
     - 0.657 ns
     - 0.234 ns
     - 0.40 ns at ss
   * - partitions' register means against the top's
     - -0.146 to -0.078 ns
     - -0.034 to +0.016 ns
     - -0.006 to +0.014 ns
     - within 0.3 ns
   * - worst transition, top tree and partitions' trees
     - 0.478 and 0.379 ns
     - 0.588 and 0.379 ns
     -
     - 0.30 ns at ss
   * - ``clk_fabric`` spread
     - 0.331 ns
     - 0.333 ns
     - 0.105 ns
     - 0.185 ns (release 1.1)

The top's tree is built by the same flow on a placement that the bridge change moved, and its figures moved with it: the insertion and spread improved, the worst top tree transition rose to 0.588 ns at ``clkbuf_0_clk_core_port5776_regs_split37_split39``. The clock targets of release 1.2 stay missed, and no clock work was part of this release.

The hand-off budget check passed in both modes: every group covers its flat timing figure with at least 0.868 ns (``scan_out`` in ``func``), every pass-through group meets its rule, and every minimum is honoured with 0.057 to 0.221 ns beyond the 0.3 ns clock offset. ``make views-check`` passed at ss, tt and ff: the largest difference is 52 ps on the partition's ``event_data[11]`` clock-to-output at ss and 16 ps on the top's ``ro_data[33]``, and every setup and hold check agrees within 7 ps. The top's view gives ``clk_core`` an insertion of 3.94 to 5.04 ns at ss and 1.50 to 1.90 ns at ff on the rising edge.

Release runs
------------

The release bars, in the same clean environment, from a clone of commit 3a8f842 with ``build/`` linked to run clean-1.3's build folder, the partition's first and then the top's, four threads each:

.. code-block:: text

   signoff run signoff/mpx_macropixel.toml --release -j 4 --out build/release/mpx_macropixel
   SIGNOFF PASS mpx_macropixel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (404 s)
   signoff run signoff/mocoa_mpx.toml --release -j 4 --out build/release/mocoa_mpx
   SIGNOFF PASS mocoa_mpx: 31 passed; not applicable: frozen, rebuilt, faults   (787 s)

Both record checks passed against the figures that 3a8f842 holds.

What failed or was not checked
------------------------------

- The synchronizer's second-stage window (B3) is open, and its case stays in the capture check as a listed miss.
- A bus reset pulse that is not low across a ``clk_fabric`` edge can reset some fabric registers and not others, because the bus reset drives them without a synchronizer so that the first edge after it is served. It can leave the AHB slave waiting on a transfer that the bridge has dropped. The integration guide asks for a pulse low across an edge, and no test covers a shorter one.
- The capture check forces whole pulses into chosen flip-flops and models one far load (the stretcher, with a 2.0 ns width that is not measured). Real pulse widths and metastability are not simulated.
- ``make worst-paths`` stopped on the top's hold path, whose endpoint is the output port ``ahb_hreadyout`` ("pin 'ahb_hreadyout' not found"), so the worst paths above were read from sign-off's timing reports instead.
- Top setup fell from +0.268 to +0.109 ns and stays short of its +0.75 ns target; the top's power, 145.50 mW, stays above release 1.1's 144.62 mW.
