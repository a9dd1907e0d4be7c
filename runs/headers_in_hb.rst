Headers waiting in HB at a reset (G21, B24, C21)
================================================

The packet builder counts the headers that wait in HB for their precinct's segments to leave, and a reset
or restart must clear that count together with the queue's pointers. A version of
``rtl/ra_packet_builder.sv`` that clears only the pointers (``tests/cases/header_used_kept.patch``) passed
all twelve bench runs on ``e8c9b17``. A header waits in HB only from its encoding until its precinct's
last segment has left, and on ``e8c9b17``'s records no reset or restart fell in such a window. The build
of ``make header-counts``, run on those records, found no header waiting at any restart of the framing
run nor at the reset_clk run's ``rst_n``.

Fix
---

The bench is unchanged. The records of the two runs now place a reset and a restart where headers are
waiting, and follow each with one-quad precincts whose headers are needed within a few cycles of their
selection (doc/verification.rst, "Headers waiting in HB"). ``model/gen_cases.py`` makes the records.

.. list-table::
   :header-rows: 1

   * - Run
     - Headers waiting (``make header-counts``)
     - ``header_used_kept.patch`` on ``e8c9b17``
     - ``header_used_kept.patch`` now
   * - ``test=reset_clk``
     - 4 at ``rst_n``
     - passes
     - ``MISS 147204 ns: header of precinct 16..16: byte 0 is fc, expected c0``
   * - ``test=framing``
     - 2 at the fourth restart, 0 at every other
     - passes
     - ``MISS 65918 ns: header of precinct 22..22: 5 bytes, expected 3``

``make bench`` and ``make bench-c`` pass all twelve runs (framing 0.25 s, reset_clk 0.14 s), and every
entry of ``make bench-cases`` (18) and ``make bench-cases-c`` (10) gives its miss. ``make -C model
check`` passes.

Sign-off
--------

The build folders of earlier sessions were gone, so each revision's layout was made again with the
committed flow of ``e8c9b17`` from an empty folder: G21 is ``make gds``, B24 is ``make gds-b`` on G21 and
C21 is ``make gds-c`` on B24. Each revision's sign-off command was then run with the records of ``d217f6a``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Bench, gate-level bench, mutants
   * - G21 (``runs/g21_signoff.txt``)
     - SIGNOFF PASS, 30 passed, record 16 of 16
     - +0.181
     - +0.050
     - 113.82
     - 16 of 16, 24 of 24, 2 of 2
   * - B24 (``runs/b24_signoff.txt``)
     - SIGNOFF PASS, 31 passed, record 16 of 16
     - +0.257
     - +0.030
     - 113.99
     - 16 of 16, 24 of 24, 2 of 2
   * - C21 (``runs/c21_signoff.txt``)
     - SIGNOFF PASS, 31 passed, record 16 of 16
     - +0.166
     - +0.029
     - 120.54
     - 16 of 16, 24 of 24, 2 of 2

The figures of G21, B24 and C21 equal those of G18, B20 and C20 in every digit that ``runs/signoff.csv``
keeps, and ``scripts/layout_image.py`` draws G21's GDS byte for byte as ``runs/g17_layout.png``. C21's
route mend repeated C20's first pass (1 buffer added, 10 cells resized, 28 wires removed), and its second
pass found nothing to mend. The mutant draw of
sign-off keeps its one survivor in ``u_md.read_pending`` (doc/verification.rst).

Not run
-------

The own checks of each revision (``make own-checks``, ``own-checks-b``, ``own-checks-c``) were not run
again, since neither the RTL nor the flow changed. The bench's count of waiting headers is read only by the
build that ``make header-counts`` makes, since the bench checks the block at its ports alone.
