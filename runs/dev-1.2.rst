dev-1.2: the top's clk_core tree and the partition's minimum budgets, in a working build
==========================================================================================

This record covers the work toward release 1.2 and its working build, run dev-1.2. Release 1.2 itself, one ``make signoff`` from a clean checkout, has not been run yet. The changes keep the RTL, the function, the locked bench, the partition's outline and every pin. They set the partition's minimum budgets from what the top delivers, which lets the partition drop the reset's hold buffers and part of the front end's delay, and they rebuild the top's ``clk_core`` distribution.

Run dev-1.2 built both levels from the RTL in one working build, stage by stage as the scripts changed, and ran each level's sign-off command on its databases. The scripts at commit 76469dc rebuild the same stages: ``make -s build/mpx_macropixel/stage_NAME.sha256`` found every partition stage's inputs unchanged, and the top's stages were built from its committed scripts. A clean run at that commit is what release 1.2 needs next.

What changed
------------

The partition
~~~~~~~~~~~~~

Every minimum budget was -0.35 ns. Each is now the group's earliest figure at ff in flat timing of run clean-1.1-whole, taken with the partition clocked at the top registers' mean, less the 0.3 ns clock offset that the specification allows and 0.05 ns, rounded down to 0.05 ns. ``scripts/flat_timing.tcl`` writes the figures (``ff_MODE_minimum.tsv``), and ``make handoff`` now fails when a written minimum differs from the budget table or when the top does not honour it, that is, when the signed-off run's figure is less than the minimum plus 0.3 ns. ``make handoff-budgets-bad``, which CI runs, shows it failing on a front-end figure moved to -0.120 ns and on a missing figure.

.. list-table:: Minimum budgets (``constraints/mpx_macropixel_budgets.tsv``)
   :header-rows: 1

   * - Group
     - Figure at ff, run clean-1.1-whole
     - Minimum
     - Was
   * - front end (``bin_in``, ``fine_in``)
     - -0.019 ns
     - -0.40 ns
     - -0.35 ns
   * - config inputs and shot broadcast
     - 0.054 ns
     - -0.30 ns
     - -0.35 ns
   * - ``rst_core_n``
     - 0.455 ns
     - 0.10 ns
     - -0.35 ns
   * - ``scan_in``
     - 0.259 ns
     - -0.10 ns
     - -0.35 ns
   * - ``event_data``, ``event_valid``
     - 0.035 ns
     - -0.35 ns
     - -0.35 ns
   * - ``cfg_rdata``, ``cfg_ack``
     - -0.027 ns
     - -0.40 ns
     - -0.35 ns
   * - ``scan_out``
     - 0.406 ns
     - 0.05 ns
     - -0.35 ns

The rule does not let the front end's delay go. The top launches the front end from its own ports, whose minimum is 0 ns at the top registers' mean, so a partition clocked 0.3 ns late sees the data 0.3 ns before its own registers' clock edge. Its first registers need about 0.45 ns more delay at ff than the port buffer gives. The flow now makes the port buffer a ``clkdlybuf4s50_1`` and puts a second one behind it, 0.62 ns at ff for about 1.75 ns at ss on a light load, the best ratio of delay at ff to delay at ss in the library. Release 1.1 had two ``dlygate4sd3_1`` there, 2.93 ns at ss. Hold repair may no longer use the ``dlygate4sd3`` and ``clkdlybuf4s50`` cells, so that it mends the remaining misses in smaller steps.

The reset's minimum rose from -0.35 to 0.10 ns, because the top's synchronizer delivers it late, and no hold buffer is needed on it any more. Its distribution is now a buffer tree from the pin (``flow/mpx_macropixel/reset_tree.tcl``, called in the repair stage): the port buffer, a root, 8 and then 64 buffers, each at the middle of the sinks it drives, three buffers deep to all 2,108 sinks. At placement the latest sink is reached 1.89 ns after the pin at ss, against 4.30 ns through repair's chain, and the arrivals spread 0.07 ns instead of 3.80 ns.

The flow now closes the partition on the budgets that sign-off judges (7.0 ns on the front end and 6.5 and 7.5 ns on the scan ports in ``func``). Its constraints differ from sign-off's only in leaving ``scan_en`` and ``test_mode`` free, with the scan inputs' maximum and a -0.35 ns minimum, so that the shift paths get hold repair. The constraint file says so.

The partition's clock tree buffers are grown where their nets reach 0.25 ns of slew at ss on placement estimates. Global route's slew repair keeps a 35% margin instead of 20%: with 20%, ``bin_q[1]`` of ``gen_group[10]`` read 0.79 ns at ss once routed, against 0.75 ns, and sign-off failed its electrical check (run mpx-min-budgets).

The top's ``clk_core`` tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's Clocks section describes the tree part by part. In short:

- The port stays on the west edge, since no edge lies nearer the middle of the partition row. The trunk runs along the band below the partitions in three ``clkbuf_16`` stages of about 500 um: the port buffer, a repeater between the clock pins of ``u_mpx0`` and ``u_mpx1``, and the trunk buffer at the root. The west half of the partition row hangs on the repeater through a feed buffer, the east half on the trunk, so that each half is four buffers from the port, and each half gets its own delay chain.
- Every clock gate is grown from ``sdlclkp_1`` to ``sdlclkp_4``. The weak gates were the main cause of the 0.97 ns spread: their branches came out up to 0.4 ns late.
- The clock is estimated and routed as before, on met3 and up. Two other settings were tried and dropped: routing it on met4 and met5 alone, which have a third less capacitance per micron, left global route with overflow after 20 extra iterations, and estimating it on met4 while routing from met3 took global route's setup slack to -0.71 ns before repair, from +0.19 ns at the tree.
- Each net of the tree is held to 0.27 ns of slew at ss on placement estimates by growing cells, splitting leaf buffers and adding repeaters. Buffers that drive buffers are not split, because the copies then hang on long wires: a first version that split them cascaded copies up to the port.
- A new balance step replaces the gate balance of release 1.1. It moves each clock gate, each leaf buffer and each SRAM clock pin as a unit to the tree net that brings its registers nearest the units' mean, straight or through a ``clkbuf_16``, and keeps a round only where it lowers the registers' summed distance from the mean. The tree stage took 18 minutes with the first balance, which timed every trial in full, and 14 with this one.
- ``clk_fabric`` gets a ``clkbuf_16`` at its pin and a ``buf_16`` root.

Run dev-1.2
-----------

The partition was built once more from global route after the slew margin changed, and signed off with ``signoff run signoff/mpx_macropixel.toml -j 6 --record``. The top was then built from its floorplan on that partition's views and signed off the same way, after the antenna ECO's third round. Both ended in a pass, and their figures are now in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mpx_macropixel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mocoa_mpx: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Main figures, release 1.1 (run clean-1.1-whole) and run dev-1.2
   :header-rows: 1

   * - Figure
     - Partition, 1.1
     - Partition, dev-1.2
     - Top, 1.1
     - Top, dev-1.2
   * - setup at ss
     - +0.674 ns
     - +1.264 ns
     - +0.358 ns
     - +0.151 ns
   * - hold at ff
     - +0.029 ns
     - +0.076 ns
     - +0.098 ns
     - +0.076 ns
   * - power at typical (workload)
     - 24.51 mW
     - 24.43 mW
     - 144.51 mW
     - 145.47 mW
   * - cell area
     - 185,310 um2
     - 189,923 um2
     - 105,111 um2
     - 106,580 um2
   * - wire length
     - 645,865 um
     - 653,302 um
     - 831,848 um
     - 836,890 um

The top's figures are estimates, as in release 1.1, because they rest on the SRAM's typical-only view and the partition's timing views.

The partition's worst setup path is now the front end (``bin_in[207]`` into ``gen_group[3]``'s ``bin_q[15]``): the two ``clkdlybuf4s50_1`` take 1.200 and 1.177 ns at ss, because the first drives 46.6 fF of wire at 0.61 ns of slew, and the register's setup time is 0.74 ns at the second's 0.28 ns slew. The reset's recovery check, which limited release 1.0, has 4.73 ns. The worst hold path is ``scan_in[0]`` into a scan input at ff (+0.076 ns), on its -0.10 ns minimum. An earlier build of the same partition with a 20% slew margin at global route had +1.491 ns of setup and failed its electrical check (run mpx-min-budgets). To reach the +1.5 ns target, place the second delay cell at the register rather than at the port buffer, so that the first drives a short wire, or give the second the ``_2`` drive.

The top's worst setup path is still ``laser_fire`` into the shot sequencer (``u_seq.shot_index[6]``, +0.151 ns). Its input delay counts from ``u_fifo3.level[5]``, which the clock reaches at 4.70 ns at ss, and the capture register is clocked at 4.14 ns, 0.55 ns before it. The trunk also got longer than designed: the slew repair put a repeater between the trunk buffer and the root, and another behind the root, which brings the root to 2.33 ns at ss against 1.71 ns without them. The worst hold path at ff is inside the bridge's core half (``u_core_up_sync.q`` into ``reset_seen``, +0.076 ns).

Own checks on the build
~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` fails on this build, with 4 of its results:

.. code-block:: text

   arrival: 1182 top registers on clk_core, mean 4.472 ns, from 4.147 to 4.732 ns
   arrival: u_mpx0 2187 registers, mean 4.169 ns, offset -0.303 ns (registers -0.424 to -0.208), -0.003 ns within the 0.300 ns plan
   arrival: u_mpx1 2187 registers, mean 4.184 ns, offset -0.288 ns (registers -0.409 to -0.193), 0.012 ns within the 0.300 ns plan
   arrival: u_mpx2 2187 registers, mean 4.425 ns, offset -0.046 ns (registers -0.168 to +0.048), 0.254 ns within the 0.300 ns plan
   arrival: u_mpx3 2187 registers, mean 4.432 ns, offset -0.040 ns (registers -0.161 to +0.055), 0.260 ns within the 0.300 ns plan
   ff func -0.3 u_mpx0 out hold -0.004 fail u_mpx0/u_regs/cfg_rdata[0]$_DFF_PN0_/Q -> u_cfg0.rsp_rdata[0]$_DFF_P_/D

The west half's partitions are clocked 0.30 ns early at ss. The flow's own estimate put them -0.24 to -0.02 ns from the mean at the final stage, because it takes the midpoint of the view's shortest and longest insertion (1.81 and 2.02 ns) rather than the registers' mean, and its delay chains for the west half stopped at three ``clkbuf_4``. The same early clock, moved a further 0.3 ns, is what makes ``cfg_rdata[0]`` miss hold by 4 ps into ``u_cfg0``. At ff the partitions lie -0.10 to 0.00 ns from the mean.

Flat timing's minimum figures at ff show that this top would not honour one of the new minimums. The config outputs' figure is -0.138 ns (``u_mpx3/cfg_rdata[10]``), against the -0.10 ns that their -0.40 ns minimum needs, because the config masters' response registers are now clocked later against the top's mean than in release 1.1 (-0.027 ns there). The other groups keep 0.04 to 0.08 ns beyond their minimum plus 0.3 ns. ``make handoff`` would fail on this, as it should.

The hand-off step wrote the clock tables of this build before it stopped (``mocoa_mpx_clocks_ss.tsv``, ``_ff.tsv`` and the new ``mocoa_mpx_clock_slews_ss.tsv``), on sign-off's extracted wires with both levels flat:

.. list-table:: Clock figures, release 1.1 (run clean-1.1-whole) and run dev-1.2
   :header-rows: 1

   * - Figure
     - 1.1 at ss
     - dev-1.2 at ss
     - 1.1 at ff
     - dev-1.2 at ff
   * - ``clk_core`` mean insertion, top registers
     - 4.572 ns
     - 4.472 ns
     - 1.70 ns
     - 1.667 ns
   * - spread, top registers and SRAM clock pins
     - 0.965 ns
     - 0.634 ns
     - 0.38 ns
     - 0.21 ns
   * - spread, top registers alone
     - 0.97 ns
     - 0.586 ns
     -
     - 0.214 ns
   * - partitions' means against the top's
     - +0.019 to +0.035 ns
     - -0.303 to -0.040 ns
     - +0.017 to +0.026 ns
     - -0.104 to +0.002 ns
   * - worst transition, top tree
     - 0.661 ns
     - 0.543 ns
     - 0.305 ns
     -
   * - worst transition, partitions' own trees
     - 0.326 ns
     - 0.380 ns
     - 0.147 ns
     -
   * - ``clk_fabric`` spread
     - 0.185 ns
     - 0.281 ns
     - 0.09 ns
     - 0.080 ns
   * - clock-network power at typical, top's own cells
     - 24.54 mW
     - 25.70 mW
     -
     -

The worst transition at the top is on the input of the tree builder's first register buffer (``clkbuf_0_..._regs/A``), which its root drives over long wires, and in the partitions on an inner tree buffer of ``u_mpx0``. The partitions' trees were grown where their estimate passed 0.25 ns, which did not keep them under 0.30 ns once routed. ``clk_fabric`` spreads wider than before: its new port buffer and the unit balance moved its five units apart.

Power at typical on the workload, split by ``make power-split`` into the clock network (tree cells and the wires they drive, clock port nets, and the clock pins' internal power of registers and SRAMs) and the rest:

.. list-table::
   :header-rows: 1

   * - Level and run
     - Total
     - Clock network
     - Tree cells and wires
     - Register clock pins
     - SRAM clock pins
     - Rest
   * - partition, release 1.1
     - 24.53 mW
     - 17.29 mW
     - 9.29 mW
     - 7.98 mW
     -
     - 7.24 mW
   * - partition, dev-1.2
     - 24.46 mW
     - 16.87 mW
     - 8.87 mW
     - 7.98 mW
     -
     - 7.59 mW
   * - top's own cells, release 1.1
     - 26.59 mW
     - 24.54 mW
     - 4.43 mW
     - 1.69 mW
     - 18.41 mW
     - 2.05 mW
   * - top's own cells, dev-1.2
     - 27.74 mW
     - 25.70 mW
     - 5.60 mW
     - 1.69 mW
     - 18.41 mW
     - 2.04 mW

The SRAMs' view puts their whole internal power on the clock pins, so that column is their access power. The top's sign-off total (144.51 and 145.47 mW) adds the four partitions, which the split does not divide at the top. The top's tree costs 1.17 mW more, for its repeaters, balance buffers and ``sdlclkp_4`` gates, and that is the rise in the top's total. All figures rest on the SRAM's typical-only view and are estimates.

What was tried for the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each idea was judged at the tree stage, on release 1.1's placement and partition views, before it was routed.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean insertion of the top's registers at ss
     - Range of the top's registers at ss
     - Outcome
   * - release 1.1
     - 4.63 ns
     - 3.99 to 5.27 ns
     - 0.965 ns with the SRAM pins in sign-off
   * - new trunk, tree builder and the old gate balance
     - 4.54 ns
     - 4.17 to 5.08 ns
     - a split copy of a gate's first buffer hung 450 um away at 2.56 ns of slew; fixed by a drive buffer after the gate
   * - unit balance, clock estimated on met4, ``sdlclkp_4`` gates, slew repair
     - 3.82 to 3.91 ns
     - 0.30 to 0.62 ns wide over the variants
     - routed from met3, global route read -0.71 ns of setup before repair; routed on met4 and met5 only, it overflowed
   * - the same, estimated on met3 (this build)
     - 4.47 ns
     - 4.27 to 4.71 ns
     - the build above
   * - on run dev-1.2's placement and views: a last slew repair with repeaters after the balance (4 threads)
     - 4.34 ns
     - 4.03 to 4.65 ns
     - worst tree slew 0.558 ns against 0.637 ns, but 33 registers more than 0.3 ns from the mean; dropped
   * - on run dev-1.2's placement and views: slew repair with repeaters in the balance's first two passes
     - 4.30 ns
     - 4.11 to 4.61 ns
     - worst tree slew 0.469 ns, setup before repair -0.056 ns against -0.001 ns and a wider range; not taken

Run dev-1.2b
------------

Run dev-1.2b rebuilt both levels in the same working build after the changes below, each level from the first stage whose inputs changed, and signed each off with ``--record``. It is the layout that release 1.2 is to carry; the release run itself, one ``make signoff`` from a clean checkout, comes next.

Changes from run dev-1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The config outputs' minimum budget is -0.50 ns instead of -0.40 ns. It follows the rule from run dev-1.2's figure at ff, -0.138 ns at ``u_mpx3/cfg_rdata[10]``, less the 0.3 ns offset and 0.05 ns, rounded down. The partition's constraints, its budget table and its sign-off configuration carry it. This changed the partition's constraints, so the partition was built again from its floorplan.
- The front end's first delay cell now sits at its pin, in the partition's top rows, and is the ``clkdlybuf4s50_2``. The second, a ``clkdlybuf4s50_1``, sits at the middle of the registers that the pin feeds. In run dev-1.2 both sat where the placer had put the port buffer, up to 80 um from the pin: ``bin_in[132]`` read 57.6 fF against 9 to 14 fF on its neighbours, the top put a repair buffer on the four ``fe_bin*[132]`` nets, and the floorplan check and the front end's pass-through rule in ``shift`` failed. In the new views the front-end pins read 3.2 to 24.4 fF (median 7.4 fF) at ss.
- The top tries delay chains of up to five buffers on each half of the partition row, instead of three. In run dev-1.2 the west half took all three ``clkbuf_4`` with its estimate still falling, and its registers came out 0.303 ns early at ss.
- The top's tree stage also splits a leaf that drives registers alone in two clusters more than 150 um apart. The first top build on the new partition had passed every check of sign-off but one: eight register clock pins read up to 246.8 ps at typical against the specification's 150 ps. All eight hang on one leaf of ``u_fifo2``'s write gate, whose seven registers lie near the south edge and whose eighth, ``write_word[9]``, lies 450 um north. The router took 1,144 um of wire to reach them, where the placement estimate had assumed about 540 um and put the leaf at 0.199 ns at ss, just under the tree's 0.20 ns limit. The rule first applied to every tree net split 13 nets more, among them nets that drive clock gates, and the balance then left the top's registers 1.04 ns apart at ss at the tree stage. That build was stopped at global route. Applied to register leaves alone, the rule splits four more leaves than before.

The partition
~~~~~~~~~~~~~

``signoff run signoff/mpx_macropixel.toml -j 6 --record`` on the rebuilt partition:

.. code-block:: text

   SIGNOFF PASS mpx_macropixel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Setup at ss is +1.734 ns (+1.264 ns in run dev-1.2, +0.674 ns in release 1.1), which meets the +1.5 ns target. The worst setup path is still the front end (``bin_in[169]`` into ``gen_group[10]``'s ``bin_q[9]``): the ``clkdlybuf4s50_2`` at the pin takes 1.004 ns driving 15.4 fF and the ``clkdlybuf4s50_1`` at the register 0.950 ns, against 1.200 and 1.177 ns before. Hold at ff is +0.073 ns, on ``scan_in[0]`` into a scan input in ``shift`` (-0.10 ns minimum). Sign-off's hold check includes the config outputs at their new minimum. Power at typical on the workload is 24.41 mW, cell area 190,067 um2 and wire length 640,495 um.

The top
~~~~~~~

The top was built from its floorplan on the new partition's views, then from its tree stage again with the leaf rule, and signed off with ``signoff run signoff/mocoa_mpx.toml -j 6 --record``:

.. code-block:: text

   SIGNOFF PASS mocoa_mpx: 30 passed; not applicable: frozen, rebuilt, faults, record

The first top build on the new views, without the leaf rule, was signed off the same way and failed only its clock check (eight clock pins at up to 246.8 ps at typical, above), with setup +0.220 ns and hold +0.025 ns.

.. list-table:: Main figures, release 1.1 (run clean-1.1-whole), run dev-1.2 and run dev-1.2b
   :header-rows: 1

   * - Figure
     - Partition, 1.1
     - Partition, dev-1.2b
     - Top, 1.1
     - Top, dev-1.2
     - Top, dev-1.2b
   * - setup at ss
     - +0.674 ns
     - +1.734 ns
     - +0.358 ns
     - +0.151 ns
     - +0.219 ns
   * - hold at ff
     - +0.029 ns
     - +0.073 ns
     - +0.098 ns
     - +0.076 ns
     - +0.025 ns
   * - power at typical (workload)
     - 24.51 mW
     - 24.41 mW
     - 144.62 mW
     - 145.47 mW
     - 145.72 mW
   * - cell area
     - 185,310 um2
     - 190,067 um2
     - 105,111 um2
     - 106,580 um2
     - 106,816 um2
   * - wire length
     - 645,865 um
     - 640,495 um
     - 831,848 um
     - 836,890 um
     - 836,787 um

The top's figures are estimates: they rest on the SRAM's typical-only view and the partition's timing views.

The top's worst setup path is now inside the top, from ``u_fifo0.head_word[16]`` to ``u_readout.ro_data[12]`` (+0.219 ns). It has 9.9 ns of logic, and its launch register hangs on ``u_fifo0``'s head gate at 4.79 ns at ss while the capture register is clocked at 4.02 ns, 0.77 ns earlier. ``laser_fire`` into ``u_seq.shot_index[6]``, the worst path of run dev-1.2, is no longer the worst. The worst hold path is a scan stitch in ``shift`` at ff, ``u_readout.spare_data[16]`` into the scan input of ``u_fifo0.head_word[5]`` (+0.025 ns): the capture register is clocked 0.30 ns after the launch register, through the same head gate, and no hold buffer sits on the stitch. Global route's hold repair keeps 0.05 ns of margin on its own estimate, which the routed wires took away. A larger margin there, or a hold pass on the routed database, is the next step; neither was run.

Own checks on the build
~~~~~~~~~~~~~~~~~~~~~~~

Every own check that ``make signoff`` runs after the two sign-off runs passed on this build, each run by its make target on the working build:

.. code-block:: text

   flat_timing: PASS in 295 s
   scan_shift: PASS, partition top in 168 s
   ir_sum: PASS
   35 passed, 0 failed                  (make check-floorplan)
   fourstate: PASS
   handoff_budgets: func: every group covers its flat timing figure and the pass-through rule, and the top honours every minimum
   handoff_budgets: shift: every group covers its flat timing figure and the pass-through rule, and the top honours every minimum
   handoff: 53 files in build/handoff, listed in build/handoff/MANIFEST.tsv
   views_check: PASS, every view agrees with its netlist at ss tt ff (312 s)

``signoff run --release`` on the same databases, each level with its own ``--out``, passes at both levels; the record check compares each level's figures with ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/mpx_macropixel.toml --release -j 4 --out build/release/mpx_macropixel
   SIGNOFF PASS mpx_macropixel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   signoff run signoff/mocoa_mpx.toml --release -j 6 --out build/release/mocoa_mpx
   SIGNOFF PASS mocoa_mpx: 31 passed; not applicable: frozen, rebuilt, faults

These are the working build's verdicts, not a release: release 1.2 needs the same from one ``make signoff`` on a clean checkout. A ``make signoff`` started on a clean checkout of commit e3fc3e5, with ``build/`` linked to an empty folder, rebuilt the partition to the same figures to the last digit that sign-off writes (setup 1.733583 ns, hold 0.072519 ns, 24.4088 mW) and passed its sign-off run with the record check; it was stopped during the top's build, so it is not the release run.

The front end in ``shift`` meets its pass-through rule with no margin beyond the rounding: 10.0 ns plus 0.50 ns between the pins of ``fe_bin2[123]``, whose partition pin reads the largest load (24.4 fF), plus 1 ns gives 11.5 ns. The minimums now hold with at least 0.044 ns beyond the 0.3 ns offset (the reset, 0.444 ns against 0.40 ns); the config outputs' figure is -0.140 ns against the -0.20 ns that the new minimum needs.

The clock tables of the hand-off set, on sign-off's extracted wires with both levels flat:

.. list-table:: Clock figures, release 1.1 (run clean-1.1-whole), run dev-1.2 and run dev-1.2b
   :header-rows: 1

   * - Figure
     - 1.1 at ss
     - dev-1.2 at ss
     - dev-1.2b at ss
     - dev-1.2b at ff
   * - ``clk_core`` mean insertion, top registers
     - 4.572 ns
     - 4.472 ns
     - 4.575 ns
     - 1.702 ns
   * - spread, top registers and SRAM clock pins
     - 0.965 ns
     - 0.634 ns
     - 0.807 ns
     - 0.297 ns
   * - partitions' means against the top's
     - +0.019 to +0.035 ns
     - -0.303 to -0.040 ns
     - -0.149 to -0.067 ns
     - -0.038 to -0.009 ns
   * - worst transition, top tree
     - 0.661 ns
     - 0.543 ns
     - 0.545 ns
     - 0.252 ns
   * - worst transition, partitions' own trees
     - 0.326 ns
     - 0.380 ns
     - 0.379 ns
     - 0.174 ns
   * - worst clock pin at typical (sign-off), top and partition
     - 110.7 and 84.8 ps
     -
     - 112.5 and 89.9 ps
     -
   * - ``clk_fabric`` spread
     - 0.185 ns
     - 0.281 ns
     - 0.331 ns
     - 0.100 ns
   * - clock-network power at typical, top's own cells
     - 24.54 mW
     - 25.70 mW
     - 26.03 mW
     -
   * - clock-network power at typical, partition
     -
     - 16.87 mW
     - 16.86 mW
     -

The top's own clock network, 26.03 mW of its 28.09 mW, splits into 5.93 mW of tree cells and their wires, 1.69 mW of register clock pins and 18.41 mW on the SRAMs' clock pins (their whole access power, as their view books it). The partition's, 16.86 mW of 24.43 mW, splits into 8.86 mW of tree and 7.98 mW of register clock pins. All figures rest on the SRAM's typical-only view and are estimates.

The new placement on the new partition views made the balance worse than on run dev-1.2's: at the tree stage the top's registers spread from 4.38 to 5.03 ns at ss, against 4.27 to 4.71 ns. The balance moves whole units and keeps a round only where it lowers the summed distance from the mean, so it does not reach the same result on another placement. The spread of 0.807 ns at ss is below release 1.1's 0.965 ns but above run dev-1.2's 0.634 ns and the 0.40 ns target. The worst transition at the top is again on the input of a split copy of the tree builder's first register buffer, which the root drives over long wires through a slew repeater.

Run top-hold-margin
-------------------

The top's hold miss of run dev-1.2b is a scan stitch, ``u_readout.spare_data[16]`` into the scan input of ``u_fifo0.head_word[5]``, that global route's hold repair saw at +0.07 ns at ff and left alone, since its margin was 0.05 ns; sign-off read +0.025 ns on the routed wires. Run top-hold-margin rebuilt run dev-1.2b's top from its tree stage (the same ``cts.odb``, the same partition) with a larger margin in ``flow/mocoa_mpx/grt.tcl``, through detailed route, the antenna ECO, the final stage and GDS, and signed it off:

.. list-table:: The top with global route's hold margin at 0.05 (run dev-1.2b), 0.15 and 0.25 ns
   :header-rows: 1

   * - Figure
     - 0.05 ns
     - 0.15 ns
     - 0.25 ns
   * - hold buffers added at global route
     - 0
     - 19
     - 579 (652 endpoints under the margin)
   * - hold at ff, global-route estimate and final stage
     - +0.074, +0.021 ns
     - +0.126, +0.056 ns
     - +0.208, +0.131 ns
   * - sign-off setup at ss and hold at ff
     - +0.219, +0.025 ns
     - +0.193, +0.064 ns
     - +0.268, +0.145 ns
   * - worst setup path
     - ``u_fifo0.head_word[16]`` into ``u_readout.ro_data[12]``
     -
     - ``laser_fire`` into ``u_seq.shot_index[6]``; the head-word path +0.327 ns
   * - power at typical, cell area
     - 145.72 mW, 106,816 um2
     - 145.73 mW, 106,669 um2
     - 145.80 mW, 112,409 um2
   * - clock skew, port skew (sign-off)
     - 0.807, 0.463 ns
     - 0.828, 0.465 ns
     - 0.779, 0.436 ns

The 0.15 ns build showed that the routed wires take about 0.06 ns beyond what repair reaches on its estimate, so the margin went to 0.25 ns, which leaves +0.145 ns against the +0.098 ns target. The 0.15 ns build failed only sign-off's record check; the 0.25 ns build passed every check and its figures are now in ``runs/signoff.csv`` (``signoff run signoff/mocoa_mpx.toml -j 6 --record``). The hold buffers add 0.07 mW and 5,593 um2 of cells. The setup figure rose as well: the detailed routes came out differently, and the head-word path that limited run dev-1.2b gained 0.11 ns; the clock tree is the same.

Flat timing on the 0.25 ns build, with run dev-1.2b's partition, passes with the same worst figures as run dev-1.2b (setup +2.410 ns, hold +0.038 ns). The hand-off budget check, run by hand on those figures with run dev-1.2b's written constraints, passes: every group covers its figure with at least 0.777 ns, every pass-through group meets its rule (``scan_out`` in ``func`` now takes 3.433 ns between the pins, within the 7.5 ns rule), and every minimum is honoured with at least 0.052 ns beyond the clock offset. The flow keeps the 0.25 ns margin from this commit on.

What is open
------------

- Release 1.2 is made: run clean-1.2c, one ``make signoff`` from a clean checkout of commit 3cde219, and the release runs on its databases pass at both levels (release record release-1.2). The items below are this record's as they stood before it; the release record gives the release's figures.
- Targets of the clock work that run dev-1.2b misses, each after the attempts in the table above and the two below: mean insertion 4.575 ns at ss against 3.6 ns; the spread of the top's registers and SRAM clock pins 0.807 ns against 0.40 ns (0.965 ns in release 1.1); the worst transition 0.545 ns on the top's tree and 0.379 ns in the partitions' against 0.30 ns; ``clk_fabric``'s spread 0.331 ns against its 0.185 ns; top setup +0.219 ns against +0.75 ns (+0.358 ns in release 1.1) and hold +0.025 ns against +0.098 ns. The top's power rose from 144.62 to 145.72 mW, 1.1 mW of it in the top's tree cells (5.93 mW). What limits each: the partitions' own trees take 1.81 to 2.03 ns at ss, so the top's mean cannot fall much below 3.8 ns while the partitions stay within 0.3 ns of it, and the slew repeaters between the trunk and the root bring the root to 2.35 ns; the port cannot move nearer, since the north edge holds the front end and the south and east edges lie 1 mm or more from the middle of the partition row; the balance does not reach the same spread on another placement; and the root drives the tree builder's first register buffers over long wires. The hold miss was a scan stitch that global route's hold repair left with 0.05 ns of margin on its own estimate; run top-hold-margin (above) meets the hold target with a 0.25 ns margin.
- The partition's setup target (+1.5 ns) is met in run dev-1.2b (+1.734 ns); its worst clock transition is not (0.379 ns, an inner tree buffer that drives 243 fF).
- The bad-input runs of the new measurements were made on release 1.1's build: ``tests/cases/clock_figures_bad/run.sh`` (a missing SPEF, an SDC without a clock) and ``tests/cases/power_split_bad/run.sh`` (a sign-off total raised by 1%, a run without its power step) each failed 2 of 2 cases as they must. CI does not run them, since they need a built hand-off set.
