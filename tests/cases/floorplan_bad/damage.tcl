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

write_db build/$level/floorplan_bad.odb
