First synthesis and placement
=============================

The first synthesis of the full RTL and its first placement decided the update width and showed that the floorplan and the scan stitch work at full size.

Synthesis (``make synth``, 4 threads, 20.5 s) read the slow corner and the run-time SRAM views, barred the 96 cells that the cell list removes and kept every register under its RTL name. Its log ends with::

    [FLOW-040] 32667 cells, 8482 of them registers, area 1808169.6; the clock of 12.50 ns is met with 0.02 ns to spare, by an estimate of the layout
    synth: 32667 cells, 32657 without buffers and ties, 6 macros, 1808170 um2

The cell check found no instance outside the approved list.

The layout stages (``make layout-place``, 8 threads) took 24 s in all: floorplan 5 s, scan swap and stitch 8 s, placement 11 s. The outline came out at 2,982.64 x 1,988.32 um with a notch of 1,491.32 x 995.52 um, at 45.02% of the L at the floorplan and 45.57% after placement. Every flop was swapped for its scan twin, and the stitch gave seven ``clk`` chains of 1,168 to 1,169 flops and one ``ring_clk`` chain of 305. The ``scan_en`` tree took 710 buffers. After placement the design held 36,602 standard cells without taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack at ss_100C_1v60, placed
     - +1.988 ns (``u_ds2_engine.p4_kvalid`` to ``ctx_wr_data[15]``)
   * - Total negative slack
     - 0
   * - SRAM read paths
     - +4.29 to +5.01 ns
   * - Utilization on the L after placement
     - 45.57%

The plan estimates about 37,000 cells after scan at ``UPD_BITS`` = 8. The placed design holds 36,602, so 8 is kept. The 16-bit option is not built (the plan, Size), and it would roughly double every byte-wide engine path, which moves away from the estimate.

Not checked in this run: hold, clock trees, routing and IR drop. The placed timing uses wire estimates from placement.
