Nankeen-M13 integration
=======================

``m13_rx`` is a flat hard block in sky130A (sky130_fd_sc_hd) with six SRAM macros and the outline of an L, a 1.5:1 rectangle with its top-right quarter notched. The line-interface block sits in the notch and abuts the two notch edges, where the line input pins are. The DS1 mapper connects at the left edge, and the register ring, scan, clocks and resets come in at the bottom. This guide tells you what the chip must provide around the block and how to use the hand-off views. Port and register behavior is given in the interface specification, and the structure and floorplan in the plan.

Figures and their source
------------------------

Every figure below that comes from a run names it. Run 13 is the release run of the run table (Runs), which built Release 1.0 (commit e233d8b) from a clean checkout and gave SIGNOFF PASS, and "layout of run 13" means the routed layout that run judged, whose hand-off views ``make handoff`` wrote. The figures are kept in one table per topic. You refresh all of them from a later run with::

    python3 scripts/integration_figures.py --run build/signoff/full --views build/handoff --layout build/pnr

which prints each table below from that run's ``report.json`` and timing folders, the hand-off views and the layout's scan chain list. The SPEF comparison comes from ``spef_comparison.txt`` and the timing model figures from ``readback.txt`` in the hand-off folder.

The hand-off run on the release 1.0 layout is a later ``make handoff`` on the layout and sign-off extraction of run 13, which added the shift models. The timing model figures name it.

Release 1.1
~~~~~~~~~~~

Release 1.1 hands over the ECO layout (``build/eco/pnr``), which is release 1.0's routed layout with the fixes of the DS2 hunt and the buffer stage applied as a functional ECO (Runs, Release 1.1). The outline, the pins and their order, the clock trees and the place of every remaining cell are those of release 1.0, so the outline, pin, supply, clock tree, fill and scan chain figures below hold for it as they stand. The figures that the ECO changed are these, from run 18, the release run of release 1.1 (run 16 gave the same figures from the same final DEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 13)
     - Release 1.1 (run 18)
   * - Setup slack at ss_100C_1v60, functional mode
     - +1.402 ns
     - +0.536 ns
   * - Hold slack at ff_n40C_1v95
     - +0.061 ns
     - +0.061 ns
   * - Pins over the 0.75 ns slew limit at ss_100C_1v60
     - 0
     - 0
   * - clk insertion at ss_100C_1v60, skew
     - 3.423 ns, 0.189 ns
     - 3.457 ns, 0.230 ns
   * - Placed cells, standard-cell area
     - 38,979, 487,623 um2
     - 41,656, 504,325 um2
   * - Power at the workload (estimate)
     - 83.85 mW
     - 84.99 mW

Release 1.1 is signed off on the ECO layout (SIGNOFF PASS in run 18). The timing models, SPEF and netlist of ``make handoff`` are those of the ECO layout.

The tables below that name run 13 give release 1.0's layout. For the ECO layout you print them with ``python3 scripts/integration_figures.py --run build/signoff/eco --views build/handoff --layout build/eco/pnr --chains build/pnr/scan_chains.txt`` (the ECO keeps the scan chains).

Hand-off views
--------------

You build the views with ``make handoff``. It writes them to ``build/handoff`` (``HANDOFF_OUT``) from the ECO's database (``HANDOFF_LAYOUT`` and ``HANDOFF_DB``) and takes the parasitics from the ECO's whole sign-off run in ``build/signoff/eco`` (``HANDOFF_SIGNOFF``). flow/handoff.mk names the settings that hand over release 1.0's layout instead. It refuses a sign-off run whose report names another checksum of ``final.def`` than the layout's, so the SPEF always belongs to the layout it is handed over with. The views are taken from the database as it stands and never start a layout stage.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``m13_rx.gds``
     - layout with the SRAM macros merged
   * - ``m13_rx.lef``
     - abstract with pins, obstructions over the L and the met5 supply straps
   * - ``lib/m13_rx_<corner>.lib``
     - functional timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``lib/m13_rx_shift_<corner>.lib``
     - scan shift timing model at the same corners
   * - ``spef/m13_rx_<corner>.spef``
     - the extraction that sign-off timed, at each corner
   * - ``m13_rx_func.sdc``, ``m13_rx_shift.sdc``
     - constraints of both modes, written after the clock tree
   * - ``m13_rx.v``
     - routed netlist without fill and taps
   * - ``m13_rx_pins.txt``
     - every signal pin with its edge, layer and position
   * - ``m13_rx_dont_use.tcl``, ``cell_list.py``, ``check_cells.py``
     - the restricted cell list, the script that derives it and the script that checks a netlist against it
   * - ``spef_comparison.txt``
     - the sign-off extraction against the flow's own on the worst paths of each corner
   * - ``readback.txt``
     - the read-back of the LEF and each Liberty of both modes in a chip-side session
   * - ``manifest.txt``
     - size and checksum of every file above, with the checksums of the database and ``final.def``

The boundary constraints for the chip are not generated. They are in ``constraints/m13_rx_boundary.sdc`` (see Boundary constraints).

Outline and notch
-----------------

The die is the L below, in um from the block's origin (layout of run 13). The notch is 1,489.480 x 992.800 um, from x = 1,489.020 to 2,978.500 and y = 992.800 to 1,985.600. The LEF gives the bounding box as ``SIZE 2978.5 BY 1985.6`` and obstructs every layer from nwell to met5 over the two rectangles of the L only, so the notch carries no obstruction, pin or wire of the block and the line-interface block can fill it.

======  =========  =========
Corner  x (um)     y (um)
======  =========  =========
1       0.000      0.000
2       0.000      1985.600
3       1489.020   1985.600
4       1489.020   992.800
5       2978.500   992.800
6       2978.500   0.000
======  =========  =========

Signal pins
-----------

The block has 74 signal pins. Pins on the bottom edge and the notch floor are on met2, and pins on the left edge and the notch wall are on met3. Each position below is the center of the pin shape, from the pin order file of the layout of run 13. The pin order file names the notch floor ``top`` and the notch wall ``right``, because each pin takes the nearest side of the outline. Pin shapes are 0.14 x 0.485 um on the bottom edge, 0.14 x 1.0 um on the notch floor, 0.8 x 0.3 um on the left edge and 1.0 x 0.3 um on the notch wall, and each touches the outline.

Left edge (met3, x = 0.400 um, DS1 mapper):

============  =========
Pin           y (um)
============  =========
ds1_valid     1252.900
ds1_ready     1258.340
ds1_data[2]   1262.420
ds1_data[6]   1263.780
ds1_data[0]   1265.140
ds1_data[3]   1267.860
ds1_data[7]   1270.580
ds1_data[1]   1271.940
ds1_data[5]   1276.020
ds1_data[4]   1280.100
ds1_trib[3]   1308.660
ds1_trib[6]   1314.100
ds1_trib[7]   1319.540
ds1_trib[0]   1339.940
ds1_trib[8]   1341.300
ds1_trib[1]   1346.740
ds1_trib[5]   1348.100
ds1_trib[2]   1352.180
ds1_trib[4]   1353.540
============  =========

Bottom edge (met2, y = 0.242 um):

================  =========
Pin               x (um)
================  =========
scan_in[0]        40.710
scan_in[1]        41.630
scan_in[2]        42.550
scan_in[3]        43.470
scan_out[5]       603.750
scan_out[1]       605.590
scan_out[4]       606.510
scan_out[7]       607.430
scan_out[6]       608.350
scan_out[0]       610.190
scan_out[2]       612.030
scan_out[3]       612.950
ring_in_data[5]   1423.470
ring_in_data[6]   1424.390
ring_in_data[7]   1425.310
ring_in_data[4]   1426.230
ring_in_sof       1427.150
ring_in_valid     1428.070
ring_in_data[1]   1433.590
ring_clk          1434.510
ring_in_data[0]   1447.390
ring_in_data[3]   1452.910
ring_in_data[2]   1462.110
ring_out_sof      1465.790
ring_out_data[1]  1471.310
ring_out_data[5]  1472.230
ring_out_data[7]  1474.070
ring_out_valid    1475.910
ring_out_data[0]  1477.750
ring_out_data[6]  1478.670
ring_out_data[4]  1480.510
ring_out_data[2]  1481.430
ring_out_data[3]  1482.350
ring_rst_n        1483.270
test_mode         1545.830
rst_n             1605.630
clk               1613.910
scan_en           1709.590
scan_in[4]        2935.030
scan_in[5]        2935.950
scan_in[6]        2936.870
scan_in[7]        2937.790
================  =========

Notch wall (met3, x = 1488.520 um, line-interface block):

============  =========
Pin           y (um)
============  =========
li_chan[0]    1012.860
li_chan[1]    1017.620
li_chan[2]    1021.700
li_chan[3]    1026.460
li_valid      1031.220
============  =========

Notch floor (met2, y = 992.300 um, line-interface block):

============  =========
Pin           x (um)
============  =========
li_data[0]    1509.030
li_data[1]    1513.630
li_data[2]    1518.230
li_data[3]    1522.830
li_data[4]    1527.430
li_data[5]    1532.030
li_data[6]    1536.630
li_data[7]    1541.230
============  =========

Supply pins and metal
---------------------

The block routes its signals on met1 to met4. Its grid uses met1 rails, met4 straps at a 54.4 um pitch and met5 straps over the whole L, and its supply pins are those met5 straps. Met5 carries nothing else of the block, and the rest of met5 over the block belongs to the chip. Connect the chip's grid to every strap, because the IR-drop figures below assume a source on each one.

====  ================================================================================
Pin   met5 straps (LEF of the layout of run 13)
====  ================================================================================
VPWR  71 horizontal straps, 1.6 um wide, 27.2 um pitch, the first centered at y = 48.96 um
VGND  71 horizontal straps, 1.6 um wide, 27.2 um pitch, the first centered at y = 35.36 um
====  ================================================================================

The straps run from x = 20.24 um to 2,958.26 um below the notch and to 1,487.42 um beside it, so VPWR and VGND alternate every 13.6 um.

Clocks
------

``clk`` runs at 80 MHz and ``ring_clk`` at 25 MHz. The two are asynchronous, and every crossing inside the block passes a synchronizer or a held handshake. The ring protocol needs ``clk`` to run at least twice as fast as ``ring_clk``. In scan shift both clocks run at 20 MHz with ``test_mode`` and ``scan_en`` at 1.

Inside the block each clock pin drives one sky130_fd_sc_hd__clkbuf_16 at the root of its tree. The table gives the arrival of the rising edge at the register clock pins, counted from the block's clock pin, with the SRAM clock pins and clock gates left out. Port skew is the largest distance of a register on a port path from the mean, which sign-off holds to 3% of the period or 500 ps, whichever is larger.

============  ========  =========  ========  ========  ======  =====  =========
Corner        Clock     Registers  Mean      Earliest  Latest  Skew   Port skew
============  ========  =========  ========  ========  ======  =====  =========
ss_100C_1v60  clk       8177       3.423     3.315     3.504   0.189  0.108
ss_100C_1v60  ring_clk  305        1.022     1.002     1.028   0.027  0.020
tt_025C_1v80  clk       8177       1.913     1.847     1.950   0.104  0.053
tt_025C_1v80  ring_clk  305        0.589     0.577     0.593   0.016  0.012
ff_n40C_1v95  clk       8177       1.294     1.239     1.327   0.088  0.030
ff_n40C_1v95  ring_clk  305        0.410     0.402     0.413   0.011  0.009
============  ========  =========  ========  ========  ======  =====  =========

All figures in ns, from run 13. The trees are built of clock buffers and clock inverters of drive 4 to 16, with 11 to 14 cells from the ``clk`` pin to a register (5 for ``ring_clk``), and 28 clock gates inside the ``clk`` tree. Clock slew at the registers is 106 ps at tt_025C_1v80. The timing models carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, so your clock tree tool can read it from there.

The port budgets below count from the mean arrival, so you must balance the chip's clock tree to it at the two neighbors. The registers of the line-interface block that launch ``li_*`` and the registers of the DS1 mapper that launch ``ds1_ready`` and capture ``ds1_valid``, ``ds1_trib`` and ``ds1_data`` must be clocked at the block's mean ``clk`` arrival (3.423 ns after the ``clk`` pin at ss_100C_1v60, 1.913 ns at tt_025C_1v80 and 1.294 ns at ff_n40C_1v95). Any offset comes out of the neighbor's budget. A neighbor clocked late takes it from the ``li_*`` budget of 5.0 ns and from the hold margin at ``ds1_*``, and a neighbor clocked early takes it from the hold margin at ``li_*`` and from the ``ds1_*`` budget of 6.25 ns. The register ring is balanced the same way to the mean ``ring_clk`` arrival, against budgets of 18 ns.

Port budgets
------------

The budgets are the time that the neighbor takes outside the block, counted from the clock edge as it reaches the block's registers (the mean arrival above). The minimum delay on every port is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget outside the block
   * - ``li_*``
     - input
     - ``clk``
     - 5.0 ns of 12.5, from the abutting line-interface block
   * - ``ds1_valid``, ``ds1_trib``, ``ds1_data``
     - output
     - ``clk``
     - 6.25 ns of 12.5
   * - ``ds1_ready``
     - input
     - ``clk``
     - 6.25 ns of 12.5
   * - ``ring_in_*``
     - input
     - ``ring_clk``
     - 18 ns of 40
   * - ``ring_out_*``
     - output
     - ``ring_clk``
     - 18 ns of 40
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - input, output
     - ``clk``
     - half the period, 25 ns in shift
   * - ``scan_in[7]``, ``scan_out[7]``
     - input, output
     - ``ring_clk``
     - half the period, 25 ns in shift

The block's constraints assume that each clock port is driven by a sky130_fd_sc_hd__clkbuf_8, every other input by a sky130_fd_sc_hd__buf_2, and every output sees 10 fF. With weaker drivers or larger loads the budgets no longer hold. ``ds1_valid``, ``ds1_trib`` and ``ds1_data`` come straight from flops. The line bus has no ready, so the line-interface block can send one byte every cycle and the block takes it.

Timing models
-------------

The block has one timing model for each corner and mode:

.. list-table::
   :header-rows: 1

   * - File
     - Library
     - Mode
     - Constraints
   * - ``lib/m13_rx_<corner>.lib``
     - ``m13_rx_<corner>``
     - functional
     - ``m13_rx_func.sdc``, ``clk`` at 80 MHz, ``ring_clk`` at 25 MHz, ``test_mode`` and ``scan_en`` at 0
   * - ``lib/m13_rx_shift_<corner>.lib``
     - ``m13_rx_shift_<corner>``
     - scan shift
     - ``m13_rx_shift.sdc``, both clocks at 20 MHz, ``test_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` at 1

Each model comes from a session with only that corner loaded, the sign-off extraction and its mode's constraints without the driving cells, so your own drivers are added when you use it. The setup and hold arcs of the inputs are relative to the block's clock pin and include the block's clock tree and its 5% early and late derates. Every library names its cell ``m13_rx``, so a timing session or scene must read the models of one mode only. Use the models as follows:

* Time the chip with propagated clocks. With ideal clocks, OpenSTA takes the model's clock tree path off the capture clock and the port checks move by the insertion delay.
* Apply your own 5% early and late ``-cell_delay`` derate to the block's instance, as to every other cell. The clock-to-output arcs carry no derate, and with it they match the block's timing. Do not derate the block's timing checks (``-cell_check``), because the input arcs already hold the derate.
* Add your own clock uncertainty. The models leave out the block's (0.375 ns for setup and 0.05 ns for hold).
* Time functional operation and capture cycles with the functional models, and scan shift with the shift models.
* In shift, hold ``test_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` at 1 by case analysis, as ``m13_rx_shift.sdc`` does. The shift models have no arc on these four pins, because the block's shift constraints hold them constant, so the models cannot tell you when one of them moves.

The shift models carry a setup and a hold arc on every ``scan_in`` bit and a clock-to-output arc on every ``scan_out`` bit, each on the clock of its chain (``ring_clk`` for chain 7, ``clk`` for chains 0 to 6). A Liberty arc does not depend on the clock period, and case analysis on ``scan_en`` leaves both the data and the scan arcs of the scan flops in place. The scan arcs of the two modes are therefore the same, and the shift models differ from the functional ones only in having no arc on ``rst_n`` and ``ring_rst_n``. Compared table by table, the files of the hand-off run on the release 1.0 layout agree within 0.01 ps apart from those two arcs. The shift models also hold the arcs of the data ports, which are compared in the functional models only.

With ``test_mode`` at 1 each reset synchronizer passes its pin straight through, so ``rst_n`` and ``ring_rst_n`` reach the registers that they reset without passing a flop. Neither mode's constraints time that path, because the functional constraints hold ``test_mode`` at 0 and the shift constraints hold both resets at 1. Keep both resets released while ``test_mode`` is 1, or time the bypass yourself.

The scan port figures of the shift models are given below, in ns from the clock edge at the block's clock pin (hand-off run on the release 1.0 layout). Setup is the time that data must arrive before that edge, hold the time that it must stay after it, and clock to output the time from the edge to a change at the pin with a 10 fF load. Each figure is taken with the 5% derates applied as described above.

============  =================  ================  ==============  ====================  ====================
Corner        Ports              Setup             Hold            Clock to output, max  Clock to output, min
============  =================  ================  ==============  ====================  ====================
ss_100C_1v60  ``scan_in[0:6]``   -1.772 to -0.736  1.524 to 2.423
ss_100C_1v60  ``scan_in[7]``     0.998             -0.457
ss_100C_1v60  ``scan_out[0:6]``                                    5.500 to 6.419        4.940 to 5.702
ss_100C_1v60  ``scan_out[7]``                                      3.266                 2.810
tt_025C_1v80  ``scan_in[0:6]``   -1.059 to -0.489  0.898 to 1.379
tt_025C_1v80  ``scan_in[7]``     0.478             -0.191
tt_025C_1v80  ``scan_out[0:6]``                                    3.009 to 3.524        2.685 to 3.124
tt_025C_1v80  ``scan_out[7]``                                      1.709                 1.534
ff_n40C_1v95  ``scan_in[0:6]``   -0.749 to -0.396  0.649 to 0.961
ff_n40C_1v95  ``scan_in[7]``     0.257             -0.089
ff_n40C_1v95  ``scan_out[0:6]``                                    2.014 to 2.336        1.800 to 2.075
ff_n40C_1v95  ``scan_out[7]``                                      1.122                 1.004
============  =================  ================  ==============  ====================  ====================

Every figure moves the same way from ss_100C_1v60 through tt_025C_1v80 to ff_n40C_1v95. The clock-to-output figures fall by a factor of 2.7 to 2.9 from ss to ff, close to that of the ``clk`` insertion delay (2.6), and the hold figures of chains 0 to 6 by 2.3 to 2.6. Chains 0 to 6 need more hold than chain 7 because the ``clk`` tree is about three times as deep as the ``ring_clk`` tree (see Clocks).

``make handoff`` checks the models in a chip-side session (``scripts/check_handoff.py``, in OpenROAD). For each corner and mode, the session reads the LEF and that Liberty, instantiates the block under a chip top built from the RTL port list, times the mode's ports from propagated clocks with the derates above, and compares setup, hold and clock-to-output with the routed design's own port paths in the same mode and corner. The functional models are compared at every ``li_*``, ``ds1_*``, ``ring_in_*`` and ``ring_out_*`` port, and the shift models at every ``scan_in`` and ``scan_out`` bit. Each of those ports must also have its setup and hold arcs, or its clock-to-output arc, on its own clock in the Liberty, and each library must carry the name in the table above. The tolerance is 10 ps. The same check compares the ports of the LEF and of every Liberty with the RTL by name, direction and bus order, the LEF's size and outline with the die, and every LEF pin with the pin order file.

The hand-off run on the release 1.0 layout passed all 53 items. The largest differences between model and routed design, in ps, were:

============  ==============  ===============  ============  =============
Corner        Func inputs     Func outputs     ``scan_in``   ``scan_out``
============  ==============  ===============  ============  =============
ss_100C_1v60  0.0             4.6              0.0           8.0
tt_025C_1v80  0.0             2.5              0.0           3.0
ff_n40C_1v95  0.0             1.2              0.0           1.5
============  ==============  ===============  ============  =============

Input differences are under 0.05 ps. The functional figures are those of run 13. Each output arc is a table over load whose first two points lie at about 2 to 3 fF and 96 fF, and the 10 fF load is interpolated between them, so the clock-to-output arcs read a few ps off. The ``scan_out`` arcs curve most between those points at ss_100C_1v60, where the maximum reads up to 8.0 ps late and the minimum up to 5.3 ps early.

Extraction
----------

The SPEF of the hand-off is the extraction that sign-off timed. The flow's own extraction uses the same rules files but the layout tool's via resistances, and it reads setup worse at every corner. The table compares the two on the worst setup and hold path of each corner in the functional mode (layout and sign-off extraction of run 13). Differences are the flow's extraction minus sign-off's.

============  =====  ========  ========  ==========  ==========  =====================================================
Corner        Check  Sign-off  Flow      Slack (ps)  Arrival     Path
                     slack     slack                 (ps)
============  =====  ========  ========  ==========  ==========  =====================================================
ss_100C_1v60  setup  +1.400    +1.287    -112.9      +72.8       ``u_ds2_engine.u_ds2_ctx_ram.rd_data[24]`` to ``u_ds2_engine.key_word[36][1]``
ss_100C_1v60  hold   +0.334    +0.348    +14.5       +7.4        ``ring_in_data[6]`` to ``u_ring_node.line_data[6]``
tt_025C_1v80  setup  +4.128    +4.090    -38.2       -20.4       ``ds1_ready`` to ``u_buffer_stage.out_rd[1]``
tt_025C_1v80  hold   +0.134    +0.141    +6.6        -1.9        ``ring_in_data[6]`` to ``u_ring_node.line_data[6]``
ff_n40C_1v95  setup  +4.773    +4.749    -23.7       -20.1       ``ds1_ready`` to ``u_buffer_stage.out_rd[1]``
ff_n40C_1v95  hold   +0.061    +0.065    +4.2        -2.1        ``ring_in_data[6]`` to ``u_ring_node.line_data[6]``
============  =====  ========  ========  ==========  ==========  =====================================================

Slack is in ns. On the flow's extraction alone the worst setup path at ss_100C_1v60 ends at ``u_ds2_engine.key_word[9][0]`` with +1.286 ns. The hand-off session's slack on the sign-off extraction matches run 13's report within 0.1 ps at tt_025C_1v80 and ff_n40C_1v95 and within 1.4 ps at ss_100C_1v60.

Boundary constraints
--------------------

Every crossing between ``clk`` and ``ring_clk`` lies inside the block. Each leaves a register of the register handshake (``u_config.reg_ack``, ``reg_in_reset``, ``reg_found`` and ``reg_rdata`` toward the ring node, ``u_ring_node.reg_req``, ``reg_wdata``, ``reg_write`` and ``reg_addr`` toward the core) and passes a two-flop synchronizer or is held by the request and acknowledge handshake. The block bounds each direction to the shorter period with ``set_max_delay -ignore_clock_latency`` and drops the hold check between the clocks. Every port belongs to one clock, so no path enters the block on one clock and is captured on the other. The timing models therefore hold no crossing, and the exceptions that they leave out cover only paths inside the block, which sign-off has timed.

What you must apply at the boundary:

.. list-table::
   :header-rows: 1

   * - Pins
     - Rule
   * - ``clk``, ``ring_clk``
     - Drive them from asynchronous clocks, with ``clk`` at least twice as fast as ``ring_clk``. With the timing models you may relate the two clocks as the rest of the chip needs. When you time the block from its netlist, leave them related and apply the crossing bounds of the fragment. A clock group or false path between them would remove the bounds.
   * - ``li_*``, ``ds1_*``
     - time against ``clk`` only, with the budgets above
   * - ``ring_in_*``, ``ring_out_*``
     - time against ``ring_clk`` only, with the budgets above
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous. Bound each from the chip's reset source to one period of its own clock with ``-ignore_clock_latency``, with no hold check.
   * - ``test_mode``, ``scan_en``
     - static. Hold both at 0 by case analysis in the functional mode, and both at 1 with both resets at 1 in the shift mode.

``constraints/m13_rx_boundary.sdc`` applies these rules. Source it after you create your clocks, with the block's instance, your clocks at its two clock pins and the mode set:

.. code-block:: tcl

    set m13_rx_instance u_m13_rx
    set m13_rx_core_clock core_clk
    set m13_rx_ring_clock ring_clk
    set m13_rx_mode func
    source constraints/m13_rx_boundary.sdc

It finds the handshake registers only when the block is read from its netlist, and then adds the crossing bounds. With the timing models the reset bound counts the model's setup arc, which holds the block's clock tree, so it reads looser than one period by about the insertion delay. Keep your reset path well inside one period in that case. The fragment was read in OpenROAD against the ss_100C_1v60 model and in OpenSTA against the routed netlist with the sign-off extraction, where it bounded 35 registers toward the ring node and 50 toward the core, and no path between the clocks was left timed as synchronous.

Power grid and IR drop
----------------------

The specification's limit on static IR drop is 3% of the supply on each rail, 54 mV at 1.80 V. The block's share is measured from its met5 supply pins with an ideal source on every strap, at tt_025C_1v80 and the workload's activity, and the rest is left for the chip's grid up to those pins.

====  ===================  ===================  =================  =================
Rail  Block's drop (%)     Block's drop (mV)    Left for chip (%)  Left for chip (mV)
====  ===================  ===================  =================  =================
VPWR  0.046                0.83                 2.954              53.2
VGND  0.034                0.62                 2.966              53.4
====  ===================  ===================  =================  =================

Figures from run 13. The worst drop is at the DS3 hunt RAM for VPWR and the DS2 context RAM for VGND. The SRAM power that drives it is an estimate (see SRAM estimates).

Power
-----

Power at the workload (the bench's workload test, functional mode, tt_025C_1v80, 12.5 ns and 40 ns clocks), from run 13:

=============================  ========
Figure                         mW
=============================  ========
Total                          83.85
Internal                       39.17
Switching                      14.60
Leakage                        0.08
Clock network                  11.60
Sequential                     17.68
Combinational                  8.31
SRAM macros                    46.27
=============================  ========

The activity comes from a simulation without cell delays, so glitch power is left out. The SRAM figure is the typical-only Liberty power of the six macros with 5 mW added to each, so the total is an estimate.

Fill and density
----------------

The block holds standard-cell fill in every free site of its rows, and tap cells. It holds no decap cells and no metal fill on any layer. The counts below are from the layout of run 13.

================================  =======
Cell                              Count
================================  =======
sky130_fd_sc_hd__fill_8           195,863
sky130_fd_sc_hd__fill_4           18,584
sky130_fd_sc_hd__fill_2           39,400
sky130_fd_sc_hd__fill_1           42,680
sky130_fd_sc_hd__tapvpwrvgnd_1    36,942
================================  =======

The block's DRC run (236 KLayout rules in run 13) did not check density. Metal fill and the density checks of every layer are left to you: fill over the block's area on the merged chip layout with your fill tool, keeping to the spacing from the block's own shapes, and run the density rules on the whole chip. Met5 over the block is free outside the supply straps.

Resets
------

==============  ==============  ======================  ===========================================
Pin             Clock           Synchronizer            Bypass
==============  ==============  ======================  ===========================================
``rst_n``       ``clk``         ``u_core_reset_sync``,  ``test_mode`` at 1 drives the core reset
                                two flops               from the pin
``ring_rst_n``  ``ring_clk``    ``u_ring_reset_sync``,  ``test_mode`` at 1 drives the ring reset
                                two flops               from the pin
==============  ==============  ======================  ===========================================

* Drive ``rst_n`` and ``ring_rst_n`` low for at least two cycles of their own clock, with that clock running. They are asynchronous at the pins, and each synchronizer takes both assertion and release onto its own clock.
* Either reset can be asserted alone. A core reset leaves the ring forwarding frames, and an access to this block answers ``NOT_READY`` until the core has left reset. A ring reset leaves the core framing with its configuration.
* Hold ``test_mode`` and ``scan_en`` at 0 in functional use.
* The SRAMs are never reset. After power-up, assert ``rst_n`` once, and nothing from before it reaches a port.

The full rules are in the interface specification, Clocks and resets.

Scan
----

Every flop is a scan flop in one of eight chains, stitched by the layout flow. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``ring_clk`` flops, so no chain changes clock and none needs a lockup latch. To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets at 1, and run both clocks at 20 MHz (50 ns). Capture cycles use the functional clocks at no more than their functional rate. Each ``scan_in`` and ``scan_out`` has half a period of its chain's clock outside the block. Connect each pair to your test controller.

=====  ============  ==============  ===============  =====
Chain  Clock         In              Out              Flops
=====  ============  ==============  ===============  =====
0      ``clk``       ``scan_in[0]``  ``scan_out[0]``  1169
1      ``clk``       ``scan_in[1]``  ``scan_out[1]``  1168
2      ``clk``       ``scan_in[2]``  ``scan_out[2]``  1168
3      ``clk``       ``scan_in[3]``  ``scan_out[3]``  1168
4      ``clk``       ``scan_in[4]``  ``scan_out[4]``  1168
5      ``clk``       ``scan_in[5]``  ``scan_out[5]``  1168
6      ``clk``       ``scan_in[6]``  ``scan_out[6]``  1168
7      ``ring_clk``  ``scan_in[7]``  ``scan_out[7]``  305
=====  ============  ==============  ===============  =====

Chain lengths are from the scan chain list of the layout of run 13. Each chain shifts in its first bit on ``scan_in`` and shows it on ``scan_out`` one chain length later.

Cell list
---------

Every cell of the block is on the restricted cell list that the foundry's yield review approved, and the chip must keep to it too. ``cell_list.py`` derives the list from the installed sky130_fd_sc_hd library, as removals only, so you derive it on your own machine rather than copy it:

.. code-block:: sh

    python3 cell_list.py --pdk-root $PDK_ROOT --out kit
    diff kit/dont_use.tcl m13_rx_dont_use.tcl

The script writes ``dont_use.txt``, ``dont_use.tcl`` (the Tcl list ``dont_use_cells``), ``dont_use.mk`` (``DONT_USE_CELLS`` for OpenROAD-flow-scripts) and ``approved.txt``. The ``diff`` must be empty, which shows that your library gives the list that the block was built with (96 cells removed and 349 approved from the library installed here). Bar the removed cells in every step that picks cells on its own, which are synthesis, placement repair, the clock tree, hold repair and fill, for example with ``source kit/dont_use.tcl`` and ``set_dont_use $dont_use_cells`` in each OpenROAD step. Then check the chip's netlist:

.. code-block:: sh

    python3 check_cells.py chip.v --approved kit/approved.txt

It names every instance outside the approved list and exits 1 if there is one. The block's SRAM macros are allowed.

SRAM estimates
--------------

The six SRAM macros have only typical-corner views (1.8 V, 25 C). Their timing is taken from those views with a 10% derate, and their power with 5 mW added to each macro. Every figure in the block's timing models or power report that involves an SRAM is therefore an estimate, including the IR drop.
