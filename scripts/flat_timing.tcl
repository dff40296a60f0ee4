# Flat setup and hold timing across the hierarchy

set check flat_timing
source scripts/check_common.tcl
if {$mode eq ""} {
  run_each_mode [info script] {{func SS} {func FF} {shift SS} {shift FF}} sta
}
source flow/kit.tcl

# Cell views of every level, and the partitions that the top instantiates
set vts {}
set memories {}
foreach name {pso_slice pso_stress pso_top} {
  source flow/$name.cfg.tcl
  set vts [lsort -unique [concat $vts $synth_vts]]
  set memories [lsort -unique [concat $memories $macro_masters]]
}
set top pso_top

proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

run_check {
  if {$level ne $top} {
    error "flat timing runs at $top only"
  }

  # Liberty of the cells and SRAMs only, since the partitions are read as netlists.
  # Each run holds one corner, because OpenSTA keeps only the last file that is read for a named corner.
  foreach lib [kit_cell_libs $corner $vts] {
    read_liberty $lib
  }
  foreach macro $memories {
    read_liberty [kit_macro_lib $macro]
  }

  # Link the top with the partitions' netlists
  foreach name [concat $hard_blocks $top] {
    read_verilog [require_file $build_dir/$name/$stage.v]
  }
  link_design $top
  set missing {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [$inst liberty_cell] ne "NULL"} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict set missing $cell 1
    }
  }
  if {[dict size $missing]} {
    error "no netlist or Liberty view for [join [dict keys $missing] {, }]"
  }
  note "[llength [get_cells -hierarchical *]] instances linked flat"

  # Parasitics of the top, then of each partition instance
  set partitions {}
  foreach block $hard_blocks {
    lappend partitions {*}[get_cells * -filter "ref_name == $block"]
  }
  if {[llength $partitions] != 5} {
    fail "[llength $partitions] partition instances, where the top has four slices and stress"
  }
  set spef [spef_file $top $corner]
  note "$top from $spef"
  set log [capture {read_spef $spef}]
  foreach inst $partitions {
    set name [get_full_name $inst]
    set spef [spef_file [get_property $inst ref_name] $corner]
    note "$name from $spef"
    append log [capture {read_spef -path $name $spef}]
  }
  if {[llength [warnings_in $log]]} {
    error "parasitics: [lindex [warnings_in $log] 0]"
  }

  # Every driver that has loads carries parasitics
  set log [capture {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated] || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    error "unparsed parasitic annotation report"
  }
  set loaded {}
  foreach line [split $log \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      error "unannotated driver $name is not a pin"
    }
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load] && [$other is_leaf]} {
        lappend loaded $name
        break
      }
    }
    $pins finish
  }
  note "$unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partially annotated"
  figure ${mode}_${corner}_unannotated_loaded_drivers [llength $loaded]
  figure ${mode}_${corner}_partial_drivers $partial
  if {[llength $loaded] || $partial} {
    fail "[llength $loaded] drivers with loads have no parasitics at $corner and $partial are partial, for example [lindex $loaded 0]"
  }

  # The top's constraints, with the clocks propagated through the built trees
  set ::clock_tree_built 1
  set sdc [require_file $sdc_dir/$top.$mode.sdc]
  set log [capture {read_sdc $sdc}]
  if {[llength [warnings_in $log]]} {
    error "$sdc: [lindex [warnings_in $log] 0]"
  }
  set_propagated_clock [all_clocks]
  note "$mode mode from $sdc, clocks propagated"

  # Worst and total negative slack, and the ten worst paths over every group
  set report $figure_dir/${level}_flat_timing_${mode}_$corner.rpt
  file delete $report
  foreach {side check_name} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    if {![string is double -strict $worst] || $worst > 1e10} {
      error "no $check_name path is timed"
    }
    note [format "%s %s %s: worst slack %s ps, total negative slack %s ps" $mode $corner $check_name [ps $worst] [ps $total]]
    figure ${mode}_${corner}_${check_name}_worst_slack_ps [ps $worst]
    figure ${mode}_${corner}_${check_name}_tns_ps [ps $total]
    if {$worst < 0} {
      fail [format "%s slack %s ps in %s mode at %s" $check_name [ps $worst] $mode $corner]
    }
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack]
    foreach end [lrange $ends 0 9] {
      note [format "  %8s ps  %s -> %s" [ps [$end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap} >> $report
  }
  note "paths in $report"
}
