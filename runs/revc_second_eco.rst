Revision C with the two RTL mends: runs G20, B22 and C3 to C6
=============================================================

G20 and B22: A and B on a new machine
-------------------------------------

``make gds-b`` ran from an empty build folder on a replaced machine, 15:49 to 18:46, on the flow inputs of
release 1.2. B's rounds read ``flow/eco_b.tcl`` with the ``ECO_SETUP_BUFFERING`` branch of ``b371fa6``, which
B leaves unset. Every figure read equals G19's and B21's: 71,212 cells after synthesis, routed -0.495 ns
and +0.018 ns after A's two ECO rounds; B's rounds started at +0.181, +0.262 and +0.253 ns and changed 720,
90 and 9 instances before their antenna diodes; B's final database read +0.257 ns setup and +0.030 ns hold
on its extraction, as in B21. No sign-off command ran on either.

The patch
---------

``eco/rtl_c.patch`` of ``b371fa6`` adds two mends to the early drop: a first beat with a framing error no
longer waits in the input buffer's skid register, and the ring node's ``reply_drop`` is cleared by the end
of its access before a ring reset can set it. It also takes apart the backlog and 2 KB compares of the
stall request so that the late counts meet only a four-bit sum. A yosys SAT proof of the two compares
against their first form passes, and fails on one changed constant. Synthesized with A's script, C has
71,268 cells. The register-matched compare against A gives 142 changed registers and 24 new ones, with
853 cone cells (C1: 12 and 24, 595 cells):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Why
   * - coders: ``drop_flag``, ``dropped``, ``queue_nearly_full``
     - 12
     - the early drop, as in C1
   * - input buffer: ``held_data``, ``held_desc``, ``held_last``
     - 89
     - their load enable is ``port_take && stall``, and ``stall`` changed
   * - input buffer: ``held_valid``, ``boundary``, ``taking``, ``error_seen``, ``beat``, quad counters,
       capture registers, ``framing_error``
     - 40
     - ``accept`` follows ``stall``
   * - ring node: ``reply_drop``
     - 1
     - the mend

A first synthesis of the patch named the upper bits of ``total_length`` after a helper wire, so 24
registers came out as new and the compare stopped on the old names. The helper wire was removed. With no
wires the stall request's worst path still has 26 levels (4.29 ns): synthesis merged the four-bit form of
the 2 KB compare with ``over_length``'s own compare, whose carry chain crosses eight bits.

C3 to C6: the patch on B22
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - Outcome
   * - C3
     - ``flow/eco_c.tcl`` of ``b371fa6``
     - stopped by its own guard: the input buffer's cone cells landed up to 132.9 um from the places their
       logic asked for (column W has no free site within 100 um of the port registers)
   * - C4
     - C3 with a leaf buffer for each new flop (not committed)
     - stopped after placement: no leaf of the coders' gates with room stands near the new logic, nor does
       any parent with room. The buffers went on parents 200 to 830 um away
   * - C5
     - ``flow/eco_c.tcl`` of ``761bf32`` (guard at 150 um)
     - routed. -0.039 ns on estimates after repair. Extracted after its first route: -2.561 ns, TNS
       -32.55 ns. The end of the run was lost (below)
   * - C6
     - C5 with one clock branch for each coder's new flops (not committed)
     - routed. -3.032 ns extracted after its first route, TNS -82.32 ns. Rejected
   * - C7
     - C5 with ``eco/rtl_c.patch`` of ``1c3b9f5`` (53 changed registers)
     - routed. New cells at most 73.6 um from their places, 803 added and 161 removed (0.97% of B),
       +0.002 ns on estimates after repair. Extracted after its first route: -1.551 ns, TNS -66.96 ns, on
       ``queue_nearly_full`` of coders 0 and 2 (-1.55, -1.52 ns), then coder 2's ``drop_flag[1]``
       (-0.70 ns) and its write queue banks (-0.60 ns). The input buffer no longer shows. Stopped in its
       antenna rounds

C5's worst paths (runs/c5_timing.txt) end at the input buffer's skid registers and at
``queue_nearly_full``. On the first, a port register drives 0.43 pF and a new multiplexer 0.44 pF, with
slews of 2.7 and 2.8 ns, where the estimates had no pin over the slew limit. These are routed wires of
about 2 mm for cells within 130 um of each other, in the crowded input side of column W. The stall
request's path has long wires too. Its logic spans the coder tile from the MagSgn counts to the write
queue, over 700 um, and the new flops stand up to 900 um from the place their logic asks for, because
every leaf of the coders' gates near that logic, and every parent of those leaves, already holds the
fanout limit's eight sinks. The picture shows the patch's cells in red, the new flops in green and the
registers at the paths' ends in yellow.

.. image:: c5_cells.png

C6 gave each coder's eight new flops a branch of their own on the output of the gate copy nearest them,
which repeats the buffers from that copy to its nearest leaf. The flops then stood beside their logic, but
the paths into them grew and setup got worse (-3.032 ns). It was rejected.

C5 reached its first route and both antenna rounds, but its last lines failed with ``invalid command name
"al_connect"``. OpenROAD reads a script as it runs it, and ``flow/eco_c.tcl`` was being edited for C6 at the
time. The routed database before the antenna rounds (``6_eco_r1_1.odb``) survived and gave the figures
above. No C run went on to the repair rounds, finish or sign-off, so C1 is still C's latest sign-off.
C7 was timed the same way, on its first route.

What this decides
-----------------

Sizing and buffering do not close either path. The next run needs:

- Mend 1 written so that the skid register's data keeps its load enable and only ``held_valid`` takes the
  new condition. This is now in ``eco/rtl_c.patch``: the compare gives 53 changed and 24 new registers
  with 755 cone cells (71,409 cells after synthesis), the twelve sign-off runs of C's bench pass
  (workload 270 cycles a block) and the framing bad input still fails. Its layout is run C7.
- A register stage on the withdrawal of the stall request (``queue_nearly_full`` from the registered drop
  flags), so that no single cycle spans the coder tile. This changes when the request is withdrawn, so the
  specification ("Early drop in revision C"), its bench probe and the model's note on stalls change with
  it.
- The new flops on leaves that can take them. This means a rule for adding leaves under full parents
  that the frozen clock tree allows.

Not run here: the C bench on the netlist of C5, C's own checks, and the sign-off command. The figures
above come from the flow's own extraction and timing with B's constraints, without scan_en's shift-mode
launch.
