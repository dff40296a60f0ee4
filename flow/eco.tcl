# ECO on the routed database: repair slew, load, setup and hold on extracted wires, then route only what changed

source flow/session.tcl
read_physical_views
read_checkpoint 9_route
set ::clock_tree_built 1
read_constraints func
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
proc eco_figures {} {
  return [format "setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps; %d slew, %d load violations" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
puts "eco: before: [eco_figures]"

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

# At a level with hardened blocks, delay each block's clock on extracted wires until its pin arrival plus its
# own insertion delay meets the registers' mean latency at SS again. The clock tree stage balances them on
# placed estimates, and at the top the registers' latency read 94 ps longer after global routing (run 5).
if {[llength $hard_blocks]} {
  set delay_master [[ord::get_db] findMaster $cts_delay_buffer]
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies $hard_blocks] clk] {
    set total [expr {$total + [dict get $corners SS]}]
    incr count
  }
  set mean [expr {$total / $count}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $hard_blocks} {
      continue
    }
    set vertex [lindex [[get_pins -of_objects [get_cells [$inst getName]] -filter "name==clk"] vertices] 0]
    set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk SS] + 1e-12 * [dict get $block_insertion_ps $master]}]
    # one delay buffer beside the pin adds about 25 ps (the clock tree stage's trunks)
    set buffers [expr {max(0, round(($mean - $arrival) / 25e-12))}]
    for {set index 0} {$index < $buffers} {incr index} {
      set iterm [$inst findITerm clk]
      set buffer [odb::dbInst_create $block $delay_master eco_clock_delay_[$inst getName]_$index]
      set net [odb::dbNet_create $block eco_clock_delay_[$inst getName]_$index]
      $net setSigType CLOCK
      set feed [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [expr {max([[$block getCoreArea] yMin], [$box yMin] - 2000)}]
      $buffer setPlacementStatus PLACED
    }
    puts [format "eco: [$inst getName] clock %.1f ps against the registers' %.1f ps, $buffers delay buffers added" \
      [expr {1e12 * $arrival}] [expr {1e12 * $mean}]]
  }
}
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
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
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
# (DRT-1231 on a scan enable pin beside a new buffer, pso_slice run 5), so the neighbours' nets are routed again too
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
foreach inst [$block getInsts] {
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
puts "eco: $new_cells cells added, $resized_cells resized, $changed nets changed, $neighbours neighbouring nets, all routed again"

# Global routes for the touched nets; the detailed router runs in sessions of its own (eco_route.tcl)
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt
write_db $out_dir/9_eco_placed.odb
