# Finishing stage

set stage finish
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

# Take the database of the second ECO round
set source_stage 8_eco
read_stage $source_stage
apply_dont_use
set_dont_use $extra_dont_use
set block [ord::get_db_block]

# Fill the rows and tie every supply pin
say "filling rows with $fill_cells"
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Report the area and count what the router's checker still finds
report_design_area
set drc_report $out_dir/6_final_drc.rpt
drt::check_drc -output_file $drc_report
check_antennas -report_file $out_dir/6_final_antenna.rpt

# Write the final database, DEF and netlist
save_stage 6_final
file copy -force $out_dir/6_final.def $out_dir/final.def
write_verilog -remove_cells $netlist_skip_cells $out_dir/final.v
say "wrote $out_dir/final.def and final.v from $source_stage"
say "stage took [expr {[clock seconds] - $started}] s"
