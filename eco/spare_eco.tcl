# Metal-only ECO: connect the spare cells of the patch on the routed database

set stage eco_spares
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

set start_db $::env(ECO_START)
set connect_file $::env(ECO_CONNECT)
set patched $::env(ECO_PATCHED)
require_file $start_db "start database"
require_file $connect_file "spare connections"

read_libraries
say "reading $start_db"
read_db $start_db
set block [ord::get_db_block]

# Find objects under either spelling of their brackets
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "$::stage: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Note the cells, so that the check below can show that none moved or changed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Apply the connections, noting every net that gains or loses a pin
set changed [dict create]
proc eco_net {name} {
  if {[find_net $name] ne "NULL"} {
    error "$::stage: net $name already exists"
  }
  odb::dbNet_create $::block $name
  dict set ::changed $name 1
}

proc eco_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$::stage: $inst_name has no pin $pin"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    error "$::stage: no net $net_name"
  }
  # The spare cells and their ties are held from repair, and keep that hold once connected
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    lappend ::held_nets $old
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      $inst setDoNotTouch $held
      return
    }
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set ::changed [$net getName] 1
}

# Put a new cell in place of a fill_8, with a fill_2 in the rest of its sites
set replaced {}
set added {}
proc eco_replace_fill {fill_name name master_name} {
  set fill [find_inst $fill_name]
  set master [[ord::get_db] findMaster $master_name]
  set rest [[ord::get_db] findMaster sky130_fd_sc_hd__fill_2]
  if {$master eq "NULL" || $rest eq "NULL"} {
    error "$::stage: no master $master_name or fill_2"
  }
  lassign [$fill getLocation] x y
  set orient [$fill getOrient]
  set width [expr {[[$fill getMaster] getWidth] - [$master getWidth]}]
  if {$width != [$rest getWidth]} {
    error "$::stage: $master_name leaves [expr {$width / 1000.0}] um of $fill_name, not a fill_2"
  }
  odb::dbInst_destroy $fill
  foreach {cell cell_master cell_x} [list $name $master $x ${fill_name}_eco $rest [expr {$x + [$master getWidth]}]] {
    set inst [odb::dbInst_create $::block $cell_master $cell]
    $inst setOrient $orient
    $inst setLocation $cell_x $y
    $inst setPlacementStatus PLACED
    foreach {pin supply} {VPWR VPWR VPB VPWR VGND VGND VNB VGND} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        $iterm connect [$::block findNet $supply]
      }
    }
  }
  lappend ::replaced $fill_name
  lappend ::added $name ${fill_name}_eco
}

say "applying $connect_file"
set held_nets {}
source $connect_file
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Take the wires off every changed net, which the routing stage routes again
set wires 0
dict for {name _} $changed {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
say "[dict size $changed] nets changed, $wires of them lose their wires"

# Check that no cell was added, removed, moved, flipped or given another master, but for the
# fill cells that new cells replaced
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $added} {
    continue
  }
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set expected [expr {[dict size $cells_before] - [llength $replaced] + [llength $added]}]
if {$moved > 0 || [llength [$block getInsts]] != $expected} {
  error "$::stage: $moved cells changed and the count went from [dict size $cells_before] to [llength [$block getInsts]]"
}
say "[expr {[dict size $cells_before] - [llength $replaced]}] cells kept their masters and places; [llength $replaced] fill cells gave way to [llength $added] new cells"

# The frozen check counts each replaced fill cell as removed, so the names go into a table that
# the ECO's sign-off configuration includes
set stream [open $patched.frozen.toml w]
puts $stream "# Written by eco/spare_eco.tcl: fill cells of the start layout that new cells replaced"
puts $stream "\[frozen\]"
puts $stream "except = \["
foreach name $replaced {
  puts $stream "  \"$name\","
}
puts $stream "\]"
close $stream

# Write the patched database, its DEF and the list of changed nets
write_db $patched.odb
write_def $patched.def
set stream [open $patched.nets w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
say "wrote $patched.odb, $patched.def and $patched.nets"
say "stage took [expr {[clock seconds] - $started}] s"
