mpx-flow-checks: the flow's own checks on the real netlist
===========================================================

The partition stages read the SDC with a failure on any warning, run
``check_setup`` at the floorplan and after global placement, check macros after
both, and check every supply pin and ``check_power_grid`` after the grid and
every later stage. Their first runs on the partition stopped twice.

Supply check after global placement
-----------------------------------

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance gen_group\[0\].u_group/gen_spad\[0\].u_deadtime/pass\[1\]$_DFF_PN0_/VPWR at location (38.891um, 461.377um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   Error: global_place.tcl, 21 supply net VDD failed check_power_grid: PSM-0069

Before legalization the cells stand between rows, off the met1 rails, so the full
``check_power_grid`` cannot pass there. The grid stage, global placement and repair
now check the grid with ``-floorplanning`` and every cell's supply pins by odb;
detailed placement runs the full check. An earlier run also showed that the
buffers which timing-driven placement adds have no supply until ``global_connect``
(5,068 open supply pins), so each stage that adds cells connects them.

Committed constraints in flow mode
----------------------------------

``constraints/mpx_macropixel.sdc`` leaves ``scan_en`` and ``test_mode`` free in flow
mode, as intended, but gives them no input delay:

.. code-block:: text

   check: SDC constraints/mpx_macropixel.sdc read with no warning
   Warning: There are 2 input ports missing set_input_delay.
     scan_en
     test_mode
   Error: floorplan.tcl, 5 check_setup found unconstrained logic

With the scan enables on ``scan_en``, the 2,200 scan-enable pins are then
unconstrained endpoints too (1,968 on the first netlist). The flow stops at the
floorplan on the committed file, and ``make ci-flow`` fails until the SDC gives
both ports a delay in flow mode. The runs below used the committed file plus
these two lines:

.. code-block:: tcl

   set_input_delay -clock clk_core -max 3.0 [get_ports {scan_en test_mode}]
   set_input_delay -clock clk_core -min -0.35 [get_ports {scan_en test_mode}]

Grid offset
-----------

.. code-block:: text

   [ERROR PDN-0191] Offset of 28.9320 um does not fit the manufacturing grid of 0.0050 um.

The strap offset and pitch come from the core width, so they are rounded to
0.01 um.
