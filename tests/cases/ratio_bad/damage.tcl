# Top whose die is stretched to 4.7:1

set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
set out_dir $::env(BAD_DIR)/$level
read_db $::env(BUILD_DIR)/$level/$stage.odb
set block [ord::get_db_block]

# Move the east edge of the die, keeping its height
set die [$block getDieArea]
set width [expr {round(4.7 * [$die dy])}]
set box [odb::Rect]
$box init [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]
$block setDieArea $box
puts [format "damage: die %.3f x %.3f um" [expr {$width / double([$block getDefUnits])}] [expr {[$die dy] / double([$block getDefUnits])}]]

file mkdir $out_dir
write_db $out_dir/$stage.odb
