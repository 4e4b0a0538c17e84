# Antenna check of the routed design

# The layout tool's own repair counts a diode far up a net as protection and missed a
# violation that OpenROAD's check finds, so OpenROAD checks the routed DEF and the ECO
# stage places a diode at each gate that this report names.
set stage antenna_check
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

read_layout_views
set routed $out_dir/5_route.def
require_file $routed "routed DEF"
say "reading $routed"
read_def $routed

set report $out_dir/5_route_openroad_antenna.rpt
check_antennas -report_file $report
require_file $report "antenna report"
say "wrote $report"
