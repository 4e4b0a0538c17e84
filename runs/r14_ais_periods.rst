Bench: AIS periods beside another line
======================================

Run 23 is a sign-off of ``signoff/m13_rx.toml`` with ``--only lock,design,bench,mutants`` at commit d4f76b4, on the RTL of release 2.0. The bench and the mutant check passed, with 26 of 30 mutants and 19 of 20 in control logic caught. The same draw on this RTL with the bench of commit 269375e had left 102, 107 and 108 in control logic, 17 of 20.

Mutants 102 and 107
-------------------

Both sit in the flops of the DS2 engine that count each DS2's frame period in its own bytes (plan, Unit details, DS2 engine). In the mutated netlist of the sign-off:

* 102 inverts the update enable of key 60 (DS2 4 of line 8), for the byte count and the zero count together. The key takes the count of every item of another key that S4 holds, and of S4 while it is idle, and never its own. Its restart still clears it.
* 107 holds the enable of key 63's byte count (DS2 0 of line 9) at 1. The sign-off names it after the value that follows ``if (line_restart[k / 7]) begin``, and in the netlist that value is the enable of the branch after the restart, which then wins over the restart. The count takes the S4 stage's count in every cycle, so it does not restart at 1 but follows the other DS2s' counts.

Either key therefore counts on from the item that passed S4 last. The DS2s of one line restart together and take their bits in turn, so that count is within a byte of the key's own, and the periods come out right. The line_restart run judges DS2 3 of line 11 and E2 2 of line 10, each with its line alone on the bus, and no other run holds a DS2's periods to a known restart.

The ais_periods test
--------------------

The new test follows line_restart in its run. Lines 8 (C-bit parity) and 9 (M23) share the bus, one byte every cycle, and the test waits only until both lines are in frame. F-bit errors then take line 8 out of frame while line 9 runs on with a third of the bus, and DS2 4 of line 8 is judged from its line's entry into frame in the way and with the 96 bits of slack that line_restart uses. Line 9 follows with line 8 beside it, whose DS2s restarted at its entry during the first check. Each DS2 under test sends its payload until the middle of period 1 and all ones from there, so the line hunts on a clean signal and the DS2's AIS must stay clear at the end of period 1 and set at the end of period 2::

    ais_periods DS2 4 of line 8: line 8 in frame between bits 6263 and 6301 of the DS2, ones planned from bit 6870
    ais_periods DS2 4 of line 8: AIS reads 1 at bit 8667, restart now within bits 6167 to 6397
    ais_periods DS2 0 of line 9: line 9 in frame between bits 9952 and 9990 of the DS2, ones planned from bit 10559
    ais_periods DS2 0 of line 9: AIS reads 1 at bit 12358, restart now within bits 9872 to 10086

Both lines' tributaries then lock again. Copies of the RTL with each mutant planted by hand, as the netlist has it, fail the check of their own key and pass the other::

    ERROR ais_periods DS2 4 of line 8: AIS reads 0 at bit 8859, 2462 to 2486 of its bits after its restart, where its periods of 1176 bits give 1 there
    ERROR ais_periods DS2 0 of line 9: AIS reads 0 at bit 12552, 2466 to 2485 of its bits after its restart, where its periods of 1176 bits give 1 there

.. list-table::
   :header-rows: 1

   * - Mutant draw on the RTL of release 2.0
     - Bench of 269375e
     - Bench of d4f76b4 (run 23)
   * - All modules
     - 26 of 30
     - 26 of 30 (86.7%)
   * - Control logic
     - 17 of 20
     - 19 of 20 (95%)
   * - Survivors
     - 19, 20, 27, 28, 102, 107, 108
     - 19, 20, 27, 28, 108

Release 1.1's list gives the reasons for the other five (108 was 106 there), and the README keeps them.

Bench time
----------

The test adds 38,192 cycles to its run, which now takes 297,380 of the bench's 2,096,177. The first version of the test, at commit 29b609d, waited for every tributary at its bring-up and took 52,422. The sign-off command adds up the runs' simulator CPU times, which follow the machine's load more than the cycles:

.. list-table::
   :header-rows: 1

   * - Sign-off run, in order
     - Load average
     - Bench of 269375e
     - Bench with the test
   * - bench alone, before the test
     - about 7
     - 34.7 s
     -
   * - mutant draw at 29b609d
     - 8 to 10
     -
     - 38.7 s
   * - run 23, mutant draw at d4f76b4
     - about 10
     -
     - 38.4 s
   * - bench alone, two pairs taken in turn
     - 2 to 5
     - 30.3 s, 27.2 s
     - 29.3 s, 30.2 s

Within each pair the difference is smaller than the spread between runs. By its cycles the test takes about 0.5 s of the plan's 40 s.

Not checked
-----------

* Coverage and gate-level simulation were not run on this bench. The four-state bench (``make check-bench-4state THREADS=4``) passed 24 of 24 runs, the new test's run included at both seeds.
* The test judges keys 60 and 63, and line_restart keys 80 and 72. The period flops of the other 80 keys are judged only by the runs that put their DS2 in AIS, and those do not time the periods.
* A count taken from another key is caught only where that key's periods run more than the slack away from the key's own phase. The runs' fixed seed gives that here, and another seed or other line offsets need not.
