# Layout constraints with 4 ns of setup uncertainty, which no layout of m13_rx meets at global route
source [file join [file dirname [info script]] .. .. constraints m13_rx_layout.sdc]
set_clock_uncertainty -setup 4.0 [all_clocks]
