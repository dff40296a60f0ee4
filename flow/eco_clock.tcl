# Clock pins at TT on the routed ECO, at a level with hardened blocks
#
# Sign-off's clock check holds every clock pin to its slew limit at TT (60 ps), while the ECO sizes clock drivers
# at SS against its own target and its launch repair moves registers up their clock tree without a look at the
# pin's slew. In the seventh release run the launch repair moved u_broadcast.orbit_hcoef[37] from its leaf buffer
# onto the net of the BUFx10 that drives 23 leaf buffers over 46 um, and its clock pin read 68.3 ps at TT at
# sign-off, an RC slew on that net's far end that no driver size reaches.
#
# This session reads the routed checkpoint with its own extraction at TT alone, and finds every clock sink (a
# clock pin of a cell that is not a clock buffer or inverter) whose slew exceeds the limit less a margin for the
# difference from sign-off's extraction. A register or clock gate on a net that also drives clock buffers goes
# back onto the output of the nearest of them, which ends the slew on that net's wire; the changed nets are
# routed again by eco_touch_route.tcl. A sink that no buffer on its net can take is reported and left.
#
#   ECO_CLOCK_INPUT   checkpoint to read (9_eco), with the SPEF ECO_CLOCK_SPEF (build/<level>/clock_input.spef)
#   ECO_CLOCK_CHECK   1: report only, write nothing
#   ECO_CLOCK_LIMIT   slew limit in ps less the margin (57: sign-off's 60 ps less 3 ps)
set session_corners {TT}
source flow/session.tcl
source eco/b0_nets.tcl
read_physical_views
proc clock_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set input [clock_setting ECO_CLOCK_INPUT 9_eco]
set spef [clock_setting ECO_CLOCK_SPEF $out_dir/clock_input.spef]
set check_only [clock_setting ECO_CLOCK_CHECK 0]
set limit [clock_setting ECO_CLOCK_LIMIT 57]
read_checkpoint $input
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The wires, the constraints, then the wires again, as sign-off reads them
read_spef -corner TT $spef
read_constraints func
read_spef -corner TT $spef

# Clock buffers and inverters pass the clock on; every other cell with a clock pin is a sink
proc is_clock_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

# The worst slew at a pin at TT, rise or fall, in the kit's time unit (ps)
set scene [sta::find_scene TT]
proc pin_slew {pin} {
  global scene
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 3]])}]
    }
  }
  return $slew
}

# Every clock sink of the level, with the worst first. A hardened block's clock pin is left out: sign-off reads the
# blocks flat, where the pin is the input of the block's own tree, and the block's sign-off holds its sinks.
proc clock_sinks {} {
  set sinks {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[is_clock_repeater [get_property $cell ref_name]] || [get_property $cell ref_name] in $::hard_blocks} {
      continue
    }
    lappend sinks [list [get_full_name $pin] [pin_slew $pin] [sta::sta_to_db_inst $cell] [get_property $pin lib_pin_name]]
  }
  return [lsort -real -decreasing -index 1 $sinks]
}
set sinks [clock_sinks]
if {![llength $sinks]} {
  error "eco_clock: no clock sink found"
}
set over {}
foreach sink $sinks {
  if {[lindex $sink 1] > $limit} {
    lappend over $sink
  }
}
lassign [lindex $sinks 0] worst_pin worst_slew
puts [format "eco_clock: %d clock sinks at TT, worst %.1f ps at %s; %d over %s ps" [llength $sinks] $worst_slew \
  $worst_pin [llength $over] $limit]
foreach sink $over {
  puts [format "eco_clock: over: %s %.1f ps" {*}[lrange $sink 0 1]]
}
if {$check_only || ![llength $over]} {
  exit 0
}

# Each sink over the limit goes onto the output of the nearest clock buffer that its own net drives
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
global_route -start_incremental
set changed [dict create]
set moved 0
foreach sink $over {
  lassign $sink name slew inst term_name
  set iterm [$inst findITerm $term_name]
  set net [$iterm getNet]
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 0
  foreach other [$net getITerms] {
    set buffer [$other getInst]
    if {![$other isInputSignal] || $buffer eq $inst || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
      continue
    }
    set output [$buffer findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [inst_centre $buffer] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq "" || [[$inst getMaster] isBlock]} {
    puts [format "eco_clock: %s at %.1f ps has no clock buffer on its net %s to take it; left" $name $slew [$net getName]]
    continue
  }
  set target [[$best findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $target
  dict set changed [$net getName] 1
  dict set changed [$target getName] 1
  incr moved
  puts [format "eco_clock: %s at %.1f ps moved from %s onto %s, the output of %s (%s) %.1f um away" $name $slew \
    [$net getName] [$target getName] [$best getName] [[$best getMaster] getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
if {!$moved} {
  puts "eco_clock: nothing moved"
  exit 0
}

# Route the changed clock nets again
foreach name [dict keys $changed] {
  take_off_wire [$block findNet $name]
}
global_route -end_incremental
write_db $out_dir/9_touch.odb
close [open $out_dir/clock_changed w]
puts "eco_clock: $moved sinks moved, [dict size $changed] clock nets to route again"
