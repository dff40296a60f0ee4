# Clock tree and timing repair

source flow/session.tcl
read_physical_views
# A level that splits its registers' tree starts from the database with the eastern tree built (cts_split.tcl)
read_checkpoint [expr {[info exists cts_split_x] ? "6_place_split" : "6_place"}]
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
# A level whose registers' tree is fed through a trunk of its own (cts_register_trunk) keeps the builder from
# buffering the long wire to the tree: at the top its chain of small buffers read 90 ps slower after global
# routing than placed, against 25 ps on the partitions' trunks (run 5)
if {![info exists cts_register_trunk]} {
  set cts_register_trunk 0
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[expr {$cts_register_trunk ? "" : "-repair_clock_nets"}] {*}$cts_options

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

# The eastern registers' tree hangs on a buffer of its own at the clock pin
set split_buffer ""
if {[info exists cts_split_x]} {
  set split_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clock_split_buffer]
  [$split_buffer findITerm A] connect $root_net
  [$split_buffer findITerm Y] connect [$block findNet clock_split]
  $split_buffer setLocation $root_x $root_y
  $split_buffer setPlacementStatus PLACED
  global_connect
}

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

# Mean latency at SS of the registers on the main tree and of those east of the line, on the eastern tree
proc group_latencies {} {
  global cts_split_x block
  sta::worst_slack_cmd max
  set line [expr {round($cts_split_x * [$block getDefUnits])}]
  set sums {0.0 0.0}
  set counts {0 0}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk SS]} {
      continue
    }
    set group [expr {[[[$inst findITerm CLK] getBBox] xMin] > $line}]
    lset sums $group [expr {[lindex $sums $group] + [dict get $arrivals clk SS]}]
    lset counts $group [expr {[lindex $counts $group] + 1}]
  }
  return [list [expr {[lindex $sums 0] / max(1, [lindex $counts 0])}] [expr {[lindex $sums 1] / max(1, [lindex $counts 1])}]]
}

proc block_latency {iterm} {
  global block_insertion_ps
  sta::worst_slack_cmd max
  set inst [$iterm getInst]
  set vertex [lindex [[get_pins -of_objects [get_cells [$inst getName]] -filter "name==clk"] vertices] 0]
  set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]
  return [expr {$arrival + 1e-12 * [dict get $block_insertion_ps [[$inst getMaster] getName]]}]
}

# Put one more buffer between input pins on one net and that net, beside the first of them
proc add_delay_group {iterms master name} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set feed [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  lassign [pin_centre [lindex $iterms 0]] x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}] [expr {min(max($y - 1000, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
}

# Put one more buffer between an input pin and the net that feeds it
proc add_delay {iterm master name} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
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
    if {[$iterm isInputSignal] && [$iterm getInst] ne $split_buffer} {
      set register_root $iterm
    }
  }
  set trunk_master [[ord::get_db] findMaster $cts_trunk_buffer]
  set delay_master [[ord::get_db] findMaster $cts_delay_buffer]
  lassign [$root_buffer getLocation] root_x root_y

  # The registers' tree gets a trunk along the channel and then up to the tree's first buffer
  if {$cts_register_trunk} {
    # The builder's buffers east of the line only carry its long wire to the tree: the trunk replaces them
    set line [expr {round($cts_split_x * [$block getDefUnits])}]
    set chain {}
    set top $register_root
    while {[lindex [[$top getInst] getLocation] 0] > $line && [regexp {^BUF} [[[$top getInst] getMaster] getName]]} {
      set net [[[$top getInst] findITerm Y] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      lappend chain [$top getInst]
      set top [lindex $loads 0]
    }
    foreach inst $chain {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    set register_root $top
    lassign [pin_centre $register_root] pin_x pin_y
    set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
    set stages [expr {max(1, int(ceil($length / (1000.0 * $cts_trunk_step))))}]
    set feed $root_net
    $register_root disconnect
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $trunk_master clock_trunk_registers_$stage]
      set net [odb::dbNet_create $block clock_trunk_registers_${stage}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set along [expr {$length * $stage / double($stages + 1)}]
      set run [expr {abs($pin_x - $root_x)}]
      if {$along <= $run} {
        set x [expr {int($root_x + ($pin_x > $root_x ? 1 : -1) * $along)}]
        set y $root_y
      } else {
        set x $pin_x
        set y [expr {int($root_y + ($pin_y > $root_y ? 1 : -1) * ($along - $run))}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $net
    }
    $register_root connect $feed
    puts "cts: registers' tree fed through $stages trunk buffers in place of [llength $chain] of the builder's"
  }

  # Trunk buffers on the straight line from the clock pin's buffer to each block's pin, one every trunk step
  foreach iterm $block_clocks {
    lassign [pin_centre $iterm] pin_x pin_y
    set name [[$iterm getInst] getName]
    set stages [expr {max(1, int(ceil((abs($pin_x - $root_x) + abs($pin_y - $root_y)) / (1000.0 * $cts_trunk_step))))}]
    set feed $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $trunk_master clock_trunk_${name}_$stage]
      set net [odb::dbNet_create $block clock_trunk_${name}_${stage}_net]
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

  # Delay each segment of the eastern tree's spine until its leaves meet the latest segment's at SS
  if {$split_buffer ne ""} {
    set segments [dict create]
    foreach inst [$block getInsts] {
      if {[string match clock_split_leaf_* [$inst getName]]} {
        dict lappend segments [[[$inst findITerm A] getNet] getName] [$inst findITerm A]
      }
    }
    proc segment_latencies {segments} {
      sta::worst_slack_cmd max
      set latencies [dict create]
      dict for {segment inputs} $segments {
        set total 0.0
        foreach iterm $inputs {
          set vertex [lindex [[get_pins [[$iterm getInst] getName]/A] vertices] 0]
          set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]}]
        }
        dict set latencies $segment [expr {$total / [llength $inputs]}]
      }
      return $latencies
    }
    # The latest segment as built is the target. One delay buffer on each earlier segment gives its step, the rest
    # of its gap is filled at once, and two more rounds add or leave one buffer each.
    set latencies [segment_latencies $segments]
    set target [tcl::mathfunc::max {*}[dict values $latencies]]
    set steps [dict create]
    for {set round 0} {$round < 4} {incr round} {
      set added 0
      dict for {segment inputs} $segments {
        set latency [dict get $latencies $segment]
        set count 0
        if {$round == 0} {
          set count [expr {$latency < $target - 12e-12}]
        } elseif {$latency < $target - 12e-12} {
          # a segment whose first buffer changed little takes the median step of the others
          set step [expr {[dict exists $steps $segment] ? [dict get $steps $segment] : $median_step}]
          set count [expr {max(1, round(($target - $latency) / $step))}]
        }
        for {set index 0} {$index < $count} {incr index} {
          add_delay_group $inputs $delay_master clock_split_delay_${round}_[incr added]
        }
      }
      global_connect
      estimate_parasitics -placement
      set previous $latencies
      set latencies [segment_latencies $segments]
      if {$round == 0} {
        dict for {segment latency} $latencies {
          set step [expr {$latency - [dict get $previous $segment]}]
          if {$step > 5e-12} {
            dict set steps $segment $step
          }
        }
        set sorted [lsort -real [dict values $steps]]
        set median_step [expr {[llength $sorted] ? [lindex $sorted [expr {[llength $sorted] / 2}]] : 24e-12}]
      }
      puts [format "cts: spine round $round, $added delay buffers, segments' leaves from %.1f to %.1f ps against %.1f ps" \
        [expr {1e12 * [tcl::mathfunc::min {*}[dict values $latencies]]}] [expr {1e12 * [tcl::mathfunc::max {*}[dict values $latencies]]}] \
        [expr {1e12 * $target}]]
      if {$round > 0 && $added == 0} {
        break
      }
    }
  }

  # Delay the earlier of the two register trees until their mean latencies at SS meet
  if {$split_buffer ne ""} {
    set split_input [$split_buffer findITerm A]
    set first_sign 0
    for {set count 0} {$count < 40} {incr count} {
      lassign [group_latencies] main split
      puts [format "cts: register trees' mean latency %.1f ps (west of the line) and %.1f ps (east)" [expr {1e12 * $main}] [expr {1e12 * $split}]]
      set sign [expr {$split < $main ? -1 : 1}]
      if {abs($split - $main) < 8e-12 || ($first_sign != 0 && $sign != $first_sign)} {
        break
      }
      set first_sign $sign
      if {$sign < 0} {
        add_delay $split_input $delay_master clock_delay_split_$count
      } else {
        add_delay $register_root $delay_master clock_delay_main_$count
      }
      global_connect
      estimate_parasitics -placement
    }
  }

  # Delay the registers' trees until no block is later than the registers, then each block that is earlier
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
    if {$split_buffer ne ""} {
      add_delay $split_input $delay_master clock_delay_split_registers_$count
    }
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
