# Derated input arcs of a partition's timing view, trial

# Writes pso_stress's SS view from the routed layout as flow/abstract.tcl does, then a copy whose setup and hold
# arcs are recomputed from the derated paths of the same session, for comparison (run 8 record, flat timing).
# Run from the repository root: LEVEL=pso_stress openroad -threads 2 -no_init -exit runs/trials/view_derate.tcl

# write_timing_model leaves out set_timing_derate: pso_stress's view of run 7 came out byte for byte the same
# with and without the 5% derates, and gave axi_wready a setup arc of 94.5 ps where the derated paths need
# 118.6 ps. The top then reads every path into a partition about 5% of its inner clock and data paths better
# than flat timing does. This step recomputes each input's setup and hold arc from the derated paths of the
# session (data path from the pin, less the capture clock's latency, plus the register's own check) and writes
# them into the view. Clock-to-output arcs are cell delays, which the top derates itself.
proc derated_input_arc {port check edge} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {![$end is_check]} {
      continue
    }
    set start [[[$end path] start_path] arrival]
    set data [expr {[$end data_arrival_time] - $start}]
    if {$check eq "setup"} {
      set arc [expr {$data - [$end target_clk_delay] + [$end margin]}]
    } else {
      set arc [expr {[$end target_clk_delay] + [$end margin] - $data}]
    }
    if {$worst eq "" || $arc > $worst} {
      set worst $arc
    }
  }
  return $worst
}

proc derate_view_constraints {lib_file clock_name} {
  set in [open $lib_file]
  set lines [split [read $in] \n]
  close $in

  # Walk the view's pins, and replace each scalar setup or hold value of the clock's arcs
  set pin ""
  set check ""
  set edge ""
  set changed 0
  set largest 0.0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set check ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set check ""
      set related ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      set check ""
      if {$type in {setup_rising hold_rising}} {
        if {$related ne $clock_name} {
          error "view_derate: $pin has a $type arc to $related"
        }
        set check [lindex [split $type _] 0]
      } elseif {[regexp {^(setup|hold|recovery|removal|skew|non_seq)} $type]} {
        error "view_derate: $pin has a $type arc, which this step does not derate"
      }
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "view_derate: $pin $check $edge constraint is a table ($template)"
      }
    } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head value tail]} {
      set arc [derated_input_arc [get_ports $pin] $check $edge]
      if {$arc eq ""} {
        error "view_derate: no $check path from $pin ($edge)"
      }
      set derated [expr {1e12 * $arc}]
      set largest [expr {max($largest, $derated - $value)}]
      set line [format "%s%.5f%s" $head $derated $tail]
      incr changed
      set edge ""
    }
    lappend out $line
  }
  set file [open $lib_file.new w]
  puts -nonewline $file [join $out \n]
  close $file
  file rename -force $lib_file.new $lib_file
  puts "view_derate: $changed setup and hold values of $lib_file derated, the largest by [format %.1f $largest] ps"
}

# Plain view, then the derated copy
set session_corners [list SS]
source flow/session.tcl
read_physical_views
read_checkpoint final
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints func
read_spef $out_dir/final.spef
file mkdir $out_dir/trial_views
write_timing_model -library_name ${top_module}_SS -cell_name $top_module $out_dir/trial_views/plain.lib
file copy -force $out_dir/trial_views/plain.lib $out_dir/trial_views/derated.lib
derate_view_constraints $out_dir/trial_views/derated.lib clk
