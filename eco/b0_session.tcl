# B0 session setup

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level.cfg.tcl
set_thread_count 4

# Folders: the A0 database that B0 starts from, and the B0 output of this level and of its blocks
proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set b0_prefix [env_or B0_PREFIX ""]
set start_dir [env_or B0_START build/$level]
set out_dir build/$b0_prefix${level}_b0
file mkdir $out_dir/reports

# Margins of each level. Hold inside a block reads 4 to 6 ps worse in flat timing than alone, and the ECO's
# extraction differs a little from sign-off's, so hold is repaired 8 ps past the 10 ps uncertainty.
# Slew is repaired with 10% margin (99 ps), because repair sees its new nets on estimated wires only.
# Stress's setup margin covers what its routes lost in run 6: +9.8 ps after repair, -28.9 ps once routed, on the
# buffer tree that slew repair had built for rst_n into u_pwl's table registers.
# The top's setup margin covers what its routes lost in the release run's top: -17.6 ps after repair, -48.4 ps once
# routed, on the channel nets from the west region into the partitions, whose new buffers B0 had to take from LVT
# (four BUFx2 and BUFx3 of up to 58 ps on u_broadcast's frame width into stress).
# The touch-up repairs slew on the routed wires with touch_slew_margin: 5% in the partitions, whose touch-ups left
# no pin over 110 ps; 10% at the top, where the touch-up's route took the scan enables of the register file's clock
# gates from under 104.5 ps to 112.2 ps (trial 3 on the first release run's top).
set b0_settings {
  pso_slice  {hold_margin 8 setup_margin 8 slew_margin 10 touch_slew_margin 5 hold_buffer_percent 5 slvt 0}
  pso_stress {hold_margin 8 setup_margin 40 slew_margin 10 touch_slew_margin 5 hold_buffer_percent 5 slvt 0}
  pso_top    {hold_margin 8 setup_margin 40 slew_margin 10 touch_slew_margin 10 hold_buffer_percent 5 slvt 1}
}
dict with b0_settings $level {}

# The partitions keep every cell out of SLVT, so that the share stays where A0 left it. The top may take SLVT
# within the 28% cap (A0: 2.42% of its cells), since its buffers drive channel wires of up to 600 um.
set b0_dont_use [expr {$slvt ? $kit_dont_use : [concat $kit_dont_use {*_ASAP7_75t_SL}]}]

# Buffers that slew and setup repair may not insert at the top: its touch-up's slew repair on the release run's top
# put BUFx2 repeaters of up to 58 ps on channel wires of 16.7 fF, and its extraction then read setup -78.1 ps where
# the repair had estimated -30.1 ps. Hold repair may still use them.
proc b0_strong_buffers_only {on} {
  global level
  if {$level ne "pso_top"} {
    return
  }
  set weak [get_lib_cells {*/BUFx2_* */BUFx3_*}]
  if {$on} {
    set_dont_use $weak
  } else {
    unset_dont_use $weak
  }
}

# Read the physical views; the blocks' views come from their own B0 databases
proc read_physical_views {} {
  global kit_tech_lef synth_vts macro_masters hard_blocks b0_prefix
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $synth_vts] {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef [kit_macro_lef $macro]
  }
  foreach block $hard_blocks {
    read_lef build/$b0_prefix${block}_b0/views/$block.lef
  }
}

# The kit's Liberty has timing groups on output pins, which are harmless
suppress_message STA 1212

# Read the timing views of the session's corners
if {![info exists session_corners]} {
  set session_corners {SS FF}
}
define_corners {*}$session_corners
foreach corner $session_corners {
  foreach lib [kit_cell_libs $corner $synth_vts] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner [kit_macro_lib $macro]
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner build/$b0_prefix${block}_b0/views/${block}_$corner.lib
  }
}

# Read a mode's B0 constraints, and fail where a name matches nothing
proc read_b0_constraints {mode} {
  global level
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc constraints/b0/$level.$mode.sdc
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
    error "constraints/b0/$level.$mode.sdc: $warning"
  }
}

# Worst slack of one corner, in ps
proc corner_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]]
}

proc b0_figures {} {
  global session_corners
  set text {}
  foreach corner $session_corners {
    lappend text "$corner setup [corner_slack $corner max] ps, hold [corner_slack $corner min] ps"
  }
  lappend text "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
  return [join $text "; "]
}
