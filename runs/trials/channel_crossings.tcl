# Nets whose global-route guides cross a vertical line in the south channel, every 20 um along the die, by layer,
# and in the north strip: the counts of runs/closure.rst (The channel's mouth on the third release run's top).
# Usage: DB=build/pso_top/8_global_route.odb openroad -no_init -exit runs/trials/channel_crossings.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set xs {}
for {set x 20} {$x <= 780} {set x [expr {$x + 20}]} { lappend xs $x }
set count [dict create]
foreach net [$block getNets] {
  set st [$net getSigType]
  if {$st eq "POWER" || $st eq "GROUND"} continue
  set seen {}
  foreach g [$net getGuides] {
    set b [$g getBox]
    if {[$b yMax] > 12240} continue
    set l [[$g getLayer] getName]
    foreach x $xs {
      set xd [expr {$x*1000}]
      if {[$b xMin] < $xd && [$b xMax] > $xd} { dict set seen "$x $l" 1 }
    }
  }
  foreach k [dict keys $seen] { dict incr count $k }
}
foreach l {M2 M3 M4 M5 M6 M7} {
  puts -nonewline "$l:"
  foreach x $xs { set k "$x $l"; puts -nonewline [format " %d" [expr {[dict exists $count $k] ? [dict get $count $k] : 0}]] }
  puts ""
}
# north strip crossings
set ncount [dict create]
foreach net [$block getNets] {
  set st [$net getSigType]
  if {$st eq "POWER" || $st eq "GROUND"} continue
  set seen {}
  foreach g [$net getGuides] {
    set b [$g getBox]
    if {[$b yMin] < 172000} continue
    foreach x $xs { set xd [expr {$x*1000}]; if {[$b xMin] < $xd && [$b xMax] > $xd} { dict set seen $x 1 } }
  }
  foreach k [dict keys $seen] { dict incr ncount $k }
}
puts -nonewline "north:"
foreach x $xs { puts -nonewline [format " %d" [expr {[dict exists $ncount $x] ? [dict get $ncount $x] : 0}]] }
puts ""
