# Shared stage steps

proc say {message} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $::stage: $message"
  flush stdout
}

proc require_file {path what} {
  if {![file exists $path]} {
    error "$::stage: $what $path is missing"
  }
}

proc sram_liberty_files {} {
  set copies [lsort [glob -nocomplain $::kit_dir/sky130_sram_*.lib]]
  if {[llength $copies] > 0} {
    return $copies
  }
  say "no run-time SRAM views in $::kit_dir, so the kit's own are read"
  return [lsort [glob $::sram_dir/lib/sky130_sram_*_TT_1p8V_25C.lib]]
}

proc sram_lef_files {} {
  set files {}
  foreach master $::sram_masters {
    set copy $::kit_dir/$master.lef
    if {[file exists $copy]} {
      lappend files $copy
    } else {
      lappend files $::sram_dir/lef/$master.lef
    }
  }
  return $files
}

proc read_libraries {} {
  say "reading Liberty at $::timing_corner"
  require_file $::slow_lib "slow Liberty"
  read_liberty $::slow_lib
  foreach lib [sram_liberty_files] {
    read_liberty $lib
  }
}

proc read_layout_views {} {
  say "reading LEF"
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef [sram_lef_files] {
    read_lef $lef
  }
}

proc read_stage {name} {
  set path $::out_dir/$name.odb
  require_file $path "database"
  read_libraries
  say "reading $path"
  read_db $path
}

proc read_constraints {} {
  require_file $::sdc_file "constraints"
  say "reading $::sdc_file"
  read_sdc $::sdc_file
}

# Bar the removed cells in every stage, because repairs and fills pick cells on their own.
proc apply_dont_use {} {
  set lists [glob -nocomplain $::kit_dir/dont_use.txt]
  if {[llength $lists] == 0} {
    say "no restricted cell list in $::kit_dir, so no cell is barred"
    return
  }
  set stream [open [lindex $lists 0]]
  set cells [regexp -all -inline {sky130_fd_sc_hd__\w+} [read $stream]]
  close $stream
  set_dont_use $cells
  foreach cell $cells {
    set ::barred($cell) 1
  }
  say "barred [llength $cells] cells from [lindex $lists 0]"
}

proc set_wire_estimates {} {
  set_wire_rc -signal -layer $::wire_rc_signal_layer
  set_wire_rc -clock -layer $::wire_rc_clock_layer
}

proc save_stage {name} {
  file mkdir $::out_dir
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
  say "wrote $::out_dir/$name.odb and $name.def"
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / 1.0e6}
}

proc is_macro {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK"}
}

# Scan twin of a flop at the same drive, else the next larger, else the largest
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)_(\d+)$} $name -> prefix base drive]} {
    return ""
  }
  set drives {}
  foreach lib [[ord::get_db] getLibs] {
    foreach twin [$lib getMasters] {
      if {[regexp "^${prefix}s${base}_(\\d+)\$" [$twin getName] -> twin_drive]
          && ![info exists ::barred([$twin getName])]} {
        dict set drives $twin_drive $twin
      }
    }
  }
  if {[dict size $drives] == 0} {
    error "$::stage: $name has no scan twin on the cell list"
  }
  set larger {}
  foreach twin_drive [lsort -integer [dict keys $drives]] {
    if {$twin_drive >= $drive} {
      return [dict get $drives $twin_drive]
    }
    set larger [dict get $drives $twin_drive]
  }
  return $larger
}

# Pad the cells whose npc meets their edge at an odd height, and conb_1, during legalization.
# Such a cell beside another leaves a notch under the npc spacing (npc.2), which fill closes.
proc pad_odd_edges {sites} {
  set masters {sky130_fd_sc_hd__conb_1}
  set listing $::kit_dir/npc_padding.txt
  require_file $listing "npc padding list"
  set stream [open $listing]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend masters $name
    }
  }
  close $stream
  set_placement_padding -masters [lsort -unique $masters] -left $sites -right $sites
  if {$sites > 0} {
    say "padded [llength [lsort -unique $masters]] masters by $sites site on each side"
  }
}

# Read both corners, ss for setup and ff for hold, with the SRAM views in each
proc read_both_corners {} {
  define_corners slow fast
  say "reading Liberty at ss_100C_1v60 and ff_n40C_1v95"
  read_liberty -corner slow $::slow_lib
  read_liberty -corner fast $::fast_lib
  foreach lib [sram_liberty_files] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

# Scale the wire estimates of each corner to the sign-off extraction
proc scale_wire_estimates {} {
  foreach corner {slow fast} {
    set table [set ::wire_rc_$corner]
    dict for {layer values} $table {
      set_layer_rc -corner $corner -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    lassign [dict get $table $::wire_rc_signal_layer] resistance capacitance
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance $capacitance
    lassign [dict get $table $::wire_rc_clock_layer] resistance capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance $capacitance
  }
}
