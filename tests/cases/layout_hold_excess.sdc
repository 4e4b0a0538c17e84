# Layout constraints with 1.5 ns of hold uncertainty, which takes hold cells past their share of the area
source [file join [file dirname [info script]] .. .. constraints m13_rx_layout.sdc]
set_clock_uncertainty -hold 1.5 [all_clocks]
