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

# Weak buffers on the top's long wires. The ECO's repair put BUFx2 repeaters on the channel wires of its worst paths
# on the fourth release run's partitions with the views of commit e550114: u_config.return_stage[49] into
# u_message.fetch_data[17] through a BUFx2 that the legalizer had moved into the south channel, whose wire the
# ECO's route then took north round slice 0 (78.5 fF, 402 ps of slew, 1,081 ps on the OA222 behind it, -761.8 ps),
# stress's status_overrun into the register file through three (-60.2 ps), and u_broadcast into slice 3 (-39.8 ps).
# In the fourth run itself the two pins over the slew limit and the flat-timing miss were BUFx3 fed by BUFx2 wire
# buffers. So in the ECO every BUFx2 and BUFx3 that its own repair has just put on a wire (a net on either side has
# no route yet) becomes a BUFx6f of its Vt, and on routed wires (the touch-up, B0) every one whose output edge is
# slower than weak_buffer_slew ps; slew and setup repair may then not insert or size to either until hold repair
# (the ECO allows them again in flow/eco_launch.tcl; the touch-up's hold repair does without them). The B0 scripts
# bar the same two at the top. Upsizing every BUFx2 and BUFx3 over 50 ps of the ECO's layout (1,947 of 5,090) moved
# cells up to 81.6 um in legalization, and its incremental global route then had not ended after 26 minutes; with
# only the new ones over 50 ps (33), wire15311 stayed, since its new net had no wire to read yet (-765.1 ps).
set weak_buffer_slew 150
set weak_buffer_masters [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
set weak_routed [expr {[info exists touch_mode] || [info exists b0_mode]}]
set weak_upsized 0
foreach cell [get_cells -filter "ref_name =~ BUFx2_ASAP7_75t_* || ref_name =~ BUFx3_ASAP7_75t_*"] {
  if {[string match hold* [get_full_name $cell]]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "direction==output"]
  if {[sta::is_clock $pin]} {
    continue
  }
  if {$weak_routed} {
    if {[get_property $pin slew_max] <= $weak_buffer_slew} {
      continue
    }
  } else {
    set routed 1
    foreach side [list $pin [get_pins -of_objects $cell -filter "direction==input"]] {
      if {[[sta::sta_to_db_net [get_nets -of_objects $side]] getWire] eq "NULL"} {
        set routed 0
      }
    }
    if {$routed} {
      continue
    }
  }
  regexp {_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name] vt
  replace_cell $cell BUFx6f$vt
  incr weak_upsized
}
set_dont_use $weak_buffer_masters
puts "eco: $weak_upsized weak buffers upsized to BUFx6f ([expr {$weak_routed ? "output slew over $weak_buffer_slew ps" : "new in this session"}]); BUFx2 and BUFx3 barred from slew and setup repair"

# A driver at its largest size that still misses drives too much wire. A buffer with four loads or more is split
# in two, each copy at the centre of half its loads; any other driver gets a repeater halfway to its loads'
# centre. Trial on run 7's top: a BUFx24 with 41 loads and an AO21x2 with one load 55 um away stayed over 160 ps.
set slew_split [dict create]

# A name that no instance (or net) of the block has yet, since B0 runs this again on a database that the A0 ECO
# already split (release run: dbInst_create returned NULL for a second copy of one name)
proc free_name {block name {kind inst}} {
  set find [expr {$kind eq "inst" ? "findInst" : "findNet"}]
  set candidate $name
  for {set index 1} {[$block $find $candidate] ne "NULL"} {incr index} {
    set candidate ${name}_$index
  }
  return $candidate
}

proc split_slow_net {inst} {
  set block [ord::get_db_block]

  # Leave a partition's output nets to repair_design, since a partition has many outputs and its origin is no pin
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set out_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out_net [$iterm getNet]
    }
  }
  if {$out_net eq "NULL" || [llength [$out_net getBTerms]] || [$out_net getSigType] ne "SIGNAL"} {
    return 0
  }
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set master [$inst getMaster]
  set buffer [regexp {^BUF} [$master getName]]
  if {$buffer && [llength $sinks] >= 4} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set moved [lrange $sinks $half end]
    set copy [odb::dbInst_create $block $master [free_name $block [$inst getName]_split]]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
  } else {
    set moved $sinks
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] [free_name $block [$inst getName]_repeater]]
    [$copy findITerm A] connect $out_net
  }
  if {![llength $moved]} {
    return 0
  }
  set copy_net [odb::dbNet_create $block [free_name $block [$out_net getName]_split net]]
  [$copy findITerm Y] connect $copy_net
  foreach sink $moved {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set x [expr {[tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 0}]] / [llength $moved]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / [llength $moved]}]
  if {!$buffer || [llength $sinks] < 4} {
    lassign [$inst getLocation] dx dy
    set x [expr {($x + $dx) / 2}]
    set y [expr {($y + $dy) / 2}]
  }
  $copy setLocation $x $y
  $copy setOrient R0
  $copy setPlacementStatus PLACED
  puts "eco: slew split of [$inst getName]: [llength $moved] of [llength $sinks] loads on [$copy getName]"
  return 1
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
  set split 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set bigger [next_size [get_property $cell ref_name]]
    if {$bigger ne ""} {
      replace_cell $cell $bigger
      incr upsized
    } elseif {![dict exists $slew_split $name] && [split_slow_net [sta::sta_to_db_inst $cell]]} {
      dict set slew_split $name 1
      incr split
    }
  }
  puts [format "eco: slew round %d, drivers of %d nets over %.0f ps, %d upsized, %d split" $round [dict size $drivers] \
    $slew_target $upsized $split]
  if {$upsized + $split == 0} {
    break
  }
}
set_max_transition $eco_max_transition [current_design]
