Release 1.1, second release run
===============================

Run 15 (`Release 1.1 <r08_release11.rst>`_) left the ECO layout open on the slew of 35 pins and on the mutants. This record is of run 16, which built commit 6249724 from a clean clone with an empty ``build/``, beside the locked limits, and ran at that commit, each with 4 threads::

    make signoff          # release 1.0's layout from the frozen RTL, its checks and sign-off
    make signoff-eco      # the ECO on that layout, its checks and its own sign-off
    make handoff          # the views of the ECO layout, read back
    make check-handoff-case
    make check-cases
    make equivalence

The run took 1 hour 48 minutes (09:16 to 11:04) and gave::

    SIGNOFF OPEN m13_rx (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN m13_rx_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

Release 1.1 is therefore still not signed off: the ECO's sign-off is open on its mutant figure alone (25 of 30, at least 26 needed). Every other check of the ECO's sign-off passed, electrical among them, with no pin over a slew, load or fanout limit. Release 1.0's layout, rebuilt in the same run from the frozen RTL, is open on the restart_traffic run and the checks that need every run to pass, as in run 15.

``make check-cases`` stopped at commit 6249724 before any fault ran: its faulty copy of the buffer stage counts the assertions it changes, and the new ``ring_pop`` assertion made three where it expected two. Commit 320c150 corrects the count and changes nothing else that any step reads (it and the two commits before it add model/ds2_hunt and change tests/cases/bench_4state_faults.py, model/README.rst and runs/r07_ds2_hunt.rst). ``make check-cases`` in the same clone at 320c150 then passed: every check failed on its faulty input.

What changed since run 15
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by
     - Effect
   * - ``eco/eco.tcl`` sizes up, in rounds on the global routes, the new drivers of nets with a pin over 0.45 ns, except gates that an old gate feeds; after routing it puts a buf_8 beside the driver of each net still over 0.72 ns and routes those nets again
     - the 35 pins over the slew limit in run 15's ECO sign-off
     - 0 pins over the limit in the ECO sign-off
   * - ``ring_pop`` assertion in the buffer stage: a granted group read finds a pending group in its ring
     - README, Open items of run 15 (no assertion flagged the pop of an empty ring)
     - fails on the frozen RTL in restart_traffic at the faulty read, holds in every run on the patched RTL; the frozen netlist is unchanged
   * - DS1 output latency of the interface specification and the bench: 362 cycles, counting the ring's pending count and the line candidate of the buffer stage
     - README, Open items of run 15 (362 cycles by reading against 360 specified)
     - the specification states the RTL's worst case; worst seen 160 cycles
   * - line_restart run: a ``LINE_CFG`` write in DS2 AIS must clear the AIS at once, now stated in the alarm table
     - the analysis of mutant 26
     - passes on the frozen and the patched RTL; does not catch mutant 26 (below)

The frozen RTL still synthesizes to release 1.0's netlist byte for byte (sha256 77a52bb1), and ``make signoff`` rebuilt release 1.0's final DEF (sha256 6cbfc721, as in runs 13 and 15).

The slew repair
---------------

Run 15's stage repaired slew once on the global routes, with 25% of the limit in hand, and then repaired setup, which sized 500 new gates down and so slowed the nets they drive. Timing on the global routes then counted 27 slew violations. A second slew repair (trial A) found only 4 by its own wire estimate where timing counted 20. The global routes of those nets, and more so their detailed routes, go round the crowded logic of the DS2 engine, where the routed extraction read up to 1.5 times the global routes' slew.

Three trials shaped the stage of this run, each judged on the flow's extraction at ss. The stage's counts of slew violations include the clock pins over the SDC's 0.2 ns clock-path limit (about 25 after routing), which the sign-off's clock checks pass.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - a second slew repair after the setup repair
     - 33 violations on the global routes, 96 after routing, worst data pin 1.03 ns
   * - B
     - new drivers of nets over 0.6 ns on the global routes sized up (17), and 25 more after routing with a second route
     - the second route gave up with 1,484 violations where more nets than tracks cross the new logic, and extraction refused the layout
   * - C
     - as B at 0.45 ns on the global routes (236 sized up in the first round), one route
     - 54 violations after routing, 21 of them on data pins, worst 0.83 ns: two nets whose old gate drove a new gate that had been sized up, and two old nets that the router had led round the new logic
   * - run 16
     - as C, but no new gate that an old gate feeds is sized up, and after routing each net over 0.72 ns gets a buffer beside its driver
     - below

In run 16 the rounds on the global routes sized up 144, 26, 7 and 6 new drivers. After routing, 16 nets had a pin over 0.72 ns: 9 got a buf_8 beside their driver, and the stage left the other 7 alone, as its rule does for nets driven by clock cells, macros or ports. Rerouting the 20 nets whose wires the 9 buffers changed took 83 s, and the router ended with the 13 markers at the notch edge, as before. The stage took 442 s.

.. list-table:: Sign-off figures of the ECO layout, runs 15 and 16
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Setup slack at ss_100C_1v60, func
     - +0.558 ns
     - +0.536 ns
   * - Hold slack at ff_n40C_1v95
     - +0.061 ns
     - +0.061 ns
   * - Pins over the slew limit
     - 35, worst 0.932 ns
     - 0
   * - Cells added, removed, moved or resized (frozen check)
     - 3,473, 829, 0
     - 3,484, 829, 0
   * - Nets rerouted (frozen check)
     - 8,350
     - 8,408
   * - Placed cells, cell area
     - 41,633, 503,577 um2
     - 41,656, 504,325 um2
   * - Wire
     - 2,465,003 um
     - 2,463,443 um
   * - clk insertion at ss, skew
     - 3.457 ns, 0.235 ns
     - 3.457 ns, 0.230 ns
   * - Power at the workload (estimate)
     - 84.98 mW
     - 84.99 mW
   * - IR drop, worst rail (estimate)
     - 0.83 mV
     - 0.83 mV
   * - Coverage, lines and branches
     - 100%, 99.2%
     - 100%, 99.2%
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24
   * - Mutants, whole design and control logic
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - DRC, LVS
     - clean, clean
     - clean, clean

The gate-level patch is the same as in run 15 (1,707 new gates, 434 of them reusing freed gates, 829 gates removed, 12,294 proofs asked, 11,373 proven, 0 undecided), because the RTL patches did not change.

The project's checks passed in run 16: the floorplan check (45.62% on the L), the cell list on both final netlists (0 instances outside it), the four-state bench on the patched RTL (24 of 24 runs), the scan shift on both layouts (0 wrong bits), the hold buffers (0.18% of the cell area on the ECO layout) and the clock report on both layouts, and the equivalence of the frozen design's placed netlist. ``make handoff`` wrote the views of the ECO layout (final.def sha256 2a3b780c) from its sign-off extraction, and the read-back passed 53 of 53 items. check-handoff-case saw the read-back fail on each of its four faulty views.

Mutants
-------

The draw on the patched RTL is unchanged, and so are its survivors. A scratch run of the line_restart run with mutant 26 in place (run 15's mutant build with the bench and its new AIS check) passed. The sign-off's own report shows that the mutant keeps only the valid flag of DS2 3 of line 11, not its AIS, OOF or hunt flags, so the new AIS check cannot see it. A run of the mutant check with ``patience`` = 3 gave the same figure: the proofs of the survivors stop at their own time limit, which that setting does not raise. The reasons that each survivor cannot be seen within the specified windows are in the README (Open items).

Not checked or open
-------------------

* The ECO's mutant check: 25 of 30 against at least 85%.
* Release 1.0's layout fails the restart_traffic run, so its sign-off is open on the bench, coverage, mutants and gate-level simulation of that run. It stays buildable from its own commit (e233d8b), where its bench passes.
* The twelve bench runs take 45 s together in the sign-off's build, over the 40 s of the plan.
* The slew trials A to C ran in scratch folders and are not kept; their figures come from their logs.
