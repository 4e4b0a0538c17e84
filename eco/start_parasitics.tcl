# Metal-only ECO: extraction of the start layout, for the loads that its nets already carry

set stage eco_start
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow settings.tcl]
source $flow_dir/common.tcl

set layout_def $::env(ECO_START_DEF)
set spef $::env(ECO_START_SPEF)
require_file $layout_def "start layout"
read_layout_views
say "reading $layout_def"
read_def $layout_def
extract_parasitics -ext_model_file $rc_max
write_spef $spef
say "wrote $spef"
