First whole sign-off runs
=========================

Three whole runs of the sign-off command, each ``signoff run signoff/m13_rx.toml -j 8`` on the routed design of the flow as it stood, took the design from seven failing checks to one open item.

Run 8 (sign-off on the layout of commit 2e555f0) failed seven checks. Four were the project's own faults and one each came from the layout, the bench and the configuration::

    ERROR mutants      Yosys cannot read the RTL ... system function '$past' can only be called within a clocked procedural block
    ERROR rtl          read_slang: yosys exited with 1
    FAIL  crossings    165 crossings with no [[crossing]] entry
    FAIL  gatesim      read and write of address 1023 in one cycle (from all ones)
    ERROR power        ERROR cycle 44: scan_out is 80 in functional use
    FAIL  drc          rule/npc.2: 1 at (1196.08, 885.10)
    FAIL  record       no runs/signoff.csv

The fixes were: the handshake stability checks moved into concurrent assertions; the crossing list named the three handshake synchronizers, the two reset synchronizers in functional mode and the held request and answer fields; the SRAM model armed its same-address check at the first cycle with both ports idle, so that enables left over from a power-up state do not stop a gate-level run; the testbench held the scan outputs only to known values, because the stitched netlist drives them from the chains; the DS2 engine and buffer stage clock gates opened during reset. The npc.2 marker lay where an and2_0 abuts an o21ai_0, whose nitride poly cut meets the shared edge at another height. A script now lists the 67 cells whose npc edge span differs from the usual one, and every legalization pads them by a site on each side.

Run 9 (layout of commit 2865927) passed every check but two::

    FAIL  antenna      3 nets break an antenna rule: net4010 on met4 at rebuffer4011/A (ratio 3990.50, at most 3843.08),
                       net5121 on met4 at u_ds2_engine.u_ds2_ctx_ram.u_macro/din0[20] (ratio 4135.47, at most 4046.20), ...
    FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught

OpenROAD's antenna check with the kit's cell LEF found no violation on the same layout, and with the platform's cell LEF, which sign-off reads, it found these three. The flow's own check now reads the platform's views, and a second ECO round checks and repairs the first round's rerouting. The first diode for the SRAM pin had been placed at the macro's origin, far from din0[20]; diodes now go to the failing pin's position. A rerun of the flow then checked clean after both rounds and on the final DEF. The first attempt at run 10 stopped on the final netlist, because the second round named its diodes 7_eco_antenna_1 and so on, which begin with a digit; they are now named antenna_7_eco_1.

Run 10 (layout of commit 4cdaf11, with ``--record``) gave SIGNOFF OPEN::

    SIGNOFF OPEN m13_rx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
     - Run 10
   * - Failing checks
     - 7
     - 2
     - 0, one open
   * - Setup slack, func ss (ns)
     - +1.596
     - +1.220
     - +1.220
   * - Hold slack, ff (ns)
     - +0.067
     - +0.037
     - +0.037
   * - DRC markers
     - 1 (npc.2)
     - 0
     - 0
   * - Antenna violations
     - 0
     - 3
     - 0
   * - Power at the workload (mW, estimate)
     - not run
     - 83.6
     - 83.6
   * - IR drop (estimate)
     - not run
     - 0.046%
     - 0.046%
   * - Mutants caught, all and control
     - not run
     - 25 of 30, 17 of 20
     - 25 of 30, 18 of 20

The mutant check stays open. The survivors of the all-module draw change only the CP_ERRORS read group constant (24), the restart of line 11's DS2s (26), and three DS2 hunt internals that show only as hunt time on a clean DS2 (19, 20, 32). The bench gained runs for them (distinct counts on every counter of every line, a restart of every line in mid-traffic, AIS on one DS2 alone, alignment errors on every E2 of two lines), which caught 3 more in the all-module draw and 2 more in the control draw. Density was not checked by the DRC deck.
