# Common steps of the physical checks

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set level $::env(LEVEL)
set stage [env_or STAGE final]
set build_dir [env_or BUILD_DIR build]
set figure_dir [env_or FIGURE_DIR build/own_checks]
set sdc_dir [env_or SDC_DIR constraints]
set mode [env_or CHECK_MODE ""]
set corner [env_or CHECK_CORNER ""]
set part_name [join [concat $mode $corner] _]
set failures {}
set figures {}
set started [clock seconds]
file mkdir $figure_dir
if {$mode eq ""} {
  file delete $figure_dir/${level}_$check.txt
  puts "$check: $level, stage $stage"
} else {
  puts "$check: $level, $mode mode[expr {$corner eq "" ? "" : " at $corner"}]"
}

proc note {text} {
  global check
  puts "$check: $text"
}

# A failure is printed at once and repeated in the verdict
proc fail {text} {
  global failures
  lappend failures $text
  note "fail: $text"
}

proc figure {name value} {
  global figures
  dict set figures $name $value
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  return $path
}

# Write the figures, print the verdict and leave with its status.
# A run of one mode hands its figures and failures to the run that started it.
proc finish {} {
  global check level figure_dir failures figures started mode part_name
  if {$mode ne ""} {
    set out [open $figure_dir/${level}_$check.$part_name.part w]
    dict for {name value} $figures {
      puts $out [list figure $name $value]
    }
    foreach text $failures {
      puts $out [list fail $text]
    }
    close $out
    exit 0
  }
  set out [open $figure_dir/${level}_$check.txt w]
  dict for {name value} $figures {
    puts $out "figure $name $value"
  }
  close $out
  note "[dict size $figures] figures in $figure_dir/${level}_$check.txt, [expr {[clock seconds] - $started}] s"
  if {[llength $failures]} {
    puts "$check: FAIL [join $failures {; }]"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}

# Run the body of a check, in which a tool error is a failure
proc run_check {body} {
  if {[catch {uplevel #0 $body} message] == 1} {
    fail "tool error: [lindex [split $message \n] 0]"
  }
  finish
}

# Run the tool once for each mode, or for each mode and corner, since OpenSTA holds the constraints of one mode at a time
proc run_each_mode {script runs {tool openroad}} {
  global check level figure_dir
  set modes [env_or MODES ""]
  foreach run $runs {
    lassign $run mode corner
    if {$modes ne "" && $mode ni $modes} {
      continue
    }
    set part $figure_dir/${level}_$check.[join $run _].part
    file delete $part
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set status [catch {exec $tool -no_init -exit -threads 4 $script >@ stdout 2>@ stderr} message]
    unset ::env(CHECK_MODE) ::env(CHECK_CORNER)
    if {![file isfile $part]} {
      fail "the run of $run ended without results[expr {$status ? ": [lindex [split $message \n] 0]" : ""}]"
      continue
    }
    set in [open $part]
    while {[gets $in line] >= 0} {
      lassign $line kind name value
      switch $kind {
        figure { figure $name $value }
        fail { lappend ::failures $name }
        default { fail "$part: unparsed line: $line" }
      }
    }
    close $in
    file delete $part
  }
  finish
}

# Output of a script, for the warnings that it printed
proc capture {body} {
  if {[info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
    set code [catch {uplevel 1 $body} message]
    set log [utl::teeStringEnd]
  } else {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $body} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
  }
  if {$code} {
    error $message
  }
  return $log
}

proc warnings_in {log} {
  return [regexp -all -inline {(?:\[WARNING [A-Z]+-[0-9]+\]|Warning [0-9]+:)[^\n]*} $log]
}

# Parasitics of a level at a corner: one file for each corner, or one extraction for all
proc spef_file {name corner} {
  global build_dir stage
  foreach path [list $build_dir/$name/${stage}_$corner.spef $build_dir/$name/$stage.spef] {
    if {[file isfile $path]} {
      return $path
    }
  }
  error "no parasitics for $name at $corner: neither $build_dir/$name/${stage}_$corner.spef nor $build_dir/$name/$stage.spef exists"
}

# Timing of one level in OpenROAD: every corner, its parasitics and one mode's constraints
proc read_level_timing {corners mode} {
  global level build_dir stage sdc_dir synth_vts macro_masters hard_blocks
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_cell_libs $corner $synth_vts] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner [kit_macro_lib $macro]
    }
    foreach block $hard_blocks {
      read_liberty -corner $corner [require_file $build_dir/$block/views/${block}_$corner.lib]
    }
  }
  read_db [require_file $build_dir/$level/$stage.odb]
  foreach corner $corners {
    set spef [spef_file $level $corner]
    note "parasitics at $corner from $spef"
    set log [capture {read_spef -corner $corner $spef}]
    if {[llength [warnings_in $log]]} {
      error "$spef: [lindex [warnings_in $log] 0]"
    }
  }

  # The port budgets follow the built tree, so the constraints are read after the parasitics
  set ::clock_tree_built 1
  set sdc [require_file $sdc_dir/$level.$mode.sdc]
  set log [capture {read_sdc $sdc}]
  if {[llength [warnings_in $log]]} {
    error "$sdc: [lindex [warnings_in $log] 0]"
  }
  set_propagated_clock [all_clocks]
  note "$mode mode from $sdc, clocks propagated"
}
