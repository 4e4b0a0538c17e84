# Routing stage

set stage route
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

# Load both corners and the clock tree
read_both_corners
require_file $out_dir/4_cts.odb "database"
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
set sdc_file $layout_sdc
read_constraints
apply_dont_use
set_dont_use $extra_dont_use
set block [ord::get_db_block]

# Scale the wire estimates to the sign-off extraction
scale_wire_estimates

# Set the layers and the capacity kept back on each
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
pad_odd_edges 1

# Route globally and keep the congestion report
say "global route"
set congestion_report $out_dir/5_route_congestion.rpt
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
say "repairing design rules, setup and hold on global routes"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
say "repairing antennas with $antenna_diode"
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
pad_odd_edges 0
global_connect

# Judge the global route before detailed routing
estimate_parasitics -global_routing
set global_report $out_dir/5_1_grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $global_report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $global_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $global_report
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
say [format "global route: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
save_stage 5_1_grt
if {$setup_slack < -$route_setup_allowance} {
  error "$stage: setup misses by [format %.3f [expr {-$setup_slack}]] ns at global route, so detailed routing is not started"
}

# Route in detail on met1 to met4
say "detailed route on $route_bottom_layer to $route_top_layer"
set drc_report $out_dir/5_route_drc.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $drc_report -or_seed $route_seed -verbose 1

# The router cures antennas only up to the limit, and sign-off's count put a cured net 3% over,
# so repair again with the margin and route the repairs.
say "repairing antennas on the detailed routes"
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $drc_report -or_seed $route_seed -verbose 1
check_antennas -report_file $out_dir/5_route_antenna.rpt
save_stage 5_route

# Time the routed design on extracted wires, ss with max RC and ff with min RC
say "extracting for timing"
extract_parasitics -ext_model_file $rc_max
write_spef $out_dir/5_route_max.spef
extract_parasitics -ext_model_file $rc_min
write_spef $out_dir/5_route_min.spef
read_spef -corner slow $out_dir/5_route_max.spef
read_spef -corner fast $out_dir/5_route_min.spef
set timing_report $out_dir/5_route_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing_report
report_clock_skew -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
say "stage took [expr {[clock seconds] - $started}] s"
