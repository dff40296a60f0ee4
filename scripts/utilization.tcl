# Utilization of a level

set check utilization
source scripts/check_common.tcl

# The specification's limits, with the top reported only
set limits {pso_slice 53.0 pso_stress 52.0}

# Fill and decap are the kit's CORE SPACER cells
proc is_spacer {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

run_check {
  set database [require_file $build_dir/$level/$stage.odb]
  read_db $database
  set block [ord::get_db_block]

  # Sum the cell, tap and macro areas
  set cell_area 0.0
  set cells 0
  set taps 0
  set spacers 0
  set macro_area 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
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
  set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
  if {$core_area <= 0} {
    error "$database has no core area"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  note [format "standard cells %.3f um2 in %d cells, %d of them taps; %d fill and decap cells left out" $cell_area $cells $taps $spacers]
  note [format "macros %.3f um2 in %d instances" $macro_area $macros]
  note [format "core %.3f um2 (%.3f x %.3f um)" $core_area [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
  figure cell_area_um2 [format %.3f $cell_area]
  figure cells $cells
  figure taps $taps
  figure macro_area_um2 [format %.3f $macro_area]
  figure macros $macros
  figure core_area_um2 [format %.3f $core_area]
  figure utilization_pct [format %.2f $utilization]

  # Judge against the level's limit
  if {[dict exists $limits $level]} {
    set limit [dict get $limits $level]
    note [format "%.2f%% of the core in use, against the specification's %.1f%%" $utilization $limit]
    figure limit_pct $limit
    if {$utilization > $limit} {
      fail [format "utilization %.2f%% is over %.1f%%" $utilization $limit]
    }
  } else {
    note [format "%.2f%% of the core in use, reported only at this level" $utilization]
  }
}
