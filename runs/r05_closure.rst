Closure: notch markers, congestion and the clock tree
=====================================================

These runs took the netlist of run 11 through the flow again after three changes of the layout scripts, decided by the router's marker report, the global-route congestion report and a report of the clock trees by level. Every run used the layout tool at 8 threads (3 for the scratch variants, which gave the same results as 8). Run 12 is ``signoff run signoff/m13_rx.toml --record -j 8`` on commit a4cb8d7, whose layout is that of every later run.

Markers at the notch edge
-------------------------

The router's checker has ended every run since run 3 with 13 markers, one at each line-input pin. Each is a short on the pin's own layer (8 on met2 at the notch floor, 5 on met3 at the notch wall) between the pin shape and an unnamed obstruction, drawn as a 2 nm sliver on the outline::

    Short  net li_chan[0]  obstruction  (1489.019, 1012.710) - (1489.021, 1013.010)  met3
    Short  net li_data[0]  obstruction  (1508.960, 992.799) - (1509.100, 992.801)    met2

The pins are where the chip needs them. Each lies on its routing track, ends exactly on the outline, does not cross it, and stands 20 um or more from the inner corner. The cause is in the router, which models the notch of a polygon die as an obstruction, so every pin that touches the notch edge touches that obstruction. The router's own documentation of notch-edge pins says its checker marks them (tools/README.rst, Routing at the notch). Pins set 5, 150 and 300 nm back into the die were still marked, now as spacing violations against the notch, and relaxing the router's edge spacing changed nothing. A pin set back far enough to clear the spacing no longer reaches the outline, and the line-interface block, which abuts these edges, could not meet it. The pins therefore stay on the outline, and the markers stay open with this cause. The sign-off routing check and the kit's DRC deck count none of them (run 12), and OpenROAD's own checker marks none of these pins on the run 11 layout.

Congestion
----------

On the run 11 layout global routing ended with 51 gcell edges over the adjusted capacity by 54 tracks, and with 46 edges by 48 tracks after the repairs at global route. Every such edge still had free tracks, and detailed routing closed. The overflow lay in three places, each at a macro corner where two pin edges meet (runs/r05_congestion_run11.png, red squares):

* the lower left corner of the DS2 context RAM (x 897 to 932, y 1014 to 1070), where the nets to its write port wrap around the macro from the DS2 engine below
* the lower right corner of the DS2 hunt RAM and the alarm counters beside it (x 1373 to 1504, y 304 to 455), 17 edges
* the upper left corner of the DS3 hunt RAM in the DS3 cluster (x 1684 to 1780, y 524 to 607), 15 edges, where cells stood at 88% of the area

.. image:: r05_congestion_run11.png
   :width: 640
   :alt: Gcells over capacity on the run 11 layout

The placer had judged congestion against the full capacity of every layer, while the router keeps 45% of met1 and 35% of met2 back, and it had packed cells up to the macro halos of 2 um. The fixes, all in the placement stage but the last:

* the placer gets the router's layer shares, and aims at 80% of the routing capacity in place of 100%
* a band of 30 um along every macro edge that carries signal pins, corners included, is held to 20% of cells during global placement
* the placement density aims at 0.50 in place of 0.60
* met1 keeps 40% back in place of 45%

Global routing now ends with no gcell edge over capacity, before and after the repairs. Each fix was also left out alone, judged at global route on the same netlist:

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over capacity, first route
     - After repairs
     - Setup at global route (ns)
   * - Run 11
     - 51
     - 46
     - +0.498
   * - All fixes (run 12)
     - 0
     - 0
     - +0.939
   * - Without the routing aim of 80%
     - 1
     - 2
     - +0.879
   * - Without the bands
     - 1
     - 2
     - +0.418
   * - Placement density 0.60
     - 1
     - 1
     - +1.089
   * - met1 keeps 45%
     - 0
     - 1
     - +1.062

Every variant had the new clock tree, and run 11 the old one. The margin to zero is one track on one or two edges, so a change of netlist or placement can bring an edge back. The overflow column of the run table is filled for every row from here on.

Clock tree depth
----------------

flow/clock_levels.tcl walks each clock from its port to the sinks and reports every level, the sinks and the path to the latest sink, one corner a session on the sign-off extraction. The latency in its reports is the late arrival with the 5% derate. On the run 11 layout at ss_100C_1v60, clk reached its registers through 14 to 16 cells:

.. list-table::
   :header-rows: 1

   * - Stage on the path to the latest sink (run 11, ss)
     - Cells
     - Time (ns)
     - Share
   * - Port buffer (clkbuf_16, fanout 1)
     - 1
     - 0.263
     - 5%
   * - Root (clkbuf_16, fanout 1)
     - 1
     - 0.335
     - 7%
   * - Distribution to the gate, fanout 1 to 3
     - 7
     - 2.535
     - 49%
   * - Clock gate (sdlclkp_4 of the DS3 engine)
     - 1
     - 0.452
     - 9%
   * - Tree behind the gate
     - 4
     - 1.542
     - 30%
   * - Total to u_ds3_engine.ev3_line[0]
     - 14
     - 5.128
     -

Every stage was a clock buffer of 0.33 to 0.41 ns, the gated branches set the depth, and the ungated registers were delayed to match them. Three causes were read from the report. Each clock buffer holds two inverting stages, where a clock inverter of drive 4 to 16 takes about 0.17 ns. The 60 um cluster diameter held the leaf clusters to about five registers, not the 20 that the cluster size allows, so the last level had 986 clkbuf_4 of fanout 3. The port buffer drove only the root, which the tree builder had already placed 150 um from the pin. The tree may now use clkinv_4, clkinv_8 and clkinv_16, the clusters span 120 um, and a port is buffered only where the tree's first cell stands over 250 um from its pin (122 um for clk and 27 um for ring_clk now). The slew aim (0.2 ns at ss) and the cluster size stay.

.. list-table::
   :header-rows: 1

   * - clk at ss_100C_1v60
     - Run 11
     - Run 12
   * - Cells from port to register
     - 14 to 16
     - 11 to 14
   * - Clock cells on clk (buffers, inverters, gates)
     - 2,175
     - 1,600
   * - Latest sink, late with derate (ns)
     - 5.128
     - 3.681
   * - Stage time on the latest path (ns)
     - 0.26 to 0.45
     - 0.17 to 0.41

Both clocks at every corner, from the sign-off timing (mean arrival at the registers, earliest, latest, skew and the port registers' distance from the mean, in ns):

.. list-table::
   :header-rows: 1

   * - Corner and clock
     - Run 11 mean
     - Run 12 mean
     - Run 11 skew
     - Run 12 skew
     - Run 11 port skew
     - Run 12 port skew
   * - ss_100C_1v60 clk
     - 4.735
     - 3.423
     - 0.275
     - 0.189
     - 0.137
     - 0.108
   * - ss_100C_1v60 ring_clk
     - 1.146
     - 1.022
     - 0.029
     - 0.027
     - 0.018
     - 0.020
   * - tt_025C_1v80 clk
     - 2.616
     - 1.913
     - 0.162
     - 0.104
     - 0.051
     - 0.053
   * - tt_025C_1v80 ring_clk
     - 0.647
     - 0.589
     - 0.020
     - 0.016
     - 0.014
     - 0.012
   * - ff_n40C_1v95 clk
     - 1.735
     - 1.294
     - 0.116
     - 0.088
     - 0.044
     - 0.030
   * - ff_n40C_1v95 ring_clk
     - 0.442
     - 0.410
     - 0.017
     - 0.011
     - 0.012
     - 0.009

Clock slew at tt stayed at 106 ps against the limit of 150 ps, hold buffers take 0.19% of the cell area (0.21% before), and hold slack rose from +0.037 to +0.061 ns. The tree behind each clock gate is still built of buffers and is now a third of the path, the next place to look if the insertion delay must fall further.

Run 12
------

Run 12 (``signoff run signoff/m13_rx.toml --record -j 8`` on a clean worktree of commit a4cb8d7, 37 minutes) judged this layout and wrote runs/signoff.csv::

    SIGNOFF PASS m13_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Setup slack, func ss (ns)
     - +1.220
     - +1.402
   * - Hold slack, ff (ns)
     - +0.037
     - +0.061
   * - Standard-cell area (um2)
     - 484,684
     - 487,623
   * - Wire length (um)
     - 1,966,460
     - 2,215,300
   * - Power at the workload, estimate (mW)
     - 83.6
     - 83.8
   * - Static IR drop, VPWR and VGND
     - 0.046%, 0.034%
     - 0.046%, 0.034%
   * - Die area (um2), goal at most 5,915,000
     - 5,914,110 (no goal yet)
     - 5,914,110
   * - Router's markers, sign-off DRC
     - 13, 0
     - 13, 0

The project's checks passed on this layout (``make check-floorplan checks``): 45.62% starting utilization on the L, hold buffers 0.19% of the cell area, scan shift through the eight chains and four-state outputs after reset, and SRAM clock pins within 111 ps of the register mean at ss. The wire grew by 13% with the spread placement and the wider escape bands. The mutant check of run 12 still ran the bench of commit a4cb8d7, with the survivors of run 11. DRC density was not checked by the deck.
