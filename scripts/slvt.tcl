# SLVT share of a level

set check slvt
source scripts/check_common.tcl

# The specification's limit
set limit 28.0

run_check {
  set database [require_file $build_dir/$level/$stage.odb]
  read_db $database
  set block [ord::get_db_block]

  # Count the standard cells by Vt; taps, fill, decap, macros and partitions are left out
  set counts {R 0 L 0 SL 0}
  set other {}
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      incr left_out
      continue
    }
    if {[regexp {_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict set other [$master getName] 1
    }
  }
  if {[dict size $other]} {
    fail "[dict size $other] masters without a Vt suffix: [join [lrange [dict keys $other] 0 4] {, }]"
  }
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$cells == 0} {
    error "$database has no standard cells"
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]

  note "$cells standard cells: [dict get $counts R] RVT, [dict get $counts L] LVT, [dict get $counts SL] SLVT; $left_out taps, fill, decap and macros left out"
  note [format "SLVT share %.2f%% of cells against the specification's %.1f%%" $share $limit]
  figure cells $cells
  figure rvt_cells [dict get $counts R]
  figure lvt_cells [dict get $counts L]
  figure slvt_cells [dict get $counts SL]
  figure slvt_share_pct [format %.2f $share]
  figure limit_pct $limit
  if {$share > $limit} {
    fail [format "SLVT share %.2f%% is over %.1f%%" $share $limit]
  }
}
