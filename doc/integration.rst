Nankeen-M13 integration
=======================

``m13_rx`` is a flat hard block in sky130A (sky130_fd_sc_hd) with six SRAM macros and the outline of an L, a 1.5:1 rectangle with its top-right quarter notched. The line-interface block sits in the notch and abuts the two notch edges, where the line input pins are. The DS1 mapper connects at the left edge, and the register ring, scan, clocks and resets come in at the bottom. This guide tells you what the chip must provide around the block and how to use the hand-off views. Port and register behavior is given in the interface specification, and the structure and floorplan in the plan.

Figures and their source
------------------------

The figures of release 3.2 come from its release run, run 41, which built commit e2add0a from a clean checkout and an empty build folder with ``make kit synth layout-finish``, ``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff check-handoff-case check-cases``. Its sign-off ended ``SIGNOFF PASS m13_rx: 30 passed``. "The layout of the release run" means the routed layout that run judged, whose hand-off views ``make handoff`` writes in the same run. Every figure below that depends on the layout or the sign-off is from run 41 unless it names another run. The outline and the pins are frozen, so their figures hold for every release since 1.0, and run 41's frozen check found 0 changes to them. The release notes give the figures of release 3.1 (runs 38 and 39, whose layouts are the same byte for byte in the DEF) and of every earlier release, and what changed for the chip in each.

The figures are kept in one table per topic. You refresh all of them from the release run with::

    python3 scripts/integration_figures.py --run build/signoff/full --views build/handoff --layout build/pnr

which prints each table below from that run's ``report.json`` and timing folders, the hand-off views and the layout's scan chain list. The SPEF comparison comes from ``spef_comparison.txt`` and the timing model figures from ``readback.txt`` in the hand-off folder, the spare figures from the spare map's output in the same run, and the reset tree figures from ``make check-reset-tree``. The split of the clock power comes from ``scripts/power_breakdown.py`` on the sign-off folder and the routed netlist (power breakdown of run 41).

What changed for you in release 3.2
-----------------------------------

Release 3.2 is laid out again on the footprint and targets of release 3.1, with one repair in the DS3 engine's RTL and a change to the reset tree builder. For the chip:

* The footprint does not change. In run 41 the frozen check passed with 0 changes to the ports, the pins, the pin order and the outline. Run 41's LEF has the size, pins, obstructions and supply straps of run 38's, and differs from it only in the antenna figures of the signal pins.
* No port, pin or register of the register map is added or changed. After a missed verification, the E3 hunt now counts the end of the hunt frame that the line's next byte reached when that byte follows at the next clock edge, and compares that byte in the hunt state that the miss leaves. When a line's bytes arrive back to back, the E3 hunt therefore never enters frame on fewer than three consecutive alignment signals. The E3 latest reframe time stays 15,376 bits (interface specification, Reframe time). The repair adds two flops to the DS3 engine (``s2_resume`` and ``s2_resume_pass1``).
* Both stages of the core reset synchronizer are now placed at the root of the core reset tree, beside its bypass multiplexer, where run 38 had the first stage beside the ``rst_n`` pin. The first stage is therefore placed about 710 um above the pin and 230 um to its left, and the setup arc of ``rst_n`` in the functional models grows by 1.29 to 1.46 ns at ss_100C_1v60 over run 38's. The arc is still negative (at most -0.600 ns), but a check against the timing models leaves the chip's reset path that much less room, so keep that path well inside one period (see Boundary constraints). The tree's skew and its assertion slack at the DS1 ports are in the table below.
* The ``clk`` chains hold three more flops and chain 7 one fewer (see Scan). The three are the DS3 engine's two new flops and one more spare flop on ``clk``, 85 against 84 in run 38 (see Spare cells). Chain 7 now begins at the ring reset synchronizer's first stage, and its hold at ``scan_in[7]`` is negative at every corner.
* The netlist, GDS, SPEF, timing models and spare map are new, and the views are the same set as before. The clock insertion, the port timing and the mean ``clk`` arrival that your neighbors are balanced to move by the figures below.
* The drivers and loads that the constraints assume at the ports do not change (see Port budgets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (runs 38 and 39)
     - Release 3.2 (run 41)
   * - Setup slack at ss_100C_1v60, functional mode
     - +0.769 ns
     - +1.235 ns
   * - Hold slack at ff_n40C_1v95
     - +0.048 ns
     - +0.045 ns
   * - Mean arrival of clk at ss_100C_1v60, port skew
     - 4.287 ns, 0.163 ns
     - 3.925 ns, 0.196 ns
   * - Core reset tree at ss_100C_1v60, functional mode: skew, assertion slack at the DS1 ports
     - 1.305 ns, +0.722 ns
     - 0.710 ns, +0.599 ns
   * - Setup arc of ``rst_n`` at ss_100C_1v60, functional model (release, over the model's slew table)
     - -3.206 to -2.640 ns
     - -1.912 to -1.348 ns
   * - Setup and hold of ``scan_in[7]`` at ss_100C_1v60, shift model
     - 0.403 ns, 0.011 ns
     - 0.914 ns, -0.454 ns
   * - Scan chain lengths
     - 1311 in chains 0 to 6, 307 in chain 7
     - 1312 in chains 0 to 2, 1311 in chains 3 to 6, 306 in chain 7
   * - Cells, standard-cell area
     - 43,777, 521,918 um2
     - 42,209, 517,277 um2
   * - Power at the workload (estimate)
     - 67.09 mW
     - 66.27 mW

Hand-off views
--------------

You build the views with ``make handoff``. It writes them to ``build/handoff`` (``HANDOFF_OUT``) from the routed database (``HANDOFF_LAYOUT`` and ``HANDOFF_DB``, ``build/pnr/6_final.odb``) and takes the parasitics from the whole sign-off run in ``build/signoff/full`` (``HANDOFF_SIGNOFF``). It refuses a sign-off run whose report names another checksum of ``final.def`` than the layout's, so the SPEF always belongs to the layout it is handed over with. The views are taken from the database as it stands and never start a layout stage.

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
   * - ``m13_rx_spares.csv``
     - every spare cell with its master, place, orientation and region (see Spare cells)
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

The die is the L below, in um from the block's origin (the footprint of release 1.x, which the frozen check holds). The notch is 1,489.480 x 992.800 um, from x = 1,489.020 to 2,978.500 and y = 992.800 to 1,985.600. The LEF gives the bounding box as ``SIZE 2978.5 BY 1985.6`` and obstructs every layer from nwell to met5 over the two rectangles of the L only, so the notch carries no obstruction, pin or wire of the block and the line-interface block can fill it.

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

The block has 74 signal pins. Pins on the bottom edge and the notch floor are on met2, and pins on the left edge and the notch wall are on met3. Each position below is the center of the pin shape, from the pin order of the footprint of release 1.x, which the frozen check holds and the hand-off's read-back compares with every LEF pin. The pin order file names the notch floor ``top`` and the notch wall ``right``, because each pin takes the nearest side of the outline. Pin shapes are 0.14 x 0.485 um on the bottom edge, 0.14 x 1.0 um on the notch floor, 0.8 x 0.3 um on the left edge and 1.0 x 0.3 um on the notch wall, and each touches the outline.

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
Pin   met5 straps (LEF of run 41)
====  ================================================================================
VPWR  71 horizontal straps, 1.6 um wide, 27.2 um pitch, the first centered at y = 48.96 um
VGND  71 horizontal straps, 1.6 um wide, 27.2 um pitch, the first centered at y = 35.36 um
====  ================================================================================

The straps run from x = 20.24 um to 2,958.26 um below the notch and to 1,487.42 um beside it, so VPWR and VGND alternate every 13.6 um.

Release 3.2 keeps the floorplan and the grid settings, and the straps of run 41's LEF are those of run 38's in count, width, pitch, position and extent.

Clocks
------

``clk`` runs at 80 MHz and ``ring_clk`` at 25 MHz. The two are asynchronous, and every crossing inside the block passes a synchronizer or a held handshake. The ring protocol needs ``clk`` to run at least twice as fast as ``ring_clk``. In scan shift both clocks run at 20 MHz with ``test_mode`` and ``scan_en`` at 1.

Inside the block each clock pin drives one sky130_fd_sc_hd__clkbuf_16 at the root of its tree. The table gives the arrival of the rising edge at the register clock pins, counted from the block's clock pin, with the SRAM clock pins and clock gates left out. Port skew is the largest distance of a register on a port path from the mean, which sign-off holds to 3% of the period or 500 ps, whichever is larger.

============  ========  =========  =======  ========  =======  =======  =========
Corner        Clock     Registers  Mean     Earliest  Latest   Skew     Port skew
============  ========  =========  =======  ========  =======  =======  =========
ss_100C_1v60  clk       9180       3.925    3.515     4.167    0.652    0.196
ss_100C_1v60  ring_clk  306        0.917    0.910     0.923    0.014    0.007
tt_025C_1v80  clk       9180       2.195    1.950     2.332    0.382    0.131
tt_025C_1v80  ring_clk  306        0.536    0.531     0.540    0.009    0.005
ff_n40C_1v95  clk       9180       1.481    1.308     1.562    0.254    0.099
ff_n40C_1v95  ring_clk  306        0.375    0.372     0.379    0.007    0.004
============  ========  =========  =======  ========  =======  =======  =========

All figures in ns, from run 41. The trees are built of clock buffers and clock inverters of drive 4 to 16, with 314 clock gates inside the ``clk`` tree (power breakdown of run 41), most of them a second gate behind their unit's gate. The 12 gates in front of the SRAM ports' clock pins came in with release 3.0. Clock slew at the registers is at most 108.38 ps at tt_025C_1v80 (run 41). The timing models carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, so your clock tree tool can read it from there.

The port budgets below count from the mean arrival, so you must balance the chip's clock tree to it at the two neighbors. The registers of the line-interface block that launch ``li_*`` and the registers of the DS1 mapper that launch ``ds1_ready`` and capture ``ds1_valid``, ``ds1_trib`` and ``ds1_data`` must be clocked at the block's mean ``clk`` arrival (the Mean column of the table above). Any offset comes out of the neighbor's budget. A neighbor clocked late takes it from the ``li_*`` budget of 5.0 ns and from the hold margin at ``ds1_*``, and a neighbor clocked early takes it from the hold margin at ``li_*`` and from the ``ds1_*`` budget of 6.25 ns. The register ring is balanced the same way to the mean ``ring_clk`` arrival, against budgets of 18 ns.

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
     - ``m13_rx_shift.sdc``, both clocks at 20 MHz, ``test_mode`` and ``scan_en`` at 1, the resets timed as data

Each model comes from a session with only that corner loaded, the sign-off extraction and its mode's constraints without the driving cells, so your own drivers are added when you use it. The setup and hold arcs of the inputs are relative to the block's clock pin and include the block's clock tree and its 5% early and late derates. Every library names its cell ``m13_rx``, so a timing session or scene must read the models of one mode only. Use the models as follows:

* Time the chip with propagated clocks. With ideal clocks, OpenSTA takes the model's clock tree path off the capture clock and the port checks move by the insertion delay.
* Apply your own 5% early and late ``-cell_delay`` derate to the block's instance, as to every other cell. The clock-to-output arcs carry no derate, and with it they match the block's timing. Do not derate the block's timing checks (``-cell_check``), because the input arcs already hold the derate.
* Add your own clock uncertainty. The models leave out the block's (0.375 ns for setup and 0.05 ns for hold).
* Time functional operation and capture cycles with the functional models, and scan shift with the shift models.
* In shift, hold ``test_mode`` and ``scan_en`` at 1 by case analysis, as ``m13_rx_shift.sdc`` does, and time ``rst_n`` and ``ring_rst_n`` against the arcs that the shift models give them.

The shift models carry a setup and a hold arc on every ``scan_in`` bit and a clock-to-output arc on every ``scan_out`` bit, each on the clock of its chain (``ring_clk`` for chain 7, ``clk`` for chains 0 to 6). A Liberty arc does not depend on the clock period, and case analysis on ``scan_en`` leaves both the data and the scan arcs of the scan flops in place, so the scan arcs of the two modes are the same. The shift models also hold the arcs of the data ports, which are compared in the functional models only.

With ``test_mode`` at 1 each reset synchronizer passes its pin straight through its tree to the registers that it resets. The shift constraints give ``rst_n`` and ``ring_rst_n`` half a shift period of input delay from their own clock, like scan data, and time that path for recovery and removal at every reset pin, so the shift models carry a setup and a hold arc on each reset (recovery and removal at the block's flops). Drive the resets from your test controller on the shift clock, change them only in shift cycles, and hold them released through every capture cycle, which the functional models time with ``test_mode`` at 0.

The scan port figures of the shift models are given below, in ns from the clock edge at the block's clock pin (hand-off of run 41). Setup is the time that data must arrive before that edge, hold the time that it must stay after it, and clock to output the time from the edge to a change at the pin with a 10 fF load. Each figure is taken with the 5% derates applied as described above.

============  =================  =================  ==============  ====================  ====================
Corner        Ports              Setup              Hold            Clock to output, max  Clock to output, min
============  =================  =================  ==============  ====================  ====================
ss_100C_1v60  ``scan_in[0:6]``   -2.221 to -1.646   2.458 to 3.020
ss_100C_1v60  ``scan_in[7]``     0.914              -0.454
ss_100C_1v60  ``scan_out[0:6]``                                     6.136 to 7.615        5.409 to 6.868
ss_100C_1v60  ``scan_out[7]``                                       2.580                 2.292
tt_025C_1v80  ``scan_in[0:6]``   -1.292 to -0.989   1.412 to 1.721
tt_025C_1v80  ``scan_in[7]``     0.431              -0.214
tt_025C_1v80  ``scan_out[0:6]``                                     3.366 to 4.154        2.973 to 3.740
tt_025C_1v80  ``scan_out[7]``                                       1.419                 1.248
ff_n40C_1v95  ``scan_in[0:6]``   -0.905 to -0.713   0.967 to 1.171
ff_n40C_1v95  ``scan_in[7]``     0.245              -0.109
ff_n40C_1v95  ``scan_out[0:6]``                                     2.247 to 2.744        1.985 to 2.476
ff_n40C_1v95  ``scan_out[7]``                                       0.942                 0.832
============  =================  =================  ==============  ====================  ====================

Chains 0 to 6 need more hold than chain 7, because the ``clk`` tree is over four times as deep in delay as the ``ring_clk`` tree, as it was in release 2.1's shift models (run 28). Chain 7's hold is negative at every corner in run 41, as in run 28, where run 38 had it slightly positive (+0.011 ns at ss_100C_1v60). Its first flop is the ring reset synchronizer's first stage in run 41 and a ring node data flop in run 38. The read-back compares the scan ports, and not the setup and hold arcs of ``rst_n`` and ``ring_rst_n``, which the shift models carry as well.

``make handoff`` checks the models in a chip-side session (``scripts/check_handoff.py``, in OpenROAD). For each corner and mode, the session reads the LEF and that Liberty, instantiates the block under a chip top built from the RTL port list, times the mode's ports from propagated clocks with the derates above, and compares setup, hold and clock-to-output with the routed design's own port paths in the same mode and corner. The functional models are compared at every ``li_*``, ``ds1_*``, ``ring_in_*`` and ``ring_out_*`` port, and the shift models at every ``scan_in`` and ``scan_out`` bit. Each of those ports must also have its setup and hold arcs, or its clock-to-output arc, on its own clock in the Liberty, and each library must carry the name in the table above. The tolerance is 10 ps. The same check compares the ports of the LEF and of every Liberty with the RTL by name, direction and bus order, the LEF's size and outline with the die, and every LEF pin with the pin order file.

The hand-off read-back of run 41 passed 53 items and failed none. The largest differences between model and routed design, in ps, are:

============  ==============  ===============  ============  =============
Corner        Func inputs     Func outputs     ``scan_in``   ``scan_out``
============  ==============  ===============  ============  =============
ss_100C_1v60  0.0             5.3              0.0           7.7
tt_025C_1v80  0.0             2.9              0.0           3.7
ff_n40C_1v95  0.0             1.5              0.0           1.9
============  ==============  ===============  ============  =============

Each output arc is a table over load whose first point lies at about 2 to 4 fF, and the 10 fF load is interpolated between that point and the next, so the clock-to-output arcs read a few ps off. They read furthest off at ss_100C_1v60 on ``scan_out``, whose second point lies at 96 fF (up to 7.7 ps in run 41).

Extraction
----------

The SPEF of the hand-off is the extraction that sign-off timed. The flow's own extraction uses the same rules files but the layout tool's via resistances, and it read setup 220 ps worse at ss_100C_1v60 and up to 48 ps worse at the other corners in run 28. In run 41 it reads the worst setup path 98.3 ps worse at ss_100C_1v60, and the worst setup paths of the other two corners, which end at ``scan_out[4]``, 65.7 ps better at tt_025C_1v80 and 45.6 ps better at ff_n40C_1v95. The table compares the two on the worst setup and hold path of each corner in the functional mode, as the hand-off session finds them on the sign-off extraction (layout and sign-off extraction of run 41). Differences are the flow's extraction minus sign-off's.

============  =====  ========  ========  ==========  ==========  ================================================================================
Corner        Check  Sign-off  Flow      Slack (ps)  Arrival     Path
                     slack     slack                 (ps)
============  =====  ========  ========  ==========  ==========  ================================================================================
ss_100C_1v60  setup  +1.2333   +1.1350   -98.3       +72.7       ``u_ds3_engine.s2_mode[0]`` to ``u_ds3_engine.u_hunt.p1_valid``
ss_100C_1v60  hold   +0.2692   +0.3115   +42.3       -36.2       ``u_buffer_stage.buf_rd_addr1[6]`` to ``u_buffer_stage.u_bitbuf_ram1.u_macro``
tt_025C_1v80  setup  +3.8504   +3.9161   +65.7       -96.4       ``u_ds3_engine.g_line[0].line_ctx[35]`` to ``scan_out[4]``
tt_025C_1v80  hold   +0.1139   +0.1223   +8.4        +4.9        ``ring_in_data[0]`` to ``u_ring_node.line_data[0]``
ff_n40C_1v95  setup  +4.5962   +4.6418   +45.6       -72.1       ``u_ds3_engine.g_line[0].line_ctx[35]`` to ``scan_out[4]``
ff_n40C_1v95  hold   +0.0450   +0.0491   +4.1        +1.8        ``ring_in_data[0]`` to ``u_ring_node.line_data[0]``
============  =====  ========  ========  ==========  ==========  ================================================================================

Slack is in ns. The hand-off session's slack on the sign-off extraction matches the report of run 41 within 1.5 ps on every hold path and on the setup path at ss_100C_1v60, which ends at a register. At tt_025C_1v80 and ff_n40C_1v95 the session's worst setup path ends at ``scan_out[4]``, and the two count that port's output delay from the clock pins of different reference registers, as in release 3.0 at ``scan_out[6]``. At tt_025C_1v80, for example, the session counts it from ``u_ds3_engine.u_accum.g_line[7].line_bits[58]`` and sign-off from ``u_ds3_engine.u_accum.g_line[7].line_half[5]``. At ff_n40C_1v95 the path is also the report's worst, and the session reads it 68.6 ps tighter. At tt_025C_1v80 the session reads it 145.8 ps tighter than sign-off (+3.8504 against +3.9962 ns), so the report's worst setup path there is another one, from ``ds1_ready`` to ``u_buffer_stage.ds1_data[2]`` at +3.9266 ns, 76.2 ps above the session's worst.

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
     - static. Hold both at 0 by case analysis in the functional mode, and both at 1 in the shift mode, where the resets are timed as data on the shift clock.

``constraints/m13_rx_boundary.sdc`` applies these rules. Source it after you create your clocks, with the block's instance, your clocks at its two clock pins and the mode set:

.. code-block:: tcl

    set m13_rx_instance u_m13_rx
    set m13_rx_core_clock core_clk
    set m13_rx_ring_clock ring_clk
    set m13_rx_mode func
    source constraints/m13_rx_boundary.sdc

It finds the handshake registers only when the block is read from its netlist, and then adds the crossing bounds. With the timing models the reset bound counts the model's setup arc, which holds the block's clock tree, so it reads looser than one period by about the insertion delay. Keep your reset path well inside one period in that case. The fragment was read in OpenROAD against the ss_100C_1v60 model and in OpenSTA against release 2.1's routed netlist with the sign-off extraction, where it bounded 35 registers toward the ring node and 50 toward the core, and no path between the clocks was left timed as synchronous. The latest read is on release 3.1's netlist (run 38's hand-off netlist and ss_100C_1v60 extraction, in the layout tool's timer). It bounded 35 registers toward the ring node and 50 toward the core, left no path between the clocks timed as synchronous and no hold check between them, and the worst bounded path, from the ring node to the core, had 8.709 ns of slack against the 12.5 ns bound. The read was not repeated on release 3.2's netlist. Release 3.2 changes no RTL outside the DS3 engine and no constraint, so the fragment names the same registers, but the count and the slack on run 41's layout are not checked.

Power grid and IR drop
----------------------

The specification's limit on static IR drop is 3% of the supply on each rail, 54 mV at 1.80 V. The block's share is measured from its met5 supply pins with an ideal source on every strap, at tt_025C_1v80 and the workload's activity, and the rest is left for the chip's grid up to those pins.

====  ===================  ===================  =================  =================
Rail  Block's drop (%)     Block's drop (mV)    Left for chip (%)  Left for chip (mV)
====  ===================  ===================  =================  =================
VPWR  0.036                0.66                 2.963              53.3
VGND  0.034                0.61                 2.966              53.4
====  ===================  ===================  =================  =================

Figures from run 41, the same as in run 38 to the digits given. The SRAM power that drives the drop is an estimate (see SRAM estimates).

Power
-----

The power figures are the sign-off's power at tt_025C_1v80 on the bench's workload run (functional mode, 12.5 ns and 40 ns clocks). The activity comes from a simulation without cell delays, so glitch power is left out. The SRAM figure is the typical-only Liberty power of the six macros with 5 mW added to each, so the total is an estimate. The specification's goal is a total (``power_mw``) of at most 68.0 mW.

======================  ====================  ====================
Figure                  Release 3.1 (run 38)  Release 3.2 (run 41)
======================  ====================  ====================
power_mw                67.09                 66.27
internal_power_mw       23.66                 23.27
switching_power_mw      13.35                 12.92
leakage_power_mw        0.08                  0.08
clock_power_mw          11.83                 11.09
sequential_power_mw     10.03                 10.08
combinational_power_mw  8.31                  8.17
macro_power_mw          36.92                 36.92
======================  ====================  ====================

Release 3.2 draws 0.82 mW less than release 3.1. The clock network takes 0.74 mW less, the combinational logic 0.14 mW less and the sequential cells 0.05 mW more. The power breakdown of run 41 puts 6.665 mW in the gated part of the ``clk`` tree and 3.653 mW in its ungated part, against 6.910 mW and 4.136 mW in run 38, with the same 314 clock gates. Each SRAM port's clock stays gated in the cycles that do not use the port, and every port's clocked share is that of run 38. That removes the clock-pin power that the macros draw on idle cycles, which is part of the macros' Liberty power in ``macro_power_mw``.

Fill and density
----------------

The block holds standard-cell fill in every free site of its rows, and tap cells. It holds no decap cells and no metal fill on any layer. The counts below are from the layout of run 41.

==============================  =======
Cell                            Count
==============================  =======
sky130_fd_sc_hd__fill_1         43,532
sky130_fd_sc_hd__fill_2         39,034
sky130_fd_sc_hd__fill_4         18,349
sky130_fd_sc_hd__fill_8         193,002
sky130_fd_sc_hd__tapvpwrvgnd_1  36,949
==============================  =======

The block's DRC deck (236 KLayout rules in run 41) does not check density. Metal fill and the density checks of every layer are left to you: fill over the block's area on the merged chip layout with your fill tool, keeping to the spacing from the block's own shapes, and run the density rules on the whole chip. Met5 over the block is free outside the supply straps.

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
* Inside the block each synchronizer drives its reset pins through a buffer tree with the synchronizer at its root (four levels for the core reset, two for the ring reset), so every flop of a domain enters and leaves reset on the same clock edge. The tree's figures from the sign-off extraction of run 41 are below (``make check-reset-tree``), with the worst recovery and removal slack at its reset pins and the worst slack of a reset's assertion through the flops' clear arcs to the output ports. Insertion is in ns from the output of the tree's root driver, which is the bypass multiplexer for the ring reset and, in run 41, a clock inverter behind the bypass multiplexer for the core reset.

========  ============  =======  =======  ==============  =======  ========  =======  =========
Tree      Mode, corner  Loads    Buffers  Insertion       Skew     Recovery  Removal  Assertion
========  ============  =======  =======  ==============  =======  ========  =======  =========
``core``  func, ss      5231     318      2.235 to 2.945  0.710    +7.321    +2.449   +0.599
``core``  func, ff      5231     318      0.826 to 1.071  0.245    +10.422   +0.859   +3.969
``core``  shift, ss     5231     318      2.215 to 2.924  0.710    +19.382   +2.638   +12.288
``ring``  func, ss      70       5        0.633 to 0.647  0.014    +38.181   +0.830   +18.620
``ring``  func, ff      70       5        0.239 to 0.246  0.006    +39.100   +0.278   +20.689
``ring``  shift, ss     70       5        0.633 to 0.648  0.014    +23.510   +0.427   +3.904
========  ============  =======  =======  ==============  =======  ========  =======  =========

* A reset clears the flops of ``ds1_valid``, ``ds1_trib``, ``ds1_data`` and ``ring_out_*`` through their clear pins, so those ports change at the tree's delay after a clock edge, inside the output budget (the assertion slack above).
* Either reset can be asserted alone. A core reset leaves the ring forwarding frames, and an access to this block answers ``NOT_READY`` until the core has left reset. A ring reset leaves the core framing with its configuration.
* Hold ``test_mode`` and ``scan_en`` at 0 in functional use.
* The SRAMs are never reset. After power-up, assert ``rst_n`` once, and nothing from before it reaches a port.

The full rules are in the interface specification, Clocks and resets.

Scan
----

Every flop is a scan flop in one of eight chains, stitched by the layout flow in the order of the final placement, the spare flops included. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``ring_clk`` flops, so no chain changes clock and none needs a lockup latch. To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets at 1, and run both clocks at 20 MHz (50 ns). Capture cycles use the functional clocks at no more than their functional rate. Each ``scan_in`` and ``scan_out`` has half a period of its chain's clock outside the block. Connect each pair to your test controller.

=====  ========  ==========  ===========  =======
Chain  Clock     In          Out          Flops
=====  ========  ==========  ===========  =======
0      clk       scan_in[0]  scan_out[0]  1312
1      clk       scan_in[1]  scan_out[1]  1312
2      clk       scan_in[2]  scan_out[2]  1312
3      clk       scan_in[3]  scan_out[3]  1311
4      clk       scan_in[4]  scan_out[4]  1311
5      clk       scan_in[5]  scan_out[5]  1311
6      clk       scan_in[6]  scan_out[6]  1311
7      ring_clk  scan_in[7]  scan_out[7]  306
=====  ========  ==========  ===========  =======

Chain lengths are from the scan chain list of the layout of run 41. Chains 0 to 6 are balanced within one flop. Each chain shifts in its first bit on ``scan_in`` and shows it on ``scan_out`` one chain length later.

Spare cells
-----------

The block carries spare cells for metal-only fixes, in clusters spread over the units so that every synthesized cell is within reach of a cluster's centre. Since release 3.0 the plan puts a strong buffer in every cluster, because the buffers of drive 2 in release 2.2's clusters, about 225 um apart, could not drive a patch that crosses the die within the 0.75 ns slew limit at ss_100C_1v60. The layout of run 41 holds 86 clusters with three buf_4 cells in each, and every synthesized cell lies within 123 um of a cluster and within 123 um of a buf_4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 38)
     - Release 3.2 (run 41)
   * - Cells of a cluster
     - one each of inv_2, nand2_1, nor2_1, a21oi_1, o21ai_1, xor2_1, buf_2 and sdfrtp_1, two mux2_1 and three buf_4 (the strong buffer), with one conb_1
     - as in release 3.1
   * - Reach (planned), reach on the final layout
     - 122 um at the scan stage and 140 um at placement (layout settings), 123 um on the final layout (121 um to a buf_4)
     - 122 um at the scan stage and 140 um at placement (layout settings), 123 um on the final layout (123 um to a buf_4)
   * - Clusters, cells, area
     - 86, 1,204, 9,899 um2 (2.02% of the cell area with taps, after placement)
     - 86, 1,204, 9,899 um2 (2.03% of the cell area with taps, after placement)
   * - Clusters by region
     - buffer stage 29, DS2 engine 20, DS3 engine 19, alarm stage 13, ring node 1, line input 1, and 3 among cells of no one unit
     - buffer stage 28, DS2 engine 21, DS3 engine 21, alarm stage 9, ring node 2, line input 1, and 4 among cells of no one unit
   * - Spare flops on ``clk``, on ``ring_clk``
     - 84, 2
     - 85, 1

The conb_1 of a cluster ties every input with its low output and the flop's reset with its high output. The gates' outputs are open. The spare flop is meant to run on the clock of its region and is on a scan chain, with its D tied low, so it shifts and captures like any flop and holds 0 in functional operation. In run 41 one flop does not follow its region: ``spare_10_flop`` lies in the ring node's region, as the spare plan and ``m13_rx_spares.csv`` give it, but its clock pin is on the ``clk`` tree and it is on a ``clk`` chain. ``spare_2_flop`` is the only spare flop on ``ring_clk``. The spare map does not check the clock, so read the flop's clock net in ``m13_rx.v`` before you use it in a fix. Spare cells are named ``spare_<cluster>_<kind>``, and their tie nets ``spare_<cluster>_lo`` and ``spare_<cluster>_hi``.

``m13_rx_spares.csv`` lists every spare with its master, the origin of its placement in um, its orientation and its region (the unit with most cells within 150 um: ``line_input``, ``ds3_engine``, ``ds2_engine``, ``buffer_stage``, ``alarm``, ``ring_node``, ``config``, or ``other`` where none is near). ``scripts/spare_map.py`` writes it from the final layout and holds every planned spare to its master and place, with 0 misses in run 41. The layout's own buffers and repeaters are not judged for reach.

A metal-only fix takes the spare's inputs off their tie net, wires them and its output into the logic on metal and vias only, and leaves every base layer as it is. The functional ECO flow of the block (``eco/``) maps a gate-level patch in the spare types onto the placed spares, checks it against the synthesis of the changed RTL and routes only the changed nets. It holds no patch in release 3.2.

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
