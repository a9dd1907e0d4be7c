Placement against the macro walls
=================================

IB0 and IB1 each span the whole width of column W, and each coder's segment buffers span column C. Metal1
to Metal4 cannot cross an SRAM (Metal1 and Metal3 are blocked whole, Metal2 and Metal4 by the macro's own
shapes and its Metal4 supply pins), so a vertical wire between two bands of column W, or between two coder
pockets, has to pass the walls through the W/C channel or column E. Beside IB1 the channel is walled on
both sides (IB1 from 671 to 790 um, coder 1's SB1 from 613 to 732 um), and it is the only vertical passage
for column W at that height. Global placement sees none of this and times its wires as straight Steiner
trees.

In runs G8 and G10 the setup slack fell by 4 to 5 ns from placement to the first global route, and the
repairs after it did not recover the loss. This study measures where the loss comes from and tries fixes
at their source, judged at the first global route (``make grt``, stage ``5_1_grt``).

Method
------

Every trial starts from G12's synthesis (commit ``93122df``) in its own build folder, at 4 threads. G12's
RTL misses setup by about 2.6 ns in the selector's prepare paths (``first_of_tile`` to ``prepared_*``),
and in G12 ``repair_timing`` at placement stopped early on them (RSZ-0062, 5,499 endpoints left), so that
G12's placement left -2.17 ns elsewhere. For the trials these endpoints were given two cycles by a
study-only override of ``read_constraints`` (``FLOW_OVERRIDE``, not part of the flow), which stands in
for their RTL fix. Every figure below leaves the ``u_selector.prepared_*`` endpoints out.

Each endpoint's slack was read on the placed database (ideal clocks, placement estimates), on the tree
database (propagated clocks, placement estimates), and on the first global route both with placement
estimates and with ``estimate_parasitics -global_routing``. The last pair isolates the wires from the
changes that the tree and the route balance make. For the nets on the worst paths, the routed length was
summed from the database's route guides by layer and compared with the pins' half perimeter.

Cause
-----

On W0, the flow as it stands, the 200 worst endpoints of the first global route lost 2.36 ns on average
from placement. The tree and the route balance account for none of it (-0.01 ns on average, placement
estimates on both databases) and the wires for all of it (2.70 ns between the two estimates of the same
database). No layer overflowed (36.2% of the resources used), so the congestion report is empty, but the
route guides show where the loss is. The nets that lose most are routed 10 to 15 times their half
perimeter, and nearly all of them lie in or across the channel beside IB1 (W0, loss on the worst path
through the net):

.. code-block:: text

   loss (ns)  net        fanout  half perimeter  routed (um)  pins between
   3.35       _055661_   3       193             2176         (174, 645) and (186, 827), across IB1
   3.21       _023886_   3       199             2191         (895, 614) and (901, 807), in the channel
   2.44       net20717   8       370             2860         (619, 625) and (758, 856), across IB1
   2.02       net24427   2       292             2719         (950, 625) and (954, 913), in the channel

``_023886_`` has all its pins in the channel, yet its guides leave it on Metal5 eastwards over coder 1's
pocket to column E at x = 1780 um, pass SB1 there and come back: the channel's vertical tracks beside IB1
were taken. 300 nets crossed the channel at y = 720 um on Metal2 and Metal4, and global placement had put
939 cells into that passage (x 795 to 995 um, y 598 to 805 um), outside the soft blockage, which covered
only the 61 um where IB1 and SB1 overlap. Most of them are the selection loop: the selector's registers sat
at y 640 to 930 um in the channel (``prepared_limit`` at a mean of (877, 788) um, ``current_*`` at
(902, 917) um), and its 88 ``prepared_*`` nets alone crossed the cut. The worst W0 paths are accordingly
the loop (``gen_coder[0].u_coder.done`` to ``budget``, -0.01 ns on estimates and -2.74 ns on the route)
and the histograms.

The histograms are the second case. Their registers were placed at the bottom of column W, next to the
predictor that reads them, and their update logic ran from the capture registers in the input band through
IB1 to them. Wherever those nets cross IB1 west of the channel, the route has to go east to the channel
and back (1.3 mm from x = 150 um), and behind their small drivers the slews reach 2 to 2.7 ns (G12,
``capture_write`` to ``histogram0[109]``: -0.76 ns on estimates, -6.18 ns on the route).

The coder pockets of column C, which were suspected at first, are not where the loss is. The output
sequencer's ``stage_coder`` to ``chunk_data`` paths were not among W0's worst 400 endpoints. Of the 57
nets on W0's worst paths that run more than 100 um outside their pins' box, 11 have a pin in a coder
pocket. Most of them reach the channel beside IB1, and the few that cross a coder wall inside column C
(``net30077`` from coder 1's pocket to coder 0's, 1,467 um routed against 559 um) lose 0.1 to 0.5 ns on
their worst path. On G12's placement only 39 of 14,001 nets with less than 0.3 ns of slack
had pins that a macro separates from a straight vertical wire.

Trials
------

W1 kept back less of Metal2 and Metal4 in the channel than elsewhere
(``set_global_routing_region_adjustment`` over the channel, on W0's tree). A region adjustment can only
reduce capacity further, and in the gcells at the macro edges, whose capacity is already 0, it wrapped
round (105 GRT-0114 warnings, "reducedCap: 0, 65535"). Metal2 then read 6.7 million tracks, and the route
ended with 23 overflows (GRT-0116). The change was reverted.

W2 makes each soft blockage of the channel span both walls of a facing pair and their keep-outs (598.5 to
804.6 um beside IB1 and SB1, 994.6 to 1200.7 um beside IB0 and coder 1's SB0, 377.1 to 608.5 um beside MD
and coder 2's SB0). The passage then held 13 cells instead of 939, and the selection loop left the worst
endpoints (``budget`` from -2.74 to better than -2.19 ns). The histogram paths became worse, since more of
their logic went west of the channel and crossed IB1 there.

W3 keeps the histogram registers and their update logic (2,303 cells, found from the registers' data
inputs back to other registers, leaving out nets with more than 32 pins) in a region over the input band
during the first global placement, and removes the region after legalization. Global placement counts
every soft blockage of the design into a region's fixed area, wherever it lies, so the input band first
read 263% full (GPL-0301). With the blockages as region boxes, it took the region's bounding box
(811,000 um2) instead. The blockages are therefore taken off for the grouped placement and put back before
the placement after the scan stitch. Every histogram register then stayed in the input band (none did in
W0 and W2), and the histogram paths led the placed timing at -0.72 ns. The first global route did not
converge: 50 extra rounds left overflow, the router then dropped the non-default rule of a clock trunk net
(GRT-0273) and began another 50, and the run was stopped after 13 of them. The input band, which overflowed
at 100 um in run G2, cannot also take the histograms' 2,300 cells and their wiring.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Placed WNS (ns)
     - First-route WNS (ns)
     - Overflow
     - Gap (ns)
     - Worst at the first route
   * - W0
     - ``93122df``
     - none
     - -0.731
     - -2.764
     - 0 (36.2%)
     - 2.03
     - ``done`` to ``u_selector.next_prepared`` and ``budget``
   * - W1
     - ``e39fabb``
     - less reserve in the channel (first route only)
     - as W0
     - not timed
     - 23 (GRT-0116)
     -
     - failed
   * - W2
     - ``5d3d445``
     - channel blockages over both walls
     - -0.934
     - -4.513
     - 0 (35.3%)
     - 3.58
     - ``capture_data`` to ``histogram0``; outside the histograms -2.19
   * - W3
     - ``c4b42ea``
     - W2 and the histograms held in the input band
     - -0.722
     - not reached
     - not removed after 50 rounds
     -
     - stopped
   * - G13 (reference)
     - ``d303780``
     - none, main
     - +0.131
     - -3.707
     - 0 (35.7%)
     - 3.84
     - ``capture_data`` to ``histogram0``; outside the histograms -2.12 (``prepared_fit_limit`` to ``base``)
   * - W4
     - ``7e8db56``
     - W2's blockages on the registered histogram update
     - +0.189
     - -2.378
     - 0 (35.2%)
     - 2.57
     - ``budget`` to ``u_rate_predictor.divide_step`` and the block start's other loads

W1 to W3 were reverted, since none of them improved the worst slack at the first global route. The placed
WNS of W0 and W2 is a coder's own write-queue path (``mel_length`` to ``u_write_queue``), which lies inside
coder 2's pocket and keeps its slack on the route.

Registered histogram update (W4)
--------------------------------

W4 takes W2's blockages again, on RTL in which the input buffer registers each bin's lane count in its
write stage and adds it into the bins one cycle later (``351f136``), so that the bins' 11-bit adders no
longer sit behind the capture registers. Unlike W0 to W3, W4 and its reference G13 are whole runs from
their own synthesis at 4 threads, without the override, since main carries the selector's RTL fix and the
``prepared_*`` endpoints count again. W4 differs from G13 (main ``d303780``) only in the RTL change and the
blockages. The first-route figures were read on each run's ``5_1_grt`` database with
``estimate_parasitics -global_routing``, as the repair stage prints them.

.. list-table::
   :header-rows: 1

   * - Stage (worst setup slack, ns)
     - G13
     - W4
   * - placement
     - +0.131
     - +0.189
   * - clock tree
     - +0.234
     - +0.218
   * - first global route
     - -3.707 (TNS -835)
     - -2.378 (TNS -321)
   * - after electrical repair
     - -1.623
     - -1.007
   * - after setup and hold repair (``5_2_grt_repair``)
     - -0.026
     - +0.051

The passage beside IB1 held 20 placed cells in W4 against 903 in G13. At the first global route the
histograms have left the worst list: the paths into the bins have +0.42 ns or more in W4
(``write_half`` to ``histogram1[65]``), against -3.71 ns in G13. There the first gate behind a capture
register, in the input band at (216, 809) um, drove its net across IB1 to (214, 650) um and took 3.9 ns:

.. code-block:: text

   G13                                    fanout  cap (pF)  slew (ns)  delay (ns)
   u_input_buffer.capture_data[44]/Q      6       0.285     1.473      1.290
   _113699_/Y (sg13g2_nor3_1)             1       0.231     4.440      3.918
   ... histogram0[32]/D                                                 slack -3.707

The selection loop gained too, from -2.12 to -0.68 ns at worst for the ``prepared_*`` starts, as W2's
blockages had done for W0's.

W4's worst paths are now the block start's fan-out. They run from ``budget`` through the start decision
to the loop's registers: the share divider's ``divide_step`` first (-2.38 ns, -0.24 ns in G13), then
``share_valid``, ``divisor``, ``budget`` itself and the selector's state (``coding_active``,
``half_state``, ``current_*``). The ``budget`` registers are spread on both sides of IB1 (``budget[1]``
in the input band at (636, 896) um), the start decision is placed below IB1 by the divider, and most of
its loads are in the selector and the coders across the channel (x 935 to 1,412 um, y 832 to 945 um). The
repair buffers take the start net up through the input band on its way there, and the divider's branch
is taken off in the input band and brought back down, so the worst path passes IB1 three times, each
time through the channel:

.. code-block:: text

   W4                                     location (um)  cap (pF)  slew (ns)  delay (ns)
   budget[1]/Q (sg13g2_sdfrbpq_1)         (636, 896)     0.186     1.174      1.120
   _064278_/Y (sg13g2_inv_1)              (671, 627)     0.194     1.160      1.594
   _081409_/Y (sg13g2_nand3_1)            (681, 359)     0.005     0.250      0.403
   _081434_/X (sg13g2_and4_1)             (513, 601)     0.025     0.198      0.601
   place21833/X (sg13g2_buf_8)            (600, 835)     0.174     0.166      0.474
   place21599/X (sg13g2_buf_1)            (529, 805)     0.209     1.082      0.890
   _081450_/Y (sg13g2_a21oi_1)            (534, 643)     0.009     0.268      0.576
   u_rate_predictor.divide_step[0]/D                                        slack -2.378

The register stage did not put the crossing of IB1 between two registers. Global placement put the 48
bin-count registers (``write_bin_count``) below IB1 beside the bins (x 17 to 209 um, y 248 to 546 um),
not beside the capture registers, so the exponent and lane logic still crosses IB1 in one cycle. Those
paths fail by up to 0.91 ns (``capture_first`` to ``write_bin_count[32]``), and the lane mask that they
share with the SRAM write data takes ``capture_first`` to ``u_ib0.write_data`` to -0.98 ns (+0.84 ns in
G13).

After the repair on global-route wires W4 ends at +0.051 ns against G13's -0.026 ns, with less repair
(342 buffers in 282 nets by the electrical repair against 428 in 309, and 40 buffers by the setup repair
against 169). Neither stage reported overflow. W4 is kept: its blockages stay with the registered update.

Earlier attempts
----------------

Before this study, placement fences were tried on a branch of their own, with no figures kept:

- fences for the selection loop and the output sequencer inside timing-driven global placement, which
  stopped on RSZ-2008;
- the same fences in a second, wire-length placement pass after the timing-driven one;
- a trial global route inside the placement stage for the repair's parasitics, which was too slow on the
  clock nets before the tree;
- a fence for the selection loop alone, in the one timing-driven placement.

None of them reached a good first global route.

Next steps
----------

The bin-count registers should stay in the input band, for example by a region over the input band for them
and the exponent and lane logic that feeds them, rather than for the whole update as in W3. The ``budget``
registers and the start decision should stay on one side of IB1, and the divider's branch of the block
start should leave the start net below IB1, before the net goes up to the selector. The coders'
``mel_length`` to ``coder_length_front`` paths read -0.95 ns on W4's first route and belong to the loop's
RTL.

Not checked
-----------

W0 to W3 ran to the first global route only. W4 ran through the repair on global-route wires and the
shift-mode hold fix after it (``make global-route``); the detailed route and sign-off were not run on it.
The lower Metal2 reserve in the channel that W1 aimed at was not tried in another form.
