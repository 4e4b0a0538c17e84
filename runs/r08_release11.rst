Release 1.1
===========

Release 1.1 keeps the routed layout of release 1.0 and changes it by a functional ECO. Run 15 built it from a clean clone of commit 60abfc9 with an empty ``build/``, beside the locked limits, and ran at that commit, each with 4 threads::

    make signoff          # release 1.0's layout from the frozen RTL, its checks and sign-off
    make signoff-eco      # the ECO on that layout, its checks and its own sign-off
    make handoff          # the views of the ECO layout, read back
    make check-handoff-case
    make check-cases
    make equivalence

The run took 1 hour 45 minutes (05:44 to 07:29) and gave::

    SIGNOFF OPEN m13_rx (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN m13_rx_eco (not signed off): 29 passed; open: mutants, electrical; not applicable: rebuilt, levels, faults

Release 1.1 is therefore not signed off. The ECO's sign-off passed DRC, LVS, the frozen check, equivalence with the patched RTL's synthesis, rtl, gate-level simulation (24 of 24), timing at every corner in both modes, IR drop, power and the record of its figures. It left open the slew of 35 pins of new nets (worst 0.932 ns against 0.75 ns at ss) and the mutants (25 of 30 against 85%). Release 1.0's layout, rebuilt in the same run, is open on the bench run restart_traffic, which its frozen RTL fails, and on the checks that need every run to pass.

The project's checks passed: the floorplan check, the cell list on both final netlists, the four-state bench on the patched RTL (24 of 24 runs), the scan shift, hold buffer and clock checks on both layouts (hold buffers 0.18% of the cell area on the ECO layout), check-cases, and the equivalence of the frozen design's placed netlist. ``make handoff`` wrote the views of the ECO layout from its sign-off extraction (final.def sha256 bb5993ce), and the read-back passed 53 of 53 items, with port timing within 4.9 ps of the routed design. check-handoff-case saw the read-back fail on each of its four faulty views.

Why the netlist changed
-----------------------

Two faults of the frozen RTL called for a change, each named by a failing run:

* The DS2 hunt started the M-bit search at a sole survivor only when the survivor's bit had the expected value, where the plan starts it whatever the bit (runs/r07_ds2_hunt.rst, the alarms run's DS2 1 of line 0, 8.99 M12 frames against 6.99 for the specified hunt). ``eco/ds2_hunt.patch`` makes the RTL follow the plan.
* With the DS2 fix, the registers run failed: a restart's one-cycle flush met the buffer stage's pick of a pending group, which then read an empty ring and repeated delivered bytes. The new ``restart_traffic`` run shows the same fault on the frozen RTL. ``eco/buffer_flush.patch`` clears the candidate bits in the flush cycle and drops a pick made in it.

The assertions of four units also changed, so that the bench passes in four states (tests/README.rst, Four-state testbench). Synthesis of that RTL gives release 1.0's netlist byte for byte (sha256 77a52bb1), and ``make signoff`` in run 15 rebuilt release 1.0's final DEF (sha256 6cbfc721, the same as run 13's).

The ECO
-------

``make eco-layout`` applies both patches to a copy of the RTL and synthesizes it with the same script. ``eco/eco_patch.py`` simulates the routed netlist and the new one from the same random register states (12 rounds of 65,536 samples), takes every endpoint whose value differs and every bit of its register array, and copies the new cone of each until it meets a database net that the Z3 solver proves equal. ``eco/eco.tcl`` applies the patch to ``6_final.odb`` with every cell of release 1.0 locked, legalizes the new cells, reroutes the changed nets and fills the rows again.

.. list-table:: Gate-level patch (run 15)
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints that differ in simulation, and more of their register arrays
     - 77, 418 in all after the proofs
   * - Proofs asked, proven equal, undecided
     - 12,294, 11,373, 0
   * - New gates, of them reusing a freed gate of the same master within 25 um
     - 1,707, 434
   * - Gates left without loads and removed
     - 829 (of 1,263 freed)
   * - Database nets that feed new loads 20 um or more away through a buf_4 beside their driver
     - 1,008
   * - Check of the patched netlist against the new one
     - every endpoint equal on 12 fresh rounds of 65,536 samples

The frozen check of the ECO's sign-off compares the final DEF with release 1.0's, which ``make signoff`` rebuilt in the same run:

.. list-table:: Frozen check (run 15)
   :header-rows: 1

   * - Kept
     - Result
   * - ports, pins, pin order, outline, clock tree
     - no change
   * - placement
     - no cell of release 1.0 moved or resized, 829 removed, each named in the except list that the ECO stage writes
   * - figures
     - cells_added 3,473, cells_removed 829, cells_resized 0, cells_moved 0, nets_rerouted 8,350

The 3,473 added cells include the 1,273 new gates that no freed gate could serve and the 1,008 isolating buffers. The rest come from the repair and the antenna repair, and this record does not break them down.

Trials of the ECO stage
-----------------------

The stage was first built on the DS2 patch alone. There, locking release 1.0's cells before the repair and keeping its cells' sizes (136 cells had moved by a site or two in the first trial) brought the frozen check to pass, and a buffer beside the driver of each database net with new loads cleared the slew misses of old drivers, which the repair may not resize. With both patches it took seven trials, judged on the flow's extraction at ss, before the configuration of this run:

.. list-table::
   :header-rows: 1

   * - Trial
     - Freed gates
     - Repair and routing
     - Result
   * - 1
     - kept as spares, inputs tied
     - buf_2 beside every driver with new loads, setup margin 0.4 ns, a second repair round and route on the routed extraction
     - setup -0.134 ns
   * - 2
     - spares
     - buf_4 only for new loads 20 um or more away, otherwise as 1
     - setup +0.137 ns, slew up to 1.32 ns, 14 new cells legalized more than 12 rows from their place, one by 151 um
   * - 3
     - spares
     - as 2 with a setup margin of 0.8 ns
     - setup -0.022 ns, slew up to 1.35 ns
   * - 4
     - removed
     - as 2
     - setup +0.322 ns after the first route, second route still oscillating after 40 iterations, stopped
   * - 5
     - removed
     - slew margin 40% on the global routes
     - first route still oscillating, stopped
   * - 6
     - removed
     - slew margin 25%, second round for slew and load only at 25%
     - second route oscillating, stopped
   * - 7
     - removed
     - as 6 with 10% in the second round
     - second route ended with 20 violations, shorts among them, and extraction refused the layout
   * - run 15
     - removed
     - one round on the global routes, slew margin 25%
     - see below

Results
-------

.. list-table:: Sign-off figures, release 1.0 (run 13) and release 1.1 (run 15)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at ss_100C_1v60, func
     - +1.402 ns
     - +0.558 ns
   * - Hold slack at ff_n40C_1v95
     - +0.061 ns
     - +0.061 ns
   * - Pins over the slew limit
     - 0
     - 35, worst 0.932 ns against 0.75 ns
   * - Placed cells, cell area
     - 38,979, 487,623 um2
     - 41,633, 503,577 um2
   * - Wire
     - 2,215,300 um
     - 2,465,003 um
   * - clk insertion at ss, skew
     - 3.423 ns, 0.189 ns
     - 3.457 ns, 0.235 ns
   * - Power at the workload (estimate)
     - 83.85 mW
     - 84.98 mW
   * - IR drop, worst rail (estimate)
     - 0.83 mV
     - 0.83 mV
   * - Coverage, lines and branches
     - 100%, 99.2%
     - 100%, 99.2%
   * - Mutants, whole design and control logic
     - 27 of 30, 19 of 20
     - 25 of 30, 19 of 20

The release 1.0 column is run 13, with the bench of that time. On the bench of release 1.1 the frozen RTL fails restart_traffic, so its coverage and mutant checks cannot run (signoff/pending). The mutant draw of release 1.1 is taken on the patched RTL and differs from release 1.0's: the survivors are 19, 20 and 26 of the DS2 engine (as before), 27 (a constant bit of the DS3 accumulator's count) and 28 (the flush clear of one candidate bit in the buffer stage fix), and 106 of the control draw. The clock trees keep their cells, places and sinks, but the rerouted nets around them moved the clk skew by 46 ps.

The worst setup path of the ECO runs from ``u_ds2_engine.p4_kvalid`` through release 1.0's logic into new gates to ``u_ds2_engine.ctx_wr_data``. The patch joins the new cone to database nets that the solver proved equal, whatever their depth, so the path is longer than either netlist's own.

Not checked or open
-------------------

* The ECO's electrical check: 35 pins of new nets over the slew limit (above). A repair round on the routed extraction, which would mend them, left router shorts in every trial.
* The ECO's mutant check: 25 of 30 against at least 85%. No test was written for the survivors 27 and 28.
* Release 1.0's layout fails the restart_traffic run, so its sign-off is open on the bench, coverage, mutants and gate-level simulation of that run. It stays buildable from its own commit (e233d8b), where its bench passes.
* The patch's endpoints are found by simulation and proofs inside the changed units (u_ds2_engine and u_buffer_stage) only. An endpoint elsewhere that changed only in states the samples missed would be missed, and the sign-off's equivalence of the final netlist with the patched RTL's synthesis, which passed, is the check of that.
* The scripts of the DS2 trace (runs/r07_ds2_hunt.rst) are not in the repository.
