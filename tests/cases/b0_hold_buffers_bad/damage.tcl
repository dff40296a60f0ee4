# B0 level with hold buffers over a tenth of its cell area

set level $::env(LEVEL)
set out_dir $::env(BAD_DIR)/$level
read_db $::env(BUILD_DIR)/$level/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Add unconnected buffers named as hold repair names them, until they come to 15% of the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.15 * $cell_area / $area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
puts [format "damage: %d buffers of %.2f um2 added to %.1f um2 of cells" $count $area $cell_area]

file mkdir $out_dir
write_db $out_dir/final.odb
