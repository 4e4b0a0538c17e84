# Nankeen-M13 scan shift mode

# Core clock, shifted at 20 MHz
create_clock -name clk -period 50.0 [get_ports clk]

# Register ring clock, shifted at 20 MHz
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Test pins
# The tester holds both test pins high while it shifts, which bypasses the reset
# synchronizers and selects the scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] m13_rx_shared.sdc]

# Resets
# With test_mode high the resets pass their synchronizers straight to the flops, so the
# tester drives them like scan data, half a period from its own shift clock, and the bypass
# is timed for recovery and removal at every reset pin.
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]
