# Level just over or just under its utilization band

set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
set side $::env(SIDE)
set out_dir $::env(BAD_DIR)/$level
read_db $::env(BUILD_DIR)/$level/$stage.odb
set block [ord::get_db_block]
source flow/$level.cfg.tcl

# Area in use and the core, in square database units
proc area_of {master} {
  return [expr {[$master getWidth] * double([$master getHeight])}]
}
set used 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [area_of $master]}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]

# Add copies of a cell until half a point over the band, or remove cells until half a point under it
switch $side {
  over {
    set goal [expr {($target_utilization + 1.5) / 100.0}]
    set master [[lindex $cells 0] getMaster]
    set count 0
    while {$used / $core_area <= $goal} {
      set inst [odb::dbInst_create $block $master extra_cell_$count]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
      set used [expr {$used + [area_of $master]}]
      incr count
    }
    puts [format "damage: %d copies of %s added" $count [$master getName]]
  }
  under {
    set goal [expr {($target_utilization - 1.5) / 100.0}]
    set count 0
    foreach inst $cells {
      if {$used / $core_area < $goal} {
        break
      }
      set used [expr {$used - [area_of [$inst getMaster]]}]
      odb::dbInst_destroy $inst
      incr count
    }
    puts "damage: $count cells removed"
  }
  default {
    error "damage: SIDE must be over or under"
  }
}
puts [format "damage: %.2f%% of the core in use, against a target of %.1f%%" [expr {100 * $used / $core_area}] $target_utilization]

file mkdir $out_dir
write_db $out_dir/$stage.odb
