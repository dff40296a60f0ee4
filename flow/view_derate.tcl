# Derated setup and hold arcs of a partition's timing view, and the check of its clock-to-output arcs

# OpenSTA's write_timing_model leaves out set_timing_derate: pso_stress's view of run 7 came out byte for byte the
# same with and without the 5% derates, and gave axi_wready a setup arc of 94.5 ps where the derated paths need
# 118.6 ps, so the top read every path into a partition better than flat timing did. This step recomputes each
# input's setup and hold arc from the derated paths of the view's own session (data path from the pin, less the
# capture clock's latency, plus the register's own check) and writes them into the view. The step fails on any
# arc that it does not know how to derate.
#
# Each arc is a table over the input's transition. A scalar arc, taken with an ideal edge at the pin, read
# pso_slice's orbit_hcoef[25] setup as -24.4 ps at SS where the 75 ps edge that the top's channel buffers give
# needs +0.7 ps, so in the fourth release run the top read +7.2 ps on that path and flat timing -14.8 ps.
set view_arc_slews {5 30 60 100 160}

# Clock-to-output arcs stay as write_timing_model gives them, at the nominal delay of the partition's clock tree
# and output path, which is the latest path's; the earliest path's is about 5% shorter. The top's constraints
# derate the partitions' delay arcs by their own factors, read here from its functional constraints, and this
# step checks that they cover the derated paths of the view's session at the partitions' port load. In the
# fourth release run the top's 5% read pso_slice's pix_out_data[7] hold 9.4 ps better at FF than flat timing did.
proc top_partition_derate {side} {
  set file constraints/pso_top.func.sdc
  set in [open $file]
  set text [read $in]
  close $in
  set pattern [string map [list SIDE $side] {\n\s*set_timing_derate -SIDE ([0-9.]+) -cell_delay \$partition_views\n}]
  if {![regexp $pattern $text -> value]} {
    error "view_derate: $file has no $side derate of the partitions' arcs"
  }
  return $value
}
set view_early_derate [top_partition_derate early]
set view_late_derate [top_partition_derate late]
set view_output_load 5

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

# The derated arrival at an output for one edge, from the clock edge at the partition's clock pin
proc derated_output_arrival {port edge side} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $side -unconstrained -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [[lindex $ends 0] data_arrival_time]
}

# A table's value at one index, by linear interpolation (and extrapolation at the ends)
proc table_value {index values at} {
  set n [llength $index]
  for {set i 1} {$i < $n - 1 && $at > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc number_list {text} {
  return [lmap item [split [string map {" " ""} $text] ,] {expr {double($item)}}]
}

# Rewrite each setup and hold value of the view's arcs to its clock pins as a table over the input's transition,
# and check the clock-to-output arcs against the top's derates
proc derate_view_constraints {lib_file clock_pins} {
  global view_arc_slews view_early_derate view_late_derate view_output_load
  set in [open $lib_file]
  set lines [split [read $in] \n]
  close $in

  # First pass: the constraint values to replace, and the clock-to-output tables
  set pin ""
  set check ""
  set edge ""
  set related ""
  set type ""
  set keys {}
  set outputs {}
  set table_index ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set check ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set check ""
      set related ""
      set type ""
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
      } elseif {$type ni {rising_edge min_clock_tree_path max_clock_tree_path}} {
        error "view_derate: $pin has a $type arc, which this step does not check"
      }
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "view_derate: $pin $check $edge constraint is a table ($template)"
      }
    } elseif {$check ne "" && $edge ne "" && [regexp {^\s*values\("[-0-9.eE]+"\);} $line]} {
      lappend keys [list $pin $check $edge $related]
      set edge ""
    } elseif {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(\w+\)} $line -> out_edge]} {
      set table_edge $out_edge
    } elseif {$type eq "rising_edge" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
      set table_index [number_list $text]
    } elseif {$type eq "rising_edge" && [info exists table_edge] && [regexp {^\s*values\("([^"]+)"\)} $line -> text]} {
      lappend outputs [list $pin $table_edge [table_value $table_index [number_list $text] $view_output_load]]
      unset table_edge
    }
  }
  if {![llength $keys]} {
    error "view_derate: $lib_file has no setup or hold value to derate"
  }

  # The arcs at each input transition; clock inputs keep their ideal edge
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_pins} {
      lappend data_inputs $port
    }
  }
  foreach slew $view_arc_slews {
    set_input_transition $slew $data_inputs
    foreach key $keys {
      lassign $key pin check edge related
      set arc [derated_input_arc [get_ports $pin] $check $edge $related]
      if {$arc eq ""} {
        error "view_derate: no $check path from $pin ($edge) to a register on $related at $slew ps"
      }
      lappend arcs($key) [format %.5f [expr {1e12 * $arc}]]
    }
  }
  set_input_transition 0 $data_inputs

  # Second pass: write the tables
  set template view_constraint_slew
  set index [join $view_arc_slews ", "]
  set out {}
  set key_number 0
  set constraint 0
  set template_written 0
  foreach line $lines {
    if {!$template_written && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend out "${indent}lu_table_template($template) \{" "${indent}  variable_1 : constrained_pin_transition;" \
        "${indent}  index_1(\"$index\");" "${indent}\}"
      set template_written 1
    }
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge tail]} {
      set constraint 1
      set line "${indent}${edge}_constraint($template)$tail"
    } elseif {$constraint && [regexp {^(\s*)values\("[-0-9.eE]+"\);(.*)$} $line -> indent tail]} {
      set key [lindex $keys $key_number]
      incr key_number
      lappend out "${indent}index_1(\"$index\");"
      set line "${indent}values(\"[join $arcs($key) ", "]\");$tail"
      set constraint 0
    }
    lappend out $line
  }
  if {!$template_written || $key_number != [llength $keys]} {
    error "view_derate: $lib_file: $key_number of [llength $keys] constraint values rewritten, template written $template_written"
  }

  # Clock-to-output arcs against the top's derates, at the partitions' port load
  set_load $view_output_load [all_outputs]
  set early_worst ""
  set late_worst ""
  set early_needs {}
  set late_needs {}
  foreach output $outputs {
    lassign $output pin edge value
    set port [get_ports $pin]
    set early [derated_output_arrival $port $edge min]
    set late [derated_output_arrival $port $edge max]
    if {$early eq "" || $late eq ""} {
      error "view_derate: no path to $pin ($edge) for its clock-to-output arc"
    }
    set early_need [expr {1e12 * $early / $value}]
    set late_need [expr {1e12 * $late / $value}]
    if {$early_worst eq "" || $early_need < [lindex $early_worst 0]} {
      set early_worst [list $early_need $pin $edge]
    }
    if {$late_worst eq "" || $late_need > [lindex $late_worst 0]} {
      set late_worst [list $late_need $pin $edge]
    }
    lappend early_needs $early_need
    lappend late_needs $late_need
  }

  foreach check {setup hold} {
    set spread($check) {}
  }
  foreach key $keys {
    lappend spread([lindex $key 1]) [expr {[lindex $arcs($key) end] - [lindex $arcs($key) 0]}]
  }
  foreach check {setup hold} {
    set n [llength $spread($check)]
    puts [format "view_derate: %s: %d %s tables over %s ps of input transition, %.1f ps from first to last on average" \
      [file tail $lib_file] $n $check $index [expr {$n ? [tcl::mathop::+ {*}$spread($check)] / $n : 0}]]
  }
  if {[llength $outputs]} {
    set middle [expr {[llength $outputs] / 2}]
    puts [format "view_derate: %s: median need early %.3f, late %.3f" [file tail $lib_file] \
      [lindex [lsort -real $early_needs] $middle] [lindex [lsort -real $late_needs] $middle]]
    puts [format "view_derate: %s: %d clock-to-output values; derated paths need an early derate of %.3f (%s %s) and a late one of %.3f (%s %s) on the view, the top gives %.2f and %.2f" \
      [file tail $lib_file] [llength $outputs] {*}$early_worst {*}$late_worst $view_early_derate $view_late_derate]
    # The top's own view goes to chip integration, whose derates are its own: there the figures are reported only
    if {$::env(LEVEL) ne "pso_top" && ([lindex $early_worst 0] < $view_early_derate || [lindex $late_worst 0] > $view_late_derate)} {
      error "view_derate: $lib_file: the top's derates of the partitions' arcs do not cover the derated clock-to-output paths"
    }
  }
  set file [open $lib_file.new w]
  puts -nonewline $file [join $out \n]
  close $file
  file rename -force $lib_file.new $lib_file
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
