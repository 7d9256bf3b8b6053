passthrough-rebudget: pass-through budgets from the top's budgets
=================================================================

The front-end inputs and scan chain bits 15:0 pass straight through the top: the top wires ``fe_*`` to each partition's ``bin_in`` and ``fine_in``, and its ``scan_in`` and ``scan_out`` bits to the partitions' chains, through port buffers and repeaters only. Their partition budgets had been set to the top port's own budget, which leaves nothing for the wire and buffers between the two pins. Run clean-signoff showed the effect in the hand-off budget tables: the front end reached 10.50 ns against 10.0 ns in ``shift``, and the scan ports 5.28 ns in and 6.07 ns out against 3.0 ns in ``func``.

``scripts/flat_timing.tcl`` now also writes, for each port group, the worst delay between a top pin and the partition pin over the four instances: for an input, the arrival at the first cell inside less the arrival at the top port on the same path, and for an output, the latest arrival at the top port less the latest arrival at the driver inside. Groups without a top pin at the other end get a dash. ``scripts/flat_timing.sh`` ran at ss with each partition's clock unmoved, once in ``func`` (``FLAT_OUT=build/flat_passthrough``) and once in ``shift`` (``build/flat_passthrough_shift``), on the netlists and sign-off parasitics of run clean-signoff (commit c2c168e), with the script of commit 4390ef6. Both passed (``flat_timing: PASS in 199 s`` for ``shift``).

.. code-block:: text

   group      direction  worst from the mean (ns)      delay between the pins (ns)  top pin       partition pin
   front_end  input      5.895  u_mpx3/bin_in[178]     0.363                        fe_bin0[120]  u_mpx0/bin_in[120]
   scan       input      5.280  u_mpx0/scan_in[2]      2.224                        scan_in[2]    u_mpx0/scan_in[2]
   scan       output     6.067  u_mpx2/scan_out[2]     2.727                        scan_out[10]  u_mpx2/scan_out[2]
   config_in  input      3.312  u_mpx0/shot_start      -
   reset      input      2.726  u_mpx3/rst_core_n      -
   config_out output     2.341  u_mpx0/cfg_ack         -
   event      output     4.937  u_mpx2/event_valid     -

(``func``; the ``shift`` run gave the same delays between the pins.) The rule, now in the specification's partition budgets: the partition's budget is the top port's budget in the mode, plus the worst delay between the pins at ss, plus at least 1 ns, rounded up to the half nanosecond.

.. list-table::
   :header-rows: 1

   * - Group
     - Mode
     - Top budget
     - Rule
     - Before
     - After
   * - front end in
     - ``func``
     - 5.4 ns
     - 5.4 + 0.363 + 1 = 6.76, 7.0 ns
     - 6.6 ns
     - 7.0 ns
   * - front end in
     - ``shift``
     - 10.0 ns
     - 11.36, 11.5 ns
     - 10.0 ns
     - 11.5 ns
   * - scan in
     - ``func``
     - 3.0 ns
     - 6.22, 6.5 ns
     - 3.0 ns
     - 6.5 ns
   * - scan out
     - ``func``
     - 3.0 ns
     - 6.73, 7.0 ns
     - 3.0 ns
     - 7.0 ns
   * - scan in
     - ``shift``
     - 10.0 ns
     - 13.22, 13.5 ns
     - 13.0 ns
     - 13.5 ns
   * - scan out
     - ``shift``
     - 10.0 ns
     - 13.73, 14.0 ns
     - 16.0 ns
     - 16.0 ns

Two of the groups that had been set from measurement did not meet the rule: the front end in ``func`` (6.6 ns kept 0.84 ns over the top's budget and the wire) and the scan inputs in ``shift`` (13.0 ns kept 0.78 ns). Both are raised. The scan outputs in ``shift`` keep 16.0 ns, 2.0 ns above the rule. No other budget changed.

The partition's constraints in the flow's own mode keep 6.6 ns for the front end and 3.0 ns for the scan ports, the budgets that the signed-off layout was closed with, so the rebuilt partition comes out as before. Sign-off judges the budgets in use. Timed in OpenSTA on the routed netlist and sign-off SPEF of run clean-signoff at ss in ``func`` (``SIGNOFF_MODE=func``, built tree), the worst setup slack of each group became:

.. list-table::
   :header-rows: 1

   * - Group
     - Before
     - After
   * - front end (``bin_in[*]`` to ``gen_group[6].u_group/bin_q[11]``)
     - +1.074 ns
     - +0.674 ns
   * - scan in (to ``u_regs/write_q`` SCD)
     - +4.834 ns
     - +1.334 ns
   * - scan out (``scan_out[3]``)
     - +5.723 ns
     - +1.723 ns

``signoff run signoff/mpx_macropixel.toml --only timing`` on the same databases with the new constraints passed (8 checks): setup +0.674 ns at ss in ``func``, now the front end in place of the reset recovery at +0.922 ns, hold +0.029 ns at ff, shift setup +20.72 ns. ``make handoff`` now fails when a group's flat timing figure exceeds its budget in either mode, or a pass-through group is under its rule, and ``make handoff-budgets-bad`` shows both failures on bad inputs. On this run's figures every group of both tables is covered: the smallest margins are 0.933 ns (scan out, ``func``) and 1.005 ns (front end, ``shift``).
