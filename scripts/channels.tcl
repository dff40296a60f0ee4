# Channel widths at the top

set check channels
source scripts/check_common.tcl

# The specification's limit
set limit 12.0

proc um {value} {
  return [expr {$value / 1000.0}]
}

# Width of the gap from one side of a box to the nearest obstacle across it, or to the core edge
proc gap {box side obstacles core} {
  lassign $box x1 y1 x2 y2
  switch $side {
    west  { set width [expr {$x1 - [lindex $core 0]}] }
    south { set width [expr {$y1 - [lindex $core 1]}] }
    east  { set width [expr {[lindex $core 2] - $x2}] }
    north { set width [expr {[lindex $core 3] - $y2}] }
  }
  set neighbour "the core edge"
  foreach {name other} $obstacles {
    lassign $other ox1 oy1 ox2 oy2
    if {$side in {west east}} {
      if {$oy1 >= $y2 || $oy2 <= $y1} {
        continue
      }
      set distance [expr {$side eq "west" ? $x1 - $ox2 : $ox1 - $x2}]
      set behind [expr {$side eq "west" ? $ox1 >= $x2 : $ox2 <= $x1}]
    } else {
      if {$ox1 >= $x2 || $ox2 <= $x1} {
        continue
      }
      set distance [expr {$side eq "south" ? $y1 - $oy2 : $oy1 - $y2}]
      set behind [expr {$side eq "south" ? $oy1 >= $y2 : $oy2 <= $y1}]
    }
    if {!$behind && $distance < $width} {
      set width $distance
      set neighbour $name
    }
  }
  return [list $width $neighbour]
}

run_check {
  set database [require_file $build_dir/$level/$stage.odb]
  read_db $database
  set block [ord::get_db_block]
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

  # Partitions, and the placement regions of the top's own logic, which are no channels
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set partitions [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      dict set regions "region [$region getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $partitions] == 0} {
    error "$database has no partitions"
  }
  if {[dict size $regions] == 0} {
    fail "$database has no placement region for the top's own logic, so the west region would count as a channel"
  }
  note "[dict size $partitions] partitions, [dict size $regions] regions: [join [dict keys $regions] {, }]"
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    note [format "%s from %.3f to %.3f um, a placement region" $name [um $x1] [um $x2]]
  }

  # Measure every side of every partition
  set widest 0.0
  set obstacles [dict merge $partitions $regions]
  foreach name [lsort -dictionary [dict keys $partitions]] {
    set box [dict get $partitions $name]
    set others [dict remove $obstacles $name]
    foreach side {west south east north} {
      lassign [gap $box $side $others $core] width neighbour
      set width [um $width]
      set widest [expr {max($widest, $width)}]
      figure ${name}_${side}_um [format %.3f $width]
      note [format "%-9s %-5s %8.3f um to %s" $name $side $width $neighbour]
      if {$width > $limit + 1e-6} {
        fail [format "%s %s channel %.3f um is over %.1f um" $name $side $width $limit]
      } elseif {$width < 0} {
        fail [format "%s overlaps %s by %.3f um on its %s side" $name $neighbour [expr {-$width}] $side]
      }
    }
  }
  figure widest_um [format %.3f $widest]
  note [format "widest channel %.3f um against the specification's %.1f um" $widest $limit]
}
