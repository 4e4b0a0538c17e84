Release 3.0: power levers, review and release runs
==================================================

Release 3.0 asks for at most 68.0 mW at the workload, on release 2.2's footprint and targets, with RDI in the RTL and spare clusters that hold a strong buffer. The breakdown that chose the levers is `Power breakdown of release 2.2 <r19_power_breakdown.rst>`_. Run 30 (commit 01df110, release 2.2's ECO level) is the reference; where release 2.2 has no figure, run 28 is named.

Levers
------

SRAM port clocks (taken)
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM wrapper gates each macro port's clock from the core clock, ahead of the unit's gate, with the enable ``en | en_q | ~rst_n``: the port runs in every cycle that reads or writes it, for one idle edge after its last access, and through reset (commits a493eaa and 949085e). The read data is captured at the next rising edge of the unit clock, and is specified only in that cycle. The wrappers add 12 clock gates (sdlclkp_2) and 12 enable flops.

The breakdown bounded this lever at 10.76 mW, 9.57 mW with the write port also running in read cycles. Measured in run 31, the macros' Liberty power fell from 16.263 mW to 6.919 mW, 9.34 mW less, and the total from 75.95 mW to 67.03 mW. The cost in slack is none that shows: setup WNS at ss rose from +0.623 ns to +1.233 ns on a new layout, and the enable paths into the gates (``u_buffer_stage.u_bitbuf_ram0.u_rd_gate.u_cell/GATE`` was the worst endpoint during the clock tree stage's repair) closed with margin. The cost in area is within the 10,957 um2 by which the standard-cell area grew from run 30 to run 31, together with RDI and the larger spare clusters; it was not split out.

Other levers (not taken)
~~~~~~~~~~~~~~~~~~~~~~~~

The port clocks alone bring the power under the goal, so no second lever was built. By the breakdown's bounds: hunt logic held idle (at most 2.58 mW) and gates for rarely loaded registers (1.00 mW, 0.30 of it in spare flops, which the ECO flow needs on a running clock) were next; the clock tree's idle leaf buffers (0.61 mW), reset removal on datapath flops (0.55 mW), data gating of idle macro inputs (0.32 mW) and sizing (0.05 mW) were each under 1 mW. No group gate stops less than it draws, so none was removed.

Design review
-------------

The review of the power plan and the gated SRAM clocks, its findings P1 to P9 with their failing cases, fixes and covering checks, stands in doc/design_review.rst (Release 3.0 review). It was made after commit a493eaa, the first port gates, had been committed; its fixes are commits 949085e (idle edge, core clock ahead of the unit gate, ports running through reset), 0902c9b (the SRAM gate and capture checks) and b333aff (delay cells in front of the reset synchronizers). No layout or power figure of its own was taken.

Release runs
------------

Run 31 built commit b8f66e4 from a clean clone with an empty ``build/`` and 4 threads: ``make kit synth layout-finish`` (389 s), then ``make signoff SIGNOFF_FLAGS=--record`` (about 22 minutes)::

    PASS  power        4 of 4 items passed, 427 s
    FAIL  mutants      1 of 2 items passed, 740 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
            note: survivor 7 (all): rtl/m13_sram_32x512.sv:29: u_ds2_engine.u_ds2_hunt_ram.rd_en_q inverted
    figures: ... power_mw=67.025 period_ns=12.5 setup_slack_ns=1.2332 hold_slack_ns=0.066273 ...
    SIGNOFF FAIL m13_rx (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

Three things failed in run 31:

* **Mutants.** Survivor 7 inverts the read port's ``rd_en_q`` in the DS2 hunt RAM's wrapper. The enable then runs the macro's clock in unselected cycles and drops the idle edge, so only the macro's clock pin changes, and only while csb1 is high. The sign-off's rule sets such a mutant aside when all it changes is a RAM's pins while idle, but its analysis (``spread7.log``, pdr under a 25 s CPU limit) was still running when the limit ended it; ``patience = 3`` left that limit at 25 s in a trial run of the mutants alone. The locked bench sees only the top's ports. ``make check-sram-gate-mutants`` (commit 224dcdb) runs the SRAM gate test on this mutant and its write-port twin and fails on both (15 and 11 failures); the bar stays open as a 'tool:' row in signoff/pending (commit 2f189e7).
* **Hand-off spare map.** The tree builder moves each SRAM port's clock gate to its macro's clock pin, and one gate of the bit-buffer RAM then lay 171 um from the nearest cluster (150 um allowed). Commit c2f8ba5 plans the clusters with such a gate at the pin: 83 clusters, the farthest logic cell at 126 um of a cluster and 125 um of a buf_4 in the final layout, utilization after placement still 45.99%.
* **check-cases** stopped at its first line in a clean build, because its case folder was not made; fixed in commit 224dcdb.

Run 32 built commit 2f189e7 the same way, with the hand-off, check-cases and the picture: SIGNOFF OPEN with the mutant row alone, power 66.46 mW, setup +1.240 ns, hold +0.071 ns, read-back 53 of 53. Run 33 repeated it on a new machine with the same figures, and gives the power by unit and the clock network split that run 31 lacked (`Release 3.0: release run 33 and its power breakdown <r21_release30_power.rst>`_).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30 (release 2.2, ECO level)
     - Run 31 (commit b8f66e4)
   * - Power at the workload (mW): in all, clock, sequential, combinational, SRAM Liberty, SRAM fixed
     - 75.95, 11.30, 9.91, 8.48, 16.26, 30.00
     - 67.03, 11.23, 10.03, 8.85, 6.92, 30.00
   * - Power by unit
     - r19's tables
     - not taken in run 31, whose activity file was not kept; run 33's is in the record of run 33
   * - Setup WNS, func, at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - +0.623, +4.004, +4.731 ns
     - +1.233, +3.685, +4.498 ns
   * - Setup WNS, shift, at ss_100C_1v60
     - +14.286 ns
     - +14.820 ns
   * - Hold WNS at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 (both modes)
     - +0.287, +0.115, +0.046 ns
     - +0.292, +0.151, +0.066 ns
   * - Recovery, func at ss; removal, shift at ff
     - +7.13 ns, +0.217 ns
     - +6.51 ns, +0.138 ns
   * - clk arrival at ss: mean, skew, port skew
     - 4.363, 0.576, 0.392 ns
     - 3.981, 0.568, 0.374 ns
   * - Utilization after placement, standard-cell area, cells after synthesis
     - 45.86% (run 28), 516,286 um2, 32,376
     - 45.99%, 527,243 um2, 32,567
   * - Spare cells
     - 1.4% of the cell area (run 28), no strong buffer
     - 9,439 um2, 1.91%, three buf_4 in each of 82 clusters (83 and 1.94% at c2f8ba5)
   * - Hold buffers
     - 0.52%
     - 0.33%
   * - Static IR drop, worst rail
     - 0.046%
     - 0.037% (0.66 mV)
   * - Coverage: lines, branches
     - 100%, 99.5%
     - 100%, 99.55%
   * - Mutants: all, control
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - Bench simulator time
     - 118.8 s
     - 58 s (``note: the runs took 58 s in all``)

The earlier session's partial sign-off of the layout before the reset delay cells gave 66.41 mW; its folder was on a machine that was replaced, and only that figure is kept.

What was not done
-----------------

No second power lever was built or measured. The power by unit and the clock network split were not taken in run 31, and come from run 33. ``make check-reset-tree`` did not run in run 31, because make stopped at the sign-off's FAIL. The SRAM macros' behaviour on a stopped clock was not simulated at transistor level; it rests on the macro's Liberty and behavioural model (doc/design_review.rst, P1).
