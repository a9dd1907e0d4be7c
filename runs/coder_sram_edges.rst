Coder SRAM edges in column C
============================

Up to run G6 the segment buffers of neighbouring coders abutted in column C, the SB1 of coder k (MX)
directly on top of the SB0 of coder k+1 (R0), with their pinless edges touching. On G6F's GDS the kit's
deck marked 2,576 M2.b and 516 NW.b1 there (third_full_pass.rst). Sign-off passed drc because it leaves
the macros' insides to the kit, so whether these SRAMs may abut was left open. The floorplan now leaves
20 um between them (``coder_stack_gap``), and ``make macro-edge-drc`` checks the facing edges directly.

The check finds each facing pair in the floorplan database, places the two macros' layouts from the kit
at their placed locations and orientations in a GDS of their own, and runs the kit's ``run_drc.py`` on it
(main rules, flat mode, 4 processes). It runs the same deck on one macro alone. A marker within 5 um of
the facing edges counts against the edge unless the lone macro has the same marker in the same place.

Results
-------

Both runs read the same floorplan database, with the 20 um gap of commit ``346ec46`` (SB1 of coder 0
from y 1205.74 um, SB0 of coder 1 up to 1185.74 um), and ran the check at commit ``6d715df`` through
``make macro-edge-drc``. The abutted run adds ``EDGE_CASE=tests/cases/macro_edge_abutted.tcl``, which
moves each SB0 up against the SB1 of the coder above, as in G6.

.. list-table::
   :header-rows: 1

   * - Placement
     - Pair
     - Markers in the 5 um band
     - Of them, the macro alone has
     - Kit DRC time
   * - abutted
     - coder 0 SB1 / coder 1 SB0
     - 1,288 M2.b
     - 0
     - 829 s
   * - abutted
     - coder 1 SB1 / coder 2 SB0
     - 1,288 M2.b
     - 0
     - 649 s
   * - 20 um gap
     - coder 0 SB1 / coder 1 SB0
     - none
     - none
     - 728 s
   * - 20 um gap
     - coder 1 SB1 / coder 2 SB0
     - none
     - none
     - 771 s

.. code-block:: text

   pair 0: gen_coder[0].u_coder.u_sb1.u_macro MX and gen_coder[1].u_coder.u_sb0.u_macro R0, gap 0.000 um,
     band (994.98,1200.74;1779.46,1210.74), 3336 markers, 0 new outside the band, 829 s
     M2.b                     in band   1288  alone      0  edge   1288
   FAIL macro-edge-drc: markers in the band that the macro alone does not have: M2.b 2576 (2 facing pairs,
     gap 0.000 to 0.000 um, band 5.0 um, kit DRC 1822 s)
   pair 1: gen_coder[1].u_coder.u_sb1.u_macro MX and gen_coder[2].u_coder.u_sb0.u_macro R0, gap 20.000 um,
     band (994.98,588.54;1779.46,618.54), 2048 markers, 0 new outside the band, 771 s
     no marker in the band
   PASS macro-edge-drc: no marker in the band beyond the macro's own (none) (2 facing pairs,
     gap 20.000 to 20.000 um, band 5.0 um, kit DRC 1887 s)

With the lone macro's run (344 s abutted, 388 s with the gap), ``make macro-edge-drc`` took 30 min 24 s
abutted and 31 min 29 s with the gap, on a machine loaded by other runs.

The macro alone has 1,024 markers, all metal1_pin_Offgrid, and every pair repeats them
exactly outside the band (0 new markers there), which also confirms the placement of the lone macro's
markers. Each macro's Metal2 stops 25 nm inside its pinless edge, so abutted they stand
50 nm apart against M2.b's 0.21 um. Two walls of 1,288 markers each make the 2,576 of G6F.

Notes on the method
-------------------

In deep mode, as sign-off runs it, the kit's report lists a marker once for all instances of a cell and
gives one example placement. The first abutted run, in deep mode, showed 14 M2.b markers at one edge, 10
in the column cell and 4 in the array cell, which with 128 columns and 2 arrays along the edge make the
1,288 of a flat run. The check runs the deck in flat mode, so it counts every marker where it lies.

Not checked
-----------

- NW.b1. No NW.b1 marker appears on an abutted pair alone, nor in a flat run of the nwell table on a clip
  of G6E's GDS around the upper wall (x 980 to 1795 um, y 1180 to 1212 um, with its rows and grid), which
  did repeat the 1,288 M2.b. Where the 516 NW.b1 markers of G6F lay is not found, and the check's band
  would not see them if they involve shapes beyond the two macros.
- The kit's extra rules. Flat, they did not finish in 8 minutes on the macro alone. In deep mode they
  marked nothing on the abutted pair of coders 0 and 1, nor on the macro alone.
- Density, which needs the chip's fill, and the standard-cell rows, grid and fill around the macros,
  which are not in the clip. Sign-off's drc covers those on the whole GDS.
