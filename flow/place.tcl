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
# The placer judges congestion by its own global routes, so it gets layer adjustments and a
# cap on the density that swollen cells may reach, because without them it packed the DS3
# cluster to 88% and the router then overflowed there. It keeps back 15 points more of met1
# than the router does, so that the cells it swells leave met1 tracks to spare.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $place_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Thin the cells along every macro edge that carries signal pins
# Global routing overflowed at the macro corners where two pin edges meet, so during global
# placement a band along each such edge, corners included, is held to a lower density.
# The bands go before legalization, because taps stand in them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set escape_bands {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set macro [$inst getBBox]
  lassign [lmap value [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
  set spans [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] px0 py0 px1 py1
    foreach {edge gap low high} [list left [expr {$px0 - $x0}] $py0 $py1 right [expr {$x1 - $px1}] $py0 $py1 \
                                   bottom [expr {$py0 - $y0}] $px0 $px1 top [expr {$y1 - $py1}] $px0 $px1] {
      if {$gap >= 1.0} {
        continue
      }
      if {[dict exists $spans $edge]} {
        lassign [dict get $spans $edge] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set spans $edge [list $low $high]
    }
  }
  set near $macro_halo
  set far [expr {$macro_halo + $pin_escape_depth}]
  dict for {edge span} $spans {
    if {$edge in {left right}} {
      set low [expr {$y0 - $far}]
      set high [expr {$y1 + $far}]
    } else {
      set low [expr {$x0 - $far}]
      set high [expr {$x1 + $far}]
    }
    switch $edge {
      left   { set region [list [expr {$x0 - $far}] $low [expr {$x0 - $near}] $high] }
      right  { set region [list [expr {$x1 + $near}] $low [expr {$x1 + $far}] $high] }
      bottom { set region [list $low [expr {$y0 - $far}] $high [expr {$y0 - $near}]] }
      top    { set region [list $low [expr {$y1 + $near}] $high [expr {$y1 + $far}]] }
    }
    lassign $region rx0 ry0 rx1 ry1
    set rx0 [expr {max($rx0, [$core xMin] / double($dbu))}]
    set ry0 [expr {max($ry0, [$core yMin] / double($dbu))}]
    set rx1 [expr {min($rx1, [$core xMax] / double($dbu))}]
    set ry1 [expr {min($ry1, [$core yMax] / double($dbu))}]
    if {$rx1 - $rx0 >= 1.0 && $ry1 - $ry0 >= 1.0} {
      lappend escape_bands [create_blockage -region [list $rx0 $ry0 $rx1 $ry1] -max_density $pin_escape_density]
    }
  }
}
say "[llength $escape_bands] pin escape bands of $pin_escape_depth um, cells to $pin_escape_density%"

say "timing-driven global placement at density $place_density, at most $place_max_density"
global_placement -timing_driven -routability_driven -density $place_density -routability_max_density $place_max_density \
  -routability_target_rc_metric $place_route_target -random_seed $place_seed \
  -keep_resize_below_overflow $place_keep_resize
foreach band $escape_bands {
  odb::dbBlockage_destroy $band
}

# Move the spare clusters onto the logic as it is now placed, and list them for the hand-off
source $flow_dir/spares.tcl
set regions [relocate_spare_clusters $spare_bin $spare_place_reach]
set plan [open $out_dir/spare_plan.txt w]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    puts $plan "[$inst getName] [[$inst getMaster] getName] [dict get $regions $index]"
  }
}
close $plan

# Stitch the chains again in the order of this placement, so that the moved spare flops, like
# every other flop, sit beside their neighbours on their chain
source $flow_dir/scan_chains.tcl
unstitch_chains
stitch_chains [plan_chains] $out_dir/scan_chains.txt

# Build each reset's tree from its synchronizer before repair, which would chain buffers
source $flow_dir/reset_tree.tcl
foreach net [reset_nets $reset_tree_minimum] {
  set name [expr {[reset_domain $net] eq "ring_clk" ? "ring_reset" : "core_reset"}]
  lassign [build_reset_tree $net $name $reset_tree_levels] tree_insts tree_nets
  foreach inst $tree_insts tree_net $tree_nets {
    if {[regexp {_l(\d+)_\d+$} [$inst getName] -> level] && $level < $reset_tree_held_levels} {
      $inst setDoNotTouch 1
      $tree_net setDoNotTouch 1
    }
  }
}

# Delay each reset port into its synchronizer's first stage
# The shift mode times a reset's hold from an input delay of 0 into the first stage, where the
# functional mode, and so the layout's own constraints, drop it. A chain of held delay cells in
# front of the D pin meets it, with half a shift period of setup to spare.
foreach port $reset_ports {
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set flop [$iterm getInst]
    lassign [$flop getLocation] x y
    for {set index 0} {$index < $reset_sync_delay_count} {incr index} {
      set delay [insert_buffer -buffer_cell $reset_sync_delay_cell -load_pins [list [$flop getName]/D] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${port}_sync_delay$index -net_name ${port}_sync_delayed$index]
      if {[catch {$delay getName}]} {
        set delay [$block findInst $delay]
      }
      $delay setDoNotTouch 1
      say "$port: [$delay getName] ($reset_sync_delay_cell) in front of [$flop getName]/D"
    }
  }
}

# Hold the spare flops from the repairs of this stage, which sized one up for its scan wire
say "[hold_spare_flops 1] spare flops held from repair"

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
spares_status PLACED
detailed_placement
spares_status FIRM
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
