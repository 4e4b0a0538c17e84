# Metal-only ECO: route the changed nets with every other wire held
#
# The router rips up what it routes, so every net that the patch leaves alone becomes a special
# net here, its shapes special wires that the router only avoids. The changed nets are routed on
# the layers below the held masks, and the splice step takes their wiring into the patched DEF.

set stage eco_route
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow settings.tcl]
source $flow_dir/common.tcl
set started [clock seconds]

set patched $::env(ECO_PATCHED)
set routed $::env(ECO_ROUTED)
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "met3"}]
require_file $patched.def "patched DEF"
require_file $patched.nets "changed nets"

read_layout_views
say "reading $patched.def"
read_def $patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set stream [open $patched.nets]
set changed [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set changed $name 1
}
close $stream

# Hold every other net: its wire becomes special shapes on the same layers, a via as the boxes of
# its layers
set held 0
set shapes 0
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        foreach part [$via getBoxes] {
          odb::dbSBox_create $swire [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
say "held $held nets as $shapes special shapes; [dict size $changed] nets to route on met1 to $top_layer"

# Route the changed nets below the held masks
set_routing_layers -signal met1-$top_layer
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $routed.congestion.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -bridge_antennas \
  -output_drc $routed.drc.rpt -verbose 1

# Drop the held shapes, which the splice step takes from the patched DEF as they were
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $routed.def
say "wrote $routed.def"
say "stage took [expr {[clock seconds] - $started}] s"
