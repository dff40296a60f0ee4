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

# Route the change: global routes for the touched nets, then the detailed router over the whole block. Where the
# router still stops on a pin without an access point, that pin's net is routed again from scratch.
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt >= 3} {
    error "eco: detailed route stopped in attempt $attempt: $message"
  }
  global_route -start_incremental
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        reroute_net [$iterm getNet]
      }
    }
  }
  global_route -end_incremental
  puts "eco: detailed route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without an access point, whose cells' nets are routed again"
}
check_antennas -report_file $out_dir/reports/eco_antenna.rpt

write_db $out_dir/9_eco.odb

# Timing on the wires as routed after the change, extracted once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/eco_output.spef
foreach corner $session_corners {
  read_spef -corner $corner $out_dir/eco_output.spef
}
set report $out_dir/reports/eco.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts "eco: after: [eco_figures]"
file delete $out_dir/eco_input.spef $out_dir/eco_output.spef
