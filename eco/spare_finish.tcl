# Metal-only ECO: check the spliced layout and write its database and netlist

set stage eco_finish
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

set eco_pnr $::env(ECO_PNR)
require_file $eco_pnr/final.def "spliced DEF"
read_libraries
read_layout_views
say "reading $eco_pnr/final.def"
read_def $eco_pnr/final.def
set block [ord::get_db_block]

# Count what the router's checker and the antenna check find on the whole layout
drt::check_drc -output_file $eco_pnr/final_drc.rpt
check_antennas -report_file $eco_pnr/final_antenna.rpt

write_db $eco_pnr/final.odb
write_verilog -remove_cells $netlist_skip_cells $eco_pnr/final.v
say "wrote $eco_pnr/final.odb and final.v"
say "stage took [expr {[clock seconds] - $started}] s"
