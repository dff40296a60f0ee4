# Block clock balance on global routes

source flow/session.tcl
read_physical_views
read_checkpoint 7_cts
set ::clock_tree_built 1
read_constraints func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Route, and time the blocks' clocks on the routes, since the top's registers read about 50 ps later here than
# on the clock tree stage's estimates (run 6 trial: AXI4 inputs into stress at -48.5 ps)
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# Mean latency at SS of the registers west of the split line (the builder's tree) and east of it (the spine)
proc group_latencies {} {
  global cts_split_x block
  sta::worst_slack_cmd max
  set line [expr {round($cts_split_x * [$block getDefUnits])}]
  set sums {0.0 0.0}
  set counts {0 0}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk SS]} {
      continue
    }
    set group [expr {[[[$inst findITerm CLK] getBBox] xMin] > $line}]
    lset sums $group [expr {[lindex $sums $group] + [dict get $arrivals clk SS]}]
    lset counts $group [expr {[lindex $counts $group] + 1}]
  }
  return [list [expr {[lindex $sums 0] / max(1, [lindex $counts 0])}] [expr {[lindex $sums 1] / max(1, [lindex $counts 1])}]]
}

# Put delay buffers between a clock input pin and the net that feeds it, beside the pin
proc add_delays {iterm count name} {
  global block cts_delay_buffer
  set master [[ord::get_db] findMaster $cts_delay_buffer]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    set feed [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [$iterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}] [expr {max([$core yMin], [$box yMin] - 1000)}]
    $buffer setPlacementStatus PLACED
  }
}

# Delay the earlier register tree until the means meet. The west tree's latency is mostly wire, which the clock
# tree stage's estimates read short: run 6's trial read the west tree 40 ps after the spine here, against 2.6 ps
# before the spine on the estimates.
if {[info exists cts_split_x]} {
  lassign [group_latencies] west east
  set step 22e-12
  set count [expr {round(abs($west - $east) / $step)}]
  puts [format "route_balance: register trees' mean latency %.1f ps (west) and %.1f ps (east), $count delay buffers" \
    [expr {1e12 * $west}] [expr {1e12 * $east}]]
  if {$count > 0} {
    if {$east < $west} {
      add_delays [[$block findInst clock_split_buffer] findITerm A] $count route_delay_split
    } else {
      # the west tree's root is the load of the clock pin's buffer that feeds neither a trunk nor the spine
      foreach iterm [[[[$block findInst clock_port_buffer] findITerm Y] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ![string match clock_trunk_* $name] && ![string match clock_delay_split* $name] &&
            $name ne "clock_split_buffer"} {
          add_delays $iterm $count route_delay_registers
          break
        }
      }
    }
    global_connect
    lassign [group_latencies] west east
    puts [format "route_balance: register trees' mean latency %.1f ps (west) and %.1f ps (east)" [expr {1e12 * $west}] [expr {1e12 * $east}]]
  }
}

# Then each block's clock against the registers' mean
set clock_delay_prefix route_clock_delay
source flow/eco_blocks.tcl

# Legalize the delay buffers; the global routing stage routes again from this database
global_connect
join_regions
detailed_placement -max_displacement $max_displacement
check_placement -verbose
write_db $out_dir/7_cts_balanced.odb
