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

# Macro channels
set ds1_channel 120
set ds1_channel_min 100
set ds1_channel_max 150
set ds2_engine_channel 200
set logic_channel 60
set escape_channel 20
set narrow_channel 100
set macro_halo 2.0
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
set ds1_column_weights {1 2 2 1}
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

# Placement
set wire_rc_signal_layer met2
set wire_rc_clock_layer met3
set place_density 0.60
set place_seed 1
set timing_corner ss_100C_1v60
