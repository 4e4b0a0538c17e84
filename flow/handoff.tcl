# Hand-off views

set stage handoff
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

set handoff_dir [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "$root/build/handoff"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set database $out_dir/6_final.odb
require_file $database "database"

if {$corner ne ""} {
  # Load this corner alone
  # With several corners in one session, every view would get the slow clock-to-output.
  set rc_nom $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
  set rules [dict get [dict create ss_100C_1v60 $rc_max tt_025C_1v80 $rc_nom ff_n40C_1v95 $rc_min] $corner]
  say "reading Liberty at $corner"
  read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [sram_liberty_files] {
    read_liberty $lib
  }
  say "reading $database"
  read_db $database

  # Extract with the corner's rules
  say "extracting with [file tail $rules]"
  file mkdir $handoff_dir/spef $handoff_dir/lib
  set spef $handoff_dir/spef/${design}_$corner.spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef

  # Time on the copy without driving cells
  # write_timing_model would count a port's driving cell into every arc, so the copy leaves
  # them out and the chip's own drivers are added when the model is used.
  set ::clock_tree_built 1
  set sdc_file $handoff_dir/run/[file tail $sdc_file]
  read_constraints
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Write the timing model
  set liberty $handoff_dir/lib/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
  say "wrote $liberty and $spef"
} else {
  # Load the routed design with both corners
  read_both_corners
  say "reading $database"
  read_db $database
  read_spef -corner slow $handoff_dir/spef/${design}_ss_100C_1v60.spef
  read_spef -corner fast $handoff_dir/spef/${design}_ff_n40C_1v95.spef

  # Write the constraints after the tree
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff_dir/$design.sdc
  say "wrote $handoff_dir/$design.sdc"

  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  say "wrote $handoff_dir/$design.lef"

  # List the signal pins by edge and position
  # The die is L-shaped, so each pin takes the nearest side of the outline rather than of
  # its bounding box, and is given by both coordinates.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline [[$block getDieAreaPolygon] getPoints]
  set sides {}
  foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lappend sides [concat $start $end]
  }
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest ""
      foreach side $sides {
        lassign $side x0 y0 x1 y1
        set dx [expr {$x - max(min($x, max($x0, $x1)), min($x0, $x1))}]
        set dy [expr {$y - max(min($y, max($y0, $y1)), min($y0, $y1))}]
        set gap [expr {hypot($dx, $dy)}]
        if {$nearest eq "" || $gap < $best} {
          set best $gap
          set nearest $side
        }
      }
      lassign $nearest x0 y0 x1 y1
      if {$x0 == $x1} {
        set edge [expr {$x < $x0 ? "right" : "left"}]
        set along $y
      } else {
        set edge [expr {$y < $y0 ? "top" : "bottom"}]
        set along $x
      }
      lappend rows [list [$bterm getName] $edge [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $along]
    }
  }
  set pin_file $handoff_dir/${design}_pins.txt
  set stream [open $pin_file w]
  puts $stream [format "# %-30s %-6s %-5s %10s %10s" pin edge layer x_um y_um]
  foreach edge {left bottom right top} {
    foreach row [lsort -real -index 5 $rows] {
      lassign $row name side layer x y
      if {$side eq $edge} {
        puts $stream [format "%-32s %-6s %-5s %10.3f %10.3f" $name $side $layer $x $y]
      }
    }
  }
  close $stream
  say "wrote [llength $rows] pins to $pin_file"
}

say "stage took [expr {[clock seconds] - $started}] s"
