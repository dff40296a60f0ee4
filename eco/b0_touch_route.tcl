# Detailed routing of the B0 touch-up's changed nets

# Each attempt is a session of its own. Where the router stops on a pin without an access point (DRT-1231), the
# wires of the nets around that pin come off, the database is written again and the session exits with 3.
set attempt $::env(B0_ATTEMPT)
source eco/b0_session.tcl
source eco/b0_nets.tcl
read_physical_views
read_db $out_dir/b0_touch.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# A level with b0_route_full_attempt in its settings routes every data net from its guides from that attempt on,
# as the B0 route does
if {[info exists b0_route_full_attempt] && $attempt >= $b0_route_full_attempt} {
  set nets 0
  foreach net [$block getNets] {
    if {[is_data $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts "b0_touch_route: attempt $attempt, $nets data net wires taken off, every data net is routed from its guides"
} else {
  set open 0
  foreach net [$block getNets] {
    if {[is_data $net] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  puts "b0_touch_route: attempt $attempt, $open nets to route"
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out_dir/reports/b0_touch_drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error "b0_touch_route: detailed route stopped: $message"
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
      error "b0_touch_route: no instance for pin $pin"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set nets [nets_near $block $boxes]
  foreach name $nets {
    take_off_wire [$block findNet $name]
  }
  write_db $out_dir/b0_touch.odb
  puts "b0_touch_route: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without an access point; [llength $nets] nets around them taken off"
  exit 3
}
check_antennas -report_file $out_dir/reports/b0_touch_antenna.rpt
write_db $out_dir/b0_touched.odb
puts "b0_touch_route: attempt $attempt routed"
