Clock structure studies CK1 and CK2, and G7's tree
==================================================

Run G6E met neither clock target: clk insertion ran from 2.16 to 3.88 ns and skew was 1.73 ns at the
slow corner on its routed wires. Study GX6 had shown that the stock tree builder puts buffers on the
wrong side of the SRAM walls, whose nets then detour through the W/C channel or column E. These studies
try the region structure of flow/clock_tree.tcl (specification, "Clock tree") on the current floorplan,
with the 20 um gaps between coder SRAMs, before any detailed routing.

All three place G6E's synthesized netlist (commit ``c0b92cd`` of the RTL, flow before ``346ec46``) on the
new floorplan, with 4 or 6 threads. Placed worst setup slack was +0.154 ns. The figures come from
scripts/clock_targets.tcl, which reads each register's and SRAM clock pin's rising arrival without
derates, on placement estimates after the tree and on the global route's guides after it.

CK1: regions and trunk
----------------------

The first version put each clock gate among its registers and let it drive its home region directly,
with entries for its registers in other regions. The weak gate cell (sg13g2_slgcp_1) then drove the
gated net and the tree's root over long wires, and the coder gates' groups arrived 2.9 to 3.2 ns late.
A buffer after each gate, an entry for every region of a gated net (so that each group can be padded on
its own), and buffers every 300 um instead of 150 um in the region trees brought the latest group mean
from 3.18 to 2.47 ns. Balancing then gave group means of 2.27 to 2.44 ns for clk.

.. code-block:: text

   clock trunk clk: pin buffer at 894.7 13.3, root at 895.0 914.0, 3 taps
   clock balance round 1: latest group mean 2.472 ns, 20 points padded
   PASS clk_insertion_slow_ns 11518 sinks, 1.752 to 2.388 ns (target 3.0 ns)
   FAIL clk_skew_slow_ns (target 0.60 ns)

The skew of 0.64 ns came from the SRAM clock pins: the buffer of each SRAM is fed from the input of the
nearest leaf buffer, which for coder 0's two SRAMs was high in its tree (1.75 and 1.76 ns against a
register mean of 2.25 ns).

CK2: SRAM clock pads
--------------------

Each SRAM clock buffer now gets pads up to the registers' mean arrival less 0.15 ns. On placement
estimates the targets passed: clk 2.002 to 2.388 ns (skew 0.386 ns) slow and 0.901 to 1.241 ns (0.340 ns)
fast, ring_clk 0.165 and 0.093 ns of skew. The first global route had no overflow (7.73 m of wire).

On the global route's guides, judged against 2.7 ns and 0.45 ns to leave room for extraction, the skew
failed:

.. code-block:: text

   parasitics from the global route
   PASS clk_insertion_slow_ns 11518 sinks, 1.632 to 2.438 ns (target 2.7 ns)
   FAIL clk_skew_slow_ns (target 0.45 ns)
   PASS clk_insertion_fast_ns 11518 sinks, 0.742 to 1.263 ns (target 2.7 ns)
   FAIL clk_skew_fast_ns (target 0.45 ns)
   PASS ring_clk_skew_slow_ns (target 0.45 ns)

The early sinks were the 38 registers of coder 0's gated clock in the north stretch of the channel, at
1.63 ns on the route against 2.0 ns estimated. The clock guides (scripts/clock_guides.tcl) show why: the
nets that a clock gate's buffer drives to its entries in other regions detour round the walls, and so
does the tree inside some regions.

.. code-block:: text

   u_input_buffer.gated_clk                           extra    1522 guide    3420 hpwl    1898
   gen_coder\[2\].u_coder.coder_clk                   extra    1333 guide    2873 hpwl    1540
   gen_coder\[1\].u_coder.coder_clk                   extra     946 guide    2297 hpwl    1351
   clknet_0_clock_clk_channel1                        extra     703 guide    1217 hpwl     514

Placement estimates cannot see these detours, so the balance is done again after the first global route
(flow/grt_repair.tcl), on the route's parasitics, before any other repair. The north of column W also
became three regions (header band, the strip above PS0, and the open stretch east of the stack), since
its tree could otherwise place buffers on HB and PS0.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - G6E (stock tree, routed)
     - CK1 (placement)
     - CK2 (placement)
     - CK2 (global route)
   * - clk insertion (ns)
     - 2.158 to 3.884
     - 1.752 to 2.388
     - 2.002 to 2.388
     - 1.632 to 2.438
   * - clk skew (ns)
     - 1.726
     - 0.636
     - 0.386
     - 0.806
   * - clk skew, fast (ns)
     - 1.330
     - 0.430
     - 0.340
     - 0.520
   * - ring_clk skew (ns)
     - 1.574
     - 0.165
     - 0.165
     - 0.147

G7: a copy of each clock gate in every region
---------------------------------------------

G7 is the full run on the current synthesis (every RTL register kept, commit ``6f5c2aa``). Its first tree
(flow ``346ec46``) passed on placement estimates, but its first global route read clk up to 3.15 ns at the
slow corner: the input buffer's gated net ran from its gate in the input band to entries in six regions
round IB0 and IB1, with 5,357 um of guide for 1,997 um of half perimeter. Padding cannot help a group that
is late, so the tree now puts a copy of each clock gate, with the same enable and test enable, in every
region that holds the gate's registers (commit ``70798a6``), and no gated net crosses a wall. The clk
trunk then has two taps a band, driving 26 gates and copies and 12 entries.

.. code-block:: text

   clock balance round 1: latest group mean 2.348 ns, 36 points padded
   clock tree worst setup slack 0.188 ns, hold 0.027 ns
   shift, before: worst hold slack -0.217 ns, setup 4.544 ns
   shift, after: worst hold slack 0.023 ns, setup 4.544 ns

On the first global route (no overflow, 34.6% of the resources used) the clock targets passed with the
margins kept for extraction:

.. code-block:: text

   parasitics from the global route
   PASS clk_insertion_slow_ns 11684 sinks, 1.779 to 2.177 ns (target 2.7 ns)
   PASS clk_skew_slow_ns (target 0.45 ns)
   PASS clk_insertion_fast_ns 11684 sinks, 0.814 to 0.967 ns (target 2.7 ns)
   PASS clk_skew_fast_ns (target 0.45 ns)
   PASS ring_clk_insertion_slow_ns 231 sinks, 1.034 to 1.108 ns (target 2.7 ns)
   PASS ring_clk_skew_slow_ns (target 0.45 ns)

The clock guides are 1.19 times their half perimeters over 2,403 nets (G6E's tree: 1.36), and two nets
run more than 500 um beyond theirs, both trunk taps that fan out to both sides of the channel:

.. code-block:: text

   clock_tap_clk_1_0                                  extra    1058 guide    2902 hpwl    1843
   clock_tap_clk_2_0                                  extra     777 guide    2974 hpwl    2197
   clknet_0_clock_u_input_buffer_u_clock_gate_u_cell_channel1 extra     464 guide     886 hpwl     422
   clknet_0_clock_clk_header_band                     extra     436 guide     850 hpwl     414

The target of at most about 100 um beyond the half perimeter is therefore not met: the 15 worst clock nets,
which the script lists, all exceed
it by more than 200 um. For a net with more than two pins the half perimeter is only a lower bound on its
length, and the worst of them are the taps, whose pins lie on both sides of the channel.

Sign-off's ``clocks`` group could not be run on the global-route database: it extracts routed wires and
stopped with "extraction found no routed net". It is judged on the routed design only.

.. figure:: g7_clock_tree.png

   G7's clock tree after the first global route (scripts/clock_tree_png.py). Macros are grey, the trunk,
   clock gates and their buffers red, entries and pads orange, the tree builder's buffers blue. Each line
   joins a driver to one of its loads, straight, so a line that crosses a macro is not a wire over it.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - G6E (stock tree, routed)
     - G7 first tree, flow ``346ec46`` (placement)
     - G7 first global route
   * - clk insertion (ns)
     - 2.158 to 3.884
     - 2.037 to 2.613
     - 1.779 to 2.177
   * - clk skew (ns)
     - 1.726
     - 0.576
     - 0.398
   * - clk skew, fast (ns)
     - 1.330
     - 0.330
     - 0.153
   * - ring_clk skew (ns)
     - 1.574
     - 0.081
     - 0.074
   * - clock guides over half perimeter
     - 1.36
     -
     - 1.19
