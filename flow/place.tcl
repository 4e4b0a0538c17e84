# Placement stage

set stage place
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

read_stage 2_scan
read_constraints
apply_dont_use
set_wire_estimates
set block [ord::get_db_block]

# Place for timing and routability from scratch, now that the chains are stitched
say "timing-driven global placement at density $place_density"
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports

# Case analysis holds the scan enable at 0, so port buffering and repair pass it by.
# Buffer it at its pin and have the repair build its tree all the same.
set scan_pin [lindex [[$block findBTerm $scan_enable] getBPins] 0]
set scan_box [$scan_pin getBBox]
insert_buffer -buffer_cell $scan_enable_buffer -net $scan_enable -buffer_name scan_enable_buf -net_name scan_enable_tree \
  -location [list [expr {[$scan_box xMin] / 1000.0}] [expr {[$scan_box yMax] / 1000.0 + 5.0}]]
repair_design -case_ports

# Legalize, keeping tie cells and odd npc edges apart from their neighbours
pad_odd_edges 1
detailed_placement
check_placement
pad_odd_edges 0
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Walk the scan enable tree through its buffers
set pending [list [[$block findBTerm $scan_enable] getNet]]
set buffers 0
set enables 0
set widest 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]} }]
    if {[regexp {__(buf|inv|clkbuf)_} [[$inst getMaster] getName]] && [llength $outputs] == 1} {
      incr buffers
      lappend pending [lindex $outputs 0]
    } else {
      incr enables
    }
  }
  set widest [expr {max($widest, $loads)}]
}
say "$scan_enable tree: $buffers buffers, $enables enables, largest fanout $widest"

# Time the placed design at the slow corner
estimate_parasitics -placement
set timing_report $out_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing_report
report_worst_slack -max -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_tns -digits 3

# Fail on endpoints that no constraint reaches
set setup_report $out_dir/3_place_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set stream [open $setup_report]
set gaps [string trim [read $stream]]
close $stream
if {$gaps ne ""} {
  say "constraint gaps, see $setup_report:\n$gaps"
  error "$stage: the constraints leave endpoints or clock pins untimed"
}

save_stage 3_place
say "stage took [expr {[clock seconds] - $started}] s"
