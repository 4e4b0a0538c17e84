# Clock tree stage

set stage cts
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

# Load both corners, setup at ss and hold at ff
read_both_corners
require_file $out_dir/3_place.odb "database"
say "reading $out_dir/3_place.odb"
read_db $out_dir/3_place.odb
set sdc_file $layout_sdc
read_constraints
apply_dont_use
set_dont_use $extra_dont_use
set block [ord::get_db_block]

# Scale the wire estimates to the sign-off extraction
scale_wire_estimates

# Build the trees for clk and ring_clk
say "building clock trees from $cts_buffers"
pad_odd_edges 1
source $flow_dir/spares.tcl
hold_spare_flops 0
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
report_cts -out_file $out_dir/4_cts_tree.rpt
say "[hold_spare_flops 1] spare flops held from repair again after the tree"

# Buffer a clock port only where the tree's root stands far from its pin
# A root amid its sinks left the port's driver a slew over the limit on that wire. A root
# near the pin needs no second buffer, which would only add a stage to every clock path.
foreach port {clk ring_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set reach 0.0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set load [[$iterm getInst] getBBox]
    set load_x [expr {([$load xMin] + [$load xMax]) / 2000.0}]
    set load_y [expr {([$load yMin] + [$load yMax]) / 2000.0}]
    set reach [expr {max($reach, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
  }
  if {$reach <= $cts_port_reach} {
    say [format "%s: the tree's first cell is %.0f um from the pin, so the port is not buffered" $port $reach]
    continue
  }
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0 + $cts_port_buffer_offset}]]
  insert_buffer -buffer_cell $cts_port_buffer -net $port -location $location \
    -buffer_name ${port}_port_buf -net_name ${port}_port_net
  say [format "%s: the tree's first cell is %.0f um from the pin, so the port is buffered with %s" $port $reach $cts_port_buffer]
}
detailed_placement

# Read the constraints again so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew and load, then setup at ss
say "repairing design rules and setup"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
detailed_placement

# Repair hold at ff and count what it adds
say "repairing hold"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
pad_odd_edges 0
global_connect

# Hold the hold cells to their share of the standard-cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst] || [$master getType] ne "CORE"} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
say [format "hold repair added %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
if {$hold_area > $hold_area_limit * $cell_area} {
  error "$stage: hold cells take over [expr {100 * $hold_area_limit}]% of the cell area"
}

# Time both corners
estimate_parasitics -placement
set timing_report $out_dir/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing_report
report_clock_skew -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage 4_cts
say "stage took [expr {[clock seconds] - $started}] s"
