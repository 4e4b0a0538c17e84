# Netlist from a layout database

set stage write_netlist
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set database [expr {[info exists ::env(NETLIST_DB)] ? $::env(NETLIST_DB) : "$out_dir/3_place.odb"}]
set netlist_out [expr {[info exists ::env(NETLIST_OUT)] ? $::env(NETLIST_OUT) : "$root/build/checks/scan/m13_rx_stitched.v"}]

# Read the stage and write its netlist
require_file $database "database"
say "reading $database"
read_db $database
file mkdir [file dirname $netlist_out]

# Leave out the cells that have no logic, so that simulators need no model of them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_\d+$} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist_out
say "wrote $netlist_out without [llength $physical] physical cell types"
