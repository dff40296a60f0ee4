# Clock slew at every pin of the clock tree

set check clock_slew
source scripts/check_common.tcl
if {$mode eq ""} {
  run_each_mode [info script] {func shift}
}
source flow/kit.tcl
source flow/$level.cfg.tcl
set_thread_count 4

# The specification's limit
set limit 80.0
set corners {SS TT FF}

run_check {
  read_level_timing $corners $mode

  # Pins of the clock network: ports, buffers, inverters, gates, muxes, register, SRAM and partition clock pins
  set pins {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no pin lies on a clock network"
  }
  note "[llength $pins] clock network pins"

  # Worst slew of each pin, rise or fall, at each corner
  set over_file $figure_dir/${level}_clock_slew_$mode.rpt
  set out [open $over_file w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach pin $pins {
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set value [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 3]]
          if {![string is double -strict $value]} {
            error "unparsed slew '$value' at [get_full_name $pin]"
          }
          set slew [expr {max($slew, $value)}]
        }
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
    set over [lsort -real -decreasing -index 0 $over]
    foreach entry $over {
      puts $out [format "%s %s %.1f %s" $mode $corner {*}$entry]
    }
    note [format "%s %s: worst %.1f ps at %s, %d of %d pins over %.0f ps" $mode $corner $worst $worst_pin [llength $over] [llength $pins] $limit]
    foreach entry [lrange $over 0 9] {
      note [format "  over %.1f ps %s" {*}$entry]
    }
    if {[llength $over] > 10} {
      note "  and [expr {[llength $over] - 10}] more in $over_file"
    }
    figure ${mode}_${corner}_worst_ps [format %.1f $worst]
    figure ${mode}_${corner}_pins_over [llength $over]
    figure ${mode}_${corner}_pins [llength $pins]
    if {[llength $over]} {
      fail [format "%d pins over %.0f ps in %s mode at %s, worst %.1f ps at %s" [llength $over] $limit $mode $corner $worst $worst_pin]
    }
  }
  close $out
}
