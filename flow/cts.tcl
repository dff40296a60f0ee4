# Clock tree and timing repair

source flow/session.tcl
read_physical_views
read_checkpoint 6_place
read_constraints func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Take the SRAMs' clock pins off the net, because the tree builder would give them a macro tree of their own,
# clocked well ahead of the registers that read them
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Take the hardened blocks' clock pins off the net too. Balanced to the blocks' timing views, the builder put the
# top's registers 413 ps behind the blocks' pins instead of the blocks' 220 ps, so each block gets a trunk of its own.
set block_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend block_clocks $iterm
  }
}

# Build the tree with low-Vt buffers. The builder would size for Liberty's transition limit, far above the clock path's.
configure_cts_characterization -max_slew $cts_max_slew
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  {*}$cts_options

# Drive the wire from the clock pin to the root of the tree by a buffer at the pin, since the port's
# own driver is weak and the root stands in the middle of its registers
set clock_net [[$block findBTerm $clock_port] getNet]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clock_port_buffer]
set root_net [odb::dbNet_create $block clock_port_net]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm Y] connect $root_net
set core [$block getCoreArea]
set root_x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [[$root_buffer getMaster] getWidth])}]
set root_y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [[$root_buffer getMaster] getHeight])}]
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED

# Hang each SRAM on the nearest leaf of the register tree that its own registers' clock reaches
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # Dummy loads that the tree builder adds drive nothing
    if {$net eq "NULL"} {
      continue
    }
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[regexp {^(BUF|INV|CKINV)} $name]} {
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^ICG} $name]} {
          lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
        } else {
          set is_leaf 1
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_centre $iterm]
    }
  }
  return ""
}

# Each SRAM gets a leaf buffer of its own beside the nearest leaf buffer and fed from the same net,
# so that it is clocked with the registers without loading their leaf net
set sram_index 0
foreach {iterm old_net} $sram_clocks {
  lassign [pin_centre $iterm] x y
  set best ""
  set best_distance 1e18
  foreach net [leaf_nets $old_net] {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [net_driver_location $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $old_net
    puts "cts: [[$iterm getInst] getName] left on [$old_net getName], which has no leaf buffer"
    continue
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  lassign [$best getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr sram_index
  puts [format "cts: [[$iterm getInst] getName] clocked by [$buffer getName] beside [$best getName], %.1f um away" [expr {$best_distance / 1000.0}]]
}
global_connect

# Split clock wires that are longer than a buffer can drive within the transition target. A level may leave
# this out, since it adds buffers on some branches only.
if {$cts_max_wire > 0} {
  repair_clock_nets -max_wire_length $cts_max_wire
}

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Feed each hardened block from the clock pin's buffer through a trunk of buffers, then delay the registers' tree
# or a trunk until each block's pin arrival plus its own insertion delay equals the registers' mean latency at SS
proc mean_register_latency {} {
  global hard_blocks
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies $hard_blocks] clk] {
    set total [expr {$total + [dict get $corners SS]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc block_latency {iterm} {
  global block_insertion_ps
  sta::worst_slack_cmd max
  set inst [$iterm getInst]
  set vertex [lindex [[get_pins -of_objects [get_cells [$inst getName]] -filter "name==clk"] vertices] 0]
  set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]
  return [expr {$arrival + 1e-12 * [dict get $block_insertion_ps [[$inst getMaster] getName]]}]
}

# Put one more buffer between an input pin and the net that feeds it
proc add_delay {iterm master name} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set feed [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [pin_centre $iterm] x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}] [expr {min(max($y - 1000, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
}

if {[llength $hard_blocks]} {
  set register_root [lindex [$root_net getITerms] 0]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      set register_root $iterm
    }
  }
  set trunk_master [[ord::get_db] findMaster $cts_trunk_buffer]
  set delay_master [[ord::get_db] findMaster $cts_delay_buffer]
  lassign [$root_buffer getLocation] root_x root_y

  # Trunk buffers on the straight line from the clock pin's buffer to each block's pin, one every trunk step
  foreach iterm $block_clocks {
    lassign [pin_centre $iterm] pin_x pin_y
    set name [[$iterm getInst] getName]
    set stages [expr {max(1, int(ceil((abs($pin_x - $root_x) + abs($pin_y - $root_y)) / (1000.0 * $cts_trunk_step))))}]
    set feed $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $trunk_master clock_trunk_${name}_$stage]
      set net [odb::dbNet_create $block clock_trunk_${name}_$stage]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set x [expr {int($root_x + ($pin_x - $root_x) * $stage / double($stages + 1))}]
      set y [expr {int($root_y + ($pin_y - $root_y) * $stage / double($stages + 1))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $net
    }
    $iterm connect $feed
    puts "cts: $name fed through $stages trunk buffers"
  }
  global_connect
  estimate_parasitics -placement

  # Delay the registers' tree until no block is later than the registers, then each block that is earlier
  set count 0
  while {$count < 40} {
    set latency [mean_register_latency]
    set latest 0.0
    foreach iterm $block_clocks {
      set latest [expr {max($latest, [block_latency $iterm])}]
    }
    puts [format "cts: registers' mean latency %.1f ps, latest block's registers %.1f ps" [expr {1e12 * $latency}] [expr {1e12 * $latest}]]
    if {$latency >= $latest - 5e-12} {
      break
    }
    add_delay $register_root $delay_master clock_delay_registers_$count
    global_connect
    estimate_parasitics -placement
    incr count
  }
  # The first delay buffer on each trunk gives the step, and the rest of the gap is filled at once
  set latency [mean_register_latency]
  foreach iterm $block_clocks {
    set name [[$iterm getInst] getName]
    set stage 0
    set step 0.0
    while {$stage < 60} {
      set arrival [block_latency $iterm]
      puts [format "cts: $name registers %.1f ps against the top's %.1f ps" [expr {1e12 * $arrival}] [expr {1e12 * $latency}]]
      if {$arrival >= $latency - 8e-12} {
        break
      }
      set count 1
      if {$step > 0} {
        set count [expr {max(1, int(($latency - $arrival) / $step))}]
      }
      for {set index 0} {$index < $count} {incr index} {
        add_delay $iterm $delay_master clock_delay_${name}_$stage
        incr stage
      }
      global_connect
      estimate_parasitics -placement
      if {$step == 0} {
        set step [expr {[block_latency $iterm] - $arrival}]
      }
    }
  }
}

# Upsize the driver of every clock net that misses the tree's transition target at SS. The builder's
# own estimate reads lower than the placed wires give, most on gated nets and SRAM leaves.
set clock_sizes {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
set slow_scene [sta::find_scene SS]
for {set round 1} {$round <= 4} {incr round} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [string trim [$vertex slew_scenes_string $edge [list $slow_scene] max 0 3]])}]
      }
    }
    if {$slew > $cts_max_slew} {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  set resized 0
  foreach cell [dict values $drivers] {
    set index [lsearch -exact $clock_sizes [get_property $cell ref_name]]
    set next [lindex $clock_sizes [expr {$index + 1}]]
    if {$index < 0 || ![string match [string range [lindex $clock_sizes $index] 0 2]* $next]} {
      continue
    }
    replace_cell $cell $next
    incr resized
  }
  puts "cts: sizing round $round, [dict size $drivers] clock drivers miss [expr {$cts_max_slew}] ps at SS, $resized upsized"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}
report_clock_skew > $out_dir/reports/cts_skew.rpt

# Repair setup and then hold with margin, since flat timing reads a partition's hold a few ps worse than the partition alone
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
join_regions
detailed_placement -max_displacement $max_displacement
global_connect
check_placement -verbose

write_db $out_dir/7_cts.odb

# Timing at SS and FF with estimated signal wires and the built tree
estimate_parasitics -placement
set report $out_dir/reports/cts.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_clock_skew >> $report
puts [format "cts: setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
