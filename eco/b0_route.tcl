# B0 detailed routing

# Each attempt is a session of its own, since a second detailed route in one session lost the supply shapes
# (165 shorts and spacing markers in pso_slice, A0 run 5). Attempt 1 routes the nets that repair took off.
# Where the router stops on a pin without an access point (DRT-1231), the session takes the wires off the nets
# around that pin, writes b0_retry.odb and exits with 3. On the run-5 layouts attempt 1 stopped so in its
# second iteration at both partitions (about 20 and 37 minutes), and attempt 2 routed clean (19 and 34 minutes).
# The last attempt routes every data net from its guides. The clock nets keep their A0 wires throughout.
# In run 6 stress stopped so in attempts 1 and 2, and the full route of attempt 3 took 38 ps of setup from it,
# so there are four attempts on the nets around the stopping pins before the last.
# A level may route in full from an earlier attempt (b0_route_full_attempt in its settings): at the top each
# attempt takes about 30 minutes before it stops, and in the fourth release run attempt 2, on 3,065 nets,
# had not ended after 69 minutes.
set attempt $::env(B0_ATTEMPT)
source eco/b0_session.tcl
if {[info exists b0_route_full_attempt]} {
  set last_attempt $b0_route_full_attempt
} else {
  set last_attempt 5
}
source eco/b0_nets.tcl
read_physical_views
read_db $out_dir/[expr {$attempt == 1 ? "b0_shift.odb" : "b0_retry.odb"}]
read_b0_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Route every signal net again on the last attempt
if {$attempt == $last_attempt} {
  set nets 0
  foreach net [$block getNets] {
    if {[is_data $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts "b0_route: attempt $attempt, $nets data net wires taken off, every data net is routed from its guides"
} else {
  set open 0
  foreach net [$block getNets] {
    if {[is_data $net] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  puts "b0_route: attempt $attempt, $open nets to route"
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out_dir/reports/b0_drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt == $last_attempt} {
    error "b0_route: detailed route stopped: $message"
  }

  # Take off the wires around each pin without an access point, so that the next attempt routes them
  set boxes {}
  foreach {match pin} $pins {
    regexp {^(.*)/[^/]+$} $pin -> name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "b0_route: no instance for pin $pin"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set nets [nets_near $block $boxes]
  foreach name $nets {
    take_off_wire [$block findNet $name]
  }
  write_db $out_dir/b0_retry.odb
  puts "b0_route: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without an access point; [llength $nets] nets around them taken off for the next attempt"
  exit 3
}
check_antennas -report_file $out_dir/reports/b0_antenna.rpt
write_db $out_dir/b0_routed.odb
file delete -force $out_dir/b0_retry.odb
puts "b0_route: attempt $attempt routed"
