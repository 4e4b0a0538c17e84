Nankeen-M13 integration
=======================

``m13_rx`` is a flat hard block with the outline of an L, a 1.5:1 rectangle with its top-right quarter notched. The line-interface block sits in the notch and abuts the two notch edges, where the line input pins are. The DS1 mapper connects at the left edge, and the register ring, scan, clocks and resets come in at the bottom. This page tells you what the chip must provide around the block. Port and register behavior is given in the interface specification, and the structure and floorplan in the plan.

Ports and sides
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
     - Clock
     - Side
   * - Line input
     - ``li_valid``, ``li_chan[3:0]``, ``li_data[7:0]`` in
     - ``clk``
     - ``li_data`` on the notch floor and ``li_valid`` and ``li_chan`` on the notch wall, each from 20 um off the inner corner at a 4.6 um pitch
   * - DS1 output
     - ``ds1_valid``, ``ds1_trib[8:0]``, ``ds1_data[7:0]`` out, ``ds1_ready`` in
     - ``clk``
     - left
   * - Ring in
     - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[7:0]`` in
     - ``ring_clk``
     - bottom, within 400 um around the middle between the DS2 and DS3 hunt RAMs
   * - Ring out
     - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[7:0]`` out
     - ``ring_clk``
     - bottom, with the ring inputs
   * - Scan
     - ``scan_en``, ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - both, in shift
     - bottom
   * - Control
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode`` in
     -
     - bottom

That is 74 signal pins. Pins on the bottom edge and the notch floor are on met2, and pins on the left edge and the notch wall are on met3. The floorplan stage places the pins. Their exact positions will be in the pin order file of the hand-off views.

Clocks
------

``clk`` runs at 80 MHz and ``ring_clk`` at 25 MHz. The two are asynchronous, and every crossing inside the block passes a synchronizer or a held handshake. The ring protocol needs ``clk`` to run at least twice as fast as ``ring_clk``. In scan shift both clocks run at 20 MHz with ``test_mode`` and ``scan_en`` at 1. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``.

The block's constraints assume that each clock port is driven by a sky130_fd_sc_hd__clkbuf_8, every other input by a sky130_fd_sc_hd__buf_2, and every output sees 10 fF. With weaker drivers or larger loads the port budgets below no longer hold. Inside the block each clock pin drives one sky130_fd_sc_hd__clkbuf_16 at the root of its tree.

Port budgets
------------

The budgets are the time that the neighbor takes outside the block. They are counted from the clock edge as it reaches the block's registers, taken as the mean arrival of the block's clock tree. The minimum delay on every port is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget outside the block
   * - ``li_*``
     - input
     - 5.0 ns of 12.5, from the abutting line-interface block
   * - ``ds1_valid``, ``ds1_trib``, ``ds1_data``
     - output
     - 6.25 ns of 12.5
   * - ``ds1_ready``
     - input
     - 6.25 ns of 12.5
   * - ``ring_in_*``
     - input
     - 18 ns of 40
   * - ``ring_out_*``
     - output
     - 18 ns of 40
   * - ``scan_in``, ``scan_out``
     - input, output
     - half the period of the chain's clock (``clk`` for chains 0 to 6, ``ring_clk`` for chain 7), 25 ns in shift

``ds1_valid``, ``ds1_trib`` and ``ds1_data`` come straight from flops. The line bus has no ready, so the line-interface block can send one byte every cycle and the block takes it.

Notch and power
---------------

At the placement stage the die is an L of about 2,983 x 1,988 um with a notch of about 1,491 x 996 um, sized from the netlist of the first synthesis. The final figures follow the synthesized area at RTL freeze. The notch holds no rows, wires or power grid of the block, so the line-interface block can fill it.

The block routes its signals on met1 to met4. Its power grid uses met1 rails, met4 straps at a 54.4 um pitch and 1.6 um met5 straps at a 27.2 um pitch over the whole L, and its supply pins (``VPWR``, ``VGND``) are those met5 straps. Met5 carries nothing else of the block, and the rest of met5 over the block belongs to the chip. Connect the chip's grid to every met5 strap.

Static IR drop inside the block is held to 3% of the supply on each rail, measured from its met5 supply pins. The chip's own drop up to those pins adds to it, so it must come out of the chip's budget, not the block's. The IR-drop analysis has not been run yet.

SRAM estimates
--------------

The six SRAM macros have only typical-corner views (1.8 V, 25 C). Their timing is taken from those views with a 10% derate, and their power with 5 mW added to each macro. Every figure in the block's timing model or power report that involves an SRAM is therefore an estimate, including the IR drop.

Reset rules
-----------

* Drive ``rst_n`` and ``ring_rst_n`` low for at least two cycles of their own clock, with that clock running. They are asynchronous at the pins and synchronized inside the block.
* Either reset can be asserted alone. A core reset leaves the ring forwarding frames, and an access to this block answers ``NOT_READY`` until the core has left reset. A ring reset leaves the core framing with its configuration.
* Hold ``test_mode`` and ``scan_en`` at 0 in functional use. ``test_mode`` at 1 bypasses the reset synchronizers for the tester.
* The SRAMs are never reset. After power-up, assert ``rst_n`` once, and nothing from before it reaches a port.

The full rules are in the interface specification, Clocks and resets.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block's layout with the SRAM macros merged
   * - LEF
     - the block abstract, with pins, obstructions and the met5 supply straps
   * - Liberty
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - Netlist
     - the routed Verilog netlist
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - Pin order
     - every pin with its side and order along the side
   * - Cell list
     - ``scripts/cell_list.py``, which derives the approved cells from the installed library, and ``scripts/check_cells.py``, which checks a netlist against them

You build the views with ``make handoff``, which writes them to ``build/handoff`` from the final database of the flow, with a manifest of their checksums. Each corner's timing model comes from a session with only that corner loaded and from constraints without the driving cells. The timing models leave out the crossing exceptions between the clocks (``set_max_delay`` with ``-to``), so time the crossings at the chip level by the synchronizer rules of the interface specification. The SPEF comes from the flow's own extraction, and sign-off extracts again with its own via resistances. The SDC is written by the layout tool after the clock tree and holds the functional mode only. The views were built from the layout that passed the whole sign-off run recorded in the run table, and no check has read the LEF or Liberty back.
