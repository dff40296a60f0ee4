# Detailed routing of the touch-up's changed nets

# Each attempt is a session of its own. Where the router stops on a pin without an access point (DRT-1231), the
# wires of the nets around that pin come off, the database is written again and the session exits with 3.
set attempt $::env(TOUCH_ATTEMPT)
source flow/session.tcl
source eco/b0_nets.tcl
read_physical_views
read_checkpoint 9_touch
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# From the level's full-route attempt on, every data net comes off and is routed from its guides. In the fourth
# release run the top's attempts 1 to 3 each stopped after about 27 minutes on another register of u_regfile,
# with the wires of 197, 160 and 199 nets around the stopping pins taken off before the next, and attempt 4,
# on 580 nets, routed in 39 minutes; the ECO's own route of every changed net had routed in one session.
set last_attempt 4
if {![info exists touch_route_full_attempt]} {
  set touch_route_full_attempt $last_attempt
}
if {$attempt >= $touch_route_full_attempt} {
  set nets 0
  foreach net [$block getNets] {
    if {[is_data $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts "eco_touch_route: attempt $attempt, $nets data net wires taken off, every data net is routed from its guides"
} else {
  set open 0
  foreach net [$block getNets] {
    if {[is_data $net] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  puts "eco_touch_route: attempt $attempt, $open nets to route"
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out_dir/reports/touch_drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt == $last_attempt} {
    error "eco_touch_route: detailed route stopped: $message"
  }

  # Take off the wires around each pin without an access point for the next attempt
  set boxes {}
  foreach {match pin} $pins {
    regexp {^(.*)/[^/]+$} $pin -> name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_touch_route: no instance for pin $pin"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set nets [nets_near $block $boxes]
  foreach name $nets {
    take_off_wire [$block findNet $name]
  }
  write_db $out_dir/9_touch.odb
  puts "eco_touch_route: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without an access point; [llength $nets] nets around them taken off"
  exit 3
}
check_antennas -report_file $out_dir/reports/touch_antenna.rpt
write_db $out_dir/9_eco.odb
puts "eco_touch_route: attempt $attempt routed"
