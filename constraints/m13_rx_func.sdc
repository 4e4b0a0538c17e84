# Nankeen-M13 functional mode

# Core clock, 80 MHz
create_clock -name clk -period 12.5 [get_ports clk]

# Register ring clock, 25 MHz
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Test pins
# Functional operation holds both test pins low, which selects the reset synchronizers
# and the functional data inputs of the scan flops.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] m13_rx_shared.sdc]

# Resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]

# rst_n and ring_rst_n are asynchronous and, with test_mode low, reach only the first stage of
# their m13_reset_sync. Each is bounded to one period of its own clock, and its hold check is
# dropped because the synchronizer resolves a release that lands on the edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]
