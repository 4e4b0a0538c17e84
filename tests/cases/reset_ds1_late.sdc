# Functional constraints whose DS1 output budget leaves a reset no time to clear the port

source [file join [file dirname [info script]] .. .. constraints m13_rx_func.sdc]
set_output_delay {*}$core_clock -max 12.0 [get_ports -filter "direction == output" ds1_*]
