First synthesis and the coder count
===================================

The first synthesis of the whole RTL (commit ``0a62a03``, NUM_CODERS = 3) mapped to 66,920 cells on the
slow library, 4,342 of them ``sg13g2_buf_1`` and 11,530 flops, with 1.11 mm2 of standard cells before scan
replacement. The plan assumed about 32,000 cells and 0.74 mm2. The counts per unit, each synthesized on
its own and mapped to the IHP library, are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Note
   * - ``ra_ht_coder`` (each of 3)
     - 12,449
     - 2,240 flops, of which 769 in the write queue and 320 in the MEL buffer
   * - ``ra_packet_builder``
     - 10,090
     - record queue, tag-tree node state, header packer
   * - ``ra_rate_predictor``
     - 5,573
     - one plane a cycle, thresholds held for the next block
   * - ``ra_input_buffer``
     - 4,319
     - skid, framing, two 16-bin histograms
   * - ``ra_selector``
     - 3,743
     -
   * - ``ra_registers``
     - 2,753
     -
   * - ``ra_ring_node``
     - 1,333
     -

The question was then which NUM_CODERS (2 to 4) comes nearest 32,000 cells. Two coders give about 54,500
cells, so we ran the bench's workload with NUM_CODERS = 2.

.. code-block:: text

   FIGURE cycles_per_block 290        (NUM_CODERS = 2, test=workload)
   FIGURE cycles_per_block 269        (NUM_CODERS = 3, test=workload)

With two coders a coder that holds both halves cannot sit a block out, because the other coder alone is
fewer than the two that a block needs, so the coders stall whenever one segment is still leaving. The
workload then runs at 290 cycles a block against the limit of 272. The design is therefore built with
three coders, the planned count. Without its buffers and ties the netlist has 62,578 cells, under the
specification's ceiling of 64,000, but the outline grows with it (see the floorplan derivation in
doc/spec.rst).

Open: the coder is about twice the size that the planned 32,000 cells imply. Most of it is the MagSgn
path (64 bits a cycle through packing, stuffing and the write queue), which we did not cut.
