# Detailed routing of an ECO (eco.tcl), in a session of its own. Where the router stops on a pin without an
# access point (DRT-1231), every signal wire is taken off, the database is written for another session, and the
# session exits with code 3. A second detailed route in the same session lost the supply shapes (165 shorts and
# spacing markers in pso_slice run 5).

source flow/session.tcl
read_physical_views
read_checkpoint $::env(ECO_INPUT)
set ::clock_tree_built 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# The detailed router stopped on pins without an access point in every incremental route of run 5 (the slice
# twice, the top once), on cells that the ECO had not touched, so the block is routed in full from its guides
proc take_off_signal_wires {block} {
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  return $nets
}
puts "eco_route: [take_off_signal_wires $block] signal wires taken off, the block is routed in full"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error "eco_route: detailed route stopped: $message"
  }
  set nets [take_off_signal_wires $block]
  write_db $out_dir/9_eco_retry.odb
  puts "eco_route: stopped on [expr {[llength $pins] / 2}] pins without an access point; all $nets signal wires are taken off for the next session"
  exit 3
}
check_antennas -report_file $out_dir/reports/eco_antenna.rpt
write_db $out_dir/9_eco.odb

# Timing on the wires as routed after the change, extracted once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/eco_output.spef
foreach corner $session_corners {
  read_spef -corner $corner $out_dir/eco_output.spef
}
# after the wires, as in sign-off, so that the port budgets count from the same register
read_constraints func
proc eco_figures {} {
  return [format "setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps; %d slew, %d load violations" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set report $out_dir/reports/eco.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts "eco: after: [eco_figures]"
file delete -force $out_dir/eco_input.spef $out_dir/eco_output.spef $out_dir/9_eco_retry.odb
