Bench: DS2 AIS period, status at a line's entry and bench time
==============================================================

Run 19 is a sign-off of ``signoff/m13_rx.toml`` with ``--only lock,design,bench`` at commit b5f97be, with the RTL of release 1.1. It ended ``SIGNOFF PARTIAL`` with the bench open on two runs, each a new check that fails on this RTL and stands in signoff/pending. The four-state bench (``make check-bench-4state THREADS=4``) failed on the same two runs at both seeds with the same lines and passed the other 20.

DS2 AIS frame period
--------------------

The interface specification (Alarms) counts a DS2's AIS frame period in 147 of the DS2's own bytes (106 for an E2) and restarts the DS2 when its line enters frame. The line_restart run used to ask only that the AIS of an all-ones DS2 show again within 20,000 cycles of the entry. It now reads ``LINE_STATUS`` back to back from the loss of frame on. The last read with the line out of frame and the first with it in frame bracket the restart in the DS2's bits, which the bench counts as it builds the line bytes, after DS3 stuff removal. The DS2 then sends ones, zeros from the middle of its second period to the middle of its third, and ones again, so its AIS must stay clear for a whole period after the restart, set at the end of period 1, clear at the end of period 2 and set at the end of period 4. Every read narrows the place of the restart to what agrees with it, within 96 of the DS2's bits for the accumulator, the engines and the read's sampling, and the run fails when no place is left. The line gets one byte every cycle, so reads come about 58 bits of DS2 3 apart.

DS2 3 of line 11 fails two reads after its line reads in frame::

    line_restart DS2 3 of line 11: line 11 in frame between bits 236168 and 236225 of the DS2
    ERROR line_restart DS2 3 of line 11: AIS reads 1 at bit 236340, 19 to 268 of its bits after
    its restart, where its periods of 1176 bits give 0 there

E2 2 of line 10, in a new phase of the run with line 10 in E3, passes with its four changes on period ends::

    line_restart E2 2 of line 10: 4 AIS changes on period ends of 848 bits, which place the restart within 240 bits

Status in the cycle of a line's entry
-------------------------------------

The new line_entry test follows restart_traffic in its run. In each of five rounds line 11 loses frame to F-bit errors over two M-frames, long enough for LOF, and hunts again. In every M-frame of the hunt the bench holds the line before the byte that carries the M-frame's last F-bit, which decides the entry (interface specification, Reframe time), starts a status read whose byte 7 arrives half way between two clk edges, and sends the held byte 0 to 4 cycles after the first clk edge that follows. Every DS2 must read out of frame, since it restarts its hunt at the line's entry, and the five timed reads must bracket the entry. The offsets were chosen with a scratch copy of the bench that printed the line's internal out-of-frame flag and the status read strobe, and that copy judged nothing. The read in the entry cycle fails, and the two cycles on either side pass::

    line_entry at offset 1: LINE_STATUS 11 reads 000007f2 in the timed read
    ERROR line_entry at offset 2: LINE_STATUS 11 reads 00000002, where bits 10:4, the OOF of every DS2,
    must read set and bits 31:11 and 3:2 clear
    line_entry at offset 3: LINE_STATUS 11 reads 000007f3 in the timed read
    line_entry: the read at offset 2 takes the entry cycle, offsets 4 to 0 read 2 cycles before it to 2 after it

In the scratch copy the line's out-of-frame flag cleared in the same cycle as the restart pulse to the DS2 engine, whose DS2 flags still held their in-frame values from before the loss of frame, so the status word showed them for that cycle.

Bench time
----------

Most cycles went to waits in which every line kept an equal share of the line bus while a few still hunted, so a bring-up lasted the slowest line's reframe time once for every line on the bus. A bring-up now sends bytes only to the lines that have tributaries still to lock. The relock waits of the restarts, alarms and ds2_alone runs and the waits for injected errors give the lines that still wait 12 times the bytes of the others, which stay checked. The registers run counts ``DROPPED`` to 0xFFFF in the cycles that its line steps leave free, and each line of the errors run waits 1,000 cycles, not 3,000, for its last error. The workload run keeps its even bring-up, so its cycle count, the recorded ``bench_cycles`` figure, stays 182,645. No check was removed.

The table gives each run's cycles and the lower simulator CPU time of two runs, taken in turn on both builds on the shared machine. The base is the bench of commit 9777d90.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before
     - Seconds after
   * - workload
     - 182,645
     - 182,645
     - 2.03
     - 2.31
   * - saturation
     - 187,643
     - 113,144
     - 2.37
     - 1.21
   * - e3_mixed
     - 128,947
     - 71,447
     - 1.86
     - 0.78
   * - errors
     - 403,944
     - 319,823
     - 4.72
     - 3.71
   * - alarms
     - 225,557
     - 157,381
     - 2.73
     - 1.73
   * - backpressure
     - 91,519
     - 76,520
     - 1.23
     - 0.82
   * - registers
     - 220,418
     - 165,365
     - 1.74
     - 1.43
   * - stopped_clock,ds2_alone,line_restart
     - 281,853
     - 260,468
     - 2.89
     - 2.41
   * - core_reset,ring_reset
     - 175,264
     - 147,267
     - 1.76
     - 1.32
   * - defaults
     - 58,789
     - 58,789
     - 0.57
     - 0.58
   * - restarts
     - 572,693
     - 375,951
     - 6.93
     - 4.06
   * - restart_traffic (with line_entry after)
     - 58,955
     - 120,552
     - 0.56
     - 1.36
   * - All runs
     - 2,588,227
     - 2,049,352
     - 29.4
     - 21.7

The sign-off command adds up the runs' CPU times, which depend on the machine's load. Over the afternoon of these runs it gave 36.9 s to 48.4 s for the base in three runs and 30.9 s to 38.3 s for the new bench in four, against 46 s to 52 s in runs 17 and 18 and the plan's 40 s. The new checks take about 75,000 of the cycles after.

A scratch copy of the new bench, with its two failing checks made to pass, passed the sign-off's coverage and mutant checks: 100% of lines, 99.4% of branches (655 of 659), and 26 of 30 mutants and 19 of 20 in control logic caught, with the survivors 19, 20, 27, 28 and 106 of release 1.1.

Not checked
-----------

* The line_restart and line_entry runs fail, so the sign-off's coverage, mutant and gate-level checks of this bench stand in signoff/pending and were not run on it. Gate-level simulation was not run at all.
* The 96 bits of the AIS check and the offsets of the entry reads rest on the pipeline stages of the plan (Unit details) and on the scratch copy's timing. A fix that moves the entry's effect on the status by more than two cycles would make the entry reads fail to bracket it, and the run then fails.
