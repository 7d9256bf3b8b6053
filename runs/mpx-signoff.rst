mpx-signoff: detailed route, fill, views and sign-off of the partition
=====================================================================

The stages ``route`` and ``final`` on ``grt.odb`` of the run mpx-routed B, each
run as ``openroad flow/mpx_macropixel/STAGE.tcl`` with the Makefile's stage
environment (``route`` on 8 threads, ``final`` on 4), then ``stream.py``, the
abstract, the three timing views in sessions of their own and the picture,
then ``signoff run signoff/mpx_macropixel.toml -j 6 --out
build/signoff/mpx_macropixel``. The earlier stages were not rebuilt.

Detailed route
--------------

The first ``detailed_route`` ended clean after 10 iterations (8,633 markers
after the first, 0 after the tenth) in 21 minutes on 8 threads beside other
jobs. ``check_antennas`` then found three nets; one ``repair_antennas`` round
put 19 diodes, and the second detailed route ended clean after four
iterations (412, 63, 50, 0) in 5 minutes. One net still breaks the rule:

.. code-block:: text

   Net: bin_in[128]
     Pin:   hold4763/A (sky130_fd_sc_hd__dlygate4sd3_1)
       Partial area ratio:  416.75
       Required ratio:  400.00 (Side area) (VIOLATED)
   route: wrote build/mpx_macropixel/route.odb
   stage route: 1939 s, exit 0

The stage now writes ``route_drt.odb`` after the first detailed route and runs
one repair round, not three.

Delay cell ECO
--------------

At global route the config inputs missed setup at ss through two
``dlygate4sd3_1`` hold cells each (mpx-routed B). ``eco.tcl`` picks, for each
setup endpoint under 0.1 ns, the longest cell of the same width that leaves
0.1 ns of setup at ss and of hold at ss and ff on the global-route estimate,
and swaps the last delay cell for it. On ``route.odb`` it chose
``clkdlybuf4s50_1`` for nine cells:

.. code-block:: text

   eco: u_regs/address_q[7]$_DFF_PN0_/D hold4698 -> clkdlybuf4s50_1, setup -0.106 -> 0.478 ns, hold 0.429 -> 0.324 ns
   eco: u_regs/wdata_q[14]$_DFF_P_/D hold4649 -> clkdlybuf4s50_1, setup 0.083 -> 0.560 ns, hold 0.427 -> 0.352 ns

Its incremental detailed route did not end. The first attempt stopped with
``DRT-1231`` (no access point) on
``gen_group[5].u_group/gen_spad[2].u_deadtime/pass[0]`` ``RESET_B``, a pin that
the swaps do not touch; a retry in the same session after clearing that net
ended with 583 markers, mostly shorts on the swapped cells' nets; clearing it
before the route in a fresh session left 834 markers after three passes and
stopped with ``DRT-0206`` on that net. The final stage therefore reads
``route.odb``, and the ECO stands apart from the chain
(``make eco-macropixel``).

Final stage, stream and views
-----------------------------

``final.tcl`` failed once on ``find_physical_only_masters``, which this
OpenROAD lacks; it now lists the filler and tap masters itself. ``stream.py``
failed once reading the partition's own abstracts beside the DEF (KLayout
reads every LEF there by default); it now reads only the kit's LEF files.

.. code-block:: text

   final: 0 routing markers in build/mpx_macropixel/reports/route_drc.rpt
   final: 1 nets break antenna rules
   final: setup slack -0.060 ns (WNS -0.060, TNS -0.060), hold slack 0.106 ns (TNS 0.000), propagated clocks
   stream: all 8 vias of the wires have layout
   stream: wrote build/mpx_macropixel/final.gds with 182 cells
   abstract: antenna areas on 362 of 362 pins

The abstract ``mpx_macropixel.lef`` keeps the met4 supply pins and now carries
``ANTENNAGATEAREA`` on 308 pins and ``ANTENNADIFFAREA`` on 163, summed from the
cells on each pin's net. ``mpx_macropixel_ss.lib``, ``_tt.lib`` and ``_ff.lib``
were written from ``final.odb`` on extracted wires. The picture showed nothing
with every display control hidden first; it now hides only the supply nets,
li1 and met5, at 300 pixels across.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (mpx-routed B)
     - Final stage (flow extraction)
     - Sign-off (calibre extraction)
   * - Setup at ss, WNS / TNS (ns)
     - -0.098 / -0.201
     - -0.060 / -0.060
     - -0.026 / -0.026
   * - Hold, worst (ns)
     - +0.114
     - +0.106
     - +0.078 at ff
   * - Routing markers
     - --
     - 0
     - 0 (drc 0)
   * - Antenna nets
     - 0
     - 1
     - 1

The first whole run gave SIGNOFF FAIL with 23 checks passed; drc, lvs,
routing, grid, placement, power (23.99 mW), ir, equiv, rtl, clocks and sdc
passed. The failing items:

- ``slack`` ``setup/func/ss_100C_1v60``: -0.026 ns, ``cfg_addr[7]`` to
  ``u_regs/address_q[7]`` through two 1.25 ns hold cells, the endpoint that
  the ECO would mend.
- ``antenna`` ``nets``: ``bin_in[128]`` at 416.75 against 400 on met2.
- ``electrical`` ``slew/func/ss_100C_1v60`` and ``slew/shift/ss_100C_1v60``:
  9 pins over 0.75 ns on three nets, ``u_regs/_007_`` (an ``a41oi_2`` over
  130 um to ``place2670`` and a diode, 0.962 ns), ``input134`` to
  ``gen_group[5].u_group/bin_q[1]`` (0.817 ns) and ``u_capture/_097_``
  (0.759 ns). The flow's extraction kept them under the limit.
- ``gatesim``, all 24 items: every run stops at 6 ns, the first core edge,
  from seeds 1 and 2 and from all ones (seed 3 passes), where the top's bench
  sees ``ro_valid`` high while the core domain is in reset, or the event FIFO's
  ``a_event_latency`` fires. The RTL bench, run from a random start
  (``+verilator+rand+reset+1``), stops at 6 ns as well (``a_commands_apart`` in
  the sequencer), so the bench and the assertions act before the reset does;
  the partition's netlist is not at fault by that test.
- ``record``: ``runs/signoff.csv`` had no row for the partition.

The first four stand in ``signoff/pending``. A second whole run with
``--record`` wrote the partition's 14 figures to ``runs/signoff.csv`` and gave
SIGNOFF OPEN (open: gatesim, antenna, slack, electrical), with the same
figures as the first. A third whole run, without ``--record``, is the one in
``build/signoff/mpx_macropixel``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN mpx_macropixel (not signed off): 24 passed; open: gatesim, antenna, slack, electrical; not applicable: frozen, macros, rebuilt, levels, goals, faults

Not done or not checked
-----------------------

- The ECO's swaps are not in the layout, so setup at ss, the antenna net and
  the three slow nets stay open.
- The stream script's via check passed on the routed DEF (8 via cells) but
  was not seen failing on a bad one.
- The timing views and the abstract were not read back by the top here.
- Run times: route 1939 s on 8 threads, final 56 s, sign-off 11 minutes with
  ``-j 6``.
