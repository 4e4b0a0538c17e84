Sign-off pass
=============

Run 11 (``signoff run signoff/m13_rx.toml -j 8`` on commit 7810f90, layout of commit 4cdaf11) is the first whole sign-off run that passes::

    SIGNOFF PASS m13_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The third run had left the mutant check open at 25 of 30 over all modules against a bar of 26. One survivor changed the constant of the CP_ERRORS read group in the alarm stage's read port::

    survivor 24 (all): rtl/m13_alarm.sv:352: bit 1 of a constant inverted in 'GROUP_CP_ERRORS: alarm_rd_data = {16'h0, cp_errors[line]};'

A scratch build of the mutated netlist with every non-E3 line of the errors run in C-bit parity mode failed on ``CP_ERRORS of line 5 is 0, expected 7``, so the mutant acted on line 5 alone, which the errors run had always held in M23 mode, where CP_ERRORS reads 0. Lines 4 and 5 now swap modes in that run. The same scratch build then failed under the mutant and passed without it, and the whole run caught it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS
   * - Mutants caught, all and control
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Setup slack, func ss (ns)
     - +1.220
     - +1.220
   * - Hold slack, ff (ns)
     - +0.037
     - +0.037

The four survivors left change the restart of line 11's DS2s, which the line's own loss of frame and reentry also restart, and three DS2 hunt internals that show only as hunt time on a clean DS2 (19, 20, 32). DRC density was not checked by the deck.
