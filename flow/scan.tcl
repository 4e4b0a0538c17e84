# Scan stage

set stage scan
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

read_stage 1_floorplan
read_constraints
apply_dont_use
set_wire_estimates
set block [ord::get_db_block]

source $flow_dir/scan_chains.tcl

# Swap every flop for its scan twin, keeping name, nets and drive
set scan_enable_net [port_net $scan_enable]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable_net
  incr swapped
}
global_connect
say "swapped $swapped flops for their scan twins, SCE on $scan_enable"

# Place once so that the chains can follow the cells
say "first global placement"
global_placement -density $place_density -random_seed $place_seed

# Spread spare clusters over the placed logic, so that the chains take their flops too
source $flow_dir/spares.tcl
set clusters [plan_spare_clusters $spare_bin $spare_reach 0]
set plan [open $out_dir/spare_plan.txt w]
set index 0
foreach cluster $clusters {
  lassign $cluster x y region
  foreach inst [place_spare_cluster $index $x $y $region $scan_enable_net] {
    puts $plan "[$inst getName] [[$inst getMaster] getName] $region"
  }
  incr index
}
close $plan
say "placed $index spare clusters, [hold_spares] spare gates and ties held from repair"

# Stitch the chains in the order of the first placement
stitch_chains [plan_chains] $out_dir/scan_chains.txt

save_stage 2_scan
