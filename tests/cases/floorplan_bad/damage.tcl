# Damaged copy of a placed floorplan

set level $::env(LEVEL)
read_db build/$level/6_place.odb
set block [ord::get_db_block]

# Mirror the first macro in place, so that its pins face away from its partner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts "damage: [$inst getName] turned to [$inst getOrient]"
    break
  }
}

# Move one north pin to the south edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} {
    set layer [$box getTechLayer]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x1 [$die yMin] $x2 [expr {[$die yMin] + $height}]
    puts "damage: [$bterm getName] moved to the south edge"
    break
  }
}

# Cut a scan chain at the first scan flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "damage: scan chain cut at [$inst getName]"
    break
  }
}

# Move one register of a west region unit into the south channel, 20 um east of the region, at the top only
set region [$block findRegion top_logic]
if {$region ne "NULL"} {
  source flow/$level.cfg.tcl
  set units [expr {[info exists west_region_units] ? $west_region_units : {}}]
  set moved ""
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach unit $units {
      if {[string match $unit.* [$inst getName]]} {
        set moved $inst
        break
      }
    }
    if {$moved ne ""} {
      break
    }
  }
  if {$moved eq ""} {
    puts "damage: no register of a west region unit to move"
  } else {
    set area [lindex [$region getBoundaries] 0]
    $moved setLocation [expr {[$area xMax] + 20 * [$block getDefUnits]}] [[$block getCoreArea] yMin]
    puts "damage: [$moved getName] moved out of the west region"
  }
}

write_db build/$level/floorplan_bad.odb
