Nankeen-M13 release notes
=========================

Every release of ``m13_rx`` rebuilds from its own commit. Check out the commit in a clean clone with an empty ``build/`` and run the make targets that its section gives, which are the ones its own README named. The figures of a release are those of its release run in the run table (Runs) unless a row names another run. Releases 1.1 to 2.2 also need GNU patch, and releases 1.1 to 2.1 the Z3 solver for the ECO's proofs. Figures that rest on the typical-only SRAM views (SRAM timing, power and IR drop) are estimates in every release.

Release 3.2
-----------

Release 3.2 is commit e2add0a. Its release run is run 41, from a clean checkout with an empty ``build/``::

    make kit synth layout-finish
    make signoff SIGNOFF_FLAGS=--record
    make handoff check-handoff-case check-cases

which ended::

    PASS  mutants      2 of 2 items passed, 650 s
    SIGNOFF PASS m13_rx: 30 passed; not applicable: rebuilt, levels, faults, record

Release 3.2 is signed off. The reset tree report passed in both modes at ss and ff, the power goal is met, the hand-off read-back passed 53 of 53 items, the spare map had 0 misses, and check-handoff-case and check-cases saw every check fail on its faulty input. The commits after e2add0a change only documents and run records.

It is laid out again on release 3.1's footprint, with every target of release 3.1, and repairs one fault of its RTL:

* After a candidate that missed in byte 190 of the hunt frame, with the line's byte 191 at the next clock edge, the E3 hunt compared the next frame with flags two frames old, and could enter frame on two alignment signals, also on a copy of the signal. A miss now also counts the end of the hunt frame that the line's next byte reached, and that byte is compared in the hunt state that the miss leaves, so the E3 hunt goes on after a miss as it would with the line's bytes spaced (the plan, DS3 context loop).
* The bench has the test ``e3_hunt_pairs``, which fails on release 3.1's RTL. Twelve E3 lines send two bytes at a time, so that bytes 190 and 191 of every hunt frame come at consecutive edges.
* The reset tree builder moves both stages of a reset synchronizer to the tree's root, however many cells synthesis puts in front of the root. Run 40 had failed the reset tree report at ss with -0.440 ns at ``ds1_trib[0]``, because the core synchronizer stayed at its placed spot, 1.3 ns of slew buffers away from the root.
* The interface specification (Reframe time) says that a chance survivor costs the E3 hunt at most one frame whatever the spacing of a line's bytes. No figure of the specification changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 39)
     - Release 3.2 (run 41)
   * - Setup slack at ss_100C_1v60 (func, shift)
     - +0.769 ns, +14.468 ns
     - +1.235 ns, +15.456 ns
   * - Hold slack at ff_n40C_1v95 (func, shift)
     - +0.048 ns, +0.048 ns
     - +0.045 ns, +0.045 ns
   * - Power at the workload (goal at most 68.0 mW)
     - 67.09 mW
     - 66.27 mW
   * - Cells after synthesis, standard-cell area
     - 31,685, 521,918 um2
     - 31,406, 517,277 um2
   * - Starting utilization on the L, after placement
     - 45.89%
     - 45.87% (the floorplan check allows 46.00%)
   * - Core reset tree at ss (func): skew, reset assertion slack at the DS1 ports
     - 1.305 ns, +0.722 ns
     - 0.710 ns, +0.599 ns
   * - Spare cells
     - 86 clusters, every logic cell within 123 um of a cluster
     - 86 clusters, every logic cell within 123 um of a cluster
   * - Mutants, bench time
     - 26 of 30 (bar 26) and 19 of 20 in control logic, 44 s
     - 26 of 30 (bar 26) and 19 of 20 in control logic, 47 s

Open items of release 3.2:

* The mutant draw leaves release 3.1's survivors 7, 18, 19 and 28, and 108 in control logic.
* ``spare_10_flop`` lies in the ring node's region but is clocked by ``clk``, and the spare map does not check a spare flop's clock (integration guide, Spare cells).
* The core synchronizer's first stage now sits at the tree's root, about 710 um from the ``rst_n`` pin, which moves the setup arc of ``rst_n`` in the functional models by 1.29 to 1.46 ns at ss (still negative).
* The bench takes 47 s against the plan's 40 s.

The README lists the items carried from earlier releases.

Release 3.1
-----------

Release 3.1 is commit 0b279a7. Its release run is run 39, from a clean checkout with an empty ``build/``::

    make kit synth layout-finish
    make signoff SIGNOFF_FLAGS=--record
    make handoff check-handoff-case check-cases

which ended::

    PASS  mutants      2 of 2 items passed, 585 s
    SIGNOFF PASS m13_rx: 30 passed; not applicable: rebuilt, levels, faults, record

Release 3.1 is signed off. The power goal is met, the hand-off read-back passed 53 of 53 items, the spare map had 0 misses, and check-handoff-case and check-cases saw every check fail on its faulty input. Commit 0b279a7 has the RTL, constraints and flow of commit d103972, whose release run 38 ended ``SIGNOFF OPEN`` on the mutant bar (25 of 30 against 26). It adds the bench test ``ais_entry``, which catches the accumulator survivor (Mutant survivors), and drops the mutant row from the pending list. Run 39's DEF is byte for byte that of runs 37 and 38, and its figures are theirs but the mutants and the bench time. The commits after 0b279a7 change only documents and run records.

It is laid out again on release 3.0's footprint, with every target of release 3.0, and repairs two faults of its RTL:

* A tributary's queued bytes waited for its next update, which a disabled line, the unused tributaries of an E3 line, and a line or DS2 out of frame never get. The buffer stage now sweeps the 84 DS2s with empty groups while a queue may hold bytes, in the cycles that updates leave free. Every byte queued when ``ds1_ready`` returns leaves within 11,000 cycles, in its tributary's order and ahead of its new stream (interface specification, Tributaries and DS1 output).
* After a candidate that missed in the hunt frame's last byte, the E3 hunt compared the next frame with flags two frames old, and could enter frame on two alignment signals, also on a copy of the signal. Such a miss now waits out the next frame and moves the hunt to the other part of the frame.
* The bench has the tests ``queue_drain`` and ``e3_hunt_miss``, which fail on release 3.0's RTL, ``drain_latency``, which catches a stuck flag of the sweep, and ``ais_entry``, which judges the DS2 AIS periods from a line's entry into frame after every DS2 sent zeros. ``make measure-drain`` times the drain with every queue full (test ``drain_full``, outside the sign-off).
* Synthesis runs at high effort for area, because at the default effort the repaired RTL placed at 46.02% of the L.
* The antenna ECO's second round puts a buf_6 in front of a pin that a diode did not protect.
* The interface specification gives the E3 latest reframe time for a hunt that cannot use a signal across its start (15,376 bits), the earliest E3 time after a loss of frame, the drain time, the edge at which each counter counts, and rules that were missing (X-bits and P-bits in the hunt, the frame state of the byte that changes OOF, ``HUNT`` writes during hunts, ``LINE_STATUS`` of a disabled line by ``MODE``).
* The clock-driver comment of the constraints names the clkbuf_8 that the integration guide asks for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 33)
     - Release 3.1 (run 39)
   * - Setup slack at ss_100C_1v60 (func, shift)
     - +1.240 ns, +15.246 ns
     - +0.769 ns, +14.468 ns
   * - Hold slack at ff_n40C_1v95 (func, shift)
     - +0.073 ns, +0.071 ns
     - +0.048 ns, +0.048 ns
   * - Power at the workload (goal at most 68.0 mW)
     - 66.46 mW
     - 67.09 mW
   * - Cells after synthesis, standard-cell area
     - 32,567, 523,060 um2
     - 31,685, 521,918 um2
   * - Starting utilization on the L, after placement
     - 45.99%
     - 45.89% (the floorplan check allows 46.00%)
   * - Spare cells
     - 83 clusters, 9,554 um2 or 1.94%
     - 86 clusters, 9,899 um2 or 2.02%, every logic cell within 123 um of a cluster
   * - Mutants, bench time
     - 25 of 30 (bar 26) and 19 of 20 in control logic, 47 s
     - 26 of 30 (bar 26) and 19 of 20 in control logic, 44 s

Open items of release 3.1:

* The mutant draw leaves four survivors and one in control logic. Survivor 7 is release 3.0's, whose analysis by sign-off's rule on a RAM's idle pins still ends undecided at its CPU limit. ``make check-sram-gate-mutants`` fails on it.
* The drain time of 11,000 cycles is measured (``make measure-drain``, at most 10,292 cycles), not derived, and only at the nominal rate.
* The core reset tree's skew is 1.305 ns at ss. The reset report passes, with +0.722 ns at the DS1 ports at ss in the functional mode.
* The bench takes 44 s against the plan's 40 s (54 s in run 38, on the same bench but for ``ais_entry``, so the figure moves with the machine's load).

The README lists the items carried from earlier releases.

Release 3.0
-----------

Release 3.0 is commit 8a98ba6, whose design, constraints and flow are those of commit 2f189e7. Its release run is run 33, from a clean checkout with an empty ``build/``::

    make kit synth layout-finish
    make signoff SIGNOFF_FLAGS=--record
    make handoff check-handoff-case check-cases

which ended::

    OPEN  mutants      1 of 2 items passed, 654 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF OPEN m13_rx (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Release 3.0 is therefore not signed off. Every other check passed, the power goal is met, and the hand-off read-back passed 53 of 53 items. Run 32 had built commit 2f189e7 on an earlier machine with the same figures to the last digit. The commits from 8a98ba6 to 1d91ab9 change only documents and run records.

It is an all-layer revision of release 2.2 on the same footprint, with these changes:

* The power at the workload meets the specification's new goal of at most 68.0 mW (``power_mw`` at tt_025C_1v80, with 5 mW added for each SRAM macro), at 66.46 mW against 75.95 mW in release 2.2. The saving comes from the SRAM wrappers, which now clock each macro port only in the cycles that use it, for one idle edge after an access and during reset. The macros' Liberty power fell from 16.26 to 6.92 mW.
* ``RDI`` (``LINE_STATUS`` bit 3), which release 2.2 added as an ECO, is part of the RTL. Every bench run expects it, and the RDI tests are among the base bench runs.
* Release 2.2's ECO level is retired. Its RTL patch, gate-level patch, bench runs, fault case and sign-off configuration are removed, CI no longer runs ECO steps, and release 2.2 rebuilds from its own commit. The spare-cell ECO flow stays and holds no patch.
* The spare plan is new, with a strong buffer in every cluster, because the drive 1 and 2 spares of release 2.2 could not carry a patch across the die (see Release 2.2).
* The outline, ports, pins and pin order are those of release 1.x, and every other target is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
   * - Setup slack at ss_100C_1v60 (func, shift)
     - +1.240 ns, +15.246 ns
   * - Hold slack at ff_n40C_1v95 (func, shift)
     - +0.073 ns, +0.071 ns
   * - Power at the workload (goal at most 68.0 mW)
     - 66.46 mW
   * - Starting utilization on the L, after placement
     - 45.99% (the floorplan check allows 46.00%)
   * - Spare cells (clusters, mix, reach, share of the standard-cell area)
     - 83 clusters of 14 cells, three buf_4 and two mux2_1 in each, every logic cell within 126 um of a cluster and 125 um of a buf_4, 9,554 um2 or 1.94%
   * - Mutants, bench time
     - 25 of 30 (bar 26) and 19 of 20 in control logic, 47 s

Open items of release 3.0:

* The mutant bar, 25 of 30 against 26. Survivor 7 inverts the read port enable flop of the DS2 hunt RAM's clock gate, which changes only the macro's clock pin in cycles whose chip select is high. The sign-off sets such a mutant aside by its rule on a RAM's idle pins, but its analysis of that rule ends undecided at its CPU limit on this design, so the item stands in the pending list with a reason that starts with 'tool:'. ``make check-sram-gate-mutants`` fails on this mutant and on its write-port twin. The locked bench sees only the top's ports, and a test that counts the macro's clock edges is left for after the release.
* The core reset tree's skew is 0.999 ns at ss (insertion 2.688 to 3.687 ns in the functional mode). The reset report passes, but the reset's assertion reaches the DS1 ports with only +0.382 ns to spare at ss in the functional mode.
* Utilization after placement is 45.99%, 0.01 points under the floorplan check's limit.
* The bench takes 47 s in the simulator against the plan's 40 s.

The README lists the items carried from release 2.2.

Release 2.2
-----------

Release 2.2 is commit 01df110. It adds the far end's remote defect indication (``RDI``, ``LINE_STATUS`` bit 3, from the DS3 X-bits and the E3 alarm bit) as a functional ECO on release 2.1's routed layout, which the same commit rebuilds in ``build/pnr``. Its release run is run 30, from a clean checkout with an empty ``build/``::

    SIGNOFF PASS m13_rx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every sign-off check passed. Release 2.1's own sign-off, rerun in the same run because the bench had changed, gave::

    SIGNOFF PASS m13_rx: 31 passed; not applicable: rebuilt, levels, faults

Run 29 had run the same sequence at commit 1ab758b, and the layouts of both levels came out byte for byte the same. The commits after 01df110 carry the recorded sign-off figures, the layout picture and the documents, and change no source, script or setting of the build.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The reasons and the four ECO attempts are in the runs record Release 2.2, the RDI ECO on release 2.1's layout.

* Line cards need the far end's defect indication, which the specification did not check. The interface specification (DS3 M23 and C-bit parity, G.751 E3, Alarms, Registers) now gives ``RDI``. A DS3 M-frame whose two X-bits, both received in frame, are 0 sets it and 1 clears it, an E3 frame's alarm bit sets or clears it, and it reads 0 while the line is out of frame. The reference model, the line generator and the bench follow it, and the bench has four new tests beside its changed status checks.
* The RTL change was a patch on release 2.1's RTL, shaped for the spare cells. The first X-bit waits in a bit of the line's check field that no other use needs then, the event travels beside the line's other events to the alarm stage in two register stages, and the twelve ``RDI`` flops stand beside the read select (the plan, Remote defect indication). A fresh design review of the change and its patch plan found V1 to V15 (the design review, Release 2.2 review).
* The gate-level patch's logic is placed on release 2.1's spare cells (129 spare cells, of them 16 flops). Four attempts that kept every cell of release 2.1 routed clean but left nets over the 0.75 ns slew limit at ss_100C_1v60, because spares of drive 1 and 2 stand about 225 um apart. The release therefore adds 78 buf_4 cells, each in place of a fill cell, for the nets and taps that no spare can drive. That is allowed once three attempts have failed to keep the base layers.
* Only the changed nets are routed again, on met1 to met3, with every other wire held. The sign-off's frozen check holds via4, met5, the placement, the clock tree, ports, pins, pin order and outline to release 2.1's.

Patch plan
~~~~~~~~~~

The gate-level patch (``eco/rdi_patch.py`` at commit 01df110) is written in the spare types from the synthesized cones of the changed and new registers. Nets of release 2.1 that it reads are named by their function of the registers and found by simulation of the routed netlist (``eco/netsim.py``). Before any layout step, ``eco/spare_patch.py`` simulates the patched netlist against the netlist synthesized from the patched RTL, register by register, on random and biased patterns.

.. list-table:: Cells of the patch by type and unit
   :header-rows: 1

   * - Type
     - DS3 engine side
     - Alarm and configuration side
   * - sdfrtp_1
     - 2 (stage 3 of the event)
     - 14 (stage 4 and the twelve ``rdi`` flops)
   * - mux2_1
     - 10 (X1 store, the 8:1 alarm bit select, the byte that carries it, the new value)
     - 23 (twelve ``rdi`` holds, the 12:1 read select)
   * - nand2_1, nor2_1, a21oi_1, o21ai_1, inv_2, xor2_1
     - about 20
     - about 17
   * - buf_2
     - 2 (towards the alarm stage)
     - about 10 (trees to the twelve lines, select buffers)

A cluster holds one cell of each type, so the 32 mux2_1 cells set the spread: the DS3 engine region has 18 clusters and the alarm stage 11, and the alarm side's 23 take clusters of the DS2 engine, ring node and DS3 engine regions near the alarm stage. Each patch cell is placed on a free spare of its type by annealing on wire length, with a penalty for any net whose estimated load exceeds what its driver can take within 0.7 ns of slew at ss_100C_1v60, and for any tap that loads a net of release 2.1 beyond its driver's room. A two-pin net beyond its driver gets a spare buf_2 near the driver.

The spare flops are on the scan chains already, so the used ones keep their chain order and clock, and take the nearest leaf of the core reset tree in place of their tie. Only flops on the ungated ``clk`` tree are used, which leaves out the two ``ring_clk`` clusters of the ring node. The changed nets are routed on met1 to met3 while every other net is held, so that via3, met4, via4 and met5 do not change.

For the chip
~~~~~~~~~~~~

* The register map gains one bit. ``LINE_STATUS`` n bit 3 is ``RDI`` (interface specification, Registers). It reads 0 while the line is out of frame or disabled, and the register's reset value stays 0x7F1. No port, register or counter is added, and every other bit keeps its meaning.
* The footprint and the LEF are unchanged. The outline, the pins with their layers and shapes, and the pin order are release 2.1's, which the sign-off's frozen check holds against release 2.1's routed DEF.
* The masks that change are li1, met1, via, met2, via2 and met3 along the changed nets, via3 and met4 where 19 tapped nets had wire and were routed again below it, and the base layers (diffusion to li1) where 78 new buf_4 cells take the places of fill cells. via4 and met5 are release 2.1's. Every cell of release 2.1 keeps its place and master, and the clock tree is unchanged.
* The netlist, GDS, SPEF and timing models are new. The views of run 30 (``make handoff-eco``) read back within 7.9 ps of the routed design at every port. The port budgets are met, and the clock's mean arrival, from which they count, moved by 29 ps at ss.
* The spare map marks the 129 spares that the ECO used, with the net each drives (column ``drives``). By type they are buf_2 42, mux2_1 33, nand2_1 21, sdfrtp_1 16, inv_2 6, nor2_1 6, a21oi_1 3, o21ai_1 1 and xor2_1 1. The spares left, by type and region, are in the ECO's spare report (``build/eco/pnr/spare_report.txt``). A later metal-only fix of a few gates near one cluster remains practical.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 28)
     - Release 2.2 (run 30)
   * - Setup slack at ss_100C_1v60, functional mode
     - +0.642 ns
     - +0.623 ns
   * - Hold slack at ff_n40C_1v95
     - +0.047 ns
     - +0.046 ns
   * - Mean arrival of clk at ss_100C_1v60, port skew
     - 4.334 ns, 0.384 ns
     - 4.363 ns, 0.392 ns
   * - Cells, standard-cell area
     - 43,026, 515,701 um2
     - 43,104, 516,286 um2
   * - Power at the workload (estimate)
     - 75.7 mW
     - 75.95 mW

Figures
~~~~~~~

From the whole sign-off of run 30 unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Release 2.2
   * - 80 MHz (12.5 ns) at ss_100C_1v60 with 5% OCV, 375 ps setup uncertainty
     - setup slack +0.623 ns (func), +14.286 ns (shift)
   * - Hold at ff_n40C_1v95, 50 ps uncertainty
     - hold slack +0.046 ns (both modes)
   * - Recovery and removal of the resets, both modes and corners
     - recovery at least +7.13 ns, removal at least +0.22 ns (ring reset in shift at ff_n40C_1v95), by the sign-off slack alone (the reset tree report was not run on the ECO layout)
   * - Line input budget 5.0 ns, DS1 output 6.25 ns, ring 18 ns of 40
     - met, budgets counted from the mean clock arrival
   * - Slew, capacitance and fanout within Liberty's and the SDC's limits
     - met, 0 pins over a limit
   * - Starting utilization 45% on the L (within the floorplan check's point)
     - release 2.1's placement, unchanged (the 78 new buf_4 cells take 585 um2 in places of fill cells)
   * - Die area at most 5,915,000 um2 (fixed at RTL freeze)
     - the same outline, pins and pin order (frozen, 0 changes)
   * - Static IR drop at most 3% per rail, 5 mW per SRAM
     - 0.046% (0.83 mV) on the worst rail, estimate
   * - Hold buffers under 8% of cell area
     - 0.52%
   * - No instance outside the approved cell list
     - 0 in the final netlist
   * - Twelve DS3 lines carried without loss (536.8 Mb/s)
     - 536.832 Mb/s
   * - About 37,000 cells after scan
     - 32,382 cells synthesized from the patched RTL (32,376 by the sign-off count), 43,104 placed cells
   * - Signal routing on met1 to met4, met5 for the grid only
     - no signal wire on met5, 0 sign-off routing violations, and the ECO routed its 330 nets on met1 to met3
   * - DRC and LVS
     - DRC clean (density not checked), LVS clean
   * - Testbench coverage (90% of lines and branches)
     - 100% of lines, 99.5% of branches
   * - Mutants (85% of 30, 70% of 20 in control logic)
     - 26 of 30 (86.7%), 19 of 20 in control logic (95%)
   * - Power at the workload (estimate)
     - 75.95 mW, of which 46.3 mW in the SRAMs
   * - Bench time (the plan's 40 s for the twelve runs)
     - **missed**: 118.8 s (80.2 s in run 29), and release 2.1's RTL 93.2 s (81.7 s in run 29)

The before-and-after figures against run 28, with wire length, vias and the power by group, are in the runs record Release 2.2, release run (Before and after).

Rebuilding
~~~~~~~~~~

At commit 01df110, ``make signoff`` rebuilds and signs off release 2.1's layout, and the ECO targets build release 2.2 on it::

    git checkout 01df110
    make signoff
    make eco-layout eco-checks signoff-eco
    make handoff-eco

``make check-cases``, ``make check-cases-eco`` and ``make check-handoff-case-eco`` run the checks on their faulty inputs, and ``SIGNOFF_FLAGS=--record`` renews the recorded figures.

Open items as they stood
~~~~~~~~~~~~~~~~~~~~~~~~

* **Metal-only (pending row** ``metal_only`` **).** Release 2.2 misses the aim of a change in the metal masks alone. It adds 78 buf_4 cells, each in place of a fill_8 with a fill_2 beside it, for the nets and taps that no spare of drive 1 or 2 can drive within the 0.75 ns slew limit at ss_100C_1v60. They stand 29 near the alarm stage, 27 in the DS3 engine, 19 in the DS2 engine, 2 near the ring node and 1 near the line input (``build/eco/pnr/spare_report.txt``, New cells). The shortfall is one strong buffer at each of those places. Four attempts kept every base layer, routed clean and missed the limit on 240 to 332 pins, and the last one would have needed 95 spare buf_2 where the layout holds 83. Spare clusters about 225 um apart, each with one buffer of drive 2, serve a patch of a few gates near one cluster, not a patch that crosses the die at 80 MHz. A spare plan with a stronger buffer in every cluster was not tried and was left to the next layout of the block.
* **Layers above met3.** The ECO routes each changed net again on met1 to met3. 19 nets that release 2.1 had partly on met4 and that the patch taps (the DS3 engine's ``s2_data`` and ``s2_phase`` bits, three ``ds3_hit`` bits of the alarm stage and seven internal nets) therefore lost their via3 and met4 wires, and the via3 and met4 masks change along them. Keeping a tapped net's old wires and routing only the branch to the new load was not done. via4 and met5 are release 2.1's, which the sign-off's frozen check shows.
* **Bench time.** The bench's runs took 118.8 s of simulator time on release 2.2's RTL and 93.2 s on release 2.1's in run 30, and 80.2 s and 81.7 s in run 29, against the plan's 40 s. See Release 2.1 for the cause. The sign-off passes at both levels.
* The reset tree report ran on release 2.1's layout only. The ECO layout's recovery and removal come from its sign-off slack (+7.13 ns and +0.217 ns at worst).
* ``make equivalence`` was not run for release 2.1 in run 30. The sign-off's equiv and rtl checks of both levels passed.
* The mutant draw on release 2.2's RTL caught 26 of 30 (86.7%) and 19 of 20 in control logic (95%) in runs 29 and 30. No mutant of the RDI logic survived. The survivors are release 2.1's five (see Mutant survivors), and no better test was added for them.
* Release 2.1's items on the starting utilization aim, the global route and the core reset tree's skew stand as that release gives them. So do the long-standing items, which are listed under Release 1.0.

Release 2.1
-----------

Release 2.1 is commit ec3dbdb. It recovers standard-cell area on the footprint of release 1.x, with no change of function, and brings the starting utilization within the specification's target. Its release run is run 28, from a clean checkout with an empty ``build/``, which ran ``make signoff`` with ``--record``, ``make handoff``, ``make check-handoff-case``, ``make check-cases``, ``make equivalence`` and ``make eco-layout``::

    SIGNOFF PASS m13_rx: 30 passed; not applicable: rebuilt, levels, faults, record

Later commits changed no design file until release 2.2.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The runs record Area recovery gives the trials.

* Release 2.0 started placement at 46.15% of the L and ended it at 46.83%, against the specification's 45% and the floorplan check's point, on an outline that the chip's floorplan holds. An area report of the synthesized, scan and placed netlists by class and unit (``make layout-area``) showed 82,547 um2 of hold multiplexers and enable flops at scan, and 22,046 um2 of buffers that placement added.
* The largest register groups that share one write enable now have a clock gate of their own in the RTL, in place of their hold multiplexers and enable flops. There is one for each DS2 key, each alarm error counter and line, each buffer-stage ring tag, queue entry and FIFO entry, and each DS3 line's byte fields. The block has 302 clock gates in place of 28. The synthesized standard-cell area falls from 387,724 to 361,753 um2 with the same 9,362 registers, and the locked testbench passes unchanged in two and four states. The change to the clocking had its own design review (the design review, Release 2.1 review, U1 to U7).
* The timing-driven placer now keeps none of its early repairs, which had buffered 4,240 nets on places that the later spreading shortened again. The repair after placement buffers on the final places.
* The starting utilization is now 45.52% at the start of placement and 45.86% after it, and the pending row is gone.
* A held delay cell stands in front of each reset synchronizer's first stage, because the shift mode times the reset's hold into it, which the layout's constraints drop with the functional mode.
* The group gates cost 0.66 ns of setup slack at ss and roughly double the bench's simulator time, and they cut the power at the workload from 91.9 to 75.7 mW.

For the chip
~~~~~~~~~~~~

* The footprint does not change. The outline, the pins with their layers and shapes, and the pin order are those of release 1.1, which the sign-off's frozen check holds, so the LEF's size, pins and obstructions are as before.
* The netlist, timing models, SPEF, GDS and spare map are new, and the views are the same set as in release 2.0.
* The ``clk`` tree passes 302 clock gates (a second gate behind the unit's gate for most groups), and its insertion, skew and port timing moved by the figures below.
* The ``ring_clk`` tree is shallower. Its mean arrival at ss_100C_1v60 is 0.930 ns, against 2.458 ns in release 2.0, so the ring's neighbors must be balanced to it again. The shift models' ``scan_in[7]`` arcs move with it.
* Each reset synchronizer has a delay cell in front of its first stage, which only the shift mode's hold timing sees.
* The spare cells keep their mix and their 150 um reach, and their number follows the new placement, 83 clusters in place of 87.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 22)
     - Release 2.1 (run 28)
   * - Setup slack at ss_100C_1v60, functional mode
     - +1.298 ns
     - +0.642 ns
   * - Hold slack at ff_n40C_1v95
     - +0.059 ns
     - +0.047 ns
   * - clk insertion at ss_100C_1v60, skew
     - 4.388 ns, 0.518 ns
     - 4.334 ns, 0.568 ns
   * - Placed cells, standard-cell area
     - 44,247, 540,841 um2
     - 43,026, 515,701 um2
   * - Power at the workload (estimate)
     - 91.87 mW
     - 75.70 mW

The integration guide at commit 01df110 gives every chip-facing figure of run 28's layout by corner (clock arrival, reset trees, scan chains, fill, extraction and the timing models' read-back).

Figures
~~~~~~~

From the whole sign-off of run 28 unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Release 2.1
   * - 80 MHz (12.5 ns) at ss_100C_1v60 with 5% OCV, 375 ps setup uncertainty
     - setup slack +0.642 ns (func), +14.316 ns (shift)
   * - Hold at ff_n40C_1v95, 50 ps uncertainty
     - hold slack +0.047 ns (both modes)
   * - Recovery and removal of the resets, both modes and corners
     - recovery at least +7.1 ns, removal at least +0.22 ns (ring reset in shift at ff_n40C_1v95)
   * - Line input budget 5.0 ns, DS1 output 6.25 ns, ring 18 ns of 40
     - met, budgets counted from the mean clock arrival
   * - Slew, capacitance and fanout within Liberty's and the SDC's limits
     - met, 0 pins over a limit
   * - Starting utilization 45% on the L (within the floorplan check's point)
     - 45.52% at the start of placement, 45.86% after it (45.36% and 45.70% without the spare cells)
   * - Die area at most 5,915,000 um2 (fixed at RTL freeze)
     - 5,914,110 um2 (2,978.50 x 1,985.60 um, notch 1,489.48 x 992.80 um), outline, pins and pin order of release 1.x
   * - Static IR drop at most 3% per rail, 5 mW per SRAM
     - 0.046% (0.83 mV) on the worst rail, estimate
   * - Hold buffers under 8% of cell area
     - 0.52%
   * - No instance outside the approved cell list
     - 0 in the final netlist
   * - Twelve DS3 lines carried without loss (536.8 Mb/s)
     - 536.832 Mb/s
   * - About 37,000 cells after scan
     - 32,457 cells synthesized (32,451 by the sign-off count), 43,026 placed cells (``UPD_BITS`` = 8)
   * - Signal routing on met1 to met4, met5 for the grid only
     - no signal wire on met5, 0 sign-off routing violations, and the global route ends with edges a track over capacity (see the open items)
   * - DRC and LVS
     - DRC clean (density not checked), LVS clean
   * - Testbench coverage (90% of lines and branches)
     - 100% of lines, 99.5% of branches
   * - Mutants (85% of 30, 70% of 20 in control logic)
     - 26 of 30 (86.7%), 19 of 20 in control logic (95%)
   * - Power at the workload (estimate)
     - 75.7 mW, of which 46.3 mW in the SRAMs
   * - Bench time (the plan's 40 s for the twelve runs)
     - **missed**: 83.7 s (68 s and 72 s in two runs of the same RTL beside other jobs)

.. list-table::
   :header-rows: 1

   * - Release 2.1's own figures
     - Value
     - Source
   * - Standard cells by class, after placement
     - 487,868 um2 with taps. Flops 274,031 (162,362 with reset, 105,646 plain, 6,023 with enable), hold multiplexers 8,177, clock gates 6,046, other logic 131,949, repair buffers 9,235, reset trees 5,200, spare cells 6,750, taps 46,231
     - ``make layout-area``
   * - Clock gates
     - 302 (28 unit and line gates, 274 group gates), every one an sdlclkp behind ``m13_clock_gate``
     - synthesis
   * - clk tree at ss_100C_1v60
     - mean insertion 4.334 ns, skew 0.568 ns, port skew 0.384 ns, through 302 clock gates
     - sign-off clocks
   * - Core reset tree at ss_100C_1v60 (func)
     - 5,185 loads, 308 buffers in 4 levels, insertion 2.22 to 3.11 ns, skew 0.89 ns
     - ``make check-reset-tree``
   * - Ring reset tree at ss_100C_1v60 (func)
     - 70 loads, 5 buffers, 0.63 to 0.65 ns
     - ``make check-reset-tree``
   * - Reset assertion at the output ports, through the flops' clear arcs
     - +0.925 ns at ``ds1_trib[4]``, +18.53 ns at ``ring_out_data[3]`` (func, ss_100C_1v60)
     - ``make check-reset-tree``
   * - Spare cells
     - 83 clusters, 830 cells, 6,750 um2 (1.4% of the standard-cell area), every synthesized cell within 128 um of a cluster. By region: buffer stage 27, DS2 engine 20, DS3 engine 18, alarm stage 11, ring node 2, line input 1, other 4
     - ``make handoff`` (spare map)
   * - Global route
     - 4 edges a track over capacity at the first route, and 3 after the repairs, one each on met1, met2 and met3. Tightest area 98%
     - the route stage's log
   * - Footprint against release 1.1
     - ports, pins, pin order and outline unchanged
     - sign-off frozen against ``flow/m13_rx_footprint.def``

Rebuilding
~~~~~~~~~~

::

    git checkout ec3dbdb
    make signoff
    make handoff

``SIGNOFF_FLAGS=--record`` renews the recorded figures, and ``make check-cases`` and ``make check-handoff-case`` run the checks on their faulty inputs.

Open items as they stood
~~~~~~~~~~~~~~~~~~~~~~~~

* **Bench time.** The bench's twelve runs took 83.7 s of simulator time in run 28, beside the CI rehearsal, and 68 s and 72 s in two runs of the same RTL beside other jobs, against the plan's 40 s. The sign-off's own guidance sets that limit because gate-level simulation and mutants repeat the runs. Every gated clock is a clock of its own in the simulator, and the 274 group gates cost 0.1 to 0.2 s each over the twelve runs (runs record Area recovery, Simulator time). No subset of the gates that stays under 40 s brings the utilization within the specification's point, synthesis put in no gate of its own on the whole design, and the bench was locked. The sign-off passes, and its mutant and gate-level checks took no longer than in release 2.0. The whole sign-off of run 28 took 2,660 s against 3,220 s in run 22, its mutants ending 963 s and its gate-level simulation 524 s after the start.
* **Starting utilization, aim.** 45.86% after placement is within the specification's target but above release 1.0's 45.62%, which the release aimed at to leave a later ECO room. Of the placed growth from 45.52%, 9,600 um2 is the repair of slew and load on the final places and 5,000 um2 the reset trees.
* **Global route.** Release 2.1 misses the aim of a global route with no edge over capacity. In run 28 the route after the repairs left three edges a track over the adjusted capacity, one each on met1, met2 and met3. Every layout of the release 2.1 netlists ended with one to three such edges, each at another place in the densest logic, and rerouting the nets through them, room for the cells around them, and a route without timing-driven layer choice each left one or two (runs record Area recovery, Global route). Each such edge has free tracks within the 40% of met1 that global routing keeps back for pin access, and detailed routing, sign-off routing and DRC end clean. The router reports each layer's usage and the fullest area, not each edge's free tracks. Over the whole die, global routing used 14.7% of met1, 23.4% of met2, 18.2% of met3 and 12.1% of met4, and its tightest area, (1,393.8, 276.0) to (1,421.4, 303.6) um, filled 98% of what detailed routing can fill, with no figure by layer there.
* **Core reset tree skew.** The skew at ss rose from 0.44 ns in release 2.0 to 0.89 ns in run 28 (insertion 2.22 to 3.11 ns). Timing of run 28's layout at ss shows it in the upper levels. The loads of each leaf arrive within 5 ps of each other, but the latest leaves, which serve the alarm stage's counters and the configuration registers about 550 um below the tree's root at (1,350, 691) um, get their input 0.73 ns after the earliest, which stand near the root and drive 2 to 5 loads. The recursive bisection gives each level equal counts, not equal spans. The skew moves the release only within the cycle, and the recovery and removal checks hold at every pin (+7.15 ns and +2.58 ns at ss).
* The mutant draw on release 2.1's RTL caught 26 of 30 (86.7%) and 19 of 20 in control logic (95%) in run 28. The five survivors are those of release 2.0's draw, renumbered because the new RTL adds mutants earlier in the list, and the locked bench could get no new test in this release (see Mutant survivors).
* The spare cells take 1.4% of the standard-cell area, more than about 1%, because 83 clusters are needed for the 150 um reach.
* At ss_100C_1v60 the timing models read up to 7.9 ps off the routed design at the ports in both modes (the hand-off of run 28), against the read-back's tolerance of 10 ps, because the 10 fF load is interpolated between the first points of the arcs' load tables.
* The ais_periods item of release 2.0 and the long-standing items under Release 1.0 stand as they are.

Release 2.0
-----------

Release 2.0 is commit e0e3093. It is an all-layer revision on the footprint of release 1.x, signed off by the design's own configuration. Its release run is run 22, from a clean checkout with an empty ``build/``, which ran ``make signoff`` with ``--record``, ``make check-cases``, ``make equivalence`` and ``make eco-layout``::

    SIGNOFF PASS m13_rx: 30 passed; not applicable: rebuilt, levels, faults, record

``make handoff`` refused that run at the release commit, because its script read the configuration's DEF path without the configuration's variables. Commit 1063113 fixes the script, and ``make handoff`` and ``make check-handoff-case`` then passed on the same layout and sign-off run (53 of 53 read-back items). Later commits changed no design file. They carry the recorded sign-off figures, the documents, and the bench's ais_periods test (run 23), which catches two more mutants.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* The RTL carries three fixes. The DS2 hunt fix and the buffer stage's flush fix of release 1.1, which a DS2 hunt trace and the failing ``restart_traffic`` run called for, moved from ECO patches into the RTL. The DS2 AIS frame period is now counted in each DS2's own bytes (147 for a DS2, 106 for an E2) from its restart, in per-key counters, as the interface specification (Alarms) counts it. The line_restart run's new AIS period check fails on release 1.1's RTL and passes on release 2.0's. A ``LINE_STATUS`` read in the cycle in which a line enters frame after a loss of frame showed the line's DS2s in frame. The new line_entry run times a read onto that cycle and failed on release 1.1's RTL, and the alarm stage now shows the DS2s out of frame in that cycle (runs record Bench: DS2 AIS period, status at a line's entry and bench time, and the plan, RTL freeze).
* The resets are distributed by planned trees. Each synchronizer drives a buffer tree built by recursive bisection (four levels for the core reset, two for the ring reset), with the synchronizer at its root, in place of the chain that repair built. The reset bypass is now timed in shift mode too.
* Spare cells for metal-only ECOs are added. There are 87 clusters of ten cells (inverter, NAND, NOR, AOI, OAI, MUX2, XOR, buffer, a scan flop and their tie cell), 1.3% of the standard-cell area, with every synthesized cell within 150 um of one. The spare flops are on the scan chains, and the hand-off lists the spares in a spare map.
* The layout was built again on release 1.x's outline, pins and pin order, which the sign-off's frozen check holds against a committed extract of release 1.1's layout. The DS1 context RAM stands 48 um higher and the DS2 context RAM 19 um further right, because global routing of the larger netlist overflowed by 66 tracks in the gap between them. Placement judges its routes with more of met1 kept back and at a lower density, which brings global routing to one edge a track over capacity.
* The bench's twelve runs take 35.8 s together in the sign-off's build, under the plan's 40 s, with every check kept.
* The ECO configurations of release 1.1 are retired. The ECO scripts stay for the next functional ECO and run on release 2.0's routed database (an empty patch in run 22).

For the chip
~~~~~~~~~~~~

* The footprint is that of release 1.x. The outline, the pins with their layers and shapes, and the pin order are those of release 1.1, which the sign-off's frozen check holds against a committed extract of release 1.1's layout. The LEF's size, pins and obstructions are as before, and so are the met5 supply straps.
* The views are the same set, taken from the design's own whole sign-off run, with one more, the spare map ``m13_rx_spares.csv``.
* The netlist, timing models, SPEF and GDS are new. The block now has 44,247 placed cells, and its clock insertion and port timing moved by the figures below.
* Each reset reaches its flops through a planned buffer tree from its synchronizer.
* The shift models now carry arcs on ``rst_n`` and ``ring_rst_n``, because the shift constraints time the reset bypass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 18)
     - Release 2.0 (run 22)
   * - Setup slack at ss_100C_1v60, functional mode
     - +0.536 ns
     - +1.298 ns
   * - Hold slack at ff_n40C_1v95
     - +0.061 ns
     - +0.059 ns
   * - clk insertion at ss_100C_1v60, skew
     - 3.457 ns, 0.230 ns
     - 4.388 ns, 0.518 ns
   * - Placed cells, standard-cell area
     - 41,656, 504,325 um2
     - 44,247, 540,841 um2
   * - Power at the workload (estimate)
     - 84.99 mW
     - 91.87 mW

Figures
~~~~~~~

From the whole sign-off of run 22 unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Release 2.0
   * - 80 MHz (12.5 ns) at ss_100C_1v60 with 5% OCV, 375 ps setup uncertainty
     - setup slack +1.298 ns (func), +15.307 ns (shift)
   * - Hold at ff_n40C_1v95, 50 ps uncertainty
     - hold slack +0.059 ns (both modes)
   * - Recovery and removal of the resets, both modes and corners
     - recovery at least +8.0 ns, removal at least +0.26 ns (ring reset at ff_n40C_1v95)
   * - Line input budget 5.0 ns, DS1 output 6.25 ns, ring 18 ns of 40
     - met, budgets counted from the mean clock arrival
   * - Slew, capacitance and fanout within Liberty's and the SDC's limits
     - met, 0 pins over a limit (worst slew 0.444 ns of 0.75 at ss_100C_1v60)
   * - Starting utilization 45% on the L
     - **missed**: 46.83% after placement, 46.66% without the spare cells (pending list)
   * - Die area at most 5,915,000 um2 (fixed at RTL freeze)
     - 5,914,110 um2 (2,978.50 x 1,985.60 um, notch 1,489.48 x 992.80 um), outline, pins and pin order of release 1.x
   * - Static IR drop at most 3% per rail, 5 mW per SRAM
     - 0.046% on VPWR (0.83 mV), 0.036% on VGND (0.64 mV), estimates
   * - Hold buffers under 8% of cell area
     - 0.25%
   * - No instance outside the approved cell list
     - 0 of 44,253 instances in the final netlist
   * - Twelve DS3 lines carried without loss (536.8 Mb/s)
     - 536.832 Mb/s
   * - About 37,000 cells after scan
     - 34,053 cells synthesized (34,043 by the sign-off count), 44,247 placed cells (``UPD_BITS`` = 8)
   * - Signal routing on met1 to met4, met5 for the grid only
     - no signal wire on met5, 0 sign-off routing violations, and the global route ends with one edge a track over capacity
   * - DRC and LVS
     - DRC clean (236 rules, density not checked), LVS clean
   * - Testbench coverage (90% of lines and branches)
     - 100% of lines, 99.5% of branches
   * - Mutants (85% of 30, 70% of 20 in control logic)
     - 26 of 30 (86.7%), 17 of 20 (85%) in run 22, and 26 of 30, 19 of 20 with the bench of run 23
   * - Power at the workload (estimate)
     - 91.9 mW, of which 46.3 mW in the SRAMs
   * - Bench time (the plan's 40 s for the twelve runs)
     - 35.8 s

.. list-table::
   :header-rows: 1

   * - Release 2.0's own figures
     - Value
     - Source
   * - Core reset tree at ss_100C_1v60 (func)
     - 5,164 loads, 318 buffers in 4 levels, insertion 2.31 to 2.75 ns, skew 0.44 ns
     - ``make check-reset-tree``
   * - Ring reset tree at ss_100C_1v60 (func)
     - 70 loads, 5 buffers, 0.66 to 0.71 ns
     - ``make check-reset-tree``
   * - Reset assertion at the output ports, through the flops' clear arcs
     - +0.359 ns at ``ds1_valid``, +18.41 ns at ``ring_out_sof`` (func, ss_100C_1v60)
     - ``make check-reset-tree``
   * - Spare cells
     - 87 clusters, 870 cells, 7,076 um2 (1.3% of the standard-cell area), every synthesized cell within 143 um of a cluster, a cluster in every unit
     - ``make handoff`` (spare map)
   * - Starting utilization with and without the spares
     - 46.15% at the start of placement (45.98% without the spares), 46.83% after placement (46.66%)
     - the floorplan check on the scan stage's and the placed design
   * - Global route
     - one met2 and one met3 edge a track over capacity, then one edge after the repairs. Tightest area 91%
     - the route stage's log
   * - Footprint against release 1.1
     - ports, pins, pin order and outline unchanged
     - sign-off frozen against ``flow/m13_rx_footprint.def``

Rebuilding
~~~~~~~~~~

::

    git checkout e0e3093
    make signoff
    make handoff

At e0e3093 itself ``make handoff`` refuses the sign-off run (see above). Run 22's views were written by the hand-off script of commit 1063113 on the same layout and sign-off run.

Open items as they stood
~~~~~~~~~~~~~~~~~~~~~~~~

* **Starting utilization.** On release 1.x's outline, which the chip's floorplan and the specification's die-area goal hold, release 2.0 starts at 46.15% at the start of placement (45.98% without the spare cells) and 46.83% after placement (46.66%), against the specification's 45% and the floorplan check's one point. The RTL fixes add 880 registers and the spare cells 7,076 um2 to the netlist that sized the outline. The pending list carried it as the project's own row ``floorplan_utilization``, which the floorplan check reads. The sign-off command has no check of it. Release 2.1 closed it.
* **Global route.** Release 2.0 misses the aim of a global route with no edge over capacity. In run 22 the first global route left one met2 and one met3 edge a track over the adjusted capacity, and the route after the repairs one edge. Every placement tried (met1 views of 40% to 60%, densities of 0.46 to 0.50, two macro moves) left one to four horizontal edges a track over, each at another place in the densest logic (runs record Release 2.0), because the netlist grew by 4% in the same outline. Each such edge has free tracks within the 40% of met1 that global routing keeps back for pin access, and detailed routing, sign-off routing and DRC end clean. The router reports each layer's usage and overflow and the fullest area, not each edge's free tracks, so the worst edge's margin per layer is not given.
* The mutant draw caught 26 of 30 (86.7%) and 17 of 20 in control logic in run 22 with the bench of the release commit. The ais_periods test, added after it, judges the AIS periods of one line's DS2 while another line, restarted at another time, shares the bus. It catches 102 and 107 of the control draw (the AIS period counters' write enable inverted and stuck), for 26 of 30 and 19 of 20 (run 23, runs record Bench: AIS periods beside another line). The survivors are listed under Mutant survivors.
* The ais_periods test judges the keys that the mutant draw picked (DS2 4 of line 8 and DS2 0 of line 9) beside line_restart's two, and sees a borrowed count only where the other line's period phase differs by more than its tolerance, which the bench's fixed seed gives.
* The reset tree's skew (0.44 ns at ss) comes from the unequal spans of its upper levels. It moves the release only within the cycle, and the recovery and removal checks hold at every pin.
* The spare cells take 1.3% of the standard-cell area, more than about 1%, because 87 clusters are needed for the 150 um reach.
* The bench's margin under 40 s is thin on a loaded machine, with 35.8 s for the twelve runs in run 22.
* At ss_100C_1v60 the timing models read up to 8.0 ps off the routed design at the ports in both modes (the hand-off of run 22), against the read-back's tolerance of 10 ps, because the 10 fF load is interpolated between the first points of the arcs' load tables.
* The long-standing items under Release 1.0 stand as they are.

Release 1.1
-----------

Release 1.1 is commit 8162c3a. It keeps release 1.0's routed layout, which ``make signoff`` rebuilds from the frozen RTL and scripts (the same synthesized netlist and final DEF as release 1.0), and changes it only by a functional ECO. Its release run is run 18, from a clean checkout with an empty ``build/``, which ran ``make signoff``, ``make signoff-eco`` and ``make handoff``. The sign-off of the ECO layout gave::

    SIGNOFF PASS m13_rx_eco: 31 passed; not applicable: rebuilt, levels, faults

with 26 of 30 mutants caught (25 in run 16), 0 pins over a slew limit, and DRC, LVS, the frozen check and gate-level simulation (24 of 24) among the checks passed. The sign-off of release 1.0's layout, rebuilt in the same run from the frozen RTL, gave ``SIGNOFF OPEN m13_rx: 26 passed; open: bench, coverage, mutants, gatesim``, because its frozen RTL fails the ``restart_traffic`` run, which the pending list carried with the three checks that need every run to pass. The project's own checks passed on both layouts, the hand-off views of the ECO layout were read back (53 of 53 items), the placed netlist of the frozen design is equivalent to its RTL, and ``make check-cases`` and ``make check-handoff-case`` saw every check fail on its faulty input. The earlier release runs 15 and 16 are in the runs records Release 1.1 and Release 1.1, second release run.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* The DS2 hunt departed from the specified hunt at the lock on a sole survivor (runs record DS2 hunt at DS2_HUNT = 1). A patch made the RTL follow the specification.
* The buffer stage repeated delivered bytes when a ``LINE_CFG`` restart met the pick of one of the line's pending groups. The new ``restart_traffic`` bench run shows it on the frozen RTL, where the new ``ring_pop`` assertion fails at the faulty read, and a second patch fixes it.
* ``make signoff-eco`` applies both patches to a copy of the RTL, synthesizes it, derives a gate-level patch against the routed netlist and applies it to release 1.0's routed database, with every kept cell of 1.0 in its place and master. It repairs the slew of slow nets on the global routes and once more after routing. The ECO's sign-off configuration signs the result off with the same limits and a frozen check.
* The testbench passes in four states (``make check-bench-4state``), the latest reframe times and the DS1 output latency are derived from the plan and checked on every reframe and group, and the hand-off has shift-mode timing models.
* The ds2_alone run restarts line 11 eight more times with its DS2s late in their M12 frames, where a DS2 that kept its context word across the restart would enter frame too early. It catches mutant 26, which survived run 16. The interface specification now says that a line's entry into frame clears its DS2s' AIS, as the plan's DS2 engine section and the RTL do, and the reference model and the line_restart run check it. Neither changes the RTL or the layout.

For the chip
~~~~~~~~~~~~

Release 1.1 hands over the ECO layout (``build/eco/pnr``). The outline, the pins and their order, the clock trees and the place of every remaining cell are those of release 1.0, so release 1.0's outline, pin, supply, clock tree, fill and scan chain figures hold for it. The timing models, SPEF and netlist are those of the ECO layout. The figures that the ECO changed are these (run 16 gave the same figures from the same final DEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 13)
     - Release 1.1 (run 18)
   * - Setup slack at ss_100C_1v60, functional mode
     - +1.402 ns
     - +0.536 ns
   * - Hold slack at ff_n40C_1v95
     - +0.061 ns
     - +0.061 ns
   * - Pins over the 0.75 ns slew limit at ss_100C_1v60
     - 0
     - 0
   * - clk insertion at ss_100C_1v60, skew
     - 3.423 ns, 0.189 ns
     - 3.457 ns, 0.230 ns
   * - Placed cells, standard-cell area
     - 38,979, 487,623 um2
     - 41,656, 504,325 um2
   * - Power at the workload (estimate)
     - 83.85 mW
     - 84.99 mW

Figures
~~~~~~~

From the sign-off of the ECO layout in run 18 unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Release 1.1
   * - 80 MHz (12.5 ns) at ss_100C_1v60 with 5% OCV, 375 ps setup uncertainty
     - setup slack +0.536 ns (func)
   * - Hold at ff_n40C_1v95, 50 ps uncertainty
     - hold slack +0.061 ns
   * - Line input budget 5.0 ns, DS1 output 6.25 ns, ring 18 ns of 40
     - met, budgets counted from the mean clock arrival
   * - Slew, capacitance and fanout within Liberty's and the SDC's limits
     - met
   * - Starting utilization 45% on the L
     - not changed by the ECO
   * - Die area at most 5,915,000 um2 (fixed at RTL freeze)
     - 5,914,110 um2 (2,978.50 x 1,985.60 um, notch 1,489.48 x 992.80 um)
   * - Static IR drop at most 3% per rail, 5 mW per SRAM
     - 0.83 mV on the worst rail, estimate
   * - Hold buffers under 8% of cell area
     - 0.18%
   * - No instance outside the approved cell list
     - 0 in the ECO netlist
   * - Twelve DS3 lines carried without loss (536.8 Mb/s)
     - 536.832 Mb/s
   * - About 37,000 cells after scan
     - 32,380 cells synthesized from the patched RTL, 41,656 placed cells
   * - Signal routing on met1 to met4, met5 for the grid only
     - no signal wire on met5, 0 sign-off routing violations
   * - DRC and LVS
     - DRC clean (density not checked), LVS clean
   * - Frozen layout of release 1.0
     - ports, pins, pin order, outline, clock tree and placement kept. 3,484 cells added, 829 removed (each listed), 0 moved or resized, 8,408 nets rerouted
   * - Testbench coverage (90% of lines and branches)
     - 100% of lines, 99.2% of branches
   * - Mutants (26 of 30, 14 of 20 in control logic)
     - 26 of 30, 19 of 20
   * - Power at the workload (estimate)
     - 85.0 mW

Rebuilding
~~~~~~~~~~

::

    git checkout 8162c3a
    make signoff
    make signoff-eco
    make handoff

Open items as they stood
~~~~~~~~~~~~~~~~~~~~~~~~

* The frozen RTL of release 1.0 fails the ``restart_traffic`` bench run, so its sign-off lists the bench run, coverage, mutants and that run's gate-level simulations in the pending list. The ECO layout carries the fix, and its own sign-off runs them.
* The ECO's mutant draw, taken on the patched RTL, catches 26 of 30 (86.7%, over the specification's 85%) and 19 of 20 in control logic. The survivors are listed under Mutant survivors.
* The RTL ends an out-of-frame DS2's AIS frame period where its hunt ends a frame, not after every 147 of the DS2's bytes as the interface specification (Alarms) and the reference model count it. In the line_restart section of run 18's bench, the AIS of DS2 3 of line 11, which sends all ones, read set again 409 cycles after its line read in frame, where 147 bytes of the DS2 take about 1,040 cycles. A DS2 can therefore show AIS after fewer all-ones bits than a whole period. Random payload holds 147 ones in a row with a chance of 2^-147. The bench's check asks only that the AIS shows again within 20,000 cycles. It was not fixed in release 1.1, because the fix changes the netlist, and release 2.0 fixed it.
* A ``LINE_STATUS`` read in the cycle in which a line enters frame after a loss of frame shows the line's DS2s in frame for that cycle. This was seen only in a scratch run with mutant 26 in place, and release 2.0 fixed it.
* The twelve bench runs take 46 s to 52 s together in the sign-off command's build (runs 17 and 18), over the 40 s that the plan allows. The ``restart_traffic`` run and the checks added in release 1.1 brought them there from under 40 s.
* With ``test_mode`` at 1, ``rst_n`` and ``ring_rst_n`` pass their synchronizers straight to the registers. That path is timed in neither mode, so the integration guide (Timing models) asked the chip to keep the resets released in test mode. Release 2.0 times it in shift mode.
* At ss_100C_1v60 the ``scan_out`` clock-to-output of the timing models read up to 8.0 ps off the routed design on release 1.0's layout and on the ECO layout of runs 16 and 18, against the read-back's tolerance of 10 ps, because of the interpolation of the arcs' load tables.
* The long-standing items under Release 1.0 stand as they are.

Release 1.0
-----------

Release 1.0 is commit e233d8b, the first release. Its release run is run 13, from a clean checkout with an empty ``build/``, which ran ``make signoff`` and ``make handoff``::

    SIGNOFF PASS m13_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off covers timing in both modes at every corner, DRC, LVS, antenna, IR drop, power, gate-level simulation, equivalence, coverage, mutants, the die-area goal of the specification's limits and the record of the main figures. The project's own checks passed on the routed layout, and the hand-off views were read back in a chip-side session. The RTL is frozen at commit dd84d81 (the plan, RTL freeze). The run is in the runs record Release 1.0, and the closure of the layout before it in the runs record Closure: notch markers, congestion and the clock tree.

Figures
~~~~~~~

From run 13 unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Release 1.0
   * - 80 MHz (12.5 ns) at ss_100C_1v60 with 5% OCV, 375 ps setup uncertainty
     - setup slack +1.402 ns (func), +21.699 ns (shift)
   * - Hold at ff_n40C_1v95, 50 ps uncertainty
     - hold slack +0.061 ns (func and shift)
   * - Line input budget 5.0 ns, DS1 output 6.25 ns, ring 18 ns of 40
     - met, budgets counted from the mean clock arrival
   * - Starting utilization 45% on the L
     - 45.62% (cells with taps 0.478 mm2, macros 1.451 mm2, L core 4.227 mm2)
   * - Die area at most 5,915,000 um2 (fixed at RTL freeze)
     - 5,914,110 um2 (2,978.50 x 1,985.60 um, notch 1,489.48 x 992.80 um)
   * - Static IR drop at most 3% per rail, 5 mW per SRAM
     - 0.046% on VPWR (0.83 mV), 0.034% on VGND (0.62 mV), estimates
   * - Hold buffers under 8% of cell area
     - 0.19%
   * - No instance outside the approved cell list
     - 0 of 38,985 instances in the final netlist
   * - Twelve DS3 lines carried without loss (536.8 Mb/s)
     - 536.832 Mb/s
   * - About 37,000 cells after scan
     - 32,096 cells synthesized, 38,979 placed cells after scan, repair and the clock tree (``UPD_BITS`` = 8)
   * - Signal routing on met1 to met4, met5 for the grid only
     - no signal wire on met5, 0 sign-off routing violations, no gcell over capacity at global route
   * - DRC and LVS
     - DRC clean (density not checked), LVS clean
   * - Clock trees
     - clk insertion 3.423 ns at ss (4.735 before the closure work), skew 0.189 ns, port registers within 0.108 ns of the mean, clock slew 106 ps at tt
   * - Testbench coverage (90% of lines and branches)
     - 100% of lines, 99.2% of branches
   * - Mutants (26 of 30, 14 of 20 in control logic)
     - 27 of 30, 19 of 20
   * - Power at the workload (estimate)
     - 83.9 mW, of which 46.3 mW in the SRAMs

Rebuilding
~~~~~~~~~~

::

    git checkout e233d8b
    make signoff
    make handoff

Open items as they stood
~~~~~~~~~~~~~~~~~~~~~~~~

* Four mutants survive, above both bars, 19, 20 and 26 of the whole-design draw and 106 of the control draw. Each changes only how long a DS2 hunt or a buffer pick takes, which no port rule bounds (runs record Closure).
* The latest DS2 reframe time at ``DS2_HUNT`` = 1 (10 M12 frames) was set from the longest reframe measured on the RTL (9.1 frames). The reference model needs at most 4.0 frames, so the RTL's hunt at that threshold may be slower than it should be. This was not investigated further, and release 1.1 fixed the hunt.
* In the team's simulator, which runs four-state, every testbench run exits 1 (seen during the reframe-window work, not rerun for the release). The buffer stage's ``out_room`` assertion fires at 6 ns, while the reset synchronizer's output is still unknown and ``disable iff (!rst_n)`` does not hold it off. Sign-off runs the bench two-state and passes, and the project's four-state reset check passes. The RTL was frozen and was not changed for an assertion. Release 1.1's bench passes in four states.
* Global routing ends with no gcell edge over capacity, but leaving out any one placement fix brought back one or two, so a later netlist or placement change can too.
* No shift-mode Liberty is written. The functional models carry the scan arcs with ``scan_en`` at 0.

These items were open in release 1.0 and have stayed open in every release since:

* The router's own checker ends with 13 markers, one at each line-input pin, because it treats the notch of the L as an obstruction that the pins touch. The pins lie on their tracks and end on the outline, where the abutting line-interface block meets them, so they stay. Sign-off routing and DRC count none (runs record Closure, Markers at the notch edge).
* The hand-off timing models hold no path between the clocks, and the boundary constraints (``constraints/m13_rx_boundary.sdc``) give the chip the crossing and reset bounds for timing from the netlist.
* DRC density is not checked by the kit's deck, and metal fill and density are left to the chip (the integration guide, Fill and density).
* The sign-off utilisation figure (34.7% in release 1.0) divides by the L's bounding box. The project's floorplan check gives the starting utilization on the L.
* ``UPD_BITS`` = 16 is not built.

From release 1.1 on, the latest reframe times leave out a chance of at most 9.9e-7 per hunt on a clean signal (interface specification, Reframe time). A hunt that a disturbance reaches after it has started is not held to a latest time.

Mutant survivors
----------------

From release 1.1 to release 3.0, the same five mutants survived every draw, numbered by the draw of each release. Four of them change at most the course of a hunt or the cycle of a pick within the windows that the specification gives, and no bench test catches them. The accumulator survivor changes which bits a DS2 counts after its line enters frame, and the ``ais_entry`` test catches it from release 3.1 on. Release 3.0's draw also left survivor 7 (see Release 3.0), which the draws of releases 3.1 and 3.2 keep.

.. list-table::
   :header-rows: 1

   * - Mutant
     - 1.1
     - 2.0
     - 2.1
     - 2.2
     - 3.1
     - 3.2
     - Effect
   * - ``hunt_check[9]`` stuck at 1 in the DS2 hunt
     - 19
     - 19
     - 18
     - 18
     - 18
     - 18
     - counts a phase that does not exist in two of the eight windows of a frame, which can only put off a change of phase order by one window
   * - ``hunt_pass[4]`` stuck at 0 in ``hunt_two``
     - 20
     - 20
     - 19
     - 19
     - 19
     - 19
     - no input can show it, because the window at a frame end holds no deferred bits
   * - a constant bit of the DS3 accumulator's count
     - 27
     - 27
     - 27
     - 27
     - caught
     - caught
     - gives DS2 3's accumulator of every line a count of 2 in place of 0 while the line is out of frame, so two bits held from before the loss of frame lead the DS2's bits when the line enters frame. They count in the DS2's first AIS period, which ``ais_entry`` sees when the DS2 sent zeros before the loss of frame and two zeros in that period.
   * - the flush clear of one candidate bit in the buffer stage
     - 28
     - 28
     - 28
     - 28
     - 28
     - 28
     - also clears DS2 2's candidate bit for the one cycle in which another DS2 of its line is flushed or starts a group, which delays a pick by a cycle within the DS1 output latency
   * - ``grp_key == p_key`` stuck at 1 in the buffer stage (control draw)
     - 106
     - 108
     - 105
     - 106
     - 108
     - 108
     - cancels a pick whenever any group of the line is flushed or starts, which only delays it within the DS1 output latency
