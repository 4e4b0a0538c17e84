# Clock tree by level

set stage clock_levels
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$out_dir/6_final.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss_100C_1v60"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$root/build/checks/clocks/levels_$corner.txt"}]

# Read one corner, the database and the functional constraints with propagated clocks
set cell_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
require_file $cell_lib "Liberty"
say "reading Liberty at $corner"
read_liberty $cell_lib
foreach lib [sram_liberty_files] {
  read_liberty $lib
}
require_file $database "database"
say "reading $database"
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  require_file $spef "parasitics"
  say "reading $spef"
  read_spef $spef
} else {
  say "no parasitics given, so wires are estimated from placement"
  set_wire_estimates
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Late arrival of the clock's rising edge at a pin, which is a falling one behind an odd
# number of inverters
proc arrival {inst pin inverted} {
  set found [get_pins -quiet "[string map {\\ \\\\} [$inst getName]]/$pin"]
  if {$found eq ""} {
    error "$::stage: no pin $pin on [$inst getName]"
  }
  get_property $found [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
}

proc inverts {inst} {
  regexp {__(clk)?inv} [[$inst getMaster] getName]
}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[is_macro $inst]} {
    return macro
  }
  if {[regexp {__s?dlclkp_} $master]} {
    return gate
  }
  if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf\w*)_\d+$} $master]} {
    return buffer
  }
  return register
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return "count 0"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  format "count %5d min %6.3f mean %6.3f max %6.3f" $count [lindex $sorted 0] $mean [lindex $sorted end]
}

set stream [open $report_file w]
puts $stream "database $database"
puts $stream "corner $corner"
puts $stream "parasitics [expr {$spef eq "" ? "placement estimate" : $spef}]"

foreach port {clk ring_clk} {
  # Walk the network from the port, one level of cells at a time
  set net [[$block findBTerm $port] getNet]
  set level 0
  set frontier [list [list $net "" 0]]
  set parent [dict create]
  set cells_by_level [dict create]
  set sinks {}
  while {[llength $frontier] > 0} {
    incr level
    set next {}
    foreach entry $frontier {
      lassign $entry net driver inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        set pin [[$iterm getMTerm] getName]
        dict set parent [$inst getName] $driver
        if {$kind in {buffer gate} && [output_iterm $inst] ne ""} {
          set out [output_iterm $inst]
          set out_inverted [expr {$inverted ^ [inverts $inst]}]
          set in_time [arrival $inst $pin $inverted]
          set out_time [arrival $inst [[$out getMTerm] getName] $out_inverted]
          set loads [llength [lmap load [[$out getNet] getITerms] { expr {[$load isInputSignal] ? 1 : [continue]} }]]
          dict lappend cells_by_level $level [list [$inst getName] $kind [[$inst getMaster] getName] $in_time $out_time $loads $driver]
          lappend next [list [$out getNet] [$inst getName] $out_inverted]
        } elseif {$kind in {register macro}} {
          if {$inverted} {
            error "$::stage: [$inst getName]/$pin is clocked through an odd number of inverters"
          }
          lappend sinks [list [$inst getName] $kind $pin [arrival $inst $pin 0] $level $driver]
        }
      }
    }
    set frontier $next
  }

  # Sum up the levels
  set period [get_property [get_clocks $port] period]
  set sink_times [lmap sink $sinks { lindex $sink 3 }]
  set sorted [lsort -real $sink_times]
  set latest [lindex $sorted end]
  puts $stream ""
  puts $stream [format "clock %s period %.3f sinks %d latency min %.3f max %.3f spread %.3f" $port $period \
    [llength $sinks] [lindex $sorted 0] $latest [expr {$latest - [lindex $sorted 0]}]]
  puts $stream [format "  %-5s %-7s %6s %6s %-40s %s" level kind cells fanout masters "output arrival (ns)"]
  set previous_mean 0.0
  dict for {index cells} $cells_by_level {
    set kinds [lsort -unique [lmap cell $cells { lindex $cell 1 }]]
    set masters [dict create]
    foreach cell $cells {
      dict incr masters [regsub {^sky130_fd_sc_hd__} [lindex $cell 2] {}]
    }
    set fanout [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 5 }]] / double([llength $cells])}]
    set label [join $kinds /]
    if {[llength $cells] == 1 && [string match *_port_buf* [lindex $cells 0 0]]} {
      set label port_buffer
    } elseif {[llength $cells] == 1 && [string match clkbuf_0_* [lindex $cells 0 0]]} {
      set label root
    }
    set master_text [join [lmap {name count} [dict get $masters] { format "%s:%d" $name $count }] " "]
    puts $stream [format "  %-5d %-11s %6d %6.1f %-40s %s" $index $label [llength $cells] $fanout $master_text \
      [summary [lmap cell $cells { lindex $cell 4 }]]]
  }
  foreach kind {register macro} {
    set values [lmap sink $sinks { expr {[lindex $sink 1] eq $kind ? [lindex $sink 3] : [continue]} }]
    set depths [lmap sink $sinks { expr {[lindex $sink 1] eq $kind ? [lindex $sink 4] : [continue]} }]
    if {[llength $depths] > 0} {
      set depth_text [format "depth %d to %d" [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    } else {
      set depth_text ""
    }
    puts $stream [format "  sinks %-9s %s %s" $kind [summary $values] $depth_text]
  }

  # Trace the latest sink back to the port, stage by stage
  set latest_sink [lindex [lsort -real -index 3 $sinks] end]
  lassign $latest_sink name kind pin time depth driver
  set chain {}
  set cell_times [dict create]
  dict for {index cells} $cells_by_level {
    foreach cell $cells {
      dict set cell_times [lindex $cell 0] $cell
    }
  }
  while {$driver ne ""} {
    set cell [dict get $cell_times $driver]
    set chain [linsert $chain 0 $cell]
    set driver [lindex $cell 6]
  }
  puts $stream "  latest sink $name/$pin at [format %.3f $time] ns, through:"
  set before 0.0
  foreach cell $chain {
    lassign $cell cell_name cell_kind master in_time out_time loads
    puts $stream [format "    %-55s %-26s in %6.3f out %6.3f stage %6.3f (%4.1f%%) fanout %d" $cell_name \
      [regsub {^sky130_fd_sc_hd__} $master {}] $in_time $out_time [expr {$out_time - $before}] \
      [expr {100.0 * ($out_time - $before) / $time}] $loads]
    set before $out_time
  }
  puts $stream [format "    %-55s %-26s at %6.3f stage %6.3f (%4.1f%%)" "$name/$pin" sink $time [expr {$time - $before}] \
    [expr {100.0 * ($time - $before) / $time}]]
  say [format "%s: %d sinks, latency %.3f to %.3f ns, %d levels of cells" $port [llength $sinks] [lindex $sorted 0] $latest \
    [dict size $cells_by_level]]
}

puts $stream ""
report_clock_skew -digits 3 >> $report_file.skew
close $stream
set skew_stream [open $report_file.skew]
set skew_text [read $skew_stream]
close $skew_stream
file delete $report_file.skew
set stream [open $report_file a]
puts $stream $skew_text
close $stream
say "wrote $report_file"
