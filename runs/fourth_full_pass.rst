Fourth full pass: G7 and G7R
============================

G7 is the first full run with the region clock structure, the 20 um gaps between coder SRAMs, the
synthesis that keeps every RTL register, the shift-mode hold repair after the tree and after the global
route, and the reordered ECO. G7R is G7's detailed route taken straight to GDS, without the ECO stage, so
that drc and the other sign-off checks could start while the ECO ran.

G7 ran with 8 flow threads. Synthesis to the first global route came from ``make eco`` at commit
``70798a6`` (the tree with a copy of each clock gate in every region). A chain of the stage commands
then ran the balance on the first global route (``flow/route_balance.tcl`` at ``ba6e42c``), the repair on
global-route wires, the shift-mode hold repair, the detailed route, the ECO (``flow/eco.tcl`` at
``9186263``) and the finishing step (``flow/finish.tcl`` at ``3467f87``), because stops had to be mended
in between and make would have started the tree again. The flow at the head of this record's commit runs
the same commands; it no longer has the placement step that gave the clock-gate enable cones their own
drivers, which found no net in G7.

Stops and mends
---------------

- The first tree of G7 (``346ec46``) gave clk up to 3.15 ns on the first global route: the input buffer's
  gated net ran round IB0 and IB1 to six regions. Each region now gets a copy of the gate
  (runs/clock_structure.rst). The tree, shift repair and first route were run again.
- The balance on the global route stopped repair_design and then repair_timing with "EST-0104
  inconsistent parasitics state" once its rounds had routed their pads incrementally in the repair's own
  session. It became a session of its own between the first route and the repair.
- The ECO's electrical repair after the hold repair stopped with RSZ-0074 ("found route to 1 pins,
  expected 2") on a net that the hold repair had changed, and left 98 pins over the slew limit. The ECO
  was started again with an electrical repair of the routed wires first as well.
- The first sign-off of G7R stopped in every check that reads the netlist: the tree's taps, root and pads
  had output nets named like themselves, which Verilog cannot hold ("Cannot add cell
  clock_pad_clock_entry_clk_channel0_pad1_0 because a signal with the same name was already created").
  The tree now names those nets apart, and the finishing step renames any such net. G7R2 is G7R finished
  again with that step.
- Crossings failed on G7R2: with the new synthesis, ``u_ring_node.request_hold_address`` is no longer
  merged into ``reply_address``, so the held request address is the register that crosses to clk. The
  configuration's qualified crossing names it now.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 67,550 cells, 1.134 mm2 (reports/synth_stat.txt), 11,903 flops
   * - Placement
     - worst setup +0.139 ns on placement estimates; utilization 59.6% (floorplan check)
   * - Clock tree
     - setup +0.188 ns, hold +0.027 ns; 543 hold buffers; shift-mode hold repair 16 buffers
   * - First global route
     - no overflow, 7.37 m of wire; clk 1.779 to 2.177 ns slow, 0.814 to 0.967 ns fast
   * - Balance on the route
     - 10 entries padded in one round; SRAM clock pins needed no pads
   * - Repair on global-route wires
     - setup -2.894 ns at the first route, +0.050 ns after repair, hold +0.030 ns; 218 buffers for slew,
       82 for setup, 28 for hold; shift-mode hold -0.101 ns before, +0.030 ns after
   * - Detailed route
     - 0 violations after 41 min
