# Design repair and detailed placement

source flow/session.tcl
read_physical_views
read_checkpoint 5_global_place
read_constraints func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Give every load of a constant a tie cell of its own nearby, since synthesis leaves one tie cell for
# the whole level and repair skips constant nets
repair_tie_fanout -separation 1 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 1 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

# Buffer the ports, then repair slew, load and fanout. Case analysis holds the scan enable and mode, and
# both commands skip a constant net, so they are freed here to get their buffer trees.
unset_case_analysis [get_ports $scan_case_ports]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports $scan_case_ports]

# Repair setup on the estimated wires, so that placed timing reflects sizing and buffering, not only the netlist
estimate_parasitics -placement
repair_timing -setup

join_regions
set block [ord::get_db_block]

# Connect the new cells' supplies, then legalize
global_connect
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/reports/place_$net.rpt
}

write_db $out_dir/6_place.odb
write_def $out_dir/6_place.def
write_verilog $out_dir/6_place.v

# Timing at SS with estimated wires
estimate_parasitics -placement
set report $out_dir/reports/place.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report

# Cell count, utilization and SLVT share
set cells 0
set slvt 0
set taps 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]

set summary [open $out_dir/reports/place_summary.txt w]
foreach line [list \
  [format "cells %d (plus %d taps)" $cells $taps] \
  [format "utilization %.1f%% (target %s): cells and taps %.0f um2, macros %.0f um2, core %.0f um2" $utilization \
    [expr {[info exists target_utilization] ? "$target_utilization%" : "none"}] $cell_area $macro_area $core_area] \
  [format "slvt %.1f%% of cells (limit 28%%)" $slvt_share] \
  [format "setup worst slack %.1f ps, tns %.1f ps at SS" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
  [format "hold worst slack %.1f ps at FF" [expr {1e12 * [sta::worst_slack_cmd min]}]] \
] {
  puts "place: $line"
  puts $summary $line
}
close $summary
