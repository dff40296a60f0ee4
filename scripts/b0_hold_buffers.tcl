# Hold-buffer area of B0

set check b0_hold_buffers
source scripts/check_common.tcl

# The specification's limit
set limit 10.0

run_check {
  set database [require_file $build_dir/$level/$stage.odb]
  read_db $database
  set block [ord::get_db_block]

  # Hold repair names each buffer that it inserts hold<N>; these are counted in A0's share as well as B0's.
  # Standard-cell area leaves out fill, macros and partitions.
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  if {$cell_area == 0} {
    error "$database has no standard cells"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]

  note [format "%d hold buffers of %.1f um2 in %.1f um2 of standard cells" $hold_cells $hold_area $cell_area]
  note [format "hold-buffer share %.2f%% against the specification's %.1f%%" $share $limit]
  figure hold_buffers $hold_cells
  figure hold_buffer_area_um2 [format %.2f $hold_area]
  figure cell_area_um2 [format %.2f $cell_area]
  figure hold_buffer_pct [format %.2f $share]
  if {$share >= $limit} {
    fail [format "hold buffers are %.2f%% of standard-cell area, not under %.1f%%" $share $limit]
  }
}
