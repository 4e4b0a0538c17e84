Release 1.1, third release run
==============================

Run 16 (`Release 1.1, second release run <r09_release11_slew.rst>`_) left the ECO's sign-off open on its mutant figure alone: 25 of 30 caught, where the specification asks for 85% (26 of 30). This record is of two runs:

* Run 17, a sign-off run of ``lock,design,bench,coverage,mutants`` on the ECO's patched RTL at commit 8162c3a, in a clone with the CI configuration of commit 7f2b1d1 (``signoff/m13_rx_eco_rtl.toml``, the patched RTL without its layout), on 6 cores.
* Run 18, the release run: commit 8162c3a built from a clean clone with an empty ``build/``, beside the locked limits, with 4 threads, by::

    make signoff          # release 1.0's layout from the frozen RTL, its checks and sign-off
    make signoff-eco      # the ECO on that layout, its checks and its own sign-off
    make handoff          # the views of the ECO layout, read back
    make check-handoff-case
    make check-cases
    make equivalence

Run 18 took 1 hour 53 minutes (12:38 to 14:31), every step exited 0, and the two sign-offs gave::

    SIGNOFF OPEN m13_rx (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS m13_rx_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 is therefore signed off on its ECO layout. Release 1.0's layout, rebuilt in the same run from the frozen RTL, stays open on its four pending rows (signoff/pending): its RTL fails the restart_traffic run at the buffer stage's ``ring_pop`` assertion, and coverage, mutants and that run's gate-level simulations need every run to pass. The ECO layout carries the fix.

What changed since run 16
-------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Called for by
     - Effect
   * - 0ba0b34
     - the ds2_alone run writes ``LINE_CFG`` 11 eight more times, with the line's DS2s at bits 990 + 4r to 993 + 4r of their M12 frames in round r; a context word kept in frame there reads as a frame check one F-bit and an M-bit from entering frame
     - mutant 26 surviving in run 16 (``line_restart[11]`` stuck at 0 in ``key_valid``): a DS2 that keeps its valid flag across the restart of its line resumes its hunt from the old word
     - mutant 26 is caught in runs 17 and 18, by the run ``test=stopped_clock,ds2_alone,line_restart``; the frozen RTL and the patched RTL pass it; the run grows from 187k to 256k cycles
   * - 8162c3a
     - the alarm table of the interface specification says that a DS2's AIS clears when its line enters frame as well as at a ``LINE_CFG`` write, and that a loss of frame of the line leaves it set; the reference model clears it at the line's entry and its self-test gains ``ds2_ais_lof``; the line_restart run takes line 11 out of frame with DS2 3 in AIS and checks the AIS in each phase
     - the README's open item of run 16: the RTL cleared the AIS at the line's entry, as the plan's DS2 engine section has a restart of a line clear the flags of its keys, where the alarm table and the model kept it
     - the model self-test case fails on the old model and passes on the new; the line_restart run passes on the frozen and the patched RTL, two-state and four-state; the run grows to 282k cycles

Neither commit changes the RTL, the patches of eco/ or the layout's scripts. The frozen RTL synthesized again to release 1.0's netlist byte for byte (sha256 77a52bb1) and ``make signoff`` rebuilt release 1.0's final DEF (sha256 6cbfc721, as in runs 13, 15 and 16). The ECO stage wrote the same gate-level patch as in runs 15 and 16 (1,707 new gates, 418 pins moved to another net, 12,294 proofs asked, 11,373 proven, 0 undecided, and on the check all 23,190 endpoints agree on 12 rounds of 65,536 samples) and the same ECO final DEF as run 16 (sha256 2a3b780c), so the layout picture of run 16 stands for this run.

Mutants
-------

.. list-table:: Mutant figures of the ECO's patched RTL
   :header-rows: 1

   * - Draw
     - Run 16 (before)
     - Run 17
     - Run 18 (after)
   * - Whole design (at least 85%)
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Control logic (at least 70%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)

The draw is the same in all three runs (the RTL and the seed did not change): 2 others were proved equivalent, and 15 were set aside by the sign-off's rule (a RAM's idle pins, unused reads or order of words, or scan mode) and redrawn. The survivors are 19, 20, 27 and 28 of the whole-design draw and 106 of the control draw. No test catches them, and by reading each changes at most the course of a hunt or the cycle of a pick within the windows that the specification gives; the README (Open items) gives the reason for each. The ECO's sign-off passes with them.

Sign-off figures of the ECO layout
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
   * - Setup slack at ss_100C_1v60, func
     - +0.536 ns
   * - Hold slack at ff_n40C_1v95
     - +0.061 ns
   * - Pins over a slew, capacitance or fanout limit
     - 0
   * - Cells added, removed, moved or resized (frozen check)
     - 3,484, 829, 0, 0; ports, pins, pin order, outline, placement and clock tree kept
   * - Nets rerouted (frozen check)
     - 8,408
   * - Synthesized cells of the patched RTL, placed cells, cell area
     - 32,380, 41,656, 504,325 um2
   * - Wire, vias
     - 2,463,443 um, 401,647
   * - clk insertion at ss, skew
     - 3.457 ns, 0.230 ns
   * - Power at the workload (estimate)
     - 84.99 mW, of which 46.27 mW in the SRAMs
   * - IR drop, worst rail (estimate)
     - 0.83 mV (0.046% on VPWR)
   * - Coverage, lines and branches
     - 100% (1,730 of 1,730), 99.2% (654 of 659)
   * - Gate-level simulation
     - 24 of 24
   * - Routing, DRC, LVS
     - 0 violations, opens or shorts; DRC clean (236 rules, density not checked); LVS clean
   * - Bench time in the sign-off's build
     - 51.6 s (46.1 s in run 17), over the plan's 40 s

The group lines of the ECO's sign-off in run 18, as the sign-off command printed them (its notes left out)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  bench        16 of 16 items passed, 117 s
    PASS  crossings    7 of 7 items passed, 207 s
    PASS  antenna      1 of 1 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 261 s
    PASS  grid         7 of 7 items passed, 263 s
    PASS  electrical   19 of 19 items passed, 263 s
    PASS  slack        42 of 42 items passed, 279 s
    PASS  corners      12 of 12 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  placement    4 of 4 items passed, 350 s
    PASS  macros       15 of 15 items passed, 412 s
    PASS  coverage     3 of 3 items passed, 412 s
    PASS  exceptions   3 of 3 items passed, 450 s
    PASS  constrained  19 of 19 items passed, 451 s
    PASS  clocks       16 of 16 items passed, 452 s
    PASS  sdc          21 of 21 items passed, 458 s
    PASS  frozen       7 of 7 items passed, 576 s
    PASS  gatesim      24 of 24 items passed, 610 s
    PASS  power        4 of 4 items passed, 714 s
    PASS  rtl          6 of 6 items passed, 781 s
    PASS  routing      6 of 6 items passed, 842 s
    PASS  mutants      2 of 2 items passed, 998 s
    PASS  ir           2 of 2 items passed, 1086 s
    PASS  lvs          12 of 12 items passed, 1782 s
    PASS  drc          3 of 3 items passed, 2831 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS m13_rx_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's checks passed in run 18: the floorplan check (45.62% on the L, 0 misses), the cell list on the patched RTL's netlist and the ECO's final netlist (0 of 41,662 instances outside it), the four-state bench on the patched RTL (24 of 24 runs, seeds 1 and 2), the scan shift on both layouts (0 wrong bits over 3,507 shift cycles), the hold buffers (0.19% of the cell area on release 1.0's layout, 241 cells and 0.18% on the ECO layout) and the clock report on both layouts, and the equivalence of the frozen design's placed netlist. ``make handoff`` wrote the views of the ECO layout from its sign-off extraction, and the read-back passed 53 of 53 items, the largest port-timing difference 8.0 ps (``scan_out`` at ss_100C_1v60 in shift mode) against 10 ps. ``make check-handoff-case`` saw the read-back fail on every faulty view, and ``make check-cases`` saw every project check fail on its faulty input.

CI
--

Commit 7f2b1d1 runs the bench, coverage and mutants of the patched RTL in CI through ``signoff/m13_rx_eco_rtl.toml``, beside the frozen RTL's bench, and commit 59bae43 gives ``PDK_ROOT`` and ``FLOW_HOME`` defaults in ``.ci/run``. A rehearsal of ``.ci/run`` in a clean clone at that commit, with an emptied environment and an empty ``HOME``, passed all 14 steps in about 15 minutes, the patched RTL's function step taking 456 s of them. A second rehearsal at b9f3bbd, which adds this record, passed all 14 steps in about 11 minutes (397 s in that step), with mutants 26 of 30 and 19 of 20 in control logic on the patched RTL and the frozen RTL's bench open on restart_traffic alone.

Not checked or open
-------------------

* Release 1.0's layout fails the restart_traffic run, so its sign-off is open on the bench, coverage, mutants and gate-level simulation of that run. It stays buildable from its own commit (e233d8b), where its bench passes.
* The bench runs take 46 s to 52 s together in the sign-off's build, over the 40 s of the plan.
* The DS2 AIS frame period of the RTL is shorter than the specification's after a restart (README, Open items): in the line_restart section of this run's bench the AIS of DS2 3 of line 11 read set again 409 cycles after its line read in frame (``[269361]`` to ``[269770]`` in the logs), where a whole period of that DS2 takes about 1,040 cycles there. It is not fixed in release 1.1, and no bench run bounds the period.
* Run 17's clone is not kept; its figures come from its report.
