Release 2.2, the RDI ECO on release 2.1's layout
================================================

Release 2.2 adds ``RDI`` in ``LINE_STATUS`` bit 3 (interface specification, DS3 M23 and C-bit parity, G.751 E3, Alarms, Registers) as a functional ECO on release 2.1's routed layout, which ``build/pnr`` rebuilds from the same commit. The aim was a metal-only change on release 2.1's spare cells. Four attempts kept every base layer and routed clean, and none met the 0.75 ns slew limit at ss_100C_1v60, so the release adds new buffers in place of fill cells where no spare can drive a net, as the job allows after three attempts. The patch's logic stays on spare cells.

The figures of the attempts come from the ECO flow's own timing (``eco/spare_timing.tcl``: the router's extraction with the max RC rules at ss_100C_1v60, func mode), which read release 2.1's layout at +0.421 ns of setup slack and no pin over a limit, where the sign-off reads +0.642 ns.

Patch plan
----------

``make eco-synth`` synthesizes the patched RTL. ``eco/spare_patch.py`` simulates release 2.1's routed netlist and the new synthesis on random and biased patterns, finds the registers whose next state differs (read data bit 3, check bit 15 and the new RDI registers), and checks the gate-level patch (``eco/rdi_patch.py``, written in the spare types) against the new synthesis register by register before any layout step. The nets of release 2.1 that the patch reads are found there by their function.

.. list-table:: Spare cells of the final patch by type (the mapping of release runs 29 and 30), against the spares open to the mapping (those whose pins held wires wall in are left out)
   :header-rows: 1

   * - Type
     - Patch
     - Spares
   * - sdfrtp_1
     - 16
     - 81 on ``clk`` (2 more on ``ring_clk``, not used)
   * - mux2_1
     - 33
     - 83
   * - nand2_1, nor2_1, a21oi_1, o21ai_1
     - 21, 6, 3, 1
     - 81, 81, 82, 83
   * - inv_2, xor2_1, buf_2
     - 6, 1, 42
     - 81, 83, 83

A line-level ``RDI`` with a stored first X-bit would need about 24 flops, and the DS3 engine region has 18 clusters. The first X-bit is therefore kept in check bit 15 of the line's context, which no other use needs between subframes 1 and 3, and only the 12 ``RDI`` flops and the event's 4 stage flops are new. The 33 multiplexers set the spread, one a cluster: 12 for the ``rdi`` holds, 11 for the 12:1 read select, 7 for the E3 alarm bit select, 1 for the X1 store, 1 for the new value and 1 for where the E3 bit lies.

Attempts that kept every cell
-----------------------------

Each attempt mapped the patch, connected the spares on release 2.1's database, routed only the changed nets on met1 to met3 with every other net held as special wiring, and spliced the new wiring into the start DEF. Every attempt ended with no router violation on a changed net (after leaving out spares whose pins the held wires walled in) and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Attempt
     - RTL and mapping
     - Setup WNS (func, ss)
     - Pins over the slew limit
     - Pins over the load limit
   * - 1
     - the 12 ``rdi`` flops beside the DS3 engine's check stage, each line updated there; the E3 alarm bit from byte 1 of set I and its history; each cell on the nearest free spare
     - -7.862 ns
     - 332
     - 16
   * - 2
     - the same, placed by annealing on wire length with a penalty for each net beyond its driver's slew budget, and trees of spare buf_2 to the lines
     - -4.640 ns
     - 267
     - 4
   * - 3
     - the RDI event registered beside the check stage and again in the alarm stage, the ``rdi`` flops beside the read select
     - -0.751 ns
     - 273
     - 6
   * - 4
     - the check-stage cone rebuilt so that the late overhead decode meets the subframe decode at the last gates, and spare buf_2 added where an attempt's timing found a net over its limit
     - -0.463 ns
     - 240
     - 6

In attempt 4, 61 nets were still over their limits, and buffering them would have needed 95 spare buf_2 cells where the layout holds 83. The clusters stand about 225 um apart, and a spare of drive 1 reaches about 100 um within 0.75 ns at ss, so most nets between clusters need a buffer, and the buffers must stand near their drivers, where the cluster's own buf_2 is mostly taken.

The new buffers
---------------

The release keeps the logic on spares and puts a buf_4 in place of a fill_8 (with a fill_2 beside it) for each net or tap that no spare can drive within the limit, at the free fill_8 nearest its driver whose pin sites no held wire covers. The ECO flow times each attempt and gives the nets still over a limit a buffer, or a second one for their far loads, in the next.

Each placed buf_4 is a base-layer change, so ``base_layers`` is not kept. The sign-off's frozen check keeps placement, the clock tree, ports, pins, pin order and outline, and the via4 and met5 layers. The changed nets are routed again on met1 to met3 only, so a tapped net that had wire on met4 loses it there, and via3 and met4 change along those nets. In release runs 29 and 30 the ECO used 129 spares and 78 new buf_4 cells (29 near the alarm stage, 27 in the DS3 engine, 19 in the DS2 engine, 2 near the ring node and 1 near the line input), changed 330 nets, of which 139 lost their wires, and held the other 42,648 (runs/r18_release22.rst). The shortfall stands in the pending list as ``metal_only``.
