Nankeen-M13 design review
=========================

The plan was reviewed before any design work. The first review took only the requirements and the plan as first written, and worked concrete cases through them in three passes over the whole design: ordinary operation, limits and errors and mode changes, and the budgets. Each finding came with a failing case, and the plan was changed as the fix column says.

The last column of both tables names what covers each case: a bench run (a test of the testbench, named as in its ``+test`` argument), a flow run with its record, or a sign-off check. Every bench run passed at commit ca3dcf2 (``signoff run signoff/m13_rx.toml --only lock,design,bench``). The flow runs used the netlist of the first synthesis, which predates the final DS2 engine. The sign-off ``crossings`` and ``gatesim`` checks have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Each DS1 update wrote the queue tail and each output byte wrote the queue head in the DS1 context RAM, 1.62 writes a cycle at twelve DS3 lines and 1.94 at one line byte a cycle, against one write port.
     - serious
     - Queues drain only on DS1 updates, each moving up to two queued bytes into an output FIFO in flops, so the context word gets one read-modify-write an update.
     - backpressure, saturation
   * - R2
     - With all 84 DS2s in one M12 phase, 84 groups finish within 84 cycles and need 336 cycles of the buffer stage, a backlog of 63 groups that a small FIFO would drop.
     - serious
     - Finished groups wait in a ring of six groups in each DS2's words of the DS2 hunt RAM, written a byte at a time with the mask. Pending counts and stuff tags are in flops (84 x 9 bits).
     - workload, saturation
   * - R3
     - At ``UPD_BITS`` = 16 the 16-bit accumulators overflow, and half of the DS3 hunt updates straddle two words because a subframe has 85 slots.
     - moderate
     - The 16-bit option was specified with 32-bit accumulators, 16-bit DS2 items and a straddling hunt update that skips its second half-word. It is not built (S5).
     - run 1, `First synthesis and placement <../runs/r01_first_placement.rst>`__
   * - R4
     - A ring reset in mid-handshake cleared the request fields after the core had seen the request, so the core wrote 0 to address 0. A core reset cleared the answer after the ring had seen the acknowledge, so the ring returned 0 as a good read.
     - serious
     - Request and answer fields are flops without reset, loaded only while the handshake is idle. A side takes a request only after it has seen the request low since its reset, the ring node answers ``NOT_READY`` while the core is in reset, and a new request is raised only while the acknowledge is low.
     - core_reset, ring_reset
   * - R5
     - SRAM words were read before they were written: a DS2's second hunting byte after reset, a DS2 leaving frame that read its half-filled group as candidate bits, and a mode write that made an E3 hunt read DS3 candidate slots as a match list.
     - moderate
     - Every hunt starts with a pass that writes each of its key's words before it reads any, counted in the key's context. A group is read only after all its bytes are written.
     - alarms, registers, e3_mixed, defaults, and every bench run, because the SRAM model starts with random contents
   * - R6
     - A reset asserted 0.2 ns before a clock edge cleared ``ds1_valid`` and the 17 data and tributary flops at different times, so the DS1 mapper could take a byte on the wrong tributary. ``ring_out_*`` had the same fault.
     - moderate
     - Each reset is synchronized in its own domain for both assertion and release, with both clocks running during reset. Test mode bypasses the synchronizers.
     - core_reset, ring_reset, and the sign-off ``crossings`` check
   * - R7
     - The cell limit of 74,000 is twice the estimate, so it passes a netlist that the planned outline cannot hold at 45%. At 74,000 cells of the planned average size placement would start near 55%.
     - serious as raised
     - None. The limit is twice the estimate because synthesis settings alone move the count by half. The outline follows the synthesized area, and the die-area goal set at RTL freeze binds it.
     - runs 1 and 2, `First synthesis and placement <../runs/r01_first_placement.rst>`__
   * - R8
     - The SRAM read path has about 4.6 ns, not 5.5, after the 10% derate on the typical view and the capture setup. The read-data pins drive at most 27.6 fF, and the address and mask pins carry a 0.04 ns slew limit that no cell meets at ss.
     - moderate
     - Budget restated, and capture flops placed within about 150 um of their pins. The address and mask pins are listed as macro pins with a reason, the constraints set a slew limit that can be met, and the flow reads a run-time copy of the views.
     - SRAM read paths of run 2, `First synthesis and placement <../runs/r01_first_placement.rst>`__, and slew of run 7, `Clock tree and routing <../runs/r02_back_end.rst>`__
   * - R9
     - The fullest-accumulator rule sent the same DS2 on consecutive line bytes 415 times in 296,242 sends, which made the whole DS2 update a one-cycle loop.
     - moderate
     - A DS2 that sent a byte in the last three cycles is skipped. An assertion in the DS2 engine checks the spacing of one DS2's inputs in every run.
     - saturation, and the assertion in every bench run
   * - R10
     - The DS3 loop budget used 0.6 ns clock to output and 0.35 ns setup, where the library gives 0.75 ns and 0.71 ns for sdfrtp_1 at ss, so about 10.2 ns remain for logic, not 10.6.
     - moderate
     - Budget restated with the library figures, leaving about 2.5 ns of margin.
     - setup at ss of runs 2 and 7, `First synthesis and placement <../runs/r01_first_placement.rst>`__ and `Clock tree and routing <../runs/r02_back_end.rst>`__
   * - R11
     - The plan said an E3 byte can hold up to 12 overhead bits. A byte has 8, and the 12-bit header spans two bytes.
     - moderate
     - The E3 frame table gives an 8-bit overhead mask.
     - e3_mixed, errors

The same review recomputed the outline, a macro packing with channels of 60 um or more, the 74 pins against the edges, the RAM depths, the throughput table, the M23, M12, G.751 and G.742 frame arithmetic and the 16-bit accumulators at ``UPD_BITS`` = 8, and found them sound.

A second review of the plan found the cases below. Each fix was taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A core reset clears the DS1 queues and the DS2 framers, but their state is in SRAM words that are never initialized, so stale queue lengths or in-frame states replay after a reset or at power-up.
     - serious
     - A valid flag for each key, in flops and cleared by reset, so that no word is used before it has been written since the reset.
     - core_reset, and the sign-off ``gatesim`` check from random starts
   * - S2
     - A full DS1 queue (head h, length 6) reads and writes the same bit-buffer address in one update.
     - serious
     - Every bit-buffer write is issued one cycle after the reads of its update.
     - backpressure, with the SRAM model reporting an error on a read and a write of one address in one cycle
   * - S3
     - A core reset of two cycles while the ring node's request is high leaves the core ignoring the request and the ring node waiting, so both sides hang.
     - serious
     - A core reset indication flop, set by reset and cleared only after the core has seen the request low. While it is set the ring node answers ``NOT_READY`` and drops its request.
     - core_reset
   * - S4
     - E3 stuff removal decided from the old context and missed the third control bit when it shares a byte with the opportunity bit.
     - serious
     - The decision adds the current byte's control bits to the stored votes, for G.751 in the DS3 engine and for G.742 in the DS2 engine.
     - e3_mixed
   * - S5
     - At ``UPD_BITS`` = 16 one DS2 item can need writes to two group words in one cycle, and the DS2 hunt RAM has one write port.
     - moderate
     - Not built. Elaboration rejects ``UPD_BITS`` = 16, and the fix for that option (a queue for the second write) stays in the plan.
     - run 1 at ``UPD_BITS`` = 8, `First synthesis and placement <../runs/r01_first_placement.rst>`__

The built design departs from the reviewed plan in a few places, which the plan gives under Unit details. The largest is that the DS1 context RAM is cleared by a sweep after reset instead of by the valid flags of S1. These departures have not been reviewed yet.

Release 2.0 review
------------------

The architecture changes of release 2.0 were reviewed in the same way, from the requirements and the plan alone, with the library's own figures at ss_100C_1v60. The review covered the reset distribution, the spare cells, the DS2 AIS frame period and the kept outline. It found the cases below, and each fix was taken into the plan and the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - A core reset clears the ``ds1_`` output flops through their clear pins, about 5.5 to 6 ns after the clock edge by the library's tables, against 5.875 ns that the DS1 output budget leaves. Timing leaves the clear arcs out by default, so no check saw the path. The tree of the first 2.0 layout gave -1.6 ns there.
     - serious
     - The tree's synchronizer and multiplexer stand at its root, and every level is held from repair. The reset report times the assertion through the clear arcs to the ``ds1_`` and ``ring_out_`` ports and fails on a negative slack.
     - ``make check-reset-tree``, and ``make check-cases`` with a DS1 budget that leaves the reset no time
   * - T2
     - A buf_4 leaf with 24 reset pins spread over 300 um can carry 260 to 330 fF, near its limit, with 1.1 to 1.4 ns of slew at ss, and repair is kept off the leaves.
     - moderate
     - The leaves are buf_8, and the 300 um is the half-perimeter of the group's bounding box.
     - sign-off ``electrical``
   * - T3
     - The plan said that every load is exactly four buffers from the synchronizer, which fails past 256 leaves and with repeaters on the upper levels.
     - minor
     - The plan gives the top level as one buffer for every 64 leaves, and repair no longer adds repeaters to any level.
     - the reset report's buffer count
   * - T4
     - The reason given for one tree, that units hand items to each other in the cycle after reset, does not hold, because a reset clears every ``LINE_CFG`` and no item flows in the first cycles.
     - minor
     - The plan gives the reason as one release edge for the whole domain, with one recovery and one removal check at each pin.
     - sign-off ``slack`` (recovery and removal)
   * - T5
     - In capture cycles ``test_mode`` is 1 and ``scan_en`` 0, so the reset bypass is timed in neither mode there.
     - moderate
     - The tester changes the resets only in shift cycles and holds them released through capture, as the plan and the integration guide now say.
     - the shift constraints and the integration guide
   * - T6
     - A cluster planned on the first placement can end far from the logic of the final placement, and nothing checked the reach on the final layout.
     - moderate
     - The placement stage plans the centres again on its own placement, moves the clusters there and stitches the chains again. The spare map checks the plan and the 150 um reach on the final layout, and CI runs it on the placed design.
     - ``scripts/spare_map.py`` in ``make handoff`` and in CI
   * - T7
     - The plan gave no cluster count, spare area or starting utilization for release 2.0, and the added registers and spares raise the utilization on the kept outline.
     - moderate
     - The plan gives them, and the miss of the 45% target is listed in signoff/pending.
     - ``make check-floorplan``
   * - T8
     - "730 rows of 6,475 sites" read as the core would make the die grow past the die-area goal.
     - minor
     - The plan gives it as the die, with the core's margins.
     - sign-off ``goals`` and ``frozen`` (outline)

The review found no fault in the DS2 AIS counters without reset, because the ``LINE_CFG`` write that enables a line clears them and every period holds at least four F-bit zeros of the DS2's own frame, nor in the spare flops on the chains, the removal margins or the placement's met1 margin.

Release 2.1 review
------------------

The group clock gates of release 2.1 change the plan's clocking, so they were reviewed the same way before they landed, from the requirements and the plan alone, while the RTL was written. The review took the plan's first description of the change, which gave one gate for each DS2 key, one for each buffer-stage key covering its read index, tag and fresh flag, and one for each error counter. It found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - The plan said the gates bring the area back to the specification's 45%. At 20 um2 a gate against 8.8 um2 a hold multiplexer and 10 um2 an enable flop, the listed groups save at most about 24,900 um2, which leaves 45.56% with the spares at the start of placement, above 45% though within the floorplan check's point.
     - serious
     - The plan states the aim as within a point of 45%, and the runs record Area recovery gives the measured saving of each group and of the placement change, which together reach 45.52% at the start of placement and 45.87% after it.
     - ``make check-floorplan`` and ``make layout-area`` (run 26)
   * - U2
     - The buffer stage's read index changes only on a pop or a flush, and its tag and fresh flag under other conditions. Behind one gate with no hold multiplexer, a group commit without a pop would load the read index's pop value, and the next pick would skip a pending group.
     - serious
     - A group gets a gate only where each of its flops is written whole under every condition of the enable. In the buffer stage only the tag bit and tag index qualify. The read index, fresh flag, pending count and tag lanes keep their multiplexers, and a gate for the read index and fresh flag was measured to cost 897 um2 more than it saved.
     - the bench's backpressure, saturation and restart_traffic runs (the ring_pop assertion), and equivalence of each netlist to the RTL
   * - U3
     - Behind two gates a flop is clocked only when both enables are 1. The buffer stage's own enable lists no flush or restart, so an idle stage would miss a restart of a key's ring.
     - moderate
     - The buffer stage's RTL enable already holds every line flush and group event, and the plan's table now says so. Every condition of a group's enable is also a condition of its unit's enable: the tag gates open on a group event, the queue and FIFO gates on a group or byte in flight, the DS2 gates on a restart or an S4 item, the alarm gates on an event, a clear or a restart. The enables were read against their unit's enable in the RTL, and the plan states the rule. No assertion checks it.
     - reading of the RTL's enables; the bench's restarts and restart_traffic runs
   * - U4
     - The buffer stage's gate is open through the sweep after reset. A group gate that kept that term would load its flops on every sweep cycle once their multiplexers are gone.
     - moderate
     - No group gate carries the sweep. The group gates in front of flops with a reset open while ``rst_n`` is low, when those flops are held cleared, and the queue and FIFO gates have no reset term.
     - the four-state bench (24 of 24) and ``make check-xprop``
   * - U5
     - A flop behind two gates is one gate later than its neighbours unless the tree balances across gates, which puts hold at risk between the DS2 engine's S4 stage and its key flags, between the alarm events and the counters, and on scan links between them.
     - moderate
     - The tree builder balances the gated and free branches of each clock, and hold repair and the sign-off hold check cover every link. The flow reports the tree's latency and skew (run 26).
     - sign-off ``slack`` (hold in both modes), ``make check-hold-buffers``
   * - U6
     - The plan still gave 28 gates in all.
     - minor
     - The plan gives 302 gates by unit.
     - synthesis's cell count
   * - U7
     - The plan did not say what ``scan_en`` is in capture cycles. At 1 every gate is open and nothing is captured.
     - minor
     - The plan states capture with ``scan_en`` at 0 and ``test_mode`` at 1, so every gate follows its functional enable, which the ``func`` constraints time.
     - the plan and the integration guide

The review found the enable setup time at the gates, the shift through two gates in series, the DS2 flags under a restart and an S4 item in the same cycle and the saturating counters under a clear with an event right.


Release 2.2 review
------------------

The remote defect indication (release 2.2) was reviewed before its layout, by a reviewer who had only the interface specification and the plan. The review covered ordinary operation, mode changes and writes or losses of frame between the X-bits, E3 and DS3 switches and reset, scan, and timing on long spare-to-spare nets. The first RTL of the change kept each line's ``RDI`` flop in the DS3 engine and judged the E3 alarm bit at byte 1 of set I from the byte's history, and V1 to V4 changed it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - An E3 line at phase 3 to 7 carries its alarm bit in byte 0 of set I, but the alarm bit was judged at byte 1. In frame, ``RDI`` changed one line byte late, and at an entry whose byte 1 follows in the next cycle, the framer drops byte 1 and the entry frame went unjudged.
     - serious
     - The alarm bit is taken from the byte that carries it, bit (phase + 5) mod 8 of the byte, and judged only in frame, because the byte that completes an entry still carries the hunt's phase. The specification says exactly which entry frames count.
     - the bench's rdi_entry test; the interface specification (G.751 E3)
   * - V2
     - A byte that the framer drops after an override still has an out-of-frame context, so it would clear ``RDI`` right after the byte before set it.
     - serious
     - An RDI event needs ``active``, which no dropped byte has, and a byte that judges ``RDI`` carries the judged value even while its line is out of frame.
     - equivalence of the ECO netlist to the patched RTL; the bench's rdi_entry test
   * - V3
     - A 12:1 select on four address bits answers for codes 12 to 15 too, so reads of 0x002C to 0x002F would show bit 3.
     - serious
     - Bit 3 is set only for a found LINE_STATUS address with an index below 12, as the other status bits are. The gate-level patch has the same term.
     - the bench's rdi_unmapped test (LINE_STATUS 12 to 15 read between lines with RDI set), equivalence
   * - V4
     - Spare flops near the ring node run on ``ring_clk``, so an ``rdi`` flop there would sample a one-cycle event of ``clk``.
     - serious
     - Only spare flops on the ungated ``clk`` tree are used; the mapping reads each flop's clock net and leaves out the two ``ring_clk`` ones.
     - the spare report (build/eco/pnr/spare_report.txt); sign-off ``crossings``
   * - V5
     - Raising ``ev3_valid`` for RDI events might reach more than the counters.
     - moderate
     - ``ev3_valid`` reaches only the alarm stage's event flags and clock enable and the DS3 engine's clock enable. An RDI event adds no error of its own, a counter read in the same cycle clears to the byte's own errors, and ``ev3_line`` loads at every engine edge.
     - reading of the RTL; the bench's errors and registers runs (counter reads beside RDI events)
   * - V6
     - X1 in check bit 15 might leak into the P-bit check or E3's bad-frame count.
     - moderate
     - X1 is written only by a DS3 byte checked in frame, at subframe 1, and P1 overwrites it at subframe 3 before any use. An entry clears the check field, and every ``LINE_CFG`` write restarts the context, so an E3 line never sees it.
     - the bench's errors run (P and CP errors in frame); its rdi_restart test (a mode change between the X-bits)
   * - V7
     - The nearest reset leaf of a used flop might belong to the ring reset tree.
     - moderate
     - Only leaves of the core reset tree are taken, and sign-off's recovery and removal checks time every used flop.
     - sign-off ``slack`` (recovery and removal); ``make check-reset-tree``
   * - V8
     - The check-stage cone of the patch had no timing budget, and its depth behind the late overhead decode put it over 12.5 ns.
     - serious
     - The RDI event is registered beside the check stage and again in the alarm stage, so the long way between the units has a cycle of its own. The subframe decode is taken from registers early in the cycle, so the late decode meets it only at the last gates.
     - the ECO runs' timing (runs record Release 2.2)
   * - V9
     - Long and multi-pin nets of spare cells of drive 1 or 2 exceed the 0.75 ns slew limit at ss.
     - serious
     - The mapping estimates every net's load against its driver's limit at ss, builds trees for the fanout nets, and puts a buffer where no spare can drive a net within the limit (runs record Release 2.2).
     - sign-off ``electrical``
   * - V10
     - Taps load nets of release 2.1 whose drivers have little room.
     - moderate
     - Each tap is judged against the room of its net's driver from release 2.1's extraction, and a tap beyond it gets its own buffer.
     - sign-off ``electrical`` and ``slack``
   * - V11
     - The patch was checked by simulation only.
     - moderate
     - Simulation against the synthesized patched RTL runs before any layout step. The ECO netlist is then proved equal to that synthesis (``make equivalence`` and sign-off ``equiv``) and to the patched RTL (sign-off ``rtl``), and the bench runs on it in two and four states.
     - sign-off ``equiv``, ``rtl`` and ``gatesim``; ``make eco-checks``
   * - V12
     - Scan responses change once the spare flops capture function.
     - minor
     - The project has no test patterns to regenerate. The scan shift check runs on the ECO netlist through all eight chains.
     - ``make eco-checks`` (scan shift)
   * - V13
     - The specification's cycle relation between OOF and ``RDI`` referred to a decision that cannot be seen at the ports.
     - moderate
     - The specification gives the edge from the pin register.
     - the bench's rdi_timing test
   * - V14
     - Wording: "shows RDI at 0 from its entry on" read against the E3 entry rule, and the entry exception applies only where the signal ends a byte.
     - minor
     - The specification was reworded (Alarms, G.751 E3).
     - the interface specification
   * - V15
     - A ``LINE_CFG`` write does not clear the ``rdi`` flop at once.
     - minor
     - The status word shows ``rdi`` only while the line is in frame, and a line re-enters frame only after thousands of bytes out of frame, each of which clears the flop, so the register reads 0 from the write on.
     - the bench's rdi_restart test

Release 3.0 review
------------------

The power plan of release 3.0 (plan, Power) was reviewed by a reviewer who had only the interface specification and the plan with its power section. The first form of the SRAM port gates was already in the RTL (commit a493eaa) when the review was made, and the fixes below went into the RTL, the plan and the checks after it. The review worked through the gated SRAM clocks and the read capture, the read data when a port stops and restarts, the enables' timing, scan shift, the first access after each reset, hold on the gated paths, registers without reset and the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The macro latches its chip select at the rising edge and keeps an access's word line and drivers on while the clock is low. A port gated only in access cycles stops low right after every access, so a read stays open until that port's next edge, and a later write of the same row through the other port fights bitlines that the read has pulled to the old value. A reset right after a read left the read port stopped the same way.
     - serious
     - Each port gets one idle edge after its last access, from a flop of its enable, and both ports run during reset. The port gates take ``clk`` ahead of the unit gates, which can close right after a write.
     - ``make check-sram-gate``, which fails at any stop after an access (and on a wrapper without the idle edge); the bench. No circuit simulation of the macro was run.
   * - P2
     - The model's collision check might depend on which port's edge a simulator takes first in one time step, and the write port ran in read cycles only for the model's sake.
     - moderate
     - No fault in the order: the model latches port 0's controls at its rising edge and judges the read at port 1's falling edge, half a cycle later, so the two rising edges would have to be skewed by half a period. The idle edge after every write now leaves port 0's latched controls idle, so the write port no longer runs in read cycles.
     - ``make check-sram-gate`` (a read of the last written word after stopped cycles, a write and a read in one cycle); the bench
   * - P3
     - The budget's SRAM line (6.5 mW) did not follow from its own table (6.00 mW plus 10% is 6.6 mW), and the write ports' shares assumed no overlap for the hunt RAMs and full overlap for the context RAMs. The idle edges of P1 add an edge for every run of accesses.
     - moderate
     - The budget takes the measured figures of the layout with the port gates (runs record Power levers), and the plan says that the saving is in the sign-off's figure and shrinks with heavier traffic.
     - sign-off ``power`` of the release run
   * - P4
     - The gate enables had no setup budget at ss, and the source of the reset term was not named. From the pin, it would change a latch enable asynchronously.
     - moderate
     - The enables are timed as the gates' clock-gating checks in both modes, and the reset term is the unit's branch of the core reset tree, timed as data. The enables were not moved a cycle earlier, because the measured slack needs no such stage.
     - sign-off ``slack`` (worst gate enable in runs record Power levers)
   * - P5
     - The macros' clock now comes later than the registers that launch their inputs by the gate's delay, and hold at ff rests on typical-only macro views.
     - moderate
     - No extra margin: the constraints already give the macros twice the cells' derate, the sign-off times hold at ff_n40C_1v95 into every macro pin, and the clock-arrival check holds each macro pin within 0.5 ns of the register mean.
     - sign-off ``slack`` at ff; ``make check-clocks``. No gate-level run with delays was made.
   * - P6
     - The SRAM read budget had no row for the gate's delay, and budgets counted from the mean register arrival do not see a macro pin that moves.
     - minor
     - The plan's read budget is reduced by the 0.5 ns that the clock-arrival check allows, and the check reports every macro pin's offset from the register mean at both corners.
     - ``make check-clocks``; sign-off ``slack``
   * - P7
     - A reset's assertion reaches the macros' chip select and address pins through the clear arcs of their flops, which timing leaves out, so an access torn by a reset is untimed.
     - minor
     - No change: no SRAM word is read after a reset before it is written again (plan, Clocking and reset), so a torn access changes nothing that is used. This stays open.
     - open item
   * - P8
     - In shift the port gates open, so the macros see random selects, addresses and writes from the shifting flops, and the enables' stuck-at faults end at clock pins of black boxes.
     - minor
     - No change: every gate of the block opens in shift, as it did in release 2.2, the macros are outside the chains and their contents after a scan test are not kept, and the gate-level shift test stands the macros in with stubs. Test coverage of the enables is not measured.
     - ``make check-scan``; open item
   * - P9
     - The plan said that ``rd_data`` holds the last word read, which rests on the project's macro model. A model that drives the output unknown after every edge would break any use of ``rd_data`` outside its capture cycle.
     - minor
     - The plan defines ``rd_data`` only in its capture cycle, and a check runs every bench run with read data unknown outside it.
     - ``make check-sram-capture`` (12 of 12 runs), which fails when the data comes a cycle late

The review found no fault in the latch-based gates' glitch freedom, the enable hold at the gates, the per-edge power figures, the ring reset (no SRAM or port gate is on ``ring_clk``), the first access after ``rst_n`` and the four-state start, where unknown enables give unknown edges with unknown selects and no word is read before it is written.
