Eighth pass: the clean run and a second ECO round
================================================

G14 is ``make -j3 signoff`` in a clean checkout of ``a882a59`` with an empty build folder (8 flow
threads, B at 4). It is the first full run with W4's blockages and histogram stage, the test_mode port
buffer and the repair stage's legalization inside its incremental route (GR1). Before B's ECO began, the
checkout moved to ``b4a8f57``, which changes only B's ECO script (scan_en at ring_clk's launch, below) and
the bench's probes, so every stage of A is that of ``b4a8f57``.

G15 continues G14. It adds a second ECO round on each revision, and in A's second round a move of
registers off an upper clock net. G15's checkout is ``942b0f4``. Its A stages up to the first ECO round are
G14's files, kept because their inputs are unchanged and the first round's script differs from G14's only
in file names (a clean make of ``942b0f4`` at 8 threads repeats them). Everything from A's second round on
ran in G15's own ``make -j3 signoff``.

Revision A in G14
-----------------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, hold at fast)
     - G13
     - G14
   * - Synthesis
     - 71,377 cells, 1.176 mm2
     - 71,212 cells, 1.176 mm2
   * - Placement (estimates)
     - +0.131 ns
     - +0.189 ns
   * - Clock tree (estimates)
     - +0.234 ns, hold +0.025 ns
     - +0.218 ns, hold +0.025 ns
   * - First global route
     - -3.707 ns
     - -2.637 ns, hold -0.151 ns
   * - After electrical repair
     - -1.623 ns
     - -0.961 ns
   * - After setup and hold repair
     - -0.026 ns (stale guides, see runs/seventh_full_pass.rst)
     - -0.083 ns, hold +0.029 ns (shift +0.027 ns)
   * - Detailed route
     - 25 Metal5 shorts
     - 0 violations (15.6 minutes)
   * - Routed, extracted (ECO input)
     - +0.029 ns, hold -0.023 ns
     - -0.495 ns, hold -0.031 ns; 170 pins over a limit
   * - After the ECO (estimates on changed nets)
     - +0.067 ns, hold +0.050 ns
     - +0.057 ns, hold +0.050 ns; 59 drivers sized, 9 nets buffered along their routes
   * - ECO route
     - 72 shorts
     - 0 violations

The first global route still loses 2.8 ns against placement, less than G13's 3.8 ns. The repair on
global-route wires brought it to -0.083 ns, the detailed route lost 0.4 ns more, and the ECO repaired
that on extracted wires. Routing is clean from the detailed route on, so the incremental legalization of
GR1 holds at full size.

G14's sign-off of A ended:

.. code-block:: text

   SIGNOFF FAIL lanarkite_ra (not signed off): 25 passed; failed: lvs, slack, record; open: clocks, electrical

``lvs`` and ``slack`` fail only on the pending rows of G13's short and hold endpoint, which G14 no longer
has ("nothing fails under the pending row ... remove the row"), and ``record`` compares with G8's
figures. Setup is met at every corner (+0.0176 ns at slow, ``mel_length[0]`` of coder 2 to
``coder_length_front[35]``), hold is met (+0.024 ns at fast), and DRC, LVS, routing, power (113.8 mW),
IR drop, equivalence and the function checks pass. Two items are short:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 20 pins over; worst _113012_/B1 1.229 ns (at most 1.2)
   fail slew/func/typ_1p20V_25C: 160.46 ps (at most 150), segment_sent_half$_DFF_P_/CLK; 1 of 12147 pins over

None of the 20 slew pins was in the ECO's list of violators on its input. They are on nets that the ECO
changed and routed again, whose repair it judged on placement estimates. An extraction of the ECO's own
result (``flow/extract_corners.tcl`` on ``6_eco.odb``) gives the same 20 pins with sign-off's values to
the picosecond, and the same 0.202 ns at ``segment_sent_half`` at slow. That register hangs on
``clknet_3_7_0_clock_clk_coder1``, an upper net of coder 1's tree that spans 750 um to four leaf
buffers and already has the largest driver, so resizing cannot help.

The own checks pass: clk insertion 1.691 to 2.100 ns at slow (skew 0.409 ns) and 0.768 to 0.977 ns at fast
(0.209 ns), scan shift through all eight chains and the four-state reset check.

B14: revision B on G14
----------------------

B's ECO ran on G14's A with ``b4a8f57``'s script. Sign-off's shift mode launches scan_en at ring_clk's
mean arrival into clk's registers too, a path that the flow constraints leave false, and B13 missed it at
four SCE pins by 1.1 ps. The script now gives scan_en a second min input delay on clk, earlier by the
difference of the two mean arrivals (-0.328 ns in B14), so that B's hold repair sees that launch. On
B13's database that view moved the worst SCE pin from +0.398 to +0.016 ns. B14 has no shift-mode miss
of its own. Its sign-off:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 70 pins over; worst _058202_/A 1.063 ns (at most 0.9)
   fail hold/func/fast_1p32V_m40C: -0.005042 ns (at least 0),
        gen_coder[1].u_coder.u_sb0.write_data[25]$_DFF_P_/Q to gen_coder[1].u_coder.u_sb1.u_macro/A_DIN[25]

The routing and LVS rows of B13's inherited short are stale there. As with A, an extraction of B's ECO
result shows exactly these 70 pins and this hold endpoint.

The second round
----------------

Both ECOs now run twice (``Makefile``, ``ECO_INPUT`` and ``ECO_B_INPUT``). The second round extracts the
first round's routed result and repeats the same repairs, so it sees the detours of the nets that the
first round routed again. In A's second round, a register on an upper clock net over the slew target
moves to the nearest leaf buffer of that net, whose wire is short. A first version also took clock gates,
and moved coder 2's gate under the segment gate's delay pad. It was stopped before routing, and the move
is now for flops only, onto buffers that drive flops.

G15: revision A
---------------

A's second round read the first round's result at +0.018 ns and hold +0.024 ns with the 20 slew pins
over. It sized 8 drivers, which left no net over a limit on the extracted wires, and moved two registers
off coder 1's upper net:

.. code-block:: text

   clock slew: segment_sent$_SDFF_PP0_/CLK moves from clknet_3_7_0_clock_clk_coder1 to clknet_leaf_38_clock_clk_coder1, 264 um away
   clock slew: segment_sent_half$_DFF_P_/CLK moves from clknet_3_7_0_clock_clk_coder1 to clknet_leaf_38_clock_clk_coder1, 218 um away
   after repair, estimates on the changed nets: worst setup slack 0.176 ns, hold 0.050 ns
   ECO: 100 nets touched, 44 wires removed

It routed with no violation. Sign-off of A in G15's ``make -j3 signoff`` (excerpts in
runs/g15_signoff.txt):

.. code-block:: text

   SIGNOFF PASS lanarkite_ra: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - G13
     - G14
     - G15
   * - Setup, slow corner
     - +0.025 ns
     - +0.018 ns
     - +0.181 ns (``first_of_tile`` to ``budget[9]``)
   * - Hold, fast corner
     - -0.0086 ns, 1 endpoint
     - +0.024 ns
     - +0.050 ns
   * - Slew over 1.2 ns, slow
     - 5 pins
     - 20 pins (worst 1.229 ns)
     - none
   * - Clock slew over 150 ps, typical
     - 6 pins (691.5 ps)
     - 1 pin (160.5 ps)
     - none
   * - Routing, LVS
     - 24 shorts; one LVS short
     - clean
     - clean
   * - Power
     - 112.5 mW
     - 113.8 mW
     - 113.8 mW
   * - clk skew, slow and fast (own check)
     - 0.356 and 0.262 ns
     - 0.409 and 0.209 ns
     - 0.408 and 0.209 ns

The record item compares with ``runs/signoff.csv``, which held G8's figures. A's rows were recorded from
G14's database (``signoff run ... --only bench,size,placement,routing,power,slack,constrained,exceptions,record
--record``) while G15's sign-off ran, and G15's figures lie within the 2% of them.

B15: revision B in G15
----------------------

G15's ``make -j3 signoff`` ran B's two rounds on G15's A (4 threads). The first round read 544 pins over
B's limits on A's wires and left 46 on its own routes, with hold at -0.006 ns; the second round read
exactly those and repaired them on estimates:

.. code-block:: text

   6_eco_b_r1: A, extracted: worst setup slack 0.181 ns, hold 0.030 ns; 544 pins over the slew, capacitance or fanout limits
   6_eco_b_r1: ECO share after the antenna rounds: 271 added, 0 removed, 72 resized, 343 of 98569 instances of A (0.35%)
   6_eco_b:    A, extracted: worst setup slack 0.212 ns, hold -0.006 ns; 46 pins over the slew, capacitance or fanout limits
   6_eco_b:    after repair, estimates on the changed nets: worst setup slack 0.212 ns, hold 0.030 ns; 0 pins over

B15's sign-off met setup (+0.225 ns at slow, with B's 0.25 ns uncertainty), hold with 60 ps in both modes
(+0.0275 ns at fast, so the shift-mode launch of scan_en holds too), clock slew, LVS, routing, frozen and
the function checks. Two pins stayed over the slew limit:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _105215_/A1 0.911 ns (at most 0.9), _096135_/A1 0.9109 ns (at most 0.9)

As before, they are on nets that the round had routed again.

B16: a third round of B
-----------------------

``785b664`` gives B a third round on the second round's routes. B16 ran it on copies of G15's A and of
B15's first two rounds (whose inputs ``785b664`` leaves unchanged), with ``make signoff-b``. The third
round read exactly the two pins:

.. code-block:: text

   A, extracted: worst setup slack 0.225 ns, hold 0.027 ns; 2 pins over the slew, capacitance or fanout limits
   after repair, estimates on the changed nets: worst setup slack 0.225 ns, hold 0.030 ns; 0 pins over the slew, capacitance or fanout limits

The round sized one driver, which legalization sent back, and buffered that net along its route. Its
sign-off found one pin over, on ``next_mb[0]``, a net driven by a register that B keeps at its size:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst place28973/A 0.9168 ns (at most 0.9)

B16's sign-off (runs/b16_signoff.txt) otherwise passes as B15's did:

.. code-block:: text

   SIGNOFF FAIL lanarkite_ra_b (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

Each round repairs every pin that its own extraction shows, and the count falls (B14 70, B15 2, B16 1),
but a few pins on the nets that a round changes come back just over the limit. Whether the third round
changed ``next_mb[0]`` was not read. B's slew stays open in ``signoff/pending`` after these three attempts
(sizing and buffering along routes in B13, a second round in B15, a third in B16).
