# Floorplan

set session_corners {SS}
source flow/session.tcl
read_physical_views
read_checkpoint 2_scan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Outline from whole sites and rows
# The die has spare rows at the bottom and top and spare sites at the sides, so that the rails and their vias stay inside it.
proc initialize_outline {sites rows} {
  global kit_site kit_dir bottom_margin_rows top_margin_rows side_margin_sites
  global core_left core_right core_width core_bottom core_top core_height die_width die_height
  set core_left [expr {$side_margin_sites * 0.054}]
  set core_width [expr {$sites * 0.054}]
  set core_right [expr {$core_left + $core_width}]
  set die_width [expr {$core_right + $core_left}]
  set core_bottom [expr {$bottom_margin_rows * 0.27}]
  set core_height [expr {$rows * 0.27}]
  set core_top [expr {$core_bottom + $core_height}]
  set die_height [expr {$core_top + $top_margin_rows * 0.27}]
  initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
  source $kit_dir/openRoad/make_tracks.tcl
  puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Instances of a master, in name order
proc instances_of {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Fix a macro with its lower left corner at x y
# With snap, it moves toward the core's inside by less than a track, so that its first signal pin lies on a track of that layer.
proc fix_macro {name x y orientation {snap ""}} {
  global block tech core_top
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [um $x] - [$box xMin]}] [expr {2 * [um $y] - [$box yMin]}]
  if {$snap ne ""} {
    set pin_y ""
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set pin_y [[$mterm getBBox] yCenter]
        break
      }
    }
    set grid [$block findTrackGrid [$tech findLayer $snap]]
    lassign [$grid getGridPatternY 0] origin lines step
    set offset [expr {([um $y] + $pin_y - $origin) % $step}]
    set shift 0
    if {$offset && [um $y] + [[$inst getMaster] getHeight] + $step - $offset <= [um $core_top]} {
      set shift [expr {$step - $offset}]
    } elseif {$offset} {
      set shift [expr {-$offset}]
    }
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation $origin_x [expr {$origin_y + $shift}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-3s at %.3f %.3f" $name $orientation [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Place one pin on an edge of the die at a position along it
proc place_edge_pin {pin edge position layer} {
  global tech die_width die_height
  set width [expr {[[$tech findLayer $layer] getWidth] / 1000.0}]
  set depth 0.144
  switch $edge {
    north { set location [list $position [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
    south { set location [list $position [expr {$depth / 2}]]; set size [list $width $depth] }
    east  { set location [list [expr {$die_width - $depth / 2}] $position]; set size [list $depth $width] }
    west  { set location [list [expr {$depth / 2}] $position]; set size [list $depth $width] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# Place pins on one edge, spread evenly from start to end on the layer's tracks
proc spread_pins {pins edge start end layer} {
  global block tech
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin lines step
  } else {
    lassign [$grid getGridPatternY 0] origin lines step
  }
  set first [expr {int(ceil(([um $start] - $origin) / double($step)))}]
  set last [expr {int(floor(([um $end] - $origin) / double($step)))}]
  set slots [expr {$last - $first + 1}]
  if {$slots < $count} {
    error "spread_pins: $count pins do not fit $slots tracks of $layer on the $edge edge from $start to $end"
  }
  set pitch [expr {$slots / double($count)}]
  set index 0
  foreach pin $pins {
    set track [expr {$first + int(floor(($index + 0.5) * $pitch))}]
    place_edge_pin $pin $edge [expr {($origin + $track * $step) / 1000.0}] $layer
    incr index
  }
}

# Ports by name, with each bus in bit order
proc ports {args} {
  global block
  set found {}
  foreach name $args {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend found $name
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {[string first "$name\[" $port] == 0} {
        lappend bits [list [string trim [string range $port [string length $name] end] {[]}] $port]
      }
    }
    if {![llength $bits]} {
      error "ports: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# Macros, pins and regions of this level
source flow/floorplan_$level.tcl

# Check that every pin is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] pins not placed: [lrange $unplaced 0 9]"
}

# Cut rows around the macros, drop row segments that reach under hard blockages, and insert taps.
# Slivers of row left between two halos, as between the top's partitions, would get overlapping end taps.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < [um $min_row_width]} {
    odb::dbRow_destroy $row
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbRow_destroy $row
    }
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $out_dir/3_floorplan.odb
