# B0 level with one in 25 instances moved by one site

set level $::env(LEVEL)
set out_dir $::env(BAD_DIR)/$level
read_db $::env(BUILD_DIR)/$level/final.odb
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

# Move every 25th placed standard cell one site east, about 4% of the instances
set moved 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$inst isFixed]} {
    continue
  }
  incr index
  if {$index % 25} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  incr moved
}
puts "damage: $moved instances moved by one site"

file mkdir $out_dir
write_db $out_dir/final.odb
