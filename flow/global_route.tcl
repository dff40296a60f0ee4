# Global routing and repair on routed wire estimates

source flow/session.tcl
read_physical_views
# A level with hardened blocks starts from the database whose block clocks were balanced on global routes
read_checkpoint [expr {[llength $hard_blocks] ? "7_cts_balanced" : "7_cts"}]
set ::clock_tree_built 1
read_constraints func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and write the congestion map where it overflows
global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# Repair slew, load and timing on the routed estimates, then legalize and route again. The incremental
# router stopped with GRT-0228 (edge usage 65533) on hold buffers that were not yet legalized.
estimate_parasitics -global_routing

# Routed wires read longer than their global routes, so slew and load are repaired with a margin (percent)
repair_design -slew_margin 10 -cap_margin 10
# A level may keep setup repair from removing buffers, and repair slew and load once more after the hold buffers:
# at the top, removed buffers left channel wires of 500 um unbuffered (run 5: 1,492 ps of slew at a stress pin)
if {![info exists route_setup_options]} {
  set route_setup_options {}
}
repair_timing -setup -skip_last_gasp {*}$route_setup_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists route_repair_design_again] && $route_repair_design_again} {
  repair_design -slew_margin 10 -cap_margin 10
}
join_regions
detailed_placement -max_displacement $max_displacement
global_connect
global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion_repaired.rpt

write_db $out_dir/8_global_route.odb

# Timing on the global routes
estimate_parasitics -global_routing
set report $out_dir/reports/global_route.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
puts [format "global_route: setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
