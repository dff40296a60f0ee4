# Top outline, partitions, regions and pins

# Partitions are placed on multiples of 0.144 um in x and 0.048 um in y, so that their M3, M4 and M5 pins stay on the top's tracks
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc round_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set slices [instances_of pso_slice]
set stress [instances_of pso_stress]
if {[llength $slices] != 4 || [llength $stress] != 1} {
  error "floorplan: expected 4 pso_slice and 1 pso_stress, found [llength $slices] and [llength $stress]"
}
set slice_master [[ord::get_db] findMaster pso_slice]
set stress_master [[ord::get_db] findMaster pso_stress]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set stress_width [expr {[$stress_master getWidth] / 1000.0}]
set partition_height [expr {max([$slice_master getHeight], [$stress_master getHeight]) / 1000.0}]

# West region, the slices and stress from west to east, and the east strip
set partition_y [round_down [expr {$bottom_margin_rows * 0.27 + $south_channel}] 0.048]
set x [round_up [expr {$west_region + $partition_gap}] 0.144]
set partition_x {}
foreach name $slices {
  lappend partition_x $name $x
  set x [round_up [expr {$x + $slice_width + $partition_gap}] 0.144]
}
lappend partition_x $stress $x
set stress_end [expr {$x + $stress_width}]
set sites [expr {int(ceil(($stress_end + $east_strip) / 0.054 - 1e-6)) - $side_margin_sites}]
set rows [expr {int(ceil(($partition_y + $partition_height + $north_strip) / 0.27 - 1e-6)) - $bottom_margin_rows}]

initialize_outline $sites $rows
foreach {name x} $partition_x {
  fix_macro $name $x $partition_y R0
}
puts [format "floorplan: south channel %.3f um, north strip %.3f um, east strip %.3f um" \
  [expr {$partition_y - $core_bottom}] [expr {$core_top - $partition_y - $partition_height}] [expr {$core_right - $stress_end}]]

# A region for registers that match the patterns, with the logic that feeds them up to the next register,
# clock gate or partition
proc is_register {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}
proc fence_region {name box patterns} {
  global block
  set registers {}
  foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  fence_registers $name $box $registers
}
proc fence_registers {name box registers} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {um $value}]
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst $registers {
    dict set members [$inst getName] $inst
  }
  set front [dict values $members]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set source [$driver getInst]
          set master [$source getMaster]
          if {![$driver isOutputSignal] || [$master isBlock] || [is_register $master] || [string match ICG* [$master getName]] ||
              [dict exists $members [$source getName]] || [$source getGroup] ne "NULL"} {
            continue
          }
          dict set members [$source getName] $source
          lappend next $source
        }
      }
    }
    set front $next
  }
  dict for {member inst} $members {
    $group addInst $inst
  }
  puts "floorplan: [dict size $members] instances in the region $name"
}

# Region of the top's own logic: its units' registers and the logic that feeds them, leaving the channel pipelines free
set patterns [concat [lmap unit $west_region_units {string cat $unit .*}] $west_region_registers]
fence_region top_logic [list $core_left $core_bottom $west_region $core_top] $patterns

# Region in the east strip for the flag that gates the AXI4 valids beside their ports
fence_region axi_valid [list [expr {$stress_end + $macro_halo}] $core_bottom $core_right $core_top] $east_strip_registers

# Region in the channel below stress's configuration pins for the configuration port's stages next to stress
set stress_x [dict get $partition_x $stress]
set pin_xs {}
foreach mterm [$stress_master getMTerms] {
  if {[string match cfg_* [$mterm getName]]} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lappend pin_xs [expr {$stress_x + ([$box xMin] + [$box xMax]) / 2000.0}]
  }
}
set port_left [expr {max($stress_x, [tcl::mathfunc::min {*}$pin_xs] - 5.0)}]
set port_right [expr {min($stress_end, [tcl::mathfunc::max {*}$pin_xs] + 5.0)}]
fence_region stress_port [list $port_left $core_bottom $port_right [expr {$partition_y - $macro_halo}]] $stress_port_registers

# Location of a partition pin in die coordinates
proc partition_pin {inst pin} {
  set mterm [[$inst getMaster] findMTerm $pin]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lassign [$inst getLocation] x y
  return [list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 1000.0}] [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 1000.0}]]
}

# Partition pin that a port's net reaches, directly or through the gate that drives the port
# (the AXI4 valids pass an AND gate with the reset flag)
proc partition_pin_of {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return [list [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
  }
  error "floorplan: port $port reaches no partition pin"
}

# Regions in the channel at the middle of the partition pins that a last stage drives. The broadcast's last stage
# drives pins of all five partitions, from x = 54 um in slice 0 to 750 um in stress, and the placer put it at the
# channel's west end with the stages before it (second release run: the last stage at x = 98 to 108 um, so that
# its wire to stress's set pins was about 640 um long and took 513 ps at SS against stress's 300 ps set budget,
# -17.4 ps after the top's touch-up). Each register that matches centre_region_registers goes into a region
# centre_region_width wide, centred on the middle of the lowest and highest x of the partition pins that its
# output reaches through buffers and inverters; registers with the same partitions share a region, at the mean of
# their middles. A region that would overlap one of the regions above moves beside it.
proc pins_reached {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend pins $iterm
    } elseif {$depth < 8 && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[pins_reached [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $pins
}
set centre_groups {}
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set matched 0
  foreach pattern $centre_region_registers {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins {*}[pins_reached [$iterm getNet] 0]
    }
  }
  if {![llength $pins]} {
    error "floorplan: [$inst getName] matches centre_region_registers but reaches no partition pin"
  }
  set xs {}
  set partitions {}
  foreach pin $pins {
    lassign [partition_pin [$pin getInst] [[$pin getMTerm] getName]] x y
    lappend xs $x
    lappend partitions [[$pin getInst] getName]
  }
  set key [join [lsort -unique $partitions] +]
  dict lappend centre_groups $key [list $inst [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]
}
set channel_regions {}
foreach name {top_logic axi_valid stress_port} {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  lappend channel_regions [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
}
set index 0
dict for {key entries} $centre_groups {
  set middles [lmap entry $entries {lindex $entry 1}]
  set middle [expr {[::tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set left [expr {$middle - $centre_region_width / 2.0}]
  set right [expr {$middle + $centre_region_width / 2.0}]
  foreach span $channel_regions {
    lassign $span span_left span_right
    if {$left < $span_right && $right > $span_left} {
      if {$middle >= ($span_left + $span_right) / 2.0} {
        set left $span_right
        set right [expr {$left + $centre_region_width}]
      } else {
        set right $span_left
        set left [expr {$right - $centre_region_width}]
      }
    }
  }
  set left [expr {max($left, $core_left)}]
  set right [expr {min($right, $core_right)}]
  puts [format "floorplan: centre region %d for %d registers driving %s, x %.3f to %.3f um (middle of their pins %.3f um)" \
    $index [llength $entries] $key $left $right $middle]
  fence_registers centre_$index [list $left $core_bottom $right [expr {$partition_y - $macro_halo}]] [lmap entry $entries {lindex $entry 0}]
  lappend channel_regions [list $left $right]
  incr index
}

# Pixel streams straight above and below the slice pins that they feed
foreach port [ports pix_in0_valid pix_in0_sof pix_in0_eol pix_in0_data pix_in1_valid pix_in1_sof pix_in1_eol pix_in1_data \
    pix_in2_valid pix_in2_sof pix_in2_eol pix_in2_data pix_in3_valid pix_in3_sof pix_in3_eol pix_in3_data] {
  lassign [partition_pin_of $port] inst pin
  place_edge_pin $port north [lindex [partition_pin $inst $pin] 0] M3
}
foreach port [ports pix_out0_valid pix_out0_sof pix_out0_eol pix_out0_data pix_out1_valid pix_out1_sof pix_out1_eol pix_out1_data \
    pix_out2_valid pix_out2_sof pix_out2_eol pix_out2_data pix_out3_valid pix_out3_sof pix_out3_eol pix_out3_data] {
  lassign [partition_pin_of $port] inst pin
  place_edge_pin $port south [lindex [partition_pin $inst $pin] 0] M3
}

# AXI4 ports level with the stress pins across the east strip
foreach bterm [$block getBTerms] {
  if {[string match axi_* [$bterm getName]]} {
    lassign [partition_pin_of [$bterm getName]] inst pin
    place_edge_pin [$bterm getName] east [lindex [partition_pin $inst $pin] 1] M4
  }
}

# Clock trunk fed at the middle of the south edge
set middle [expr {$die_width / 2}]
spread_pins clk south [expr {$middle - 0.5}] [expr {$middle + 0.5}] M3

# Ring, resets and scan on the west edge
spread_pins [ports ring_in_valid ring_in_flit ring_clk ring_rst_n ring_out_valid ring_out_flit] west \
  [expr {$core_top - 70.0}] [expr {$core_top - 2.0}] M4
spread_pins [ports rst_n scan_mode scan_en scan_in scan_out] west [expr {$core_bottom + 2.0}] [expr {$core_bottom + 40.0}] M4
