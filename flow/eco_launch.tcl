# Useful skew for the paths that the ECO's setup repair leaves short, at a level with hardened blocks.
# Sourced by eco.tcl in func mode after the setup repair, with the wires as extracted.
#
# A register that launches such a path moves one level up its clock tree, from its leaf buffer's output to that
# buffer's input, so that it launches earlier by the leaf buffer's delay. It moves only where every one of its own
# data inputs keeps eco_launch_spare ps of setup slack beyond the path's shortfall, since it then also captures
# earlier. Paths that start at it and become short of hold are mended by the hold repair that follows.

# Hold repair that follows may use the weak buffers again, which flow/eco_slew.tcl barred from slew and setup repair
if {[info exists weak_buffer_masters]} {
  unset_dont_use $weak_buffer_masters
}

if {![info exists eco_launch_spare]} {
  set eco_launch_spare 45
}

# Paths into a hardened block's pins take a wider margin, since flat timing read them up to 32 ps worse than the
# block's timing view (run 6: u_broadcast into stress's block-sum settings, -38.9 ps flat, -6.6 ps at sign-off)
if {![info exists eco_launch_margin]} {
  set eco_launch_margin $eco_setup_margin
}

proc launch_pin {name} {
  return [get_pins $name]
}
proc launch_report {script} {
  utl::redirectStringBegin
  uplevel 1 $script
  return [utl::redirectStringEnd]
}

# The endpoints short of the margin, with their slack and the register that launches them
set short [launch_report {
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max [expr {max($eco_setup_margin, $eco_launch_margin)}] -format end
}]
set launchers [dict create]
foreach line [split $short "\n"] {
  if {![regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
    continue
  }
  set cell [get_cells -quiet -of_objects [get_pins -quiet $endpoint]]
  set margin [expr {[llength $cell] && [[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? $eco_launch_margin : $eco_setup_margin}]
  if {$slack >= $margin} {
    continue
  }
  set path [launch_report {report_checks -path_delay max -to [launch_pin $endpoint] -format short}]
  if {![regexp {Startpoint: (\S+)} $path -> start]} {
    continue
  }
  set shortfall [expr {$margin - $slack}]
  if {![dict exists $launchers $start] || [dict get $launchers $start] < $shortfall} {
    dict set launchers $start $shortfall
  }
}

set launch_pulled 0
foreach start [dict keys $launchers] {
  set cell [get_cells -quiet $start]
  if {![llength $cell]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if { [$inst findITerm CLK] eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  # the setup slack at each of its data inputs
  set spare 1e9
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name in {CLK SE} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set report [launch_report {report_checks -path_delay max -to [launch_pin $start/$name] -format end}]
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $report -> slack]} {
      set spare [expr {min($spare, $slack)}]
    }
  }
  set needed [expr {[dict get $launchers $start] + $eco_launch_spare}]
  if {$spare < $needed} {
    puts [format "eco: launch register %s short by %.1f ps keeps its clock, its inputs have %.1f ps" $start \
      [dict get $launchers $start] $spare]
    continue
  }
  set iterm [$inst findITerm CLK]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect [[[$driver getInst] findITerm A] getNet]
      incr launch_pulled
      puts [format "eco: launch register %s short by %.1f ps pulled up from %s, its inputs have %.1f ps" $start \
        [dict get $launchers $start] [[$driver getInst] getName] $spare]
      break
    }
  }
}
puts "eco: [dict size $launchers] registers launch paths short of $eco_setup_margin ps ($eco_launch_margin ps into blocks), $launch_pulled pulled up one level"
