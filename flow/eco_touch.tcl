# Touch-up of the routed ECO: hold and setup on the extracted routes

# The ECO repairs on the wires of its input, then routes the whole block again, which can take a few ps of hold
# from paths that it left at its margin (pso_slice run 7: +12 ps before the route, -0.14 ps at sign-off on one
# SRAM address pin). This session repairs what the route left, with only the changed nets routed again
# (eco_touch_route.tcl), and leaves the database as it is where nothing misses.
set touch_mode [expr {[info exists ::env(TOUCH_MODE)] ? $::env(TOUCH_MODE) : "func"}]
source flow/session.tcl
source eco/b0_nets.tcl
read_physical_views
read_checkpoint [expr {$touch_mode eq "func" ? "9_eco" : "9_touch"}]
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Read the wires, the constraints, then the wires again, as sign-off does
foreach corner $session_corners {
  read_spef -corner $corner $out_dir/touch_input.spef
}
read_constraints $touch_mode
foreach corner $session_corners {
  read_spef -corner $corner $out_dir/touch_input.spef
}
if {![info exists eco_touch_hold_margin]} {
  set eco_touch_hold_margin 3
}
proc touch_figures {} {
  return [format "setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
puts "eco_touch: $touch_mode before: [touch_figures]"

# Leave the database as it is where nothing misses
set setup_short [expr {[sta::worst_slack_cmd max] < 0}]
set hold_short [expr {1e12 * [sta::worst_slack_cmd min] < $eco_touch_hold_margin}]
set slew_short [expr {$touch_mode eq "func" && [sta::max_slew_violation_count] > 0}]
puts "eco_touch: $touch_mode [sta::max_slew_violation_count] slew violations"
if {!$setup_short && !$hold_short && !$slew_short} {
  if {$touch_mode eq "func"} {
    file copy -force $out_dir/9_eco.odb $out_dir/9_touch.odb
  }
  puts "eco_touch: $touch_mode nothing to mend"
  exit 0
}

# Repair with the clock nets held, and without pin swaps, clones or buffer removal
set snapshot [take_snapshot $block]
set clock_nets [freeze_clock_nets]
global_route -start_incremental

# Slew first, with the scan ports free of case analysis, by upsizing drivers where the level allows it
# (top run 7 trial: 15 pins up to 167.0 ps after the ECO's full route, on scan_en and the register file)
if {$slew_short} {
  set held_ports [get_ports $scan_case_ports]
  unset_case_analysis $held_ports
  if {[info exists eco_slew_upsize_margin]} {
    set eco_slew_upsize_margin 5
    source flow/eco_slew.tcl
  }
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 $held_ports
  puts "eco_touch: $touch_mode after slew repair: [sta::max_slew_violation_count] slew violations"
}
if {$setup_short} {
  repair_setup_routed eco_touch -setup_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $eco_touch_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_buffer_percent 1
puts "eco_touch: $touch_mode after repair, with the routed parasitics on unchanged nets: [touch_figures]"

# Legalize with every unchanged cell locked, so that only new and resized cells move
lassign $snapshot cells_before
join_regions_new $block $cells_before
global_connect
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off the changed nets only
set changed [changed_nets $block $snapshot]
foreach name $changed {
  take_off_wire [$block findNet $name]
}
global_route -end_incremental
unset_dont_touch [get_nets $clock_nets]
write_db $out_dir/9_touch.odb
close [open $out_dir/touch_changed w]
puts "eco_touch: $touch_mode $added cells added, $resized resized, [llength $changed] nets to route again"
