# ECO stage

set stage eco
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

# Load both corners and the routed design
read_both_corners
# Take the stage to repair and the name of the result from the make fragment
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
require_file $out_dir/$eco_from.odb "database"
say "reading $out_dir/$eco_from.odb"
read_db $out_dir/$eco_from.odb
set ::clock_tree_built 1
set sdc_file $layout_sdc
read_constraints
apply_dont_use
set_dont_use $extra_dont_use
set block [ord::get_db_block]

# Scale the wire estimates of new nets to the sign-off extraction
scale_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Extract as sign-off does, ss with max RC and ff with min RC
say "extracting the routed design"
extract_parasitics -ext_model_file $rc_max
write_spef $out_dir/${eco_to}_before_max.spef
extract_parasitics -ext_model_file $rc_min
write_spef $out_dir/${eco_to}_before_min.spef
read_spef -corner slow $out_dir/${eco_to}_before_max.spef
read_spef -corner fast $out_dir/${eco_to}_before_min.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $out_dir/${eco_to}_before.rpt

# Note each cell's master, place and status, and each net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair only what fails on the extracted wires
global_route -start_incremental
set slew_count [sta::max_slew_violation_count]
set load_count [sta::max_capacitance_violation_count]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
say [format "before: %d slew and %d load violations, setup %.3f ns, hold %.3f ns" $slew_count $load_count $setup_slack $hold_slack]
if {$slew_count + $load_count > 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}

# Put a diode beside each gate that sign-off's antenna report lists, because the router's
# own count took a far diode on the same net as protection where sign-off's does not.
set antenna_report [expr {[info exists ::env(ECO_ANTENNA_REPORT)] ? $::env(ECO_ANTENNA_REPORT) : ""}]
set diodes 0
set antenna_buffers 0
if {$antenna_report ne ""} {
  require_file $antenna_report "antenna report"
  set stream [open $antenna_report]
  set net_name ""
  set pin_name ""
  set failing [dict create]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set pin_name $inst_name/$pin_name
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set failing $pin_name $net_name
    }
  }
  close $stream
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  dict for {pin_name net_name} $failing {
    set inst [$block findInst [file dirname $pin_name]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "$stage: $pin_name on $net_name from $antenna_report is not in the design"
    }
    # A pin that a diode of an earlier round could not protect gets a buffer in front of it
    # instead, so that its gate sees only the short wire from the buffer
    set guarded 0
    foreach iterm [$net getITerms] {
      if {[string match antenna_* [[$iterm getInst] getName]] && [[$iterm getInst] getMaster] eq $diode_master} {
        incr guarded
      }
    }
    if {$guarded > 0} {
      incr antenna_buffers
      insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $antenna_buffer \
        -buffer_name antenna_buf_${eco_to}_$antenna_buffers -net_name antenna_net_${eco_to}_$antenna_buffers
      say "buffer antenna_buf_${eco_to}_$antenna_buffers ahead of $pin_name on $net_name, which $guarded diodes did not protect"
      continue
    }
    set diode [odb::dbInst_create $block $diode_master antenna_${eco_to}_[incr diodes]]
    [$diode findITerm DIODE] connect $net
    # Put the diode at the pin itself, because a macro's origin can lie far from its pin
    set pin [$inst findITerm [file tail $pin_name]]
    if {$pin eq "NULL"} {
      error "$stage: $pin_name from $antenna_report is not a pin of [$inst getName]"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
      set box [$inst getBBox]
      set pin_x [$box xMin]
      set pin_y [$box yMin]
    }
    $diode setLocation $pin_x $pin_y
    $diode setPlacementStatus PLACED
    say "diode [$diode getName] beside $pin_name on $net_name"
  }
}

# Legalize new and resized cells alone, with every other cell locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
say "[llength $changed] cells are new or resized"
pad_odd_edges 1
detailed_placement
pad_odd_edges 0
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
global_connect

# Take the wires off every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getLocation] eq [lindex [dict get $before $name] 1]
      && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
say "[dict size $touched] nets changed, $unwired of them lose their wires"
global_route -end_incremental

# Repair antennas on the new routes and route them in detail
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $out_dir/${eco_to}_drc.rpt -or_seed $route_seed -verbose 1
check_antennas -report_file $out_dir/${eco_to}_antenna.rpt
save_stage $eco_to

# Time the result as before
extract_parasitics -ext_model_file $rc_max
write_spef $out_dir/${eco_to}_max.spef
extract_parasitics -ext_model_file $rc_min
write_spef $out_dir/${eco_to}_min.spef
read_spef -corner slow $out_dir/${eco_to}_max.spef
read_spef -corner fast $out_dir/${eco_to}_min.spef
set timing_report $out_dir/${eco_to}_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
say "stage took [expr {[clock seconds] - $started}] s"
