B1: revision B's ECO on G6E
===========================

Revision B takes the hold uncertainty from 40 to 60 ps at both corners and the data transition limit from
1.2 to 0.9 ns, with the clock nets at 0.6 ns as before. Run B1 applies ``flow/eco_b.tcl`` to a copy of
run G6E's final database (``7_final.odb`` with its fill, RTL ``c0b92cd``) at 4 threads, with B's SDC
(``constraints/implementation_b.sdc`` in the flow, ``func_b.sdc`` and ``shift_b.sdc`` at sign-off).

The script extracts A's wires once and scales the result to the slow (+11% RC) and fast (-11% RC)
corners, so that every repair sees both corners on routed wires. With B's SDC, G6E read:

.. code-block:: text

   A, extracted: worst setup slack -0.903 ns, hold -0.010 ns; 1281 pins over the slew, capacitance or fanout limits

The 1,281 pins are mostly data pins between 0.9 and 1.2 ns that A's limit allowed. The hold figure hardly
moves with the extra 20 ps, because G6E's ECO had repaired hold with a 30 ps margin on top of A's 40 ps.

Starts that stopped before the route
------------------------------------

Seven starts were needed before the repairs ran through to the route. Each stop, and the change that
followed it:

.. list-table::
   :header-rows: 1

   * - Stop
     - Tool's line
     - Change
   * - reading the violation counts
     - ``Signal 11 received ... sta::CheckFanouts::check``
     - counts taken from ``report_check_types`` into a report per step, not from
       ``sta::max_fanout_violation_count``
   * - hold repair, with flops and macros ``dont_touch``
     - ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_input_buffer.capture_data\[14\]$_DFF_P_/Q'``
     - no ``dont_touch`` on cells: the masters of flops, clock gates, macros and tree buffers are restored
       after each step instead
   * - repair_design after the hold repair (three starts)
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18800/X' and net 'net18800'
       ... found route to 1 pins, expected 5``
     - repair_design runs before the hold repair. Neither starting the incremental global route after the
       repairs, nor placement estimates as the parasitics source, changed the stop, and
       ``estimate_parasitics -placement`` ahead of the SPEF gave ``[ERROR EST-0104] inconsistent parasitics
       state`` in the hold repair. With the same SPEF, repair_design alone ran through (515 slew
       violations, 304 cells resized, 150 buffers)
   * - marking the touched nets for the incremental route
     - ``[ERROR ODB-0372] Attempt to disconnect iterm ...macro_read_data0\[53\]$_DFFE_PP_/CLK of dont_touch
       net clknet_5_19__leaf_gen_coder\[0\].u_coder.segment_clk``
     - a kept cell's nets count as touched only where a pin changed net, so a flop with a hold buffer at its
       data pin keeps its clock wire. flow/eco.tcl rerouted every net of such a flop
   * - end of the first detailed route, 24 nets open
     - ``Error: net23668 1 pin not visited #guides = 118`` and ``[ERROR DRT-0206] checkConnectivity error.``
     - a cell sent back to its old master and place also gets its old orientation back. Legalization had
       flipped 58 of them (``place23668 R0 -> MX``), which moved their pins off wires that were kept

Repairs
-------

The repairs of the start that was routed, in their order, with the worst slack on A's extraction and
placement estimates for the changed nets:

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Setup (ns)
     - Hold (ns)
     - Pins over limits
   * - A (G6E), B's SDC
     -
     - -0.903
     - -0.010
     - 1,281
   * - repair_design, 10% margin
     - 515 slew and 26 fanout violations; 304 cells resized, 150 buffers; 36 resized frozen cells restored,
       153 resized cells that no longer fitted sent back
     - -0.604
     - -0.227
     - 199
   * - hold repair, 30 ps margin
     - 49 endpoints, 5 hold buffers; 4 cells sent back
     - -0.604
     - +0.030
     - 199
   * - setup repair, sizing and buffering
     - 87 endpoints; 39 resized, 15 buffers, 45 pin swaps; 20 cells sent back
     - -0.029
     - +0.030
     - 194

The ECO changed 330 of A's 95,791 instances (0.34%, allowance 4%): 210 cells added and 120 resized, none
removed. 765 nets were touched and 553 wires removed for the incremental route.

Electrical repair comes ahead of the hold repair here, against the order planned for B (hold, then slew
and capacitance on the result), because of the RSZ-0074 stop above. The 5 hold buffers are therefore not
checked by a later repair_design, and the 199 pins left over the limits include any that they drive.
