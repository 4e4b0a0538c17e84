# Functional ECO on the routed database

set stage eco_function
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

# Repair the new logic to this setup margin on the global routes, which the routed extraction
# has read up to 0.15 ns worse
set eco_setup_margin 0.4
# Slew is repaired with a quarter of the limit in hand, because the routed extraction read new
# nets up to 10% slower than the global routes
set eco_slew_margin 25
# The new drivers of nets whose pins the global routes read above this slew get a stronger cell
# The routed extraction read up to 1.5 times the global routes' slew on such nets in trials,
# because the detailed routes go round the crowded DS2 engine, so the target leaves that margin.
set eco_slew_target 0.45
# The SDC's limit, which each scan of slow nets restores
set eco_slew_limit 0.75
# After routing, nets with a pin over this slew are repaired and routed again
set eco_slew_fix 0.72
set eco_slew_buffer sky130_fd_sc_hd__buf_8
set eco_slew_buffers 0
set eco_upsize_rounds 4
set eco_isolation_buffer sky130_fd_sc_hd__buf_4
set eco_isolation_reach 20

set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set eco_to $::env(ECO_TO)
require_file $start_db "start database"
require_file $patch_file "gate-level patch"

# Load both corners and the routed design
read_both_corners
say "reading $start_db"
read_db $start_db
set ::clock_tree_built 1
set sdc_file $layout_sdc
read_constraints
apply_dont_use
set_dont_use $extra_dont_use
set block [ord::get_db_block]
scale_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Find objects under either spelling of their brackets
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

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

# Take out the fill, so that new cells find room
remove_fillers
global_route -start_incremental

# Read the patch
source $patch_file
say "patch: [llength $patch_gates] gates, [llength $patch_rewire] pins to move, [expr {[llength $patch_dead] / 2}] gates left without loads"

# Free the gates that the moved pins leave without loads
set free [dict create]
foreach {name master} $patch_dead {
  set inst [find_inst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "$stage: dead gate $name of $master is not in the database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  dict lappend free $master $inst
}

# Create the new nets
proc patch_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "$::stage: net $name of the patch is not in the database"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Create and connect the new gates
set created {}
foreach gate $patch_gates {
  lassign $gate name master pins
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "$stage: master $master of $name is not in the library"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$stage: $master has no pin $pin"
    }
    $iterm connect [patch_net $net_name]
  }
  lappend created $inst
}

# Move the changed endpoints to their new nets
foreach move $patch_rewire {
  lassign $move inst_name pin net_name
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "$stage: endpoint $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
}

# Place each new gate at the mean of the placed cells that its nets reach
# Several passes place gates that meet only other new gates.
proc mean_place {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $created {
    mean_place $inst
  }
}
set unplaced [llength [lmap inst $created { expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]} }]]
if {$unplaced} {
  error "$stage: $unplaced new gates reach no placed cell"
}

# Hand a new gate's pins to a freed gate of the same master where one lies close enough
# A reused gate keeps its place, so it serves only a gate that would sit within reuse_reach.
set reuse_reach [expr {25 * [$block getDbUnitsPerMicron]}]
set reused {}
set kept {}
foreach inst $created {
  set master [[$inst getMaster] getName]
  set best ""
  set best_distance $reuse_reach
  if {[dict exists $free $master]} {
    lassign [$inst getLocation] x y
    foreach candidate [dict get $free $master] {
      lassign [$candidate getLocation] candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    lappend kept $inst
    continue
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$best findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  lappend reused $best
}
set created $kept
say "[llength $created] gates created, [llength $reused] freed gates reused within [expr {$reuse_reach / [$block getDbUnitsPerMicron]}] um"

# Isolate each database net that gains new loads far from its driver behind a buffer beside it
# The drivers keep their size, so a new load far away would slow their edges past the slew
# limit, and a buffer at the driver leaves the old net almost as it was. Near loads stay on
# the net, because the buffer's delay would lengthen paths that were already long.
set isolation_master [[ord::get_db] findMaster $eco_isolation_buffer]
set isolation_reach [expr {$eco_isolation_reach * [$block getDbUnitsPerMicron]}]
set new_cells [dict create]
foreach inst [concat $created $reused] {
  dict set new_cells $inst 1
}
set isolated 0
foreach net [$block getNets] {
  if {![dict exists $pins_before [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $new_cells [$iterm getInst]]} {
      lappend moved $iterm
    }
  }
  if {$driver eq "" || [llength $moved] == 0 || [is_macro $driver]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set reach 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach < $isolation_reach} {
    continue
  }
  incr isolated
  set buffer [odb::dbInst_create $block $isolation_master eco_isolate_$isolated]
  set output [odb::dbNet_create $block eco_isolate_${isolated}_out]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend created $buffer
}
say "$isolated database nets feed the new logic through a buffer beside their driver"

# Remove the gates left free, so that their rows take the new cells
# The frozen check counts each as a removed cell, so their names go into a table that the
# ECO's sign-off configuration includes.
set removed [lsort [concat {*}[lmap {master insts} $free { lmap inst $insts { $inst getName } }]]]
dict for {master insts} $free {
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
}
set stream [open $out_dir/${eco_to}_frozen.toml w]
puts $stream "# Written by eco/eco.tcl: the gates of the start layout that the ECO removed"
puts $stream "\[frozen\]"
puts $stream "except = \["
foreach name $removed {
  puts $stream "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $stream "\]"
close $stream
say "[llength $removed] freed gates removed, listed in $out_dir/${eco_to}_frozen.toml"

# Remove the nets that lost every pin
set emptied 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
say "$emptied nets without pins removed"

# Legalize the new cells alone, with every other cell locked
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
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
foreach inst [concat $created $reused] {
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
save_stage ${eco_to}_placed

# Repair the new logic on the present parasitics
# Every cell of the start database keeps its master and place, so the repair can only size and
# buffer the new logic. The nets whose pins change lose their wires and are routed again.
proc repair_new_logic {setup_slack hold_slack} {
  set block $::block
  set pins_now [dict create]
  foreach net [$block getNets] {
    dict set pins_now [$net getName] [net_pins $net]
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::before [$inst getName]]} {
      $inst setDoNotTouch true
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::cap_margin
  if {$setup_slack < $::eco_setup_margin} {
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -skip_gate_cloning
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
  }
  pad_odd_edges 1
  detailed_placement
  pad_odd_edges 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name]} {
      $inst setPlacementStatus [lindex [dict get $::before $name] 2]
      $inst setDoNotTouch false
    }
  }
  global_connect
  set unwired 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins_now $name] || [dict get $pins_now $name] ne [net_pins $net])} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
      }
    }
  }
  global_route -end_incremental
  say "repair: $unwired nets lose their wires"
}

# Repair slow nets on the present parasitics, in rounds on the global routes and once after routing
# The slew repair judges a net by its own wire estimate, which is shorter than a global route that
# is led round closed areas: the first ECO sign-off run kept 27 pins over the limit on the global
# routes after the repair and 35 after routing. Each round reads the global routes and sizes up the
# new drivers of nets with a pin over eco_slew_target, and the round after routing repairs the nets
# over eco_slew_fix. Each legalizes the changed cells with every other cell locked and routes
# their nets again. Gates of the start layout keep their masters. The drive strengths of each
# family come from the library, less the barred cells.
set drives [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $name -> family drive] && ![info exists ::barred($name)]
        && ![string match sky130_fd_sc_hd__lpflow_* $name]} {
      dict lappend drives $family $drive
    }
  }
}
proc next_drive {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> family drive] || ![dict exists $::drives $family]} {
    return ""
  }
  foreach larger [lsort -integer [dict get $::drives $family]] {
    if {$larger > $drive} {
      return ${family}_$larger
    }
  }
  return ""
}

# Nets with a pin over limit on the present parasitics, each with its repair
# A new gate that only new gates feed is sized up. Any other driver gets a buffer beside it that
# takes all its loads, so that no gate of the start layout changes its master or sees a larger
# load: sizing up a new gate on such a net made the old driver slow instead. A buffer that an
# earlier round added is sized up. Clock nets are left to the tree. With scope new, only new gates
# are sized up, because buffers on the global routes' reading (50 nets a round at 0.45 ns) cost
# 0.3 ns of setup slack in a trial.
proc slow_nets {limit scope} {
  set report $::out_dir/${::eco_to}_slew_scan.rpt
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $::eco_slew_limit [current_design]
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set nets [dict create]
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set actions {}
  set skipped 0
  foreach name [dict keys $nets] {
    set net [find_net $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      incr skipped
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [is_macro $driver] || [string match *clk* [[$driver getMaster] getName]]} {
      incr skipped
      continue
    }
    set old_driver [dict exists $::before [$driver getName]]
    if {$old_driver && $scope eq "new"} {
      incr skipped
      continue
    }
    set fed_by_old 0
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [dict exists $::before [[$other getInst] getName]]} {
          set fed_by_old 1
        }
      }
    }
    set larger [expr {$old_driver ? "" : [next_drive [[$driver getMaster] getName]]}]
    if {$larger ne "" && (!$fed_by_old || [string match eco_slew* [$driver getName]])} {
      lappend actions [list size $driver $larger]
    } elseif {$scope ne "new" && ![string match eco_slew* [$driver getName]]} {
      lappend actions [list buffer $driver $net]
    } else {
      incr skipped
    }
  }
  set sized [llength [lsearch -all -index 0 $actions size]]
  say "[dict size $nets] nets with a pin over $limit ns: [expr {[llength $actions] - $sized}] to buffer, $sized drivers to size up, $skipped left"
  return $actions
}

# Size the chosen cells up, legalize them with every cell of the start layout locked, and take the
# wires off each net whose cells moved or changed, for the router to route again
proc resize_and_reroute {chosen} {
  set block $::block
  set state_now [dict create]
  foreach inst [$block getInsts] {
    dict set state_now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set buffer_master $::eco_slew_buffer
  foreach action $chosen {
    lassign $action kind driver what
    if {$kind eq "size"} {
      if {![replace_cell [$driver getName] $what]} {
        error "$::stage: [$driver getName] could not take $what"
      }
    } else {
      incr ::eco_slew_buffers
      lassign [$driver getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set sta_net [get_nets -quiet [$what getName]]
      if {$sta_net eq ""} {
        set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$what getName]]]
      }
      if {[llength $sta_net] != 1} {
        error "$::stage: net [$what getName] is not found for timing"
      }
      insert_buffer -net $sta_net \
        -buffer_cell $buffer_master -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_slew_$::eco_slew_buffers -net_name eco_slew_$::eco_slew_buffers
    }
  }
  pad_odd_edges 1
  detailed_placement
  pad_odd_edges 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name]} {
      $inst setPlacementStatus [lindex [dict get $::before $name] 2]
    }
  }
  global_connect
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state_now $name] && [dict get $state_now $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  set unwired 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  global_route -end_incremental
  say "[llength $chosen] nets repaired, [dict size $changed] nets of moved, resized or new cells, $unwired of them lose their wires"
}

# Count what fails on the present parasitics
proc timing_state {what} {
  set state [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  say [format "$what: %d slew and %d load violations, setup %.3f ns, hold %.3f ns" {*}$state]
  return $state
}

# Repair on the global routes
estimate_parasitics -global_routing
lassign [timing_state "after the patch"] slew_count load_count setup_slack hold_slack
if {$slew_count + $load_count > 0 || $setup_slack < $eco_setup_margin || $hold_slack < 0} {
  repair_new_logic $setup_slack $hold_slack
  estimate_parasitics -global_routing
  timing_state "after the repair on global routes"
}
for {set round 1} {$round <= $eco_upsize_rounds} {incr round} {
  estimate_parasitics -global_routing
  set chosen [slow_nets $eco_slew_target new]
  if {[llength $chosen] == 0} {
    break
  }
  resize_and_reroute $chosen
}
estimate_parasitics -global_routing
timing_state "after repairing slow nets on the global routes"
save_stage ${eco_to}_sized

# Repair antennas on the new routes and route them in detail
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $out_dir/${eco_to}_drc.rpt -or_seed $route_seed -verbose 1

# Repair the nets that the routed extraction still reads slow, and route them again
# The detailed routes of some nets, old ones among them, go round the crowded DS2 engine and read
# up to 1.5 times the global routes' slew. A full repair at this point (171 buffers in one trial)
# and the sizing of 25 drivers where more nets than tracks cross the new logic each left shorts
# that the router gave up on, so only the nets over eco_slew_fix change here.
proc read_routed_extraction {} {
  extract_parasitics -ext_model_file $::rc_max
  write_spef $::out_dir/${::eco_to}_routed_max.spef
  extract_parasitics -ext_model_file $::rc_min
  write_spef $::out_dir/${::eco_to}_routed_min.spef
  read_spef -corner slow $::out_dir/${::eco_to}_routed_max.spef
  read_spef -corner fast $::out_dir/${::eco_to}_routed_min.spef
}
read_routed_extraction
timing_state "after detailed routing"
save_stage ${eco_to}_routed
set chosen [slow_nets $eco_slew_fix all]
if {[llength $chosen] > 0} {
  resize_and_reroute $chosen
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $out_dir/${eco_to}_drc.rpt -or_seed $route_seed -verbose 1
  read_routed_extraction
  timing_state "after routing the repaired nets"
}
check_antennas -report_file $out_dir/${eco_to}_antenna.rpt

# Fill the rows again and tie every supply pin
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net $power_net
check_power_grid -net $ground_net
set drc_report $out_dir/${eco_to}_router_drc.rpt
drt::check_drc -output_file $drc_report
save_stage $eco_to
file copy -force $out_dir/$eco_to.def $out_dir/final.def
write_verilog -remove_cells $netlist_skip_cells $out_dir/final.v

# Time the result as sign-off extracts it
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
