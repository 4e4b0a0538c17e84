# Antenna check of the routed design

# The layout tool's own repair counts a diode far up a net as protection and missed a
# violation that OpenROAD's check finds, so OpenROAD checks the routed DEF and the ECO
# stage places a diode at each gate that this report names.
set stage antenna_check
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

# Read the platform's cell views, whose antenna figures the sign-off check uses, because the
# kit's cell LEF gave three nets fewer violations on the same layout
say "reading $antenna_lefs"
foreach lef $antenna_lefs {
  require_file $lef "cell view for the antenna check"
  read_lef $lef
}
foreach lef [sram_lef_files] {
  read_lef $lef
}
set checked [expr {[info exists ::env(ANTENNA_STAGE)] ? $::env(ANTENNA_STAGE) : "5_route"}]
set routed $out_dir/$checked.def
require_file $routed "routed DEF"
say "reading $routed"
read_def $routed

set report $out_dir/${checked}_openroad_antenna.rpt
check_antennas -report_file $report
require_file $report "antenna report"
say "wrote $report"
