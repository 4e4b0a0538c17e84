# Spare cells

# Units by instance prefix, for naming the region of each cluster
set spare_regions {
  u_line_input   line_input
  u_ds3_engine   ds3_engine
  u_ds2_engine   ds2_engine
  u_buffer_stage buffer_stage
  u_alarm        alarm
  u_ring_node    ring_node
  u_config       config
}

proc unit_of {name} {
  foreach {prefix region} $::spare_regions {
    if {[string match "${prefix}.*" $name] || [string match "${prefix}\\.*" $name]} {
      return $region
    }
  }
  return other
}

# The box of the macro clock pin that a cell's output drives alone, else ""
# The tree builder moves an SRAM port's clock gate from its place among the unit's logic to
# the macro's clock pin, up to 590 um in release 3.0's first release run, so the gate counts
# where it will stand. It left one gate 171 um from the nearest cluster otherwise.
proc macro_clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1 && [is_macro [[lindex $loads 0] getInst]]
        && [string match clk* [[[lindex $loads 0] getMTerm] getName]]} {
      return [[lindex $loads 0] getBBox]
    }
  }
  return ""
}

# Logic cells and ports of the placement, as {x y unit}
proc spare_targets {} {
  set dbu [$::block getDbUnitsPerMicron]
  set targets {}
  foreach inst [$::block getInsts] {
    if {[is_macro $inst] || [[$inst getMaster] getName] eq $::tap_master || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [macro_clock_pin_of $inst]
    if {$box eq ""} {
      set box [$inst getBBox]
    }
    lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [unit_of [$inst getName]]]
  }

  # Ports count as logic, because their buffers come later and stand at the pins
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] port]
    }
  }
  return $targets
}

# Centre of the targets that lie in a list of indices
# A centre that falls on a macro moves to the nearest of those targets, because the
# legalizer otherwise pushed such a cluster up to 157 um to the macro's edge.
proc centre_of {targets indices} {
  set sx 0.0
  set sy 0.0
  foreach index $indices {
    set sx [expr {$sx + [lindex $targets $index 0]}]
    set sy [expr {$sy + [lindex $targets $index 1]}]
  }
  set cx [expr {$sx / [llength $indices]}]
  set cy [expr {$sy / [llength $indices]}]
  if {![on_macro $cx $cy]} {
    return [list $cx $cy]
  }
  set best 1e9
  foreach index $indices {
    lassign [lindex $targets $index] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best && ![on_macro $x $y]} {
      set best $distance
      set found [list $x $y]
    }
  }
  expr {[info exists found] ? $found : [list $cx $cy]}
}

# Whether a point lies on a macro or its halo
proc on_macro {x y} {
  if {![info exists ::macro_boxes]} {
    set dbu [$::block getDbUnitsPerMicron]
    set ::macro_boxes {}
    foreach inst [$::block getInsts] {
      if {[is_macro $inst]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] / double($dbu) - $::macro_halo}] [expr {[$box yMin] / double($dbu) - $::macro_halo}] \
          [expr {[$box xMax] / double($dbu) + $::macro_halo}] [expr {[$box yMax] / double($dbu) + $::macro_halo}]]
      }
    }
  }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Plan cluster centres over the placed logic and ports
# The first centre goes to the densest bin of the grid. Then, until the count is reached (or,
# with no count, until every target lies within the reach of a centre), the next centre goes
# to the middle of the uncovered targets within the reach of the farthest one. A unit that no
# centre serves gets one at the middle of its cells.
proc plan_spare_clusters {bin reach count} {
  set targets [spare_targets]
  set total [llength $targets]
  set tally [dict create]
  set index 0
  foreach target $targets {
    dict lappend tally [expr {int([lindex $target 0] / $bin)}],[expr {int([lindex $target 1] / $bin)}] $index
    incr index
  }
  set densest {}
  dict for {key members} $tally {
    if {[llength $members] > [llength $densest]} {
      set densest $members
    }
  }
  set missing {}
  for {set round 0} {$round < 2} {incr round} {
    set centres [list [centre_of $targets $densest]]
    set nearest [lrepeat $total 1e9]
    while {1} {
      lassign [lindex $centres end] cx cy
      set updated {}
      set far -1.0
      set worst 0
      set index 0
      foreach target $targets distance $nearest {
        set distance [expr {min($distance, hypot([lindex $target 0] - $cx, [lindex $target 1] - $cy))}]
        lappend updated $distance
        if {$distance > $far} {
          set far $distance
          set worst $index
        }
        incr index
      }
      set nearest $updated
      if {($count > 0 && [llength $centres] >= $count - [llength $missing]) || ($count == 0 && $far <= $reach)} {
        break
      }
      lassign [lindex $targets $worst] wx wy
      set group {}
      set index 0
      foreach target $targets distance $nearest {
        if {$distance > $reach && hypot([lindex $target 0] - $wx, [lindex $target 1] - $wy) <= $reach} {
          lappend group $index
        }
        incr index
      }
      lappend centres [centre_of $targets [expr {[llength $group] > 0 ? $group : [list $worst]}]]
    }

    # Region of each centre: the unit with most cells within its reach
    set planned {}
    foreach centre $centres {
      lassign $centre cx cy
      set votes [dict create]
      foreach target $targets {
        lassign $target x y unit
        if {$unit ni {other port} && hypot($x - $cx, $y - $cy) <= $reach} {
          dict incr votes $unit
        }
      }
      set region other
      set best 0
      dict for {unit cells} $votes {
        if {$cells > $best} {
          set best $cells
          set region $unit
        }
      }
      lappend planned [list $cx $cy $region]
    }
    set served [lsort -unique [lmap centre $planned { lindex $centre 2 }]]
    set missing [lmap region $::spare_required_regions { expr {$region in $served ? [continue] : $region} }]
    if {[llength $missing] == 0 || ($round == 1 && $count == 0)} {
      break
    }
  }
  foreach region $missing {
    set members {}
    set index 0
    foreach target $targets {
      if {[lindex $target 2] eq $region} {
        lappend members $index
      }
      incr index
    }
    if {[llength $members] == 0} {
      error "$::stage: no cell of region $region"
    }
    lappend planned [list {*}[centre_of $targets $members] $region]
  }
  say [format "%d spare clusters for %d logic cells and ports, %d of them for units that had none; farthest target %.0f um from a centre before those" \
    [llength $planned] $total [llength $missing] $far]
  return $planned
}

# Move the clusters of the scan stage onto the placement as it now stands
# The placement from scratch after stitching moves whole units, so as many centres as there
# are clusters are planned again on it, and each cluster goes to the nearest free centre, the
# ring node's first because their flops run on ring_clk.
proc relocate_spare_clusters {bin reach} {
  set dbu [$::block getDbUnitsPerMicron]
  set clusters [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
      dict lappend clusters $index $inst
    }
  }
  set count [dict size $clusters]
  set centres [plan_spare_clusters $bin $reach $count]

  # Each cluster's present centre and region
  set present [dict create]
  dict for {index cells} $clusters {
    set sx 0.0
    set sy 0.0
    set ring 0
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x / double($dbu)}]
      set sy [expr {$sy + $y / double($dbu)}]
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getName] eq "ring_clk"} {
        set ring 1
      }
    }
    dict set present $index [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}] $ring]
  }

  # Pair clusters and centres, nearest first, ring clusters to ring node centres
  set taken [dict create]
  set placed [dict create]
  foreach pass {1 0} {
    set pairs {}
    dict for {index where} $present {
      lassign $where cx cy ring
      if {$ring != $pass} {
        continue
      }
      set slot 0
      foreach centre $centres {
        lassign $centre x y region
        if {($region eq "ring_node") == $pass} {
          lappend pairs [list [expr {hypot($x - $cx, $y - $cy)}] $index $slot]
        }
        incr slot
      }
    }
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance index slot
      if {[dict exists $placed $index] || [dict exists $taken $slot]} {
        continue
      }
      dict set placed $index $slot
      dict set taken $slot 1
    }
  }
  set slot 0
  dict for {index where} $present {
    if {![dict exists $placed $index]} {
      while {[dict exists $taken $slot]} {
        incr slot
      }
      dict set placed $index $slot
      dict set taken $slot 1
    }
  }

  # Lay each cluster in a row at its new centre
  set moved 0.0
  set regions [dict create]
  dict for {index slot} $placed {
    lassign [lindex $centres $slot] x y region
    lassign [dict get $present $index] cx cy
    set moved [expr {max($moved, hypot($x - $cx, $y - $cy))}]
    set_cluster_row [dict get $clusters $index] $x $y
    dict set regions $index $region
  }
  say [format "moved %d spare clusters onto the placement, the farthest by %.0f um" $count $moved]
  return $regions
}

# Put a cluster's cells side by side in the row through a point, centred on it
proc set_cluster_row {cells x y} {
  set dbu [$::block getDbUnitsPerMicron]
  set site [expr {round($::site_width * $dbu)}]
  set row [expr {round($::row_height * $dbu)}]
  set core [$::block getCoreArea]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {min(max($x * $dbu - $width / 2.0, [$core xMin]), [$core xMax] - $width)}]
  set px [expr {[$core xMin] + (int($left - [$core xMin]) / $site) * $site}]
  set py [expr {[$core yMin] + (int($y * $dbu - [$core yMin]) / $row) * $row}]
  foreach inst $cells {
    $inst setPlacementStatus PLACED
    $inst setLocation $px $py
    incr px [[$inst getMaster] getWidth]
  }
}

# Connect one pin of a new instance
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$::stage: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# Lay down one cluster in a row at its centre, with its tie cell first
# Every input is tied low, the flop's reset high. The flop takes the clock of its region and
# the scan enable, and joins a chain when the chains are stitched.
proc place_spare_cluster {index x y region scan_enable_net} {
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $::spare_tie] spare_${index}_tie]
  set low [odb::dbNet_create $::block spare_${index}_lo]
  set high [odb::dbNet_create $::block spare_${index}_hi]
  spare_connect $tie LO $low
  spare_connect $tie HI $high
  set cells [list $tie]
  foreach {kind cell} $::spare_mix {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] spare_${index}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        RESET_B { $iterm connect $high }
        SET_B   { $iterm connect $high }
        CLK     { $iterm connect [[$::block findBTerm [expr {$region eq "ring_node" ? "ring_clk" : "clk"}]] getNet] }
        SCE     { $iterm connect $scan_enable_net }
        SCD     { }
        default { $iterm connect $low }
      }
    }
    lappend cells $inst
  }
  set_cluster_row $cells $x $y
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
  return $cells
}

# Mark the spare gates and their ties untouchable, leaving the flops to the tree builder
proc hold_spares {} {
  set held 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {![regexp {__s?df} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  foreach net [$::block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $held
}

# Let the legalizer move the spares, or hold them where they stand
proc spares_status {status} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus $status
    }
  }
}

# Hold the spare flops from repair too, or release them for the tree builder, which stops on
# a flop that may not be touched
proc hold_spare_flops {held} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {__s?df} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $held
      incr count
    }
  }
  return $count
}
