# Clock balance of the hardened blocks in the ECO

# Delay each block's clock until its pin arrival plus its own insertion delay meets the registers' mean latency
# at SS again, on global routes and again on extracted wires. The clock tree stage balances them on placed
# estimates, and at the top the registers' latency read 94 ps longer after global routing (run 5).
if {![info exists clock_delay_prefix]} {
  set clock_delay_prefix eco_clock_delay
}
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
    set buffer [odb::dbInst_create $block $delay_master ${clock_delay_prefix}_[$inst getName]_$index]
    set net [odb::dbNet_create $block ${clock_delay_prefix}_[$inst getName]_${index}_net]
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
  puts [format "$clock_delay_prefix: [$inst getName] clock %.1f ps against the registers' %.1f ps, $buffers delay buffers added" \
    [expr {1e12 * $arrival}] [expr {1e12 * $mean}]]
}
