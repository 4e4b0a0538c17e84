Runs
====

Each row is one run of the flow that decided something. The record named in the last column gives the cause, the fix and the report lines. WNS and TNS are setup slack at ss_100C_1v60 from the stage's own timing, hold is the worst hold slack at ff_n40C_1v95 where the stage times it, and area is the standard-cell area without taps and fill unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 248a417 with the DS2 engine and buffer stage of dac1e79 in progress
     - synthesis
     - +0.02 (estimate)
     - not timed
     - not timed
     - none
     - none
     - 357,295 um2, 32,667 cells
     - `First synthesis and placement <r01_first_placement.rst>`_
   * - 2
     - same netlist as run 1
     - global placement, legalized
     - +1.988
     - 0
     - not timed
     - none
     - none
     - 45.57% on the L
     - `First synthesis and placement <r01_first_placement.rst>`_
   * - 3
     - same netlist as run 1
     - detailed route
     - +0.272 (extracted)
     - 0
     - +0.020
     - 42 edges over adjusted capacity
     - 13
     - not recorded
     - `Clock tree and routing <r02_back_end.rst>`_
   * - 4
     - same netlist as run 1
     - GDS
     - +0.647 (extracted)
     - 0
     - +0.074
     - 112 edges over adjusted capacity
     - 13
     - not recorded
     - `Clock tree and routing <r02_back_end.rst>`_
   * - 5
     - same netlist as run 1
     - GDS
     - +1.101 (extracted)
     - 0
     - +0.062
     - 107 edges over adjusted capacity
     - 13
     - not recorded
     - `Clock tree and routing <r02_back_end.rst>`_
   * - 6
     - same netlist as run 1
     - GDS
     - +1.362 (extracted)
     - 0
     - +0.070
     - 109 edges over adjusted capacity
     - 13
     - about 480,000 um2, 40,445 cells
     - `Clock tree and routing <r02_back_end.rst>`_
   * - 7
     - same netlist as run 1
     - antenna ECO, GDS
     - +1.501 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 109 edges over adjusted capacity
     - 13 (router), 0 (sign-off)
     - about 480,000 um2
     - `Clock tree and routing <r02_back_end.rst>`_
   * - 8
     - 2e555f0
     - whole sign-off
     - +1.596 (sign-off)
     - 0
     - +0.067 (sign-off)
     - not recorded
     - 1 (npc.2)
     - 478,640 um2
     - `First whole sign-off runs <r03_first_signoff.rst>`_
   * - 9
     - 2865927
     - whole sign-off
     - +1.220 (sign-off)
     - 0
     - +0.037 (sign-off)
     - not recorded
     - 0
     - 484,676 um2
     - `First whole sign-off runs <r03_first_signoff.rst>`_
   * - 10
     - 4cdaf11
     - whole sign-off
     - +1.220 (sign-off)
     - 0
     - +0.037 (sign-off)
     - not recorded
     - 0
     - 484,684 um2
     - `First whole sign-off runs <r03_first_signoff.rst>`_
   * - 11
     - 7810f90 (layout of 4cdaf11)
     - whole sign-off, SIGNOFF PASS
     - +1.220 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 46 edges over adjusted capacity (51 at the first route), from the rebuilt layout
     - 13 (router), 0 (sign-off)
     - 484,684 um2
     - `Sign-off pass <r04_signoff_pass.rst>`_
   * - 12
     - a4cb8d7
     - whole sign-off with --record, SIGNOFF PASS
     - +1.402 (sign-off)
     - 0
     - +0.061 (sign-off)
     - none
     - 13 (router), 0 (sign-off)
     - 487,623 um2
     - `Closure <r05_closure.rst>`_
   * - 13
     - e233d8b (Release 1.0)
     - clean checkout: make signoff and make handoff, SIGNOFF PASS
     - +1.402 (sign-off)
     - 0
     - +0.061 (sign-off)
     - none
     - 13 (router), 0 (sign-off)
     - 487,623 um2
     - `Release 1.0 <r06_release.rst>`_
   * - 14
     - ec5f08e (frozen RTL with eco/ds2_hunt.patch and eco/buffer_flush.patch)
     - ECO layout, sign-off of signoff/m13_rx_eco.toml with --only and --record, without DRC, LVS and gate-level simulation; electrical and mutants fail
     - +0.558 (sign-off)
     - 0
     - +0.061 (sign-off)
     - not rerun (incremental route of 8,350 nets)
     - 13 (router), not run (sign-off)
     - 503,577 um2
     - `Release 1.1 <r08_release11.rst>`_
   * - 15
     - 60abfc9 (first release run of release 1.1)
     - clean checkout: make signoff (SIGNOFF OPEN), make signoff-eco (SIGNOFF OPEN on mutants and electrical) and make handoff
     - +0.558 (sign-off, ECO)
     - 0
     - +0.061 (sign-off, ECO)
     - not rerun (incremental route)
     - 13 (router), 0 (sign-off)
     - 503,577 um2 (ECO)
     - `Release 1.1 <r08_release11.rst>`_
   * - 16
     - 6249724 (first commit named Release 1.1)
     - clean checkout: make signoff (SIGNOFF OPEN), make signoff-eco (SIGNOFF OPEN on mutants alone) and make handoff; check-cases at 320c150
     - +0.536 (sign-off, ECO)
     - 0
     - +0.061 (sign-off, ECO)
     - not rerun (incremental route)
     - 13 (router), 0 (sign-off)
     - 504,325 um2 (ECO)
     - `Release 1.1, second release run <r09_release11_slew.rst>`_
   * - 17
     - 8162c3a (patched RTL of the ECO, CI configuration of 7f2b1d1)
     - sign-off of signoff/m13_rx_eco_rtl.toml with --only lock, design, bench, coverage and mutants: mutants 26 of 30, 19 of 20 in control logic
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - `Release 1.1, third release run <r10_release11_signed_off.rst>`_
   * - 18
     - 8162c3a (Release 1.1)
     - clean checkout: make signoff (SIGNOFF OPEN on its pending rows), make signoff-eco (SIGNOFF PASS) and make handoff
     - +0.536 (sign-off, ECO)
     - 0
     - +0.061 (sign-off, ECO)
     - not rerun (incremental route)
     - 13 (router), 0 (sign-off)
     - 504,325 um2 (ECO)
     - `Release 1.1, third release run <r10_release11_signed_off.rst>`_
   * - 19
     - b5f97be (release 1.1's RTL, with the bench's AIS period and entry checks)
     - sign-off of signoff/m13_rx.toml with --only lock, design and bench (SIGNOFF PARTIAL, the bench open on line_restart and line_entry) and the four-state bench
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - `Bench checks and bench time <r11_bench.rst>`_
   * - 20
     - 8fdd48a (release 2.0's RTL, reset trees, spare cells, release 1.x's outline)
     - make signoff, first whole sign-off of release 2.0 (stopped in DRC: frozen failed on 52 pins and 45 places of the pin order, sdc on the shift-mode reset budget, every other check that ran passed)
     - +0.881 (global route)
     - 0
     - +0.060 (global route)
     - none after the macro moves (51 edges before them)
     - not run
     - 528,000 um2 (placed, with taps)
     - `Release 2.0 <r12_release20_layout.rst>`_
   * - 21
     - c67ddf7 (pins from the footprint, density 0.48)
     - make signoff --record (stopped in DRC: antenna failed on net2693, every other check that ran passed)
     - +0.793 (route stage)
     - 0
     - +0.069 (route stage)
     - none
     - not run
     - 46.79% on the L after placement
     - `Release 2.0 <r12_release20_layout.rst>`_
   * - 22
     - e0e3093 (Release 2.0)
     - clean checkout: make signoff --record (SIGNOFF PASS, 30 passed), make handoff and check-handoff-case (rerun with the fix of 1063113 after the first refused the run), check-cases, equivalence and eco-layout
     - +1.298 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 2 edges a track over at the first global route, 1 after the repairs
     - 0 (sign-off)
     - 540,841 um2
     - `Release 2.0, release run <r13_release20.rst>`_
   * - 23
     - d4f76b4 (the RTL of release 2.0, with the bench's ais_periods test)
     - sign-off of signoff/m13_rx.toml with --only lock, design, bench and mutants (SIGNOFF PARTIAL, bench and mutants passed: 26 of 30, 19 of 20 in control logic) and the four-state bench
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - `Bench: AIS periods beside another line <r14_ais_periods.rst>`_
   * - 24
     - 1b96b47 (release 2.0's netlist, placement without its early repairs, b1494cd)
     - make layout-route, judged at placement and global route
     - +0.995 (route stage)
     - 0
     - +0.052 (route stage)
     - 1 edge a track over after the repairs
     - not run
     - 515,253 um2 placed with taps (46.51% on the L)
     - `Area recovery <r15_area_recovery.rst>`_
   * - 25
     - e094bc6 (386 group clock gates)
     - make layout-finish (the finish refused one net that still broke an antenna rule after the two ECO rounds)
     - +1.198 (ECO stage)
     - 0
     - +0.068 (ECO stage)
     - 3 edges a track over
     - not run
     - 489,248 um2 placed with taps (45.90% on the L)
     - `Area recovery <r15_area_recovery.rst>`_
   * - 26
     - 7ef3474 (302 group clock gates)
     - make signoff (SIGNOFF FAIL: rtl stopped on unmapped memories, hold in shift at ff -0.010 ns, mutants 23 of 30, record; 27 checks passed, DRC and LVS among them)
     - +0.837 (sign-off)
     - 0
     - -0.010 (sign-off, shift at ff)
     - 2 edges a track over
     - 0 (sign-off)
     - 488,021 um2 placed with taps (45.87% on the L)
     - `Area recovery <r15_area_recovery.rst>`_
   * - 27
     - f379498 (packed gated arrays, delay cells at the reset synchronizers)
     - make layout-finish, then the sign-off's rtl, equiv, antenna, parasitics, electrical, slack, clocks and routing checks, and lock, design, bench and mutants on the RTL
     - +0.642 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 3 edges a track over
     - not run
     - 45.86% on the L after placement
     - `Area recovery <r15_area_recovery.rst>`_
   * - 28
     - ec3dbdb (Release 2.1)
     - clean checkout: make signoff --record (SIGNOFF PASS, 30 passed), make handoff and check-handoff-case, check-cases, equivalence and eco-layout
     - +0.642 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 4 edges a track over at the first global route, 3 after the repairs
     - 0 (sign-off)
     - 487,868 um2 placed with taps (45.86% on the L), 515,701 um2 final
     - `Release 2.1, release run <r16_release21.rst>`_
   * - ECO 1 to 4
     - patches on ec3dbdb's RTL in eco/, on the layout of ec3dbdb (attempts 1 to 4 of the ECO)
     - ECO layout with every cell of release 2.1 kept: spares connected, changed nets routed on met1 to met3, the ECO's own timing
     - -7.862, -4.640, -0.751, -0.463 (ECO timing)
     - not recorded
     - not recorded
     - none (changed nets only)
     - 0 on the changed nets
     - release 2.1's, 0 cells added; 332, 267, 273 and 240 pins over the slew limit
     - `Release 2.2, the RDI ECO <r17_release22_eco.rst>`_
   * - 29
     - 1ab758b (release 2.2 candidate)
     - clean checkout: make signoff (SIGNOFF PASS m13_rx, 31 passed), eco-layout, eco-checks, signoff-eco --record (SIGNOFF PASS m13_rx_eco, 30 passed), handoff-eco, check-handoff-case-eco, check-cases, check-cases-eco, eco-picture
     - +0.623 (sign-off, ECO level)
     - 0
     - +0.046 (sign-off, ECO level)
     - none in the ECO's route of 330 nets
     - 0 (sign-off)
     - 516,286 um2 final, 78 buf_4 added
     - `Release 2.2, release run <r18_release22.rst>`_
   * - 30
     - 01df110 (Release 2.2)
     - as run 29, with the slack of the longest nets in the ECO's timing report: SIGNOFF PASS m13_rx (31 passed) and m13_rx_eco (30 passed), layouts byte for byte those of run 29
     - +0.623 (sign-off, ECO level)
     - 0
     - +0.046 (sign-off, ECO level)
     - none in the ECO's route of 330 nets
     - 0 (sign-off)
     - 516,286 um2 final, 78 buf_4 added
     - `Release 2.2, release run <r18_release22.rst>`_
   * - 31
     - b8f66e4 (release 3.0 candidate)
     - clean checkout: make signoff --record (SIGNOFF FAIL on mutants, 29 passed; power 67.03 mW), make handoff (stopped at the spare map), check-handoff-case (passed), check-cases (stopped: no case folder)
     - +1.233 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 7 tracks on 7 edges before repair
     - 13 (router), 0 (sign-off)
     - 527,243 um2, 42,146 cells placed
     - `Release 3.0 <r20_release30.rst>`_
   * - 32
     - 2f189e7 (release 3.0 candidate)
     - clean checkout: make signoff --record (SIGNOFF OPEN m13_rx, 29 passed, open: mutants; power 66.46 mW), make handoff (read-back 53 of 53, spare map 0 misses), check-handoff-case and check-cases (every check fails on its faulty input), picture
     - +1.240 (sign-off)
     - 0
     - +0.071 (sign-off)
     - not read
     - 13 (router), 0 (sign-off)
     - 523,060 um2
     - `Release 3.0 <r20_release30.rst>`_
   * - 33
     - 8a98ba6 (release 3.0; design files of 2f189e7)
     - clean build on a new machine: make signoff --record (SIGNOFF OPEN m13_rx, 29 passed, open: mutants; power 66.46 mW, every figure as in run 32), make handoff (read-back 53 of 53, spare map 0 misses), check-handoff-case and check-cases passed; power breakdown
     - +1.240 (sign-off)
     - 0
     - +0.071 (sign-off)
     - not read
     - 13 (router), 0 (sign-off)
     - 523,060 um2
     - `Release 3.0: release run 33 and its power breakdown <r21_release30_power.rst>`_
   * - 34
     - the RTL of 84d4b4d before the sweep stayed on a DS2, uncommitted (trial)
     - make signoff without --record in the working folder: every check passed but the mutant bar (open) and the record (not renewed); power 67.06 mW
     - +1.634 (sign-off)
     - 0
     - +0.049 (sign-off)
     - not read
     - 0 (sign-off)
     - 527,360 um2, 45.99% on the L
     - `Release 3.1 <r22_release31.rst>`_
   * - 35
     - 54d16f1 (release 3.1 candidate)
     - clean checkout: the finish stage stopped, because net22350 broke the met4 side-area rule after both antenna ECO rounds
     - not timed
     - not timed
     - not timed
     - not read
     - 1 antenna net (flow's check)
     - not measured
     - `Release 3.1 <r22_release31.rst>`_
   * - 36
     - 26f6e6e (release 3.1 candidate)
     - clean checkout: the layout finished, and make signoff stopped at the floorplan check, at 46.02% on the L
     - not timed
     - not timed
     - not timed
     - not read
     - not checked
     - 494,448 um2 placed with taps (46.02% on the L)
     - `Release 3.1 <r22_release31.rst>`_
   * - 37
     - d39719d (release 3.1 candidate)
     - clean checkout: make signoff --record (SIGNOFF OPEN m13_rx, 29 passed, open: mutants; power 67.09 mW), make handoff (read-back 53 of 53, spare map 0 misses), check-handoff-case and check-cases passed
     - +0.769 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 17 tracks on 16 edges, none short
     - 13 (router), 0 (sign-off)
     - 521,918 um2, 45.89% on the L
     - `Release 3.1 <r22_release31.rst>`_
   * - 38
     - d103972 (release 3.1)
     - clean checkout: make signoff --record (SIGNOFF OPEN m13_rx, 29 passed, open: mutants; every figure as in run 37 but 19 of 20 control mutants), make handoff (read-back 53 of 53, spare map 0 misses), check-handoff-case and check-cases passed; power breakdown
     - +0.769 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 17 tracks on 16 edges, none short
     - 13 (router), 0 (sign-off)
     - 521,918 um2, 45.89% on the L
     - `Release 3.1 <r22_release31.rst>`_
   * - 39
     - 0b279a7 (release 3.1: the RTL of d103972 with the bench's ais_entry test)
     - clean checkout: make signoff --record (SIGNOFF PASS m13_rx, 30 passed; mutants 26 of 30 and 19 of 20; DEF and recorded figures as in run 38), make handoff (read-back 53 of 53, spare map 0 misses), check-handoff-case and check-cases passed
     - +0.769 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 17 tracks on 16 edges, none short
     - 13 (router), 0 (sign-off)
     - 521,918 um2, 45.89% on the L
     - `Release 3.1 <r22_release31.rst>`_
   * - 40
     - a6b828c (release 3.2 candidate)
     - clean checkout: make signoff --record (SIGNOFF PASS m13_rx, 30 passed; power 66.59 mW), then the reset tree report failed at ss in the functional mode (-0.440 ns at ``ds1_trib[0]``)
     - +1.378 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 2 tracks on 2 edges, none short
     - 13 (router), 0 (sign-off)
     - 519,195 um2, 45.87% on the L
     - `Release 3.2 <r23_release32.rst>`_
   * - 41
     - e2add0a (release 3.2)
     - clean checkout: make signoff --record (SIGNOFF PASS m13_rx, 30 passed; mutants 26 of 30 and 19 of 20; power 66.27 mW), reset tree report passed, make handoff (read-back 53 of 53, spare map 0 misses), check-handoff-case and check-cases passed
     - +1.235 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 8 tracks on 8 edges, none short
     - 13 (router), 0 (sign-off)
     - 517,277 um2, 45.87% on the L
     - `Release 3.2 <r23_release32.rst>`_
