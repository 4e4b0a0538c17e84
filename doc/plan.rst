Nankeen-M13 plan
================

``m13_rx`` is the receive framer and M13 demultiplexer for twelve DS3 or G.751 E3 lines. It is one flat sky130A block in sky130_fd_sc_hd with about 37,000 standard cells and six SRAM macros, and it closes at 80 MHz on the restricted cell list. This page is the specification of its structure, memories, clocking and floorplan. What you see at the ports and registers is given in the interface specification, and this page does not repeat it.

Data flow
---------

Bytes of the twelve lines arrive from the line-interface block at the notch of the L-shaped outline. The line input stage registers them at the pins and turns the channel number into a one-hot line select. The DS3 engine takes one line byte a cycle. It reads that line's context from flops, hunts or tracks the M-frame (or the G.751 frame), checks P-bit and C-bit parity, votes the C-bits, removes stuff bits and steers the information bits into the line's seven DS2 accumulators (four E2 accumulators for an E3 line).

For each line byte, the line passes at most one DS2 byte to the DS2 engine, so that engine takes at most one a cycle. It does the same work for the M12 frame (G.742 for E2) and writes the payload, eight slots at a time, into a ring of six 32-slot groups that each DS2 keeps in the DS2 hunt RAM. A finished group holds 8 slots of each of the four DS1s.

The buffer stage picks DS2s with finished groups round robin, reads one group at a time and turns it into four DS1 updates, one a cycle. Each update adds the DS1's 8 slots (7 where the group holds its stuffed slot) to a partial byte. Finished bytes go to a shared output FIFO, or to a six-byte queue for the tributary while the FIFO is full or the queue is not empty. The FIFO feeds the ``ds1_`` port at the left edge.

The alarm stage takes events from both engines and keeps OOF, LOF and AIS for every line and DS2 and the error counters. The ring node sits on the ``ring_clk`` domain, forwards ring frames and passes its own accesses to the configuration unit in the core by a request and acknowledge handshake.

Clocking and reset
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 80 MHz (12.5 ns)
     - 20 MHz (50 ns)
     - every unit except the ring node
   * - ``ring_clk``
     - 25 MHz (40 ns)
     - 20 MHz (50 ns)
     - ring node

The two clocks are asynchronous. The ring node relies on ``clk`` running at least twice as fast as ``ring_clk`` to finish an access within a frame. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1 and the tester runs both clocks at 20 MHz. Capture cycles use the functional clocks at no more than their functional rate, so the ``func`` constraints cover them.

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``). A two-flop synchronizer in the domain times both the assertion and the release, so every flop enters and leaves reset at a clock edge and no port sees a transfer torn by a reset. Both clocks must run during reset. With ``test_mode`` at 1 the synchronizers are bypassed and the tester drives the resets directly.

A reset of one domain alone leaves the other working. ``rst_n`` clears the framers, accumulators, queues, alarms, counters and configuration, and the ring node keeps forwarding frames. ``ring_rst_n`` clears only the ring node, and the core keeps framing with its configuration. The exact behavior at the ports is given in the interface specification, Clocks and resets.

The handshake between the domains survives either reset:

* The request fields (address, data and command) and the answer are held in flops without reset, loaded only while the handshake is idle.
* A side takes a request only after it has seen the request low since its own reset ended, and a new request is raised only while the acknowledge is low.
* A core reset indication flop is set by ``rst_n`` and cleared only after the core has seen the request low. The ring node samples it with the acknowledge. While it shows the core in reset, the node answers ``NOT_READY`` and drops its request. Without it, a core reset of two cycles while the request is high would leave the core ignoring the request and the ring node waiting for an acknowledge.

SRAM contents are never reset. A valid flag for each key of the DS2 context RAM (84) and of the DS1 context RAM (336) is held in flops and cleared by ``rst_n``. A key whose flag is clear reads as its reset value, and its first write sets the flag. A sweep of the RAMs after reset was not chosen, because the line bus cannot be stalled while it runs. The hunt RAMs rely on a first pass that writes each of a key's words before it reads any, counted in the key's context, so no hunt reads a word left from before a reset, a loss of frame or a mode write.

Pipeline
--------

The stages are the pin register, the DS3 context update, the overhead and hunt stage, the accumulator update, the DS2 engine and the buffer stage (each several stages deep), and an output register at the pins. The line bus has no ready, so every stage must take one item a cycle with no bubble, including a line whose bytes come back to back.

DS3 context loop
~~~~~~~~~~~~~~~~

A line's context is read, updated and written in one cycle, because the next byte may belong to the same line. Only what the next byte needs is in that loop:

* the 12:1 context read mux, selected by the one-hot select registered at the pins
* the position advance, with the position kept as subframe (0 to 6), block (0 to 7) and bit in block (0 to 84) for DS3, and as set and bit for E3, so that the 4,760-bit wrap needs no wide compare
* the frame-table decode that finds the overhead bits of this byte (at most one for DS3, an 8-bit mask for E3, whose 12-bit set I header spans two bytes)
* the C-bit vote count and the mod-7 steering index

Payload extraction, parity accumulation, alarm events and hunt RAM addresses are computed one stage later from a registered copy of the old context. Without four-input gates, wide decodes are two levels of three-input gates.

Accumulator rule
~~~~~~~~~~~~~~~~

The 84 DS2 accumulators hold up to 16 bits each and form a second one-cycle loop for each line. For each line byte, the line sends at most one DS2 byte, taken from its fullest accumulator that holds 8 bits or more and has not sent a byte in the last three cycles. A DS3 byte carries 7.9 payload bits on average (8 x 4,704 / 4,760), so one send a byte keeps up. The architecture (Pipeline and the one-cycle loops) reports a simulation of this rule in which no accumulator held more than 15 bits.

DS2 read-modify-write
~~~~~~~~~~~~~~~~~~~~~

The accumulator rule means that one DS2 reaches the DS2 engine at most once in any four cycles. The DS2 engine issues the write of a DS2 context word no later than three cycles after its read, so the next read of that DS2 always sees the written word. It needs no forwarding and no one-cycle loop.

Queues and output FIFO
~~~~~~~~~~~~~~~~~~~~~~

The four updates of a group go to four different DS1s, and two updates of one DS1 are at least four cycles apart. The DS1 context word therefore has the same write-within-three-cycles rule and no forwarding. Queues drain only on updates. Every DS1 update moves up to two queued bytes of its DS1 to the output FIFO while the FIFO has room, so the queue pointers live only in the context word and the word gets one read-modify-write an update. The output FIFO holds 16 bytes with their tributary numbers (17 bits an entry) in flops.

A queue left full by a ``ds1_ready`` stall loses one byte net an update (two out, at most one in). A DS1 is updated every 414 cycles on average at twelve nominal DS3 lines (336 / 0.812) and every 347 cycles at one line byte a cycle, so a full queue empties in six updates, about 2,100 cycles at one line byte a cycle and 2,500 at the nominal rate.

Memories
--------

Every macro is used as one write port (port 0) and one read port (port 1). Read data leave the macro after the falling edge and go to a capture flop with no logic before it.

.. list-table::
   :header-rows: 1

   * - RAM
     - Macro
     - Keys
     - Contents of a key
     - Accesses a cycle
     - Read-modify-write window
   * - DS3 hunt
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 12 lines
     - 85 half-word slots, a value bit and a failed bit for each position of the 680-bit M-subframe, at half-word 85 x line + slot (510 words)
     - one word read, one half-word write with the byte mask
     - write two or more cycles after the read, and no forwarding, because a slot returns only after 85 bytes of its line
   * - DS2 hunt
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 84 DS2 (48 E2)
     - 6 words, one bit for each of the 147 F-bit phases while hunting, a ring of six payload groups in frame
     - one read and one write while hunting, one masked byte write by the DS2 engine and one group read by the buffer stage in frame
     - hunt write within three cycles of its read and no forwarding, with group reads only of finished groups
   * - DS2 context
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 84
     - one word: position, state, C-bit vote, stuff flag, partial payload byte, group byte index
     - one read, one write
     - write within three cycles of its read, no forwarding
   * - DS1 context
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 336
     - one word: partial byte and its bit count, queue head and length, overflow
     - one read, one write an update
     - write within three cycles of its read, no forwarding
   * - DS1 bit buffers
     - two sky130_sram_1kbyte_1rw1r_8x1024_8
     - 336
     - six queue slots, slot k in RAM k mod 2 at address 3 x DS1 + k / 2
     - each RAM one write and one read
     - write one cycle after the reads of its update

A 43-word base for each line of the DS3 hunt RAM would need 516 words, so the lines are packed by half-word.

The macro's read data are undefined when port 1 reads the word that port 0 writes in the same cycle, and the testbench's SRAM model stops on it. The units avoid it as follows:

* In the DS3 hunt RAM two slots share a word, and the last slot of an even-numbered line shares its word with the first slot of the next line. The DS3 engine writes a slot at least two cycles after reading it, so a line's own later reads fall in other words. When a read would still meet the write of its word (the shared word at a line boundary), the read and that byte's hunt update are dropped, which at worst lengthens that line's hunt. A write is never dropped, so every first pass completes.
* In the bit buffers a full queue (head h, length 6) reads slot h and writes its new byte to slot h in the same update. Every bit-buffer write is therefore issued one cycle after the reads of its update. The next cycle's reads belong to another DS1 and use other addresses.
* The context RAMs are read and written only at the key of one DS2 or DS1, and a key returns no sooner than four cycles later.

Hunt reads of the DS2 hunt RAM take its read port first, and the buffer stage reads a group in any other cycle. A hunting DS2 uses at most one read a byte and an in-frame DS2 needs one group read for every four of its bytes, so the read port always has room. A hunting byte whose update does not fit one access may skip it, which only lengthens the hunt. Finished groups wait in the rings, at most two for each DS2, so a burst of 84 groups (every DS2 in one M12 phase) waits in the RAM and not in flops. The ring pointers, pending counts and stuffed-slot tags take 84 x 9 bits of flops. One tag for each DS2 suffices because pending groups span at most 192 payload slots and stuff opportunities are 288 slots apart.

Throughput
----------

Twelve DS3 lines carry 12 x 44.736 Mb/s = 536.8 Mb/s. At 80 MHz one byte a cycle is 640 Mb/s, so the line input and the DS3 engine see 0.839 bytes a cycle. The later loads follow from the frame arithmetic: the M-frame carries 4,704 information bits in 4,760, the M12 frame 1,152 in 1,176, and a DS1 update carries 8 slots.

.. list-table::
   :header-rows: 1

   * - Stage
     - Item
     - Twelve DS3 lines
     - One line byte a cycle
     - Derivation
   * - Line input and DS3 engine
     - line byte
     - 0.839
     - 1.000
     - 536.8 / 640
   * - DS2 engine
     - DS2 byte
     - 0.829
     - 0.988
     - x 4,704 / 4,760
   * - Buffer stage
     - DS1 update
     - 0.812
     - 0.968
     - x 1,152 / 1,176
   * - DS1 output
     - DS1 byte
     - 0.811
     - at most 0.968
     - 336 x 1.544 Mb/s / 640 Mb/s, less than the updates by the removed stuff bits

The DS3 engine is thus at most 84% busy at the nominal rate. At one line byte every cycle it is fully busy, and the later stages stay below one item a cycle. E3 lines load the engines less (12 x 34.368 Mb/s is 0.644 bytes a cycle). The averages hold over a round of 84 DS2 bytes, and bursts wait in the DS2 rings. The workload run must carry at least 536.8 Mb/s of line data without loss.

Timing budgets
--------------

Cell figures are the library's own values at ss_100C_1v60.

DS3 loop budget
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Clock period
     - 12.5
   * - Setup uncertainty
     - -0.375
   * - sdfrtp_1 clock to output
     - -0.75
   * - sdfrtp_1 setup
     - -0.71
   * - Remaining before derate
     - 10.665
   * - Logic and wire after the 5% late derate (10.665 / 1.05)
     - 10.16
   * - Planned: read mux with its select fanout
     - 1.9
   * - Planned: decode and advance
     - 5.0
   * - Planned: write-back
     - 0.7
   * - Margin
     - 2.56

About 10.2 ns is left for logic and wire, and the plan leaves about 2.5 ns of it unused.

SRAM read budget
~~~~~~~~~~~~~~~~

Every SRAM read goes from an address flop to a capture flop with no logic between the macro pin and that flop. The macro drives its read data after the falling edge, so the path has half a cycle. These figures rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Half period
     - 6.25
   * - Setup uncertainty
     - -0.375
   * - Read data after the falling edge, 0.529 ns with the 10% late derate on the typical view
     - -0.58
   * - sdfrtp_1 setup
     - -0.71
   * - Left for the wire to the capture flop
     - 4.58

The read-data pins allow at most 27.6 fF. At the flow's met1 wire capacitance of 0.172 fF/um, less 1.6 fF for the flop's input, that is about 150 um, so each capture flop must be placed within about 150 um of its pin. The address and mask pins carry a 0.04 ns slew limit that no cell meets at ss. The flow therefore reads run-time copies of the SRAM views without that limit, and the constraints set a slew limit that can be met.

Outline
~~~~~~~

The starting utilization of 45% is counted as the flow and sign-off count it. That is standard cells (with taps) plus macros over the core area of the L, at the start of placement. The six macros take 1,450,875 um2 (three 683.1 x 416.54 um, one 479.78 x 397.5 um, two 455.3 x 446.46 um), so the core area of the L is (cell area + 1,450,875 um2) / 0.45. At the estimate of 0.43 mm2 of standard cells this is 4.18 mm2. The L is a 1.5:1 bounding box with its top-right quarter notched, so its area is 0.75 x 1.5 H x H for a height H. A height of 1,928 um gives 4.18 mm2, so the bounding box is about 2,890 x 1,930 um and the notch about 1,445 x 965 um. The macros take about a third of the core. Counting standard cells alone over the area that the macros leave would give an L of about 2.4 mm2 with arms about 730 um high, too small to hold the macros with channels on every side. The die-area goal is fixed at RTL freeze from the synthesized area.

Every macro has pins on all four edges, so each side that faces logic gets a channel of at least 60 um, and a side with pin escape only gets at least 20 um. The DS1 column stacks 417 + 446 + 446 um of macros in 1,930 um of height, and the bottom arm holds three 683 um wide macros and the 100 to 150 um DS1 pin channel in 2,890 um of width, so every channel can get its 60 um with room to spare.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Zone
     - Place
     - Contents
   * - DS3
     - bottom arm under the notch
     - DS3 hunt RAM low with its read port (top edge) facing up, and the line input stage and DS3 engine between it and the notch's bottom edge, around the inner corner
   * - DS2
     - middle, left of the inner corner
     - DS2 hunt RAM in the bottom arm, DS2 context RAM in the upper arm mirrored so that its read port faces down, DS2 engine between them
   * - DS1
     - a column along the left edge through both arms
     - DS1 context RAM and the two bit buffers stacked, buffer logic in the channels, output stage and ``ds1_`` pins in a 100 to 150 um channel along the left edge
   * - Ring and alarm
     - bottom edge, middle
     - ring node, reset synchronizers, alarm stage

.. list-table:: Pin sides
   :header-rows: 1

   * - Pins
     - Side
   * - ``li_`` (13)
     - both notch edges, near the inner corner
   * - ``ds1_`` (19)
     - left
   * - ``ring_in_``, ``ring_out_`` (20)
     - bottom
   * - ``scan_`` (17)
     - bottom
   * - clocks, resets and ``test_mode`` (5)
     - bottom

That is 74 signal pins. The notch holds no rows, wires or grid. Macro ports 0 are on the left and bottom edges and ports 1 on the right and top.

Signals route on met1 to met4. The power grid has met1 rails, met4 straps outside the macros and met5 straps over the whole L, tied to the macros' met4 supply pins. Met5 carries the grid and nothing else, and the block's supply pins are its met5 straps. Static IR drop is held to 3% of the supply on each rail (54 mV at 1.80 V). The analysis adds 5 mW to each SRAM on top of its Liberty power, which is an estimate and pessimistic, and the SRAM power comes from typical-only views, so the IR-drop figures are estimates.

Scan and clock gating
---------------------

Every flop is a scan flop, in eight chains. Chains 0 to 6 hold the ``clk`` flops and are balanced within one flop. Chain 7 holds the ``ring_clk`` flops, because the cell list has no lockup latch to join the domains. No chain ends on the first stage of a synchronizer. The scan ports stand in the RTL with their outputs tied low until scan insertion.

Clock gates (sky130_fd_sc_hd__sdlclkp, behind a wrapper) sit on the DS3 engine, the DS2 engine, the buffer stage and the alarm stage, and the DS3 line contexts have one gate for each line. The test enable of every gate is ``scan_en``, so every flop shifts.

Cell list
---------

The foundry's yield review approved a restricted list, and every stage must keep to it:

* no cell with four transistors in series between a node and a rail
* no latch except the integrated clock gate
* only the two shortest delay cells
* no clock buffer or inverter of drive 1

``scripts/cell_list.py`` derives the list at build time from the installed sky130_fd_sc_hd library, as removals only. It finds the series stacks from the cells' transistor netlists and ranks the delay cells by their delay at ss. On the installed library it keeps sky130_fd_sc_hd__dlymetal6s2s_1 and sky130_fd_sc_hd__clkdlybuf4s18_2. The one list goes to synthesis, tap and fill, placement, clock tree, repair, hold fixing and the final fill. ``scripts/check_cells.py`` fails on any instance in the routed netlist outside the approved list.

Size
----

The block is planned at about 37,000 cells after scan, an estimate, with ``UPD_BITS`` (the bits of a line taken in one context update) at 8. The cell count at the first synthesis, after scan, corrects the planned size if it is far off, and no cell is added or removed to reach it.

``UPD_BITS`` = 16 is not built, and elaboration stops with an error on it. At 16 every byte-wide engine path doubles and the engine loads halve, but one 16-bit DS2 item can need writes to two group words in one cycle, and the DS2 hunt RAM has one write port. That option would need a queue for the second write, with 32-bit accumulators, 16-bit DS2 items and a DS3 hunt update that skips the second of two half-words in different words.

Unit details
------------

Each subsection states what the plan fixes for one unit. The hunt algorithms and the layouts of the context words are added with the unit's RTL.

Line input stage
~~~~~~~~~~~~~~~~

The stage registers ``li_valid``, ``li_chan`` and ``li_data`` at the pins and decodes the channel into the one-hot line select of the DS3 loop. Channels 12 to 15 are dropped and counted, and bytes of a disabled line are dropped. During a core reset every byte is dropped.

DS3 engine
~~~~~~~~~~

The engine holds the 12 line contexts and the 84 accumulators in flops and uses the DS3 hunt RAM. The F-bits sit at the same places in every M-subframe, so a position that holds an F-bit never changes value, and a position stays a candidate while it has not changed. After a pass of 12 subframes (the default ``DS3_HUNT``) about 0.3 random positions survive beside the four true ones, which are 170 bits apart with the values 1, 0, 0, 1, and the verify state then checks the M-bits. The E3 hunt keeps a list of FAS matches in the same space. For G.751 lines the third control bits and the opportunity bits can share one byte, so the stuff decision adds the current byte's control bits to the votes stored in the context.

DS2 engine
~~~~~~~~~~

The engine takes one DS2 byte a cycle and uses the DS2 hunt RAM and the DS2 context RAM. The M12 F-bits alternate 0 and 1 at 147-bit spacing, so 147 bits hold a DS2 hunt when the two phase orders are tried in turn. An in-frame DS2's payload is written a byte at a time into the current group of its ring with the byte mask, and its partial byte waits in the context word. DS1 1 and DS1 3 are inverted back. An assertion in the RTL checks that one DS2's inputs are at least four cycles apart. For G.742 the stuff decision adds the current byte's control bits to the stored votes, as in the DS3 engine.

Buffer stage
~~~~~~~~~~~~

The stage picks a DS2 with a pending group round robin, reads the group and issues four DS1 updates, one a cycle. Each update makes one read-modify-write of the DS1 context word, one bit-buffer write (one cycle after the reads) and up to two bit-buffer reads, one from each RAM. A byte that finds its queue full is dropped and counted. The output FIFO and the ``ds1_`` output register are in flops.

Alarm stage
~~~~~~~~~~~

The stage keeps OOF, LOF and AIS for each line and each DS2 and the 16-bit error counters, from events of both engines. A counter read and an event in one cycle follow the order in the interface specification.

Ring node
~~~~~~~~~

The node runs on ``ring_clk``. It forwards every ring frame, executes the frames addressed to it through the request and acknowledge handshake, and writes the status. It answers ``NOT_READY`` while the core reset indication shows the core in reset.

Configuration
~~~~~~~~~~~~~

The unit holds the line modes, enables and hunt thresholds and serves counter reads in the core domain. A write to ``LINE_CFG`` restarts that line's hunt, its DS2s and its tributaries.
