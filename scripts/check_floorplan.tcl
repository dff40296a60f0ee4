# Floorplan and scan check

set level $::env(LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/6_place.odb"}]
source flow/kit.tcl
source flow/$level.cfg.tcl
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures 0
puts "check_floorplan: $level, $database"

proc result {passed item detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "check_floorplan: %-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# A count with up to three examples
proc examples {items} {
  return [expr {[llength $items] ? " ([join [lrange $items 0 2] {, }])" : ""}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells and taps plus macros over the core, fill excluded
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists target_utilization]} {
  result [expr {$utilization <= $target_utilization}] utilization [format "%.1f%% against a target of %.1f%%" $utilization $target_utilization]
} else {
  puts [format "check_floorplan: note utilization %.1f%%, no target at this level" $utilization]
}

# Keep-outs: no cell inside a macro's halo or under a hard blockage
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders "[$inst getName] in $name"
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] keep-outs "[llength $intruders] cells inside [llength $keepouts] keep-outs[examples $intruders]"

# Edge of the die that a pin lies on
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}

# Pin sides as the settings give them
set wrong {}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    lappend unlisted $name
  } elseif {[llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ne $expected} {
    lappend wrong "$name not $expected"
  }
}
result [expr {[llength $wrong] == 0 && [llength $unlisted] == 0}] "pin sides" \
  "[llength $wrong] pins on a wrong edge[examples $wrong], [llength $unlisted] pins without a side[examples $unlisted]"

# Clock pin on the south edge, at the middle or away from the macros
set clock [$block findBTerm clk]
set clock_box [[lindex [$clock getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {$clock_at_middle} {
  result [expr {[pin_edge $clock] eq "south" && abs($clock_x - $middle) <= $dbu}] "clock pin" \
    [format "clk at %.3f um, middle of the south edge at %.3f um" [um $clock_x] [um $middle]]
} else {
  set covered 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {$clock_x > [$box xMin] && $clock_x < [$box xMax] && [$box yMin] <= [$core yMin] + 48} {
      set covered 1
    }
  }
  result [expr {[pin_edge $clock] eq "south" && !$covered}] "clock pin" [format "clk at %.3f um on the south edge, clear of the macros" [um $clock_x]]
}

# Signal pin edges of a macro after its orientation
proc macro_pin_edges {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} { dict set edges west 1 }
    if {[$pin xMax] >= [$box xMax]} { dict set edges east 1 }
    if {[$pin yMin] <= [$box yMin]} { dict set edges south 1 }
    if {[$pin yMax] >= [$box yMax]} { dict set edges north 1 }
  }
  return [dict keys $edges]
}

# Macro orientation: face-to-face pairs across a pin channel, each flush with a core edge
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni $macro_orientations} {
    lappend faults "$name is [$inst getOrient]"
  }
  set flush 0
  foreach edge $macro_edges {
    switch $edge {
      north { set gap [expr {[$core yMax] - [$box yMax]}] }
      south { set gap [expr {[$box yMin] - [$core yMin]}] }
    }
    if {$gap >= 0 && $gap < 48} {
      set flush 1
    }
  }
  if {[llength $macro_edges] && !$flush} {
    lappend faults "$name is not flush with the [join $macro_edges { or }] core edge"
  }
  if {$macro_layout ne "pairs"} {
    continue
  }
  set edges [macro_pin_edges $inst]
  if {[llength $edges] != 1 || [lindex $edges 0] ni {east west}} {
    lappend faults "$name has pins on [join $edges {, }]"
    continue
  }
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
      continue
    }
    set facing [expr {[lindex $edges 0] eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {abs($facing - round($pin_channel * $dbu)) <= 1 && [macro_pin_edges $other] eq [expr {[lindex $edges 0] eq "east" ? "west" : "east"}]} {
      set partner [$other getName]
    }
  }
  if {$partner eq ""} {
    lappend faults "$name faces no macro across a [format %.1f $pin_channel] um pin channel"
  }
}
result [expr {[llength $faults] == 0}] "macro orientation" "[llength $macros] macros, [llength $faults] faults[examples $faults]"

# Channels between macros, and at the top between partitions and the die edge, at most 12 um
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set nearest 1
      foreach third $macros {
        set third_box [$third getBBox]
        if {[$third_box xMin] >= [$box xMax] && [$third_box xMin] < [$other_box xMin] && [$third_box yMin] < [$box yMax] && [$third_box yMax] > [$box yMin]} {
          set nearest 0
        }
      }
      if {$nearest && [$other_box xMin] > [$box xMax]} {
        lappend channels [list "[$inst getName] to [$other getName]" [um [expr {[$other_box xMin] - [$box xMax]}]]]
      }
    }
  }
  foreach edge $channel_edges {
    switch $edge {
      south { set width [expr {[$box yMin] - [$core yMin]}] }
      north { set width [expr {[$core yMax] - [$box yMax]}] }
      east  { set width [expr {[$core xMax] - [$box xMax]}] }
    }
    set outermost 1
    foreach other $macros {
      set other_box [$other getBBox]
      switch $edge {
        south { set beyond [expr {[$other_box yMax] <= [$box yMin] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}] }
        north { set beyond [expr {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}] }
        east  { set beyond [expr {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}] }
      }
      if {$beyond} {
        set outermost 0
      }
    }
    if {$outermost} {
      lappend channels [list "[$inst getName] to the $edge edge" [um $width]]
    }
  }
}
set wide {}
set widest 0.0
foreach channel $channels {
  lassign $channel name width
  set widest [expr {max($widest, $width)}]
  if {$width > 12.0 + 1e-6} {
    lappend wide [format "%s %.3f um" $name $width]
  }
}
result [expr {[llength $wide] == 0}] channels [format "%d channels, widest %.3f um, %d over 12 um%s" [llength $channels] $widest [llength $wide] [examples $wide]]

# West region and east strip: the top's unit registers inside the region top_logic, the AXI4 valid gate's
# registers east of the easternmost partition. Names are compared without the escapes and the cell type
# suffix that synthesis adds, so core_reset_copy$_DFF_P_ is core_reset_copy.
proc register_name {inst} {
  return [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}]
}
proc place_of {inst} {
  set box [$inst getBBox]
  return [format "%s at %.3f %.3f" [register_name $inst] [um [$box xMin]] [um [$box yMin]]]
}
set missing {}
foreach name {west_region_units west_region_registers east_strip_registers} {
  if {![info exists $name]} {
    lappend missing $name
  }
}
if {[llength $hard_blocks] == 0} {
  puts "check_floorplan: note west region and east strip apply only at a level with hard blocks"
} elseif {[llength $missing]} {
  result 0 "west region" "flow/$level.cfg.tcl does not set [join $missing {, }]"
  result 0 "east strip" "flow/$level.cfg.tcl does not set [join $missing {, }]"
} else {
  set region [$block findRegion top_logic]
  set areas [expr {$region eq "NULL" ? {} : [$region getBoundaries]}]
  set east_edge 0
  foreach inst $macros {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }

  # Sort the registers into the region's and the strip's
  set selectors {}
  foreach unit $west_region_units {
    lappend selectors $unit.*
  }
  lappend selectors {*}$west_region_registers
  set matched {}
  set members 0
  set outside {}
  set east_members 0
  set misplaced {}
  foreach inst $cells {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [register_name $inst]
    set box [$inst getBBox]
    foreach selector $selectors {
      if {[string match $selector $name]} {
        dict incr matched $selector
        incr members
        set inside 0
        foreach area $areas {
          if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend outside [place_of $inst]
        }
        break
      }
    }
    foreach pattern $east_strip_registers {
      if {[string match $pattern $name]} {
        dict incr matched $pattern
        incr east_members
        if {[$box xMin] < $east_edge} {
          lappend misplaced [place_of $inst]
        }
        break
      }
    }
  }

  # A unit or pattern without registers names nothing in the netlist
  set unmatched {}
  foreach selector $selectors {
    if {![dict exists $matched $selector]} {
      lappend unmatched $selector
    }
  }
  set east_unmatched {}
  foreach pattern $east_strip_registers {
    if {![dict exists $matched $pattern]} {
      lappend east_unmatched $pattern
    }
  }
  if {$region eq "NULL"} {
    result 0 "west region" "$database has no region top_logic"
  } else {
    result [expr {[llength $outside] == 0 && [llength $unmatched] == 0}] "west region" \
      "$members registers of [llength $west_region_units] units and [llength $west_region_registers] patterns, [llength $outside] outside top_logic[examples $outside], [llength $unmatched] without registers[examples $unmatched]"
  }
  result [expr {[llength $misplaced] == 0 && [llength $east_unmatched] == 0}] "east strip" \
    [format "%d registers, %d west of the partitions' east edge at %.3f um%s, %d patterns without registers%s" \
      $east_members [llength $misplaced] [um $east_edge] [examples $misplaced] [llength $east_unmatched] [examples $east_unmatched]]
}

# Scan chains: follow each chain from its input port through the flops, repair buffers and partitions to its output port
proc chain_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list block $inst $pin]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {}
}
set complete 0
set chained 0
set chain_faults {}
foreach in_port $scan_in_ports out_port $scan_out_ports {
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set step [chain_next $net]
    switch [lindex $step 0] {
      flop {
        incr length
        set last [[lindex $step 1] getName]
        set net [[[lindex $step 1] findITerm QN] getNet]
      }
      block {
        set out_pin [string map {scan_in scan_out} [lindex $step 2]]
        set net [[[lindex $step 1] findITerm $out_pin] getNet]
        set last [[lindex $step 1] getName]/$out_pin
      }
      port {
        set end [lindex $step 1]
        break
      }
      default {
        break
      }
    }
  }
  incr chained $length
  if {$end ne $out_port} {
    lappend chain_faults "$in_port ends at [expr {$end eq {} ? {no port} : $end}]"
  } elseif {[string match $scan_no_chain_end $last]} {
    lappend chain_faults "$in_port ends on $last"
  } else {
    incr complete
  }
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result [expr {$complete == [llength $scan_in_ports] && $chained == $scan_flops}] "scan chains" \
  "$complete of [llength $scan_in_ports] chains complete, $chained of $scan_flops scan flops chained here[examples $chain_faults]"

# Routing layers: the settings match the limits, and no pin or grid shape lies above the top layer
set limits_file signoff/$level.limits.toml
set limits [read [open $limits_file]]
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> limit_supply_layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      } elseif {$supply && [$layer getName] ne $supply_pin_layer} {
        lappend high "[$bterm getName] on [$layer getName], not $supply_pin_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] wire on [$layer getName]"
      }
    }
  }
}
set high [lsort -unique $high]
result [expr {$max_routing_layer eq $limit_layer && $supply_pin_layer eq $limit_supply_layer && [llength $high] == 0}] "routing layers" \
  "top layer $max_routing_layer (limits $limit_layer), supply pins $supply_pin_layer (limits $limit_supply_layer), [llength $high] shapes out of place[examples $high]"

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: every check passed"
