Release 3.0: release run 33 and its power breakdown
===================================================

The build machine was replaced after run 32, and its build folder was lost with it. Run 33 builds release 3.0 again from commit 8a98ba6, whose design, constraints and flow files are those of commit 2f189e7 (run 32), into an empty ``build/`` with 4 threads:

* ``make kit synth layout-finish``, 5 min 0 s.
* ``make signoff SIGNOFF_FLAGS=--record``, 20 min 30 s.
* ``make handoff``, ``make check-handoff-case`` and ``make check-cases``, 1 min 4 s together.

Every figure that the sign-off prints matches run 32's to its last digit, so the flow repeats exactly on a new machine. ``runs/signoff.csv`` was rewritten by the run with the same content::

    PASS  bench        16 of 16 items passed, 123 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        4 of 4 items passed, 406 s
    OPEN  mutants      1 of 2 items passed, 654 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
            note: survivor 7 (all): rtl/m13_sram_32x512.sv:29: u_ds2_engine.u_ds2_hunt_ram.rd_en_q inverted
    figures: ... cell_area_um2=5.2306e+05 wire_length_um=2.4629e+06 power_mw=66.46 period_ns=12.5 setup_slack_ns=1.2402 hold_slack_ns=0.070538 ...
    SIGNOFF OPEN m13_rx (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The hand-off read-back passed 53 of 53 items, the spare map reported 0 misses, and check-handoff-case and check-cases passed. The reset tree report gives a core reset skew of 0.999 ns at ss (insertion 2.688 to 3.687 ns) and 0.020 ns on the ring reset.

Mutant row tried again
----------------------

The mutant bar is open as a 'tool:' row in ``signoff/pending``. Before run 33 the mutants were run alone (``signoff run signoff/m13_rx.toml --only mutants``, 6 min 51 s) with the machine's sign-off version 1.6d. Survivor 7 came out as before: the analysis of the rule on a RAM's idle pins (``mutants/proofs/spread7.log``) was still in pdr's fifth frame when its 25 s CPU limit ended it, at 21.15 s of pdr time in the trial and 22.24 s in run 33. The row stays, and ``make check-sram-gate-mutants`` still stands in for it (15 and 11 failures in run 33).

Power breakdown
---------------

The breakdown was taken from run 33's sign-off outputs with the script of `Power breakdown of release 2.2 <r19_power_breakdown.rst>`_, which agreed with every class of the report within 0.005 mW::

    python3 scripts/power_breakdown.py build/signoff/full build/pnr/final.v --name "run 33"

Its whole output is kept in ``runs/r21_power_breakdown_run33.txt``. Run 30 is the reference, from the record of release 2.2's breakdown.

.. list-table:: Power by class at the workload, tt_025C_1v80 (mW)
   :header-rows: 1

   * - Class
     - Run 30
     - Run 33
     - Change
   * - SRAM macros, fixed estimate
     - 30.00
     - 30.00
     - 0
   * - SRAM macros, Liberty
     - 16.26
     - 6.92
     - -9.34
   * - Clock network
     - 11.30
     - 11.06
     - -0.24
   * - Sequential
     - 9.91
     - 10.02
     - +0.11
   * - Combinational
     - 8.48
     - 8.47
     - -0.01
   * - Total
     - 75.95
     - 66.46
     - -9.49

The port gates took the macro clock pins from every cycle of the unit's gate to the cycles of an access and one idle edge after it. The rest of the total is within 0.25 mW of run 30, with RDI and the larger spare clusters added.

.. list-table:: SRAM ports, write / read (mW of Liberty power)
   :header-rows: 1

   * - Macro
     - Run 30
     - Run 33
     - Clocked share of cycles in run 33
   * - DS3 hunt RAM (512 x 32)
     - 2.21 / 2.21
     - 0.136 / 0.121
     - 6.2% / 5.5%
   * - DS2 hunt RAM (512 x 32)
     - 1.89 / 1.89
     - 1.507 / 0.842
     - 68.2% / 38.1%
   * - DS2 context RAM (256 x 32)
     - 1.32 / 1.32
     - 1.264 / 1.264
     - 82.4% / 82.4%
   * - DS1 context RAM (512 x 32)
     - 1.13 / 1.13
     - 0.846 / 0.842
     - 38.3% / 38.1%
   * - Bit buffers 0 and 1 (1024 x 8), each
     - 0.77 / 0.77
     - 0 / 0
     - 0 / 0

The DS2 hunt RAM's write port is clocked in 68% of cycles for writes in 50%, because each run of writes is followed by its idle edge. Its gate opens only for a write, the idle edge after it and reset. A clock edge in a cycle without an access still costs 0.41 mW there and 1.41 mW over all ports, which is the largest SRAM figure left.

.. list-table:: Clock network and register clock pins (mW)
   :header-rows: 1

   * - Part
     - Run 30
     - Run 33
   * - Buffers and inverters behind gates, clk
     - 7.013
     - 6.588
   * - Buffers and inverters on the ungated clk tree
     - 3.511
     - 3.695
   * - Buffers and inverters on the ring_clk tree
     - 0.179
     - 0.152
   * - Clock gates
     - 0.591 (302 gates)
     - 0.620 (314 gates)
   * - Clock network class, with other cells on clock nets
     - 11.297
     - 11.056
   * - Register clock pins behind gates
     - 6.523
     - 6.526
   * - Register clock pins on ungated clk
     - 1.091 (303 flops)
     - 1.201 (332 flops)
   * - Register clock pins on ring_clk
     - 0.331 (307 flops)
     - 0.330 (306 flops)

The ungated clk tree grew by 0.18 mW because it now reaches the 12 port gates at the macro clock pins and the 24 port enable flops, which are 24 of the 29 more flops on ungated clk.

.. list-table:: Registers and logic by unit (mW)
   :header-rows: 1

   * - Unit
     - Registers, run 30
     - Registers, run 33
     - Logic, run 30
     - Logic, run 33
   * - u_line_input
     - 0.203
     - 0.213
     - 0.111
     - 0.119
   * - u_ds3_engine
     - 3.285
     - 3.282
     - 4.028
     - 3.984
   * - u_ds2_engine
     - 1.838
     - 1.866
     - 2.537
     - 2.751
   * - u_buffer_stage
     - 3.007
     - 3.025
     - 1.057
     - 1.063
   * - u_alarm
     - 0.300
     - 0.354
     - 0.205
     - 0.205
   * - u_ring_node
     - 0.419
     - 0.419
     - 0.015
     - 0.015
   * - u_config
     - 0.536
     - 0.536
     - 0.009
     - 0.007
   * - other (spares, reset synchronizers, ports)
     - 0.320
     - 0.321
     - 0.522
     - 0.325
   * - total
     - 9.907
     - 10.016
     - 8.484
     - 8.468

The alarm unit's registers gained 0.05 mW with RDI, and the DS2 engine's logic 0.21 mW, which was not split further. The "other" logic, which in run 30 held release 2.2's RDI patch on spare cells, fell by 0.2 mW. The largest levers left, by the script's bounds, are the hunt registers and logic (at most 2.49 mW), the clock pins of rarely loaded ungated registers (1.08 mW, 0.31 of it in spare flops), and SRAM clock edges without an access (1.41 mW). None was taken, because the goal is met.

Report excerpts
---------------

Power check items of run 33 (``report.json``)::

    annotated : 100 % (at least 95), of 165546 pins
    total : 66.46 mW on the run test=workload,rdi, mode func, corner tt_025C_1v80
    period/clk : the workload test=workload,rdi runs clk at 12.5 ns, and the mode func signs it off at 12.5 ns
    goals power_mw : 66.46 (at most 68)

Worst setup path of clock ``clk`` at ss_100C_1v60, functional mode (``timing/func/ss_100C_1v60/setup.rpt``, clock tree lines left out)::

    Startpoint: u_ds2_engine.p4_oof$_DFF_P_
    Endpoint: u_ds2_engine.hunt_wr_data[29]$_DFF_P_
                        0.1156    0.0008    4.2723 ^ u_ds2_engine.p4_oof$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
         3   26.9744    0.1480    0.8385    5.1109 ^ u_ds2_engine.p4_oof$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
                        0.1068    0.0001   14.4756 v u_ds2_engine.hunt_wr_data[29]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                        0.1102    0.0003   16.2837 ^ u_ds2_engine.hunt_wr_data[29]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 -0.3750   15.9087   clock uncertainty
                                  0.2619   16.1706   clock reconvergence pessimism
                                 -0.4549   15.7157   library setup time
                                           15.7157   data required time
                                          -14.4756   data arrival time
                                            1.2402   slack (MET)

The path leads from the DS2 engine's out-of-frame flag to the hunt RAM's write data through 29 cells, 9.36 ns after the launching flop's clock-to-output.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30 (release 2.2, ECO level)
     - Run 33 (commit 8a98ba6)
   * - Power (mW): in all, clock, sequential, combinational, SRAM Liberty, SRAM fixed
     - 75.95, 11.30, 9.91, 8.48, 16.26, 30.00
     - 66.46, 11.06, 10.02, 8.47, 6.92, 30.00
   * - Setup WNS, func, at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - +0.623, +4.004, +4.731 ns
     - +1.240, +4.074, +4.770 ns
   * - Setup WNS, shift, at ss_100C_1v60
     - +14.286 ns
     - +15.246 ns
   * - Hold WNS at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 (both modes)
     - +0.287, +0.115, +0.046 ns
     - +0.226, +0.127, +0.071 ns
   * - clk arrival at ss: mean, skew, port skew
     - 4.363, 0.576, 0.392 ns
     - 4.000, 0.610, 0.315 ns
   * - Utilization after placement, standard-cell area, cells after synthesis
     - 45.86% (run 28), 516,286 um2, 32,376
     - 45.99%, 523,060 um2, 32,567
   * - Spare cells
     - 1.4% of the cell area (run 28), no strong buffer
     - 9,554 um2, 1.94%, three buf_4 and two mux2_1 in each of 83 clusters
   * - Hold buffers and delay cells
     - 0.52%
     - 0.57% (739 hold buffers, 6 delay cells)
   * - Static IR drop, VPWR and VGND
     - 0.046% worst rail
     - 0.037%, 0.034%
   * - Core reset skew at ss
     - not recorded
     - 0.999 ns
   * - Coverage: lines, branches
     - 100%, 99.5%
     - 100%, 99.55%
   * - Mutants: all, control
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - Bench simulator time
     - 118.8 s
     - 47 s

Not done
--------

The mutant bar is still open, so release 3.0 is SIGNOFF OPEN and not signed off. The bench takes 47 s against the plan's 40 s, and the bench is locked. No second power lever was built.
