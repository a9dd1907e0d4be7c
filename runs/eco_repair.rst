E12: resizing and rebuffering on the routed wires
===================================================

Run E12 (ECO on G12, branch eco ``338d822``) applies ``flow/eco.tcl`` to a copy of run G12's routed
database (main ``93122df``, ``6_route.odb``) at 4 threads. The stamps of every stage up to the route matched
G12's, so only the ECO ran. G12's RTL misses setup in u_selector's prepare paths by about 4 ns on the
extracted wires, and that miss is being fixed in the RTL, so the run is judged on slew, capacitance,
fanout, hold and setup elsewhere.

Fanout and antenna diodes
-------------------------

The timer counts every input pin as one load, antenna diodes too, while sign-off counts diodes as
capacitance only. Earlier ECOs therefore split nets that sign-off found within the limit (fanout46156 in
G7E2). Since ``56458cf`` both ECO scripts read a run-time copy of the cell Liberty in which the diode's pin
has a fanout load of 0, and the clock fanout split leaves diodes out as well. G12's route has no net where
the diodes decide, so E12 shows the counts agreeing rather than the difference:

.. code-block:: text

   routed, extracted: fanout over 8 on 0 nets counting antenna diodes, 0 without them; the timer reports 0 pins
   routed, stock Liberty: 0 pins over the fanout limit, antenna diodes counted

Sign-off reads 0 pins over at every corner and mode on both databases (worst ``_058302_/Y`` at 8).

Routed nets over the slew limit
-------------------------------

On G12's route, sign-off finds 123 pins over the 1.2 ns slew limit at the slow corner and one SRAM output
over its capacitance limit (``u_rate_predictor.u_md.u_macro/A_DOUT[15]``, 73.5 fF against 64). These are
long routed nets. repair_design resizes their drivers, and the resize turns the net's extracted values
into placement estimates, on which the detours round the SRAM walls no longer show, so the net stays over.

Commit ``179041e`` sizes the drivers up in the database first. A resize made with ``swapMaster`` keeps the
net's extracted parasitics (seen on a small routed test block: 0.56 ns fell to 0.30 ns with the wire
unchanged at 24 fF), so each round is judged on the routed wires. A net still over at its driver's largest
size, or behind a macro, gets its driver's old size back and is buffered along its own route. A net too
short for a buffer on its route gets one beside its driver. In revision B the registers, clock gates and
tree cells keep their size, and a resized driver that no longer fits in place is sent back and its net
rebuffered.

.. code-block:: text

   routed, extracted: worst setup slack -4.099 ns, hold -0.034 ns
   resize: 40 drivers sized up in 2 rounds on the routed wires; 13 nets still over, 0 of their drivers given back their size
   rebuffer: u_registers.coded_step, 1907 um of route, 0.408 pF of wire, 2 loads: 3 buffers
   rebuffer: u_rate_predictor.u_md.macro_read_data\[15\], 268 um of route, 0.070 pF of wire, 2 loads: 1 buffers
   rebuffer: test_mode passed by, driven from a port or not routed
   rebuffer: 15 buffers on 12 of 13 routed nets
   after repair, estimates on the changed nets: worst setup slack -3.768 ns, hold 0.050 ns

The 123 pins fell to 25 after the resize rounds and to 2 after the later repairs, on estimates for the
changed nets. The setup repair resized 774 cells and swapped pins on 375, and the hold repair added 100
buffers. The incremental route left 212 nets over the antenna ratio, and the antenna rounds followed.

Results
-------

Sign-off ran its slack and electrical checks (``--only electrical,slack``) on G12's route and on the ECO's
routed database from before its antenna rounds (``6_eco_1.odb``), since the last antenna round had not
ended when the record was written. The flow's figures are those of its reports in the ECO: extracted
wires before the repair, and estimates on the changed nets after it.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, hold at fast)
     - Flow, before
     - Sign-off, G12 route
     - Flow, after repair
     - Sign-off, E12
   * - Pins over the slew limit
     - 123
     - 123 (2 at typical)
     - 2
     - 13 (0 at typical)
   * - Pins over the capacitance limit
     - 1
     - 1 (73.5 fF against 64)
     - 0
     - 0
   * - Pins over the fanout limit
     - 0
     - 0
     - 0
     - 0
   * - Setup (func)
     - -4.099 ns
     - -4.099 ns, 2,737 endpoints, TNS -2,722 ns
     - -3.768 ns
     - -4.247 ns, 2,564 endpoints, TNS -2,212 ns
   * - Hold (func)
     - -0.034 ns
     - -0.034 ns, 7 endpoints
     - +0.050 ns
     - +0.005 ns, met

The flow's figures before the repair equal sign-off's, fanout included. The worst setup path is the
prepare path in u_selector (``u_selector.first_of_tile`` to ``u_selector.prepared_limit[36]``), which no
ECO can close. It reads 0.15 ns worse after the route of the changed nets. The 13 slew pins left at sign-off
are led by ``_074219_/A1`` and ``_074218_/A`` at 1.28 ns, on the net of the ``test_mode`` port. It is driven
from the port, so the rebuffering passed it by, and the flow's report still had it at 1.29 ns after the
repair.

Not run or not checked
----------------------

- Revision B's ECO (``make eco-b``) did not run, because it starts from A's finished GDS, which came too
  late for this record. The resize step in ``flow/eco_b.tcl``, with frozen drivers and sent-back cells, has
  run only on a small routed test block, not on B's database. Register sizes in B are kept as before:
  flops and clock gates are frozen and their masters are dont_use during the repairs, because each larger
  flop has a larger clock pin.
- Sign-off judged ``6_eco_1.odb``. The antenna rounds (212 nets, then 21, then 1) add diodes only, and their
  effect on slew and slack is not checked. Routing, antenna, drc, lvs and the other checks were not run.
- The fanout figures agree, but G12 has no net where the diodes decide, so the diode-free Liberty did not
  change a repair in this run.
- A routed net driven from a port (``test_mode``) is not rebuffered. The other 11 slew pins at sign-off and
  the setup misses outside u_selector were not followed up.
