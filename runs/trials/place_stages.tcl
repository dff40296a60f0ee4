# Pipeline stages spread along the wire to their loads, after global placement: trial, not part of the flow
#
# Sourced by global_place.tcl right after global_placement in a trial clone, with stage_pipelines {u_broadcast}
# set in the top's settings: units whose registers form pipelines of equal depth into the partitions (runs/closure.rst,
# Spreading the broadcast's stages). The placer put every stage of u_broadcast beside the one before it, at the west
# end of the channel (second release run: the last stage at x = 98 to 108 um), so that the last stage's wire to
# stress was about 540 um long against stress's 300 ps set budget. Each register of a last stage (one that drives
# partition pins) moves to the mean x of the partition pins that it drives; the stages before it, back to the first
# register of its chain, which stays where the placer put it, move to even steps between the two, each with the
# logic between it and the stage before. Rows stay where the placer put them, and detailed placement legalizes.
# The timing-driven placement buffers the last stages' long nets; those buffers come off, so that repair buffers the
# nets again from the new places (trial without: the last stage stayed beside slice 0's pin, which its first
# buffer's net reached, while the far partitions lay beyond three levels of buffers).

proc stage_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Registers of the unit and partition pins that an output reaches through buffers and inverters, and up to three
# other gates; with the buffers on the way, since the timing-driven placement buffers the long nets
proc stage_is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc stage_loads {inst unit depth} {
  set registers {}
  set pins {}
  set buffers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[[$next getMaster] isBlock]} {
        lappend pins $load
      } elseif {[stage_is_register $next]} {
        if {[string match "$unit.*" [$next getName]] && [[$load getMTerm] getName] eq "D"} {
          lappend registers $next
        }
      } elseif {[stage_is_buffer $next] || $depth < 3} {
        if {[regexp {^BUF} [[$next getMaster] getName]]} {
          lappend buffers $next
        }
        lassign [stage_loads $next $unit [expr {[stage_is_buffer $next] ? $depth : $depth + 1}]] more_registers more_pins more_buffers
        lappend registers {*}$more_registers
        lappend pins {*}$more_pins
        lappend buffers {*}$more_buffers
      }
    }
  }
  return [list $registers $pins $buffers]
}

# Take a buffer out, its loads onto its input net, so that repair buffers the net again from the new places
proc stage_unbuffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return 1
}

# The unit's register that feeds a register's D through up to three gates, and the gates on the way
proc stage_before {inst unit} {
  set gates {}
  set front [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach iterm $front {
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} {
          continue
        }
        if {[stage_is_register $source]} {
          if {[string match "$unit.*" [$source getName]]} {
            return [list $source $gates]
          }
          continue
        }
        lappend gates $source
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return [list "" {}]
}

proc place_stages {unit} {
  set block [ord::get_db_block]
  set moved 0
  set chains 0
  set longest 0
  set unbuffered 0
  set tree_buffers {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match "$unit.*" [$inst getName]] || ![stage_is_register $inst]} {
      continue
    }
    lassign [stage_loads $inst $unit 0] registers pins buffers
    if {![llength $pins]} {
      continue
    }
    # The mean x of the partition pins that the last stage drives
    set xs {}
    foreach pin $pins {
      set box [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
      lassign [[$pin getInst] getLocation] px py
      lappend xs [expr {$px + ([$box xMin] + [$box xMax]) / 2}]
    }
    set target [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]

    # The chain back to its first register
    set chain [list [list $inst {}]]
    set seen [dict create [$inst getName] 1]
    while {1} {
      lassign [stage_before [lindex $chain 0 0] $unit] before gates
      if {$before eq "" || [dict exists $seen [$before getName]]} {
        break
      }
      dict set seen [$before getName] 1
      lset chain 0 1 $gates
      set chain [linsert $chain 0 [list $before {}]]
    }
    set count [llength $chain]
    if {$count < 2} {
      continue
    }
    incr chains
    set longest [expr {max($longest, $count)}]
    lappend tree_buffers {*}$buffers
    lassign [[lindex $chain 0 0] getLocation] first_x
    for {set index 1} {$index < $count} {incr index} {
      lassign [lindex $chain $index] register gates
      set x [expr {round($first_x + ($target - $first_x) * $index / double($count - 1))}]
      foreach cell [concat [list $register] $gates] {
        lassign [$cell getLocation] old_x old_y
        $cell setLocation $x $old_y
        incr moved
      }
    }
  }
  # The buffers that placement put on the last stages' nets served the old places
  foreach buffer [lsort -unique $tree_buffers] {
    incr unbuffered [stage_unbuffer $buffer]
  }
  puts "place_stages: $unit, $chains chains of up to $longest registers, $moved cells moved along the channel, $unbuffered buffers taken off the last stages' nets"
}

foreach unit $stage_pipelines {
  place_stages $unit
}
