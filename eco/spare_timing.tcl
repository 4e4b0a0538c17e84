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
say "wrote $report"
say "stage took [expr {[clock seconds] - $started}] s"
