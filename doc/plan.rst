Nankeen-M13 plan
================

``m13_rx`` is the receive framer and M13 demultiplexer for twelve DS3 or G.751 E3 lines. It is one flat sky130A block in sky130_fd_sc_hd with about 37,000 standard cells after scan and six SRAM macros, and it must close at 80 MHz on the restricted cell list. This page is the specification of its structure, memories, clocking and floorplan. What you see at the ports and registers is given in the interface specification, and this page does not repeat it.

Data flow
---------

Bytes of the twelve lines arrive from the line-interface block at the notch of the L-shaped outline. The line input stage registers them at the pins and then registers them again with a one-hot line select decoded from the channel number. The DS3 engine takes one line byte a cycle. It reads that line's context from flops, hunts or tracks the M-frame (or the G.751 frame), checks P-bit and C-bit parity, votes the C-bits, removes stuff bits and steers the information bits into the line's seven DS2 accumulators (four E2 accumulators for an E3 line).

For each line byte, the line passes at most one DS2 byte to the DS2 engine, so that engine takes at most one a cycle. It does the same work for the M12 frame (G.742 for E2) and writes the payload, eight slots at a time, into a ring of six 32-slot groups that each DS2 keeps in the DS2 hunt RAM. A finished group holds 8 slots of each of the four DS1s.

The buffer stage picks DS2s with finished groups round robin, reads one group at a time into a queue of four groups and turns each group into four DS1 updates, one a cycle. Each update adds the DS1's 8 slots (7 where the group holds its stuffed slot) to a partial byte. Finished bytes go to a shared output FIFO, or to a six-byte queue for the tributary while the FIFO is full or the queue is not empty. The FIFO feeds the ``ds1_`` port at the left edge.

The alarm stage takes events from both engines and keeps LOF and AIS for every line and the error counters. Line OOF is part of the DS3 engine's line context, and the OOF and AIS flags of every DS2 sit with the DS2 engine's key flags. The ring node sits on the ``ring_clk`` domain, forwards ring frames and passes its own accesses to the configuration unit in the core by a request and acknowledge handshake.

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

Each synchronizer output reaches its flops through a buffered tree that the placement stage builds, after global placement and before any repair. The core reset has about 5,100 reset and set pins and 60 other loads. Its tree splits the loads by recursive bisection into groups of at most 24 whose bounding box has a half-perimeter of at most 300 um, each behind a buf_8, and then groups those 16 to a buf_16, 4 to a buf_16 and 4 to a buf_16 again. Every load is therefore four tree buffers from the synchronizer, and the top level has one buffer for every 64 leaves (two on the root net at the present 260 leaves). The ring reset's 70 pins get buf_8 leaves under one buf_16. The synchronizer's two flops and its bypass multiplexer are moved to the root of their tree, and repair keeps off every level, because when it was allowed the upper levels it chained ten repeaters from the synchronizer and downsized the tree to 3.2 to 4.9 ns of insertion at ss (runs record Release 2.0).

One synchronizer and one tree for each domain give every flop of the domain the same release edge, as the RTL and the testbench assume, with one recovery and one removal check at each pin. A synchronizer in each unit or a pipelined release would let units leave reset in different cycles, which would need its own proof at every interface between units, for no gain at a recovery slack of several nanoseconds. The recovery and removal checks, met at both corners in both modes, prove that every flop of a domain leaves reset on the same edge. The tree's insertion delay and skew are reported at ss like those of the clock trees (Project checks, Reset trees). The skew comes mostly from the unequal spans of the upper levels, and it only moves the release within the cycle.

A reset also clears the output flops of the ``ds1_`` and ``ring_out_`` ports asynchronously, so those ports change at the tree's delay after a clock edge, not at the edge. Timing leaves the flops' clear arcs out by default, so the reset report times that assertion through the clear arcs to the output ports against their output delays.

In ``shift`` the resets pass the bypass of their synchronizers to the same trees, and the shift constraints give them an input delay of half a shift period from their own clock, so the bypass is timed for recovery and removal as well. The same constraints time the hold of each reset into its synchronizer's first stage from an input delay of 0, which the functional mode drops, so three held delay cells (dlymetal6s2s_1) stand in front of each first stage's D pin, six in all. The tester changes the resets only in shift cycles and holds them released through every capture cycle, so the capture cycles, which the ``func`` constraints time with ``test_mode`` at 0, need no timing of the bypass.

SRAM contents are never reset, and each RAM keeps stale words out in its own way:

* A valid flag for each key of the DS2 context RAM (84) is held in flops and cleared by ``rst_n`` and by a restart of the key's line. A key whose flag is clear reads as its start value, and its first write sets the flag.
* The buffer stage writes 0 to all 336 words of the DS1 context RAM in the 336 cycles after ``rst_n`` and takes no group until this sweep is done. No DS2 can reach frame in that time, so the sweep holds up no data and never stalls the line bus.
* The hunt RAMs rely on a first pass that writes each of a key's words before it reads any, counted in the key's context, so no hunt reads a word left from before a reset, a loss of frame or a mode write.
* A payload group is read only after all four of its bytes have been written.

Pipeline
--------

The stages are the pin register, the select register, the DS3 context update, the check stage with the hunt RAM pipeline beside it, the accumulator update, the DS2 engine and the buffer stage (each several stages deep), and an output register at the pins. Unit details gives the stages of each unit. The line bus has no ready, so every stage must take one item a cycle with no bubble, including a line whose bytes come back to back.

DS3 context loop
~~~~~~~~~~~~~~~~

A line's context is read, updated and written in one cycle, because the next byte may belong to the same line. Only what the next byte needs is in that loop:

* the 12:1 context read mux, selected by the one-hot select from the line input stage
* the position advance, with the position kept as subframe (0 to 6), block (0 to 7) and bit in block (0 to 84) for DS3, and as set and byte in set for E3, so that the 4,760-bit wrap needs no wide compare
* the decode of the DS3 overhead bit of this byte (at most one) and of the E3 control bits that feed the vote
* the C-bit vote count and the mod-7 steering index
* the hunt slot and pass counts and the switch to verification when the candidate's slot comes round

Payload extraction, the frame checks, parity, alarm events and hunt RAM operations are computed one stage later, in the check stage, from a registered copy of the old context. The E3 overhead mask (8 bits, because the 12-bit set I header spans two bytes) is decoded there too. Without four-input gates, wide decodes are two levels of three-input gates.

The check stage writes its own 16-bit field of the context one cycle late, and a byte of the same line that follows directly takes that field from the check stage's output. The check stage's decisions (entering frame, a failed verification, a loss of frame and the block correction in verification) also overwrite the state fields one cycle late. A byte of the same line that is in the loop in that cycle is then left unchecked and carries no payload, except after an E3 miss. This keeps the frame checks out of the one-cycle loop. The dropped checks cost nothing but one slot's comparison after a DS3 miss, because the line is then out of frame or has just entered it, and a line that enters frame restarts its DS2s. A failed verification overwrites an update that was taken from the verification state, so it also counts the end of the hunt frame when that update reached it. The byte after an E3 miss is compared in the hunt state that the miss leaves, so the E3 hunt goes on after a miss as it would with the line's bytes spaced.

Accumulator rule
~~~~~~~~~~~~~~~~

The 84 DS2 accumulators hold up to 16 bits each and form a second one-cycle loop for each line. For each line byte, the line sends at most one DS2 byte, taken from its fullest accumulator that holds 8 bits or more and has not sent a byte in the last three cycles. A DS3 byte carries 7.9 payload bits on average (8 x 4,704 / 4,760), so one send a byte keeps up. The architecture (Pipeline and the one-cycle loops) reports a simulation of this rule in which no accumulator held more than 15 bits.

DS2 read-modify-write
~~~~~~~~~~~~~~~~~~~~~

The accumulator rule means that one DS2 reaches the DS2 engine at most once in any four cycles. The DS2 engine presents the write of a DS2 context word three cycles after its read, so the next read of that DS2 always sees the written word. The RAM word needs no forwarding and there is no one-cycle loop. Only the key flags in flops, which are looked up when an item enters and updated when it leaves, are taken from the leaving item when the same key enters in that cycle.

Queues and output FIFO
~~~~~~~~~~~~~~~~~~~~~~

The four updates of a group go to four different DS1s, and two updates of one DS1 are at least four cycles apart. The DS1 context word therefore has the same write-within-three-cycles rule and no forwarding. Every DS1 update moves up to two queued bytes of its DS1 to the output FIFO while the FIFO has room, so the queue pointers live only in the context word and the word gets one read-modify-write an update. A DS1 whose line is disabled, out of frame or rewritten to E3, or whose DS2 is out of frame, gets no more updates, so queued bytes must not wait for one. While a queue may hold bytes, the stage therefore sweeps the 84 DS2s with empty groups. An empty group starts in a cycle in which no group waits, no sweep group is in flight and the FIFO had room for eight bytes in the cycle before. It passes U0 to U6 like a group of one DS2, adds no bits and drains up to two bytes from each of its four queues, so the four-cycle spacing of one DS1's updates holds for it too. The sweep stays on a DS2 until its group leaves no byte queued. A flag set by every update that leaves a queue holding bytes keeps the sweep going, and a pass over all 84 DS2s that leaves none clears it, so without backpressure the stage runs no empty groups. The output FIFO holds 16 bytes with their tributary numbers (17 bits an entry) in flops, and its free count already subtracts the bytes that updates in flight will push.

The output bounds the drain. With every queue full, 2,016 bytes share the output's one byte a cycle with the 0.81 new bytes a cycle of twelve nominal DS3 lines, so the queues empty in about 2,016 / 0.19 = 10,600 cycles while the output never idles. A DS1 that is still updated (every 414 cycles on average at twelve nominal DS3 lines, 336 / 0.812) drains two bytes and queues at most one behind them in each update, so its bytes from before the stall leave within six updates, and the last of them left at most 2,655 cycles after ``ds1_ready`` returned, in the eleven such runs of ``make measure-drain``. Tributaries that get no more updates drain only by the sweep, which gets the cycles that updates leave free (about one in five at the nominal rate) and waits for room in the FIFO while the updated queues drain, so it needs a few thousand cycles to reach every DS2. Their last queued byte left at most 10,292 cycles after ``ds1_ready`` returned, in its 41 runs with one line disabled or rewritten to E3 while every queue was full (runs record Release 3.1), within the 11,000 cycles that the interface specification gives.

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
     - 85 half-words from half-word 85 x line (510 words in all). For DS3 each half-word is a slot holding a value bit and a failed bit for each of 8 positions of the 680-bit M-subframe. For E3 each of 64 half-words holds two byte slots of 8 flags.
     - one word read, one half-word write (DS3) or one byte write (E3) with the byte mask
     - write presented three cycles after the read, and no forwarding, because a slot returns only a pass later
   * - DS2 hunt
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 84 DS2 (48 E2)
     - 6 words at word x 84 + DS2. While an M12 DS2 hunts, words 0 to 4 hold one alive bit for each of the 147 F-bit phases. In frame the six words are a ring of payload groups.
     - one read and one write while hunting, one masked byte write by the DS2 engine and one group read by the buffer stage in frame
     - hunt write three cycles after its read and no forwarding, with group reads only of finished groups
   * - DS2 context
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 84
     - one word, laid out as in Unit details
     - one read, one write
     - write three cycles after its read, no forwarding
   * - DS1 context
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 336
     - one word: partial byte and its bit count, queue head and length
     - one read, one write an update
     - write three cycles after its read, no forwarding
   * - DS1 bit buffers
     - two sky130_sram_1kbyte_1rw1r_8x1024_8
     - 336
     - six queue slots, slot k in RAM k mod 2 at address 3 x DS1 + k / 2
     - each RAM one write and one read
     - write one cycle after the reads of its update

The DS3 hunt RAM places slots 0 to 42 at the even offsets 0 to 84 of a line's half-words and slots 43 to 84 at the odd offsets 1 to 83, so that consecutive slots of a line sit in different words. A 43-word base for each line would need 516 words, so the lines are packed by half-word.

The macro's read data are undefined when port 1 reads the word that port 0 writes in the same cycle, and the testbench's SRAM model reports an error and returns unknown data on it. The units avoid it as follows:

* In the DS3 hunt RAM the highest half-word of an even-numbered line shares its word with the lowest half-word of the next line. A line's own writes fall in words that its reads of the next few cycles do not touch. When a read would still meet the write of its word (the shared word at a line boundary), the read and that slot's hunt update are dropped, which at worst lengthens that line's hunt. A first-pass write is never dropped, so every first pass completes.
* In the bit buffers a full queue (head h, length 6) reads slot h and writes its new byte to slot h in the same update. Every bit-buffer write is therefore issued one cycle after the reads of its update. The next cycle's reads belong to another DS1 and use other addresses.
* The context RAMs are read and written only at the key of one DS2 or DS1, and a key returns no sooner than four cycles later.

Hunt reads of the DS2 hunt RAM take its read port first, and the buffer stage reads a group in any other cycle. A hunting DS2 uses at most one read a byte and an in-frame DS2 needs one group read for every four of its bytes, so the read port always has room. A hunting byte reads the word that its first bit falls in. Its bits past that word stay in the context word, and the next byte, which reads the next word, checks them. Finished groups wait in the rings, so a burst of 84 groups (every DS2 in one M12 phase) waits in the RAM and not in flops. An assertion checks at every commit that a ring holds no more than five pending groups, so the group being written is never read. The ring read index, pending count, stuffed-slot tag and fresh mark take 84 x 17 bits of flops in the buffer stage, and the write index sits with the DS2 engine's key flags. One tag for each DS2 suffices because pending groups span at most 192 payload slots and stuff opportunities are 288 slots apart.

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

About 10.2 ns is left for logic and wire, and the plan leaves about 2.5 ns of it unused. A trial synthesis of the DS3 engine alone put 12 gate levels in the context loop. The placed design of run 2 met the clock at ss with +1.988 ns of slack (runs record First synthesis and placement).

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

Release 2.0 keeps the outline of release 1.0, a die of 730 rows of 6,475 sites (2,978.50 x 1,985.60 um) with its core 20.24 um and 21.76 um inside it, so that the chip's floorplan and the block's LEF footprint stay as they are, and the floorplan stage reports the size that the rule above would give beside it. The die-area goal of the specification leaves no room to grow. The RTL fixes of release 2.0 add 880 registers, and the spare cells 7,076 um2, so the starting utilization on that outline is 45.98% at the start of placement without the spares, 46.15% with them, and 46.83% after placement (46.66% without the spares), against the 45% that sized the outline (run 22). Release 2.1 brings it to 45.36% at the start of placement without the spares, 45.52% with them, and 45.86% after placement (45.70% without the spares), within the floorplan check's point, by the group clock gates and a placement that keeps no early repairs (run 28, runs record Area recovery). The floorplan stage applies the same rule to the synthesized netlist, counting every flop at the size of its scan twin and adding the taps. For the netlist of the first synthesis it gave a die of 2,982.64 x 1,988.32 um with a notch of 1,491.32 x 995.52 um, 45.02% of the L at the floorplan and 45.57% after placement (run 2, runs record First synthesis and placement).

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
     - DS3 hunt RAM (R0) centred under the notch at the height of the DS1 column's foot, with the read port's pins on its top edge facing the notch. The line input stage and the DS3 engine are placed between it and the notch floor, around the inner corner.
   * - DS2
     - middle, left of the inner corner
     - DS2 hunt RAM just below the arm boundary and DS2 context RAM just above it, mirrored (MX) so that its read port faces down, with a 200 um channel between them for the DS2 engine. Both are centred between the DS1 column and the inner corner.
   * - DS1
     - a column along the left edge through both arms
     - the two bit buffers and, above them, the DS1 context RAM, stacked 120 um from the left core edge. The buffer logic is in the channels, and the output stage and ``ds1_`` pins are in the 120 um channel along the left edge.
   * - Ring and alarm
     - bottom edge, middle
     - ring pins between the DS2 and DS3 hunt RAMs. The ring node, reset synchronizers and alarm stage have no region and are placed by the placer.

.. list-table:: Pin sides
   :header-rows: 1

   * - Pins
     - Side
   * - ``li_data`` (8)
     - notch floor, from 20 um right of the inner corner at a 4.6 um pitch
   * - ``li_valid``, ``li_chan`` (5)
     - notch wall, from 20 um above the inner corner at a 4.6 um pitch
   * - ``ds1_`` (19)
     - left
   * - ``ring_in_``, ``ring_out_`` (20)
     - bottom, within 400 um centred between the DS2 and DS3 hunt RAMs
   * - ``scan_`` (17)
     - bottom
   * - clocks, resets and ``test_mode`` (5)
     - bottom

That is 74 signal pins. Pins on the bottom edge and the notch floor are on met2, and pins on the left edge and the notch wall on met3. The notch holds no rows, wires or grid. Macro ports 0 are on the left and bottom edges and ports 1 on the right and top.

Signals route on met1 to met4. The power grid has met1 rails, met4 straps at a 54.4 um pitch outside the macros and 1.6 um met5 straps at a 27.2 um pitch over the whole L, tied to the macros' met4 supply pins. Met5 carries the grid and nothing else, and the block's supply pins are its met5 straps. Static IR drop is held to 3% of the supply on each rail (54 mV at 1.80 V). The analysis adds 5 mW to each SRAM on top of its Liberty power, which is an estimate and pessimistic, and the SRAM power comes from typical-only views, so the IR-drop figures are estimates.

Placement keeps a band of 30 um along every macro edge that carries signal pins at 20% of cells, aims at a density of 0.47 and at 80% of the routing capacity that global routing sees, and global routing keeps 40% of met1 and 35% of met2 for pin access and the rails. Without these, global routing overflowed at the macro corners where two pin edges meet (runs record Closure). Placement judges its routes with 55% of met1 kept back, 15 points more than global routing keeps, so that the densest logic is left met1 tracks to spare. Release 2.0 does not reach global routing with no edge over capacity: every placement tried, with met1 views of 40% to 60% and densities of 0.46 to 0.50, left one to three horizontal edges a track over the router's adjusted capacity, each at another place in the densest logic, and the setting taken leaves one (runs record Release 2.0). Release 2.1's placements end the same way, with one to three such edges, and rerouting the nets through them, room for the cells around them and a route without timing-driven layer choice did not remove them (runs record Area recovery). Each such edge still has free tracks of the 40% that global routing keeps back, and detailed routing completes with no violation. The timing-driven placer times its paths with its own repairs but keeps none of them, because a repair kept at an early overflow buffers nets that the later spreading shortens again (24,600 um2 in release 2.0). The repair after placement buffers the nets on their final places. The signal pins are placed from the footprint of release 1.0, and not by the pin placer, which moves them with the netlist.

The clock trees are built of clkbuf_4 to clkbuf_16 and clkinv_4 to clkinv_16, because a clock inverter stage takes about half the time of a clock buffer at ss. The leaves drive at most 20 sinks within 120 um and aim at 0.2 ns of slew at ss, which is about 150 ps at tt, the sign-off limit at the register clock pins. A clock port gets a clkbuf_16 at its pin only where the tree's first cell stands over 250 um away, so that the port's driver never sees a long wire.

Spare cells
-----------

Release 3.0 carries spare cells for metal-only fixes. Each cluster holds one each of inv_2, nand2_1, nor2_1, a21oi_1, o21ai_1, xor2_1, buf_2 and sdfrtp_1, two mux2_1 and three buf_4, with one conb_1 whose low output ties every input and whose high output ties the flop's reset. A cluster takes 115.11 um2 of cells in a row of 42.32 um, with the buf_4 cells in the middle. The fixes up to release 2.1 needed inversions, AND and OR terms, equality compares, selects and a counter bit. Release 2.2's patch showed that the spares also need a strong buffer, and the mix and reach below are derived from that patch.

Reach of a spare
~~~~~~~~~~~~~~~~

A spare must drive its new net within the specification's slew limit of 0.75 ns at ss_100C_1v60, and repair keeps a tenth of it in hand. The table gives the longest wire that each type drives within the limit. The model is a ramp from the cell's ss Liberty transition table, at the wire's whole capacitance plus the far load, through the wire's Elmore delay at the far end. The wire is on met2 with the flow's ss estimate (1.161 ohm/um and 0.164 fF/um, the signal layer that placement and repair use). The far load is one input of nand2_1 (2.32 fF), the driver's input slew is at the limit itself, and the worst of rise, fall and every arc of the output is taken. A net with several loads or a detour reaches less. You write the table again with ``python3 scripts/spare_reach.py --out FILE``.

.. list-table:: Wire on met2 that each spare type drives within 0.75 ns of slew at ss_100C_1v60 (written by scripts/spare_reach.py)
   :header-rows: 1

   * - Cell
     - Per cluster
     - Reach at 0.750 ns (um)
     - Reach at 0.675 ns (um)
     - Bound by
   * - inv_2
     - 1
     - 597
     - 529
     - slew
   * - nand2_1
     - 1
     - 262
     - 232
     - slew
   * - nor2_1
     - 1
     - 134
     - 115
     - slew
   * - a21oi_1
     - 1
     - 112
     - 96
     - slew
   * - o21ai_1
     - 1
     - 119
     - 103
     - slew
   * - mux2_1
     - 2
     - 312
     - 279
     - slew
   * - buf_4
     - 3
     - 1038
     - 931
     - slew
   * - xor2_1
     - 1
     - 115
     - 99
     - slew
   * - buf_2
     - 1
     - 583
     - 521
     - slew
   * - sdfrtp_1
     - 1
     - 333
     - 297
     - slew
   * - buf_8
     - 0
     - 1706
     - 1553
     - slew

Demand of release 2.2's patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2's patch used 129 spares of release 2.1 and added 78 buf_4 cells in place of fill (runs record Release 2.2, the RDI ECO). ``scripts/spare_demand.py`` reads the ECO's spare report and layout. The table counts the patch by type and by the region of the cluster it used, with each new buf_4 counted in the region of its nearest cluster.

.. list-table:: Cells of release 2.2's patch by type and region
   :header-rows: 1

   * - Type
     - Alarm
     - DS2 engine
     - DS3 engine
     - Line input
     - Ring node
     - Total
   * - buf_4 (new)
     - 30
     - 18
     - 27
     - 1
     - 2
     - 78
   * - buf_2
     - 11
     - 13
     - 15
     - 1
     - 2
     - 42
   * - mux2_1
     - 8
     - 8
     - 15
     - 1
     - 1
     - 33
   * - nand2_1
     - 7
     - 5
     - 8
     - 1
     - 0
     - 21
   * - sdfrtp_1
     - 4
     - 4
     - 7
     - 1
     - 0
     - 16
   * - inv_2, nor2_1, a21oi_1, o21ai_1, xor2_1
     - 3
     - 4
     - 9
     - 1
     - 0
     - 17
   * - Clusters of release 2.1
     - 11
     - 20
     - 18
     - 1
     - 2
     - 52 of 83

The output nets of the used spares, with the new buffers on them, show which types ran out of reach. The buf_2 nets have a median half-perimeter of 461 um and a longest of 946 um, against 521 um for buf_2 and 931 um for buf_4 in the table above. The mux2_1 nets reach 538 um (279 um for the cell), the sdfrtp_1 nets 369 um (297 um) and the nor2_1 nets 238 um (115 um). A strong buffer beside every gate therefore fixes the miss at its cause, because a gate drives the few micrometres to a buffer of its own cluster and the buffer drives the rest. The buf_4 drives every net of the patch within the limit in one stage (the longest, 946 um, against 1,038 um), though that net is 15 um over the 931 um that repair's margin leaves. A buf_8 would take twice the area of a buf_4 for reach that only that one net needed.

The new buf_4 cells stood at a median of 27 um from a cluster of release 2.1, nine tenths within 89 um and all within 134 um, but they crowd. One cluster had 9 of them nearest, two had 6 and five had 4. The script therefore matches every cell of the patch to a distinct spare of its type within the 150 um reach of the map (a buf_2 of the patch may take a buf_4), on release 2.1's clusters and on clusters planned again at other reaches on the same layout.

.. list-table:: Cells of release 2.2's patch left without a spare within 150 um
   :header-rows: 1

   * - Mix beyond one of each type
     - Release 2.1's 83 clusters
     - Reach 110 um (86)
     - Reach 122 um (77)
     - Reach 135 um (66)
     - Reach 150 um (58)
   * - none (release 2.1)
     - 78
     - 79
     - 82
     - 90
     - 102
   * - one buf_4
     - 38
     - 36
     - 45
     - 58
     - 74
   * - two buf_4
     - 10
     - 6
     - 17
     - 34
     - 50
   * - three buf_4
     - 1
     - 0
     - 1
     - 12
     - 27
   * - three buf_4, two mux2_1
     - 1
     - 0
     - 0
     - 9
     - 19
   * - four buf_4, two mux2_1
     - 0
     - 0
     - 0
     - 3
     - 7

Three buf_4 and a second mux2_1 at the reach of 122 um leave no cell of the patch without a spare. The 110 um reach does the same without the second mux2_1, but its 86 clusters take more area (86 x 103.85 um2 against 77 x 115.11 um2 on release 2.1's layout). At 135 um and more the gates themselves run short (nand2_1, nor2_1, sdfrtp_1), so the reach stays at 122 um and only the mix changes.

Placement of the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~

The number of clusters is set by the reach. The scan stage plans them on its first global placement. The first cluster goes to the densest 200 um bin, and while a logic cell or a port stands more than 122 um from every cluster, the next goes to the middle of the uncovered targets within 122 um of the farthest one. A centre that falls on a macro moves to the nearest cell of its group, because the legalizer otherwise pushes the row to the macro's edge (up to 157 um in a trial of release 3.0). A unit with no cluster of its own gets one at the middle of its cells. The spare flops take the clock of their region (``ring_clk`` for clusters whose nearby cells are mostly the ring node's, ``clk`` elsewhere) and ``scan_en``. The placement from scratch that follows moves whole units, so the placement stage plans as many centres again on its own global placement, within 140 um, moves each cluster to the nearest free centre (the ``ring_clk`` clusters to ring node centres), and stitches the chains again in the order of that placement, so that every spare flop is on a chain beside its neighbours and the chains stay balanced. Each row is centred on its point. The legalizer then sets the clusters on rows, where they stay fixed, and repairs, hold fixing and fill keep off the gates and their ties. The 10 um between 140 um and the 150 um reach allows for the legalizer and for half of a row.

Results
~~~~~~~

.. list-table:: Spare cells after placement
   :header-rows: 1

   * - Release
     - Clusters
     - Cells
     - Spare area (um2)
     - Share of standard-cell area
     - Farthest synthesized cell from a cluster
     - Utilization at the start of placement with spares
     - Utilization after placement
   * - 2.0 (run 22)
     - 87
     - 870
     - 7,076
     - 1.3%
     - 143 um
     - 46.15%
     - 46.83%
   * - 2.1 (run 28)
     - 83
     - 830
     - 6,750
     - 1.4%
     - 128 um
     - 45.52%
     - 45.86%
   * - 3.0, placement only
     - 74
     - 1,036
     - 8,518
     - 1.74%
     - 129 um (127 um from a buf_4)
     - 45.58%
     - 45.94%

For release 3.0 the floorplan stage gives 45.38% at the start of placement without the spares, and the spares add 0.20 points. After placement the floorplan check reads 45.94%, within its point of 45%, and 45.74% without the spares. Only the placement stage was run for these figures. The clock tree, routing and sign-off have not been run with the new mix.

The spare map (``make handoff``) lists each spare with its place and region. Its script checks the plan, the mix of every cluster (``spare_mix`` and ``spare_strong`` in the layout settings) and two reaches on the final layout, and in CI on the placed design. A cluster that lacks a buf_4 or any type of the mix fails, and so does a synthesized cell more than 150 um from a cluster's centre or from a buf_4.

Scan and clock gating
---------------------

Every flop is a scan flop, in eight chains. Chains 0 to 6 hold the ``clk`` flops and are balanced within one flop. Chain 7 holds the ``ring_clk`` flops, because the cell list has no lockup latch to join the domains. No chain ends on the first stage of a synchronizer. The scan ports stand in the RTL with their outputs tied low. The layout flow swaps every flop for its scan twin after the floorplan and stitches the chains in the order of a first placement.

Every clock gate is a sky130_fd_sc_hd__sdlclkp_2 behind the ``m13_clock_gate`` wrapper, 314 in all, of which 12 are the SRAM port gates (SRAM port clocks). Each unit has its own gate, and the large register groups that share one write enable have a gate of their own, so their flops load on every edge they see and need neither a hold multiplexer nor an enable flop. Release 2.1 added the group gates to bring the standard-cell area back within a point of the specification's starting utilization (runs record Area recovery):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Enabled while
   * - DS3 engine
     - 1 for the engine, 1 for each line context, 1 for each line's accumulators, 1 for each line's byte fields (37)
     - for the engine, a byte, hunt operation, item or event is in flight. For a line context, the line's byte, check, candidate or restart is due. For a line's accumulators, the line's byte is in the accumulator stage. For the byte fields (position, phase, votes and history), the line's byte or restart is due.
   * - DS2 engine
     - 1 for the engine, 1 for each key (85)
     - for the engine, an item, RAM access, group event or line restart is in flight. For a key's flags, base word and period counts, a restart of its line or its own item in S4 is due.
   * - Buffer stage
     - 1 for the stage, 1 for each ring's tag, 1 for each group queue entry, 1 for each FIFO entry (105)
     - for the stage, the sweep runs, a group event or a line's flush arrives, a group is pending or in flight, or the FIFO or output register holds a byte. For a ring's tag slot and index, a tag for its DS2 arrives that no flush overrides. For a queue or FIFO entry, a group or byte is written to it.
   * - Alarm stage
     - 1 for the stage, 1 for each error counter, 1 for each line's period state (75)
     - for the stage, an event, counter read or restart is due. For a counter, its clear or its event is due. For a line's period state, the line's byte or restart is due.
   * - SRAM wrappers
     - 1 for each macro port (12)
     - for a port, its access, the cycle after it or reset is due.

The gate of a group sits behind its unit's gate, except the DS3 byte fields' gate, which takes ``clk`` beside the line context's gate, and every condition that opens a group's gate also opens its unit's gate. A group gets a gate only where each of its flops is written whole under every condition of the enable, so that dropping the hold multiplexer changes no value. For that reason the buffer stage's ring read index, fresh flag, pending count and tag lanes keep their multiplexers, because they change under other conditions than the tag. Every gate in front of flops with a reset is also enabled while ``rst_n`` is low, so those flops are cleared even in a simulation that starts with the reset already low, where they see no reset edge. No group gate is open through the buffer stage's sweep. The DS2 period counts share their key's gate and load unknown values while the reset holds it open, which is harmless because the ``LINE_CFG`` write that enables a line restarts it and clears them. The gates of the buffer stage's queue and FIFO entries have no reset term, because those flops have no reset. The test enable of every gate is ``scan_en``, so every flop shifts. In capture cycles ``scan_en`` is 0 and ``test_mode`` 1, so every gate follows its functional enable, which the ``func`` constraints time. Every macro port takes its clock from its own gate on ``clk``, and each wrapper's capture flops take the clock of its unit (the unit's gated clock in the DS2 engine and the buffer stage). Synthesis keeps all 314 gates.

Power
-----

The block's power budget is 68.0 mW at the workload, the specification's limit. It is the sign-off's power figure: the bench's workload run on the final netlist with its extracted parasitics, at tt_025C_1v80, with the specification's fixed estimate of 5 mW added for each SRAM macro. Release 2.2 drew 75.95 mW by that measure (run 30), and 46.26 mW of it was in the macros: the 30 mW estimate and 16.26 mW of Liberty power.

The macros' typical views charge a fixed energy on every edge of a port's clock pin, whatever its chip select does: 13.8 pJ an edge for the 512 x 32 macro, 9.6 pJ for 256 x 32 and 9.4 pJ for 1024 x 8. At 80 MHz a port whose clock runs in every cycle draws 2.21, 1.53 and 1.50 mW. Release 2.2 ran all 12 clock pins in every cycle that their unit's gate was open, while the ports read or wrote in few of them.

.. list-table:: SRAM ports at the workload (run 30)
   :header-rows: 1

   * - Macro
     - Port
     - Clock edges, share of cycles
     - Accesses, share of cycles
     - mW in run 30
     - mW with the port gated
   * - DS3 hunt RAM (512 x 32)
     - write / read
     - 100% / 100%
     - 4.3% / 3.7%
     - 2.21 / 2.21
     - 0.18 / 0.08
   * - DS2 hunt RAM (512 x 32)
     - write / read
     - 86% / 86%
     - 49.7% / 21.9%
     - 1.89 / 1.89
     - 1.6 / 0.48
   * - DS2 context RAM (256 x 32)
     - write / read
     - 86% / 86%
     - 67.5% / 67.5%
     - 1.32 / 1.32
     - 1.04 / 1.04
   * - DS1 context RAM (512 x 32)
     - write / read
     - 51% / 51%
     - 35.9% / 35.7%
     - 1.13 / 1.13
     - 0.79 / 0.79
   * - Bit buffers 0 and 1 (1024 x 8)
     - write / read
     - 51% / 51%
     - 0 / 0
     - 0.77 / 0.77 each
     - 0 / 0

The access shares are the chip selects' time at 0 in the workload's activity, so each counts its own port's accesses alone. A port's gate opens only for an access of that port, the idle edge after it and reset (below). The bit buffers carry no data in the workload, which has no line without its DS1s in the ring.

Budget
~~~~~~

.. list-table:: Power by class, mW at the workload
   :header-rows: 1

   * - Class
     - Release 2.2 (run 30)
     - Release 3.0 budget
     - Release 3.0 (run 33)
   * - SRAM macros, fixed estimate
     - 30.00
     - 30.00
     - 30.00
   * - SRAM macros, Liberty power
     - 16.26
     - 6.5
     - 6.92
   * - Clock network
     - 11.30
     - 11.5
     - 11.06
   * - Sequential
     - 9.91
     - 10.0
     - 10.02
   * - Combinational
     - 8.48
     - 8.6
     - 8.47
   * - Total
     - 75.95
     - 66.6
     - 66.46

The SRAM line is the table above with 10% added. The clock line gains the 12 new gates, and the sequential and combinational lines gain the RDI logic, which release 2.2 carried on spare cells. That leaves 1.4 mW of the 68.0 mW unspent. Release run 33 came to 66.46 mW, 1.54 mW under the limit. Its SRAM line is 0.42 mW over the budget, mostly in the DS2 hunt RAM's read port (0.84 mW against 0.48) and the DS2 context RAM's two ports (1.26 mW each against 1.04), which the idle edge after each access keeps clocked in more cycles than they access. The clock line is 0.44 mW under its budget. The runs records Power breakdown of release 2.2 and Release 3.0: release run 33 and its power breakdown split both runs by unit, by gate and by SRAM port.

SRAM port clocks
~~~~~~~~~~~~~~~~

Each SRAM wrapper has two clock gates of its own, one for each port, and both take the core clock ``clk`` ahead of any unit gate. A port's gate is enabled in the cycle of an access, in the cycle after it and during reset, from the port's enable, a flop of that enable and the unit's synchronized reset:

* The macro latches its chip select at the rising edge and keeps the word line and the write or sense drivers of an access on while the clock is low. A port whose clock stopped low after an access would hold that access open until its next edge, so every access is followed by an idle edge with the chip select high. The unit gates of the DS2 engine and the buffer stage can close right after a write, which is why the port gates take ``clk`` and not the unit's clock.
* The macro's model judges a read against the write port's controls as last latched. The idle edge after every write leaves them idle, so a later read of the same word is no collision.
* Both ports must be seen idle once before the first access, so both run during reset with their chip selects high.

A port's chip select and address reach the macro in the cycle of the access, so its gate's enable has the same cycle, less the gate's clock-to-output time, and the sign-off times it as the gate's clock-gating check in both modes. The reset term comes from the unit's branch of the core reset tree, so it is timed as data like every other load of that tree. The gates take ``scan_en`` as their test enable, as every other gate does, so the macros see their clock through scan shift as before. The macros are outside the scan chains, and their contents after a scan test are not kept.

The read data is taken by the capture flop at the next rising edge of the unit's clock, which no port gate stops. ``rd_data`` is defined only in that capture cycle, the second cycle after the one in which the read is requested, and the design uses it in no other cycle. Between reads, with the port stopped, it holds the last word in the project's macro model, but that is not relied on. Two checks cover this. The wrapper test (``make check-sram-gate``) drives one wrapper through writes, reads with stopped cycles between them, a read of the last written word, a reset and scan shift, counts the edges at both clock pins and fails at any stop that follows an access. The capture check (``make check-sram-capture``) runs every bench run in four states with wrappers whose read data is unknown outside the capture cycle.

The gate adds its own delay (about 0.3 ns at ss) between ``clk`` and the macro's clock pin. The clock tree is balanced to the macro pins through the gates, and the clock-arrival check holds each macro pin within 0.5 ns of the mean register arrival as before, so the read budget below keeps the 4.58 ns of SRAM read budget less at most that 0.5 ns. The port budgets of the block's pins are counted from the mean register arrival, which the clock-arrival check reports for each release.

The saving is a saving in the sign-off's figure, which charges every clock edge at a fixed energy from the typical view. It also depends on the traffic: the workload's line traffic selects the DS2 context RAM in 68% of cycles, and a load near the throughput limit would select the context RAMs in nearly every cycle.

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

The block is planned at about 37,000 cells after scan, an estimate, with ``UPD_BITS`` (the bits of a line taken in one context update) at 8. The cell count at the first synthesis, after scan, corrects the planned size if it is far off, and no cell is added or removed to reach it. The figures measured so far are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cells after synthesis
     - 32,117, of which 8,482 are registers
     - synthesis of the RTL of dac1e79
   * - Standard-cell area after synthesis
     - 355,020 um2 (1,805,895 um2 less 1,450,875 um2 of macros)
     - the same synthesis
   * - Standard cells after placement, with scan and without taps
     - 36,602
     - run 2, on the netlist of the first synthesis (32,667 cells)
   * - Utilization of the L after placement
     - 45.57%
     - run 2
   * - Gate levels in the DS3 context loop
     - 12
     - trial synthesis of the DS3 engine alone
   * - Cells after synthesis, release 2.1
     - 32,457, of which 9,362 are registers and 302 clock gates
     - synthesis of the RTL of bdd299a
   * - Standard-cell area after synthesis, release 2.1
     - 361,753 um2
     - the same synthesis
   * - Utilization of the L at the start of placement and after it, release 2.1
     - 45.52% and 45.86% (one point is 42,271 um2 of standard cells on the L core of 4,227,114 um2)
     - run 28, ``make check-floorplan`` and ``make layout-area``

``UPD_BITS`` = 16 is not built, and elaboration stops with an error on it. At 16 every byte-wide engine path doubles and the engine loads halve, but one 16-bit DS2 item can need writes to two group words in one cycle, and the DS2 hunt RAM has one write port. That option would need a queue for the second write, with 32-bit accumulators, 16-bit DS2 items and a DS3 hunt update that skips the second of two half-words in different words.

RTL freeze
----------

The RTL is frozen at commit dd84d81, the last commit that changed the logic in rtl/. Its synthesis gives 32,102 cells (32,096 by the sign-off count), of which 8,482 are registers, and 1,805,822 um2 in all, which is 354,948 um2 of standard cells beside 1,450,874 um2 of macros. At 45% starting utilization on the L that sets the die at 2,978.50 x 1,985.60 um with a notch of 1,489.48 x 992.80 um, and an L core of 4.23 mm2. The specification's limits hold that bounding box as the die-area goal (at most 5,915,000 um2), and the die of 5,914,110 um2 meets it. After the freeze an RTL change needs a reason from a report, a review or a failing test, and it is recorded with the run or test that asked for it.

The assertions of the buffer stage, DS2 engine, configuration and ring node were changed after the freeze, because every testbench run failed in four states while the reset synchronizers were still unknown. Synthesis of the changed RTL gives the same netlist, byte for byte. The run that asked for the change is described in Project checks, Four-state testbench.

Release 1.1 changed the logic of the DS2 engine and the buffer stage by two patches, which a failing trace and a failing bench run called for (Runs, DS2 hunt at DS2_HUNT = 1), applied as an ECO on release 1.0's routed layout.

Release 2.0 is an all-layer revision, and its RTL changes are these, each with the test or report that asked for it:

.. list-table::
   :header-rows: 1

   * - Change
     - Asked for by
   * - The DS2 hunt starts its M-bit search at the byte that holds the sole surviving phase, whatever its bit (release 1.1's first patch, now in rtl/).
     - the DS2 hunt trace of runs record DS2 hunt at DS2_HUNT = 1
   * - A ``LINE_CFG`` restart or a flush clears the pending candidate bits and cancels a pick of the flushed ring (release 1.1's second patch, now in rtl/).
     - the restart_traffic run, whose ``ring_pop`` assertion failed at the faulty read
   * - The DS2 engine's AIS frame period is counted in the DS2's own bytes from its restart, in per-key counters. The hunt's windows had ended the periods, so an all-ones DS2 3 of line 11 showed AIS again 409 cycles after its line read in frame, where 147 of its bytes take about 1,040 cycles.
     - the line_restart run's AIS period check, which fails on release 1.1's RTL (runs record Bench checks and bench time)
   * - The alarm stage shows a line's DS2s out of frame and without AIS in the cycle in which the line enters frame, before the DS2 engine has restarted them.
     - the line_entry run, whose status read in that cycle gave ``00000002`` on release 1.1's RTL

The release 2.0 RTL is frozen at commit 5dbf3c0, the last commit that changed rtl/. The bench passed there in two states (every run, sign-off bench at commit 269375e) and in four states (24 of 24, run 20). Its synthesis gives 34,059 cells, of which 9,362 are registers.

Release 2.1 recovers standard-cell area with no change of function, and its RTL changes are these. Each names the line of the area report (runs record Area recovery) that asked for it:

.. list-table::
   :header-rows: 1

   * - Change
     - Area report line
   * - A gate for each DS2 key clocks the key's flags, base word and AIS period counts, in place of their hold multiplexers and enable flops.
     - u_ds2_engine: enable flops 30,479 um2 and hold multiplexers 5,012 um2 at scan
   * - A gate for each error counter of each line, and for the dropped and overflow counts, in the alarm stage.
     - u_alarm: hold multiplexers 10,008 um2
   * - A gate for each line's frame-period state (position, zeros and held flags) in the alarm stage.
     - u_alarm: hold multiplexers 10,008 um2
   * - A gate for each buffer-stage ring's tag bit and tag index, and for each group queue entry and output FIFO entry.
     - u_buffer_stage: enable flops 20,537 um2 and hold multiplexers 6,116 um2 at scan
   * - A gate for each DS3 line's byte fields (position, phase, votes and history), beside the line context's gate.
     - u_ds3_engine: hold multiplexers 7,330 um2
   * - The arrays written under one gate per entry are declared packed, because the sign-off's RTL reader took the unpacked ones for memories with differing write clocks and stopped on them (run 26).
     - none (no cell changes)

The release 2.1 RTL is frozen at commit bdd299a, the last commit that changed rtl/. The bench passed there in two states (every run, sign-off bench) and in four states (24 of 24, and the four-state check of the outputs after reset). Its synthesis gives 32,457 cells, of which 9,362 are registers, and 361,753 um2 of standard cells.

Remote defect indication
------------------------

``RDI`` in ``LINE_STATUS`` bit 3 (interface specification, DS3 M23 and C-bit parity, G.751 E3, Alarms and Registers) came in release 2.2 as an ECO on release 2.1's spare cells, and is part of the RTL from release 3.0 on, with the same structure in three places:

* The DS3 engine's check stage judges each byte. A DS3 line stores its first X-bit in bit 15 of the line's check field, which holds P1 only from subframe 3 to the end of the M-frame, so no new flop holds X1. At the second X-bit of an M-frame received in frame, two equal X-bits give the new value (their inverse). An E3 line takes its alarm bit, set bit 11, from the byte that carries it: byte 0 of set I from phase 3 on and byte 1 before, always as bit (phase + 5) mod 8 of ``s2_data``. For an E3 line the overhead decode ``is_xpm`` marks byte 0 of set I. The bit is judged only in frame, because the byte that completes an entry still carries the hunt's phase and position.
* Every active byte that judges RDI, and every active byte of a line out of frame, makes an RDI event with its value, which the engine registers beside its other line events (``ev3_rdi``, ``ev3_rdi_value``) and which raises ``ev3_valid``. The alarm stage registers it once more (``rdi_hit``, ``rdi_new``) beside the line's event flag ``ds3_hit`` and updates the line's ``rdi`` flop. ``ev3_valid`` reaches only the alarm stage (its event flags ``ds3_hit`` and its clock enable) and the DS3 engine's own clock enable. An RDI event adds no error of its own, so a counter that the raised ``ds3_hit`` reaches adds the byte's own errors, often none, and a counter read in the same cycle still clears to the byte's errors.
* The status word shows ``rdi & ~OOF``. Because every byte of a line out of frame clears ``rdi`` two cycles later and a line enters frame only after thousands of bytes out of frame, a line always enters frame with ``rdi`` at 0.

The event takes two register stages from the check stage to the alarm stage, so the long way between the units (about 600 um) has a cycle of its own. The release notes (Release 2.2) give the ECO's patch plan.

Unit details
------------

Each subsection gives the stages, the state and the hunt of one unit as built. Stage names follow the RTL.

Line input stage
~~~~~~~~~~~~~~~~

The first stage registers ``li_valid``, ``li_chan`` and ``li_data`` at the pins. The second decodes the channel into the one-hot line select of the DS3 loop and registers it with the byte, the line number and the line's mode. A byte is dropped when its channel is 12 to 15, when its line is disabled and when the line's mode is the reserved value 3, and only the first case counts in ``DROPPED``. During a core reset every byte is dropped.

DS3 engine
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Context
     - reads the line's context through the 12:1 mux, advances it by one byte and writes it back
   * - Check
     - classifies the overhead bits, checks the F, M, P and CP bits and the E3 alignment signal, marks the payload bits with their DS2, sets up the hunt RAM operation, and writes the check field and its decisions into the context
   * - Hunt 1 to 3
     - presents the hunt RAM read in hunt 1 (cycle c), compares the slot in hunt 3 when the data arrive (c + 2) and presents the write in the next cycle (c + 3)
   * - Accumulate
     - reads the line's seven accumulators, appends up to two bits to each and picks the byte to send
   * - Item
     - registers the DS2 byte with its key (7 x line + DS2)

Each line context is 78 bits of flops:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - DS3 line
     - E3 line
   * - state
     - 3
     - first pass, hunt, verify, confirm or in frame, with bit 2 set while out of frame
     - first pass, hunt, verify or in frame
   * - sub
     - 3
     - subframe (0 to 6)
     - bit 0 selects the part of the frame being hunted
   * - blk
     - 3
     - block (0 to 7)
     - set (0 to 3)
   * - pos
     - 7
     - bit in block (0 to 84) of the next byte's first bit
     - byte in set (0 to 47)
   * - phase
     - 3
     - DS2 of the next information bit (the mod-7 steering index)
     - offset of the byte's first bit in the set
   * - vote
     - 8
     - C-bit count of the subframe (bits 1:0)
     - a 2-bit control-bit count for each E2
   * - slot, pass
     - 8, 5
     - hunt slot (0 to 84) and pass
     - hunt slot (0 to 191) and pass
   * - hist
     - 9
     - not used
     - the last 9 bits before the byte, for alignment signals across bytes
   * - cand_valid, cand_excl
     - 2
     - candidate found, candidate to be marked failed
     - candidate found
   * - cand_slot, cand_bit
     - 11
     - candidate position
     - candidate position
   * - check
     - 16
     - F-bit history, M-bit counts and parity, written by the check stage
     - bad-frame counts, written by the check stage

A DS3 line's 85 hunt slots are the 85 bytes of one M-subframe, counted from the byte at which the hunt started. The first pass writes the value of each of the 680 positions with no failures. Each of the next ``DS3_HUNT`` passes reads the slot, marks failed every position whose value changed, and writes the new values back. F-bit positions never change, so they survive, and a random position survives 12 passes with a probability of 2^-12. In the last pass the first surviving position with value 1 becomes the candidate, and the line switches to verification when that slot comes round in the next pass. With no candidate the hunt starts again with a first pass.

Verification takes the candidate as the F-bit of block 2. When the next F-bit is also 1, the candidate was the F-bit of block 8 and the block count moves back by two. The M-bits 0, 1, 0 must then appear within ten X, P and M bits, and the confirm state checks every F-bit and M-bit to the end of the next M-frame before the line enters frame. A candidate that fails sends the line back to the last hunt pass with the candidate marked, so that its position is marked failed at its next read and selection runs again on the survivors. A loss of frame starts a first pass.

The E3 hunt keeps a flag for each bit at which the alignment signal ends, for every byte of one part of the 192-byte frame at a time (bytes 0 to 127 from the start of the hunt, then bytes 128 to 191). The flags of a byte are one byte lane of the hunt RAM, 128 lanes in the line's first 64 half-words. The first frame writes the flags seen. The second frame ANDs in the flags of the same bytes and takes the first survivor as the candidate, and the line enters frame when the signal is found there again in the third frame. A candidate that misses sends the hunt back to comparing flags for the rest of the part in that frame, and a survivor there is verified in the next frame, so the flags never skip a frame. With no survivor, or after a miss in the part's last byte, the hunt starts again a frame later on the other part of the frame. Both hold when the line's next byte follows the missed byte at once, as in the DS3 context loop above. This replaces the planned list of matches, because the flags fit the DS3 layout of 85 half-words a line, so both modes share the RAM layout and the compare-and-write pipeline.

For G.751 lines the third control bits and the opportunity bits can share one byte, so the stuff decision adds the current byte's control bits to the votes stored in the context.

The 84 accumulators are in flops, each a 16-bit buffer with a 5-bit count and a pointer to the half that is sent next. A byte that carries no payload (its line out of frame, or the byte left unchecked) empties its line's accumulators. The send follows the accumulator rule, and ties go to the lower DS2. Assertions check that no DS2 is sent twice within three cycles and that no accumulator would hold more than 16 bits.

DS2 engine
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - looks up the key's flags, taking them from S4 when the same key leaves S4 in that cycle
   * - S1
     - decodes the line and mode, and gives the hunt RAM read port to a hunting key or else to the buffer stage
   * - S2
     - presents the context read and the hunt RAM read, reverses the bits and counts zeros
   * - S3
     - holds the item while the reads complete
   * - S4
     - updates the context and the key's flags from the read data, the byte and the old flags
   * - S5
     - presents the context write and any hunt RAM write, three cycles after the reads, and sends events to the alarm and buffer stages

Each key has in flops a valid flag, a hunt-read flag, its ring word index (3 bits), OOF, AIS and the counts of its frame period (10 bits), 1,428 flops in all. The context word has five layouts, and the key's OOF flag tells the in-frame layouts from the others:

.. list-table::
   :header-rows: 1

   * - Layout
     - Fields and bits
   * - M12 in frame
     - subframe 31:30, block 29:27, bits to the next overhead bit 26:21, C-bit votes 20:19, good F-bits 18:17, group slot 15:11, partial byte 10:4
   * - M12 hunt
     - state 31:29, word 28:26, offset 25:21, window 20:18, frames left 17:14, phase order 13, deferred bits 12:6, survivors 5:4
   * - M12 M-bit search and verify
     - state 31:29, subframe 28:27, block 26:24, gap 23:18, last two M-bits 17:16, M-bit count 15:13
   * - E2 in frame
     - set 31:30, bit in set 29:22, first control bits 21:18, errored frames 17:16, group slot 15:11, partial byte 10:4, second control bits 3:0
   * - E2 out of frame
     - state 31:29, set 28:27, bit in set 26:19, alignment error 18, history 17:9

The M12 F-bits alternate 0 and 1 at 147-bit spacing, so the M12 hunt keeps an alive bit for each of the 147 phases in the DS2's hunt words 0 to 4 (32 phases a word, 19 in word 4). Each byte reads and writes the word that its first bit falls in, and clears the phases whose bit differs from the value expected in the current 147-bit window. Bits past that word wait in the context and are checked by the next byte, so every phase is checked once in each window. The stored bits are the alive bits XORed with the phase order. A window that leaves no survivor means that the order is wrong, and changing the order makes every phase alive again without a write.

The first pass takes one window and writes every hunt word. The DS2 then checks ``DS2_HUNT`` M12 frames, and further frames one at a time while two or more phases survive. With exactly one survivor at a frame end, the next byte that holds that phase starts the M-bit search, whatever the value of the survivor's bit in it. The search waits for three M-bits that end 0, 1, 1 and gives up after eight. It also checks every F-bit that it passes, and the first F-bit that differs from the alternating pattern starts the hunt again with a first pass. The DS2 then checks every F-bit and M-bit to the end of the next M12 frame and enters frame at the M-bit that follows.

The E2 hunt follows one candidate alignment at a time and uses no hunt RAM. It slides a 17-bit window (9 bits of history and the byte) along the E2 until the alignment signal appears, then checks the signal at the same place in the next two frames and enters frame after both. A miss returns to the search from the byte that missed. This needs no RAM, and every testbench run holds each E2 hunt on a clean signal to the latest time of the interface specification.

An in-frame DS2 writes its payload a byte at a time into the current group word of its ring with the byte mask, and keeps the partial byte in the context word. DS1 1 and DS1 3 of an M12 DS2 are inverted back. The fourth byte of a group commits it and moves the ring word on. The stuffed slot of a group goes to the buffer stage as a tag (the DS1 lanes, the slot and the group index). For G.742 the stuff decision adds the current byte's control bits to the stored votes, as in the DS3 engine.

Every DS2 counts its own bytes in frame periods of 147 bytes (106 for E2) from its restart, in frame or not. The byte count (8 bits) and a zero count that stops at 3 (2 bits) are held in flops beside the key's flags, because the in-frame layouts of the context word have no room for them. They have no reset, because the ``LINE_CFG`` write that enables a line restarts it and clears them. S0 looks them up with the flags, and S4 ends a period at its last byte. If that byte leaves the DS2 out of frame, AIS is set when the period held fewer than three zeros and cleared otherwise. A DS2 that loses frame keeps the period phase of its restart, whatever its hunt does.

A restart of a line (a ``LINE_CFG`` write, or the DS3 line entering frame) clears the flags and period counts of its seven keys and drops the line's items from the pipeline for five cycles. A concurrent assertion checks that one key's items are at least four cycles apart.

Buffer stage
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P
     - picks a line round robin, and in it the next DS2 with a pending group
   * - Q
     - looks up the DS2's ring read index, tag and fresh mark
   * - R
     - requests the group read on the DS2 hunt RAM until it is granted
   * - G1 to G3
     - carries the read, and puts the group into a queue of four groups in flops
   * - U0
     - issues one DS1 update a cycle from the head group, taking the DS1's 8 slots and dropping a tagged stuffed slot, or from an empty group of the queue sweep when no group waits
   * - U1
     - presents the DS1 context read
   * - U2
     - holds the update while the read completes
   * - U3
     - packs the bits into the partial byte, and decides whether a finished byte goes to the FIFO or the queue or is dropped, and how many queued bytes drain
   * - U4
     - presents the context write and the two bit-buffer reads
   * - U5
     - presents the queue tail write
   * - U6
     - pushes up to two bytes into the output FIFO

Only one pick is in flight, and a pick waits while four groups are queued or being read. A pick is cancelled when its DS2 is flushed or restarts.

.. list-table:: DS1 context word
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - partial byte
   * - 9:7
     - bits in the partial byte
   * - 12:10
     - queue head
   * - 15:13
     - queue length
   * - 31:16
     - 0

The plan's overflow field is not in the word, because an overflow is counted in ``DS1_OVERFLOW`` by the alarm stage. The first group of a DS2 after it enters frame carries a fresh mark, and its updates drop the partial byte left in the DS1 context word. The bit buffers need no clearing, because only slots inside a queue's length are read. Assertions check the ring room at each commit and the FIFO room.

Alarm stage
~~~~~~~~~~~

The stage registers the events of the line input stage, both engines and the buffer stage for one cycle and updates the counters in the next. Each kind of line counter (F, P, CP, FEBE and DS2 F errors) has one 16-bit saturating adder shared by the 12 lines. A counter read clears the counter and keeps an event of the same cycle.

For each line the stage keeps the position in the frame period (595 bytes for DS3, 192 for E3), a zero count, a run count and the LOF and AIS flags. A line shows AIS when a frame period holds fewer than three zeros, and LOF changes after ``LOF_SET`` whole periods in the opposite frame state. The status word takes line OOF from the DS3 engine and the DS2 OOF and AIS flags from the DS2 engine, and shows every DS2 of an out-of-frame line out of frame. It does the same, and shows no DS2 AIS, in the cycle after the line enters frame, because the DS2 engine restarts the line's DS2 flags only at the end of that cycle.

Ring node
~~~~~~~~~

The node is a delay line of 23 stages and the output register, so every frame leaves 24 ``ring_clk`` cycles after it arrives. Byte 0 of a frame reaches stage 7 when byte 7 has arrived. There the node decrements byte 0, and for a frame addressed to it with a known command it loads the request fields and raises the request. A frame that starts no access gets its status at that stage (``NO_COMMAND``, ``NOT_READY`` or ``BUSY``). The status and read data of an executed access are patched at stage 15, which byte 1 reaches after the core has answered when ``clk`` runs at least twice as fast as ``ring_clk``.

The acknowledge and the core reset indication reach the node through two-flop synchronizers. The request drops on the acknowledge or the core reset indication, and the node answers ``NOT_READY`` while that indication is set.

Configuration
~~~~~~~~~~~~~

The unit synchronizes the request, decodes the address in one cycle and executes the access in the next. It then raises the acknowledge, with the answer held in flops until the request is seen low. It holds ``SCRATCH``, ``HUNT`` and a ``LINE_CFG`` word for each line. A write to ``LINE_CFG`` pulses that line's restart for one cycle, which restarts its hunt, its DS2s and its tributaries. Status and counter reads go to the alarm stage's read port. The core reset indication stays set after ``rst_n`` until two cycles have passed and the request has been seen low, because the request synchronizer reads 0 for those two cycles whatever the request is.
