# B0 timing of one mode on the extracted layout

set b0_mode $::env(B0_MODE)
source eco/b0_session.tcl
read_physical_views
read_db $out_dir/final.odb
foreach corner $session_corners {
  read_spef -corner $corner $out_dir/final.spef
}
# after the wires, as in sign-off, so that the port budgets count from the same register
read_b0_constraints $b0_mode
puts "b0: $b0_mode after ECO, extracted: [b0_figures]"

# Keep the worst paths and every slew violation
set report $out_dir/reports/b0_timing_$b0_mode.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
