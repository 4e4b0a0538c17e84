# Reset tree report

set stage reset_report
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set database $::env(RESET_DB)
set corner $::env(RESET_CORNER)
set mode $::env(RESET_MODE)
set spef $::env(RESET_SPEF)
set report_file $::env(RESET_REPORT)
set sdc [expr {[info exists ::env(RESET_SDC)] ? $::env(RESET_SDC) : "$root/constraints/m13_rx_$mode.sdc"}]
set failures 0

# Read one corner, the routed database, its parasitics and one mode's constraints
switch -- $corner {
  slow { set cell_lib $slow_lib }
  fast { set cell_lib $fast_lib }
  default { error "$stage: corner $corner is neither slow nor fast" }
}
require_file $cell_lib "Liberty"
read_liberty $cell_lib
foreach lib [sram_liberty_files] {
  read_liberty $lib
}
require_file $database "database"
read_db $database
set ::clock_tree_built 1
require_file $sdc "constraints"
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  set_wire_estimates
  estimate_parasitics -placement
} else {
  require_file $spef "parasitics"
  read_spef $spef
}
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrivals at each tree's loads, from the output of the driver at its root
set stream [open $report_file w]
puts $stream "reset tree report: $database, corner $corner, mode $mode, parasitics $spef"
foreach tree {core_reset ring_reset} {
  set buffers 0
  set top -1
  foreach inst [$block getInsts] {
    if {[regexp "^${tree}_l(\\d+)_\\d+\$" [$inst getName] -> level]} {
      incr buffers
      set top [expr {max($top, $level)}]
    }
  }
  if {$buffers == 0} {
    error "$stage: no buffer of the $tree tree in $database"
  }
  # Root: the first driver ahead of the top level that is no repeater
  set root_pin ""
  foreach inst [$block getInsts] {
    if {![string match "${tree}_l${top}_*" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    while {$root_pin eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "$stage: the $tree tree has no driver at its root"
      }
      set cell [$driver getInst]
      if {[regexp {__(buf|clkbuf)_\d+$} [[$cell getMaster] getName]] && [$cell findITerm A] ne "NULL"} {
        set net [[$cell findITerm A] getNet]
      } else {
        set root_pin [pin_name $driver]
      }
    }
    break
  }
  set root_arrival [get_property [get_pins $root_pin] arrival_max]
  set arrivals {}
  set recovery 1e9
  set removal 1e9
  set sinks 0
  foreach net [$block getNets] {
    if {![string match "${tree}_net_l0_*" [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      set pin [get_pins [pin_name $iterm]]
      lappend arrivals [expr {[get_property $pin arrival_max] - $root_arrival}]
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        set recovery [expr {min($recovery, [get_property $pin slack_max])}]
        set removal [expr {min($removal, [get_property $pin slack_min])}]
      }
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "%s: %d loads, %d buffers in %d levels from %s; insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns; recovery slack %+.3f ns, removal slack %+.3f ns" \
    $tree $sinks $buffers [expr {$top + 1}] $root_pin $low $high $mean [expr {$high - $low}] $recovery $removal]
  if {$recovery < 0 || $removal < 0} {
    incr failures
  }
  puts $stream $line
  say $line
}

# Reset assertion at the output ports
# Timing leaves the clear arcs of the flops out by default, so a flop that a reset clears is
# seen changing its port only at a clock edge. With the arcs in, the paths from each tree
# through a reset pin to an output port meet the port's output delay or show where they fail.
set ::sta_preset_clear_arcs_enabled 1
foreach {tree ports} {core_reset {ds1_*} ring_reset {ring_out_*}} {
  set pins {}
  foreach net [$block getNets] {
    if {[string match "${tree}_net_l0_*" [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
          lappend pins [pin_name $iterm]
        }
      }
    }
  }
  set outputs [get_ports -filter "direction == output" $ports]
  set paths [find_timing_paths -through [get_pins $pins] -to $outputs -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    set line "$tree: no path through a reset pin reaches $ports"
  } else {
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set line [format "%s: reset assertion at the %s ports, worst slack %+.3f ns at %s" $tree $ports $slack [get_full_name [$path pin]]]
    if {$slack < 0} {
      incr failures
    }
  }
  puts $stream $line
  say $line
}
puts $stream [expr {$failures ? "FAIL: $failures negative slacks" : "PASS"}]
close $stream
if {$failures} {
  error "$stage: $failures negative slacks, see $report_file"
}
