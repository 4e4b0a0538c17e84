# Synthesis of m13_rx

set top m13_rx
set rtl $argv
set kit build/kit
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/syn"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
}
if {![llength $rtl]} {
    error "synth.tcl: no RTL files given"
}
puts "synth: $top from [llength $rtl] files, $threads threads"
set_thread_count $threads

# Read the slow corner, SRAM views last
# The first library sets the units, and the SRAM views are run-time copies without the
# 0.04 ns slew limit on address and mask pins.
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
    read_liberty $kit/${macro}_TT_1p8V_25C.lib
}

# Read technology and cell views
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

# Bar cells outside the approved list
# The multi-supply and probe cells are barred as well, because the block has neither
# their extra supplies nor room for their metal.
set handle [open $kit/dont_use.txt]
set barred [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use [concat $barred {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}]
puts "synth: [llength $barred] cells barred by the cell list"

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read RTL and functional constraints
read_rtl -top $top {*}$rtl
read_sdc -read_dir /opt/signoff constraints/m13_rx_func.sdc

# Keep the instantiated clock gates
# A gate whose enable is constant would otherwise be removed, and the scan flow relies on
# every engine keeping its own gate.
set gates {}
foreach cell [get_cells -of_objects [get_pins -quiet -hierarchical */GCLK]] {
    if {[get_property $cell ref_name] eq "sky130_fd_sc_hd__sdlclkp_2"} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Build at high effort for area, because at the default effort release 3.1's RTL placed at 46.02%
# of the L, over the floorplan check's point. Unknowns are kept as at the default effort.
synthesize -effort high -unknowns keep -stages $out/stages
report_results
report_results > $out/results.txt
write_netlist $out/$top.v
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt

# Count cells and area
set all 0
set buffers 0
set ties 0
set macro_count 0
set area 0.0
foreach cell [get_cells *] {
    incr all
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match *__conb_* [get_property $cell ref_name]]} {
        incr ties
    } elseif {[get_property $cell is_macro]} {
        incr macro_count
    }
}
set handle [open $out/cells.txt w]
puts $handle "cells $all"
puts $handle "logic_cells [expr {$all - $buffers - $ties}]"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "macros $macro_count"
puts $handle [format "area_um2 %.1f" $area]
close $handle
puts "synth: $all cells, [expr {$all - $buffers - $ties}] without buffers and ties, $macro_count macros, [format %.0f $area] um2"
