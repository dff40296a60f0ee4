# Global placement and scan stitching

source flow/session.tcl
read_physical_views
read_checkpoint 4_pdn
read_constraints func

# Wire estimates: the platform's layer values, with clock nets on M5
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place for timing
global_placement -timing_driven -density $place_density

set block [ord::get_db_block]

# Source port of a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Port net, created if the RTL left the port open
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops [clock_source [$inst findITerm CLK]] [list $x $y $inst]
}

# Flops in columns across the band toward east or west, up and down in turn, the last column running down
proc sweep {members east} {
  global column_width
  set columns [lsort -integer -unique [lmap member $members {expr {[lindex $member 0] / $column_width}}]]
  if {!$east} {
    set columns [lreverse $columns]
  }
  set ordered {}
  foreach member $members {
    lassign $member x y inst
    set column [lsearch -exact -integer $columns [expr {$x / $column_width}]]
    set down [expr {([llength $columns] - 1 - $column) % 2 == 0}]
    lappend ordered [list $column [expr {$down ? -$y : $y}] $inst]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
}

# Centre of a port's pin in x
proc pin_x {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Stitch each clock's flops into chains of equal length, one horizontal band each. A chain whose scan
# ports lie apart sweeps its band toward the scan output. One whose ports lie on the same side sweeps
# the lower half of its band away from them and the upper half back.
set column_width [expr {4 * [$block getDefUnits]}]
set core_width [[$block getCoreArea] dx]
foreach {clock chains} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "scan: no scan flops on clock $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set count [llength $members]
  set chain_count [llength $chains]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set band [lrange $members $first $last]
    set in_x [pin_x [lindex $scan_in_ports $chain]]
    set out_x [pin_x [lindex $scan_out_ports $chain]]
    if {abs($out_x - $in_x) > $core_width / 4} {
      set ordered [sweep $band [expr {$out_x > $in_x}]]
    } elseif {[info exists scan_split_columns] && $scan_split_columns} {
      # A level whose flops lie in a long band takes the lower half of each column away and the upper half
      # back, so that the turn falls within the far column and no link crosses the band
      set away [expr {$in_x < [[$block getCoreArea] xCenter]}]
      set by_column [dict create]
      foreach member $band {
        dict lappend by_column [expr {[lindex $member 0] / $column_width}] $member
      }
      set outward {}
      set inward {}
      dict for {column column_members} $by_column {
        set column_members [lsort -integer -index 1 $column_members]
        set half [expr {([llength $column_members] + 1) / 2}]
        lappend outward {*}[lrange $column_members 0 [expr {$half - 1}]]
        lappend inward {*}[lrange $column_members $half end]
      }
      set ordered [concat [sweep $outward $away] [sweep $inward [expr {!$away}]]]
    } else {
      set half [expr {[llength $band] / 2}]
      set away [expr {$in_x < [[$block getCoreArea] xCenter]}]
      set ordered [concat [sweep [lrange $band 0 [expr {$half - 1}]] $away] [sweep [lrange $band $half end] [expr {!$away}]]]
    }

    # A synchronizer's first stage must not end a chain
    set tail [expr {[llength $ordered] - 1}]
    while {$tail > 0 && [string match $scan_no_chain_end [[lindex $ordered $tail 2] getName]]} {
      incr tail -1
    }
    set ordered [concat [lreplace $ordered $tail $tail] [list [lindex $ordered $tail]]]

    set previous [port_net [lindex $scan_in_ports $chain]]
    foreach member $ordered {
      set inst [lindex $member 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Remove the RTL's constant on the scan output, with the buffers and tie that only carry it
    set out_port [$block findBTerm [lindex $scan_out_ports $chain]]
    set net [$out_port getNet]
    $out_port disconnect
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        error "scan: [$out_port getName] is not driven by a constant"
      }
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        break
      }
      set input [$driver findITerm A]
      set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input_net
    }
    $out_port connect $previous
    puts "scan: chain $chain on $clock has [llength $ordered] flops"
  }
}

write_db $out_dir/5_global_place.odb
