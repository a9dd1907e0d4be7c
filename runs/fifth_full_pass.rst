Fifth full pass: capacitance by corner, G7E3, G8 and G8E2
==========================================================

G8 is the first ``make -j3 signoff`` from a clean checkout: every stage of revision A, A's sign-off and
own checks, B's ECO, sign-off and own checks, and the hand-off views of both. Before it, the flow was
brought to time each corner on the capacitance that sign-off uses, which G7E3 tried on G7's route first.
G8E2 is a second round of the same ECO on G8's result.

Capacitance by corner
---------------------

Sign-off extracts the routed wires once with the kit's nominal rules and writes the slow corner's SPEF
with a capacitance unit of 1.12 pF and the fast corner's with 0.88 pF (its ``corners`` check notes
"max and min RC are its capacitance times 1.12 and 0.88"). The ECO read one nominal extraction at both
corners, and the stages before it estimated both corners with the platform's nominal layer values. The
flow therefore saw the slow corner about 0.7 ns better and the fast corner's hold better than sign-off
did, and left misses that it could not see:

.. list-table::
   :header-rows: 1

   * - Database
     - Timed by
     - Setup, slow (ns)
     - Hold (ns)
   * - G7's route
     - the ECO, nominal extraction at both corners (G7E1's first step)
     - -0.604
     - -0.069
   * - G7's route
     - the ECO, capacitance by corner (G7E3's first step)
     - -1.317
     - -0.044
   * - G7E1
     - the ECO, nominal extraction (G7E2's first step)
     - -0.177
     - +0.045
   * - G7E1
     - sign-off
     - -0.843
     - -0.142 fast
   * - G7E2
     - sign-off's SPEF with the flow's SDC, read in either order
     - -0.86
     - -0.17 fast

The last row rules out the other suspect, the register that ``at_mean_arrival`` picks as the port
reference: with sign-off's SPEF, reading the SDC before or after the parasitics picks different
registers near the mean and gives the same slacks.

Since commit ``dd1bf0d`` every stage scales capacitance by corner (``set_corner_rc`` in
``flow/corner_rc.tcl``, from the platform's layer and wire values), and the ECO, B's ECO, the views and
the own clock-target check extract once and scale capacitance per corner (``flow/extract_corners.tcl``
had scaled resistance too, by 1.11 and 0.89). The ECO also repairs setup to 50 ps now, since G7E2's repair
reached +0.062 ns on estimates of the changed nets and lost it in their reroute.

G7E3: the new ECO on G7's route
-------------------------------

G7E3 ran ``flow/eco.tcl`` of ``dd1bf0d`` on G7's detailed route, at 4 threads, then the finishing step
and ``signoff run --only`` every check but drc, power, ir and the RTL-level ones. Against G7E1, the old
ECO on the same route:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - G7E1
     - G7E3
   * - Setup, slow
     - -0.843 ns, 39 endpoints
     - -0.948 ns, 26 endpoints (output sequencer, ``stage_coder[4]`` to ``chunk_data[167]``)
   * - Hold
     - -0.142 ns fast, 25 endpoints (coef_data inputs)
     - -0.049 ns fast, 6 endpoints (``md_address[0]`` into MD's A_ADDR[0])
   * - Slew over 1.2 ns, slow
     - 310 pins
     - 123 pins, worst 1.519 ns
   * - Capacitance
     - 1 pin
     - 2 pins, IB1's A_DOUT[50] and [51] at 67.8 and 69.0 fF (limit 64 fF)
   * - Clock slew, typical
     - 1 pin at 173 ps
     - 1 pin at 174 ps (``stage_local[47]``)
   * - Antennas, routing, lvs
     - 0 nets; trunk nets open; not run
     - 0 nets; pass; pass

The coef_data input misses are gone, and most slew misses with them. The worst setup path shows why the
rest stays: the output sequencer's ``stage_coder[4]`` is launched in column C's channel and captured in
coder 0's region, through buffers that each drive 330 to 490 fF of wire round the SRAM walls. The ECO's
repair reached -0.101 ns on placement estimates of the changed nets and could not shorten the routes.

G8: make signoff from a clean checkout
--------------------------------------

G8 is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``dd1bf0d`` with an empty build
folder, 8 flow threads and B's ECO at 4. Revision A's stages ran from 23:18 to 02:13 (2 h 55 min), and A's
sign-off and B's ECO then started side by side. The views stage stopped at once: ``set_corner_rc`` set
wire values for the slow and fast corners in a session that defines only the view's corner ("slow is not
the name of a scene", STA-0107). Make let A's sign-off and B's ECO run on and started nothing new. The
views script was mended in ``e9bf00d`` (the session's corner list is the view's corner alone), copied
into the clone, and ``make -j3 signoff-b handoff`` then ran B's finishing step, B's sign-off and own
checks, and both revisions' views. No other stage input changed, and the stamps of A's stages and of B's
ECO matched, so nothing before them ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - G8 (capacitance by corner)
     - G7, for comparison
   * - Synthesis
     - 67,550 cells, 1.13 mm2
     - the same
   * - Placement
     - setup +0.142 ns on estimates
     - +0.139 ns
   * - Clock tree
     - setup +0.201 ns, hold +0.030 ns, 465 hold buffers; shift hold -0.006 to +0.015 ns
     - +0.188 ns, +0.027 ns, 543
   * - Repair on global-route wires
     - setup -5.167 ns at the first route, -0.981 ns after repair (selection loop), hold +0.032 ns
     - -2.894 ns, +0.050 ns, +0.030 ns
   * - Detailed route
     - 5.50 m of wire, 0 violations, 47 min
     -
   * - ECO
     - extracted -0.885 ns and hold -0.054 ns; +0.074 ns on estimates after repair; 124 hold buffers,
       1,005 nets routed again, two antenna rounds (170 nets, then 3)
     - G7E1: -0.604 ns, -0.069 ns seen on nominal wires

Sign-off of revision A on G8 (``build/lanarkite_ra/signoff_a.log``), against G7E2 and G7E1:

.. list-table::
   :header-rows: 1

   * - Check
     - G8
     - G7E2 (G7E1 where marked)
   * - Setup, func, slow
     - -0.405 ns, 4 endpoints (``budget[1]`` to ``u_selector.winner[0]``)
     - -0.863 ns, 22 endpoints
   * - Hold, both modes, every corner
     - pass
     - -0.172 ns fast, 36 endpoints
   * - Slew over 1.2 ns
     - 87 pins at slow (worst ``_093523_/A`` 1.641 ns), 1 at typical, 1 at fast
     - 338 at slow (worst 3.352 ns)
   * - Capacitance
     - pass
     - 2 pins
   * - Clock slew at clock pins
     - pass
     - 1 pin at 173 ps
   * - rtl, equiv, crossings, routing, lvs, antenna, parasitics, grid, power, ir, gatesim, bench,
       coverage, mutants
     - pass
     - pass (bench, coverage, mutants, gatesim, power, ir on G7E1)
   * - drc
     - pass (the kit's deck on the final GDS, no marker)
     - G7E1: 1 M2.b and 10 minimum-area markers

A's own checks ran after the command (runs/g8_own_checks.txt): scan shift through all eight chains, the
four-state reset check and the kit's deck at the facing coder SRAM edges pass. The clock targets pass but
one: clk reaches its sinks from 1.716 to 2.318 ns at the slow corner, 0.602 ns of skew against 0.60 ns
(0.752 to 1.009 ns at the fast corner; ring_clk 0.059 and 0.079 ns). G7E2 had 0.548 ns on nominal
capacitance.

The failures that the command also lists under ``pending/`` are the rows of the old pending file that no
longer fail (hold, capacitance, clock slew); signoff/pending is written again from G8.

What remains in A has one cause. The four setup endpoints are the selection loop: the budget compare in
``u_selector`` (a 4 ns carry chain of a21oi and o21ai gates) ends in ``place20436``, a buf_16 whose net of
730 fF runs from column C's channel to a nand4 in coder 1's region and arrives with 1.64 ns of slew,
which is also the worst slew pin. Most of the 87 slew misses are such long routed nets behind drivers
that are already the largest buffer. On the extracted wires repair_design can only resize a routed net's
driver (G8's ECO: 144 nets repaired with 12 buffers), and the nets that the ECO itself changes are
estimated from placement, so their detours round the SRAM walls are found only at sign-off.

G8E2: a second ECO round
------------------------

G8E2 ran ``flow/eco.tcl`` of ``dd1bf0d`` again on G8's ECO result (``ECO_INPUT``), at 6 threads. On the
extracted wires it saw exactly sign-off's figures (setup -0.405 ns, hold +0.029 ns) and reached
+0.148 ns on estimates after repair, with 263 nets routed again and no antenna round needed. The
finishing step's report then showed setup at -1.532 ns on nominal wires, against -0.102 ns for G8, so
its sign-off was stopped. The new worst path runs through ``fanout47997``, a buf_1 that the electrical
repair placed on a net of 320 fF with 2.05 ns of slew. The round found 9 fanout violations, where G8's
first round found none: the antenna rounds at the end of G8's ECO had put diodes on nets that already
had several loads, and the flow counts a diode as a load, which sign-off does not ("antenna diodes count
as capacitance, and not as fanout"). The same fault made ``fanout46156`` in G7E2 and ``fanout48004`` in
B's ECO on G8. The next ECO round should leave antenna diodes out of the fanout count, for example by
disconnecting them around repair_design, and then rebuffer the long routed nets from their estimates.

B8: revision B on G8
--------------------

B's ECO (``flow/eco_b.tcl`` of ``dd1bf0d``) ran within G8's make from 02:13 to 03:23 at 4 threads, on
A's final database and its extraction with capacitance by corner. It saw A at -0.405 ns and 868 pins over
B's limits, resized 209 cells and added 103 buffers for slew, 20 hold buffers and, after the reroute of
433 nets, one antenna round (12 nets). It changed 234 of A's 95,200 instances (0.25%, limit 4%) and moved
none of A's cells. Its repair ended at +0.169 ns on estimates of the changed nets.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - B8
     - B7 (on G7E2)
   * - Setup, func, slow
     - -0.680 ns, 7 endpoints (``u_selector.winner[0]`` to ``qualifies[13]``)
     - -0.764 ns, 10 endpoints
   * - Hold with 60 ps of uncertainty
     - met at every corner, both modes
     - -0.031 ns fast, 2 endpoints
   * - Slew over 0.9 ns
     - 454 pins at slow (worst 1.719 ns), 15 at typical, 4 at fast
     - 696 at slow
   * - Capacitance, clock slew
     - pass
     - 1 pin; 1 clock pin at 174 ps
   * - drc, lvs
     - drc pass (no marker), lvs pass
     - not run
   * - Own checks
     - ECO share 0.25%, hold cells 0.73%, scan shift pass; clk 1.720 to 2.330 ns slow, skew 0.609 ns
       (miss), 0.259 ns fast
     - ECO share 0.41%, hold cells 0.85%, clock targets met

B's worst setup path runs through ``fanout48004``, a buf_1 that B's electrical repair put on a net of
204 fF, where A had none. B's repair found 9 fanout violations that sign-off does not see: the flow counts
A's antenna diodes as loads (see G8E2). The slew misses are A's long routed nets against the tighter
limit, behind drivers that B may resize but not move or rebuffer along their routes. B keeps A's tree,
and its clk skew at the slow corner (0.609 ns) is A's 0.602 ns with B's added loads. Apart from the rows
of the previous pending list that no longer fail (clocks, goals), the command also failed ``record``: B's
run in G8 did not write its figures to runs/signoff.csv, since the Makefile passed ``--record`` to A's run
only. B's figures were written afterwards by ``signoff run signoff/lanarkite_ra_b.toml --record`` with
the checks that measure them (slack, goals, size, bench, placement, routing, power, exceptions,
constrained, sdc, parasitics) on B8's database, and ``make signoff`` now passes the flags to both runs.
