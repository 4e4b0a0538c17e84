Release 2.2, release run
========================

Run 30 built commit 01df110 from a clean clone of the repository with an empty ``build/`` on 4 threads. It rebuilt release 2.1's layout (``make kit synth layout-finish``), ran release 2.1's whole sign-off (``make signoff``) and, beside it, the ECO layout (``make eco-layout``) and its gate-level checks (``make eco-checks``). It then ran ``make signoff-eco SIGNOFF_FLAGS=--record``, ``make handoff-eco``, ``make check-handoff-case-eco``, ``make check-cases``, ``make check-cases-eco`` and ``make eco-picture``, each with its own log. Run 29 had run the same sequence at commit 1ab758b, and the layouts of both levels came out byte for byte the same (the DEFs of release 2.1 and of the ECO compared equal), as did the spare report but for the line that now points to the slack. Between the two commits, the one change that the build reads is in the ECO's timing step, which now gives the slack through the spare report's longest nets.

The ECO level's sign-off ended its last check 2,958 s after the start::

    PASS  equiv        6 of 6 items passed, 480 s
    PASS  frozen       8 of 8 items passed, 649 s
    PASS  rtl          6 of 6 items passed, 1255 s
    PASS  mutants      2 of 2 items passed, 1414 s
    PASS  lvs          12 of 12 items passed, 1956 s
    PASS  drc          3 of 3 items passed, 2958 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS m13_rx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` shows N/A because the run wrote the ECO level's rows of runs/signoff.csv, which a later commit carries. They equal run 29's.

Release 2.1's sign-off ended its last check 2,960 s after the start::

    PASS  rtl          6 of 6 items passed, 1059 s
    PASS  mutants      2 of 2 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 2960 s
    SIGNOFF PASS m13_rx: 31 passed; not applicable: rebuilt, levels, faults

Its bench had changed since run 28 (the RDI checks and tests), and every figure that it records matched runs/signoff.csv.

The ECO
-------

The ECO stage took 340 s in one attempt. Its connect session reported::

    eco_spares: 330 nets changed, 139 of them lose their wires
    eco_spares: 375139 cells kept their masters and places; 78 fill cells gave way to 156 new cells

The route session held the other 42,648 nets as special wiring and routed the 330 on met1 to met3, with 0 violations on them after its sixth round and 13 markers at the notch edge, which the sign-off's routing check does not count (runs/r05_closure.rst). The frozen check of the sign-off, against release 2.1's routed DEF, counted 78 cells added, 0 removed, resized or moved, and 330 nets rerouted, and its items read (``build/signoff/eco/report.json``)::

    placement    pass  0 changes
    clock_tree   pass  0 changes
    ports        pass  0 changes
    pins         pass  0 changes
    pin_order    pass  0 changes
    outline      pass  0 changes
    layer/via4   pass  0 changes
    layer/met5   pass  0 changes


.. list-table:: Spare cells used, by type
   :header-rows: 1

   * - Type
     - Used
     - Left
   * - buf_2, mux2_1, nand2_1
     - 42, 33, 21
     - 41, 50, 62
   * - sdfrtp_1 (on ``clk``)
     - 16
     - 67 in all, 65 on ``clk`` and 2 on ``ring_clk``
   * - inv_2, nor2_1, a21oi_1, o21ai_1, xor2_1
     - 6, 6, 3, 1, 1
     - 77, 77, 80, 82, 82

The 16 flops are the 12 ``rdi`` registers, ``ev3_rdi``, ``ev3_rdi_value`` and their two alarm-stage copies. The 78 new buf_4 cells stand 29 near the alarm stage, 27 in the DS3 engine, 19 in the DS2 engine, 2 near the ring node and 1 near the line input. The ECO's own timing (``build/eco/pnr/timing.rpt``, the router's extraction at ss_100C_1v60 and ff_n40C_1v95, func mode) read::

    setup worst slack 0.399 ns
    hold worst slack 0.049 ns
    max slew violations 0, max capacitance violations 0

The worst setup path through a patch cell runs from ``u_config.alarm_rd_addr[0]`` through the 12:1 read select of ``RDI`` to ``u_config.reg_rdata[3]`` with +1.275 ns, and the worst hold path through one has +0.163 ns. The longest net of the patch, ``eco_v_leaf4_r37`` (647 um, bounding box half-perimeter), has +7.093 ns of setup slack and +1.009 ns of hold slack through it. Of the ten longest, ``eco_m1_0_r25`` (537 um) has the least, +1.275 ns, on the read path above.

Before and after
----------------

Run 28 is the release run of release 2.1 (commit ec3dbdb). Slacks, areas and power are the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (release 2.1)
     - Run 30 (release 2.2)
   * - Cells placed, standard-cell area
     - 43,026, 515,701 um2
     - 43,104, 516,286 um2
   * - Registers (synthesis), timed endpoints
     - 9,362, 49,491
     - 9,378, 49,555
   * - Spare cells used, new cells
     - 0, 0
     - 129, 78 buf_4
   * - Wire length: in all, met1, met2, met3, met4 (um)
     - 2,372,902, 742,667, 839,977, 482,325, 307,934
     - 2,418,834, 748,548, 862,922, 500,624, 306,740
   * - Vias
     - 384,038
     - 386,422
   * - Setup WNS, func, at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - +0.642, +4.010, +4.734 ns
     - +0.623, +4.004, +4.731 ns
   * - Setup WNS, shift, at ss_100C_1v60
     - +14.316 ns
     - +14.286 ns
   * - Hold WNS at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 (both modes)
     - +0.287, +0.115, +0.047 ns
     - +0.287, +0.115, +0.046 ns
   * - Recovery, func at ss; removal, shift at ff
     - +7.15 ns, +0.218 ns
     - +7.13 ns, +0.217 ns
   * - clk arrival at ss: mean, skew, port skew
     - 4.334, 0.568, 0.384 ns
     - 4.363, 0.576, 0.392 ns
   * - Power at the workload: in all, clock, sequential, combinational
     - 75.70, 11.24, 9.87, 8.33 mW
     - 75.95, 11.30, 9.91, 8.48 mW
   * - Static IR drop, worst rail
     - 0.046% (0.83 mV)
     - 0.046% (0.83 mV)
   * - Hold buffers
     - 0.52%
     - 0.52%
   * - Coverage: lines, branches
     - 100%, 99.5%
     - 100%, 99.5% (653 of 656)
   * - Mutants: all, control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Bench simulator time
     - 83.7 s (beside the CI rehearsal)
     - 118.8 s (release 2.1's RTL in the same run: 93.2 s; run 29: 80.2 s and 81.7 s)

The clock tree is unchanged, and the clock's mean arrival at ss is 29 ps later on release 2.2's extraction. The causes of that shift were not traced. The power rises by 0.25 mW, most of it switching power on the new nets.

Project checks
--------------

``make eco-checks`` ran on the ECO netlist: the outputs after reset (0 unknown samples), the bench's twelve runs in four states (12 of 12), the scan shift through all eight chains with the used spare flops on theirs (longest chain 1,306 flops, 0 errors), hold buffers (0.52%) and clock arrival (SRAM clock pins within 153 ps of the register mean at ss). ``make signoff-eco`` checked the final netlist against the cell list (0 outside it). ``make handoff-eco`` wrote the views of the ECO layout from its sign-off's extraction, with 129 spares marked in the spare map, and its read-back passed 53 of 53 items, the timing models at most 7.9 ps off the routed design. ``make check-handoff-case-eco``, ``make check-cases`` and ``make check-cases-eco`` saw every check fail on its faulty input, the patch check on a patch with one wrong input among them.

What was not run or is open
---------------------------

* The release adds 78 cells, so it is not metal-only (pending row ``metal_only``, runs/r17_release22_eco.rst).
* via3 and met4 change along 19 tapped nets that the ECO routed again on met1 to met3 (README, open items).
* The bench time of both levels is over the plan's 40 s.
* The spare report's table of spares left counts only the flops on ``clk``, which the mapping may use, and leaves out the 2 spare flops on ``ring_clk`` near the ring node.
* The reset tree report (``make check-reset-tree``) ran on release 2.1's layout only. The ECO layout's recovery and removal come from its sign-off slack (+7.13 ns and +0.217 ns at worst).
* ``make equivalence`` (the placed netlist against the RTL) was not run for release 2.1 in this run. The sign-off's equiv and rtl checks of both levels passed.
