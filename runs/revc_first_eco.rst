Revision C: the early drop as a functional ECO on B (runs G19, B21 and C1)
==========================================================================

G19 and B21: A and B again, on a new machine
--------------------------------------------

``make gds-b`` of ``b7b5d4c`` (the flow inputs of release 1.2, ``196aa10``) ran from an empty build folder on
a replaced machine, 21:50 to 00:15, at A's 8 threads and B's 4. Every stage figure equals G17's and B19's:
71,212 cells after synthesis (1,176,452.5 um2), placement +0.189 ns, clock tree +0.218 ns, first global
route -2.637 ns, global route -0.083 ns, routed -0.495 ns, and B's three rounds changed 761, 98 and 9
instances. B's extraction read by C's ECO gave +0.257 ns setup and +0.030 ns hold, as B20's sign-off.
Neither revision's sign-off command was run in this pass.

C1: the patch on B's final database
-----------------------------------

The RTL change is ``eco/rtl_c.patch`` (``77407e6``). Synthesized with A's script and settings it gives
71,385 cells, and a register-matched compare against A's netlist (``scripts/eco_c_compare``, yosys
``equiv_simple`` with registers matched by name) proves every register but 12, the drop flags, the stall
request and ``dropped`` of each coder, as the patch intends. The patch adds 24 flops (``backlog[6:0]`` and
``block_coarsest`` in each coder) and their cones hold 595 cells, well under the 2% of B's instances at
which C would be built through A's flow instead.

``flow/eco_c.tcl`` (as of ``7225d59``, frozen list of ``80199b6``) read B21's final database, rewired 12
register inputs, placed 595 cone cells, 24 new flops and 24 tie cells in free sites, and removed 44 of B's
gates that had lost every load. Every new flop went on a leaf of its own coder's clock gate with room, so
no leaf buffer was added. B's repair round (``flow/eco_b.tcl``) then ran on the routed result.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns, slow)
     - Hold (ns, fast)
     - Instances against B
   * - B21, extracted
     - +0.257
     - +0.030
     - 99,313
   * - C1 round 1, patch on estimates
     - -3.970, then +0.032 after repair with buffers
     - +0.030
     - 824 added, 44 removed (0.87%)
   * - C1 round 1, routed and extracted
     - -1.397
     - +0.029
     -
   * - C1 round 2 (B's repair, sizing only)
     - -0.178 on estimates, -0.289 at finish
     - +0.010
     - 61 added, 12 resized
   * - C1 sign-off
     - -0.769 (3 endpoints)
     - +0.018
     - 874 added, 44 removed, 3 resized (``frozen``); 0.97% in C's own check

The worst paths end at ``queue_nearly_full`` of coders 2 and 0, from ``u_vlc_aligner.in_valid`` through
about 22 levels, where A had 9. The backlog compare and the withdrawal of the request both feed that one
register, and the cone's wires got about 1.4 ns longer than the estimate once routed. A second try (C2)
placed the new flops beside their leaf buffers and read -2.09 ns after its first route, so it was stopped.
Sizing alone does not recover this. The next steps are a repair round with buffering on the routed
cone, or a register stage in the patch's compare, which would change the rule's timing and its
specification.

Sign-off
~~~~~~~~

``signoff run signoff/lanarkite_ra_c.toml -j 6`` on C1 gave SIGNOFF FAIL with 24 groups passed
(runs/c1_signoff.txt). Bench (270 cycles a block, with dense content in the workload run), coverage,
mutants, gate-level bench, equivalence, the RTL compare, crossings, frozen, DRC, antennas, grid and IR
passed. The failures:

- routing, lvs and parasitics: one open net, ``eco_c_net_1140``, between two new cells 15 um apart, left
  with a 0.06 um stub by the ECO's first route although the router reported no violation. The flow has no
  connectivity check after an ECO's route.
- slack: setup -0.769 ns, above.
- clocks: 207.5 ps of slew at typical on the clock pin of coder 0's ``backlog[4]``, in the middle of a
  sparse leaf's registers.
- electrical: ``rst_n`` reaches patch logic without its input buffer. The ECO looked for the port's buffer
  only where it was the port net's single load; ``flow/eco_c.tcl`` now looks for it in every case, which
  has not been run.
- record: ``runs/signoff.csv`` has no row for C.

C's own checks on C1 pass: scan shift through all eight chains at their new lengths (1706, 1708, 1703,
1709, 1710, 1702, 1702 and 231 on ring_clk), the four-state reset check on the patched RTL, ECO size and
hold cells (0.67% of cell area), clk skew 0.400 ns slow and 0.211 ns fast, insertion 2.125 ns slow. Each
was seen to fail on its bad input. Power rose from 114.0 to 120.4 mW. The workload run of C's bench also
plays the stall, dense and tail content, so its activity differs from B's, and how much of the rise comes
from that was not read. ``make gds-c`` and ``make signoff`` have not run end to end: C1's rounds were run
by their commands, and the Makefile now has three rounds where C1 had two.

.. image:: c1_layout.png
