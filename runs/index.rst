Runs
====

Each run of the full design, with the stage it reached and its figures at the slow corner (hold at the
fast corner). Placement and clock-tree figures use estimated wires. The records beside this file give
the cause and fix for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - S1
     - ``0a62a03``
     - synthesis
     -
     -
     -
     -
     -
     - 1.11 (66,920 cells)
     - first_synthesis.rst
   * - P1
     - ``0b81ac6``
     - placement
     - -1.61
     - not kept
     -
     -
     -
     -
     - placement_timing.rst
   * - P2
     - ``0b81ac6``
     - placement
     - -0.83
     - not kept
     -
     -
     -
     -
     - placement_timing.rst
   * - P3
     - ``0b81ac6`` and predictor fix
     - clock tree
     - -0.015
     - not kept
     - +0.031
     -
     -
     -
     - placement_timing.rst
   * - P4
     - ``ff88df7``
     - placement
     - -0.00
     - not kept
     -
     -
     -
     - 58.5% utilization
     - placement_timing.rst
   * - G2
     - as P3
     - global route
     -
     -
     -
     - 4,220
     -
     -
     - global_route.rst
   * - G3
     - ``2bbb9f0`` (frozen)
     - global route, stopped in the incremental route (GRT-0232, 2 cells)
     - -1.056 after repair (placed -0.067, tree +0.026)
     - -65.8
     - +0.015 at the tree
     - 0, then 2
     - not routed
     - 1.58 after the tree
     - global_route.rst
   * - G4
     - ``2bbb9f0`` (frozen)
     - global route, stopped in the incremental route (GRT-0232, 7 cells)
     - -1.340 after repair (placed +0.059, tree +0.001)
     - -15.8
     - +0.030 at the tree
     - 0, then 7
     - not routed
     - 1.58 after the tree
     - global_route.rst

   * - G5
     - ``c0b92cd``
     - detailed route (see the record)
     - -0.416 at global route after repair (placed +0.107, tree +0.193)
     - -4.77
     - -0.294 at global route (tree +0.010)
     - 0, and 0 after repair
     - 0 router violations after 19 passes (43,876 after the first), then 121 antenna nets
     - 1.62 at global route
     - first_full_pass.rst
   * - GX3
     - ``c0b92cd``, channel 200 um
     - first global route (study)
     - placed +0.162, tree +0.203
     -
     - -0.434 on global-route wires
     - 0
     -
     -
     - first_full_pass.rst

   * - F5
     - ``c0b92cd``
     - G5's global route, detailed route and antenna round again at 6 threads; stopped
     -
     -
     -
     -
     - 0 router violations after 19 passes (2 h 40 min), as G5
     -
     - second_full_pass.rst
   * - G6
     - ``c0b92cd``, channel 200 um
     - detailed route with antenna rounds
     - -0.014 at global route after repair (placed +0.162, tree +0.203)
     -
     - -0.029 at global route (tree +0.022)
     - 0 at the first route; incremental routes congested (GRT-0115)
     - 0 router violations after 7 passes (51 min, 33,937 after the first); 260 antenna nets, then 24
     - 1.625 at global route
     - second_full_pass.rst
   * - G6F
     - ``c0b92cd``, G6's route
     - GDS and the whole sign-off, no antenna round or ECO
     - -1.182 extracted (sign-off)
     - -66.95
     - -0.400 extracted, fast
     -
     - sign-off routing and drc pass; 260 antenna nets
     - 1.625
     - third_full_pass.rst
   * - G6E
     - ``c0b92cd``, G6's route
     - ECO on extracted wires, antenna rounds, GDS; sign-off but drc
     - -0.792 extracted (sign-off)
     - -19.56
     - -0.010 func, -0.366 shift, fast
     -
     - sign-off routing passes, drc not run; 2 antenna nets
     - 1.639
     - third_full_pass.rst
   * - G6E2
     - ``c0b92cd``, G6E's database
     - second ECO round; stopped in its antenna rounds
     - +0.001 estimated after repair (-0.317 extracted before)
     -
     - +0.031 estimated after repair
     -
     - 0 router violations before the antenna rounds
     -
     - third_full_pass.rst
   * - B1
     - ``c0b92cd``, G6E's database, revision B
     - ECO on extracted wires at both corners, detailed route of the touched nets; see the record
     - -0.029 estimated after repair (-0.903 extracted before, with B's SDC)
     - -0.3 at the setup repair's end (estimated)
     - +0.030 estimated after repair (-0.010 before)
     -
     - 24 router violations left after 64 passes
     - 330 of 95,791 instances changed (0.34%)
     - revb_g6e.rst
   * - CK1, CK2
     - ``c0b92cd``, G6E's netlist on the new floorplan
     - clock tree and first global route (studies)
     - +0.154 placed
     -
     -
     - 0
     -
     -
     - clock_structure.rst
   * - G7
     - ``c0b92cd``, synthesis ``6f5c2aa``
     - synthesis to detailed route (flow ``70798a6`` to ``ba6e42c``)
     - +0.050 at global route (estimated)
     -
     - +0.030 at global route (estimated)
     - 0
     - 0 router violations
     - 1.134 after synthesis
     - fourth_full_pass.rst
   * - G7R2
     - as G7
     - G7's route finished without the ECO; sign-off but drc
     - -1.317 extracted (sign-off)
     - -41.89
     - -0.063 fast
     -
     - routing and lvs pass; 143 antenna nets
     -
     - fourth_full_pass.rst
   * - G7E1
     - as G7
     - first ECO round (flow ``9186263``), GDS; whole sign-off
     - -0.843 extracted (sign-off)
     - -9.49
     - -0.142 fast (func and shift)
     -
     - 4 clock trunk nets open; 0 antenna nets
     -
     - fourth_full_pass.rst
   * - G7E2
     - as G7
     - second ECO round (flow ``789d449``, ``952d779``), GDS; sign-off but drc, power, ir
     - -0.863 extracted (sign-off)
     - -3.69
     - -0.172 fast (func and shift)
     -
     - routing and lvs pass; 0 antenna nets
     - 1.613
     - fourth_full_pass.rst
   * - B7
     - as G7, G7E2's database, revision B
     - B's ECO, GDS; sign-off of frozen, routing, slack, clocks, electrical and others
     - -0.764 extracted (sign-off)
     - -1.66
     - -0.031 fast
     -
     - routing passes; 0 antenna nets
     - 392 of 94,676 instances changed (0.41%)
     - fourth_full_pass.rst
   * - G7E3
     - as G7
     - ECO of ``dd1bf0d`` (capacitance by corner) on G7's route, GDS; sign-off but drc, power, ir and the
       RTL-level ones
     - -0.948 extracted (sign-off)
     - -7.15
     - -0.049 fast
     -
     - routing and lvs pass; 0 antenna nets
     -
     - fifth_full_pass.rst
   * - G8
     - ``c0b92cd`` (synthesis ``6f5c2aa``)
     - ``make -j3 signoff`` from a clean checkout of ``dd1bf0d``: GDS, whole sign-off, own checks
     - -0.405 extracted (sign-off)
     - -1.47
     - +0.029 fast (met)
     - 0
     - 0 (drc, routing, lvs pass)
     - 1.621
     - fifth_full_pass.rst
   * - G8E2
     - as G8
     - second ECO round on G8's result, GDS; sign-off stopped
     - -1.53 on nominal wires (finishing step)
     -
     - +0.039
     -
     -
     -
     - fifth_full_pass.rst
   * - B8
     - as G8, G8's database, revision B
     - B's ECO within G8's ``make signoff``, GDS; whole sign-off of B, own checks
     - -0.680 extracted (sign-off)
     - -3.17
     - met with 60 ps of uncertainty
     -
     - 0 (drc, routing, lvs pass)
     - 234 of 95,200 instances changed (0.25%)
     - fifth_full_pass.rst
   * - E12
     - as G12 (main ``93122df``)
     - ECO of branch eco ``338d822`` on G12's route; sign-off's slack and electrical checks only
     - -4.247 extracted (sign-off), u_selector
     - -2,212
     - +0.005 fast (met)
     -
     -
     -
     - eco_repair.rst
   * - G9
     - ``9ef3960``
     - global route; routed by the stage scripts; ECO stopped (GRT-0703)
     - -1.131 global route
     -
     - +0.030
     -
     - 12 shorts (one net)
     -
     - sixth_full_pass.rst
   * - G10
     - ``676b5c7``
     - global route, route, ECO stopped (GRT-0703)
     - -0.744 global route; -1.137 routed, extracted
     -
     - +0.030
     -
     - 0
     - 1.134 (67,550 cells)
     - sixth_full_pass.rst
   * - CK3, CK4
     - as G10, ``71e20bf`` and ``05b8ed8``
     - first global route from G10's placement (clock studies)
     -
     -
     -
     -
     -
     -
     - sixth_full_pass.rst
   * - G11
     - ``9966196``
     - global route (machine replaced during repair)
     - -2.601 placed
     -
     -
     -
     -
     - 1.159 (71,028 cells)
     - sixth_full_pass.rst
   * - G12
     - ``93122df``
     - GDS with its own ECO
     - -2.601 placed; -4.319 global route; -4.099 routed, extracted
     - -3873 placed
     - +0.031
     - 0
     - 0
     - 1.159 (71,028 cells)
     - sixth_full_pass.rst
   * - R1 to R3, C1, C2
     - branches of ``93122df`` (selector, coders)
     - placement
     - -0.45, -1.35, -1.79 (R); coders +0.115 (C2)
     -
     -
     -
     -
     -
     - seventh_full_pass.rst
   * - G13
     - ``6b1b923``, from the global route ``d303780``, from the ECO ``82ab2c7``
     - ``make -j3 signoff`` from a clean checkout: GDS, sign-off of A
     - +0.131 placed; -3.707 first global route; -0.026 global route; +0.025 extracted (sign-off)
     -
     - -0.0086 fast, one endpoint
     - 0
     - 25 Metal5 shorts after the route, 72 after the ECO (two nets)
     - 1.176 (71,377 cells)
     - seventh_full_pass.rst
   * - GR1
     - as G13 (``82ab2c7`` and the repair stage's incremental legalization)
     - repair on global-route wires again from G13's first global route, detailed route (study)
     - -0.151 global route
     -
     - +0.021
     -
     - 0 (0 stale-guide nets, 53 in G13)
     -
     - seventh_full_pass.rst
   * - B13
     - as G13, G13's database, revision B
     - B's ECO within G13's ``make signoff``, GDS; sign-off of B
     - setup met (sign-off)
     -
     - func met with 60 ps; shift -0.0011 fast
     -
     - 50 after B's route (A's shorts included)
     - 321 of 99,033 instances changed (0.32%)
     - seventh_full_pass.rst
   * - G14
     - ``a882a59`` (A), ``b4a8f57`` from B's ECO
     - ``make -j3 signoff`` from a clean checkout: GDS, sign-off of A and B
     - +0.189 placed; -2.637 first global route; -0.083 global route; -0.495 routed; +0.018 extracted (sign-off)
     -
     - +0.024 fast (sign-off)
     - 0
     - 0 after the route and the ECO
     - 1.176 (71,212 cells)
     - eighth_full_pass.rst
   * - B14
     - as G14, G14's database, revision B
     - B's ECO within G14's ``make signoff``, GDS; sign-off of B
     - setup met (sign-off)
     -
     - -0.0050 fast, one SRAM input; shift met apart from it
     -
     - 0
     - 351 of 98,550 instances changed (0.36%)
     - eighth_full_pass.rst
   * - G15
     - G14's stages to the first ECO round, then ``942b0f4``
     - second ECO round, GDS; sign-off of A and B in its own ``make -j3 signoff``
     - +0.181 extracted (sign-off)
     -
     - +0.050 fast (sign-off)
     - 0
     - 0
     - as G14
     - eighth_full_pass.rst
   * - B15
     - as G15, G15's database, revision B (two rounds)
     - B's ECO within G15's ``make signoff``, GDS; sign-off of B
     - +0.225 extracted (sign-off, 0.25 ns uncertainty)
     -
     - +0.0275 fast (sign-off, 60 ps)
     -
     - 0
     - 384 of 98,569 instances changed (0.39%); 2 slew pins over 0.9 ns
     - eighth_full_pass.rst
   * - B16
     - B15's first two rounds, then ``785b664``
     - B's third ECO round, GDS; sign-off of B (``make signoff-b``)
     - +0.225 before the round (its extraction)
     -
     - +0.027 before the round
     -
     - 0
     - 1 slew pin over 0.9 ns
     - eighth_full_pass.rst
   * - B17
     - ``cc773d4``, copies of G15's final database of A
     - B's three ECO rounds and the flow's extraction (study, no sign-off)
     - +0.253 at round 3's input
     -
     - +0.030 at round 3's input
     -
     -
     - 761, 98 and 9 instances changed (0.77%, 0.10%, 0.01%); worst data slew 0.75 ns after round 3
     - ninth_full_pass.rst
   * - G16
     - ``cc773d4``, clean checkout, empty build folder
     - sign-off of A; ended by a machine stop during B18
     - +0.181 extracted (sign-off)
     -
     - +0.050 fast (sign-off)
     - 0
     - 0
     - as G15 (71,212 cells)
     - ninth_full_pass.rst
   * - B18
     - as G16, revision B
     - B's rounds 1 and 2 (as B17); stopped in round 3, no sign-off
     -
     -
     -
     -
     -
     - as B17
     - ninth_full_pass.rst
   * - G17
     - ``f5ebfdd`` (flow of ``cc773d4``), clean checkout, empty build folder
     - every stage of A, sign-off of A and own checks (one ``make -j3 signoff`` with B19)
     - +0.181 extracted (sign-off)
     -
     - +0.050 fast (sign-off)
     - 0
     - 0
     - as G15 (71,212 cells)
     - ninth_full_pass.rst
   * - B19
     - as G17, revision B
     - B's three ECO rounds, GDS, sign-off of B (failed only on the stale pending slew row) and own checks
     - +0.257 extracted (sign-off, 0.25 ns uncertainty)
     -
     - +0.030 fast (sign-off, 60 ps)
     -
     - 0
     - 868 of 98,569 instances changed (0.88%); worst data slew 0.75 ns
     - ninth_full_pass.rst
   * - G18
     - ``196aa10`` (release 1.2) in G17's build folder
     - ``make -j3 signoff``: no stage ran again; sign-off of A, own checks of A and B; B's sign-off killed
       by the kernel for memory
     - +0.181 extracted (sign-off)
     -
     - +0.050 fast (sign-off)
     - 0
     - 0
     - as G17
     - ninth_full_pass.rst
   * - B20
     - ``196aa10``, B19's database
     - ``signoff run signoff/lanarkite_ra_b.toml`` alone
     - +0.257 extracted (sign-off, 0.25 ns uncertainty)
     -
     - +0.030 fast (sign-off, 60 ps)
     -
     - 0
     - as B19
     - ninth_full_pass.rst
   * - GX6
     - ``c0b92cd``, clocks on Metal2 to Metal5
     - first global route from G6's tree (study)
     -
     -
     -
     - 0
     -
     -
     - third_full_pass.rst
   * - W0 to W3
     - ``93122df`` with the selector's prepare paths at two cycles
     - first global route (studies)
     - -0.731 placed, -2.764 first route (W0)
     -
     -
     - 0 (W0, W2)
     -
     -
     - placement_walls.rst
   * - G19
     - ``b7b5d4c`` (flow of ``196aa10``)
     - A's final database (``make gds-b``, no sign-off)
     - -0.495 routed, +0.189 placed
     -
     - -0.031 routed
     - 0
     -
     - 1.176 after synthesis (71,212 cells), as G17
     - revc_first_eco.rst
   * - B21
     - ``b7b5d4c``
     - B's final database (no sign-off)
     - +0.257 extracted
     -
     - +0.030
     -
     -
     - 1.682 (99,313 instances)
     - revc_first_eco.rst
   * - C1
     - ``eco/rtl_c.patch`` of ``77407e6``, flow of ``7225d59``
     - sign-off (SIGNOFF FAIL, 24 groups passed)
     - -0.769
     - -1.532
     - +0.018
     -
     - 0 (1 open net)
     - 1.693 (874 added, 44 removed against B)
     - revc_first_eco.rst
   * - G20
     - flow of ``196aa10`` (``make gds-b`` at ``bb74c1b``)
     - A's final database (no sign-off)
     - -0.495 routed, +0.018 after A's ECO
     -
     - -0.031 routed
     - 0
     -
     - 1.176 after synthesis (71,212 cells), as G17
     - revc_second_eco.rst
   * - B22
     - as G20
     - B's final database (no sign-off)
     - +0.257 extracted
     -
     - +0.030
     -
     -
     - 1.682 (99,313 instances), as B21
     - revc_second_eco.rst
   * - C3
     - ``eco/rtl_c.patch`` of ``b371fa6``
     - C's first round, stopped at its displacement guard (132.9 um)
     -
     -
     -
     -
     -
     -
     - revc_second_eco.rst
   * - C4
     - as C3, leaf buffers on parents (not committed)
     - C's first round, stopped after placement
     -
     -
     -
     -
     -
     -
     - revc_second_eco.rst
   * - C5
     - as C3, flow of ``761bf32``
     - C's first round, first route (end of run lost)
     - -2.561 extracted, -0.039 estimated
     - -32.55
     - +0.023
     -
     -
     - 1.692 (1,039 added, 267 removed against B)
     - revc_second_eco.rst
   * - C6
     - as C5, a clock branch for each coder's new flops (not committed)
     - C's first round, first route
     - -3.032 extracted
     - -82.32
     - -0.069
     -
     -
     -
     - revc_second_eco.rst
   * - C7
     - ``eco/rtl_c.patch`` of ``1c3b9f5``, flow of ``761bf32``
     - C's first round, first route (stopped in its antenna rounds)
     - -1.551 extracted, +0.002 estimated
     - -66.96
     - +0.016
     -
     -
     -
     - revc_second_eco.rst
   * - C8
     - ``eco/rtl_c.patch`` of ``2a06ab6``, flow of ``4cc9754``
     - sign-off (SIGNOFF FAIL, setup)
     - -0.799 sign-off (first route -1.809)
     - -2.59 sign-off
     - +0.030
     -
     - 0
     - 1.6935 (812 added, 161 removed against B)
     - revc_third_eco.rst
   * - C9
     - ``eco/rtl_c.patch`` of ``5a3cfb4``, flow of ``5a3cfb4``
     - sign-off (SIGNOFF FAIL, setup and data slew)
     - -0.773 sign-off (first route -2.721)
     - -1.764 sign-off
     - +0.027
     -
     - 0
     - 1.6938 (802 added, 161 removed against B)
     - revc_third_eco.rst
   * - C10
     - ``eco/rtl_c.patch`` of ``5a3cfb4``, flow of ``d7e3e64``
     - C's second round, routed (stopped in its third)
     - -3.640 extracted (first route -1.432)
     - -14.43
     - +0.013
     -
     -
     -
     - revc_fourth_eco.rst
   * - C11, C12, C13
     - as C10, flow of ``d7e3e64`` with options (renewed nets; no compact cones; route adjustment 0.15)
     - C's first round, first route
     - -2.003, -2.586, -1.587 extracted
     - -50.38, -8.18, -38.35
     - +0.020, +0.021, +0.022
     -
     -
     -
     - revc_fourth_eco.rst
   * - C14, C15
     - C9's third-round database, a fourth round (C15: route adjustment 0.15)
     - the fourth round, routed
     - -4.084, -2.837 extracted
     - -27.27, -14.58
     - +0.027, +0.027
     -
     -
     -
     - revc_fourth_eco.rst
   * - C16
     - ``eco/rtl_c.patch`` of ``5a3cfb4``, flow of ``d91d95c`` with compact cones, detour buffers and the
       setup guard, one repair round
     - sign-off (SIGNOFF OPEN: setup, data slew, record)
     - -0.114 sign-off (first route -0.491)
     - -0.114 sign-off
     - +0.029
     -
     - 0
     - 1.6944 (1,085 added, 161 removed against B)
     - revc_fourth_eco.rst
   * - C17
     - as C16 with detour buffers alone
     - C's first round, first route
     - -1.454 extracted
     - -4.22
     - -0.029
     -
     -
     -
     - revc_fourth_eco.rst
   * - C18
     - C16's database, a round on the misses alone
     - that round, routed
     - -0.537 extracted
     - -1.29
     - +0.031
     -
     -
     -
     - revc_fourth_eco.rst
   * - C19
     - C16's round-2 database, the route mend as it stood before ``b153643`` (setup target 0.05 ns; its first pass sized nothing for setup), 4 threads
     - the mend's fourth pass, which judged the third's route and found nothing to mend
     - +0.116 extracted (input -0.114)
     - 0
     - +0.029
     -
     -
     -
     - revc_route_mend.rst
   * - B23
     - flow of ``b153643`` on G20's final database (``make gds-b`` in a folder of its own)
     - B's final database (no sign-off); every database byte for byte B22's
     - as B22
     -
     - as B22
     -
     -
     - as B22
     - revc_route_mend.rst
   * - C20
     - ``eco/rtl_c.patch`` of ``5a3cfb4``, ``make gds-c`` of ``b153643`` from an empty folder (round 1, one
       repair round, the route mend), then ``make views-c``
     - sign-off (SIGNOFF PASS, 31 groups passed)
     - +0.166 sign-off (round 2 routed -0.114)
     - 0
     - +0.029
     -
     - 0
     - 1.6945 (1,086 added, 161 removed against B)
     - revc_route_mend.rst
   * - G21
     - flow and RTL of ``e8c9b17`` (``make gds`` from an empty folder), bench records of ``d217f6a``
     - sign-off (SIGNOFF PASS, 30 groups passed)
     - +0.181 sign-off, as G18
     -
     - +0.050, as G18
     - 0
     - 0
     - 1.666, as G18
     - headers_in_hb.rst
   * - B24
     - as G21 (``make gds-b`` on G21)
     - sign-off (SIGNOFF PASS, 31 groups passed)
     - +0.257 sign-off, as B20
     -
     - +0.030, as B20
     - 0
     - 0
     - 1.682, as B20
     - headers_in_hb.rst
   * - C21
     - as G21 (``make gds-c`` on B24, route mend as C20)
     - sign-off (SIGNOFF PASS, 31 groups passed)
     - +0.166 sign-off, as C20
     -
     - +0.029, as C20
     - 0
     - 0
     - 1.6945, as C20
     - headers_in_hb.rst

Releases
--------

Releases are named by commit, with their tags: release 1.0 is ``9416f5d`` (tag ``release-1.0``),
release 1.1 is ``7d078ef`` (tag ``release-1.1``) and release 1.2 is ``196aa10`` (tag ``release-1.2``).
G17 and B19 are the run of record of release 1.2, one ``make -j3 signoff`` of ``f5ebfdd`` from an empty
build folder, and G18 and B20 its sign-off on ``196aa10``, which changes no input of the flow: G18 is the
``make -j3 signoff`` of ``196aa10`` in the same folder, where no stage ran again (A's sign-off and both
revisions' own checks), and B20 is B's sign-off command alone, since the kernel killed G18's for memory.
Both revisions are signed off there (SIGNOFF PASS ``lanarkite_ra`` and ``lanarkite_ra_b``, own checks
passing; runs/ninth_full_pass.rst).
G15 was the run of record of release 1.1: revision A signed off (SIGNOFF PASS), with B15 and B16 as
revision B, which missed its slew limit by one or two pins (runs/eighth_full_pass.rst). G15 was not one make from an empty folder: its A stages up to the first ECO
round are G14's, a ``make -j3 signoff`` from a clean checkout of ``a882a59``. Before them, G8 was the run
of record for both revisions: the first ``make signoff`` from a clean checkout, with B8 as its revision B,
and the record of release 1.0 (runs/fifth_full_pass.rst). Before it, G7E2 was the run of record for revision A, with every sign-off check but drc, power and ir; G7E1, its first ECO round, ran the whole sign-off (runs/fourth_full_pass.rst). G6E was the run of record before it, with every sign-off check but drc; G6F, the same route before the ECO, passed drc. G6 was the run of record before them. G5 was the run of record before it; on its global-route database ``signoff`` passed gatesim, size,
equiv, structure, crossings, placement, macros and grid (runs/first_full_pass.rst). G3 was the run of
record before it; G4 changed only the channel width. From G3's clock-tree database, ``signoff`` passed bench,
gatesim (20 of 20 on the synthesized and the clock-tree netlists), equiv, size, structure, crossings,
placement, grid and macros (commit ``c3ad34f``).

Release 1.2 (runs G17 and B19, signed off in G18 and B20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage figures are G17's and B19's logs (the clean run of ``f5ebfdd``); the sign-off figures are G18's
(``make -j3 signoff`` of ``196aa10`` on G17's databases, build/lanarkite_ra/signoff_a.log) and B20's (``signoff
run`` of B on ``196aa10`` and B19's database, with B's own checks from G18's make), excerpts in
runs/g18_signoff.txt and runs/b20_signoff.txt, at the slow corner with hold at the fast corner. Each figure stands beside release 1.1's (G15 for A, B15 and B16
for B). Every figure of A equals G15's to the last digit, on the same RTL and thread counts. The throughput cases come from the bench targets on ``d99d761``, whose RTL both releases
implement.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Release 1.1
     - Run (1.2)
   * - Throughput, sign-off bench (worse of workload and burst)
     - 272 cycles a block
     - 270
     - 270
     - ``signoff`` bench in G18 and B20
   * - Throughput, three and four coders
     - 272
     - 270 workload and burst
     - same
     - ``make coders`` on ``d99d761``
   * - Throughput, two coders
     - 272
     - 270 workload, 303 burst (miss, open in the specification)
     - same
     - ``make coders`` on ``d99d761``
   * - Throughput, stall content
     - 272
     - 332 (miss, open in the specification; the content that keeps the rate is bounded in doc/integration.rst)
     - same
     - ``make stall`` on ``d99d761``
   * - Selection loop
     - one cycle from the coders' lengths to the next block's base and budget
     - one cycle
     - same
     - doc/spec.rst, bench
   * - Bench, coverage, mutants, gate-level bench
     - pass
     - pass: 16 of 16, 3 of 3, 2 of 2, 24 of 24 (the one mutant survivor, ``read_pending`` in the 256x32 wrapper, no input can kill under the kit's model; doc/verification.rst, Mutants)
     - pass
     - ``signoff`` in G18 and B20
   * - Four-state reset check, scan shift (8 chains)
     - pass
     - pass in A and B
     - pass
     - own checks of A and B in G18
   * - SDC, exceptions, constrained endpoints
     - pass
     - pass (13 exceptions, 354 excepted endpoints, 62,374 timed endpoints)
     - same
     - ``signoff`` in G18
   * - Setup, placement and clock tree (estimates)
     - 0
     - +0.189 and +0.218 ns
     - same (G14)
     - G17
   * - Setup, first global route, and after repair there
     - 0
     - -2.637 ns, then -0.083 ns (hold +0.029 ns)
     - same (G14)
     - G17
   * - Setup and hold, routed and extracted (A's first ECO round's input)
     - 0
     - -0.495 ns, hold -0.031 ns
     - same (G14)
     - G17
   * - Setup, sign-off (extracted, both modes, every corner)
     - 0
     - +0.181 ns at slow
     - +0.181 ns
     - ``signoff`` in G18
   * - Hold, sign-off
     - 0
     - +0.050 ns at fast
     - +0.050 ns
     - ``signoff`` in G18
   * - Slew, capacitance, fanout
     - 1.2 ns, fanout 8
     - pass
     - pass
     - ``signoff`` in G18
   * - Clock slew, port skew (``clocks``)
     - 150 ps, 0.5 ns
     - pass
     - pass
     - ``signoff`` in G18
   * - Clock insertion and skew, clk
     - 3.0 and 0.6 ns
     - 1.696 to 2.105 ns slow (skew 0.408), 0.771 to 0.980 ns fast (0.209); ring_clk 0.119 and 0.082
     - same
     - ``scripts/clock_targets.tcl`` in G18
   * - Routing, LVS, DRC (kit deck), antenna
     - clean
     - pass
     - pass
     - ``signoff`` in G18
   * - Power, IR drop
     - 3% per rail
     - 113.8 mW; ir pass
     - 113.8 mW; pass
     - ``signoff`` in G18
   * - Equivalence, RTL netlist, crossings, structure, grid, macros
     - pass
     - pass
     - pass
     - ``signoff`` in G18
   * - Record (main figures within 2% of runs/signoff.csv)
     - pass
     - pass, against the figures recorded from G17 and B19
     - pass, against G14's
     - ``signoff`` in G18 and B20
   * - Cells, area, wire
     - 64,000 (planned size at the first synthesis)
     - 71,212 after synthesis (1.176 mm2); 1.666 mm2 of cells, 64.3% utilization and 5.552 m of wire in the final layout
     - same
     - G17, ``signoff`` in G18
   * - Revision B: setup with 0.25 ns uncertainty
     - 0
     - +0.257 ns at slow
     - +0.225 ns (B15)
     - ``signoff`` in B20
   * - Revision B: hold with 60 ps, both modes
     - 0
     - +0.030 ns at fast in both modes, shift-mode scan_en launch included
     - +0.0275 ns (B15)
     - ``signoff`` in B20
   * - Revision B: data slew
     - 0.9 ns
     - pass; worst pin 0.75 ns at slow on the flow's extraction, 186 pins over 0.7 ns
     - 1 pin over (0.917 ns, B16; 2 in B15, 0.911 ns)
     - ``signoff`` in B20; ``scripts/slew_drift/pin_slews.tcl`` on B19
   * - Revision B: clock slew
     - 0.6 ns
     - pass
     - pass
     - ``signoff`` in B20
   * - Revision B: ECO size, hold cells
     - 4% of instances; under 10% of cell area
     - 868 of 98,569 instances (0.88%: 744 added, 124 resized); hold cells 0.67%
     - 384 (0.39%); 0.66% (B15)
     - B's own checks in G18
   * - Revision B: frozen A, clock
     - A's logic, pins, outline, placement and tree kept
     - frozen passes; clk skew 0.405 ns slow, 0.209 fast on A's tree
     - pass; 0.411 ns
     - ``signoff`` in B20; B's own checks in G18
   * - Revision B: power, cells, wire
     - 
     - 114.0 mW; 1.682 mm2 of cells, 64.7% utilization; 5.558 m of wire
     - 113.9 mW, 1.672 mm2, 5.553 m (B14's record)
     - ``signoff`` in B20
   * - Revision B: verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (B19 on ``f5ebfdd``: SIGNOFF FAIL on the stale pending row alone)
     - SIGNOFF FAIL, electrical only
     - ``signoff`` in B20

Four figures of B moved by more than 2% from release 1.1, all with B's slew margins (``cc773d4``,
runs/ninth_full_pass.rst, "B's slew margins"). The ECO share rose from 0.39% to 0.88%, since round 1 now
sizes and buffers every routed net over 0.765 ns and repairs estimated nets to 0.72 ns, where it worked to
0.9 ns before (761 instances in B19's round 1, against 351 in B14's first round). The worst data slew fell
from 0.917 to 0.75 ns for the same reason. Setup rose from +0.225 to +0.257 ns: in B19's round 1 the
rebuffering of the routed nets took setup in B's view from +0.181 to +0.294 ns, and the later rounds kept
most of it. Hold rose from +0.0275 to +0.030 ns, which is the hold repair's margin: each of B19's rounds
ends at +0.030 ns in B's view, and sign-off reads the same.

Release 1.0 (run G8)
~~~~~~~~~~~~~~~~~~~~

The figures below are from run G8 (runs/fifth_full_pass.rst, ``build/lanarkite_ra/signoff_a.log``
and ``build/lanarkite_ra_b/signoff_b.log`` of that run, excerpts in runs/g8_signoff.txt and
runs/g8_b_signoff.txt), on the RTL of release 1.0. Outline 2330 by 1800 um (4,194,000 um2).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Revision A
     - Revision B
     - Where
   * - Throughput
     - 272 cycles a block
     - 269 on the workload run; 279 on bursts of 2 KB and 0.3 KB blocks; 290 with two coders
     - as A (same RTL)
     - bench ``test=workload`` in ``signoff``; ``make burst``, doc/verification.rst
   * - Bench, coverage, mutants, gate-level bench
     - pass
     - pass
     - pass
     - ``signoff``
   * - Equivalence, crossings, structure, netlist against RTL (``rtl``)
     - pass
     - pass (all 11,903 registers matched)
     - pass
     - ``signoff``
   * - Frozen logic, tree, pins, outline, placement (B)
     - kept
     - 
     - pass
     - ``signoff`` frozen
   * - Clock insertion delay
     - 3.0 ns
     - clk 1.716 to 2.318 ns slow, 0.752 to 1.009 ns fast; ring_clk under 1.18 ns
     - clk 1.720 to 2.330 ns slow, 0.754 to 1.013 ns fast (A's tree kept)
     - ``scripts/clock_targets.tcl``, ``scripts/eco_b_checks.tcl``
   * - Clock skew
     - 0.6 ns
     - clk 0.602 ns slow (miss), 0.257 ns fast; ring_clk 0.059 and 0.079 ns
     - clk 0.609 ns slow (miss), 0.259 ns fast; ring_clk 0.055 and 0.077 ns
     - as above
   * - Clocks at ports, clock slew (``clocks``)
     - port skew 0.5 ns, slew 150 ps
     - pass
     - pass
     - ``signoff``
   * - Hold cells (revision B)
     - under 10% of cell area
     - 0.71%
     - 0.73%
     - own checks
   * - ECO size (revision B)
     - 4% of instances
     - 
     - 0.25% (234 of 95,200)
     - ``flow/eco_b.tcl``, ``scripts/eco_b_checks.tcl``
   * - Cells
     - 64,000 (the planned size corrected at the first synthesis of three coders, about 12,400 cells each)
     - 67,538 after synthesis
     - as A, with B's buffers
     - ``signoff`` size
   * - Utilization at RTL freeze
     - 54%
     - 54% (63.2% in the final layout)
     - 
     - ``scripts/clock_targets.tcl``
   * - Global route
     - no overflow
     - none
     - 
     - G8
   * - Placement, grid, macros
     - pass
     - pass
     - pass
     - ``signoff``
   * - Detailed routing, LVS, DRC
     - clean
     - pass
     - pass
     - ``signoff``
   * - Antennas
     - clean
     - 0 nets over the ratio
     - 0 nets
     - ``signoff``
   * - Timing, both modes and corners
     - met
     - setup -0.405 ns (4 endpoints, selection loop); hold met
     - setup -0.680 ns (7 endpoints); hold met with 60 ps
     - ``signoff`` slack
   * - Slew, capacitance, fanout
     - 1.2 ns (B: 0.9 ns)
     - 87 slew misses at slow (worst 1.641 ns), 1 at typical, 1 at fast; capacitance and fanout pass
     - 454 slew misses at slow (worst 1.719 ns), 15 at typical, 4 at fast
     - ``signoff`` electrical
   * - Power and static IR drop
     - 3% per rail
     - pass (112.1 mW)
     - pass
     - ``signoff``

Figures from placement, the clock tree or global routing rest on estimated wires, and are estimates until
the routed design is extracted. The SRAM timing comes from the kit's Liberty views of each corner.
