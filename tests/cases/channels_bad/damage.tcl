# Top with a partition moved off its row

set stage $::env(CHECK_STAGE)
set out_dir $::env(BAD_DIR)/pso_top
read_db $::env(BUILD_DIR)/pso_top/$stage.odb
set block [ord::get_db_block]

# Move the first slice 10 um south, which widens the strip above it beyond 12 um
set inst [$block findInst u_slice0]
if {$inst eq "NULL"} {
  error "damage: pso_top has no u_slice0"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 10 * [$block getDefUnits]}]
$inst setPlacementStatus FIRM
puts "damage: u_slice0 moved 10 um south"

file mkdir $out_dir
write_db $out_dir/$stage.odb
