mpx-signoff B: the partition on its second budgets, from the floorplan to SIGNOFF PASS
======================================================================================

``make route-macropixel abstract-macropixel`` at commit abddc15, which reran every stage from the floorplan on the second port budgets (runs record mpx-rebudget), with slew repaired at a 20% margin at the tree and at global route, setup repaired again after the hold buffers at global route, and up to three antenna rounds in the detailed route. Stages on 4 threads, detailed route on 8, beside other jobs. Then ``signoff run signoff/mpx_macropixel.toml -j 6 --record`` (which failed only on the three pending rows that nothing failed under any more, and on the budgets that signoff/mpx_macropixel.toml still held at the first values), and, with those rows removed and the budgets entered, ``signoff run signoff/mpx_macropixel.toml -j 6 --out build/signoff/mpx_macropixel`` at the commit that records this run.

Stages
------

.. code-block:: text

   stage global_place: 111 s   stage cts: 63 s   stage grt: 592 s   stage route: 1490 s   stage final: 37 s
   cts: 392 hold buffers; grt: 4 repair buffers, 3 hold buffers, 283 diodes and 42 jumpers, 0 overflow (46.7% of met1 to met4)
   grt: setup slack 0.617 ns, hold slack 0.095 ns (first budgets: -0.098 and 0.114 ns, run mpx-routed B)
   detailed route: 8,774 markers to 0 in 8 iterations; 17 antenna nets, one repair round, 419 markers to 0 in 6
   final: 0 routing markers, 0 nets break antenna rules, setup slack 1.085 ns, hold slack 0.046 ns (flow extraction)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mpx_macropixel: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   setup_slack_ns=0.9223 (func, ss)   hold_slack_ns=0.0287 (func, ff)   shift: setup 25.67 ns, hold 0.096 ns
   power_mw=24.511   ir_drop_pct=0.0151   drc_violations=0   router_violations=0   clock_skew_ns=0.245
   clock_latency_ns=2.242   clock_slew_ps=84.78   port_skew_ns=0.149   lines 100%   branches 97.78%
   mutants 100%   control mutants 95%   cell_area_um2=185310   placed_cells=16627   utilisation_pct=61.4

The setup miss on the config inputs, the antenna net ``bin_in[128]`` and the nine slew pins of mpx-signoff are gone. The hold slack at ff is 0.029 ns, less than the 0.078 ns of mpx-signoff; the flat timing record gives each partition's hold in its four contexts. The partition's figures are recorded in ``runs/signoff.csv``. The delay-cell ECO stage (``make eco-macropixel``, run record mpx-eco A) is no longer needed.
