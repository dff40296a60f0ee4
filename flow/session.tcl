# OpenROAD session setup

set level $::env(LEVEL)
set out_dir build/$level
source flow/kit.tcl
source flow/$level.cfg.tcl
file mkdir $out_dir/reports

# Pin the thread count so that runs repeat exactly
set_thread_count 4

# Read the physical views
proc read_physical_views {} {
  global kit_tech_lef synth_vts macro_masters hard_blocks
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $synth_vts] {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef [kit_macro_lef $macro]
  }
  foreach block $hard_blocks {
    read_lef build/$block/views/$block.lef
  }
}

# The kit's Liberty has timing groups on output pins, which are harmless
suppress_message STA 1212

# Read the timing views, one corner each unless a stage names its own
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
    read_liberty -corner $corner build/$block/views/${block}_$corner.lib
  }
}

proc read_checkpoint {name} {
  global out_dir kit_dont_use
  read_db $out_dir/$name.odb
  set_dont_use $kit_dont_use
}

# Read a mode's constraints, and fail where a name matches nothing
proc read_constraints {mode} {
  global level
  utl::teeStringBegin
  read_sdc constraints/$level.$mode.sdc
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
    error "constraints/$level.$mode.sdc: $warning"
  }
}

# Cells that buffering or repair left inside a region, or at the die edge beside it, join it, since the legalizer
# keeps every other cell out of the region and searches far for a site for each
proc join_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
        if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}
