# Landing checks after global placement

source flow/session.tcl
read_physical_views
read_checkpoint 5_global_place
set block [ord::get_db_block]
set mode $::env(MODE)
set failures {}

# Every name in the mode's constraints matches, and every endpoint is constrained
if {[catch {read_constraints $mode} message]} {
  lappend failures $message
} else {
  # OpenSTA passes no clock through a gate whose test enable is held at 1. In shift mode this session
  # holds only the scan flops' enables at 1, so that the gated registers are timed, as signoff times them.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports $scan_enable_port]
    set scan_flops [get_cells -hierarchical * -filter "ref_name =~ SDFH*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
    puts "ci: scan enable held at 1 on [llength $scan_flops] scan flops, left free on the clock gates"
  }
  utl::teeStringBegin
  check_setup -verbose
  set report [utl::teeStringEnd]
  foreach line [split $report \n] {
    if {[string trim $line] ne ""} {
      lappend failures "check_setup in $mode mode: [string trim $line]"
    }
  }
}
puts "ci: $mode constraints read and checked"

# Report the failures and stop
proc finish {} {
  global failures
  foreach failure $failures {
    puts "ci: FAIL $failure"
  }
  if {[llength $failures]} {
    error "ci: [llength $failures] checks failed"
  }
  puts "ci: every check passed"
  exit
}

# The layout is checked once, in the functional session
if {$mode ne "func"} {
  finish
}

# Macros lie inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
puts "ci: [llength $macros] macros checked"

# Legalize in this session only, then check the placement as a whole
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
puts "ci: placement checked"

# Every supply pin reaches the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
puts "ci: power grid checked"

finish
