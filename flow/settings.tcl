# Layout settings

# Design and inputs
set design m13_rx
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$root/build/syn/m13_rx.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$root/constraints/m13_rx_func.sdc"}]
set kit_dir [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "$root/build/kit"}]
set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "$root/build/pnr"}]

# Kit
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set tracks_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set slow_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_dir $pdk_ref/sky130_sram_macros
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set power_net VPWR
set ground_net VGND

# Floorplan outline
set target_utilization 0.45
set aspect_ratio 1.5
set notch_fraction 0.5
set site unithd
set site_width 0.46
set row_height 2.72
set core_margin_sites 44
set core_margin_rows 8
set planned_cell_area 430000
# Release 1.0's outline in rows and sites, kept so that the block's footprint does not change
set outline_rows 730
set outline_sites 6475

# Macro channels
set ds1_channel 120
set ds1_channel_min 100
set ds1_channel_max 150
set ds2_engine_channel 200
set ds2_ctx_right_channel 64
set logic_channel 60
set escape_channel 20
set narrow_channel 100
set macro_halo 2.0
set pin_escape_depth 30
set pin_escape_density 20
set macro_top_pitch 6.9
set macro_top_offset 1.5

# Macro zones
set ds3_hunt_pattern *u_ds3_hunt_ram*
set ds2_hunt_pattern *u_ds2_hunt_ram*
set ds2_ctx_pattern *u_ds2_ctx_ram*
set ds1_ctx_pattern *u_ds1_ctx_ram*
set bitbuf0_pattern *u_bitbuf_ram0*
set bitbuf1_pattern *u_bitbuf_ram1*
set ds1_column {bitbuf0 bitbuf1 ds1_ctx}
# The DS1 context RAM stands high enough in its column that its lower edge clears the top of
# the DS2 context RAM. Where the two overlapped by 37 um, with their pin edges 83 um apart,
# the netlist of release 2.0 put 59 gcell edges over capacity in that gap.
set ds1_column_weights {1 2 2.4 0.6}
set orient_ds3_hunt R0
set orient_ds2_hunt R0
set orient_ds2_ctx MX
set orient_ds1_ctx R0
set orient_bitbuf0 R0
set orient_bitbuf1 R0
set logic_sides {bottom top}

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tap_row_min_width 14

# Power grid
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 54.4
set met4_strap_offset 13.6
set met5_strap_width 1.6
set met5_strap_pitch 27.2
set met5_strap_offset 13.6

# Pins
# Pins stand where release 1.0 has them; the rest of this group is what the floorplan check holds them to.
set footprint_def $flow_dir/m13_rx_footprint.def
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2
set li_corner_clearance 20
set li_pin_pitch 4.6
set li_corner_reach 100
set pin_corner_avoidance 40
set ring_pin_span 400

# Scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clk_chains 7
set scan_ring_chain 7
set scan_sync_stage *stage1*
set scan_enable_buffer sky130_fd_sc_hd__buf_4

# Spare cells
# A cluster holds the kinds of gate that the functional fixes so far needed (inversions,
# AND and OR terms, equality compares, selects, a state bit), a second select, and three buf_4
# for the long nets that release 2.2's patch could not drive from cells of drive 1 and 2.
# The buf_4 cells stand in the middle of the row, nearest the cluster's centre.
set spare_tie sky130_fd_sc_hd__conb_1
set spare_mix {
  inv      sky130_fd_sc_hd__inv_2
  nand     sky130_fd_sc_hd__nand2_1
  nor      sky130_fd_sc_hd__nor2_1
  aoi      sky130_fd_sc_hd__a21oi_1
  oai      sky130_fd_sc_hd__o21ai_1
  mux      sky130_fd_sc_hd__mux2_1
  strong_a sky130_fd_sc_hd__buf_4
  strong_b sky130_fd_sc_hd__buf_4
  strong_c sky130_fd_sc_hd__buf_4
  mux_b    sky130_fd_sc_hd__mux2_1
  xor      sky130_fd_sc_hd__xor2_1
  buf      sky130_fd_sc_hd__buf_2
  flop     sky130_fd_sc_hd__sdfrtp_1
}
set spare_strong sky130_fd_sc_hd__buf_4

# The scan stage plans clusters within 122 um of its first placement, and the placement stage
# moves them onto the final placement within 140 um, 10 um short of the 150 um reach, for the
# legalizer and the cells that repair adds.
set spare_bin 200
set spare_reach 122
set spare_place_reach 140
set spare_required_regions {line_input ds3_engine ds2_engine buffer_stage alarm ring_node}

# Reset trees, from the leaves up as {cell fanout span}, with the span of a group's loads in um
# (0 for no bound). Leaves are bounded in span as well as fanout, because loads that straddle a
# macro broke the slew limit behind a buf_4. Repair keeps off every level, because it chained
# and downsized the upper levels and put 1.6 ns of skew into the tree.
set reset_tree_levels {
  sky130_fd_sc_hd__buf_8  24 300
  sky130_fd_sc_hd__buf_16 16 0
  sky130_fd_sc_hd__buf_16  4 0
  sky130_fd_sc_hd__buf_16  4 0
}
set reset_tree_minimum 32
set reset_tree_held_levels 4

# Reset ports and the delay cells in front of their synchronizers' first stages
# One cell (69 ps at ff) left the core synchronizer's first stage 37 ps short of shift-mode hold
# at ff_n40C_1v95, where its clock leaf arrived 148 ps after the register mean that the input
# delay counts from. Three cells leave about 100 ps to spare at ff.
set reset_ports {rst_n ring_rst_n}
set reset_sync_delay_cell sky130_fd_sc_hd__dlymetal6s2s_1
set reset_sync_delay_count 3

# Placement
set wire_rc_signal_layer met2
set wire_rc_clock_layer met3
set place_density 0.47
set place_max_density 0.80
set place_route_target 0.8
set place_seed 1

# Timing-driven placement times with its own repairs but keeps none of them. The repair at an
# overflow of 0.3 buffered nets that the cells' later spreading shortened again, 24,500 um2 in
# all, so the repair after placement does the buffering on the final places.
set place_keep_resize 0

# With 40% of met1 kept back, as the router keeps it, the placements of release 2.0 left one
# to three horizontal edges a track over capacity in the densest logic (the DS3 context flops,
# the DS2 engine channel, the DS1 column), wherever that fell from run to run. Views of 45% to
# 60% and densities of 0.46 to 0.50 each left one or two; 55% at 0.47 leaves one, with the
# best timing of those.
set place_route_adjustments {met1 0.55 met2 0.35 met3 0.1 met4 0.1}
set timing_corner ss_100C_1v60

# Corners after placement
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set layout_sdc [expr {[info exists ::env(FLOW_LAYOUT_SDC)] ? $::env(FLOW_LAYOUT_SDC) : "$root/constraints/m13_rx_layout.sdc"}]
# The lpflow cells need supplies that the grid does not carry, so repairs never pick them.
set extra_dont_use {sky130_fd_sc_hd__lpflow_*}

# Wire estimates per corner, in kohm and pF per um, as {resistance capacitance} for each layer.
# They are the technology LEF's values scaled to the extraction that sign-off uses (max rules at
# ss, min rules at ff). On the first routed layout that extraction held 2.1 and 1.7 times the
# capacitance and 1.3 and 1.0 times the resistance of the global-route estimate from the LEF.
set wire_rc_slow {
  met1 {1.161e-3 1.78e-4}
  met2 {1.161e-3 1.64e-4}
  met3 {2.04e-4 1.80e-4}
  met4 {2.04e-4 1.59e-4}
}
set wire_rc_fast {
  met1 {8.93e-4 1.44e-4}
  met2 {8.93e-4 1.32e-4}
  met3 {1.57e-4 1.46e-4}
  met4 {1.57e-4 1.29e-4}
}

# Clock tree
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set cts_cluster_size 20
set cts_cluster_diameter 120
set cts_port_buffer sky130_fd_sc_hd__clkbuf_16
set cts_port_buffer_offset 5.0
set cts_port_reach 250

# Repair after the clock tree
# Repairs keep a tenth of each slew and load limit in hand, because the routed extraction put
# one net 10 ps over 0.75 ns that the global-route estimate had passed.
set slew_margin 10
set cap_margin 10
set setup_margin 0.05
set hold_margin 0.05
set hold_area_limit 0.08
set hold_buffer_percent 15

# Global route
# Most of met1 and met2 is kept back for pin access and the rails, and routing starts only
# if setup misses by less than the allowance at global route. Placement takes the same shares.
set route_adjustments {met1 0.40 met2 0.35 met3 0.1 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2

# A buffer in front of a pin that a diode did not protect takes the whole wire on its own input,
# so it needs about three times the gate area of buf_2 to meet the met4 side-area rule
set antenna_buffer sky130_fd_sc_hd__buf_6
set antenna_margin 30
set route_setup_allowance 0.1

# Detailed route
set route_bottom_layer met1
set route_top_layer met4
set route_seed 1

# Extraction, with the rules that sign-off takes for ss and ff
set rc_max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Finish
# Routed rows take fill cells alone, because decap cells placed after routing can break spacing to wires.
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set netlist_skip_cells [concat $fill_cells $tap_master]

# Antenna check
set antenna_platform $::env(FLOW_HOME)/platforms/sky130hd/lef
set antenna_lefs [list $antenna_platform/sky130_fd_sc_hd.tlef $antenna_platform/sky130_fd_sc_hd_merged.lef]
