# Metal-only ECO: timing of the ECO layout, extracted as sign-off extracts it

set stage eco_timing
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

set layout_def $::env(ECO_DEF)
set report $::env(ECO_TIMING)
set patch_cells $::env(ECO_CELLS)
require_file $layout_def "ECO layout"

read_both_corners
read_layout_views
say "reading $layout_def"
read_def $layout_def
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Extract as sign-off does, ss with max RC and ff with min RC
extract_parasitics -ext_model_file $rc_max
write_spef $report.max.spef
extract_parasitics -ext_model_file $rc_min
write_spef $report.min.spef
read_spef -corner slow $report.max.spef
read_spef -corner fast $report.min.spef

# Whole design, then the worst paths through the patch's cells
set stream [open $patch_cells]
set spares [split [string trim [read $stream]] \n]
close $stream
set pins {}
foreach name $spares {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}
set out [open $report w]
puts $out "setup worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $out "hold worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
puts $out "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
close $out
report_checks -path_delay max -through $pins -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -through $pins -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 3 >> $report

# Slack through the longest nets of the spare report
if {[info exists ::env(ECO_LONGEST)]} {
  require_file $::env(ECO_LONGEST) "spare report"
  set stream [open $::env(ECO_LONGEST)]
  set lines [split [read $stream] \n]
  close $stream
  set out [open $report a]
  puts $out "\nLongest nets of the patch, worst setup and hold slack through each over both corners (ns)\n"
  set in_section 0
  set timed 0
  foreach line $lines {
    if {[string match "## Longest nets*" $line]} {
      set in_section 1
      continue
    }
    if {!$in_section || [string trim $line] eq ""} continue
    if {[string match "##*" $line]} break
    if {![regexp {^\s*([0-9.]+) um\s+(\S+)$} $line -> length name]} {
      error "spare report: unparsed line in the longest nets: $line"
    }
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "spare report: net $name is not in the ECO layout"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "spare report: net $name has no single driver pin"
    }
    set setup [get_property $driver slack_max]
    set hold [get_property $driver slack_min]
    puts $out [format "  %7.1f um  %-28s driver %-28s setup %s  hold %s" $length $name \
      [get_full_name $driver] [format %.3f $setup] [format %.3f $hold]]
    incr timed
  }
  close $out
  if {$timed == 0} {
    error "spare report: no longest nets found in $::env(ECO_LONGEST)"
  }
  say "timed the $timed longest nets of the patch"
}
say "wrote $report"
say "stage took [expr {[clock seconds] - $started}] s"
