Release 2.0
===========

Release 2.0 lays the block out again with the fixes in the RTL (34,059 cells and 9,362 registers after synthesis, against 32,386 and 8,482 for release 1.1's RTL), planned reset trees and spare cells, on release 1.x's outline. The trial layouts below were built with ``make layout-finish`` or ``make layout-route`` at 4 threads and judged at global route, with the whole sign-off of runs 20 and 21 in between. Every layout figure is the flow's own at ss_100C_1v60 unless it names sign-off.

Gap between the context RAMs
----------------------------

The first layout of the new netlist (run 20, on release 1.x's macro places) ended global routing with 51 gcell edges over capacity by 66 tracks, all 59 entries of the congestion report between x = 821 and 904 um and y = 1,421 and 1,470 um::

    [INFO GRT-9010] 51 gcell edges exceed the adjusted capacity by 66 tracks; all have free tracks.
    met2            524826        134063           25.54%             0 /  2 / 63

That is the 83 um gap between the DS1 context RAM's read-port edge (its right edge, x = 823 um) and the DS2 context RAM's write-port edge (x = 906 um), where the two overlapped by 37 um in height. Buffer-stage logic that the larger DS2 engine had pushed above the DS2 context RAM reached the DS1 context RAM's pins and the logic below through that gap. Three moves were tried at global route on the same netlist:

=======================================================  =====================================  ============
Macros                                                   Global route                           Setup (ns)
=======================================================  =====================================  ============
release 1.x places                                       51 edges over, 66 tracks               +0.358
DS1 context RAM 48 um up, DS2 context RAM re-centred     98 edges over (a new corner choke)     -0.279
DS2 context RAM with a 64 um channel to the notch wall   2 edges over, at the gap's foot        +0.874
both of the last two moves, DS2 context RAM kept right   none, tightest area 89%                +0.672
=======================================================  =====================================  ============

The last is taken: the DS1 column's gaps are weighted 1, 2, 2.4 and 0.6, which leaves the column 63 um from the core's top edge, above the 60 um logic channel, and the DS2 context RAM keeps 64 um to the notch wall.

Reset tree
----------

The first tree left its two upper levels to repair. On the routed layout of run 20 repair had chained ten repeaters from the synchronizer's bypass multiplexer to the root buffers and downsized the upper buffers, and the sign-off extraction at ss gave::

    core_reset: 5165 loads, 296 buffers in 4 levels from _25094_/X; insertion 3.218 to 4.859 ns (mean 4.205), skew 1.641 ns
    core_reset: reset assertion at the ds1_* ports, worst slack -1.605 ns at ds1_valid

The design review found the same assertion path (design review, T1). Every level is now held from repair, the leaves are buf_8 and the middle level buf_16, and the synchronizer and its multiplexer are moved to the root. On the next trial's global routes::

    core_reset: 5165 loads, 296 buffers in 4 levels from _25094_/X; insertion 2.630 to 3.122 ns (mean 2.860), skew 0.492 ns; recovery slack +7.619 ns, removal slack +2.500 ns
    core_reset: reset assertion at the ds1_* ports, worst slack +0.540 ns at ds1_valid

Spare clusters
--------------

Clusters planned on the scan stage's first placement ended up to 344 um from the logic of the final placement, because the placement from scratch moved the DS3 accumulators' block 200 um to the right, and 1,458 synthesized cells stood more than 150 um from a cluster. The placement stage now plans as many centres again on its own placement and moves the clusters there. The moved spare flops then had scan wires of up to 1.9 mm to their old neighbours on the chain, so the placement stage also stitches the chains again in the order of its own placement.

Pins and met1 margin
--------------------

The sign-off of run 20 failed its frozen check on 52 pin shapes and 45 places in the pin order, because the pin placer moves pins with the netlist. The floorplan now places every signal pin from the committed footprint of release 1.1 (``flow/m13_rx_footprint.def``). With the pins fixed, every trial left one horizontal edge a track over capacity after the repairs, each time in other dense logic (the DS3 context flops at x = 1,850 um, the DS2 engine channel at x = 1,200 um, the DS1 column at x = 760 um). Placement then judged its routes with more of met1 kept back than the router keeps:

==========================================================  =========================================
Placement: view of met1, density                            Global route (first, after the repairs)
==========================================================  =========================================
40% (the router's own), 0.50                                1 edge over by 1 track
45%, 0.50                                                   1 edge over by 1 track
50%, 0.50                                                   1 edge over by 1 track
50% with met2 at 40% and met3 at 20%, 0.50                  1 edge over by 1 track
55%, 0.50 (pins from the pin placer's grid)                 none
55%, 0.50 (pins drawn exactly as the footprint's)           1 edge, then 1 edge
60%, 0.50                                                   3 edges over by 1 track each
55% with met2 at 40% and met3 and met4 at 15%, 0.50         3 edges, then 2 edges
55%, 0.48                                                   none, then none; tightest area 97%
55%, 0.48, with the spare flops held from repair            3 edges, then 2 edges
55%, 0.47, with the spare flops held from repair            2 edges, then 1 edge; setup +1.097 ns
60%, 0.48, with the spare flops held from repair            1 edge, then 1 edge; setup +0.784 ns
55%, 0.46, with the spare flops held from repair            4 edges, then 2 edges
==========================================================  =========================================

A lower density alone (0.46), a lower cap on swollen cells (0.70), a second full global route after the repairs and global routing without timing each left one to four edges over, and were not taken. The one setting that left none (55% at 0.48) lost it when the spare flops were held from repair, which a resized spare flop called for: the placement stage had sized one up to sdfrtp_2 for its scan wire, and the spare map holds every spare to its master. No setting tried since leaves none, so release 2.0 misses the aim of a global route with no edge over capacity by one edge of one track. The setting taken is 55% at a density of 0.47, which leaves one edge after the repairs and the best setup slack of those tried. Every such edge still has free tracks within the 40% of met1 that global routing keeps back, and detailed routing ends with no violation.
