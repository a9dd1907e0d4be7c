Lanarkite-RA integration notes
==============================

Lanarkite-RA is a flat hard block, 2330 by 1800 um, that the chip places twice, once for each video
channel. Both instances are the same layout. It takes the wavelet/quantizer's coefficient stream on its
west edge, sends packets to the codestream assembler on its east edge, sits on the register ring on its
north edge, and takes clock, reset and test on its south edge. The ports and their behaviour are in
doc/interface.rst, and the coding and the registers in doc/spec.rst. These notes give what the chip team
needs to place, clock, supply and test the two instances.

Two revisions are handed off. Revision A is the block as built by the flow. Revision B is an ECO on A's
final database that takes the hold uncertainty to 60 ps and the data transition limit to 0.9 ns, for the
qualification of 24/7 contribution equipment. B has the same RTL, logic function, pins, outline, flops,
macros and clock tree as A, so everything below holds for both unless a revision is named.

Pins
----

Signal pins are on Metal2 on the north and south edges and on Metal3 on the east and west edges. The
positions below are pin centres along the edge, from the west end (north and south edges) or the south
end (east and west edges) of the die. They were read from run G6E's final database by
``scripts/pin_table.tcl``. B keeps A's pin shapes (the ``pins`` entry of its ``[frozen]`` table).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - From (um)
     - To (um)
   * - west
     - Metal3
     - ``coef_data[63:0]``, ``coef_desc[23:0]``, ``coef_valid``, ``coef_last``, ``coef_ready``
     - 805.98
     - 994.98
   * - east
     - Metal3
     - ``pkt_data[31:0]``, ``pkt_bytes[1:0]``, ``pkt_valid``, ``pkt_last``, ``pkt_header``,
       ``pkt_restart``, ``pkt_ready``
     - 860.58
     - 940.38
   * - north
     - Metal2
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``,
       ``ring_out_data[15:0]``
     - 709.92
     - 793.92
   * - south
     - Metal2
     - ``scan_out[7:0]`` (496.32 to 513.12), ``scan_in[7:0]`` (515.52 to 532.32), ``clk`` (894.72),
       ``test_mode``, ``scan_en``, ``rst_n`` (1163.52 to 1168.32)
     - 496.32
     - 1168.32

``clk`` enters where columns W and C meet, below the trunk of the clock tree. The scan ports lie under
column W, and the test and reset pins under column C.

Supply
------

The block's supply pins are its 92 TopMetal1 straps, 5 um wide and the full height of the die:
46 for VSS at x = 22.58 + 50k um and 46 for VDD at x = 47.58 + 50k um (k = 0 to 45). TopMetal2 belongs to
the chip. The static IR figures assume horizontal TopMetal2 straps of the chip that join the block's
straps at a 100 um pitch for each net: VDD at y = 50, 150, ... 1750 um (828 points) and VSS at
y = 100, 200, ... 1700 um (782 points), as listed in ``signoff/lanarkite_ra.sources.toml``. With those
points ideal, run G6E's sign-off gave a static drop of 0.060% on VDD and 0.0625% on VSS at 120.7 mW
(typical corner, workload run), against the specification's 3% per rail. Since the drops of the chip's
grid and the block's add, the chip's own grid may use the rest of the 3%.

Clocks and port timing
----------------------

Port budgets count from the mean clock arrival at the block's registers, because the wavelet block and
the assembler build their trees to the same latency. The chip's tree should therefore deliver ``clk`` to
this block's pin earlier than to a neighbour's registers by the block's own mean arrival. The figures
below are the mean rising arrivals at the registers and SRAM clock pins of release 1.2 (run G18 for A and
B20 for B, on G17's and B19's databases), on their extracted wires with sign-off's capacitance by corner
and without derates (``scripts/clock_targets.tcl``). The typical corner was not measured.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C), A and B
     - Fast (1.32 V, -40 C), A and B
   * - ``clk``, mean arrival
     - 1.923 ns and 1.931 ns
     - 0.876 ns and 0.879 ns
   * - ``ring_clk``, mean arrival
     - 1.136 ns and 1.168 ns
     - 0.530 ns and 0.548 ns

The insertion delay of ``clk`` spreads from 1.696 to 2.105 ns at the slow corner and from 0.771 to
0.980 ns at the fast one in A (B: 1.704 to 2.109 and 0.774 to 0.983 ns), within the specification's 3.0 ns
and, at 0.408 ns of skew at the slow corner (B: 0.405 ns), within its 0.6 ns. Sign-off's port skew check,
which holds the port registers within 0.5 ns of the mean, passes on both. Revision B keeps A's tree and its
cells and wires; its mean arrivals still differ from A's by up to 32 ps (``ring_clk`` at the slow
corner), and where that comes from (B's wires beside the tree's, or its extraction) was not analysed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Drive and load
   * - ``coef_*``, ``coef_ready``
     - clk
     - 3.8 / 0.0 ns
     - 3.8 / 0.0 ns
     - sg13g2_buf_4, 20 fF
   * - ``pkt_*``, ``pkt_ready``
     - clk
     - 4.2 / 0.0 ns
     - 4.2 / 0.0 ns
     - sg13g2_buf_4, 30 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 16 / 0.0 ns
     - 16 / 0.0 ns
     - sg13g2_buf_4, 20 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` in ``func``
     - clk
     - 3.8 / 0.0 ns
     - 3.8 / 0.0 ns
     - sg13g2_buf_4, 20 fF
   * - ``scan_in[7]``, ``scan_out[7]`` in ``func``
     - ring_clk
     - 3.8 / 0.0 ns
     - 3.8 / 0.0 ns
     - sg13g2_buf_4, 20 fF
   * - south ports in ``shift``
     - clk, ring_clk at 25 MHz
     - 10 / 0.0 ns
     - 10 / 0.0 ns
     - sg13g2_buf_4, 20 fF

The figures are those of ``constraints/func.sdc`` and ``constraints/shift.sdc``. B's SDC sources A's and
only tightens the hold uncertainty and the transition limit, so the budgets are the same. Every port is
driven or captured by a register with at most a buffer between. ``clk`` runs at 118 MHz (8.47 ns) and
``ring_clk`` at 25 MHz, asynchronous to it. Setup uncertainty is 0.25 ns, hold uncertainty 40 ps in A and
60 ps in B, and timing carries 5% derates, early and late, on cells and nets.

Resets
------

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring node. Both are active low and may be asserted
and released at any time: each is synchronized on both edges inside the block, so the block's outputs
change only on clock edges. A reset must be held for at least 4 cycles of its own clock with that clock
running. Each can be used alone. ``rst_n`` also clears configuration, so budgets, weights and mb must be
written again over the ring before CTRL.enable is set, and ``coef_ready`` stays 0 until then. A
``ring_rst_n`` alone leaves coding and configuration untouched. In test mode both synchronizers are
bypassed and the tester drives the resets directly.

Packet stream and restart
-------------------------

After a reset or a framing error the first word on ``pkt_*`` carries ``pkt_restart``. The precinct that
was in progress is abandoned without a header, so the assembler must drop every segment that it received
from this instance since the last complete header, and start the next precinct afresh. Each instance's
stream is independent, so a restart in one channel leaves the other channel's stream alone.

Register ring
-------------

Each instance holds one ring node. A request packet carries ``hop``, the number of nodes still to pass:
a node takes a request with hop 0 for itself and forwards any other request with hop decremented, two
``ring_clk`` cycles later, and replies pass unchanged. With the two instances in series on the ring, the
first instance after the ring master is reached with hop 0 and the second with hop 1 (more if other
nodes lie between them). The ring master must keep one transaction open at a time, since a second
request for a node whose access is still open is dropped and counted in RING_DROPS. The ring ports are on
the north edge at the same positions on both instances, so the ring runs from ``ring_out_*`` of the first
instance to ``ring_in_*`` of the second.

Scan
----

The block has full scan in 8 chains, with mux-D scan flops. In ``shift`` mode ``test_mode`` is 1,
``scan_en`` is 1 while shifting and 0 for a capture cycle, and both clocks run at 25 MHz. ``scan_en`` is
also the clock gates' test enable. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 2
     - clk
     - 1,668 each
   * - 3 to 6
     - clk
     - 1,667 each
   * - 7
     - ring_clk
     - 231

The lengths are from the flow's scan report of run G7 (``reports/scan_chains.txt``), whose synthesis
keeps every RTL register; revision B adds no flop. ``scripts/scan_shift_sim`` shifts a pattern through
every chain of a final database, and passed on all 8 chains of G7E1.

Hand-off views
--------------

Each revision's views are built into its build folder and are not committed. ``make handoff`` builds
both; ``make views`` builds A's alone and ``make views-b`` B's. B's views are named ``lanarkite_ra_b``,
but the cell in every view is ``lanarkite_ra``. B1's abstract LEF is identical to G6E's, so the chip's
floorplan need not change between the revisions.

.. list-table::
   :header-rows: 1

   * - View
     - Revision A
     - Revision B
     - Made by
   * - GDS
     - ``build/lanarkite_ra/final.gds``
     - ``build/lanarkite_ra_b/final.gds``
     - ``make gds``, ``make gds-b`` (``flow/gds.py``); copied into ``views/`` by ``make handoff``
   * - Verilog netlist
     - ``build/lanarkite_ra/final.v``
     - ``build/lanarkite_ra_b/final.v``
     - ``flow/finish.tcl``; copied into ``views/`` by ``make handoff``
   * - Abstract LEF
     - ``views/lanarkite_ra.lef``
     - ``views/lanarkite_ra_b.lef``
     - ``flow/views.tcl``, typical session
   * - Liberty, slow, typical, fast
     - ``views/lanarkite_ra_{slow,typ,fast}.lib``
     - ``views/lanarkite_ra_b_{slow,typ,fast}.lib``
     - ``flow/views.tcl``, one session for each corner
   * - SPEF
     - ``views/lanarkite_ra.spef`` (nominal), ``lanarkite_ra_{slow,fast}.spef``
     - ``views/lanarkite_ra_b.spef``, ``lanarkite_ra_b_{slow,fast}.spef``
     - ``flow/views.tcl`` and ``flow/extract_corners.tcl``
   * - SDC of each mode
     - ``views/lanarkite_ra.{func,shift}.sdc``
     - ``views/lanarkite_ra_b.{func,shift}.sdc``
     - ``flow/views.tcl``, one session for each mode
   * - ECO script
     -
     - ``views/eco_b.tcl``
     - ``make handoff`` (``flow/eco_b.tcl``)

Each Liberty view is written in an OpenROAD session of its own, because with several corners loaded the
fast view gets the slow corner's clock-to-output, which would hide hold misses at the chip level. The
views are functional-mode models from the mode's SDC without its driving cells, since the chip's own
drivers take their place. Each view is characterized on its own corner's extraction: the typical view on
the nominal SPEF, and the slow and fast views on the corner SPEFs, whose capacitance is 12% above and below
nominal as in sign-off. The SPEF of each corner is also there for a flat analysis of the chip.

The views handed off with release 1.2 were all characterized on the nominal SPEF. Their fast view gives a
minimum clock-to-output at ``pkt_*``, ``coef_ready`` and ``ring_out_*`` that is longer than at the fast
corner, so hold checks against it at the assembler and the ring neighbour are optimistic, and their slow
view is optimistic for setup. ``make handoff`` at a later commit writes the views again from the same
databases.

Block rate and content
----------------------

The block keeps one 32x32 code-block every 272 cycles (118 MHz, 444 Msamples/s against the 373 Msamples/s
of 1080p60 4:4:4) on content within the two conditions below. The built design has three coders. Both
conditions are derived in doc/spec.rst ("Stalls", "Output backlog", "Throughput") from the write port, the
queue depth and the stall latency; the figures measured on them are in ``signoff/pending``.

The input loop gives a block every 269 cycles, so all losses together must average under 3 cycles a block.
With precincts of 192 blocks, headers take 1.3 of them at three coders (270.3 cycles a block), and smaller
precincts take none.

Bursts of long segments. A run of blocks whose selected segments are near 2 KB fills the segment halves,
since a 2 KB segment takes 512 cycles to leave. With three coders the rate holds for runs of up to four
blocks of 2 KB (268.8 cycles a block with 12 blocks of 0.3 KB after each run); runs of six give 290.9 and
runs of eight 313.3. With two coders the limit is runs of two (the two-coder row of ``signoff/pending``).

Dense content. A coder writes one 64-bit word (8 bytes) a cycle, and a quad can give up to 85 bits, about
11 bytes with stuffing. Stretches of a candidate that average more than 8 bytes a quad fill its write
queue, and the coders then stall together; during stalls the port writes about 0.8 words (6.4 bytes) a
cycle. A block stalls for about

    (bytes of its dense stretches) / 6.4 - (quads in them)

cycles, counted on the densest candidate still kept (the one at the finest coded plane, which stops
stalling once it passes 2,048 bytes and is dropped). This fits the two simulated cases of doc/spec.rst
within 4 cycles: 50 quads of 568 bytes stall 36 cycles, 180 quads of 2,014 bytes stall 139. A quad at
11 bytes thus costs about 0.72 cycles. The rate therefore holds while the stall cycles average under
3 cycles a block less the header share above, which is, for quads of about 11 bytes at the finest coded
plane, about 4 such quads a block on average (about 2 with 192-block precincts), or one block in 12 with
a stretch of 50. This counts every dense quad as a loss; a few isolated ones are absorbed by the queue's
four words and cost nothing. A candidate that averages 8 bytes a quad over the block is exactly 2 KB, so content whose
finest coded candidates stay under 2 KB with no local stretch over 8 bytes a quad never stalls. The stall
run of the testbench (``make stall``), with six blocks in eight whose finest candidate stalls until it is
dropped, takes 332 cycles a block; such content is outside the rate, and the specification leaves it open.

Revision C (``lanarkite_ra_c``) is a functional ECO on B's final database that drops a finer candidate
as soon as its write queue falls behind, so that only the coarsest coded candidate stalls the coders, but
for single cycles (doc/spec.rst, "Early drop in revision C"). On the stall and dense content above it keeps 270 cycles a
block where A and B take 332 and 301, at the cost of up to one plane on blocks with a dense stretch.
Content that is dense at every plane of the window still misses (275 cycles a block on the all-lanes
case). Revision C keeps B's pins, outline, placement and clock tree, and B's constraints, so its port
budgets are the table's above. It is signed off in run C20 (SIGNOFF PASS), not yet in a release. Its mean
rising arrivals at the registers and SRAM clock pins, measured as above on C20's database, are 1.935 ns
(slow) and 0.882 ns (fast) for ``clk`` and 1.170 and 0.549 ns for ``ring_clk``; the insertion delay of
``clk`` spreads from 1.728 to 2.122 ns at the slow corner (0.393 ns of skew) and from 0.775 to 0.984 ns at
the fast one (runs/c20_own_checks.txt).

Known defects of revisions A and B
----------------------------------

Revisions A and B are frozen, so they keep two RTL defects that revision C mends. Neither shows in normal
traffic.

.. list-table::
   :header-rows: 1

   * - Defect
     - When it shows
     - What is seen
     - Work-around in A and B
   * - A framing error on a block's first beat is acted on only when an input half becomes free
     - The beat is offered while both input halves are full, which needs the output held (``pkt_ready``
       at 0) long enough for every segment half and both input halves to fill
     - ``FRAMING_ERRORS`` and ``CTRL.enable`` do not change until a half frees. Meanwhile the blocks ahead
       are coded and sent instead of dropped, and a ``CTRL`` write made after the beat is undone by the
       late restart
     - Upstream framing is correct by construction in the encoder. After a framing error, read
       ``FRAMING_ERRORS`` only once the output has moved, and write ``CTRL`` after the restart
   * - A ring reset during an ``MD_DATA`` access that waits on the clk side can hang the ring node
     - ``ring_rst_n`` reaches the clk domain in the cycle in which that access completes
     - The node answers no later request and counts each one in ``RING_DROPS``, until the next
       ``ring_rst_n`` or ``rst_n``
     - Do not assert ``ring_rst_n`` while an ``MD_DATA`` access is open, or assert it once more when a
       request after it gets no reply

What was signed off
-------------------

Both revisions are signed off at release 1.2 (commit ``196aa10``, tag ``release-1.2``): the sign-off
command gives SIGNOFF PASS for ``lanarkite_ra`` in run G18 and for ``lanarkite_ra_b`` in run B20, and both
revisions' own checks pass (runs/ninth_full_pass.rst). The layout is that of G17 and B19, one
``make -j3 signoff`` of ``f5ebfdd`` from an empty build folder; ``196aa10`` changes no input of the flow.
G18 is its ``make -j3 signoff`` in that folder, which ran no stage again; B20 is B's sign-off command run
alone on the same database, since the kernel stopped G18's B sign-off for memory.

.. list-table::
   :header-rows: 1

   * - Revision
     - Run, commit
     - What passed
     - What is open
   * - A
     - G17 (``f5ebfdd``, clean), signed off in G18 (``196aa10``)
     - every item of the command (30 passed); setup +0.181 ns at slow, hold +0.050 ns at fast; scan shift,
       the four-state reset check, clock targets (clk skew 0.408 ns slow), the guide check and the kit's
       DRC deck between facing coder SRAMs (own checks)
     - nothing in the sign-off command; the throughput rows of ``signoff/pending``
   * - B
     - B19: ``flow/eco_b.tcl`` in three rounds on G17's A, within G17's run; signed off in B20 (own
       checks in G18)
     - every item of the command (31 groups), frozen included; setup +0.257 ns with 0.25 ns uncertainty,
       hold +0.030 ns with 60 ps in both modes, data slew within 0.9 ns (worst 0.75 ns on the flow's
       extraction); ECO share 0.88%, hold cells 0.67%, clk skew 0.405 ns slow and scan shift (own checks)
     - nothing in the sign-off command; as A

B is a script on A's final database (``ECO_B_BASE``, by default ``build/lanarkite_ra/7_final.odb``), so
``make signoff`` rebuilds A and then applies B's ECO to it.

Revision C is signed off outside a release, in run C20: ``make gds-c`` of ``b153643`` from an empty C
folder on B's final database, ``make views-c``, and C's sign-off command, which gives SIGNOFF PASS for
``lanarkite_ra_c`` (31 groups passed; setup +0.166 ns at slow with 0.25 ns uncertainty, hold +0.029 ns at
fast with 60 ps, no pin over the 0.9 ns data slew limit), with C's own checks passing (ECO share 1.26% of
B's instances, hold cells 0.67%, clk skew 0.393 ns slow, scan shift, four-state reset;
runs/revc_route_mend.rst).
