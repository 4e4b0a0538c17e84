# Placed netlist

set stage netlist
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

# Read the placed database
set database $out_dir/3_place.odb
require_file $database "database"
say "reading $database"
read_db $database

# Find the masters with supply pins alone, such as taps, fill and decaps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr count
  }
}
say "leaving out $count instances of [llength $physical_only] masters without signal pins"

# Write the netlist without supplies
set placed_netlist [expr {[info exists ::env(PLACED_NETLIST)] ? $::env(PLACED_NETLIST) : "$out_dir/3_place.v"}]
file mkdir [file dirname $placed_netlist]
write_verilog -remove_cells $physical_only $placed_netlist
say "wrote $placed_netlist"
