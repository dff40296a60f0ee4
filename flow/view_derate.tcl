# Derated setup and hold arcs of a partition's timing view

# OpenSTA's write_timing_model leaves out set_timing_derate: pso_stress's view of run 7 came out byte for byte the
# same with and without the 5% derates, and gave axi_wready a setup arc of 94.5 ps where the derated paths need
# 118.6 ps, so the top read every path into a partition better than flat timing did. This step recomputes each
# input's setup and hold arc from the derated paths of the view's own session (data path from the pin, less the
# capture clock's latency, plus the register's own check) and writes them into the view. Clock-to-output arcs are
# cell delays, which the top derates itself. The step fails on any arc that it does not know how to derate.

# The arc of one check and data edge at an input: the worst over the register checks that start there and that
# the clock of the arc's clock pin captures
proc derated_input_arc {port check edge clock_pin} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    # A register check, or a path under set_max_delay into a register (the top's reset inputs into their synchronizers)
    if {![$end is_check] && !([$end is_path_delay] && [$end target_clk] ne "NULL")} {
      continue
    }
    set clock_sources [lmap source [get_property [$end target_clk] sources] {get_full_name $source}]
    if {$clock_pin ni $clock_sources} {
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

# Rewrite each scalar setup and hold value of the view's arcs to its clock pins
proc derate_view_constraints {lib_file clock_pins} {
  set in [open $lib_file]
  set lines [split [read $in] \n]
  close $in

  set pin ""
  set check ""
  set edge ""
  set related ""
  set changed 0
  set setup_sum 0.0
  set hold_sum 0.0
  set setups 0
  set holds 0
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
        if {$related ni $clock_pins} {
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
      set arc [derated_input_arc [get_ports $pin] $check $edge $related]
      if {$arc eq ""} {
        error "view_derate: no $check path from $pin ($edge) to a register on $related"
      }
      set derated [expr {1e12 * $arc}]
      if {$check eq "setup"} {
        set setup_sum [expr {$setup_sum + $derated - $value}]
        incr setups
      } else {
        set hold_sum [expr {$hold_sum + $derated - $value}]
        incr holds
      }
      set line [format "%s%.5f%s" $head $derated $tail]
      incr changed
      set edge ""
    }
    lappend out $line
  }
  if {$changed == 0} {
    error "view_derate: $lib_file has no setup or hold value to derate"
  }
  set file [open $lib_file.new w]
  puts -nonewline $file [join $out \n]
  close $file
  file rename -force $lib_file.new $lib_file
  puts [format "view_derate: %s: %d setup values, %.1f ps longer on average; %d hold values, %.1f ps longer on average" \
    [file tail $lib_file] $setups [expr {$setups ? $setup_sum / $setups : 0}] $holds [expr {$holds ? $hold_sum / $holds : 0}]]
}

# The clock pins of the view: the source port of every clock of the constraints
proc view_clock_pins {} {
  set pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pins [get_full_name $source]
    }
  }
  return [lsort -unique $pins]
}
