# B0 level with one supply strap removed

set level $::env(LEVEL)
set out_dir $::env(BAD_DIR)/$level
read_db $::env(BUILD_DIR)/$level/final.odb
set block [ord::get_db_block]

# Remove the first strap or rail of the ground net
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND"} {
    break
  }
}
foreach box [[lindex [$net getSWires] 0] getWires] {
  if {![$box isVia]} {
    break
  }
}
puts "damage: [$net getName] loses [[$box getTechLayer] getName] ([$box xMin] [$box yMin] [$box xMax] [$box yMax])"
odb::dbSBox_destroy $box

file mkdir $out_dir
write_db $out_dir/final.odb
