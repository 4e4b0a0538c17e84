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
     - both notch edges, near the inner corner
   * - DS1 output
     - ``ds1_valid``, ``ds1_trib[8:0]``, ``ds1_data[7:0]`` out, ``ds1_ready`` in
     - ``clk``
     - left
   * - Ring in
     - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[7:0]`` in
     - ``ring_clk``
     - bottom
   * - Ring out
     - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[7:0]`` out
     - ``ring_clk``
     - bottom
   * - Scan
     - ``scan_en``, ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - both, in shift
     - bottom
   * - Control
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode`` in
     -
     - bottom

That is 74 signal pins. The exact pin positions are in the pin order file that comes with the hand-off views.

Clocks
------

``clk`` runs at 80 MHz and ``ring_clk`` at 25 MHz. The two are asynchronous, and every crossing inside the block passes a synchronizer or a held handshake. The ring protocol needs ``clk`` to run at least twice as fast as ``ring_clk``. In scan shift both clocks run at 20 MHz with ``test_mode`` and ``scan_en`` at 1. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``.

The block's constraints assume that each clock port is driven by a sky130_fd_sc_hd__clkbuf_8, every other input by a sky130_fd_sc_hd__buf_2, and every output sees 10 fF. With weaker drivers or larger loads the port budgets below no longer hold.

Port budgets
------------

The budgets are the time that the neighbor takes outside the block, counted from the clock edge. The minimum delay on every port is 0 ns.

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
     - half the shift period

``ds1_valid``, ``ds1_trib`` and ``ds1_data`` come straight from flops. The line bus has no ready, so the line-interface block can send one byte every cycle and the block takes it.

Notch and power
---------------

The notch is about 1,445 x 965 um at the current estimate, and the final figure follows the synthesized area at RTL freeze. It holds no rows, wires or power grid of the block, so the line-interface block can fill it.

The block routes its signals on met1 to met4. Its power grid uses met1 rails, met4 straps and met5 straps over the whole L, and its supply pins are those met5 straps. Met5 carries nothing else of the block, and the rest of met5 over the block belongs to the chip. Connect the chip's grid to every met5 strap.

Static IR drop inside the block is held to 3% of the supply on each rail, measured from its met5 supply pins. The chip's own drop up to those pins adds to it, so it must come out of the chip's budget, not the block's.

SRAM estimates
--------------

The six SRAM macros have only typical-corner views (1.8 V, 25 C). Their timing is taken from those views with a 10% derate, and their power with 5 mW added to each macro. Every figure in the block's timing model or power report that involves an SRAM is therefore an estimate, including the IR drop.

Reset rules
-----------

* Drive ``rst_n`` and ``ring_rst_n`` low for at least three cycles of their own clock, with that clock running. They are asynchronous at the pins and synchronized inside the block.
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

The views are written only by the full flow, from a clean checkout through routing and sign-off. They have not been produced yet.
