# Scan chains

# Look up the nets of pins and ports
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  $iterm getNet
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$::stage: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Trace each flop's clock back through buffers and clock gates to its port
proc clock_root {inst} {
  foreach pin {CLK CLK_N GATE_N} {
    set net [net_of $inst $pin]
    if {$net ne "NULL"} {
      break
    }
  }
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      break
    }
  }
  error "$::stage: clock of [$inst getName] traces to no port"
}

# Order along a Hilbert curve over the die, so that neighbours on a chain are neighbours in the layout
proc hilbert_index {x y order} {
  set index 0
  set size [expr {1 << $order}]
  for {set side [expr {$size >> 1}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Order the flops of each clock along a Hilbert curve over the die, so that neighbours on a
# chain are neighbours in the layout, and cut the clk flops into equal runs
proc plan_chains {} {
  set die [$::block getDieArea]
  set curve_order 10
  set scale [expr {((1 << $curve_order) - 1.0) / max([$die dx], [$die dy])}]
  set flops(clk) {}
  set flops(ring_clk) {}
  foreach inst [$::block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root $inst]
    if {![info exists flops($root)]} {
      error "$::stage: [$inst getName] is clocked from $root, which has no chain"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list [hilbert_index [expr {int($x * $scale)}] [expr {int($y * $scale)}] $curve_order] $inst]
  }
  say "[llength $flops(clk)] clk flops, [llength $flops(ring_clk)] ring_clk flops"

  # Cut the clk flops into equal runs of the curve
  set chains {}
  set ordered [lmap entry [lsort -integer -index 0 $flops(clk)] { lindex $entry 1 }]
  set count [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $::scan_clk_chains} {incr chain} {
    set length [expr {$count / $::scan_clk_chains + ($chain < $count % $::scan_clk_chains)}]
    lappend chains [list clk [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
  }
  lappend chains [list ring_clk [lmap entry [lsort -integer -index 0 $flops(ring_clk)] { lindex $entry 1 }]]
  return $chains
}

proc pin_center {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {point inst} {
  lassign $point px py
  lassign [$inst getLocation] x y
  expr {abs($px - $x) + abs($py - $y)}
}

# End no chain on a synchronizer's first stage, nor on a flop whose output is already a port
proc can_end {inst} {
  set net [net_of $inst Q]
  expr {![string match $::scan_sync_stage [$inst getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)}
}

# Take the tie off a scan output and sweep the cells that then drive nothing
proc free_port {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set dead {}
  foreach iterm [$net getITerms] {
    $iterm disconnect
    lappend dead [$iterm getInst]
  }
  odb::dbNet_destroy $net
  while {[llength $dead] > 0} {
    set inst [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used || [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]] || [is_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        foreach other [$input getITerms] {
          lappend dead [$other getInst]
        }
        if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
    say "removed [$inst getName] ([[$inst getMaster] getName]) behind $name"
    odb::dbInst_destroy $inst
  }
}

# Stitch each chain from scan_in[i] to scan_out[i] and list the chains in a file
proc stitch_chains {chains path} {
  set report [open $path w]
  set index 0
  foreach entry $chains {
    lassign $entry clock members
    set in_port "$::scan_in_port\[$index\]"
    set out_port "$::scan_out_port\[$index\]"
    if {[llength $members] == 0} {
      error "$::stage: chain $index has no flop"
    }

    # Run the chain in the direction that starts nearer its input pin
    set in_point [pin_center $in_port]
    set out_point [pin_center $out_port]
    set forward [expr {[distance $in_point [lindex $members 0]] + [distance $out_point [lindex $members end]]}]
    set backward [expr {[distance $in_point [lindex $members end]] + [distance $out_point [lindex $members 0]]}]
    if {$backward < $forward} {
      set members [lreverse $members]
    }
    for {set last [expr {[llength $members] - 1}]} {$last >= 0 && ![can_end [lindex $members $last]]} {incr last -1} {}
    if {$last < 0} {
      error "$::stage: chain $index has no flop that may end it"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [port_net $in_port]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [net_of $inst Q]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $::block "scan_q_$index\_[incr ::scan_nets]"]
        [$inst findITerm Q] connect $previous
      }
    }
    free_port $out_port
    [$::block findBTerm $out_port] connect $previous

    puts $report "chain $index clock $clock in $in_port out $out_port length [llength $members]"
    foreach inst $members {
      puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    say "chain $index on $clock: [llength $members] flops, ends on [$inst getName]"
    incr index
  }
  close $report
}

# Take every chain apart, and sweep the buffers that then drive only scan inputs
proc unstitch_chains {} {
  set nets {}
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
      $bterm disconnect
    }
  }
  set swept 0
  set pending [lsort -unique $nets]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] > 0} {
      continue
    }
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr swept
  }
  say "took the chains apart and swept $swept buffers that drove only scan inputs"
}
