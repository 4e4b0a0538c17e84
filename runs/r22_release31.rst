Release 3.1: queued DS1 bytes and the E3 hunt after a miss
===========================================================

Release 3.1 repairs two faults of release 3.0's RTL on release 3.0's footprint and targets: bytes queued in the buffer stage waited for their own tributary's next update, and the E3 hunt could enter frame on two alignment signals after a missed candidate. Run 33 (release 3.0, commit 8a98ba6) is the reference.

Queued bytes
------------

The buffer stage moved a tributary's queued bytes to the output FIFO only in that tributary's own update, in U3. A tributary whose DS2 sends no more groups keeps its queue: its line disabled, rewritten to E3 (tributaries 16 to 27), or out of frame, or its DS2 out of frame. The bench's new ``queue_drain`` test (commit d294195) holds ``ds1_ready`` low for 1,400 cycles on eight DS3 and four E3 lines, restarts four lines in those four ways, and then expects every queued byte out, in order, within 11,000 cycles. On release 3.0's RTL it failed::

    queue_drain line 0 disabled: 83 of 83 queued bytes on 28 tributaries still in the block
      11099 cycles after ds1_ready returned, limit 11000

and the same for the E3 line (55 of 55), the line in a random signal (55 of 55) and the DS2 in all ones (12 of 12). In the bench run, the existing latency check failed first, on bytes held 5,230 cycles after their group's release.

The stage now sweeps the 84 DS2s with empty groups while a queue may hold bytes (commit 84d4b4d, the plan, Queues and output FIFO). An empty group starts when no group waits, no sweep group is in flight and the FIFO had room for eight bytes in the cycle before. It passes U0 to U6 like a group, adds no bits and drains up to two bytes from each of its four queues, so two updates of one DS1 stay four cycles apart. The sweep stays on a DS2 until its group leaves no byte queued. A flag set by every update that leaves bytes queued keeps the sweep going, and a pass over all 84 DS2s that leaves none clears it.

The first form of the sweep moved to the next DS2 after every group. A scratch probe on that RTL (a copy of the bench with references into the buffer stage, not kept) filled every queue on twelve DS3 lines and measured the last queued byte's transfer after ``ds1_ready`` returned. With every line still updated it took at most 2,604 cycles, but with line 11 disabled or rewritten to E3 in the stall it took up to 10,621 and 13,362 cycles, because a full queue needed three or four passes of about 1,800 cycles each. Staying on a DS2 until its queues are empty brought the worst to 10,292 cycles. The bench test ``drain_full`` (commit 2017f75) now makes the same measurement from the DS1 port alone, and ``make measure-drain`` runs its 52 cases in about 2.5 minutes on 4 threads. On the committed RTL it gave every figure that the probe gave for the same case:

.. list-table:: Last byte queued at the return, cycles after ``ds1_ready`` returned (every queue full)
   :header-rows: 1

   * - Case
     - First form (probe), runs, worst
     - Committed RTL (``make measure-drain``), runs, worst
   * - Twelve DS3 lines, all updated
     - 12, 2,604
     - 11, 2,655
   * - One line disabled 300 cycles before the return
     - 21, 10,621
     - 21, 8,264
   * - One line rewritten to E3 in the stall (its E1s in frame by the return in the long stalls)
     - 19, 13,362
     - 20, 10,292

No run dropped a byte after the return edge's first cycles, and the checker saw no error. On the synthesized netlist the three worst cases gave the same 2,655, 8,264 and 10,292 cycles. The buffer stage of release 3.0 fails the disabled-line case with none of line 11's queued bytes out. The interface specification gives 11,000 cycles (Tributaries and DS1 output), which is also the bench's ``DRAIN_BOUND_CYCLES``. In the bench run the four restarts now drain in 352 to 1,984 cycles.

E3 hunt after a miss
--------------------

A failed E3 verification set the line back to hunt pass 1 and kept the stored flags. The verification frame issues no hunt RAM operation, so after a miss in the frame's last byte (slot 191) the whole next frame was compared with the flags of the two frames before the missed one. The bench's new ``e3_hunt_miss`` test failed on release 3.0's RTL in all seven rounds::

    e3_hunt_miss from bit 10, bit 0 of the signal of F0 + 6 inverted: in frame at bit 12568
      after the write, before the signal of F0 + 9 ends at bit 13824
    e3_hunt_miss from bit 40, copy of the signal at bit 23: in frame at bit 12568 after the
      write, on a copy never found in three consecutive frames

A miss in the hunt frame's last byte now counts as pass 2 (commit 84d4b4d): the next frame compares nothing, and the hunt then starts again on the other part of the frame, as it does when no candidate survives. A miss elsewhere still compares the rest of its part in the same frame, whose flags are one frame old. The first-case rounds now enter frame at the end of the signal of F0 + 13, and the copies never bring the line into frame. The reference model's reframe derivation already treated the hunt this way. Its E3 hunt now also hides an alignment signal that began before the start, as the ``LINE_CFG`` write's cleared bit history does, which gives the specification's new E3 latest time of 15,376 bits (model README, Reframe times).

Runs
----

Run 34 was a trial in the working folder, on the first form of the sweep, ``make signoff`` without ``--record``. Every check passed but the mutant bar and the record, at 67.06 mW, +1.634 ns setup at ss and +0.049 ns hold, 45.99% on the L. Its control draw showed a new survivor, ``drain_seen`` stuck at 1, which keeps the sweep running for ever once a queue has held a byte. That changes nothing at the ports but the time of some transfers, by up to three cycles.

Run 35 (commit 54d16f1, clean checkout) stopped at the finish stage. One net, net22350 into ``_28565_/A`` (or3_1), still broke the met4 side-area rule after both antenna ECO rounds::

    flow: 1 nets still break an antenna rule after two ECO rounds, see build/pnr/8_eco_openroad_antenna.rpt
          Partial area ratio: 3833.16
          Required ratio: 3304.16 (Side area) (VIOLATED)

The first round's diode at the pin did not protect it, and the second round's buf_2 at the pin took the same wire on its own input. Commit 26f6e6e uses buf_6 there, with 0.495 um2 of gate area against 0.159, which puts that wire at about a third of the limit.

Run 36 (commit 26f6e6e, clean checkout and empty build folder) finished the layout, but ``make signoff`` stopped at the floorplan check::

    check_floorplan: MISS: utilization 46.02% is more than 1.0 points from 45%

Synthesis had given 32,854 cells and 1,815,011 um2 at its default effort, 722 um2 more than release 3.0's RTL gave on the same machine, although the repair adds only eight flops and their logic. The figure moves by this much with any change of the RTL's text. Synthesis at high effort (commit d39719d) builds at both efforts and keeps the better, 31,685 cells and 1,809,112 um2, and placement then ends at 45.89%.

Run 37 (commit d39719d, clean checkout and empty build folder, 4 threads) took 6 min for the layout, 20 min for ``make signoff SIGNOFF_FLAGS=--record`` and 1 min for the hand-off and its checks. It ended ``SIGNOFF OPEN m13_rx (not signed off): 29 passed; open: mutants``, with survivor 101 (``drain_seen`` stuck at 1) still in the control draw (18 of 20). The bench test ``drain_latency`` (commit d103972) catches it: with one line alone, it times each DS1 transfer from the latest line byte before a 600-cycle stall and after the drain, and fails if a byte comes later after the stall than any byte before it. On the RTL both counts are 9 to 13 cycles; on the mutant 24 to 43 bytes come 14 or 15 cycles after their line byte.

Run 38 (commit d103972, clean checkout and empty build folder, 4 threads) is the release run. The layout took 5 min, ``make signoff SIGNOFF_FLAGS=--record`` 21.5 min, and the hand-off with check-handoff-case and check-cases 1 min::

    OPEN  mutants      1 of 2 items passed, 720 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    figures: ... power_mw=67.095 period_ns=12.5 setup_slack_ns=0.76945 hold_slack_ns=0.047903 ...
    SIGNOFF OPEN m13_rx (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Its DEF is byte for byte that of run 37, and every figure but the control mutants (19 of 20, survivor 101 caught) and the bench time (54 s against 48 s) is the same. The hand-off read-back passed 53 of 53 items (at most 8.0 ps between model and routed design), the spare map had 0 misses with 86 clusters, the reset tree report passed in both modes at ss and ff, and check-handoff-case and check-cases saw every check fail on its faulty input. ``runs/signoff.csv`` is renewed from this run.

.. list-table:: Release 3.0 against release 3.1
   :header-rows: 1

   * - Figure
     - Run 33 (release 3.0)
     - Run 38 (release 3.1)
   * - Setup slack at ss_100C_1v60, func and shift
     - +1.240 ns, +15.246 ns
     - +0.769 ns, +14.468 ns
   * - Hold slack at ff_n40C_1v95
     - +0.071 ns
     - +0.048 ns
   * - Power at the workload
     - 66.46 mW (clock 11.06, sequential 10.02, combinational 8.47, SRAM 36.92)
     - 67.09 mW (clock 11.83, sequential 10.03, combinational 8.31, SRAM 36.92)
   * - Cells after synthesis, final standard-cell area
     - 32,567, 523,060 um2
     - 31,685, 521,918 um2
   * - Utilization on the L after placement
     - 45.99%
     - 45.89%
   * - Global route, router
     - 7 edges a track over, 13 notch markers
     - 17 tracks on 16 edges over, none short, 13 notch markers
   * - Core reset tree at ss, DS1 reset assertion slack
     - skew 0.999 ns, +0.382 ns
     - skew 1.305 ns, +0.722 ns
   * - Hand-off read-back, spare map
     - 53 of 53, 0 misses (83 clusters)
     - 53 of 53, 0 misses (86 clusters)
   * - Mutants
     - 25 of 30, 19 of 20 in control logic
     - 25 of 30, 19 of 20 in control logic (26 of 30 in run 39, with ``ais_entry``)

The worst setup path at ss runs from ``u_buffer_stage.cand_valid[6]`` to ``u_buffer_stage.p_valid``, the pick stage, which the repair does not touch::

    Startpoint: u_buffer_stage.cand_valid[6]$_DFF_PP0_
    Endpoint: u_buffer_stage.p_valid$_DFF_PP0_
                                           15.7290   data required time
                                          -14.9595   data arrival time
                                            0.7694   slack (MET)

The power rose by 0.63 mW. ``scripts/power_breakdown.py`` (its whole output in ``runs/r22_power_breakdown_run38.txt``) puts the rise in the clock tree of the new netlist: 6.910 mW behind the gates against 6.588, and 4.136 mW on the ungated tree against 3.695. The SRAM ports' clocked shares are those of run 33 to the last digit (the DS1 context RAM at 38.3% and 38.1%), and the buffer stage's gate is open in 51.12% of cycles in both runs, so the workload never starts the sweep.

Accumulator survivor and run 39
-------------------------------

Survivor 27 of the draw inverts bit 1 of the constant in ``new_count[d] = a_payload ? sum[d][4:0] : 5'd0`` of the DS3 accumulator, for DS2 3 of every line. While the line is out of frame, that DS2's accumulator then keeps a count of 2, so when the line enters frame the DS2's first byte carries two bits from before the loss of frame. The release notes had listed it since release 1.1 as moving only the start of the DS2's hunt. Those two bits also count in the DS2's first AIS period, which the specification counts from the DS2's restart at the line's entry (Alarms).

The bench test ``ais_entry`` (commit 309ae02) makes every DS2 of line 7 send zeros while the line is in frame, takes the line out of frame with F-bit errors, sends all ones from the loss of frame on, and then sends two zeros in the middle of each DS2's period 1. Each DS2's AIS must read clear until the end of period 1 and set from there to the end of period 2. On the sign-off's mutant build, rebuilt with the new bench, the test passes with no mutant and fails with mutant 27::

    ERROR ais_entry DS2 3 of line 7: AIS reads 0 at bit 7250, 1302 to 1329 of its bits after its restart, where its periods of 1176 bits give 1 there

The run that holds it (``stopped_clock,ds2_alone,line_restart,ais_periods,ais_entry``) grows from 297,380 to 308,564 cycles. The test catches none of the other survivors (7, 18, 19, 28 and the control draw's 101 and 107 of run 37). Commit 0b279a7 then drops the mutant row from the pending list.

Run 39 (commit 0b279a7, clean checkout and empty build folder, 4 threads) is the release run. The layout took 4 min, ``make signoff SIGNOFF_FLAGS=--record`` 17 min, and the hand-off with check-handoff-case and check-cases 1 min::

    PASS  bench        16 of 16 items passed, 92 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 585 s
            note: survivor 7 (all): rtl/m13_sram_32x512.sv:29: u_ds2_engine.u_ds2_hunt_ram.rd_en_q inverted
            note: survivor 18 (all): rtl/m13_ds2_engine.sv:523: u_ds2_engine.hunt_check[9] stuck at 1
            note: survivor 19 (all): rtl/m13_ds2_engine.sv:542: u_ds2_engine.hunt_pass[4] stuck at 0 in 'hunt_pass[r] && seen', in the logic of u_ds2_engine.hunt_two
            note: survivor 28 (all): bit 2 of 'not' stuck at 0 in 'and', in the logic of u_buffer_stage.cand_valid (Yosys's $and, pin B, bit 2 of 7)
            note: survivor 108 (control): rtl/m13_buffer_stage.sv:211: 'grp_key == p_key' stuck at 1, in the logic of u_buffer_stage.p_cancel
    figures: ... power_mw=67.095 period_ns=12.5 setup_slack_ns=0.76945 hold_slack_ns=0.047903 ...
    SIGNOFF PASS m13_rx: 30 passed; not applicable: rebuilt, levels, faults, record

Its DEF is byte for byte that of runs 37 and 38, and the recorded figures in ``runs/signoff.csv`` are those of run 38 to the last digit. The mutants are 26 of 30 (86.7%) and 19 of 20 in control logic, and the bench took 44 s. The hand-off read-back passed 53 of 53 items (at most 8.0 ps), the spare map had 0 misses with 86 clusters, the reset tree report passed, and check-handoff-case and check-cases saw every check fail on its faulty input.

Not checked
-----------

* The drain time at rates above the nominal one, where the sweep gets fewer free cycles.
* The 11,000 cycles of the specification are the measured worst (10,292) with some room, not a derived bound.
* The E3 hunt's reframe time after a miss in the part's last byte, beyond the bench's rounds, which enter frame at the end of F0 + 13.
