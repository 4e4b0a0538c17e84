Release 2.0, release run
========================

Run 22 built commit e0e3093 from a clean clone with an empty ``build/``, beside the locked limits, with 4 threads, by::

    make signoff SIGNOFF_FLAGS=--record   # the flow to GDS, the project's checks, the whole sign-off, the reset report
    make handoff                          # the hand-off views with the spare map, read back
    make check-handoff-case
    make check-cases
    make equivalence                      # the placed netlist against the RTL
    make eco-layout                       # the functional ECO flow on the routed database, with no patch

Every step exited 0 but the hand-off: ``make handoff`` refused the run, because the configuration now names its DEF as ``$layout/final.def`` and the hand-off script looked the checksum up by that text. Commit 1063113 reads the configuration's variables there, and ``make handoff`` and ``make check-handoff-case`` ran again in the same build with that script, on the same layout and sign-off run. The steps took:

===============================  ========  ====
Step                             Time (s)  Exit
===============================  ========  ====
make signoff (flow and checks)   3,220     0
make handoff (first)             3         2
make check-handoff-case (first)  3         2
make check-cases                 27        0
make equivalence                 14        0
make eco-layout                  224       0
make handoff (again)             98        0
make check-handoff-case (again)  18        0
===============================  ========  ====

Sign-off
--------

::

    SIGNOFF PASS m13_rx: 30 passed; not applicable: rebuilt, levels, faults, record

Every check of the command passed, the frozen check among them (ports, pins, pin order and outline against ``flow/m13_rx_footprint.def``, 0 changes each). ``record`` was not compared, because the run wrote the figures. The main lines of the report::

    PASS  bench        16 of 16 items passed      the runs took 35.8 s in all
    PASS  coverage     3 of 3 items passed        lines 100 %, branches 99.541 %
    PASS  mutants      2 of 2 items passed        all 86.667 % (26 of 30), control 85 % (17 of 20)
    PASS  slack        48 of 48 items passed      setup/func/ss_100C_1v60 1.298 ns, hold at ff_n40C_1v95 0.0588 ns
                                                  recovery/func/ss_100C_1v60 8.0221 ns, removal/func/ss_100C_1v60 0.8038 ns
    PASS  electrical   19 of 19 items passed      0 pins over; worst slew 0.4442 ns of 0.75 at ss_100C_1v60
    PASS  clocks       16 of 16 items passed      clock slew 104.12 ps at tt, clk port skew 0.30252 ns of 0.5 at ss
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed        0 of 43980 signal nets open, 0 violations, 0 nets above met4
    PASS  drc          3 of 3 items passed        ran 236 KLayout rules
    PASS  lvs          12 of 12 items passed      compared 374618 instances, 44721 nets and 76 ports
    PASS  ir           2 of 2 items passed        VPWR 0.046222 % (0.832 mV), VGND 0.035722 % (0.643 mV)
    PASS  power        4 of 4 items passed        91.87 mW on the workload at tt_025C_1v80
    PASS  frozen       4 of 4 items passed        ports, pins, pin_order, outline: 0 changes

The run wrote runs/signoff.csv (``--record``), which the next commit carries, so that a later ``make signoff`` holds its main figures to this run's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Source
   * - Setup slack, func, at ss, tt, ff
     - +1.298, +3.864, +4.593 ns
     - sign-off slack
   * - Setup slack, shift, at ss
     - +15.307 ns
     - sign-off slack
   * - Hold slack, both modes, at ss, tt, ff
     - +0.344, +0.136, +0.059 ns
     - sign-off slack
   * - clk insertion at ss (mean, skew, port skew)
     - 4.388 ns, 0.518 ns, 0.303 ns
     - sign-off clocks
   * - Core reset tree at ss, func
     - 5,164 loads, 318 buffers in 4 levels, insertion 2.305 to 2.748 ns (mean 2.496), skew 0.442 ns, recovery +8.023 ns, removal +2.298 ns
     - ``make check-reset-tree``
   * - Core reset tree at ff, func
     - insertion 0.874 to 1.059 ns, skew 0.185 ns, recovery +10.658 ns, removal +0.784 ns
     - ``make check-reset-tree``
   * - Ring reset tree at ss and ff, func
     - 70 loads, 5 buffers in 2 levels, insertion 0.656 to 0.706 ns at ss, removal +0.257 ns at ff
     - ``make check-reset-tree``
   * - Reset bypass in shift mode at ss and ff
     - core recovery +20.339 and +22.991 ns, removal +2.156 and +0.829 ns; ring removal +0.728 and +0.259 ns
     - ``make check-reset-tree``
   * - Reset assertion at the output ports, func at ss
     - +0.359 ns at ``ds1_valid``, +18.413 ns at ``ring_out_sof``
     - ``make check-reset-tree``
   * - Spare cells
     - 87 clusters, 870 cells, 7,076 um2 (1.34% of the cell area after placement), farthest synthesized cell 143 um from a cluster
     - ``make handoff`` (spare map)
   * - Starting utilization on the L
     - 46.15% at the start of placement (45.98% without spares), 46.83% after placement (46.66% without spares)
     - ``scripts/check_floorplan.py``
   * - Global route
     - first route: 1 met2 and 1 met3 edge a track over (tightest area 91%); after the repairs: 1 edge
     - the route stage's log
   * - Cells
     - 34,053 synthesized (9,362 registers), 44,247 placed, 540,841 um2 of standard cells
     - synthesis log, sign-off size and placement
   * - Hold buffers
     - 0.25% of the standard-cell area
     - ``scripts/check_hold_buffers.py``
   * - Cell list
     - 0 of 44,253 instances of the final netlist outside the approved list
     - ``scripts/check_cells.py``
   * - Wire length
     - 2,604,783 um (met1 794,920, met2 922,986, met3 536,351, met4 350,525)
     - sign-off figures
   * - Power at the workload (estimate)
     - 91.87 mW, 46.27 mW in the SRAMs
     - sign-off power

Project checks
--------------

``make signoff`` ran the project's checks before the sign-off: the cell check on the final netlist (0 outside the list), the floorplan check (pass, with its pending utilization row), the four-state bench (24 of 24 runs), the outputs after reset (0 unknown samples), the scan shift through all eight chains (pass), hold buffers (0.25%) and clock arrival (SRAM clock pins within 192 ps of the register mean at ss). After the sign-off it wrote the reset tree report (pass in both modes at both corners). ``make check-cases`` saw every project check fail on its faulty input, the spare map and the reset report among them. ``make check-handoff-case`` saw the read-back fail on each faulty view, and the read-back of the views passed 53 of 53 items. ``make equivalence`` proved the placed netlist, spare cells and reset trees included, equal to the RTL. ``make eco-layout`` derived an empty gate-level patch (0 gates, 0 pins moved) and applied it to the routed database, which it rerouted in 49 s.

The CI sequence (``.ci/run``) ran at the release commit in a clean clone with an emptied environment, beside this run: 13 of 13 steps passed in 690 s.

Open
----

* Global routing ends with one edge a track over its adjusted capacity after the repairs (runs record Release 2.0), which misses the aim of none.
* The starting utilization misses the specification's 45% by more than the floorplan check's point, on release 1.x's outline (signoff/pending).
* Mutants 102 and 107 of the control draw survive in the new AIS period counters (README, Open items).
