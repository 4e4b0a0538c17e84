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

# Resets
# The tester holds both resets released while it shifts, so that the chains keep their data.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] m13_rx_shared.sdc]
