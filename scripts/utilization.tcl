# Utilization of a level

# A revision other than A0 is read from its own build folder, for example build/pso_slice_b0
set check utilization
set base_level $::env(LEVEL)
set revision [string tolower [expr {[info exists ::env(REVISION)] && $::env(REVISION) ne "" ? $::env(REVISION) : "a0"}]]
if {$revision ne "a0"} {
  set ::env(LEVEL) ${base_level}_$revision
}
source scripts/check_common.tcl

# Band around the settings' target, in points
set band 1.0

# Fill and decap are the kit's CORE SPACER cells
proc is_spacer {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

run_check {
  # Read the level's target from its settings
  set settings [interp create]
  $settings eval [list source [require_file flow/$base_level.cfg.tcl]]
  set target ""
  if {[$settings eval {info exists target_utilization}]} {
    set target [$settings eval {set target_utilization}]
  } elseif {[$settings eval {llength $hard_blocks}] == 0} {
    error "flow/$base_level.cfg.tcl sets no target_utilization"
  }
  interp delete $settings

  set database [require_file $build_dir/$level/$stage.odb]
  read_db $database
  set block [ord::get_db_block]
  set square [expr {double([$block getDefUnits]) ** 2}]

  # Sum the cell, tap and macro areas
  set cell_area 0.0
  set cells 0
  set taps 0
  set spacers 0
  set macro_area 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[is_spacer $master]} {
      incr spacers
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $square}]
  if {$core_area <= 0} {
    error "$database has no core area"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  note "revision [string toupper $revision], $database"
  note [format "standard cells %.3f um2 in %d cells, %d of them taps; %d fill and decap cells left out" $cell_area $cells $taps $spacers]
  note [format "macros %.3f um2 in %d instances" $macro_area $macros]
  note [format "core %.3f um2 (%.3f x %.3f um)" $core_area [expr {[$core dx] / sqrt($square)}] [expr {[$core dy] / sqrt($square)}]]
  figure cell_area_um2 [format %.3f $cell_area]
  figure cells $cells
  figure taps $taps
  figure macro_area_um2 [format %.3f $macro_area]
  figure macros $macros
  figure core_area_um2 [format %.3f $core_area]
  figure utilization_pct [format %.2f $utilization]

  # Judge the routed A0 layout against its band. B0 adds hold buffers on the frozen floorplan, so its figure is
  # reported only, as is any earlier stage, which lacks the clock tree and the hold buffers.
  if {$target eq ""} {
    note [format "%.2f%% of the core in use, reported only, since %s has no target" $utilization $base_level]
  } elseif {$revision ne "a0" || $stage ne "final"} {
    note [format "%.2f%% of the core in use against a target of %.1f%%, reported only for revision %s at stage %s" \
      $utilization $target [string toupper $revision] $stage]
    figure target_pct $target
  } else {
    set low [expr {$target - $band}]
    set high [expr {$target + $band}]
    note [format "%.2f%% of the core in use, band %.1f%% to %.1f%% around the target of %.1f%%" $utilization $low $high $target]
    figure target_pct $target
    if {$utilization > $high} {
      fail [format "utilization %.2f%% is over %.1f%%, the target of %.1f%% plus %.1f point" $utilization $high $target $band]
    } elseif {$utilization < $low} {
      fail [format "utilization %.2f%% is under %.1f%%, the target of %.1f%% less %.1f point" $utilization $low $target $band]
    }
  }
}
