Clock tree and routing
======================

These runs took the first placed design (run 2) through the clock tree, routing and fill to a GDS, and decided the wire estimates, the clock-tree slew aim, the repair margins and the antenna ECO. Each ran the layout tool at 8 threads with both corners loaded (ss_100C_1v60 for setup, ff_n40C_1v95 for hold) and constraints/m13_rx_layout.sdc. The sign-off subset was ``signoff run signoff/m13_rx.toml --only slack,electrical,clocks,parasitics,corners -j 4``.

Run 3 reached detailed routing with +0.272 ns of setup slack after extraction, but 90 nets broke the 0.75 ns slew limit (worst 1.02 ns). The placement and global-route estimates held 139 pF and 179 pF of signal-net capacitance against 381 pF from the max extraction rules, so repair and the tree were sized for light wires. The stages now scale the layer values per corner (2.1 times C and 1.3 times R at ss with the max rules, 1.7 times C at ff with the min rules).

Run 4 passed slack, parasitics and corners, and failed two checks::

    electrical FAIL: clkbuf_0_clk/A 0.771 ns (limit 0.75), port clk drives 292 fF to the root buffer
    clocks FAIL: register clock slew at tt 182 ps (limit 150), 261 of 8482 pins over

A clkbuf_16 now sits at each clock pin, and the layout constraints aim the tree at 0.2 ns of clock slew at ss, which is about 150 ps at tt.

Run 5 left one net at 0.76 ns after extraction (``u_ds2_engine.grp_tag_lanes[0]``, a 150 um net from an o22ai_2), where the flow's own extraction read 0.736 ns. Repairs in the clock-tree, route and ECO stages now keep a 10% margin on slew and load limits.

Run 6 passed slack, electrical, parasitics, corners and routing, and failed antenna on one net::

    antenna FAIL: net4572 on met4 at hold6999/A, side-area ratio 3583.19 (limit 3486.68)

The router had counted a diode 240 um up the same net as protection. A second antenna repair pass with a 30% margin changed nothing, so run 7 adds a scripted ECO on the routed database that places a diode beside each gate that the sign-off antenna report names. It added one diode, resized or added 3 cells and rerouted one net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 7
   * - Setup slack, ss (ns)
     - +0.272
     - +1.501 (sign-off)
   * - Hold slack, ff (ns)
     - +0.020
     - +0.065 (sign-off)
   * - Slew violations
     - 90 or more
     - 0
   * - Clock skew (ns)
     - 0.457
     - 0.278
   * - Clock slew at tt (ps)
     - not measured
     - 105
   * - Hold cells
     - 11
     - 93 (0.08% of cell area)

In every run the router's own checker kept 13 markers where the line-input pins touch the notch edge. Sign-off's routing check does not count them (0 violations). Global routing ended with 107 to 112 gcell edges over the adjusted capacity, each with free tracks left. These runs used the netlist of run 1, which predates the final DS2 engine, so their figures do not carry over to the current RTL. DRC, LVS, IR drop and power were not run on these layouts.
