# Chip-side read-back of the hand-off views

set stream [open $::env(READBACK_OUT) w]
proc note {args} {
  puts $::stream [join $args " "]
  flush $::stream
}

# Read the abstract
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster m13_rx]
if {$master eq "NULL"} {
  note error "the LEF holds no macro m13_rx"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
note size [microns [$master getWidth]] [microns [$master getHeight]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      note pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    }
  }
}
foreach box [$master getObstructions] {
  note obstruction [[$box getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
note lef done

# Read the timing model
read_liberty $::env(READBACK_LIB)
foreach port [get_lib_pins */m13_rx/*] {
  note lib_pin [get_name $port] [get_property $port direction]
}
note liberty done

# Link the chip around the block
read_verilog $::env(READBACK_WRAPPER)
link_design chip
foreach pin [get_pins u_block/*] {
  set net [get_nets -quiet -of_objects $pin]
  note connection [get_name $pin] [expr {$net eq "" ? "none" : [get_full_name $net]}]
}
note link done

# Time every data port from ideal clocks at zero delay
read_sdc $::env(READBACK_SDC)
foreach port $::env(READBACK_INPUTS) {
  foreach side {max min} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
    note timing $port input $side [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
}
foreach port $::env(READBACK_OUTPUTS) {
  foreach side {max min} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
    note timing $port output $side [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
}
note timing done
close $stream
