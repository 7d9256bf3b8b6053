mpx-flow-cases: each flow check on a bad input
===============================================

``make flow-cases`` runs each input of ``tests/cases/`` through the check that must
stop it, with the partition's synthesized netlist and grid database. Each case
stopped the flow with its own message:

.. code-block:: text

   case unmatched_object: stopped as expected: Error: floorplan.tcl, 4 SDC tests/cases/unmatched_object.sdc gave 2 warnings, such as: [WARNING STA-0366] port 'scan_enable' not found.
   case unconstrained_endpoint: stopped as expected: Error: floorplan.tcl, 5 check_setup found unconstrained logic
   case macro_outside_core: stopped as expected: Error: macro_outside_core.tcl, 14 1 illegal macro placements
   case unconnected_supply: stopped as expected: Error: unconnected_supply.tcl, 14 4 supply pins are unconnected
   4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Check
   * - ``unmatched_object.sdc``
     - a false path from ``scan_enable``, which the partition calls ``scan_en``
     - any warning while the SDC is read
   * - ``unconstrained_endpoint.sdc``
     - outputs without a delay
     - ``check_setup``
   * - ``macro_outside_core.tcl``
     - an SRAM placed across the west die edge
     - macros inside the core, on the grid, apart
   * - ``unconnected_supply.tcl``
     - a buffer added without ``global_connect``
     - every supply pin on its net, and ``check_power_grid``

The macro check has no macro to judge in the partition itself, which holds none.
The first run of the macro case crashed (segmentation fault) because the case
read the SRAM's LEF before the database, so without a technology. It now reads
the database first.
