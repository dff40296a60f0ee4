# Die ratio of a level

set check ratio
source scripts/check_common.tcl

# The specification's strip, judged at the top only, since the partitions are not strips
set limits {pso_top {4.45 4.55}}

run_check {
  set database [require_file $build_dir/$level/$stage.odb]
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {[$die dx] <= 0 || [$die dy] <= 0} {
    error "$database has no die area"
  }
  set dbu [$block getDefUnits]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set ratio [expr {$width / $height}]

  note [format "die %.3f x %.3f um, %.1f um2, from %s" $width $height [expr {$width * $height}] $database]
  figure die_width_um [format %.3f $width]
  figure die_height_um [format %.3f $height]
  figure die_area_um2 [format %.1f [expr {$width * $height}]]
  figure ratio [format %.3f $ratio]

  # Judge against the level's range
  if {[dict exists $limits $level]} {
    lassign [dict get $limits $level] low high
    note [format "ratio %.3f:1, range %.2f:1 to %.2f:1" $ratio $low $high]
    figure ratio_low $low
    figure ratio_high $high
    if {$ratio < $low || $ratio > $high} {
      fail [format "ratio %.3f:1 is outside %.2f:1 to %.2f:1" $ratio $low $high]
    }
  } else {
    note [format "ratio %.3f:1, reported only at this level" $ratio]
  }
}
