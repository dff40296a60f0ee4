# B0 repair of one mode

# The ECO runs once in each mode, func first. OpenSTA holds one mode's constraints per session, and the scan
# ports' paths are false in func, so shift gets a session of its own for their hold.
set b0_mode $::env(B0_MODE)
source eco/b0_session.tcl
source eco/b0_nets.tcl
read_physical_views
if {$b0_mode eq "func"} {
  read_db $start_dir/final.odb
} else {
  read_db $out_dir/b0_func.odb
}
set_dont_use $b0_dont_use
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Time on A0's extracted wires. In the shift session the nets that func made carry none, and a net that func
# split keeps its whole A0 wire, so that session's slew figures are pessimistic.
foreach corner $session_corners {
  read_spef -corner $corner $start_dir/final.spef
}
# The constraints come after the wires, as in sign-off's sessions, so that the port budgets count from the
# register that sign-off chooses (before the wires it was 18.8 ps late at FF at the top in run 6)
read_b0_constraints $b0_mode
puts "b0: $b0_mode before: [b0_figures]"

# Free the rows, since the fill of A0 leaves no site for a new or wider cell
remove_fillers
set snapshot [take_snapshot $block]

# Hold the clock tree as built
set clock_nets [freeze_clock_nets]
puts "b0: $b0_mode [llength $clock_nets] clock nets held"

# Repair without pin swaps, clones or buffer removal, so that every change is a new or resized cell
global_route -start_incremental

# Repair data slew to the B0 limit in func (A0 run 5 slice under the B0 constraints: 430 pins over 110 ps,
# worst 150.3 ps). The scan ports are freed meanwhile, since repair skips a net that case analysis holds.
if {$b0_mode eq "func"} {
  set held_ports [get_ports $scan_case_ports]
  unset_case_analysis $held_ports

  # Upsize drivers first at the top, where repair_design put its repeaters over the partitions and the legalizer
  # moved them into the south channel: run 7's B0 routed seven such nets north round a partition, up to 106.9 fF
  # (847 ps on one NOR2), against 27 fF for the largest A0 net
  if {[info exists eco_slew_upsize_margin]} {
    set eco_max_transition 110
    set eco_slew_upsize_margin $slew_margin
    source flow/eco_slew.tcl
    puts "b0: $b0_mode after driver upsizing: [b0_figures]"
  }
  b0_strong_buffers_only 1
  repair_design -slew_margin $slew_margin -cap_margin 5
  set_case_analysis 0 $held_ports
  puts "b0: $b0_mode after slew repair: [b0_figures]"
}

# Restore setup margin at SS in func where slew repair took it (slice: 46.3 ps before, 35.8 ps after)
if {$b0_mode eq "func"} {
  repair_setup_routed b0 -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
b0_strong_buffers_only 0

# Repair hold with B0 uncertainty at SS and FF, leaving setup met (A0 run 5 slice: -1.1 ps at FF)
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_buffer_percent $hold_buffer_percent
puts "b0: $b0_mode after repair, with A0 parasitics on unchanged nets: [b0_figures]"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/reports/b0_repair_$b0_mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $out_dir/reports/b0_repair_$b0_mode.rpt

# Join new cells to the regions that they lie in
lassign $snapshot cells_before
join_regions_new $block $cells_before
global_connect

# Legalize with every unchanged cell locked, so that only new and resized cells move
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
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
set clock_cells [changed_clock_cells $block $cells_before]
puts "b0: $b0_mode [llength $clock_cells] clock network cells resized [lrange $clock_cells 0 4]"

# Take the wires off the changed nets only. With the neighbours' nets as well, as the A0 ECO does, 17,659 of
# the slice's 25,890 nets came off for 397 changed cells, which is a full route.
set changed [changed_nets $block $snapshot]
foreach name $changed {
  take_off_wire [$block findNet $name]
}
puts "b0: $b0_mode $added cells added, $resized resized, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/reports/b0_congestion_$b0_mode.rpt

# Report changed nets whose guides reach far beyond their pins, since the router follows the guides
set detours {}
foreach name $changed {
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins {*}[[$iterm getInst] getLocation]
  }
  set guides [lmap guide [$net getGuides] {$guide getBox}]
  if {[llength $pins] < 4 || ![llength $guides]} {
    continue
  }
  set pin_span [expr {[tcl::mathfunc::max {*}[lmap {x y} $pins {set x}]] - [tcl::mathfunc::min {*}[lmap {x y} $pins {set x}]] + [tcl::mathfunc::max {*}[lmap {x y} $pins {set y}]] - [tcl::mathfunc::min {*}[lmap {x y} $pins {set y}]]}]
  set guide_span [expr {[tcl::mathfunc::max {*}[lmap box $guides {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $guides {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $guides {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $guides {$box yMin}]]}]
  set excess [expr {($guide_span - $pin_span) / double([$block getDefUnits])}]
  if {$excess > 50} {
    lappend detours [list $name [format %.0f $excess]]
  }
}
set detours [lsort -integer -decreasing -index 1 $detours]
puts "b0: $b0_mode [llength $detours] changed nets with guides over 50 um beyond their pins [lrange $detours 0 4]"

unset_dont_touch [get_nets $clock_nets]
write_db $out_dir/b0_$b0_mode.odb
