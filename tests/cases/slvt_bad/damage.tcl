# Level with a third of its cells swapped to SLVT

set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
set out_dir $::env(BAD_DIR)/$level
read_db $::env(BUILD_DIR)/$level/$stage.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Swap every third cell that has an SLVT master of the same function and size
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![regexp {^(.*)_(R|L)$} [$master getName] -> stem]} {
    continue
  }
  incr index
  if {$index % 3} {
    continue
  }
  set slvt [$db findMaster ${stem}_SL]
  if {$slvt ne "NULL"} {
    $inst swapMaster $slvt
    incr swapped
  }
}
puts "damage: $swapped cells swapped to SLVT"

file mkdir $out_dir
write_db $out_dir/$stage.odb
