# Damaged copy of a routed database for the clock-pin stage (flow/eco_clock.tcl): one register moves up its clock
# tree, as the top's launch repair moves one, onto the input net of the clock buffer whose input reads the worst
# slew at TT. The two changed nets lose their wires and get global routes; eco_touch_route.tcl then routes them.
set session_corners {TT}
source flow/session.tcl
source eco/b0_nets.tcl
read_physical_views
read_checkpoint 9_eco
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef -corner TT $out_dir/clock_input.spef
read_constraints func
read_spef -corner TT $out_dir/clock_input.spef
set block [ord::get_db_block]
set scene [sta::find_scene TT]

# The clock buffer with the worst input slew
set worst ""
set worst_slew 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {![regexp {^BUF} [get_property $cell ref_name]]} {
    continue
  }
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 3]]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst [sta::sta_to_db_inst $cell]
      }
    }
  }
}
if {$worst eq "" || $worst_slew <= 60} {
  error "damage: no clock buffer input over 60 ps at TT (worst $worst_slew ps); this database cannot serve the case"
}

# Its register nearest to it moves onto its input net
set upper [[$worst findITerm A] getNet]
set leaf [[$worst findITerm Y] getNet]
set box [$worst getBBox]
set chosen ""
set chosen_distance 0
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set other [$inst getBBox]
  set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
  if {$chosen eq "" || $distance < $chosen_distance} {
    set chosen $iterm
    set chosen_distance $distance
  }
}
if {$chosen eq ""} {
  error "damage: [$worst getName] drives no register"
}
global_route -start_incremental
$chosen disconnect
$chosen connect $upper
take_off_wire $upper
take_off_wire $leaf
global_route -end_incremental
write_db $out_dir/9_touch.odb
set name [[$chosen getInst] getName]/[[$chosen getMTerm] getName]
set handle [open $out_dir/damaged_pin w]
puts $handle $name
close $handle
puts [format "damage: %s moved from %s onto %s, the input of %s (%.1f ps at TT)" $name [$leaf getName] \
  [$upper getName] [$worst getName] $worst_slew]
