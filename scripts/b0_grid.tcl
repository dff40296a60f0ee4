# Supply grid of B0 against A0

set check b0_grid
source scripts/check_common.tcl
set a0_dir [env_or A0_BUILD_DIR build]

proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [require_file $path]
  return [[$db getChip] getBlock]
}

# Every shape of the special wires of each supply net: layer or via, and box
proc grid_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set list {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set kind [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        } else {
          set kind [[$box getTechLayer] getName]
        }
        lappend list [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$net getName] [lsort $list]
  }
  return $shapes
}

run_check {
  set a0 [grid_shapes [read_block $a0_dir/$level/$stage.odb]]
  set b0 [grid_shapes [read_block $build_dir/$level/$stage.odb]]
  note "A0 from $a0_dir/$level/$stage.odb, B0 from $build_dir/$level/$stage.odb"
  if {![dict size $a0]} {
    error "the A0 database has no supply net"
  }

  # Each supply net keeps exactly its A0 shapes
  foreach name [lsort -unique [concat [dict keys $a0] [dict keys $b0]]] {
    if {![dict exists $b0 $name]} {
      fail "supply net $name is missing in B0"
      continue
    }
    if {![dict exists $a0 $name]} {
      fail "supply net $name is new in B0"
      continue
    }
    set old [dict get $a0 $name]
    set new [dict get $b0 $name]
    set lost 0
    set extra 0
    foreach shape $old {
      set found [lsearch -sorted -exact $new $shape]
      if {$found < 0} {
        incr lost
        if {$lost == 1} {
          note "  $name: A0 shape missing in B0: $shape"
        }
      }
    }
    foreach shape $new {
      if {[lsearch -sorted -exact $old $shape] < 0} {
        incr extra
        if {$extra == 1} {
          note "  $name: B0 shape not in A0: $shape"
        }
      }
    }
    note "$name: [llength $old] shapes in A0, [llength $new] in B0, $lost missing, $extra new"
    figure ${name}_shapes [llength $new]
    figure ${name}_changed [expr {$lost + $extra}]
    if {$lost || $extra} {
      fail "supply net $name differs from A0: $lost shapes missing and $extra new"
    }
  }
}
