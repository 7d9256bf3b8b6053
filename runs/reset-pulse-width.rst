reset-pulse-width: minimum low time of the reset ports
======================================================

The Interface allowed a reset pulse of any width, and the project's own checks showed that a pulse at the edge of a flip-flop's minimum width can be taken by one capture and missed by another (design review B3). This reading sets the minimum low time that every reset load takes, so that the documents can forbid a shorter pulse.

It was read on the routed databases of run clean-1.3 (commit 61d6c40), with sign-off's extraction of each corner. An OpenSTA session outside the flow loaded the top's layout with the partition's ss, tt and ff Liberty views, the constraints' 5% early and late derates and a ``buf_4`` driver on every input. It found every register pin that ``rst_core_n`` (with ``test_mode`` low and high) and ``ahb_hresetn`` reach, with the latest falling and earliest rising arrival of each and the pin's transitions. A second session did the same on the partition's layout from its ``rst_core_n`` pin. At each set or reset pin, the need at the port is the low-pulse ``min_pulse_width`` table of the cell, read at the larger of the pin's transitions, plus the falling arrival less the rising one where that is positive. The worst bus reset path, as the session reported it at ss:

.. code-block:: text

   Startpoint: ahb_hresetn (input port clocked by v)
   Endpoint: u_bridge.u_fabric.req$_DFFE_PN0P_ (rising edge-triggered flip-flop)
   Path Type: max
       Slew    Delay     Time   Description
      0.040    0.014    0.014 v ahb_hresetn (in)
      0.103    1.158    1.172 v hold6517/X (sky130_fd_sc_hd__dlygate4sd3_1)
      0.172    1.287    2.459 v hold5866/X (sky130_fd_sc_hd__dlygate4sd3_1)
      0.151    0.350    2.809 v input46/X (sky130_fd_sc_hd__buf_12)
      0.175    0.432    3.241 v place5501/X (sky130_fd_sc_hd__buf_6)
      0.196    0.047    3.288 v u_bridge.u_fabric.req$_DFFE_PN0P_/RESET_B (sky130_fd_sc_hd__sdfrbp_2)
   Path Type: min
      0.341    0.044    2.934 ^ u_bridge.u_fabric.req$_DFFE_PN0P_/RESET_B (sky130_fd_sc_hd__sdfrbp_2)

The two hold delay cells on the bus reset's input take 0.35 ns off a low pulse under the derates, because they pass a falling edge more slowly than a rising one.

.. list-table:: Need at the port (ns)
   :header-rows: 1

   * - Port and mode
     - ss
     - tt
     - ff
   * - ``rst_core_n``, ``test_mode`` low
     - 0.91
     - 0.46
     - 0.34
   * - ``rst_core_n``, ``test_mode`` high, top registers
     - 1.28
     - 0.58
     - 0.46
   * - ``rst_core_n``, ``test_mode`` high, partition registers
     - 1.09
     - 0.52
     - 0.43
   * - ``ahb_hresetn``
     - 1.39
     - 0.61
     - 0.43

The partition rows count the top's narrowing on the way to the partition pin, at most 0.04 ns at ss and 0.03 ns at tt and ff, with the partition tree's own, which widens the pulse at ss and tt. The partition session gave its pin 0.36 ns rising and 0.20 ns falling transitions at ss, as the top delivers them, and 0.25 and 0.15 ns at tt and 0.20 and 0.12 ns at ff, which are above what the top delivers there (0.22 and 0.16 ns at ff at most). The documents state 1.5 ns for both ports.

The Liberty tables rise linearly from 0.34 to 0.68 ns at a 0.01 ns transition to 4.17 ns at 2.5 ns, so the reading depends on how steeply they climb between those points. As a cross-check, ngspice 45 simulated the two worst function-mode paths at ss (the kit's ss models, 1.60 V, 100 C) with the cells' transistor netlists, a ``buf_4`` driver and lumped net capacitances from the extraction, without wire resistance or derates. Each ends in the flip-flop, loaded with the opposite value, and a pulse was counted as taken when the flip-flop held the reset value after it:

.. list-table:: Transistor-level check at ss
   :header-rows: 1

   * - Pulse at the port (ns)
     - ``ahb_hresetn`` to ``u_bridge.u_fabric.req``
     - ``rst_core_n`` to the synchronizer stage
   * - 0.4
     - never reaches the pin
     - reaches the pin at 1.58 V, missed
   * - 0.5
     - 0.17 ns at the pin, down to 0.63 V, missed
     - 0.46 ns at the pin, taken
   * - 0.6
     - 0.57 ns at the pin, taken
     - 0.61 ns at the pin, taken
   * - 1.0
     - 0.91 ns at the pin, taken
     - 1.03 ns at the pin, taken
   * - 1.5
     - 1.45 ns at the pin, taken
     - 1.53 ns at the pin, taken

So the flip-flops take a pulse of 0.6 ns on the bus reset path and 0.5 ns on the core reset path, well inside the 1.39 and 0.91 ns that the tables give. The delay cells swallow a bus reset pulse of 0.5 ns or less.

Not done: the test-mode paths and the partition's tree were not simulated at transistor level, no corner but ss was simulated, and no check in the flow repeats either reading. The decks and the sessions were not kept in the repository.
