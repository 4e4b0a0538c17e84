# Reset distribution

# Collect a net's loads, looking through buffers, and remove those buffers
proc collect_reset_sinks {net} {
  set sinks {}
  set pending [list $net]
  set removed 0
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
      if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] || [llength $outputs] != 1} {
        lappend sinks $iterm
        continue
      }
      lappend pending [[lindex $outputs 0] getNet]
    }
    if {$current ne $net} {
      set driver [lindex [lmap pin [$current getITerms] { expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]} }] 0]
      foreach iterm [$current getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $current
      incr removed
    }
  }
  list $sinks $removed
}

# Centre of an input pin's cell, in database units
proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split points into groups of at most a given size and span, halving along the longer side
proc bisect_points {points limit span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && ([llength $points] == 1 || $span == 0 || $width + $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect_points [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
         [bisect_points [lrange $sorted $half end] $limit $span]
}

# Build a buffered tree on a reset net from its driver to every load
# Each level splits its loads into equal groups by recursive bisection, so that every load sits
# the same number of buffers from the driver, and puts a buffer at each group's centre.
proc build_reset_tree {net name levels} {
  set block $::block
  lassign [collect_reset_sinks $net] sinks removed
  set count [llength $sinks]
  set points {}
  foreach iterm $sinks {
    lappend points [list $iterm {*}[sink_location $iterm]]
  }
  set tree_insts {}
  set tree_nets {}
  set level_index 0
  set dbu [$block getDbUnitsPerMicron]
  foreach {cell fanout span} $levels {
    if {[llength $points] == 1} {
      break
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "$::stage: no master $cell for the $name tree"
    }
    set groups [bisect_points $points $fanout [expr {round($span * $dbu)}]]
    set next {}
    set group_index 0
    foreach group $groups {
      set xs [lmap point $group { lindex $point 1 }]
      set ys [lmap point $group { lindex $point 2 }]
      set x [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
      set y [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
      set inst [odb::dbInst_create $block $master "${name}_l${level_index}_$group_index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set out [odb::dbNet_create $block "${name}_net_l${level_index}_$group_index"]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $out
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $out
        } elseif {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      lappend tree_insts $inst
      lappend tree_nets $out
      lappend next [list $input $x $y]
      incr group_index
    }
    set points $next
    incr level_index
  }
  foreach point $points {
    [lindex $point 0] connect $net
  }

  # Move the synchronizer and the driver of the root net to the root, so that the root net is short
  # Synthesis can put the test-mode multiplexer between inverters and drive the root through an
  # inverter chain, which left the first stage seven cells behind the root net, so the walk goes
  # up to eight cells deep and ends at the port's net.
  set root_x 0
  set root_y 0
  foreach point $points {
    incr root_x [lindex $point 1]
    incr root_y [lindex $point 2]
  }
  set root_x [expr {$root_x / [llength $points]}]
  set root_y [expr {$root_y / [llength $points]}]
  set moved {}
  set pending [list $net]
  for {set depth 0} {$depth < 8 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        $inst setLocation $root_x $root_y
        $inst setPlacementStatus PLACED
        lappend moved [$inst getName]
        foreach pin [$inst getITerms] {
          if {[[$pin getMTerm] getName] in {A A0 A1 D} && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]] == 0} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set pending $next
  }
  say "$name root at ([expr {$root_x / 1000.0}], [expr {$root_y / 1000.0}]) um, with [join $moved {, }] moved there"
  say "$name tree: $count loads, [llength $tree_insts] buffers in $level_index levels, [llength $points] at the root, $removed old buffers removed"
  list $tree_insts $tree_nets
}

# Nets that reach many asynchronous reset and set pins, through any buffers
# The timing-driven placer can leave buffers of its own on the reset nets, so each pin is
# traced back to the first driver that is no buffer.
proc buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      return NULL
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        return [$pin getNet]
      }
    }
  }
  return NULL
}

proc reset_nets {minimum} {
  set tally [dict create]
  foreach inst [$::block getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {[set up [buffer_input $net]] ne "NULL"} {
        set net $up
      }
      dict incr tally $net
    }
  }
  set found {}
  dict for {net pins} $tally {
    if {$pins >= $minimum} {
      say "[$net getName] reaches $pins reset and set pins"
      lappend found [list $pins $net]
    }
  }
  lmap entry [lsort -integer -decreasing -index 0 $found] { lindex $entry 1 }
}

# Clock port that most registers on a reset net run on, through no clock gate
proc reset_domain {net} {
  set votes [dict create clk 0]
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inner [buffer_output [$iterm getInst]]
      if {$inner ne "NULL"} {
        lappend pending $inner
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
      continue
    }
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [llength [[$clock getNet] getBTerms]] > 0} {
      dict incr votes [[lindex [[$clock getNet] getBTerms] 0] getName]
    }
  }
  set best clk
  dict for {port count} $votes {
    if {$count > [dict get $votes $best]} {
      set best $port
    }
  }
  return $best
}

# Output net of a buffer, or NULL for any other cell
proc buffer_output {inst} {
  if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
