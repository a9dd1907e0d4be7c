Ninth pass: B's slew at its cause, and one clean run of both revisions
======================================================================

B's slew margins
----------------

B15 (two ECO rounds) and B16 (a third round) left 2 pins and 1 pin just over B's 0.9 ns data slew limit
(runs/eighth_full_pass.rst). Before changing B's ECO, the databases of A (G15) and of B's three rounds
(B15's first two, B16's third) were read with ``scripts/slew_drift/run.sh``: every round's input and
output, each with the flow's extraction of it (``flow/extract_corners.tcl``, which gives sign-off's slews
on these databases to the picosecond). The script finds the nets that a round changed (a pin added,
removed, resized or moved) and times them twice in one session, once on the extraction of the round's
routed output and once on placement estimates, as the round judged them.

The pins over the limit were on nets that no round had changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``next_mb[0]`` is driven by the register ``next_mb[0]$_DFFE_PP_`` (sg13g2_sdfrbpq_2, which B keeps at its
size) and runs about 400 um to the buffer ``place28973`` and to two cells beside the register. No round
changed any of its pins. Its extracted wire and slew at ``place28973/A``, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Database
     - Wire (pF)
     - Slew at place28973/A (ns)
   * - A (G15)
     - 0.2504
     - 0.858
   * - after round 1 (B15)
     - 0.2468
     - 0.847
   * - after round 2 (B15)
     - 0.2624
     - 0.898
   * - after round 3 (B16)
     - 0.2681
     - 0.917

B15's two pins (``_105215_/A1``, ``_096135_/A1``) are on ``net28322``, driven by the buffer ``place28322``
(sg13g2_buf_2), which round 2 did not change either: its wire went from 0.2566 pF (A) to 0.2604 (round 1)
and 0.2696 (round 2), and the slew from 0.873 to 0.880 and 0.911 ns. The router takes such nets up again
round the changes, or routes new wires beside them, and their capacitance rises. Of the nets that the
rounds did change, none came out over 0.9 ns:

.. code-block:: text

   round1: 575 changed nets, 0 over 0.9 ns extracted
     estimated 0.3 ns and more: 128 nets, largest ratio 1.326 (net28867, 0.510 to 0.676 ns)
     estimated 0.6 ns and more: 8 nets, largest ratio 1.083 (net25332, 0.784 to 0.850 ns)
   round2: 68 changed nets, 0 over 0.9 ns extracted
     estimated 0.3 ns and more: 8 nets, largest ratio 1.200 (_056665_, 0.529 to 0.635 ns)
     estimated 0.6 ns and more: 1 nets, largest ratio 1.007 (net47413, 0.730 to 0.735 ns)
   round3: 4 changed nets, 0 over 0.9 ns extracted
     estimated 0.3 ns and more: 1 nets, largest ratio 1.079 (net28322, 0.386 to 0.417 ns)

On the nets whose pins a round left unchanged, slew at pins over 0.7 ns moved between rounds as follows
(``drift.py``; the report rounds to 10 ps):

.. code-block:: text

   A -> round 1:       1337 pins, ratio quantiles 50/90/99/max: 1.000 1.042 1.143 1.227
   round 1 -> round 2: 1264 pins, ratio quantiles 50/90/99/max: 1.000 1.000 1.062 1.139
   round 2 -> round 3: 1264 pins, ratio quantiles 50/90/99/max: 1.000 1.000 1.011 1.036
   pins over 0.9, 0.85, 0.8, 0.72 ns: A 519 770 1093 1826; round 1 45 97 219 938;
                                      round 2 2 61 145 873; round 3 1 59 137 870

The largest rises, from A to round 1 (22.7% on ``_009586_``, 0.75 to 0.92 ns), are on nets whose
driver and its inputs the round left unchanged too: round 1 changed 575 nets, and the router disturbed more
of their neighbours than in the later rounds, which changed 68 and 4. The earlier rounds repaired every pin
that their extraction showed over 0.9 ns, and left the pins just under it alone, so a pin at 0.85 to
0.89 ns on a net that the router then disturbed could end over the limit. This is the cause of
B15's and B16's last pins, and a further round of the same kind only moves it.

The repair with margins
~~~~~~~~~~~~~~~~~~~~~~~

``flow/revb.tcl`` names the two margins, and ``flow/eco_b.tcl`` applies them (commit ``cc773d4``):

- ``eco_b_route_margin`` = 15%: routed nets are sized and buffered on their extracted wires down to
  0.9 x 0.85 = 0.765 ns. 15% covers the largest rise of an unchanged net in round 2 (13.9%) and
  the 99th percentile in round 1 (14.3%). The few larger rises of round 1 are over 0.765 ns on round 1's
  extraction and are repaired by round 2; the last round changes the fewest nets, and its rise was
  3.6% in B16.
- ``eco_b_estimate_margin`` = 20%: ``repair_design`` works to 0.72 ns on the estimates of the nets that
  it changes (it was 10%). Extraction came out at most 8.3% above the estimate on nets estimated at
  0.6 ns and more, and 33% at 0.51 ns; from 0.72 ns an error of 25% still lands on the limit.
- A net whose driver B keeps at its size (a register, a clock gate, a macro) gets a buffer beside its
  driver in a free site (``rebuffer_routed_nets``), besides any along its route, and never a resize.
- Legalization sends back a resized cell that no longer fits where it stood. After the electrical
  repair, every pin still over 0.72 ns once the cells stand where legalization left them gets a buffer
  beside its net's driver (``buffer_beside_drivers``), so that a repair counted on a resize that was
  undone is done again.
- A later round whose input has no pin over 0.765 ns and no setup or hold miss in B's view keeps its
  input unchanged; the rounds stay three, but one with nothing to do no longer routes.

A's ECO is unchanged: G15's A passed every slew, and no run of A shows this cause.

B17: the margins on copies of G15's A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B17 ran ``cc773d4``'s three rounds of B (4 threads) on a copy of G15's final database of A, and the
flow's extraction (``flow/extract_corners.tcl``) of its last round. Each round's first lines:

.. code-block:: text

   round 1: A, extracted: worst setup slack 0.181 ns, hold 0.030 ns; 544 pins over the slew, capacitance or fanout limits
            slew limit 0.900 ns; routed nets repaired to 0.765 ns (margin 15%), estimated nets to 0.720 ns (margin 20%); 1387 pins over the routed nets' limit, capacitance or fanout
            ECO share after the antenna rounds: 657 added, 0 removed, 104 resized, 761 of 98569 instances of A (0.77%, limit 4.0%)
   round 2: A, extracted: worst setup slack 0.262 ns, hold 0.006 ns; 24 pins over the slew, capacitance or fanout limits
            ... 106 pins over the routed nets' limit
            ECO share after the antenna rounds: 80 added, 0 removed, 18 resized, 98 of 99226 instances (0.10%)
   round 3: A, extracted: worst setup slack 0.253 ns, hold 0.030 ns; 9 pins over the slew, capacitance or fanout limits
            ... 18 pins over the routed nets' limit
            ECO share after the antenna rounds: 7 added, 0 removed, 2 resized, 9 of 99306 instances (0.01%)

On the extraction of round 3's output, no data pin is over 0.85 ns; the worst is 0.75 ns (B16: 0.917 ns).
The rounds' changed nets came out at most 0.767 ns (round 1, 1,219 changed nets) and none over 0.9 ns.

Two weaknesses showed in B17's rounds, and the later rounds repaired both:

- A repair that a later step undid. ``net29056`` (driven by ``place29056``, sg13g2_buf_1) was at 0.86 ns
  at round 2's start. The round resized its driver, legalization sent the resize back, the electrical
  repair resized it again on the net's estimate (which no longer sees the route's detour) and a later
  legalization undid that too. The net kept its pins and wires, the router then took it up again, and it
  ended at 1.03 ns (wire 0.129 to 0.156 pF). Round 3 buffered it.
- A rise beyond the route margin. ``net26032`` (``place26032``, sg13g2_buf_2, about 470 um), which no
  round changed, went from 0.753 to 0.927 ns in round 2 as its wire went from 0.212 to 0.263 pF (24%).

Both are left to the next round. The last round changes the fewest nets (9 in B17, 4 in B16), and the
rises that it causes were 3.6% at most in B16. A repair that stays counted once made (a resized cell
locked from the legalization that kept it, and a buffer beside the driver of every net that the round
found over the limit and left unchanged) is not in ``cc773d4``, since the release run builds that commit;
it stands as an open item.

G16 and B18: a clean run of ``cc773d4`` ended by a machine stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

G16 (revision A) and B18 (revision B) were one ``make -j3 signoff`` in a fresh clone of ``cc773d4``
with an empty build folder. A's stages gave G15's figures to the last digit (synthesis 71,212 cells;
placement +0.189 ns; tree +0.218 ns, hold +0.025 ns; first global route -2.637 ns; routed and extracted
-0.495 ns, hold -0.031 ns), and A's sign-off gave SIGNOFF PASS lanarkite_ra, 30 items passed, with setup
+0.181 ns (slow), hold +0.050 ns (fast), 113.8 mW, 64.3% utilization and G15's layout (its picture was byte for byte runs/g17_layout.png).
B18's first two rounds gave B17's counts (761 and 98 instances; 24 and 9 pins over 0.9 ns at their
inputs). The machine was replaced during B18's third round: the build folder and the logs were lost,
and B18's sign-off, the hand-off and A's own checks did not run. Nothing of G16 or B18 stands in the
release; its figures above come from the run's console output as it was read during the run. G17 and
B19 are the next clean run.

G17 and B19: the clean run of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

G17 (revision A) and B19 (revision B) were one ``make -j3 signoff`` in a fresh clone of ``f5ebfdd``
(whose flow is ``cc773d4``'s; the commits between change records only) with an empty build folder,
from 10:52 to 14:00 on one machine, with no other flow run beside it (only the two record runs of
the figures, below, each ``signoff run --only`` at 3 jobs, once A's and B's databases were final). A's stages gave G15's and G16's figures to the
last digit, and A's sign-off (runs/g17_signoff.txt) SIGNOFF PASS lanarkite_ra, 30 items passed: setup
+0.181 ns at slow, hold +0.050 ns at fast, 113.8 mW, 64.3% utilization, clk skew 0.408 ns slow; A's own
checks passed (scan shift on 8 chains, the four-state reset check, clock targets, the guide check and the
kit's DRC deck between facing coder SRAMs).

B19's three rounds gave B17's lines to the digit: 761 instances changed in round 1 (0.77%), 98 in round 2
(0.10%, 24 pins over 0.9 ns at its input), 9 in round 3 (0.01%, 9 pins at its input; setup +0.253 ns and
hold +0.030 ns in B's view). B's sign-off (runs/b19_signoff.txt) passed 30 of 31 groups: setup +0.257 ns
with 0.25 ns uncertainty, hold +0.030 ns with 60 ps, 114.0 mW, frozen, drc, lvs, routing and the function
checks. The electrical item failed on one item only, ``pending/slew/*``: nothing failed under the pending
list's slew row of B any more, and the command fails a row that has nothing under it. B's slew limit was
met: the flow's extraction of B19's final database (``flow/extract_corners.tcl`` and
``scripts/slew_drift/pin_slews.tcl``) gives 0.75 ns as the worst pin at the slow corner and 186 pins over
0.7 ns, none over 0.76 ns. B's own checks passed: ECO share 868 of 98,569 instances (0.88%; 744 added,
124 resized), hold cells 0.67% of cell area, clk skew 0.405 ns slow on A's kept tree, scan shift.

The row had been left in the list when the run started. ``0a084c6`` removes it, and ``196aa10`` renews
runs/signoff.csv from G17 and B19 (``signoff run --only ... --record`` on their databases, in a clone of
their commit).

G18 and B20: the sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

G18 is ``make -j3 signoff`` of ``196aa10`` in G17's build folder. The stamps are the content of each
stage's inputs, which ``196aa10`` leaves as ``f5ebfdd`` had them, so the make ran no stage again and went
straight to both sign-offs, the own checks and the hand-off. A's sign-off gave SIGNOFF PASS
lanarkite_ra, 30 items passed, with G17's figures, the record item now against G17's own figures
(runs/g18_signoff.txt), and A's own checks passed.

With every stage already built, the make started both sign-offs at once (in G17 B's ECO had kept B's
sign-off back past A's heavy items), and the kernel killed a process of B's sign-off for memory (a python3 of 9.5 GB resident, with A's
sign-off beside it on a machine of 47 GiB) after its power item, 1,003 s in. B's own checks,
which the make runs after the command, passed: ECO share 0.88%, hold cells 0.67%, clock targets and scan
shift. B20 is ``signoff run signoff/lanarkite_ra_b.toml -j 6`` of ``196aa10`` alone on B19's database
(runs/b20_signoff.txt): SIGNOFF PASS lanarkite_ra_b, 31 items passed, frozen and electrical
included, setup +0.257 ns with 0.25 ns uncertainty, hold +0.030 ns with 60 ps, 114.0 mW, and the record
item against B19's figures. The Makefile does not order the two sign-offs, which stands as an
open item.
