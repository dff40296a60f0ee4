# ECO on the routed database: repair slew, load, setup and hold on extracted wires, then route only what changed

# The ECO runs once in each mode, func first. Only func repairs slew, load and setup and balances the blocks'
# clocks; shift repairs hold, since the scan ports' paths are false in func (run 5: -39.0 ps from scan_in[8]).
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
source flow/session.tcl
read_physical_views
read_checkpoint [expr {$eco_mode eq "func" ? "9_route" : "9_eco_placed"}]
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Margins of the ECO: the hold margin covers the difference between this extraction and sign-off's
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 5
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 3
}

# Time on the routed wires as extracted with the platform's rules (one set for every corner) by extract.tcl
foreach corner $session_corners {
  read_spef -corner $corner $out_dir/eco_input.spef
}

# The constraints come after the wires, as in sign-off's sessions: the port budgets count from the register
# nearest the mean clock arrival, and chosen before the wires were read that register was 18.8 ps late at FF in
# the top's run 6 (its ECO read +3.9 ps of hold on axi_bvalid into stress, sign-off -14.9 ps)
read_constraints $eco_mode
proc eco_figures {} {
  return [format "setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps; %d slew, %d load violations" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
puts "eco: $eco_mode before: [eco_figures]"

# What each cell and net is before the repair, to find what it moved, resized or reconnected
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}

# Repair without pin swaps, clones or buffer removal, so that every change is a new or resized cell
global_route -start_incremental

# Pull each register on a port path that is clocked more than eco_port_skew after the registers' mean at SS one
# level up its tree, from a leaf buffer's output to its input, since sign-off holds port registers within 5% of
# the period of the mean (run 6: ten of the slice's input registers at the north edge at +50.9 ps). The port
# registers are found as sign-off finds them, by the timed paths from every input that is no clock source, the
# reset too, and to every output (run 6: three SRAM write-enable registers, which rst_n reaches, at +59.9 ps).
# It runs ahead of the clock sizing, which then sees the pulled registers' load on the upper nets.
if {![info exists eco_port_skew]} {
  set eco_port_skew 38
}
if {$eco_mode eq "func"} {
  set arrivals [dict create]
  set total 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
    dict set arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [dict get $corners SS]
    set total [expr {$total + [dict get $corners SS]}]
  }
  set mean [expr {$total / max(1, [dict size $arrivals])}]

  # capture registers of the inputs' paths, and launch registers of the outputs' paths
  set port_registers [dict create]
  set inputs {}
  set top_pins [[sta::top_instance] pin_iterator]
  while {[$top_pins has_next]} {
    set pin [$top_pins next]
    if {[sta::pin_direction $pin] in {input bidirect} && ![sta::is_clock_src $pin]} {
      lappend inputs $pin
    }
  }
  $top_pins finish
  foreach end [sta::find_timing_paths -path_delay max -from $inputs -group_path_count 10000000] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      set pin [[$end target_clk_path] pin]
      dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  set outputs {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      if {![$pin is_top_level_port]} {
        dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
      }
    }
  }
  set pulled 0
  set late 0
  foreach name [dict keys $port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {![dict exists $arrivals $name] || [dict get $arrivals $name] <= $mean + 1e-12 * $eco_port_skew} {
      continue
    }
    incr late
    set iterm [$inst findITerm CLK]
    set leaf [$iterm getNet]
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        $iterm disconnect
        $iterm connect [[[$driver getInst] findITerm A] getNet]
        incr pulled
        break
      }
    }
  }
  puts [format "eco: registers' mean latency %.1f ps at SS, %d port registers, %d later than %s ps after it, %d pulled up one level" \
    [expr {1e12 * $mean}] [dict size $port_registers] $late $eco_port_skew $pulled]
}

# Upsize the driver of every clock net whose pins miss the slew target at SS on extracted wires, in its own Vt.
# The tree stage sizes on placed estimates, and run 5 left a 134 um wire from an SLVT BUFx6f that the clock
# tree builder had put on the top's tree at 97.9 ps.
if {![info exists eco_clock_slew]} {
  set eco_clock_slew 70
}
set clock_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
# A buffer at the top of its ladder that still misses drives too much wire: it is split in two, each half of its
# loads (cut across their wider spread) on its own copy at the loads' centre, and the driver ahead of it, which
# now drives two inputs, is upsized one step. Run 6 left the slice's gated predict clock at 84.4 to 86.7 ps at
# the inputs of the sixteen BUFx12f that one BUFx24 drives over 32 by 35 um.
set split_drivers [dict create]
set eco_moved_cells [dict create]
proc split_clock_driver {inst} {
  global clock_ladders eco_moved_cells
  set block [ord::get_db_block]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$out_net getBTerms]]} {
    return 0
  }
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $sinks] < 4} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set groups [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set copy_net [odb::dbNet_create $block [$out_net getName]_split]
  $copy_net setSigType CLOCK
  if {[$out_net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$out_net getNonDefaultRule]
  }
  [$copy findITerm A] connect $in_net
  [$copy findITerm Y] connect $copy_net
  foreach sink [lindex $groups 1] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach cell [list $inst $copy] group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group] - $width / 2}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group] - $height / 2}]
    $cell setLocation $x $y
    $cell setOrient R0
    $cell setPlacementStatus PLACED
  }
  dict set eco_moved_cells [$inst getName] 1
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> size vt]} {
        foreach ladder $clock_ladders {
          set index [lsearch -exact $ladder $size]
          if {$index >= 0 && $index + 1 < [llength $ladder]} {
            replace_cell [get_cells [$driver getName]] [lindex $ladder [expr {$index + 1}]]$vt
          }
        }
      }
    }
  }
  puts "eco: split [$inst getName] into two halves of [llength [lindex $groups 0]] and [llength [lindex $groups 1]] loads, and upsized its driver"
  return 1
}
# Eight rounds: run 7's top still had two drivers short after four, and left wire13179/A at 92.8 ps
if {$eco_mode eq "func"} {
  set slow_scene [sta::find_scene SS]
  for {set round 1} {$round <= 8} {incr round} {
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
      if {$slew > $eco_clock_slew} {
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
          set cell [get_cells -of_objects $driver]
          dict set drivers [get_full_name $cell] $cell
        }
      }
    }
    set resized 0
    foreach cell [dict values $drivers] {
      if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [get_property $cell ref_name] -> size vt]} {
        continue
      }
      foreach ladder $clock_ladders {
        set index [lsearch -exact $ladder $size]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
          replace_cell $cell [lindex $ladder [expr {$index + 1}]]$vt
          incr resized
        } elseif {$index >= 0 && $index + 1 == [llength $ladder] && [lindex $ladder 0] eq "BUFx2"} {
          set name [get_full_name $cell]
          if {![dict exists $split_drivers $name] && [split_clock_driver [$block findInst $name]]} {
            dict set split_drivers $name 1
            incr resized
          }
        }
      }
    }
    puts "eco: clock sizing round $round, [dict size $drivers] clock drivers miss $eco_clock_slew ps at SS, $resized upsized or split"
    if {$resized == 0} {
      break
    }
  }
}

# Balance the hardened blocks' clocks again on extracted wires
if {$eco_mode eq "func" && [llength $hard_blocks]} {
  source flow/eco_blocks.tcl
}

# Free the scan ports that case analysis holds while slew and load are repaired, since repair skips a constant
# net (run 5: 19 pins up to 216.2 ps on scan_mode at the top)
if {$eco_mode eq "func"} {
  set held_ports [get_ports $scan_case_ports]
  unset_case_analysis $held_ports
  # At the top, drivers are upsized before slew repair too, as the B0 scripts do, so that slew repair makes fewer
  # new nets: in the fifth release run its repeater on u_config.return_stage[49]'s channel wire made a new 60 um net
  # into the west region, which the ECO's route took north round slice 0 in four ECO versions (-761.8 to -869.5 ps)
  if {[info exists eco_slew_upsize_margin]} {
    source flow/eco_slew.tcl
  }
  repair_design -slew_margin 5 -cap_margin 5
  if {[info exists eco_slew_upsize_margin]} {
    source flow/eco_slew.tcl
  }
  set_case_analysis 0 $held_ports
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

# At a level with hardened blocks, a register that launches a path still short of the setup margin after repair
# is pulled one level up its tree when its own inputs can spare the leaf buffer's delay; the hold repair below
# mends the paths that this makes short (run 6: u_broadcast's last stage, one register in the west region, reaches
# stress at the far end of the strip through ten buffers, -7.8 ps after repair and -6.6 ps at sign-off)
if {$eco_mode eq "func" && [llength $hard_blocks]} {
  source flow/eco_launch.tcl
}
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_buffer_percent 5
join_regions
global_connect

# Legalize with every unchanged cell locked, so that only new and resized cells move
set new_cells 0
set resized_cells 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $eco_moved_cells $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed, moved or were resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] ne [net_signature $net]} {
    dict set touched $name 1
  }
}
set changed [dict size $touched]

# A new or resized cell can take the access points of its neighbours' pins, and the router then stops on them
# (DRT-1231 on a scan enable pin beside a new buffer, pso_slice run 5), so the neighbours' nets are routed again too.
# The top skips them: its neighbours are long channel nets (11,696 in the sixth release run), and the incremental
# global router had not routed them after four hours, where the 979 changed nets alone took three minutes. The
# ECO's detailed route takes every signal wire off in any case.
set bins [dict create]
set bin [expr {2 * [$block getDefUnits]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
}
set neighbours 0
foreach inst [expr {[llength $hard_blocks] ? {} : [$block getInsts]}] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin - 1}]} {$bx <= [$box xMax] / $bin + 1} {incr bx} {
    for {set by [expr {[$box yMin] / $bin - 1}]} {$by <= [$box yMax] / $bin + 1} {incr by} {
      if {![dict exists $bins [list $bx $by]]} {
        continue
      }
      foreach other [dict get $bins [list $bx $by]] {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] 1
            incr neighbours
          }
        }
      }
    }
  }
}

# Take the wires off, and reconnect one pin of each net, so that the incremental global router routes it again
proc reroute_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
foreach name [dict keys $touched] {
  reroute_net [$block findNet $name]
}
puts "eco: $eco_mode $new_cells cells added, $resized_cells resized, $changed nets changed, $neighbours neighbouring nets, all routed again"

# Global routes for the touched nets; the detailed router runs in sessions of its own (eco_route.tcl)
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt
write_db $out_dir/9_eco_placed.odb
