# Clock skew and insertion delay

set check clock_tree
source scripts/check_common.tcl
if {$mode eq ""} {
  run_each_mode [info script] {func shift}
}
source flow/kit.tcl
source flow/$level.cfg.tcl
set_thread_count 4

set corners {SS TT FF}

# The budget for a partition's registers against the top's own, 5% of the period, as for the port registers
set budget_share 0.05

# Latency of the clock at a pin, for each clock and corner, midway between early and late.
# The rising edge is taken where it arrives, and the falling edge elsewhere, because in shift mode
# OpenSTA passes only the falling edge through a clock gate whose test enable is held at 1.
proc clock_latency {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) ([v^])(?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner at_pin clock source]} {
            continue
          }
          if {$at_pin ne $source} {
            continue
          }
          set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
          dict lappend times [list $clock $corner] [list $edge $time]
        }
        $paths finish
      }
    }
  }
  set latency {}
  dict for {key entries} $times {
    set rising {}
    set falling {}
    foreach entry $entries {
      lassign $entry edge time
      if {$edge eq "rise"} {
        lappend rising $time
      } else {
        lappend falling $time
      }
    }
    set edge [expr {[llength $rising] ? "rise" : "fall"}]
    set values [expr {[llength $rising] ? $rising : $falling}]
    dict set latency {*}$key [list [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}] $edge]
  }
  return $latency
}

# A clock gate's clock pin is a node of the tree, not a sink
proc drives_clock {pin} {
  set inst [$pin instance]
  foreach other [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $other]} {
      return 1
    }
  }
  return 0
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

run_check {
  read_level_timing $corners $mode

  # Update the arrivals, which the path iterators below only read
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Sinks: register and SRAM clock pins, with the partitions' clock pins kept apart at the top
  set sinks {}
  set untimed {}
  set falling_only {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] in $hard_blocks || [drives_clock $pin]} {
      continue
    }
    set latency [clock_latency $pin]
    if {[dict size $latency] == 0} {
      lappend untimed [get_full_name $pin]
      continue
    }
    dict for {clock by_corner} $latency {
      dict for {corner entry} $by_corner {
        lassign $entry time edge
        dict lappend sinks [list $clock $corner] $time
        if {$edge eq "fall"} {
          dict incr falling_only [list $clock $corner]
        }
      }
    }
  }
  if {[llength $untimed]} {
    note "[llength $untimed] register clock pins see no propagated clock, for example [lindex $untimed 0]"
  }
  if {[dict size $sinks] == 0} {
    error "no register clock pin sees a propagated clock"
  }

  # Insertion delay and skew of each clock at each corner
  set own_mean {}
  foreach clock [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]] {
    foreach corner $corners {
      if {![dict exists $sinks [list $clock $corner]]} {
        fail "$clock reaches no register at $corner"
        continue
      }
      set times [dict get $sinks [list $clock $corner]]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set average [mean $times]
      dict set own_mean $clock $corner $average
      note [format "%s %s %s: %d sinks, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $clock $mode $corner [llength $times] $low $high $average [expr {$high - $low}]]
      set name ${clock}_${mode}_$corner
      if {[dict exists $falling_only [list $clock $corner]]} {
        note "  [dict get $falling_only [list $clock $corner]] of them see only the falling edge, which is measured there instead"
        figure ${name}_falling_edge_sinks [dict get $falling_only [list $clock $corner]]
      }
      figure ${name}_sinks [llength $times]
      figure ${name}_latency_min_ps [format %.1f $low]
      figure ${name}_latency_mean_ps [format %.1f $average]
      figure ${name}_latency_max_ps [format %.1f $high]
      figure ${name}_skew_ps [format %.1f [expr {$high - $low}]]
    }
  }

  # At the top, each partition's pin arrival plus its own insertion delay against the top's own registers
  if {[llength $hard_blocks] == 0} {
    return
  }
  set partition_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set block [[$inst getMaster] getName]
    if {$block in $hard_blocks} {
      set latency [clock_latency [get_pins [$inst getName]/clk]]
      if {[dict size $latency] == 0} {
        fail "[$inst getName]/clk sees no propagated clock"
      }
      lappend partition_pins [list [$inst getName] $block $latency]
    }
  }
  if {[llength $partition_pins] == 0} {
    error "no instance of [join $hard_blocks { or }] at this level"
  }
  set partition_dir [env_or PARTITION_FIGURE_DIR $figure_dir]
  foreach entry [lsort -index 0 -dictionary $partition_pins] {
    lassign $entry instance block latency
    set path $partition_dir/${block}_clock_tree.txt
    if {![file isfile $path]} {
      fail "$instance: $path does not exist, so the insertion delay of $block is not known"
      continue
    }
    set database $build_dir/$block/$stage.odb
    if {[file isfile $database] && [file mtime $path] < [file mtime $database]} {
      fail "$instance: $path is older than $database"
      continue
    }
    set own {}
    set in [open $path]
    while {[gets $in line] >= 0} {
      if {[llength $line] != 3 || [lindex $line 0] ne "figure"} {
        error "$path: unparsed line: $line"
      }
      dict set own [lindex $line 1] [lindex $line 2]
    }
    close $in
    dict for {clock by_corner} $latency {
      set budget [expr {$budget_share * 1e12 * [[sta::find_clock $clock] period]}]
      dict for {corner entry} $by_corner {
        set arrival [lindex $entry 0]
        set key ${clock}_${mode}_${corner}_latency_mean_ps
        if {![dict exists $own $key] || ![dict exists $own_mean $clock $corner]} {
          fail "$instance: no $key in $path, or no register of the top on $clock"
          continue
        }
        set inside [dict get $own $key]
        set offset [expr {$arrival + $inside - [dict get $own_mean $clock $corner]}]
        note [format "%s %s %s %s: pin %.1f ps + own insertion %.1f ps = %.1f ps, %+.1f ps from the top's mean, budget %.1f ps" \
          $instance $clock $mode $corner $arrival $inside [expr {$arrival + $inside}] $offset $budget]
        set name ${clock}_${mode}_${corner}_$instance
        figure ${name}_pin_ps [format %.1f $arrival]
        figure ${name}_offset_ps [format %.1f $offset]
        if {abs($offset) > $budget} {
          fail [format "%s registers on %s are %+.1f ps from the top's in %s mode at %s, over the %.1f ps budget" $instance $clock $offset $mode $corner $budget]
        }
      }
    }
  }
}
