# Cell and net bookkeeping of the B0 ECO

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_signature {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Record every cell and every routed net before a change
proc take_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_signature $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set nets [$net getName] [net_signature $net]
    }
  }
  return [list $cells $nets]
}

# Data nets only: the clock nets keep their A0 wires in every step
proc is_data {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]}]
}

# Nets of every new, resized or moved cell, and nets whose pins changed
proc changed_nets {block snapshot} {
  lassign $snapshot cells nets
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_signature $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[is_data [$iterm getNet]]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] ne [net_signature $net]} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# Signal nets of the cells that lie within one bin (2 um) of the given boxes
proc nets_near {block boxes} {
  set bin [expr {2 * [$block getDefUnits]}]
  set wanted [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin + 1} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin + 1} {incr by} {
        dict set wanted [list $bx $by] 1
      }
    }
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $wanted [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[is_data [$iterm getNet]]} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Take the wires off a net, and reconnect one pin, so that the incremental global router routes it again
proc take_off_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

# New cells that repair left inside a region join it, since the legalizer keeps every other cell out of the
# region and searches far for a site for each
proc join_regions_new {block cells_before} {
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]] || [$inst getGroup] ne "NULL"} {
          continue
        }
        lassign [$inst getLocation] x y
        if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}

# Hold the clock nets as built. Their cells stay free of dont_touch, since repair cannot buffer a data pin of
# such a cell (ODB-1211 on a clock gate's SE, then RSZ-3006), and repair sizes no driver of a clock net.
proc freeze_clock_nets {} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [$pin is_driver] && [$pin net] ne "NULL"} {
      dict set nets [get_full_name [$pin net]] 1
    }
  }
  foreach port [get_ports *] {
    set net [get_nets -quiet [get_full_name $port]]
    if {[sta::is_clock [sta::get_port_pin $port]] && $net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set_dont_touch [get_nets [dict keys $nets]]
  return [dict keys $nets]
}

# Cells of the clock network whose master changed: drivers of clock nets, and sinks
proc changed_clock_cells {block cells_before} {
  set changed {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    set inst [$block findInst $name]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  return [lsort -unique $changed]
}

# Setup repair on a routed database. Rebuffering builds each net's tree from its global route, and on the second
# release run's top it stopped the touch-up on a net whose route reached one of its two pins (RSZ-0074, on
# u_broadcast.orbit_width[4]'s output). Where that happens the repair runs again without buffering, from where it
# stopped, and says so.
proc repair_setup_routed {tag args} {
  if {[catch {repair_timing -setup {*}$args} message]} {
    if {![string match "*RSZ-0074*" $message]} {
      error $message
    }
    puts "$tag: setup repair stopped on RSZ-0074 ($message), again without buffering"
    repair_timing -setup {*}$args -skip_buffering
  }
}
