# Nankeen-M13 boundary constraints for the chip

# The chip sets m13_rx_instance to the block's instance and m13_rx_core_clock and
# m13_rx_ring_clock to its clocks at the clk and ring_clk pins before it sources this file,
# and m13_rx_mode to func or shift.
if {![info exists m13_rx_mode]} {
    set m13_rx_mode func
}
set m13_rx_core_period [get_property [get_clocks $m13_rx_core_clock] period]
set m13_rx_ring_period [get_property [get_clocks $m13_rx_ring_clock] period]

# Test pins
# Functional operation holds both test pins low, which selects the reset synchronizers and
# the functional data inputs of the scan flops.
if {$m13_rx_mode eq "func"} {
    set_case_analysis 0 [get_pins $m13_rx_instance/test_mode]
    set_case_analysis 0 [get_pins $m13_rx_instance/scan_en]
}

# The tester holds both test pins high while it shifts, which bypasses the synchronizers, and
# drives the resets from its shift clock like scan data, so the chip times them as data.
if {$m13_rx_mode eq "shift"} {
    set_case_analysis 1 [get_pins $m13_rx_instance/test_mode]
    set_case_analysis 1 [get_pins $m13_rx_instance/scan_en]
}

# Resets
# rst_n and ring_rst_n are asynchronous and, with test_mode low, reach only the first stage of
# their synchronizer. Each is bounded to one period of its own clock from the chip's reset
# source, and its hold check is dropped because the synchronizer resolves a release that
# lands on the edge.
if {$m13_rx_mode eq "func"} {
    set_max_delay -ignore_clock_latency -through [get_pins $m13_rx_instance/rst_n] $m13_rx_core_period
    set_false_path -hold -through [get_pins $m13_rx_instance/rst_n]
    set_max_delay -ignore_clock_latency -through [get_pins $m13_rx_instance/ring_rst_n] $m13_rx_ring_period
    set_false_path -hold -through [get_pins $m13_rx_instance/ring_rst_n]
}

# Crossings inside the block
# The timing models hold no path between the clocks, so these lines apply only where the chip
# times the block from its netlist. Every crossing leaves one of the registers below and passes
# a two-flop synchronizer or is held by the request and acknowledge handshake. Each direction
# is bounded to the shorter period, so that held fields settle before the synchronized strobe
# that qualifies them. A clock group or false path between the chip's two clocks would remove
# this bound, so the two clocks are left related and only these paths are excepted.
set m13_rx_core_sources [get_cells -quiet [lmap name {
    u_config.reg_ack* u_config.reg_in_reset* u_config.reg_found* u_config.reg_rdata*
} {string cat $m13_rx_instance/ $name}]]
set m13_rx_ring_sources [get_cells -quiet [lmap name {
    u_ring_node.reg_req* u_ring_node.reg_wdata* u_ring_node.reg_write* u_ring_node.reg_addr*
} {string cat $m13_rx_instance/ $name}]]
if {[llength $m13_rx_core_sources] > 0} {
    set m13_rx_crossing_bound [expr {min($m13_rx_core_period, $m13_rx_ring_period)}]
    set_max_delay -ignore_clock_latency -from $m13_rx_core_sources -to [get_clocks $m13_rx_ring_clock] $m13_rx_crossing_bound
    set_max_delay -ignore_clock_latency -from $m13_rx_ring_sources -to [get_clocks $m13_rx_core_clock] $m13_rx_crossing_bound

    # Hold between the asynchronous clocks has no fixed edge to check against, so the
    # synchronizers absorb it instead.
    set_false_path -hold -from $m13_rx_core_sources -to [get_clocks $m13_rx_ring_clock]
    set_false_path -hold -from $m13_rx_ring_sources -to [get_clocks $m13_rx_core_clock]
}
