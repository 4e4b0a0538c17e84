# Hand-off views

set stage handoff
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

set handoff_dir [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "$root/build/handoff"}]
set run_dir $handoff_dir/run
set step [expr {[info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : "block"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$out_dir/6_final.odb"}]
require_file $database "database"

# Load one corner alone, with the sign-off extraction
# With several corners in one session, every view would get the slow clock-to-output.
proc read_corner {corner} {
  say "reading Liberty at $corner"
  read_liberty $::pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [sram_liberty_files] {
    read_liberty $lib
  }
  say "reading $::database"
  read_db $::database
  set spef $::handoff_dir/spef/${::design}_$corner.spef
  require_file $spef "sign-off extraction"
  say "reading $spef"
  read_spef $spef
}

proc first_path {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    error "$::stage: no path in $report"
  }
  return [list $start $end]
}

switch -- $step {
  model {
    read_corner $corner
    file mkdir $handoff_dir/lib

    # Extract with the flow's rules for the comparison
    if {$mode eq "func"} {
      set rc_nom $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
      set rules [dict get [dict create ss_100C_1v60 $rc_max tt_025C_1v80 $rc_nom ff_n40C_1v95 $rc_min] $corner]
      say "extracting with [file tail $rules]"
      extract_parasitics -ext_model_file $rules
      write_spef $run_dir/flow_$corner.spef
    }

    # Time on the copy without driving cells
    # write_timing_model would count a port's driving cell into every arc, so the copy leaves
    # them out and the chip's own drivers are added when the model is used.
    set ::clock_tree_built 1
    set sdc_file $run_dir/${design}_$mode.sdc
    read_constraints
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # Write the timing model
    # The functional views keep their release names, and other modes name the mode too.
    set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    set liberty $handoff_dir/lib/${design}_$view.lib
    write_timing_model -library_name ${design}_$view -cell_name $design $liberty
    say "wrote $liberty"

    # Report the port paths for the read-back
    # The model leaves out the clock uncertainty, so the paths are reported without it.
    set port_groups [dict create func {{li_* ds1_* ring_in_*} {ds1_* ring_out_*}} shift {scan_in* scan_out*}]
    lassign [dict get $port_groups $mode] input_ports output_ports
    set_clock_uncertainty 0 [all_clocks]
    set port_report $run_dir/ports_$view.rpt
    file delete $port_report
    foreach port [get_ports -filter "direction == input" $input_ports] {
      report_checks -from $port -path_delay max -digits 5 >> $port_report
      report_checks -from $port -path_delay min -digits 5 >> $port_report
    }
    foreach port [get_ports -filter "direction == output" $output_ports] {
      report_checks -to $port -path_delay max -digits 5 >> $port_report
      report_checks -to $port -path_delay min -digits 5 >> $port_report
    }
    say "wrote the port paths to $port_report"
  }

  compare {
    read_corner $corner

    # Time as sign-off does, driving cells included
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]

    # Find the worst paths on the sign-off extraction
    foreach side {max min} {
      report_checks -path_delay $side -sort_by_slack -group_path_count 1 -digits 4 > $run_dir/compare_${corner}_${side}_signoff.rpt
    }

    # Time the same paths on the flow's extraction
    require_file $run_dir/flow_$corner.spef "flow extraction"
    say "reading $run_dir/flow_$corner.spef"
    read_spef $run_dir/flow_$corner.spef
    foreach side {max min} {
      lassign [first_path $run_dir/compare_${corner}_${side}_signoff.rpt] start end
      report_checks -from $start -to $end -path_delay $side -digits 4 > $run_dir/compare_${corner}_${side}_flow.rpt
      report_checks -path_delay $side -sort_by_slack -group_path_count 1 -digits 4 > $run_dir/compare_${corner}_${side}_flow_worst.rpt
    }
    say "wrote the comparison of $corner to $run_dir"
  }

  sdc {
    # Write the constraints of one mode after the tree
    read_both_corners
    say "reading $database"
    read_db $database
    read_spef -corner slow $handoff_dir/spef/${design}_ss_100C_1v60.spef
    read_spef -corner fast $handoff_dir/spef/${design}_ff_n40C_1v95.spef
    set ::clock_tree_built 1
    set sdc_file $root/constraints/${design}_$mode.sdc
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $handoff_dir/${design}_$mode.sdc
    say "wrote $handoff_dir/${design}_$mode.sdc"
  }

  block {
    say "reading $database"
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set outline [[$block getDieAreaPolygon] getPoints]

    # Write the abstract
    set lef $handoff_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Cut the notch out of the obstructions
    # -bloat_occupied_layers blocks the whole bounding box, notch included, so every
    # obstruction that covers the die is replaced by the rectangles of the L.
    set die [$block getDieArea]
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
    set ys [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
    set rects {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
      set middle [expr {($low + $high) / 2.0}]
      set crossings {}
      foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign [concat $start $end] x0 y0 x1 y1
        if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
          lappend crossings $x0
        }
      }
      foreach {left right} [lsort -integer $crossings] {
        lappend rects [format "%.3f %.3f %.3f %.3f" [expr {$left / double($dbu)}] [expr {$low / double($dbu)}] \
          [expr {$right / double($dbu)}] [expr {$high / double($dbu)}]]
      }
    }
    set stream [open $lef]
    set lines [split [read $stream] "\n"]
    close $stream
    set edited {}
    set in_obstruction 0
    set replaced 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
      } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
      }
      if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
          && [tcl::mathop::+ {*}[lmap value [list $x0 $y0 $x1 $y1] limit $die_box {expr {abs($value - $limit) < 0.001}}]] == 4} {
        foreach rect $rects {
          lappend edited "${indent}RECT  $rect ;"
        }
        incr replaced
        continue
      }
      lappend edited $line
    }
    if {$replaced == 0} {
      error "$stage: no obstruction in $lef covers the die"
    }
    set stream [open $lef w]
    puts -nonewline $stream [join $edited "\n"]
    close $stream
    say "wrote $lef, with $replaced layers obstructed over [llength $rects] rectangles of the outline"

    # List the signal pins by edge and position
    # The die is L-shaped, so each pin takes the nearest side of the outline rather than of
    # its bounding box, and is given by both coordinates.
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

  default {
    error "$stage: unknown step $step"
  }
}

say "stage took [expr {[clock seconds] - $started}] s"
