# Clock arrival report

set stage clock_report
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$out_dir/4_cts.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$root/build/checks/clocks/clock_report_$corner.txt"}]
set port_families {li_* ds1_* ring_*}
set clock_ports {clk ring_clk}

# Read one corner, the database and the functional constraints with propagated clocks
switch -- $corner {
  slow { set cell_lib $slow_lib }
  fast { set cell_lib $fast_lib }
  default { error "$stage: corner $corner is neither slow nor fast" }
}
require_file $cell_lib "Liberty"
say "reading Liberty for the $corner corner"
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
set_wire_estimates
estimate_parasitics -placement
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

# Sort instances into registers, macros and the logic between them
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [plain [get_full_name [$pin instance]]] $pin
}
proc stops_walk {inst} {
  expr {[dict exists $::registers [plain [$inst getName]]] || [is_macro $inst]
        || [regexp {__(dl|sdl)\w*clkp} [[$inst getMaster] getName]]}
}
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Walk from each port through logic to the first registers
proc port_registers {bterm} {
  set found {}
  set pending [list [$bterm getNet]]
  set seen [dict create]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[stops_walk $inst]} {
        if {[dict exists $::registers [plain [$inst getName]]]} {
          lappend found [plain [$inst getName]]
        }
        continue
      }
      foreach next [signal_pins $inst [expr {$forward ? "out" : "in"}]] {
        lappend pending [$next getNet]
      }
    }
  }
  return $found
}

set family_registers [dict create]
foreach family $port_families {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $family $name] && $name ni $clock_ports && ![string match *rst_n $name]} {
      lappend members {*}[port_registers $bterm]
    }
  }
  dict set family_registers $family [lsort -unique $members]
  say "$family: [llength [dict get $family_registers $family]] registers on port paths"
}

# Clock arrival at a pin, midway between early and late, from the rising edge
proc latency {pin clock} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set rise 0.0
  catch {set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]}
  expr {($early + $late) / 2.0 - $rise}
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return "count 0"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  format "count %d min %.4f mean %.4f max %.4f spread %.4f" $count [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# A tree is built where the clock port drives buffers alone and no register or macro
proc tree_built {port} {
  set net [[$::block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $loads] == 0 || [llength $loads] > 16} {
    return 0
  }
  foreach inst $loads {
    if {[stops_walk $inst]} {
      return 0
    }
  }
  return 1
}

# Report each clock
set stream [open $report_file w]
puts $stream "database $database"
puts $stream "corner $corner"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set tree [tree_built $name]
  puts $stream [format "clock %s period %.4f tree %s" $name $period [expr {$tree ? "yes" : "no"}]]

  # Every edge-triggered register of the clock, without clock gates and macros
  set times [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    dict set times [plain [get_full_name $inst]] [latency $pin $clock]
  }
  puts $stream "  group registers [summary [dict values $times]]"

  foreach family $port_families {
    set values {}
    foreach register [dict get $family_registers $family] {
      if {[dict exists $times $register]} {
        lappend values [dict get $times $register]
      }
    }
    puts $stream "  group ports $family [summary $values]"
    foreach register [dict get $family_registers $family] {
      if {[dict exists $times $register]} {
        puts $stream [format "    register %s latency %.4f" $register [dict get $times $register]]
      }
    }
  }

  # SRAM clock pins on this clock
  set values {}
  set lines {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^clk\d+$} $pin_name]} {
        continue
      }
      set pin [get_pins "[$inst getName]/$pin_name"]
      if {$name ni [lmap other [get_property $pin clocks] { get_name $other }]} {
        continue
      }
      set value [latency $pin $clock]
      lappend values $value
      lappend lines [format "    macro_pin %s/%s latency %.4f" [$inst getName] $pin_name $value]
    }
  }
  puts $stream "  group macro_pins [summary $values]"
  foreach line $lines {
    puts $stream $line
  }
  say "$name: tree [expr {$tree ? "built" : "missing"}], [dict size $times] registers, [llength $values] SRAM clock pins"
}
close $stream
say "wrote $report_file"
