Release 1.0
===========

Run 13 is the release run of commit e233d8b. A fresh clone of that commit, beside the locked limits and with ``build/`` a link to an empty folder, ran in order::

    make signoff
    make handoff
    make check-handoff-case
    make check-cases
    make equivalence

``make signoff`` built the cell list, the synthesis and the layout to GDS at 4 layout threads, ran the cell check on the routed netlist, the floorplan check and the project's checks, and then the whole sign-off run into ``build/signoff/full``. Its last line was::

    SIGNOFF PASS m13_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make signoff``: cell list, synthesis, layout to GDS
     - 7.5 min (23:25:37 to 23:33:03)
     - routed and merged, no gcell edge over capacity at global route, the router's 13 notch markers
   * - ``make signoff``: cell check, floorplan check, project checks
     - about 1 min
     - all passed
   * - ``make signoff``: ``signoff run signoff/m13_rx.toml --out build/signoff/full``
     - about 36 min, set by the DRC deck (2,156 s), which runs beside the other checks
     - SIGNOFF PASS, 30 passed
   * - ``make handoff``
     - 62 s
     - views, SPEF comparison, read-back 26 passed and 0 failed
   * - ``make check-handoff-case``
     - 9 s
     - the read-back failed on both faulty views, as it must
   * - ``make check-cases``
     - 7 s
     - every project check failed on its faulty input, as it must
   * - ``make equivalence``
     - 19 s
     - the placed netlist proved equal to the RTL

The whole run took 46 minutes.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_cells.py`` on the synthesized and the routed netlist
     - 0 of 32,102 and 0 of 38,985 instances outside the approved list
   * - ``scripts/check_floorplan.py`` on the placed design
     - PASS, 0 misses, 45.62% starting utilization on the L
   * - four-state outputs after reset (``check-xprop``)
     - PASS
   * - scan shift through the eight chains (``check-scan``)
     - PASS, 0 wrong bits over 3,507 shift cycles
   * - hold buffers (``check-hold-buffers``)
     - PASS, 0.19% of the standard-cell area
   * - SRAM clock pins against the register mean (``check-clocks``)
     - PASS, worst 111 ps at ss and 58 ps at ff
   * - hand-off read-back (``check-handoff``)
     - PASS, 26 of 26, port timing within 4.6 ps
   * - equivalence of the placed netlist
     - PASS

The recursive make of the project's checks ran the floorplan, scan and placement stages a second time, because the first make had read flow.mk before the kit existed and hashed fewer inputs. Their outputs were the same, and the routed ``final.def`` (sha256 6cbfc721...) equals the one that run 12 judged. Commit 72b3e27 fixes the hashing after the release.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
   * - Setup slack, func ss_100C_1v60
     - +1.402 ns
   * - Setup slack, shift ss_100C_1v60
     - +21.699 ns
   * - Hold slack, ff_n40C_1v95
     - +0.061 ns
   * - clk insertion, skew, port skew at ss
     - 3.423 ns, 0.189 ns, 0.108 ns
   * - Clock slew at tt
     - 106 ps
   * - Placed cells, standard-cell area
     - 38,979, 487,623 um2
   * - Wire length, router violations
     - 2,215,300 um, 0
   * - Static IR drop, VPWR and VGND
     - 0.046%, 0.034% (estimates)
   * - Power at the workload
     - 83.85 mW, 46.27 mW of it in the SRAMs (estimate)
   * - Coverage
     - 100% of lines, 99.2% of branches
   * - Mutants, all and control
     - 27 of 30, 19 of 20
   * - Die area, goal
     - 5,914,110 um2, at most 5,915,000
   * - Record
     - every figure within 2% of runs/signoff.csv (run 12)

Hand-off
--------

``make handoff`` took the SPEF of this run, whose report names the same ``final.def``, and its read-back passed. The manifest::

    m13_rx hand-off from build/pnr/6_final.odb
    database sha256 f4c6d9847b308d4d8ffea8a6dc5ac6baedc2c86ccfb9c9f2616774a4868b0888
    final.def sha256 6cbfc72144d9d19ff92a0114539c43bdf9684c9ca9c6c49c8c2c92e91c6dd96c
    parasitics from build/signoff/full, build/signoff/full judged this final.def (sha256 6cbfc72144d9d19f), verdict PASS
    corners ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
    modes func shift

    8caba8b6d378f8b4a0439399b1cee8efe871b3625bb390a809259f95806c7568    115564240 m13_rx.gds
    57c076864c5cdfd55ee3563930eb5f84acfd60e012b83051d42eb5ae2900c936        36729 m13_rx.lef
    3fbc2742263f2a4937ce08b08f1d2db82f14ac4e24ca34b871fa2ed339895739      6316409 m13_rx.v
    7487854f24e6adbde9801b9d1a2653bd39b2d9d7717244f3cad9623ddb6b4108        37097 m13_rx_func.sdc
    3ef59f73c0710ac7c0d09fc5038cfdd3390e4ed6e64f418bf989ff5f09a00748        36622 m13_rx_shift.sdc
    89e668002cb6411a8ed513d0d17c96c7779b85df5ff002ef5df4b2b740f778cf         5100 m13_rx_pins.txt
    c7b67d45332fdf4eb7ed6561d069218977cffb1c705d9691ad610d94b43d373c         2961 m13_rx_dont_use.tcl
    11167829585fdf7c3a6d156408df187882ae78449e8fabb09374482e95eaf15d         9042 cell_list.py
    5f782cf1b132c22a3c0d13f8d2a7dab7690f2cd2445713ac3f98cdab8c7a2041         3379 check_cells.py
    d226847570315c5a1ba36db9b35b8739885f2e4f6f7b4b53e493dc5828f42ff9       178623 lib/m13_rx_ss_100C_1v60.lib
    cca4982f9da8fd23626c81932f1492d884112cbe58ae37212b9d346ed9dbb487       204614 lib/m13_rx_tt_025C_1v80.lib
    5f066d39f8ff19cba62b1412ebcaf1f27d0f01c787148b097103c8efbb1bff2a       207520 lib/m13_rx_ff_n40C_1v95.lib
    0f0e0fcc8d1c93f09cb9e761e52512f7f45a4acaeea7caf257b68aa429ae9a3d     66653783 spef/m13_rx_ss_100C_1v60.spef
    f280ed9f7369ca27a4f27eaa91d256469138822849a6c480b9acf8ff3435e03e     66048982 spef/m13_rx_tt_025C_1v80.spef
    249c55de5861b6fa439dbdfec7f6539b181d35e35237a496ff04c642e4ee7f22     65534403 spef/m13_rx_ff_n40C_1v95.spef
    18e863038078f25f3146cd3f1a57ce256170903fc11cc9e6a428c4c2373b48f1         1965 spef_comparison.txt
    db9e311efa0cddde648134e9616afb6a1a605a9c02e21c7b84996a2681f0d96e        27372 readback.txt

What stays open
---------------

The 13 markers of the router's own checker at the notch edge, the four mutant survivors and the other items in the README's open items stand as they were listed before this run. DRC density was not checked.
