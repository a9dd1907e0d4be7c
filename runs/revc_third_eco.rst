Revision C with a register on the stall request's withdrawal: runs C8 and C9
===========================================================================

All figures in this record are at the slow corner for setup and the fast corner for hold, from the flow's
own extraction timed with B's constraints (``func_b.sdc``), unless a line names the sign-off command.

The patch of C8
---------------

``eco/rtl_c.patch`` of ``2a06ab6`` adds the register ``all_dropped_held`` between the coder's finding that
every half it holds words of is dropped and the write queue's stall request (doc/spec.rst, "Early drop in
revision C"). The stall request's cone, which spanned the coder from the MagSgn counts and ``total_length``
to the write queue in one cycle (runs/revc_second_eco.rst), now ends at that register, and the request
falls one edge after the drop that ends it. A start clears the register at once. Synthesized with A's
script, the register-matched compare against A gives 53 rewired pins, 27 new registers (the 24 of C7 and
one ``all_dropped_held`` in each coder) and 751 cone cells.

C8: the places of the new cells
-------------------------------

C8 ran ``make gds-c`` on B22's final database with ``flow/eco_c.tcl`` of ``4cc9754``. Its first start was
stopped after placement, since each coder's backlog flops still stood 400 to 900 um from their counters
and 27 leaf buffers went on parents up to 1,145 um away. The cause was the tie cells: a new flop's
``RESET_B`` tie stood at the origin until it was placed beside its flop, after the places had settled, so
each flop, and its cone with it, was pulled towards the die's lower left corner. The ties' nets, the ports
(``rst_n``, ``test_mode``) and the clk reset synchroniser now take no part in the places. With that, each
coder's backlog cone stands beside its MagSgn counts (coder 2's backlog flops at about 1,559 um, 460 um,
beside its counts at 1,666 um, 420 um), and 8 leaf buffers were added beside the new flops where the
nearest leaf with room was over 80 um away.

.. list-table::
   :header-rows: 1

   * - Step of C8
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - round 1, after electrical repair (estimates)
     - -1.102
     - +0.030
     - 812 cells added, 161 removed (0.98% of B's 99,313 instances)
   * - round 1, after sizing and buffering (estimates)
     - +0.013
     - +0.030
     - no chain of new rebuffer cells
   * - round 1, first route
     - -1.809 (TNS -8.16)
     - +0.022
     - coder 2's ``all_dropped_held`` behind two unbuffered nets of 0.25 and 0.19 pF between the counter
       stage and ``total_length``; C7 read -1.551, TNS -66.96
   * - round 2, routed
     - -1.036 (TNS -3.58)
     - +0.030
     - coder 0's ``backlog[6]``, 20 cells of logic from ``magsgn_valid`` with no long wire
   * - round 3, final database
     - -0.271 (TNS -0.53)
     - +0.017
     - coder 0's ``backlog[6]`` and ``[5]`` (-0.27, -0.23 ns), 18 cells of logic

The flow's finish report reads -0.271 ns on C8's final database, but it times every corner on the nominal
extraction. The rounds time the slow corner on capacitance scaled by 1.12, as sign-off does, and sign-off
read -0.799 ns on the same path (below).

C8's sign-off
-------------

``signoff run signoff/lanarkite_ra_c.toml -j 6`` on C8 (runs/c8_signoff.txt): SIGNOFF FAIL, on setup alone.
Setup at the slow corner reads -0.799 ns on coder 0's ``backlog[6]`` from ``magsgn_valid``, with 6 of
25,093 endpoints missing by 2.59 ns in all. Hold reads +0.030 ns. The frozen check passes with the 8 added
leaf buffers and the new flops under except, and so do equivalence, the bench (16 of 16), gate-level
simulation, mutants, DRC, antennas, IR drop and power (120.41 mW). Five checks fail only because a pending
row of C1 no longer has anything under it: the open net of C1 (routing, LVS, parasitics), the clock slew
of C1's ``backlog[4]`` (207.5 ps; the new flops now stand beside a leaf buffer at their logic) and
``rst_n``'s port buffer.

On C8 the rounds could not size the patch's cells: legalization sent 30 and 21 resizes back in rounds 2
and 3, because B's script held every cell of its input in place, the patch's cells too. Its worst paths
were logic: the backlog's next state passed two sums in a row, the second after the clamp at 0.

C9: the backlog in one sum, and the patch's cells free to move
--------------------------------------------------------------

``eco/rtl_c.patch`` of ``5a3cfb4`` computes the backlog's next state as one three-input sum, with the clamp
at 0 as a select between that sum and the narrow step less the credit (``make backlog-miter`` proves the
two forms equal). The compare gives 53 rewired pins, 27 new registers and 741 cone cells; synthesis has
71,796 cells. ``flow/eco_b.tcl`` of the same commit, with ``ECO_B_BASE_FROZEN`` in C's rounds, holds only
B's cells in place, so that the patch's cells may move when resized. C9 ran ``make gds-c`` in a folder of
its own, at 8 threads, with B22's final database as its base (``make -o build/lanarkite_ra_b/final.gds``,
since the change to ``flow/eco_b.tcl`` changes B's stamp; the new branch is unset in B's rounds, and B was
not rebuilt with it here). The folder then took the place of C8's as ``build/lanarkite_ra_c``.

.. list-table::
   :header-rows: 1

   * - Step of C9
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - round 1, after electrical repair (estimates)
     - -0.877
     - +0.030
     - 7 leaf buffers; 802 cells added, 161 removed (0.97%)
   * - round 1, after sizing (estimates)
     - +0.002
     - +0.030
     - no buffering needed
   * - round 1, first route
     - -2.721 (TNS -11.52)
     - -0.095
     - ``all_dropped_held`` of coders 0 and 2 behind four nets of 0.16 to 0.27 pF
   * - round 2, routed
     - -1.285 (TNS -2.08)
     - +0.030
     - 33 resizes kept and 15 of B's sent back (C8: 9 kept, 30 sent back)
   * - round 3, final database
     - -0.773 (TNS -1.76)
     - +0.027
     - 4 endpoints: ``all_dropped_held`` of coders 0 and 2 (-0.77, -0.68 ns), ``drop_flag[1]`` of coders 2
       and 0 (-0.28, -0.03 ns)

No backlog register misses any more. The worst path (runs/c9_timing.txt) runs from coder 0's
``magsgn_valid`` through 18 cells to its ``all_dropped_held``, and six of its nets are 0.11 to 0.26 pF. Its
cells go back and forth between the MagSgn counts (y about 1,350 um) and ``total_length``,
``over_length`` and the block start's registers (y about 1,000 um), five times in all: the settle puts
each cell at the mean of its connections, so a chain whose side inputs come from the two places in turn
zigzags between them. Placed by wire length alone, a cone with sources 480 um apart crosses the gap once
for each such cell, where timing needs it crossed once. In the picture the patch's cells are red, the new
flops green, the path ends yellow; the band of scattered red cells between coders 0 and 1 is coder 0's
withdrawal cone.

.. image:: c9_cells.png

C9's sign-off (runs/c9_signoff.txt) reads -0.773 ns on the same path, as the flow's extraction did, with 4
of 25,093 endpoints missing by 1.764 ns in all. It also finds 7 pins over the 0.9 ns data slew limit (worst
0.963 ns) on two short nets of coder 2's patch, driven by an ``o21ai_1`` and its neighbour, which C9's third
round judged on estimates; C8 had none. Hold reads +0.027 ns and power
120.47 mW; frozen, equivalence, the bench (16 of 16), gate-level simulation, mutants, DRC, antennas and IR
drop pass, and the five checks that failed in C8 on stale pending rows fail on them again, since this run
read the pending list before those rows were removed. C's own checks pass on C9 (runs/c9_own_checks.txt):
ECO 1.20% of B's instances (1,028 added, 161 removed, 5 resized), hold cells 0.68% of cell area, clk
insertion 2.244 ns with skew 0.536 ns at the slow corner (C1: 0.400 ns; the added leaves are the earliest
sinks), scan shift and four-state reset.

Placement estimates on C9's second-round database put every C endpoint above +0.09 ns, where its
extraction reads -1.285 ns: the round's repair sees estimates on the nets it touches, and the routed
zigzag is longer than those estimates. Each round therefore ends near 0 on estimates and 0.5 to 1 ns short
after its route.

A trial of the weighting (not committed)
----------------------------------------

A copy of ``flow/eco_c.tcl`` that counts each net between two new cells four times in the settle, run on
C9's patch up to the repair on estimates and stopped there, read -0.318 ns after electrical repair where
C9 read -0.877 ns, and +0.011 ns after sizing. It was not routed, so it decides nothing on its own. In it,
each of coder 0's nine new flops got a leaf buffer of its own, seven of them at one spot, where C9's script
put six of its backlog flops on one added leaf; why an added leaf was not taken again there is not yet known.

What this decides
-----------------

- The register on the withdrawal and the backlog in one sum are kept: no backlog register misses, and the
  withdrawal's cone no longer reaches the queue.
- The leaf buffers beside the new flops pass sign-off's frozen and clock checks (C8), and so does the
  ECO's route: C1's open net, clock pin and port buffer do not come back.
- What misses is the places of the withdrawal cone. The next run weights the nets between new cells
  above those to B's registers in the settle, so that each cone gathers and crosses from one group of
  its sources to the other once; the places are then judged on the first route before any round runs.
- The rounds' repair reads estimates on the nets it touches, and the routed result is 0.5 to 1 ns worse
  on these paths. A guard band on C's endpoints in the rounds, or repair on the routed parasitics, is the
  other lever.

Not run here: C's views, and ``make signoff`` with all three revisions. C9's sign-off is in
runs/c9_signoff.txt.
