Global route congestion in the input tile
=========================================

The first global route of the full design (from the clock tree of run P3, outline 2330 by 1800 um) kept
iterating to remove overflow and was stopped. A diagnostic route of the same database with eight
overflow iterations (G2) ended with this:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          351395        182889           52.05%             1 /  5 / 1790
   Metal3          661984        316256           47.77%            10 /  1 / 312
   Metal4          649249        126557           19.49%             1 /  8 / 1946
   Metal5          893877        137337           15.36%            12 /  1 / 172
   Total          2556505        763039           29.85%            24 / 15 / 4220

The die as a whole used only 30% of its resources, so the overflow was local. Binned by 100 um squares
from the congestion report, all of it lay in column W between 700 and 1100 um of height, and in the
mouth of the channel between columns W and C at the same height:

.. code-block:: text

   y \ x (100 um)    0    1    2    3    4    5    6    7    8    9
   1100              0    0    0    0    0    0    0    0   29   13
   1000              9    0   27  126  126  126  117  271  232   36
    900             89    0   24  112  112  112  104    3    0    0
    800            149  168  120  109   88   84   18    2    0    0
    700            321  308  220  209  165  154   33  180  143   12

That is the input band between IB0 and IB1, 100 um high, and the predictor band below IB1, 70 um high.
The input band holds the pin rows of both input halves (64-bit data in and out, address and controls of
each), the capture and broadcast registers and the two histograms, and the quad broadcast leaves it
eastwards through the channel. Metal1 to Metal4 cannot cross the macros, so every wire of the band has
to leave through the band itself or the channel, and the vertical layers next to the pin rows ran out.

Fix (G3): the input band was widened to 220 um, the predictor band to 160 um and the header band to
120 um, and the keep-out in front of each macro's pin row to 15 um (10 um at the sides), so that the pin
rows have free vertical tracks. Column W still fits, with the top of PS0 at 1678 um. The same RTL
(``2bbb9f0``) then routed globally with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          354399        191624           54.07%             0 /  0 /  0
   Metal3          662315        326048           49.23%             0 /  0 /  0
   Metal4          654929        138692           21.18%             0 /  0 /  0
   Metal5          895327        197814           22.09%             0 /  0 /  0
   Total          2566970        854178           33.28%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Run
     - Input / predictor band (um)
     - Pin-row keep-out (um)
     - Placed WNS (ns)
     - Overflow
   * - G2
     - 100 / 70
     - 8
     - +0.057 (P3)
     - 4,220
   * - G3
     - 220 / 160
     - 15
     - -0.067
     - 0

After the clock tree, G3 had a worst setup slack of +0.026 ns and hold of +0.015 ns, with clk insertion
from 2.205 to 2.569 ns and 0.364 ns of skew at the slow corner.

After the route, the stage repairs setup and hold on the global-route parasitics and routes the changed
nets again. In G3 the setup repair started from -6.338 ns (3,283 endpoints, led by the test-mode reset
bypass from ``rst_n`` to every flop, whose buffers were sized for placement wires) and ended at -1.056 ns
on 32 endpoints, led by the SITOUTS counter of the register file:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |   WNS  |  StTNS | Viol | Worst
   0*   |       0 |       0 |        0 | ... | -6.338 | -436.1 | 3283 | coder_plane[10]/D
   final|      11 |     480 |      198 | ... | -1.056 |  -65.8 |   32 | u_registers.sitouts[30]/D

Hold repair then found 1,006 endpoints, the worst on a scan path (-0.840 ns at
``u_input_buffer.queue_data[28]/SCD``), and the incremental route that followed stopped with GRT-0232 on
two overflowed cells, both in the channel between columns W and C beside the south edge of IB1:

.. code-block:: text

   violation type: Vertical congestion
     srcs: ... u_ring_node.request_hold_data[25] ... clknet_7_39__leaf_clk_regs
     comment: capacity:6 usage:7 overflow:1
     bbox = (842.4000, 662.4000) - (849.6000, 669.6000)
   violation type: Vertical congestion
     srcs: ... next_thresholds[22] ...
     comment: capacity:9 usage:10 overflow:1
     bbox = (792.0000, 669.6000) - (799.2000, 676.8000)

The channel carries the quad broadcast, the predictor's 512 threshold bits and the ring node's held data
north past IB1, and the repair buffers filled its last tracks. Run G4 widens both channels from 80 to
120 um (column E keeps about 500 um), with everything else as in G3.

G4 (channels at 120 um, RTL ``2bbb9f0``, settings of commit ``4851141``) placed at +0.059 ns and met
setup and hold after the tree (+0.001 / +0.030 ns, skew 0.514 ns slow). The first global route was again
clean (0 overflow, 33.8% of the resources). The setup repair on its parasitics started at -9.308 ns and
ended at -1.340 ns on 15 endpoints, led by the predictor's threshold multiplier
(``u_rate_predictor.threshold_carry[23]``), and the hold repair started at -0.565 ns on an input port
register. The incremental route then stopped on GRT-0232 again, now on seven cells with an overflow of
one each, six of them in the widened channel beside IB1 at 705 to 713 um:

.. code-block:: text

   comment: capacity:20 usage:21 overflow:1
   bbox = (799.2000, 705.6000) - (806.4000, 712.8000)
   srcs: ... u_input_buffer.capture_data[11] u_input_buffer.capture_data[41] u_ring_node.request_hold_data[18]

So the wider channel did not take the overflow away; it moved with the channel. The nets are the input
buffer's capture and broadcast stages and the ring node's held data, and the placer and the repairs
filled the channel with their cells. The next run keeps cells partly out of the channel mouths beside
the macros (a partial placement blockage) so that the wires keep their tracks there, and times the
predictor's threshold multiplier over two cycles. Neither was run in this session, and the design has
not been routed in detail.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel (um)
     - Placed WNS (ns)
     - After the tree (ns)
     - First route overflow
     - After repair: WNS, endpoints
     - Incremental route
   * - G3
     - 80
     - -0.067
     - +0.026 / +0.015
     - 0
     - -1.056, 32
     - 2 cells over
   * - G4
     - 120
     - +0.059
     - +0.001 / +0.030
     - 0
     - -1.340, 15
     - 7 cells over
