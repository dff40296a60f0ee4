# Driver upsizing for pins near the slew limit, at the top
#
# Sourced by eco.tcl after repair_design, with the scan ports still free of case analysis. Pins within
# eco_slew_upsize_margin percent of the limit get their driver upsized one step in its own family and Vt, which
# keeps every cell where it is. Repair with a wider margin put new buffers over the partitions instead, which
# legalization moved into the channels; in a trial on run 6's top one such net grew to 95 fF and 786 ps.
# Run 6 read 7 pins up to 168.8 ps after the full route where repair had left them under 152 ps.

set slew_target [expr {$eco_max_transition * (100.0 - $eco_slew_upsize_margin) / 100.0}]
set_max_transition $slew_target [current_design]

# Each master's next size in its own family and Vt
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^([A-Za-z0-9]+?)x(p?[0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family drive fast vt]} {
      set strength [expr {[string index $drive 0] eq "p" ? "0.[string range $drive 1 end]" : $drive}]
      dict lappend sizes $family$vt [list $strength [$master getName]]
    }
  }
}
proc next_size {name} {
  global sizes kit_dont_use
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> family drive fast vt]} {
    return ""
  }
  set strength [expr {[string index $drive 0] eq "p" ? "0.[string range $drive 1 end]" : $drive}]
  foreach candidate [lsort -real -index 0 [dict get $sizes $family$vt]] {
    lassign $candidate other master
    if {$other <= $strength} {
      continue
    }
    set barred 0
    foreach pattern $kit_dont_use {
      if {[string match $pattern $master]} {
        set barred 1
      }
    }
    if {!$barred} {
      return $master
    }
  }
  return ""
}

# Upsize the drivers of the pins over the target, for up to three rounds
for {set round 1} {$round <= 3} {incr round} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [sta::is_clock $pin]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set upsized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set bigger [next_size [get_property $cell ref_name]]
    if {$bigger ne ""} {
      replace_cell $cell $bigger
      incr upsized
    }
  }
  puts [format "eco: slew round %d, drivers of %d nets over %.0f ps, %d upsized" $round [dict size $drivers] $slew_target $upsized]
  if {$upsized == 0} {
    break
  }
}
set_max_transition $eco_max_transition [current_design]
