Release 3.2: the E3 hunt after a miss with the line's next byte at the next edge
=================================================================================

Release 3.2 repairs one fault of release 3.1's RTL on release 3.1's footprint and targets: the E3 hunt could still enter frame on two alignment signals when a verification missed in byte 190 of the hunt frame and the line's byte 191 followed at the next clock edge. Run 39 (release 3.1, commit 0b279a7) is the reference.

E3 hunt after a miss
--------------------

The check stage decides a byte one cycle after that byte's context update. When the line's next byte follows at the next edge, its update has already been taken from the verification state, and a failed verification overwrites it. Release 3.1 counted a miss as hunt pass 2 only when the missed byte was itself in slot 191. After a miss in slot 190 with slot 191 at the next edge, the override wrote pass 1 over that byte's update, which had counted no end of the hunt frame, and dropped the byte's check. The next frame was then compared with the flags of the two frames before the verification frame.

The bench's new test ``e3_hunt_pairs`` (commit b03d049) runs twelve E3 lines that send two bytes at a time in turn, counted from each line's first byte after its ``LINE_CFG`` write, so that bytes 190 and 191 of every hunt frame arrive at consecutive edges. It has three rounds, with every line at its own start bit ``p``. On release 3.1's RTL it failed in two of them::

    ERROR e3_hunt_pairs, one bit of the signal of F0 + 6 inverted: in frame before the signal
      of F0 + 9 ends on lines 0 1 2 3 4 5 6 7 8 9 10 11
    ERROR e3_hunt_pairs, a copy of the signal in F0 + 4, 5, 7 and 8, the true one broken: in frame
      on a copy never found in three consecutive frames on lines 0 1 2 3 4 5 6 7 8 9 10 11

Every line entered at the signal of F0 + 8 in the first round and on the copy of F0 + 8 in the third. The second round places a copy of the signal in F0 + 3 and F0 + 4 that ends in byte 190, one byte ahead of the true signal, which ends in byte 191. It passed on release 3.1, where every line entered at F0 + 8.

The check stage now adds one to the pass that a miss writes when the missed byte ended the hunt frame (E3) or the line's next byte, in the update stage in the same cycle, ends it (both modes). The byte after an E3 miss is no longer dropped but compared in the hunt state that the miss leaves (commit b663e97, the plan, DS3 context loop). With the pass alone (a trial patch, not kept), the second round failed::

    ERROR e3_hunt_pairs, a copy of the signal in F0 + 3 and F0 + 4, ending a byte ahead of the true
      one: still out of frame past the latest reframe time on lines 0 1 2 3 4 5 6 7 8 9 10 11

because the dropped byte 191 was never compared, and every line entered at F0 + 13, past the specification's 15,376 bits. A DS3 miss still drops the next byte's check, which costs that slot one comparison.

.. list-table:: Entry of the twelve lines in each round of ``e3_hunt_pairs`` (seed 1)
   :header-rows: 1

   * - Round
     - Release 3.1
     - Pass count alone
     - Release 3.2
   * - One bit of the signal of F0 + 6 inverted (``p`` 18 to 25)
     - F0 + 8, fails
     - F0 + 13
     - F0 + 13
   * - Copy one byte ahead of the true signal in F0 + 3 and F0 + 4 (``p`` 10 to 15)
     - F0 + 8
     - F0 + 13, fails
     - F0 + 7
   * - True signal broken, copy in F0 + 4, 5, 7 and 8 (``p`` 40 to 56)
     - on the copy at F0 + 8, fails
     - never
     - never

The test joins the bench run ``backpressure,queue_drain,e3_hunt_miss`` and adds 105,126 cycles to it (313,381 in all). Every bench run passes at seeds 1 and 2. The interface specification (Reframe time) and the plan now say that a miss costs at most one frame whatever the spacing of the line's bytes. The reference model's hunt already compared the rest of the part from the byte after a miss, so no model figure changes.

Runs
----

A trial layout and ``make signoff`` without ``--record`` of the repaired RTL, before the test was added, passed every sign-off check but the record (setup slack and wire length off the recorded figures), at 66.59 mW, +1.378 ns setup at ss and +0.047 ns hold. Its mutant draw left release 3.1's survivors.

Run 40 (commit a6b828c, clean checkout and empty build folder, 4 threads) ended ``SIGNOFF PASS m13_rx: 30 passed``, but ``make signoff`` then failed on the reset tree report in the functional mode at ss::

    core_reset: 5231 loads, 318 buffers in 4 levels from rebuffer28433/Y; insertion 2.260 to 2.759 ns (mean 2.378), skew 0.499 ns
    core_reset: reset assertion at the ds1_* ports, worst slack -0.440 ns at ds1_trib[0]

Synthesis of the new RTL drives the core reset net through the test-mode multiplexer between two inverters and three more inverters after it. The tree builder moved cells to the root only four deep, which left both synchronizer stages at their placed spot, and repair then put five slew buffers (1.3 ns at ss) between the second stage and the multiplexer::

     0.67    4.97 v u_core_reset_sync.stage2$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
     0.18    5.15 ^ _22388_/Y (sky130_fd_sc_hd__inv_4)
     ...     (five load_slew buffers)
     0.45    6.94 ^ _22390_/X (sky130_fd_sc_hd__mux2_4)
     ...
     0.68    9.94 v u_buffer_stage.ds1_trib[0]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
                                 -0.44   slack (VIOLATED)

The walk now goes up to eight cells deep and ends at the reset port's net (commit e2add0a), so both stages move to the root with the multiplexer and its inverters. On a trial layout the same path met the budget with +0.73 ns on the flow's extraction.

Run 41 (commit e2add0a, clean checkout and empty build folder, 4 threads) is the release run. The layout took 4 min, ``make signoff SIGNOFF_FLAGS=--record`` 19 min and the hand-off with check-handoff-case and check-cases 1 min. Both synchronizer stages of the core reset now sit at the tree's root with the multiplexer and its inverters::

    place: core_reset root at (1367.931, 715.8) um, with _22455_, _22454_, _22426_, _22390_, _22388_,
           _22389_, u_core_reset_sync.stage2$_DFF_P_, u_core_reset_sync.stage1$_DFF_P_ moved there
    PASS  mutants      2 of 2 items passed, 650 s
    figures: ... power_mw=66.271 period_ns=12.5 setup_slack_ns=1.2348 hold_slack_ns=0.045031 ...
    SIGNOFF PASS m13_rx: 30 passed; not applicable: rebuilt, levels, faults, record
    core_reset: 5231 loads, 318 buffers in 4 levels from _22426_/Y; insertion 2.235 to 2.945 ns (mean 2.468), skew 0.710 ns; recovery slack +7.321 ns, removal slack +2.449 ns
    core_reset: reset assertion at the ds1_* ports, worst slack +0.599 ns at ds1_data[3]

The reset tree report passed in both modes at ss and ff. The mutant draw left release 3.1's survivors (7, 18, 19, 28 and 108 in the control draw), for 26 of 30 and 19 of 20. The hand-off read-back passed 53 of 53 items (at most 7.7 ps between model and routed design, at ss in the shift mode), the spare map had 0 misses with 86 clusters, and check-handoff-case and check-cases saw every check fail on its faulty input. ``runs/signoff.csv`` is renewed from this run. The worst setup path at ss now runs through the new hunt operation's valid, from ``u_ds3_engine.s2_mode[0]`` to ``u_ds3_engine.u_hunt.p1_valid``, with 1.235 ns to spare.

.. list-table:: Release 3.1 against release 3.2
   :header-rows: 1

   * - Figure
     - Run 39 (release 3.1)
     - Run 41 (release 3.2)
   * - Setup slack at ss_100C_1v60, func and shift
     - +0.769 ns, +14.468 ns
     - +1.235 ns, +15.456 ns
   * - Hold slack at ff_n40C_1v95
     - +0.048 ns
     - +0.045 ns
   * - Power at the workload
     - 67.09 mW
     - 66.27 mW
   * - Cells after synthesis, final standard-cell area
     - 31,685, 521,918 um2
     - 31,406, 517,277 um2
   * - Utilization on the L after placement
     - 45.89%
     - 45.87%
   * - Global route, router
     - 17 tracks on 16 edges over, none short, 13 notch markers
     - 8 tracks on 8 edges over, none short, 13 notch markers
   * - Core reset tree at ss, DS1 reset assertion slack
     - skew 1.305 ns, +0.722 ns
     - skew 0.710 ns, +0.599 ns
   * - Hand-off read-back, spare map
     - 53 of 53, 0 misses (86 clusters)
     - 53 of 53, 0 misses (86 clusters)
   * - Mutants, bench time
     - 26 of 30, 19 of 20 in control logic, 44 s
     - 26 of 30, 19 of 20 in control logic, 47 s

The power breakdown of run 41 is in ``runs/r23_power_breakdown_run41.txt``.

Not checked
-----------

* The new test runs only at seeds 1 and 2 in the bench, and only the twelve lines' entries are judged, not their tributaries, because each round rewrites the lines before their E2s are in frame.
* A DS3 miss with the line's next byte at the next edge was not simulated on its own. The pass count it now writes follows from the same override as the E3 case.
* After an E3 loss of frame with the line's next byte at the next edge, that byte is still dropped and the hunt frame counts from the byte after it, up to 8 bits later than with spaced bytes. This was found by reading the RTL, not simulated.
* The boundary constraints' reset-crossing read of the integration guide was not repeated on run 41's netlist.
