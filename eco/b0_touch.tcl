# B0 touch-up on the extracted routes

# Repair sees its new nets on estimated wires only, and the routes of those nets then take setup and hold from
# paths that it left at its margin (pso_stress run 7: +12.1 ps of setup before the route, -15.5 ps once
# extracted, on the buffer tree that slew repair built for rst_n into u_pwl's table registers). This session
# repairs what the route left on the routed B0 database's own extraction, func first, and the changed nets are
# routed again by b0_touch_route.tcl. The database passes on as it is where nothing misses.
#
# A second round (B0_TOUCH_INPUT=b0_touched) repeats this on the touched database's own extraction where the first
# round's route changed nets, as the A0 touch-up does: in the seventh release run the stress partition's touch-up
# estimated +7.8 ps of setup with 43 nets to route, and sign-off then read -3.4 ps on axi_wready into the write
# data register.
set b0_mode $::env(B0_MODE)
source eco/b0_session.tcl
source eco/b0_nets.tcl
read_physical_views
set touch_input [env_or B0_TOUCH_INPUT b0_routed]
read_db $out_dir/[expr {$b0_mode eq "func" ? "$touch_input.odb" : "b0_touch.odb"}]
set_dont_use $b0_dont_use
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Time on the routed B0 wires, with the constraints after them as in sign-off
foreach corner $session_corners {
  read_spef -corner $corner $out_dir/$touch_input.spef
}
read_b0_constraints $b0_mode
puts "b0_touch: $b0_mode before: [b0_figures]"

# Setup repair that goes on buffering past a broken global route. Rebuffering builds each net's tree from its
# global route, and where a net's route reaches only some of its pins repair stops on RSZ-0074 (the top's A0
# touch-up, second release run; the stress partition's B0 second round, eighth release run, which then repaired
# by sizing alone, from -3.1 ps to +0.3 ps against its margin of 5 ps). The net that it names is held with
# dont_touch and repair goes on from where it stopped, buffering elsewhere; after ten such nets it goes on without
# buffering, as repair_setup_routed does. The held nets are freed again before the database is written.
proc repair_setup_touch {args} {
  set held {}
  for {set stop 0} {$stop < 10} {incr stop} {
    utl::teeStringBegin
    set failed [catch {repair_timing -setup {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $held
    }
    if {![string match "*RSZ-0074*" $message]} {
      error $message
    }
    if {![regexp {RSZ-0074\][^\n]*net '([^']+)'} $log -> name] || [get_nets -quiet $name] eq "" ||
        [lsearch -exact $held $name] >= 0} {
      break
    }
    lappend held $name
    set_dont_touch [get_nets $name]
    puts "b0_touch: setup repair stopped on RSZ-0074 at net $name, which is held; repair goes on"
  }
  puts "b0_touch: setup repair stopped on RSZ-0074 ($message), again without buffering"
  repair_timing -setup {*}$args -skip_buffering
  return $held
}

# Pass the database on where nothing misses. B0_TOUCH_SETUP_TRIGGER (ps, 0 unless set) and B0_TOUCH_SETUP_MARGIN
# (5 unless set) serve trials of the repair on a database that meets timing; the flow sets neither.
set touch_setup_trigger [env_or B0_TOUCH_SETUP_TRIGGER 0]
set touch_setup_margin [env_or B0_TOUCH_SETUP_MARGIN 5]
set touch_hold_margin 5
set setup_short [expr {1e12 * [sta::worst_slack_cmd max] < $touch_setup_trigger}]
set hold_short [expr {1e12 * [sta::worst_slack_cmd min] < $touch_hold_margin}]
# Slew is mended in both modes: in trial 3 on the first release run's top, the func touch-up's route left four scan
# enable pins of the register file's clock gates at 112.2 ps, which only the shift touch-up then saw
set slew_short [expr {[sta::max_slew_violation_count] > 0}]
if {!$setup_short && !$hold_short && !$slew_short} {
  if {$b0_mode eq "func"} {
    file copy -force $out_dir/$touch_input.odb $out_dir/b0_touch.odb
  }
  puts "b0_touch: $b0_mode nothing to mend"
  exit 0
}

# Repair with the clock nets held, and without pin swaps, clones or buffer removal
remove_fillers
set snapshot [take_snapshot $block]
set clock_nets [freeze_clock_nets]
global_route -start_incremental
b0_strong_buffers_only 1
if {$slew_short} {
  set held_ports [get_ports $scan_case_ports]
  unset_case_analysis $held_ports
  repair_design -slew_margin $touch_slew_margin -cap_margin 5
  set_case_analysis [expr {$b0_mode eq "func" ? 0 : 1}] $held_ports
  puts "b0_touch: $b0_mode after slew repair: [b0_figures]"
}
if {$setup_short} {
  set held_nets [repair_setup_touch -setup_margin $touch_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal]
  if {[llength $held_nets]} {
    unset_dont_touch [get_nets $held_nets]
  }
}
b0_strong_buffers_only 0
repair_timing -hold -hold_margin $touch_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_buffer_percent 1
puts "b0_touch: $b0_mode after repair, with the routed parasitics on unchanged nets: [b0_figures]"
set report $out_dir/reports/b0_touch_$b0_mode[expr {$touch_input eq "b0_routed" ? "" : "_round2"}].rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

# Legalize with every unchanged cell locked, so that only new and resized cells move
lassign $snapshot cells_before
join_regions_new $block $cells_before
global_connect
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

# Take the wires off the changed nets only
set changed [changed_nets $block $snapshot]
foreach name $changed {
  take_off_wire [$block findNet $name]
}
global_route -end_incremental
unset_dont_touch [get_nets $clock_nets]
write_db $out_dir/b0_touch.odb
close [open $out_dir/b0_touch_changed w]
puts "b0_touch: $b0_mode $added cells added, $resized resized, [llength $changed] nets to route again"
