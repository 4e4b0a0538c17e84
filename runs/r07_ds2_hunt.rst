DS2 hunt at DS2_HUNT = 1
========================

With ``DS2_HUNT`` at 1 the testbench measured DS2 reframes of up to 9.1 M12 frames (1,176 bits each) on clean signals, where the reference model needs about 4. The latest time of 10 M12 frames in the interface specification (Frame alignment, Reframe time) was set from that measurement. The slowest case was traced bit by bit against the hunt that the plan gives (Unit details, DS2 engine), called the planned hunt below.

Cause
-----

A scratch copy of the DS2 engine printed, for every item of a hunting M12 DS2, its byte, the context word before and after, the hunt word read and written, the survivor count and the state. A bit-serial program of the planned hunt (model/ds2_hunt/spec_hunt.py) took the same bits. The frozen RTL and the program agree on the first pass, every window check and survivor count, the order flips, the frame ends, the M-bit search and the verify frames. They part at the lock. With exactly one survivor at a frame end, the plan has the next byte that holds that phase start the M-bit search. The RTL starts the search only when the survivor's bit in that byte has the value that the window expects. Otherwise the phase dies there, and at the end of that window the hunt starts again from a first pass in phase order 0.

A survivor whose bit fails at the lock is always false, left alive by a pass in the wrong phase order. Half of all hunts start in the wrong order, in which the true phase dies in the first window. After the eight windows of one M12 frame exactly one of the 145 payload phases is still alive with probability 145 x 2^-8 x (1 - 2^-8)^144 = 0.322, so 16.1% of hunts at ``DS2_HUNT`` = 1 lock on a false phase (0.11% at 2, where 16 windows must pass). The restart that the RTL takes comes an even number of windows after the failed pass began (a first pass, eight windows a frame and the lock window) and at most 7 bits past a window boundary. The true F-bits therefore meet order 0 with the same parity as in the failed pass, which was the wrong one, except when the true phase lies in the first 7 bits of a window. In about 98% of cases the new pass runs in the wrong order again and, with probability 0.32, ends on another false survivor. The planned search rejects a false phase at its first F-bit error, after a geometric number of windows, and the pass that follows runs in the right order about half the time. One false lock leads to another with probability 0.24 in the frozen RTL and 0.16 in the planned hunt. Each false lock adds 1.3 to 1.6 M12 frames to the mean reframe time, and in 100,000 hunts of the Monte Carlo below no reframe without one took more than 7.69 frames.

The plan does not say whether the M-bit search checks the F-bits it passes. The RTL checks them, and the planned hunt in this record does too. Without that check a false phase is rejected only when the search gives up after eight M-bits or the verify frames fail, and the hunt is far slower (last table).

The reference model is faster because it searches its buffer for every phase and both orders at once and accepts an alignment only when the F-bits of a whole window and the M-bits 0, 1, 1 agree with it. It never waits for the wrong order to die out and never commits to a phase before it has seen the M-bits. Over 20,000 random starts it entered frame after 2.59 M12 frames on average and 4.69 at most at ``DS2_HUNT`` = 1 (3.50 and 4.77 at 2), so the bound of 4.0 frames quoted for it holds for most starts but not all.

Fix
---

``eco/ds2_hunt.patch`` makes the byte that holds the sole survivor start the M-bit search whatever its bit. The lock decision and the distance to the next overhead bit use the alive and checked bits of the byte in place of the passing ones, and the survivor count of the check windows is unchanged. On a clean signal a true survivor always passes, so only hunts with a false lock change. The RTL is frozen (the plan, RTL freeze), so rtl/ keeps the built hunt, and the ECO build applies the patch to a copy of the RTL (eco/eco.mk).

The case that calls for it is DS2 1 of line 0 in the alarms run (seed 1), in the hunt that follows the line's second entry into frame::

    [193042] reframe DS2 1 of line 0: in frame after 10515 to 10601 bits

The frozen RTL enters frame 10,568 bits after the start of that hunt (8.99 frames), after two false locks. The planned hunt enters after 8,216 bits (6.99 frames) on the same bits, and so does the patched RTL in the scratch copy::

    [176482] reframe DS2 1 of line 0: in frame after 8179 to 8265 bits

In all 635 complete DS2 hunts of the twelve bench runs, the program run with the RTL's lock check (the built hunt below) enters frame at exactly the bit of the frozen RTL, and the planned hunt at exactly the bit of the patched RTL. The planned hunt differs from the frozen RTL in 34 of them. The bench's seed does not change its line streams, and seed 2 gave the same 635 hunts.

Trace of the slow case
----------------------

Bits are counted from the first bit of the hunt. Phases are counted within each pass's own windows, and the RTL acts at the byte that holds the deciding bit.

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen RTL
     - Planned hunt on the same bits
   * - First pass, order 0
     - bits 0 to 146, every hunt word written alive
     - the same
   * - Check windows 0 to 7 in order 0, which is wrong, so the true phase 78 reads 1 where 0 is expected and dies in window 0
     - two or more survivors after windows 0 to 6, one (phase 100) at the frame end, bit 1,322
     - the same
   * - Lock window, where phase 100 reads 1 at bit 1,423 and 0 is expected
     - no search, the hunt restarts after the window (bit 1,469), first pass from 1,472
     - search from 1,423 with phase 100 as F = 0
   * - Second pass
     - order 0 wrong again, one survivor (phase 61) at the frame end, bit 2,794, lock at 2,856 with a matching bit, M-bits 0, 1, 0, F-bit error at 3,885, first pass from 3,888
     - F-bit error at 1,717, first pass from 1,720, order 0 wrong again, two survivors at the frame end (3,042), window 5 of the next frame leaves none (3,924), order 1
   * - Third pass
     - order 0 wrong again, window 7 leaves no survivor at the frame end (5,210), order 1, two survivors at the next frame end (6,386), one at 7,562
     - second pass in order 1, 37 survivors at the frame end (4,218), one at 5,394, lock on the true phase at 5,517
   * - Search and verify
     - lock on the true phase at 7,575, M-bits 0, 1, 1 after five M-bits (8,800), verify frames
     - M-bits 0, 1, 1 after four M-bits (6,448), verify frames
   * - In frame
     - M-bit at 10,564, byte ends at 10,568 (8.99 frames)
     - M-bit at 8,212, byte ends at 8,216 (6.99 frames)

The reference model fed the same bits enters frame after 3,508 bits (2.98 frames).

Reframe time
------------

The exact figures take the F-bits and the M-bits 0, 1, 1 as fixed and every other bit (payload, C and X) as an independent fair bit, with the hunt starting at a byte boundary at a uniformly random bit of the M12 frame. Each attempt from a first pass then depends only on the frame offset of its first bit, and the time is a renewal process over that offset, computed per byte to 40 frames, where less than 1e-13 is left. The Monte Carlo ran the same hunt a window at a time on 1,000,000 clean random streams in which the three C-bits of a subframe are equal, as in a real DS2. Its probabilities are within about 0.002 of the exact ones, and a run on streams with independent C-bits agreed with the exact figures within its sampling error (99.9th percentile 9.72 frames, more than 8 frames 0.00802). The window-at-a-time program gave the same entry bit as the bit-serial one on 300 streams at both thresholds and five readings, and a deliberately broken copy differed on all of 50. The programs are in model/ds2_hunt (exact_dp.py, mc.py, fast_hunt.py and crosscheck.py, whose ``--fault`` option is such a broken copy); the scratch copy of the DS2 engine that printed the RTL's trace is not kept.

.. list-table:: Reframe time in M12 frames at ``DS2_HUNT`` = 1
   :header-rows: 1

   * - Figure
     - Planned hunt, exact
     - Planned hunt, Monte Carlo
     - Built hunt, exact
     - Built hunt, Monte Carlo
     - Frozen RTL, bench (610 hunts)
     - Patched RTL, bench (610 hunts)
   * - Mean
     - 4.79
     - 4.78
     - 4.83
     - 4.83
     - 4.83
     - 4.79
   * - 99.9th percentile
     - 9.71
     - 9.69
     - 10.46
     - 10.44
     -
     -
   * - 99.999th percentile
     - 13.27
     - 12.99
     - 14.72
     - 15.01
     -
     -
   * - Longest seen
     -
     - 14.19
     -
     - 16.46
     - 8.99
     - 9.71
   * - More than 4 frames
     - 0.7874
     - 0.7859
     - 0.7874
     - 0.7859
     - 476 (78.0%)
     - 481 (78.9%)
   * - More than 5 frames
     - 0.3525
     - 0.3505
     - 0.3606
     - 0.3585
     - 226 (37.0%)
     - 222 (36.4%)
   * - More than 6 frames
     - 0.1007
     - 0.1000
     - 0.1152
     - 0.1145
     - 56 (9.2%)
     - 54 (8.9%)
   * - More than 7 frames
     - 0.0306
     - 0.0304
     - 0.0431
     - 0.0429
     - 25 (4.1%)
     - 20 (3.3%)
   * - More than 8 frames
     - 0.00795
     - 0.00783
     - 0.0143
     - 0.0142
     - 15 (2.5%)
     - 7 (1.1%)
   * - More than 10 frames
     - 0.00066
     - 0.00066
     - 0.00154
     - 0.00148
     - 0
     - 0

.. list-table:: Reframe time in M12 frames at ``DS2_HUNT`` = 2
   :header-rows: 1

   * - Figure
     - Planned hunt, exact
     - Planned hunt, Monte Carlo
     - Built hunt, exact
     - Built hunt, Monte Carlo
     - Both RTLs, bench (21 hunts, defaults run)
   * - Mean
     - 5.05
     - 5.05
     - 5.05
     - 5.05
     - 5.01
   * - 99.9th percentile
     - 7.03
     - 7.03
     - 7.03
     - 7.03
     -
   * - 99.999th percentile
     - 8.79
     - 8.76
     - 8.78
     - 8.67
     -
   * - Longest seen
     -
     - 10.00
     -
     - 10.94
     - 5.95
   * - More than 4, 5 and 6 frames
     - 1, 0.509, 0.0376
     - 1, 0.508, 0.0372
     - 1, 0.509, 0.0376
     - 1, 0.508, 0.0372
     - 21, 9, 0
   * - More than 7 and 8 frames
     - 0.00130, 0.000222
     - 0.00128, 0.000228
     - 0.00134, 0.000253
     - 0.00131, 0.000263
     - 0, 0

The bench figures are the exact entry bits of the traced hunts on clean bits (F-bits alternating and M-bits right throughout), 610 at ``DS2_HUNT`` = 1 from eleven runs and 21 at 2 from the defaults run. They are not independent, because the seven DS2s of a line start together, the same bring-up repeats in several runs (DS2 6 of line 0 took 10,264 bits in four of them), and the ds2_alone run restarts line 11 at one frame position four times. The 9.1 frames of the earlier measurement is the upper end of the bench's bracket for DS2 6 of line 3 in the restarts run (10,503 to 10,659 bits), whose exact time is 10,576 bits (8.99 frames). Of the 515 bench hunts that start at the same cycle with both RTLs, the patch changes 26, and makes 20 of them faster and 6 slower. Its slowest case (DS2 5 of line 6 in the saturation run, 9.71 frames) is four false locks in a row, each followed by a pass in the wrong order.

Neither hunt keeps to the specification's latest times on a clean signal. At ``DS2_HUNT`` = 1 the planned hunt takes more than 10 frames in 0.066% of reframes, and the built hunt in 0.15%. At ``DS2_HUNT`` = 2 they take more than 8 frames in 0.022% and 0.025% of reframes. The planned hunt can also enter frame on a false phase, with probability 1.3e-8 at ``DS2_HUNT`` = 1 in the exact figures.

.. list-table:: Other readings, Monte Carlo of 1,000,000 hunts at ``DS2_HUNT`` = 1
   :header-rows: 1

   * - Reading
     - Mean
     - 99.9th percentile
     - Longest seen
     - More than 8 frames
     - More than 10 frames
   * - Planned hunt, search without F-bit checks
     - 5.02
     - 13.47
     - 21.93
     - 0.0461
     - 0.0119
   * - Built hunt, phase order flipped at every restart (not in the plan)
     - 4.70
     - 8.52
     - 14.27
     - 0.00222
     - 0.00009

The scripts ran from a scratch folder (``build/trace/py``), which is not part of the repository. The bench runs used a scratch copy of rtl/ with the trace print added, with each assertion's ``disable iff`` holding it off while its reset is unknown, and with the patch for the patched runs. Each of the twelve runs of design.json ran in the simulator at 4 threads and seed 1 with ``+trace_key=99``. The figures came from::

    python3 compare_trace.py ../logs/orig_alarms_s1.log 1 1
    python3 compare_trace.py ../logs/fix_alarms_s1.log 1 1
    python3 compare_all.py built "../logs/orig_*_s1.log" ../orig_s1.json
    python3 compare_all.py no_lock_check "../logs/fix_*_s1.log" ../fix_s1.json
    python3 compare_all.py no_lock_check "../logs/orig_*_s1.log" ../cross_s1.json
    python3 summarize.py ../orig_s1.json ../fix_s1.json
    python3 crosscheck.py 300
    python3 exact_dp.py --reading plan --hunt-frames 1
    python3 exact_dp.py --reading built --hunt-frames 1
    python3 mc.py --hunts 1000000 --hunt-frames 1 --reading plan --seed 3
    python3 mc.py --hunts 1000000 --hunt-frames 1 --reading plan --stream iid --seed 2
    python3 mc.py --hunts 1000000 --hunt-frames 1 --reading built --seed 3
    python3 mc.py --hunts 1000000 --hunt-frames 1 --reading literal --seed 3
    python3 mc.py --hunts 1000000 --hunt-frames 1 --reading flip --seed 3
    python3 mc.py --hunts 1000000 --hunt-frames 2 --reading plan --seed 3
    python3 mc.py --hunts 1000000 --hunt-frames 2 --reading built --seed 3
    python3 exact_dp.py --reading plan --hunt-frames 2
    python3 exact_dp.py --reading built --hunt-frames 2
    python3 model_mc.py --hunts 20000 --hunt-frames 1
    python3 model_mc.py --hunts 20000 --hunt-frames 2
    python3 cost.py built 100000
    python3 cost.py plan 100000

Registers run with the bench's time unit
----------------------------------------

The bench now sets its time unit, so the core clock runs at 12.5 ns and every run follows a new timeline. With the patch, the registers run then fails in the simulator, and in Verilator under ``signoff run signoff/m13_rx_eco.toml --only bench``::

    [179899] registers: mode change on a running line
    ERROR cycle 179965: tributary 28 cannot lock: not in its stream from bit 6068 to bit 6075 (98 ca 39)
    ERROR cycle 179980: tributary 28 cannot lock: not in its stream from bit 6068 to bit 6076, but bit 6044 of tributary 28 (ab 1a 19)
    BENCH FAIL with 12 errors

The errors are on the four DS1s of DS2 0 of line 1, before that DS2 hunts again. Its two hunts in the run (5,472 bits at bring-up and 5,344 after the mode change) enter frame at exactly the bit of the planned hunt, and neither has a false lock. The patch only moves the timeline. With it the bring-up ends 4,000 cycles earlier, so line 0 restarts on other bits, and its DS2 1 then takes 9,936 bits with two false locks, where no DS2 of the frozen RTL's restart took more than 5,064. The mode change on line 1 therefore comes at cycle 179,899 in place of 167,399. The patch is unchanged.

The fault is in the buffer stage. The ``LINE_CFG`` write restarts line 1 at cycle 179,933, and its flush reaches the buffer stage one cycle after DS2 0 committed a group that no pick had taken yet. The flush clears the ring's pending count, but the line's candidate register was loaded from the count of the cycle before, so that DS2 is picked in the next cycle. The flush lasts one cycle and is over when the pick reaches stage P, so nothing cancels it. Its read pops the empty ring, the 3-bit pending count wraps to 7, and eight stale group words are read from slot 0 on. Each DS1 of the DS2 then repeats bytes that it has already delivered (bits 6,044 to 6,067 of tributary 28 in the second error). The interface specification (Tributaries and DS1 output) lets a restart lose bits but not repeat them, so the checker is right.

The frozen RTL fails with the same 12 lines when a scratch copy of the bench holds the mode change back to cycle 179,899. With the mode change moved in steps of 350 cycles, the frozen RTL failed at 10 of 41 points from cycle 167,400 to 181,400 and the patched RTL at 11 of 41 from 179,900 to 193,900. Each failure falls on one DS2 of line 1 (all seven occur over the two sweeps), or on line 0 at the disable write that follows, where the repeated bytes show as wrong bytes (``tributary 16 byte 502 is 76, expected 7a``). A DS2's own flush, at a loss of frame or an entry into frame, takes the same path, but no run provoked it.

A scratch copy of the buffer stage clears the candidate bits of a line, or of one DS2, in the cycle of its flush, and drops a pick made in that cycle. With it, all twelve runs pass in both simulators with the patched RTL, and all 82 points of the two sweeps pass. The change is applied in the ECO as eco/buffer_flush.patch, and the ECO's gate-level patch covers both units. The restart_traffic run, which writes ``LINE_CFG`` while the line's bytes flow, fails on the frozen RTL for the same cause and passes with both patches.

.. list-table:: Bench runs at seed 1 (seed 2 where named)
   :header-rows: 1

   * - Runs
     - Frozen RTL
     - Patched RTL
     - Patched RTL, buffer stage changed
   * - Simulator, twelve runs, seeds 1 and 2
     - 12 of 12 pass at each seed
     - 11 of 12 at each seed, registers fails
     - 12 of 12 at each seed
   * - Verilator, bench check of signoff
     - 16 of 16 items pass
     - 15 of 16, registers fails
     - 16 of 16
   * - Simulator, registers with the mode change moved, 41 points
     - 31 pass (41 with the buffer stage changed)
     - 30 pass
     - 41 pass

The hunt figures below come from traced copies of both RTLs in the simulator, twelve runs at seed 1 with ``+trace_key=99``, and replace the bench figures of the sections above, which came from the bench without a time unit. The slow case traced above does not occur in the current alarms run, where DS2 1 of line 0 enters frame after 5,520 and 5,192 bits with both RTLs. The longest frozen-RTL hunt is now DS2 3 of line 3 in the backpressure run (10,928 bits, 9.29 frames), whose three false survivors all matched at the lock, so the patch leaves it as it is.

.. list-table:: Bench hunts without and with the time unit
   :header-rows: 1

   * - Figure
     - Frozen RTL, without
     - Frozen RTL, with
     - Patched RTL, without
     - Patched RTL, with
   * - Complete hunts
     - 635
     - 635
     - 635
     - 635
   * - Same entry bit as the program (built hunt for the frozen RTL, planned hunt for the patched one)
     - 635
     - 635
     - 635
     - 635
   * - Planned hunt differs from the frozen RTL
     - 34
     - 25
     -
     -
   * - Mean at ``DS2_HUNT`` = 1 (610 clean hunts), M12 frames
     - 4.83
     - 4.77
     - 4.79
     - 4.79
   * - Longest at ``DS2_HUNT`` = 1
     - 8.99
     - 9.29
     - 9.71
     - 9.71
   * - More than 4, 5 and 6 frames
     - 476, 226, 56
     - 449, 209, 60
     - 481, 222, 54
     - 461, 221, 55
   * - More than 7, 8 and 10 frames
     - 25, 15, 0
     - 23, 11, 0
     - 20, 7, 0
     - 17, 8, 0
   * - ``DS2_HUNT`` = 2 (21 hunts), mean, longest, more than 4, 5 and 6 frames
     - 5.01, 5.95, 21, 9, 0
     - 5.16, 5.95, 21, 11, 0
     - 5.01, 5.95, 21, 9, 0
     - 5.16, 5.95, 21, 11, 0
   * - Hunts that start at the same cycle with both RTLs, changed by the patch (faster, slower)
     - 515, 26 (20, 6)
     -
     -
     - 593, 25 (22, 3)

The scripts of the sections above ran again, from a scratch folder outside the repository, on the new logs.

Not checked
-----------

* The patched RTL is synthesized, applied to the routed layout and signed off in release 1.1 (runs 14 and 15, Release 1.1), and this record does not repeat those figures.
* The core_reset run ended with ``ERROR first access after the core reset is not timed as intended`` in the simulator, with and without the patch. Its cause was the bench's missing time unit, which the simulator took as 1 ns, and it is fixed in the bench (tests/README.rst, Four-state testbench). It does not touch the DS2 hunt.
* The bench ran four-state only, in the scratch copy. The exact figures and the Monte Carlo take the payload as independent fair bits, which the bench's DS1 generators were not checked against.
* The exact figures treat C and X as independent bits. The three equal C-bits of a real subframe make the extra frame at the first lock a little rarer (more than 4 frames 0.7859 against 0.7874), which the Monte Carlo shows.
* The interface specification's latest times were not changed, and the E2 hunt was not examined.
* No assertion in the RTL flags a pop of an empty ring, and the registers run finds the fault only when its timing falls on it.
* The frozen RTL with the buffer stage change ran the twelve runs at seed 1 and the sweep in the simulator only, and the DS2 flush path was not provoked.
