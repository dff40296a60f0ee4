# Level with extra macros over its utilization limit

set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
set out_dir $::env(BAD_DIR)/$level
read_db $::env(BUILD_DIR)/$level/$stage.odb
set block [ord::get_db_block]

# Area in use and the core
set used 0.0
set macro ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  if {[$master isBlock]} {
    set macro $master
  }
}
if {$macro eq ""} {
  error "damage: $level has no macro to copy"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]

# Add copies of a macro at the core origin until 60% of the core is used
set count 0
while {$used / $core_area <= 0.60} {
  set inst [odb::dbInst_create $block $macro extra_macro_$count]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set used [expr {$used + [$macro getWidth] * double([$macro getHeight])}]
  incr count
}
puts [format "damage: %d copies of %s added, %.1f%% of the core in use" $count [$macro getName] [expr {100 * $used / $core_area}]]

file mkdir $out_dir
write_db $out_dir/$stage.odb
