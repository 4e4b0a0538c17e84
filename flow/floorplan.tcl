# Floorplan stage

set stage floorplan
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

# Read the design
read_layout_views
read_libraries
require_file $netlist "netlist"
say "reading $netlist"
read_verilog $netlist
link_design $design
read_constraints
apply_dont_use
set block [ord::get_db_block]

# Measure the cells as placed, with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
if {$cell_area == 0.0} {
  set cell_area $planned_cell_area
  say "the netlist holds no standard cell, so the planned cell area is taken"
}
say [format "cells %.0f um2 (%d flops at scan size), macros %.0f um2" $cell_area $flop_count $macro_area]

# Size the L from the starting utilization, taps included
set tap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / 1000.0}]
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set l_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set shape [expr {$aspect_ratio * (1.0 - $notch_fraction * $notch_fraction)}]
set linear [expr {2.0 * $aspect_ratio * $margin_y + 2.0 * $margin_x}]
set height [expr {($linear + sqrt($linear * $linear - 4.0 * $shape * (4.0 * $margin_x * $margin_y - $l_area))) / (2.0 * $shape)}]
say [format "L core %.0f um2 from %.1f%% with %.2f%% taps" $l_area [expr {100 * $target_utilization}] [expr {100 * $tap_share}]]

# Lay out die and core as an L notched at the top right, on whole rows and sites
# The outline stays that of release 1.0, which the chip's floorplan holds, so the size that
# the cells ask for is only reported beside it.
say [format "the cells ask for %d rows and %d sites, the outline has %d and %d" \
  [expr {round($height / $row_height)}] [expr {round($aspect_ratio * round($height / $row_height) * $row_height / $site_width)}] \
  $outline_rows $outline_sites]
set die_rows $outline_rows
set die_sites $outline_sites
set die_x1 [expr {$die_sites * $site_width}]
set die_y1 [expr {$die_rows * $row_height}]
set die_inner_x [expr {$die_x1 - round($die_sites * $notch_fraction) * $site_width}]
set die_inner_y [expr {$die_y1 - round($die_rows * $notch_fraction) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_x1 - $margin_x}]
set core_y1 [expr {$die_y1 - $margin_y}]
set inner_x [expr {$die_inner_x - $margin_x}]
set inner_y [expr {$die_inner_y - $margin_y}]
set die_polygon [list 0 0 $die_x1 0 $die_x1 $die_inner_y $die_inner_x $die_inner_y $die_inner_x $die_y1 0 $die_y1]
set core_polygon [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $inner_y $inner_x $inner_y $inner_x $core_y1 $core_x0 $core_y1]
say [format "die %.2f x %.2f um, notch %.2f x %.2f um" $die_x1 $die_y1 [expr {$die_x1 - $die_inner_x}] [expr {$die_y1 - $die_inner_y}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

# Lay tracks from the kit's table
set stream [open $tracks_file]
foreach line [split [read $stream] \n] {
  if {[llength $line] != 4} {
    continue
  }
  lassign $line layer axis offset pitch
  set axis [string tolower $axis]
  make_tracks $layer -${axis}_offset $offset -${axis}_pitch $pitch
  set tracks($layer,$axis) [list $offset $pitch]
}
close $stream
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find each macro by pattern
proc find_macro {role} {
  set pattern [set ::${role}_pattern]
  set found {}
  foreach inst [$::block getInsts] {
    if {[is_macro $inst] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$::stage: $role matches [llength $found] macros with $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# Move a top edge down onto the routing grid that served SRAM columns, then to the manufacturing grid
proc snap_top {y height} {
  set top [expr {$y + $height}]
  set top [expr {floor(($top - $::macro_top_offset) / $::macro_top_pitch) * $::macro_top_pitch + $::macro_top_offset}]
  expr {round(($top - $height) * 200) / 200.0}
}

proc snap_x {x} {
  expr {round($x / $::site_width) * $::site_width}
}

set placed {}
proc put_macro {role x y} {
  set inst [find_macro $role]
  set orient [set ::orient_$role]
  lassign [macro_size $inst] width height
  set x [snap_x $x]
  set y [snap_top $y $height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend ::placed [list $role $x $y [expr {$x + $width}] [expr {$y + $height}]]
  say [format "%-8s %-6s at %8.2f %8.2f  %s" $role $orient $x $y [$inst getName]]
}

# Stack the DS1 column beside the output channel, with wider gaps where two macros face each other
set column_height 0.0
foreach role $ds1_column {
  set column_height [expr {$column_height + [lindex [macro_size [find_macro $role]] 1]}]
}
set weight_sum [tcl::mathop::+ {*}$ds1_column_weights]
set gap_unit [expr {($core_y1 - $core_y0 - $column_height) / $weight_sum}]
set y [expr {$core_y0 + [lindex $ds1_column_weights 0] * $gap_unit}]
set index 1
foreach role $ds1_column {
  put_macro $role [expr {$core_x0 + $ds1_channel}] $y
  set y [expr {[lindex $placed end 4] + [lindex $ds1_column_weights $index] * $gap_unit}]
  incr index
}

# Centre the DS2 hunt RAM between the column and the inner corner below the arm boundary, and
# set the DS2 context RAM above it a logic channel from the notch wall, which leaves the gap
# between its pin edge and that of the DS1 context RAM as wide as it can be
proc column_right {y0 y1} {
  set right $::core_x0
  foreach entry $::placed {
    lassign $entry - x0 ey0 x1 ey1
    if {$ey0 < $y1 && $y0 < $ey1} {
      set right [expr {max($right, $x1)}]
    }
  }
  return $right
}
lassign [macro_size [find_macro ds2_hunt]] width height
set y [expr {$inner_y - $ds2_engine_channel / 2.0 - $height}]
put_macro ds2_hunt [expr {([column_right $y [expr {$y + $height}]] + $inner_x - $width) / 2.0}] $y
lassign [macro_size [find_macro ds2_ctx]] width height
set y [expr {$inner_y + $ds2_engine_channel / 2.0}]
put_macro ds2_ctx [expr {$inner_x - $ds2_ctx_right_channel - $width}] $y

# Put the DS3 hunt RAM low under the notch, level with the column's foot
lassign [macro_size [find_macro ds3_hunt]] width height
put_macro ds3_hunt [expr {($inner_x + $core_x1 - $width) / 2.0}] \
  [expr {$core_y0 + [lindex $ds1_column_weights 0] * $gap_unit}]

# Keep cells out of the mouths of narrow channels between macros
foreach first $placed {
  foreach second $placed {
    lassign $first - ax0 ay0 ax1 ay1
    lassign $second - bx0 by0 bx1 by1
    set gap_x [expr {$bx0 - $ax1}]
    set gap_y [expr {$by0 - $ay1}]
    set span_y [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
    set span_x [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
    if {$gap_x > 0 && $gap_x < $narrow_channel && [lindex $span_y 0] < [lindex $span_y 1]} {
      create_blockage -region [list $ax1 [lindex $span_y 0] $bx0 [lindex $span_y 1]] -soft
      say [format "soft blockage in the %.1f um channel between %s and %s" $gap_x [lindex $first 0] [lindex $second 0]]
    }
    if {$gap_y > 0 && $gap_y < $narrow_channel && [lindex $span_x 0] < [lindex $span_x 1]} {
      create_blockage -region [list [lindex $span_x 0] $ay1 [lindex $span_x 1] $by0] -soft
      say [format "soft blockage in the %.1f um channel between %s and %s" $gap_y [lindex $first 0] [lindex $second 0]]
    }
  }
}

# Place taps, dropping row pieces too short to hold one
if {[info exists barred($tap_master)]} {
  error "$stage: tap cell $tap_master is not on the cell list"
}
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

# Connect supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

# Build the grid, with met5 straps over the whole L as the block's supply pins
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_strap_offset
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Tie each SRAM's met4 supply ring to the met5 straps crossing it
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# Put every signal pin where release 1.0 has it
# The chip's floorplan holds the pins, so they come from the committed footprint of that
# layout and not from the pin placer, which moves them with the netlist.
require_file $footprint_def "footprint"
set stream [open $footprint_def]
set footprint [read $stream]
close $stream
if {![regexp {PINS \d+ ;(.*?)END PINS} $footprint -> section]} {
  error "$stage: $footprint_def has no PINS section"
}
set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
set listed {}
foreach {- name layer x0 y0 x1 y1 px py} [regexp -all -inline -- $pin_pattern $section] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$stage: $footprint_def has a pin $name that the design lacks"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] \
    [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]
  $bpin setPlacementStatus FIRM
  lappend listed $name
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    error "$stage: port [$bterm getName] has no pin in $footprint_def"
  }
}
say "[llength $listed] signal pins placed as in $footprint_def"

# Check the grid reaches every supply pin
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $inner_x) * ($core_y1 - $inner_y)}]
say [format "utilization on the L at the start of placement: %.2f%% (taps %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] $tap_area $core_area]

save_stage 1_floorplan
