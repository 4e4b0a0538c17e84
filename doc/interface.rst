Nankeen-M13 interface
=====================

``m13_rx`` takes bytes of twelve DS3 or E3 lines from the line-interface block, finds their frames, takes them apart down to DS1 (or E1) tributaries and hands tributary bytes to the DS1 mapper. It is configured through one node on a daisy-chained register ring. This page says what you see at every port and register, fully enough to verify the block from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Rate in ``func``
     - Rate in ``shift``
     - Domain
   * - ``clk``
     - 80 MHz (12.5 ns)
     - 20 MHz
     - every unit except the ring node
   * - ``ring_clk``
     - 25 MHz (40 ns)
     - 20 MHz
     - ring node

The clocks are asynchronous to each other. The ring protocol below assumes that ``clk`` runs at least twice as fast as ``ring_clk``. Both clocks must run while their resets are asserted.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each passes through a two-flop synchronizer in its own domain for both assertion and release, so the logic enters reset two or three edges after the pin falls and leaves it two or three edges after the pin rises. A reset pulse must be at least two cycles of its own clock wide. With ``test_mode`` at 1 the synchronizers are bypassed, and the pins reset the logic directly.

What a reset of one domain does:

* ``rst_n`` clears the framers, accumulators, queues, alarms, counters and configuration. Line bytes that arrive during the reset are dropped and not counted, ``ds1_valid`` stays low, and the ring node keeps forwarding every frame. A ring access to this node during the core reset, or one whose handshake the core reset cut, is answered with status ``NOT_READY``. Such an access may have been executed just before or just after the reset, so read a register back after a ``NOT_READY`` write.
* ``ring_rst_n`` clears the ring node, which then forwards nothing (``ring_out_valid`` stays low) and ignores ``ring_in_*``. The core keeps framing with its configuration. A register access that the core had already started completes in the core, and its answer is discarded.
* SRAM contents are never reset and never read before the design has written them since the reset. No byte, count or state from before a reset ever reaches a port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock and reset
   * - ``test_mode``
     - in
     - 1
     -
     - 1 bypasses the reset synchronizers; 0 in functional use
   * - ``li_valid``
     - in
     - 1
     - ``clk``
     - a line byte is present
   * - ``li_chan``
     - in
     - 4
     - ``clk``
     - line number of the byte, 0 to 11; 12 to 15 are dropped and counted
   * - ``li_data``
     - in
     - 8
     - ``clk``
     - line byte, bit 7 received first
   * - ``ds1_valid``
     - out
     - 1
     - ``clk``
     - a tributary byte is offered
   * - ``ds1_trib``
     - out
     - 9
     - ``clk``
     - tributary number, 0 to 335
   * - ``ds1_data``
     - out
     - 8
     - ``clk``
     - tributary byte, bit 7 received first
   * - ``ds1_ready``
     - in
     - 1
     - ``clk``
     - the DS1 mapper takes the byte
   * - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[7:0]``
     - in
     - 10
     - ``ring_clk``
     - register ring input
   * - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[7:0]``
     - out
     - 10
     - ``ring_clk``
     - register ring output
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - 9
     - both
     - scan enable and chain inputs, 0 in functional use
   * - ``scan_out[7:0]``
     - out
     - 8
     - both
     - chain outputs, 0 in functional use before scan insertion

The top has one parameter, ``UPD_BITS``, the bits of a line taken in one context update. Only 8 is built. Elaboration stops with an error for any other value.

Line input
----------

A byte is taken at every rising edge of ``clk`` at which ``li_valid`` is 1. The bus has no ready, so every byte must be accepted, including bytes of one line in consecutive cycles and one byte every cycle for as long as the line-interface block sends. Bit 7 of ``li_data`` is the earliest bit of the line. A byte with ``li_chan`` from 12 to 15 is dropped and counts in ``DROPPED``. A byte of a line whose ``LINE_CFG.ENABLE`` is 0 is dropped without a count.

Tributaries and DS1 output
--------------------------

A line holds 28 tributary numbers. Tributary ``t`` is ``28 * line + 4 * ds2 + ds1``, with ``ds2`` from 0 to 6 and ``ds1`` from 0 to 3 for a DS3 line, and ``ds2`` (the E2) from 0 to 3 and ``ds1`` (the E1) from 0 to 3 for an E3 line. Tributary numbers 16 to 27 of an E3 line are never used.

``ds1_valid``, ``ds1_trib`` and ``ds1_data`` come from flops. A byte transfers at a rising edge of ``clk`` at which ``ds1_valid`` and ``ds1_ready`` are both 1. While ``ds1_valid`` is 1 and ``ds1_ready`` is 0, the three outputs hold. ``ds1_valid`` may rise whether or not ``ds1_ready`` is 1.

A tributary's bytes are consecutive pieces of its DS1 (or E1) bit stream, in order, with nothing missing and nothing repeated, from the first whole byte after its DS2 (or E2) reached the in-frame state. Bit 7 of the byte is the earliest bit. The DS1 is not framed by this block, so its byte boundaries are arbitrary. The bytes of different tributaries interleave in an order that depends on the line phases, and you must not rely on it.

A tributary's stream restarts (at a new, arbitrary byte boundary) after its DS2 leaves and re-enters frame, after its line leaves and re-enters frame, after a write to its ``LINE_CFG``, and after ``rst_n``. A restart may lose the bits around it, and bytes already queued before the restart are still delivered.

Each tributary has a queue of six bytes in the block, and all tributaries share an output FIFO of 16 bytes. When ``ds1_ready`` stays low, the queues fill. A byte that finds its tributary's queue full is dropped and counts in ``DS1_OVERFLOW``, and the tributary's stream then has a gap at that byte. When ``ds1_ready`` returns, the queued bytes drain in order, so after an overflow a tributary's bytes are in order with exactly the dropped bytes missing. Queued bytes leave whether or not their tributary is updated again, and always ahead of its new bytes. The output takes one byte a cycle, which the queued bytes share with the new ones, about 0.81 a cycle with twelve DS3 lines at the nominal rate. With every queue full (2,016 bytes) the output alone therefore needs about 2,016 / 0.19 = 10,600 cycles to empty the queues. The bytes queued when ``ds1_ready`` returns leave sooner, because new bytes wait behind them, and every one of them transfers within 11,000 cycles of ``ds1_ready`` returning, also on a tributary that gets no more updates.

DS1 output latency
~~~~~~~~~~~~~~~~~~

The block passes each DS2's payload on in groups of 32 slots, eight from each of its four DS1s. The slots are the DS2's information bits, its stuff opportunities included. An M12 DS2 enters frame at the M-bit of subframe 1, so its groups start with each subframe, nine to a subframe. An E2's groups start with the first tributary bit of the frame in which it entered frame. An E2 frame holds 824 slots, so the group boundaries move by 8 slots from one frame to the next. A tributary byte belongs to the group that holds its last bit, and a group gives at most one byte to each DS1.

The DS3 engine passes a DS2's bits on from an accumulator that holds at most 16 bits. A group's last slot has therefore left the engine once the line has brought 16 more bits of the same DS2. The line byte that brings the 16th of them is the group's release byte, and you can find it from the line data alone. The latency of a group runs from the rising edge of ``clk`` at which the pin register takes its release byte to the edge at which the last of its bytes transfers.

.. list-table::
   :header-rows: 1

   * - ``ds1_ready``
     - Latest transfer after the release byte
   * - high throughout
     - 362 cycles
   * - low at some edges, with the byte sent straight to the output FIFO
     - 362 cycles, plus one for each edge at which ``ds1_ready`` is low

A stalled edge holds the output register, and every byte behind it waits that one cycle, for as long as the output FIFO has room. While the tributary queues are empty the FIFO gains at most one byte a cycle and keeps room for the three bytes that updates in flight may push. No byte therefore goes to a queue before ``ds1_ready`` has been low at 12 edges since ``ds1_valid`` was last low. A byte that does go to its tributary's queue leaves in the drain described above, which the table does not bound.

The 362 cycles are the worst case of a burst. When the 84 DS2s of twelve DS3 lines share one M12 phase, they finish groups within 84 cycles, because the DS2 engine takes at most one DS2 byte a cycle. The buffer stage can serve a group after the other 83, at four cycles a group. This assumes that no DS2 finishes a second group while its first still waits, which holds while the lines share the line bus evenly. A group read waits only for a hunting DS2's read of the same RAM, and the queue of four groups covers such waits. With ``ds1_ready`` high the FIFO gains at most one byte a cycle and gives one a cycle, so no byte waits there. Each stage in the unit tables of the Nankeen-M13 plan (Unit details) takes one cycle, and the buffer stage adds two registers that those tables leave out: the group ring's pending count, which the commit event updates, and the candidate that each line offers to stage P:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Stages
     - Cycles
   * - release byte at the pins
     - DS2 byte in the item register
     - select, context, check, accumulate
     - 4
   * - item register
     - commit event sent
     - S0 to S4
     - 5
   * - commit event
     - group in the queue of four
     - S5, pending count, line candidate, P, Q, R granted at once, G1 to G3
     - 9
   * - group in the queue
     - its first update
     - four updates for each of 83 groups
     - 332
   * - first update
     - last byte pushed into the FIFO
     - four updates, U1 to U6
     - 10
   * - FIFO
     - transfer
     - output register
     - 2
   * - release byte at the pins
     - transfer
     -
     - 362

Frame formats
-------------

Line modes are set per line in ``LINE_CFG.MODE``.

DS3 M23 and C-bit parity
~~~~~~~~~~~~~~~~~~~~~~~~

The DS3 formats are those of ANSI T1.107, Digital Hierarchy - Formats Specifications, in its clauses on the DS3 M-frame (M23 application) and the C-bit parity application. The M-frame has 4,760 bits in seven subframes of 680 bits. A subframe has eight blocks of 85 bits, each an overhead bit followed by 84 information bits. The information bits carry the seven DS2s bit by bit in turn, DS2 0 first after each overhead bit.

.. list-table:: Overhead bit of each block
   :header-rows: 1

   * - Subframe
     - Block 1
     - Block 2
     - Block 3
     - Block 4
     - Block 5
     - Block 6
     - Block 7
     - Block 8
   * - 1
     - X
     - F = 1
     - C
     - F = 0
     - C
     - F = 0
     - C
     - F = 1
   * - 2
     - X
     - F
     - C
     - F
     - C
     - F
     - C
     - F
   * - 3, 4
     - P
     - F
     - C
     - F
     - C
     - F
     - C
     - F
   * - 5, 6, 7
     - M = 0, 1, 0
     - F
     - C
     - F
     - C
     - F
     - C
     - F

The F-bits are 1, 0, 0, 1 in every subframe. Both P-bits equal the XOR of the 4,704 information bits of the previous M-frame.

The X-bits (the overhead bits of block 1 in subframes 1 and 2) carry the far end's remote defect indication, ``RDI`` in ``LINE_STATUS``, in both DS3 modes. An M-frame is judged only when the line receives both of its X-bits in frame:

* both X-bits 0: ``RDI`` sets;
* both X-bits 1: ``RDI`` clears;
* X-bits that differ leave ``RDI`` as it was.

A line enters frame at the last F-bit of an M-frame (its 4,676th bit), after both of its X-bits, so a line that is in frame at the second X-bit was in frame at the first. A loss of frame or a write to ``LINE_CFG`` between the two X-bits leaves the line out of frame at the second, so that M-frame is not judged. ``RDI`` reads 0 while the line is out of frame (Alarms).

In M23 mode, the three C-bits of subframe ``i`` (``i`` from 1 to 7) carry the stuffing decision for DS2 ``i - 1``: the majority of the three (two or three ones) means that the DS2's stuff bit in that subframe is a stuff bit and is removed. The stuff bit of DS2 ``i - 1`` is its information bit in block 8 of subframe ``i``, which is the ``i``-th information bit after that block's F-bit.

In C-bit parity mode, every DS2 stuff bit is a stuff bit and is removed, whatever the C-bits say. The three C-bits of subframe 3 (CP-bits) carry the same parity as the P-bits. Each M-frame in which the majority of them differs from the XOR of the previous M-frame's information bits, as computed by the block, counts one ``CP_ERRORS``, so an error in a P-bit alone counts no ``CP_ERRORS``. The three C-bits of subframe 4 are the FEBE bits, and each M-frame in which they are not all 1 counts one ``FEBE``. The other C-bits are not checked.

In both DS3 modes, each M-frame in which either P-bit differs from the parity of the previous M-frame counts one ``P_ERRORS``. The first M-frame after the line enters frame is not checked for P or CP errors.

M12 (DS2)
~~~~~~~~~

The DS2 format is the M12 format of ANSI T1.107, in its clause on the DS2 format. The M12 frame has 1,176 bits in four subframes of 294 bits. A subframe has six blocks of 49 bits, each an overhead bit followed by 48 information bits, which carry the four DS1s bit by bit in turn, DS1 0 first.

.. list-table:: Overhead bit of each block
   :header-rows: 1

   * - Subframe
     - Block 1
     - Block 2
     - Block 3
     - Block 4
     - Block 5
     - Block 6
   * - 1 to 4
     - M = 0, 1, 1, X
     - C
     - F = 0
     - C
     - C
     - F = 1

The C-bits of subframe ``i`` carry the stuffing decision for DS1 ``i - 1`` by majority. Its stuff bit is its information bit in block 6 of subframe ``i``, the ``i``-th information bit after that block's F-bit. DS1 1 and DS1 3 are carried inverted, and the block inverts them back. X is not checked.

G.751 E3
~~~~~~~~

The E3 format is that of ITU-T G.751, Digital multiplex equipments operating at the third order bit rate of 34 368 kbit/s and the fourth order bit rate of 139 264 kbit/s and using positive justification, in its clause on the 34 368 kbit/s frame structure. The frame has 1,536 bits in four sets of 384. The tributary bits carry the four E2s bit by bit in turn, E2 0 first.

.. list-table::
   :header-rows: 1

   * - Set
     - Bits
     - Contents
   * - I
     - 1 to 10
     - frame alignment signal 1111010000
   * - I
     - 11
     - alarm bit, the far end's remote defect indication (``RDI``)
   * - I
     - 12
     - national bit, not checked
   * - I
     - 13 to 384
     - tributary bits
   * - II, III
     - 1 to 4
     - first and second justification control bits, one for each E2
   * - II, III
     - 5 to 384
     - tributary bits
   * - IV
     - 1 to 4
     - third justification control bits
   * - IV
     - 5 to 8
     - justification opportunity bits, one for each E2
   * - IV
     - 9 to 384
     - tributary bits

``RDI`` follows the alarm bit of each frame that the line receives in frame: 1 sets it and 0 clears it. An alarm bit counts when the line byte that carries it is checked in frame. In the frame whose alignment signal brings the line into frame, that holds only where the signal ends with the last bit of a line byte, so that the alarm bit opens the line's next byte, and that next byte does not reach the pins at the clock edge right after the byte that ends the signal, because the framer drops such a byte, for the tributaries as for ``RDI``. The national bit is not checked.

The majority of an E2's three control bits decides whether its opportunity bit is a stuff bit and is removed. Note that the third control bits and the opportunity bits can share one line byte, so the decision must use the control bits of that same byte.

G.742 E2
~~~~~~~~

The E2 format is that of ITU-T G.742, Second order digital equipment operating at 8448 kbit/s and using positive justification, in its clause on the frame structure. The frame has 848 bits in four sets of 212, laid out as the E3 frame: set I has the alignment signal 1111010000, two service bits and 200 tributary bits; sets II and III have four control bits and 208 tributary bits; set IV has four control bits, four opportunity bits and 204 tributary bits. The tributary bits carry the four E1s bit by bit in turn.

Frame alignment
---------------

Each line and each DS2 (or E2) is either out of frame or in frame. A line leaves the out-of-frame state only through the hunt, and enters it after a reset, after a write to its ``LINE_CFG`` and when the loss rule below is met. The DS2s of a line are out of frame while their line is out of frame.

.. list-table::
   :header-rows: 1

   * - Signal
     - In frame when
     - Out of frame when
   * - DS3
     - the hunt has found the F-bit pattern and the M-bits 0, 1, 0 of one M-frame, and the next M-frame has all its F-bits and M-bits right
     - 3 of the last 8 F-bits are in error, or the M-bits of 3 consecutive M-frames hold an error
   * - E3
     - the alignment signal is found in 3 consecutive frames
     - the alignment signal is in error in 4 consecutive frames
   * - DS2
     - the hunt has found the alternating F-bits and the M-bits 0, 1, 1, and the next M12 frame has all its F-bits and M-bits right
     - 2 of any 4 consecutive F-bits are in error
   * - E2
     - the alignment signal is found in 3 consecutive frames
     - the alignment signal is in error in 4 consecutive frames

The hunt assumes X1 = X2 and P1 = P2, as T1.107 sends them. A line whose X-bits or P-bits differ in two consecutive M-frames while it hunts can enter frame some subframes off its true alignment, and then loses frame by the M-bit rule.

Reframe time
~~~~~~~~~~~~

A line starts to hunt at every write to its ``LINE_CFG`` that leaves it enabled (after a reset every line waits for one) and when it loses frame. A DS2 (or E2) starts to hunt when its line enters frame and when it loses frame itself. The reframe time is counted from that start in the signal's own bits: line bits for a DS3 or E3 line, and for a DS2 or E2 the bits that it receives after DS3 (or E3) stuff removal.

The earliest time follows from the in-frame rules above, and holds for any hunt that keeps them. With ``P`` the DS3 hunt pass (``DS3_HUNT``, at least 2) and ``H`` the DS2 hunt pass (``DS2_HUNT``, at least 1):

* A DS3 line needs the M-bits 0, 1, 0 of one M-frame after the start, which takes at least 2,040 bits from the M-bit of subframe 5 to the end of that M-frame, or the pass of ``P`` subframes (680 ``P`` bits) if that is longer. The next M-frame is then checked up to its last F-bit, which is its 4,676th bit.
* An E3 line needs three alignment signals in consecutive frames. After a write to ``LINE_CFG`` the first of them must lie wholly after the start, so the third ends no sooner than 10 + 2 x 1,536 bits after it. After a loss of frame the hunt keeps the line's last nine bits, so the first need only end after the start (1 + 2 x 1,536 bits).
* A DS2 needs a pass of ``H`` M12 frames (1,176 ``H`` bits), in which the M-bits 0, 1, 1 of one frame are found, and then the next M12 frame up to its last F-bit, which is its 1,128th bit.
* An E2 needs three alignment signals, so the third ends no sooner than 10 + 2 x 848 bits after the start.

The latest time applies to a clean signal, that is, one with random payload and without framing bit errors, slips or AIS from the start of the hunt on. It follows from the hunts as the Nankeen-M13 plan gives them (Unit details). Random payload can keep a false candidate or phase alive by chance and so hold up a hunt, so each latest time leaves out a small chance, given in the table, that a hunt on a clean signal takes longer. A hunt that a disturbance reaches after it has started keeps what it stored from the disturbed bits and can take longer (under AIS, for example, a DS3 hunt sees every position unchanged), so the latest time holds only for a hunt that starts after the last disturbed bit. Each latest time includes 7 bits for the rest of the byte in which the decision falls.

.. list-table:: Reframe time from the start of the hunt
   :header-rows: 1

   * - Signal
     - Thresholds
     - Earliest (bits)
     - Latest, clean signal (bits)
     - Chance per hunt of a later entry
   * - DS3
     - ``DS3_HUNT`` = 12 (default)
     - 12,836 (2.7 M-frames)
     - 27,037 (5.7 M-frames)
     - 9.3e-7
   * - DS3
     - ``DS3_HUNT`` = 2
     - 6,716 (1.4 M-frames)
     - 35,877 (7.5 M-frames)
     - 9.4e-7
   * - E3
     - any
     - 3,082 (2.0 frames), 3,073 after a loss of frame
     - 15,376 (10.0 frames)
     - 5.2e-10
   * - DS2
     - ``DS2_HUNT`` = 2 (default)
     - 3,480 (3.0 M12 frames)
     - 12,943 (11.0 M12 frames)
     - 9.9e-7
   * - DS2
     - ``DS2_HUNT`` = 1
     - 2,304 (2.0 M12 frames)
     - 20,881 (17.8 M12 frames)
     - 9.9e-7
   * - E2
     - any
     - 1,706 (2.0 frames)
     - 10,192 (12.0 frames)
     - 9.9e-8

The table gives no latest time for other thresholds.

Each latest time is that of the worst start phase without chance survivors, plus what chance survivors can add:

* DS3. With ``P`` the DS3 hunt pass, the hunt compares ``P`` + 1 passes of 680 bits, verifies the first surviving position of value 1 when its slot comes round in the next pass, and then needs the M-bits 0, 1, 0 and the whole next M-frame. In the worst start phase the first F-bit of value 1 is the 510th position of the pass, so its slot comes round 680 (``P`` + 1) + 509 bits after the start. With the M-bits as late as they can come, the line enters frame 11,561 bits after that. That is 20,910 bits at ``DS3_HUNT`` = 12 and 14,110 at 2. A payload position survives the passes with value 1 by chance 2^-(``P`` + 1), and one that lies ahead of the true F-bit is verified first. It fails at its second F-bit or later and costs three passes in most cases, because the line then waits for the rest of that pass, compares once more and waits for the next candidate's slot. Each retry halves the false candidates. Counting them round by round from the 509 positions ahead of the F-bit, false candidates add more than 9 passes (6,120 bits) at ``DS3_HUNT`` = 12 by chance 9.3e-7, and more than 32 passes (21,760 bits) at 2 by chance 9.4e-7.
* E3. A write to ``LINE_CFG`` clears the line's bit history, so the hunt cannot use an alignment signal that lies across its start. A hunt that starts one bit into the signal finds no survivor in the first 128 bytes in two frames and none in the other 64 bytes in the next two, waits a frame after each, and then takes three frames on the first 128 bytes, so the third signal ends 12,297 bits after the start. A random position shows the signal in two frames by chance 2^-20, and each such survivor costs at most one frame, whatever the spacing of the line's bytes. After its miss the hunt compares the rest of the part in the same frame, from the byte that follows the miss, or waits out one frame without comparing when the miss was in the part's last byte. Three survivors among the 1,536 positions have a chance of at most C(1536, 3) x 2^-60 = 5.2e-10, so two frames are added.
* DS2. With only the true phase alive, the hunt locks at the end of its ``DS2_HUNT``-th frame after the first window, and the M-bit search and the frame after it end at most 3,528 bits after the lock. In the worst start phase that is 6,076 bits at ``DS2_HUNT`` = 2 and 4,900 at 1. Each of the other 146 phases survives a window by chance 1/2, and while two or more survive at a frame end the hunt checks another frame. In the wrong phase order the true phase dies in the first window, and exactly one false phase survives to the frame end by chance 0.32 at ``DS2_HUNT`` = 1 and 0.0022 at 2. The M-bit search then checks the F-bits of the false phase, each of which matches by chance 1/2, so the first that differs comes ``g`` windows after the lock by chance 2^-``g`` and the hunt starts again within ``g`` + 2 windows of the end of the window in which it locked. A search that gives up after eight M-bits, fails at an M-bit or enters frame on the false phase ends before that F-bit and is counted as a restart at it. Each time is rounded up to whole windows. The chance of each outcome follows from the count of surviving phases window by window, with the first hunt in the wrong order and each later one in either order by chance 1/2. At ``DS2_HUNT`` = 1 about one hunt in six locks on a false phase, which makes its latest time the longer of the two. The hunt then takes longer than 88 windows and 7 bits (12,943 bits) at ``DS2_HUNT`` = 2 by chance 9.9e-7, and longer than 142 windows and 7 bits (20,881 bits) at 1 by chance 9.9e-7.
* E2. A search that starts just after the alignment signal reaches the true one within 857 positions, and the third signal then ends 2,553 bits after the start. A random position matches by chance 2^-10, and each false match costs the frame in which it is checked. Ten false matches among the 929 positions searched have a chance of at most C(929, 10) x 2^-100 = 9.9e-8, so nine frames are added.

A Monte Carlo of the same hunts on clean signals confirms these figures (Reference model, Reframe times).

An M-bit error also holds a DS2 out of frame. After an error in the M-bit of subframe 3, the next M12 frame is the first whose M-bits can be found, and the frame after it is the first that can be checked whole, so the DS2 cannot enter frame within 2,891 bits of the error. A DS2 that has an M-bit in error in every second frame therefore stays out of frame.

Each F-bit error of an in-frame DS3 line (each bit of the alignment signal in error for E3) counts one ``F_ERRORS`` of that line. Each F-bit error of an in-frame DS2 (each alignment-signal bit in error for E2) counts one ``DS2_F_ERRORS`` of its line.

Alarms
------

.. list-table::
   :header-rows: 1

   * - Alarm
     - Declared
     - Cleared
   * - OOF (line)
     - on entering the out-of-frame state
     - on entering the in-frame state
   * - LOF (line)
     - when OOF has lasted ``LOF_SET`` whole frame periods
     - when the line has been in frame for ``LOF_SET`` whole frame periods
   * - AIS (line)
     - at the end of a frame period with fewer than 3 zero bits
     - at the end of a frame period with 3 or more zero bits
   * - OOF (DS2)
     - while the DS2 or its line is out of frame
     - on the DS2 entering frame
   * - RDI (line)
     - DS3: at an M-frame whose two X-bits, both received in frame, are 0. E3: at a frame whose alarm bit, received in frame (G.751 E3), is 1
     - DS3: at an M-frame whose two X-bits, both received in frame, are 1. E3: at a frame whose alarm bit, received in frame, is 0. Always: while the line is out of frame or disabled (it reads 0 then and is 0 in the cycle in which the line enters frame), at a write to the line's ``LINE_CFG``, and at reset
   * - AIS (DS2)
     - at the end of a DS2 frame period with fewer than 3 zero bits, while the DS2 is out of frame and its line in frame
     - at the end of a DS2 frame period with 3 or more zero bits, on the DS2 entering frame, or when the DS2 restarts: at a write to its line's ``LINE_CFG`` and when its line enters frame (a loss of frame of the line leaves it set)

A frame period is counted in line bytes of that line: 595 for DS3 and 192 for E3. A byte counts toward a frame period in the frame state that its line had before the byte. A DS2 frame period is counted in the DS2's own bytes after DS3 stuff removal: 147 for DS2 and 106 for E2. AIS of a line is judged whether it is in frame or not.

Register ring
-------------

The ring carries frames of exactly eight bytes, each marked at its first byte by ``ring_in_sof``. ``ring_in_valid`` is 1 on every byte of a frame, and the eight bytes of a frame arrive on eight consecutive ``ring_clk`` cycles. Bytes with ``ring_in_valid`` at 0 are ignored. A frame must start at least 16 cycles after the start of the one before.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - In
     - Out
   * - 0
     - hop count
     - hop count minus 1 (modulo 256)
   * - 1
     - command: 0x01 read, 0x02 write, anything else no access
     - command in bits 3:0, status in bits 7:4
   * - 2, 3
     - register address, high byte first
     - unchanged
   * - 4 to 7
     - write data, most significant byte first
     - read data for an executed read, else unchanged

The node forwards every frame 24 ``ring_clk`` cycles after it enters, byte for byte, with ``ring_out_valid`` and ``ring_out_sof`` as they came in. It changes only the bytes that the table names. A frame whose hop count enters as 0 is for this node. The node executes its command and writes the status into byte 1. All other frames leave with bits 7:4 of byte 1 as they came.

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x8
     - ``OK``
     - the access was executed
   * - 0x9
     - ``NOT_READY``
     - the core was in reset during the access, or a stopped core clock left it unanswered. The access may or may not have been executed. The read data bytes are unchanged.
   * - 0xA
     - ``BUSY``
     - the previous access was still in progress, so this one was not executed. The read data bytes are unchanged.
   * - 0xB
     - ``NO_REGISTER``
     - the address holds no register, nothing was written, and a read returns 0
   * - 0xC
     - ``NO_COMMAND``
     - the command byte named no access

A read of a counter clears it (see Registers). An access answered ``BUSY`` or ``NO_COMMAND`` is never executed, so such a read never clears a counter. An access answered ``NOT_READY`` may have been executed, so such a read may have cleared its counter. An access that a stopped core clock left unanswered stays requested and is executed when the clock runs again.

The node starts an access when the frame's byte 7 has arrived. After ``rst_n`` rises, the node still answers ``NOT_READY`` until it has seen that the core left reset, which takes up to 6 ``ring_clk`` cycles, so an access that starts within 6 cycles of the rise may get ``NOT_READY``. After ``ring_rst_n`` rises, the node takes ``ring_in_*`` from its third ``ring_clk`` edge on, and a frame whose first byte came earlier is dropped whole. With frames 16 or more cycles apart and ``clk`` at least twice ``ring_clk``, an access is always finished before byte 1 of its frame leaves, so ``BUSY`` does not occur. Frames closer together than 16 cycles may get ``BUSY``. If the access is still unanswered when byte 1 must leave, which only a stopped core clock causes, the status is ``NOT_READY``.

Registers
---------

Registers are 32 bits wide, at word addresses. Bits that the table does not name read 0 and ignore writes. Writes to read-only registers are ignored, with status ``OK``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - read
     - 0x4D133001
     - block identifier
   * - 0x0001
     - ``SCRATCH``
     - read, write
     - 0
     - 32 bits with no effect
   * - 0x0002
     - ``HUNT``
     - read, write
     - 0x0000102C
     - 3:0 ``DS3_HUNT`` subframes in the DS3 hunt pass (0 and 1 act as 2), 7:4 ``DS2_HUNT`` M12 frames in the DS2 hunt pass (0 acts as 1), 15:8 ``LOF_SET`` frame periods (0 acts as 1). A write takes effect at once, also in hunts and LOF counts already under way, which keep what they have counted.
   * - 0x0010 + n
     - ``LINE_CFG`` n (n from 0 to 11)
     - read, write
     - 0
     - 1:0 ``MODE`` (0 M23, 1 C-bit parity, 2 E3, 3 reserved, which acts as line disabled), 2 ``ENABLE``. Every write restarts the line's hunt and its DS2s and tributaries, even if the value is unchanged.
   * - 0x0020 + n
     - ``LINE_STATUS`` n
     - read
     - 0x7F1
     - 0 OOF, 1 LOF, 2 AIS, 3 RDI, 10:4 OOF of DS2 0 to 6, 17:11 AIS of DS2 0 to 6
   * - 0x0030 + n
     - ``F_ERRORS`` n
     - read, clears
     - 0
     - 15:0 count
   * - 0x0040 + n
     - ``P_ERRORS`` n
     - read, clears
     - 0
     - 15:0 count
   * - 0x0050 + n
     - ``CP_ERRORS`` n
     - read, clears
     - 0
     - 15:0 count
   * - 0x0060 + n
     - ``FEBE`` n
     - read, clears
     - 0
     - 15:0 count
   * - 0x0070 + n
     - ``DS2_F_ERRORS`` n
     - read, clears
     - 0
     - 15:0 count
   * - 0x0080
     - ``DROPPED``
     - read, clears
     - 0
     - 15:0 line bytes dropped for a channel of 12 to 15
   * - 0x0081
     - ``DS1_OVERFLOW``
     - read, clears
     - 0
     - 15:0 tributary bytes dropped at a full queue

``LINE_STATUS`` reads 0x7F1 for a DS3 line that is out of frame after reset, because its DS2 bits read 1 for OOF while the line is out of frame. For an E3 line, bits 10:8 and 17:15 read 0. A disabled line reads 0x7F1, or 0x0F1 with ``MODE`` 2, and a line with ``MODE`` 3 reads as a disabled DS3 line. ``RDI`` (bit 3) reads 0 whenever OOF (bit 0) reads 1.

``RDI`` takes its new value at the fifth rising edge of ``clk`` after the one at which the pin register takes the line byte that carries the deciding X-bit or alarm bit. That is two edges after the one at which OOF changes for a loss or entry of frame decided at the same byte.

Counters stop at 0xFFFF. A read returns the count of every event up to the cycle before the read is executed in the core and clears the counter in the same cycle. The events of that cycle are kept, so the counter then holds their number (up to 8 alignment-signal bits of one byte, else 1). No event is lost or counted twice.

A counter counts an event at the rising edge of ``clk`` given below, counted from the one at which the pin register takes the line byte that completes the event. Each bit of an E3 or E2 alignment signal in error is an event of its own, completed by the byte that carries it.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - Edge
   * - ``F_ERRORS``
     - a DS3 F-bit or an E3 alignment-signal bit in error
     - 5
   * - ``P_ERRORS``
     - an M-frame with a P-bit in error, at its second P-bit
     - 5
   * - ``CP_ERRORS``
     - an M-frame with a CP error, at its third CP-bit
     - 5
   * - ``FEBE``
     - an M-frame whose FEBE bits are not all 1, at its third FEBE bit
     - 5
   * - ``DROPPED``
     - a line byte for a channel of 12 to 15
     - 3
   * - ``DS2_F_ERRORS``
     - a DS2 F-bit or an E2 alignment-signal bit in error
     - 12 or later, and at the latest 11 after the line byte that brings the 16th later bit of that DS2, because the DS2's bits leave the DS3 engine in whole bytes and wait for the accumulator
   * - ``DS1_OVERFLOW``
     - a tributary byte that finds its queue full
     - 24 or later, counted from the line byte in which the last slot of the byte's group leaves the DS3 engine, and about 360 at most after the group's release byte (DS1 output latency), by the groups ahead of it

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - counter read and a counted event in one cycle
     - the event counts in the next read
   * - two ring accesses in flight
     - the second gets ``BUSY`` unless the first has finished, and is then not executed
   * - ring access and core reset
     - ``NOT_READY``; the access may or may not have been executed, and the first access that starts 6 ``ring_clk`` cycles or more after ``rst_n`` rises is executed normally
   * - ring access and ring reset
     - the frame is lost with the node's reset; a core access in flight finishes and its answer is discarded
   * - write to ``LINE_CFG`` and traffic on that line
     - bytes in the cycle of the write and after belong to the restarted line
   * - DS1 bytes of several tributaries ready together
     - any order between tributaries; each tributary's own order is kept
   * - the same tributary's queued bytes and a new byte
     - the queued bytes leave first
