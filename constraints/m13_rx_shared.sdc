# Nankeen-M13 constraints shared by both modes

set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# Margins on every clock
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the derate of the cells.
foreach macro {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Clock drivers
# The chip's clock tree is taken to end in a clkbuf_8 at each clock port, the driver that the
# integration guide (Port budgets) asks the chip for, so that the root slew is the chip's.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]

# Data drivers and loads
# Neighbors abut the block, so every input is driven by a small buffer and every output
# sees a few input pins over a short wire.
set data_inputs [get_ports -filter "direction == input" {li_* ds1_* ring_in_* scan_* rst_n ring_rst_n test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_load 0.010 [all_outputs]

# Slew limit
# The run-time SRAM views drop their 0.04 ns limit on address and mask pins, which no cell
# meets at ss. This limit holds those pins and every other net to a slew the flow can reach.
set_max_transition 0.75 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Line input
set_input_delay {*}$core_clock -max 5.0 [get_ports li_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports li_*]

# DS1 output
set_input_delay {*}$core_clock -max 6.25 [get_ports ds1_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports ds1_ready]
set_output_delay {*}$core_clock -max 6.25 [get_ports -filter "direction == output" ds1_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == output" ds1_*]

# Register ring
set_input_delay {*}$ring_clock -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

# Scan data, half a period each way
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_input_delay {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and ring_clk
set crossing_bound [expr {min($core_period, $ring_period)}]

# The clocks are asynchronous, and every crossing passes an m13_sync synchronizer or is
# held stable by the request and acknowledge handshake. Each direction is bounded to the
# shorter period, so that held fields settle before the synchronized strobe that qualifies them.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound

# Hold between the asynchronous clocks has no fixed edge to check against, so the
# synchronizers absorb it instead.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
