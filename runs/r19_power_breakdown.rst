Power breakdown of release 2.2
==============================

Release 2.2's ECO layout draws 75.95 mW at tt_025C_1v80 on the bench's workload run, against the specification's power goal of 68.0 mW. Of that figure, 30 mW is the fixed estimate of 5 mW for each of the six SRAM macros, so 45.95 mW is what the design can change. The figures below come from run 30, the build of commit 01df110, and were taken from its sign-off outputs without a new run. The layout of run 30 predates the SRAM wrappers of commit a493eaa, which clock each macro port only in the cycles that use it, so none of the levers below is in it.

You get the breakdown of a sign-off run with::

    python3 scripts/power_breakdown.py build/signoff/eco build/eco/pnr/final.v
    python3 scripts/power_breakdown.py build/signoff/full build/pnr/final.v

The script reads the run's ``power/instances.tsv``, ``activity/activity.tcl``, the Liberty files that ``power/power.tcl`` names and ``report.json``, together with the layout's netlist and the specification's limits (``signoff/m13_rx.limits.toml``) for the clocks and the fixed macro estimate. It reports each step on standard error and prints its tables on standard output. It exits with 1 when a file is missing, a line cannot be parsed, a netlist instance has no power row, the activity file ends early or a class differs from the report by more than 0.005 mW. Both runs took about 8 s each on one thread.

Method
------

The classes follow the sign-off's own rule. A cell that clk or ring_clk reaches through logic or through a gate's CLK pin is in the clock network, and so are the dummy loads (antload cells) on clock nets, whose outputs have no net. Flops are sequential, the SRAMs are macros and every other cell, fill and tap cells included, is combinational. The flop's internal power is split at the clock pin by a least-squares fit, over every flop of one cell master, of internal energy per clock transition against Q and D transitions per clock transition. The fit's constant term is the energy per clock-pin transition, and a flop's clock-pin power is that energy times its CLK pin's transitions per second. The rest of the flop's power (the Q and D terms, switching and leakage) is its data power.

.. list-table:: Flop energy per transition from the fit (fJ), ECO layout
   :header-rows: 1

   * - Cell
     - Clock pin
     - Q
     - D
   * - sdfxtp_1, _2, _4
     - 19.88 to 19.89
     - 20.3, 24.9, 37.4
     - 4.6 to 5.2
   * - sdfrtp_1, _2, _4
     - 23.57 to 23.76
     - 18.1, 23.8, 34.4
     - 5.0
   * - sdfstp_1, _2, _4
     - 20.67 to 20.69
     - 28.3 to 28.8
     - 5.6 to 5.7
   * - sedfxtp_1, _2, _4
     - 24.82 to 24.87
     - 41.6 to 44.4
     - 11.6 to 12.1

Each SRAM port's clock power is its Liberty energy per clock-pin transition (13.81 pJ for the 32x512 macro, 9.59 pJ for the 32x256 and 9.39 pJ for the 8x1024, the same whatever the chip select) times the pin's transitions per second. The rest of a macro's power, 0.010 mW in all, is the switching of its outputs and is shared between the ports by their output toggles. Every chip select is launched by one register on clk, which the script finds by walking back from the csb pin, so csb changes only after a rising edge of clk and holds for whole cycles. The share of time that csb is low is therefore the share of clk cycles that select the port. "Used of clocked" divides that by the share of clk cycles in which the port's clock runs, which is less than one where a unit gate stops the macro's clock.

A gate's enable duty is given two ways, as the GATE pin's fraction of time at 1 and as GCLK's transitions over CLK's. The two differ where the gate's own CLK is already gated, because the GATE fraction counts time and GCLK/CLK counts the cycles that reach the gate. What a gate stops is estimated as its own registers' clock pins at the parent rate, less their present power, plus the rest of its branch (tree cells, nested gates and macro pins) scaled by the inverse of its pass ratio. Below a pass ratio of 1% the branch is left out of that estimate.

Logic cells take the unit and register of the cells that they drive, by a majority of their loads. A register that loads rarely is a flop on an ungated clock whose Q makes fewer transitions per second than 1% of its clock's (1.6e6 on clk, 5e5 on ring_clk), and registers are grouped by their RTL name without bit indices.

Where the power goes
--------------------

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - Class
     - Release 2.2, ECO layout
     - Release 2.1 layout
   * - Clock network
     - 11.297
     - 11.239
   * - Sequential
     - 9.907
     - 9.869
   * - Combinational
     - 8.484
     - 8.329
   * - SRAM macros, Liberty
     - 16.263
     - 16.263
   * - SRAM macros, fixed estimate
     - 30.000
     - 30.000
   * - Total
     - 75.951
     - 75.700

Every class matches the report's figure to 0.0001 mW on both levels. The clock reaches most of the power that the design can change. SRAM clock pins take 16.17 mW, the clock network 11.30 mW and the register clock pins 7.95 mW of the 9.91 mW of sequential power, which is 35.4 of the 45.95 mW. The release 2.1 layout of the same run differs by 0.25 mW, mainly in combinational power and the clock tree, and its SRAM ports are the same to the last digit.

.. list-table:: SRAM ports, ECO layout
   :header-rows: 1

   * - Macro
     - Port
     - Clock pin (1/s)
     - Select share of clk cycles
     - Used of clocked
     - Clock pin (mW)
     - Unselected (mW)
   * - u_buffer_stage.u_bitbuf_ram0
     - 0, write
     - 8.18e7
     - 0
     - 0
     - 0.768
     - 0.768
   * - u_buffer_stage.u_bitbuf_ram0
     - 1, read
     - 8.18e7
     - 0
     - 0
     - 0.768
     - 0.768
   * - u_buffer_stage.u_bitbuf_ram1
     - 0, write
     - 8.18e7
     - 0
     - 0
     - 0.768
     - 0.768
   * - u_buffer_stage.u_bitbuf_ram1
     - 1, read
     - 8.18e7
     - 0
     - 0
     - 0.768
     - 0.768
   * - u_buffer_stage.u_ds1_ctx_ram
     - 0, write
     - 8.18e7
     - 0.359
     - 0.702
     - 1.129
     - 0.337
   * - u_buffer_stage.u_ds1_ctx_ram
     - 1, read
     - 8.18e7
     - 0.357
     - 0.698
     - 1.129
     - 0.341
   * - u_ds2_engine.u_ds2_ctx_ram
     - 0, write
     - 1.372e8
     - 0.675
     - 0.787
     - 1.316
     - 0.280
   * - u_ds2_engine.u_ds2_ctx_ram
     - 1, read
     - 1.372e8
     - 0.675
     - 0.787
     - 1.316
     - 0.280
   * - u_ds2_engine.u_ds2_hunt_ram
     - 0, write
     - 1.372e8
     - 0.497
     - 0.580
     - 1.895
     - 0.796
   * - u_ds2_engine.u_ds2_hunt_ram
     - 1, read
     - 1.372e8
     - 0.219
     - 0.256
     - 1.895
     - 1.410
   * - u_ds3_engine.u_ds3_hunt_ram
     - 0, write
     - 1.6e8
     - 0.043
     - 0.043
     - 2.209
     - 2.115
   * - u_ds3_engine.u_ds3_hunt_ram
     - 1, read
     - 1.6e8
     - 0.037
     - 0.037
     - 2.209
     - 2.127

The workload never selects the two bit-buffer RAMs, and the DS3 hunt RAM, whose ports run on the ungated clk, is selected in about 4% of cycles. The macros' leakage is 0.082 mW in all.

.. list-table:: Clock network, ECO layout (mW)
   :header-rows: 1

   * - Part
     - Power
   * - Buffers and inverters behind gates, clk
     - 7.013
   * - Buffers and inverters on the ungated clk tree
     - 3.511
   * - Buffers and inverters on the ungated ring_clk tree
     - 0.179
   * - Other cells on clock nets (antload cells)
     - 0.002
   * - Clock gates (302)
     - 0.591
   * - Clock network class
     - 11.297
   * - Register clock pins behind gates (sequential class)
     - 6.523
   * - Register clock pins on ungated clk, 303 flops (sequential class)
     - 1.091
   * - Register clock pins on ungated ring_clk, 307 flops (sequential class)
     - 0.331

The four unit gates carry most of the gated tree. The ten gates with most clock power behind them are these:

.. list-table:: Clock gates with most power behind them, ECO layout
   :header-rows: 1

   * - Gate
     - Cell
     - GATE at 1
     - GCLK/CLK
     - Registers
     - Gate (mW)
     - Tree behind (mW)
     - Register clock pins (mW)
     - Stops (mW)
   * - u_buffer_stage.u_clock_gate
     - sdlclkp_2
     - 0.511
     - 0.511
     - 1474 and 110 gates and macro pins
     - 0.004
     - 2.236
     - 2.753
     - 10.061
   * - u_ds2_engine.u_clock_gate
     - sdlclkp_2
     - 0.858
     - 0.858
     - 436 and 88 gates and macro pins
     - 0.006
     - 1.852
     - 1.227
     - 1.621
   * - u_ds3_engine.u_engine_gate
     - sdlclkp_4
     - 0.976
     - 0.976
     - 442
     - 0.012
     - 1.131
     - 1.402
     - 0.063
   * - u_alarm.u_clock_gate
     - sdlclkp_4
     - 0.975
     - 0.975
     - 51 and 74 gates
     - 0.017
     - 0.803
     - 0.175
     - 0.033
   * - u_ds3_engine.u_accum.g_line[11].u_gate
     - sdlclkp_4
     - 0.068
     - 0.068
     - 154
     - 0.003
     - 0.042
     - 0.035
     - 1.055
   * - u_ds3_engine.u_accum.g_line[2].u_gate
     - sdlclkp_1
     - 0.068
     - 0.068
     - 154
     - 0.003
     - 0.042
     - 0.035
     - 1.056
   * - u_ds3_engine.u_accum.g_line[3].u_gate
     - sdlclkp_2
     - 0.068
     - 0.068
     - 154
     - 0.003
     - 0.041
     - 0.035
     - 1.035
   * - u_ds3_engine.u_accum.g_line[4].u_gate
     - sdlclkp_2
     - 0.068
     - 0.068
     - 154
     - 0.003
     - 0.040
     - 0.035
     - 1.034
   * - u_ds3_engine.u_accum.g_line[8].u_gate
     - sdlclkp_1
     - 0.068
     - 0.068
     - 154
     - 0.003
     - 0.040
     - 0.035
     - 1.032
   * - u_ds3_engine.u_accum.g_line[1].u_gate
     - sdlclkp_2
     - 0.068
     - 0.068
     - 154
     - 0.003
     - 0.040
     - 0.035
     - 1.022

Two gates pass at least 90% of their clock, u_ds3_engine.u_engine_gate (97.6%) and u_alarm.u_clock_gate (97.5%). Together they draw 0.029 mW and stop about 0.096 mW. By the same estimate every one of the 302 gates stops more than it draws. The group gates of the alarm counters and the buffer stage's tag gates pass 0.01% to 1.2% of their clock and stop 0.06 to 1.4 mW per group.

.. list-table:: Ungated registers that rarely load, the ten largest, ECO layout
   :header-rows: 1

   * - Register
     - Flops
     - Clock
     - Most Q (1/s)
     - Clock pins (mW)
   * - spare_*_flop
     - 79
     - clk
     - 0
     - 0.300
   * - u_config.scratch
     - 32
     - clk
     - 0
     - 0.121
   * - u_config.reg_rdata
     - 32
     - clk
     - 1.42e5
     - 0.102
   * - u_ds3_engine.u_ds3_hunt_ram.rd_data
     - 32
     - clk
     - 1.53e6
     - 0.102
   * - u_config.cfg_mode
     - 24
     - clk
     - 438
     - 0.091
   * - u_config.cfg_enable
     - 12
     - clk
     - 438
     - 0.045
   * - u_config.cfg_restart
     - 12
     - clk
     - 876
     - 0.045
   * - u_ring_node.reg_wdata
     - 32
     - ring_clk
     - 4380
     - 0.040
   * - u_config.alarm_rd_addr
     - 8
     - clk
     - 4.73e5
     - 0.032
   * - u_config.cfg_lof_set
     - 8
     - clk
     - 438
     - 0.030

The script lists 29 such groups with 313 flops and 1.000 mW of clock-pin power, the two spare flops on ring_clk in a row of their own. The ECO connected 16 spare flops, and two of them (spare_39_flop and spare_81_flop) now load too often to be listed, so release 2.1's layout has 81 spare flops on clk in the first row (0.308 mW).

.. list-table:: Registers and logic by unit, ECO layout
   :header-rows: 1

   * - Unit
     - Registers
     - Registers (mW)
     - Of which clock pins (mW)
     - Logic cells
     - Logic (mW)
   * - u_line_input
     - 41
     - 0.203
     - 0.139
     - 145
     - 0.111
   * - u_ds3_engine
     - 3246
     - 3.285
     - 2.319
     - 8487
     - 4.028
   * - u_ds2_engine
     - 1864
     - 1.838
     - 1.267
     - 4927
     - 2.537
   * - u_buffer_stage
     - 2438
     - 3.007
     - 2.785
     - 9310
     - 1.057
   * - u_alarm
     - 1319
     - 0.300
     - 0.254
     - 3566
     - 0.205
   * - u_ring_node
     - 303
     - 0.419
     - 0.327
     - 205
     - 0.015
   * - u_config
     - 147
     - 0.536
     - 0.536
     - 1869
     - 0.009
   * - other (spares, reset synchronizers, ports)
     - 87
     - 0.320
     - 0.318
     - 2277
     - 0.522
   * - total (fill and tap cells draw nothing)
     - 9445
     - 9.907
     - 7.945
     - 30786
     - 8.484

The largest registers with their logic are u_ds3_engine.u_accum.g_line.line_bits (1.80 mW), u_ds3_engine.g_line.line_ctx (1.61 mW), u_buffer_stage.tag_lanes (0.99 mW) and u_ds2_engine.ctx_wr_data (0.79 mW).

Levers
------

Each figure below is the most that the lever could recover by the breakdown's own numbers, before the cost of the cells that it adds. The levers overlap where they name the same cells, as the notes say. To reach the goal, 7.95 mW must go.

.. list-table:: Levers, ECO layout (mW)
   :header-rows: 1

   * - Lever
     - At most
     - Notes
   * - SRAM port clocks gated by their own port's selects
     - 10.757
     - 9.574 if the write port also runs in read cycles. The bit-buffer RAMs give 3.07 and the DS3 hunt RAM 4.24.
   * - Hunt logic held idle
     - 2.581
     - all hunt registers and their logic. The hunt RAMs' unselected clocks (6.448) are in the first row.
   * - Rarely loaded registers without a gate
     - 1.000
     - 0.302 of it in the spare flops, about 0.5 in u_config
   * - Clock tree
     - 0.610
     - ungated leaf buffers that drive only the registers of the row above
   * - Reset removal on datapath flops
     - 0.550
     - reset flops in registers of 8 bits or more, spares left out. An sdfrtp draws 3.8 fJ more per clock transition than an sdfxtp. All 5261 reset flops give 0.648.
   * - Data gating of idle macro address and data inputs
     - 0.318
     - the 272 drivers of those inputs draw 0.513, weighted here by the unselected share
   * - Sizing
     - 0.049
     - flops above the smallest drive (0.043) and clock gates (0.006)
   * - Group gates that save nothing
     - 0
     - no gate stops less than it draws. Removing the two gates that pass 97.5% would cost about 0.07.

SRAM port clocks are the one lever that reaches the goal alone. The wrappers of commit a493eaa clock the write port in read cycles too, which leaves 9.57 mW at most, before the gates and their enables take some of it back. Hunt logic and the rarely loaded registers come next with 2.6 and 1.0 mW. The spare flops could be clocked from a gated branch, but the ECO flow must then reach a running clock from whichever spare it uses. The clock tree outside the unit and line gates (3.69 mW on the ungated trees) follows the gates. The breakdown finds only the 0.61 mW of leaf buffers whose registers are all idle. Reset removal, data gating and sizing together are under 1 mW.

Failing input
-------------

The script was run once on a copy of the ECO folder in which ``power/instances.tsv`` was cut at byte 12,000,000, in the middle of a row. It stopped with exit code 1::

    power_breakdown: reading /tmp/pw/bad/power/instances.tsv
    power_breakdown: FAIL /tmp/pw/bad/power/instances.tsv:215822: cannot parse 'FILLER_534_2422\tsky'

Cut at a row boundary (the first 300,000 lines), the file fails on the netlist's instances instead::

    power_breakdown: FAIL instances.tsv lacks 43065 netlist instances, _23462_ first

A copy of ``activity/activity.tcl`` cut to 100,000 lines fails with ``ends before the block that applies the activity``.

What was not done
-----------------

No lever was built or measured. The figures are bounds from one workload run, and the sign-off notes that its activity comes from a run without cell delays, so glitch power is left out. Neither the SRAM wrappers' change nor any later RTL was run through a layout or sign-off, and the power of the gates and enable logic that each lever adds was not estimated. The relation of csb to the clock was taken from the launching register and was not checked cycle by cycle in the simulator. The split of each macro's output power between its ports, the per-gate estimate of what it stops and the grouping of logic by its loads are estimates as described above. Sizing of clock buffers and inverters was not evaluated. The 30 mW fixed macro estimate is unchanged by every lever.
