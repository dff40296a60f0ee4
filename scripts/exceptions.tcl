# Timing exceptions and their endpoints

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set level [env_or LEVEL pso_top]
set stage [env_or STAGE final]
set build_dir [env_or BUILD_DIR build]
set sdc_dir [env_or SDC_DIR constraints]
set report_dir [env_or FIGURE_DIR build/own_checks]
set mode [env_or EXCEPTION_MODE ""]

# Run each mode in a session of its own, since OpenSTA holds one mode's constraints at a time
if {$mode eq ""} {
  file mkdir $report_dir
  set report $report_dir/${level}_exceptions.rpt
  file delete $report
  set exceptions 0
  set endpoints 0
  foreach mode [env_or MODES {func shift}] {
    set summary $report_dir/${level}_exceptions_$mode.txt
    file delete $summary
    set ::env(EXCEPTION_MODE) $mode
    set status [catch {exec openroad -threads 4 -no_init -exit [info script] >@ stdout 2>@ stderr} message]
    unset ::env(EXCEPTION_MODE)
    if {$status || ![file isfile $summary]} {
      puts "exceptions: FAIL the $mode run ended without results[expr {$status ? ": [lindex [split $message \n] 0]" : ""}]"
      exit 1
    }
    set in [open $summary]
    set text [read $in]
    close $in
    if {![regexp {(?n)^total (\d+) (\d+)$} $text -> mode_exceptions mode_endpoints]} {
      puts "exceptions: FAIL $summary has no total line"
      exit 1
    }
    incr exceptions $mode_exceptions
    incr endpoints $mode_endpoints
    set out [open $report a]
    puts -nonewline $out $text
    close $out
    file delete $summary
  }
  puts "exceptions: $level, $exceptions exceptions covering $endpoints endpoints over every mode, listed in $report"
  exit 0
}

source flow/kit.tcl
source flow/$level.cfg.tcl
suppress_message STA 1212
set_thread_count 4

proc require_file {path} {
  if {![file isfile $path]} {
    puts "exceptions: FAIL $path does not exist"
    exit 1
  }
  return $path
}

# Read the slow corner only: which endpoints an exception covers does not depend on the corner
foreach lib [kit_cell_libs SS $synth_vts] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty [kit_macro_lib $macro]
}
foreach block $hard_blocks {
  read_liberty [require_file $build_dir/$block/views/${block}_SS.lib]
}
read_db [require_file $build_dir/$level/$stage.odb]
puts "exceptions: $level $mode mode, $build_dir/$level/$stage.odb"

# Record each exception with its line, and leave it out of the constraints.
# An exception that is not applied leaves its paths timed, so the path search below finds them.
set recorded {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command {}
  proc ::$command {args} [format {
    lappend ::recorded [list %s $::sta::include_line $args]
  } $command]
}

# Read the constraints, where a name that matches nothing is an error
set sdc [require_file $sdc_dir/$level.$mode.sdc]
set ::clock_tree_built 1
utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$status} {
  puts "exceptions: FAIL $sdc: [lindex [split $message \n] 0]"
  exit 1
}
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
  puts "exceptions: FAIL $sdc: $warning"
  exit 1
}
set in [open $sdc]
set sdc_lines [split [read $in] \n]
close $in

# Reason of an exception: the comment lines above its command, or above the first of its group
proc reason_of {line} {
  global sdc_lines
  set index [expr {$line - 1}]
  while {$index > 0 && ![string match "#*" [string trim [lindex $sdc_lines $index]]]} {
    incr index -1
  }
  set comment {}
  while {$index >= 0 && [string match "#*" [string trim [lindex $sdc_lines $index]]]} {
    set comment [linsert $comment 0 [string trim [string range [string trim [lindex $sdc_lines $index]] 1 end]]]
    incr index -1
  }
  return [join $comment " "]
}

# Find the paths that an exception names, with the endpoints that they reach
set rows {}
set total 0
set excepted {}
foreach exception $recorded {
  lassign $exception command line arguments
  set search {}
  set flags {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend search $word [lindex $arguments [incr index]]
    } elseif {$word eq "-comment"} {
      incr index
    } elseif {[string match -* $word]} {
      lappend flags $word
    }
  }
  switch $command {
    set_false_path {
      set side [expr {"-hold" in $flags ? "min" : "-setup" in $flags ? "max" : "min_max"}]
    }
    set_max_delay { set side max }
    set_min_delay { set side min }
    set_multicycle_path { set side [expr {"-hold" in $flags ? "min" : "max"}] }
  }
  set ends [find_timing_paths {*}$search -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -unconstrained]
  set names {}
  foreach end $ends {
    dict set names [get_full_name [get_property $end endpoint]] 1
  }
  set names [lsort -dictionary [dict keys $names]]
  foreach name $names {
    dict set excepted $name 1
  }
  incr total [llength $names]
  set text [string trim [lindex $sdc_lines [expr {$line - 1}]]]
  lappend rows [list $line $command $names $text [reason_of $line]]
  puts [format "exceptions: %s line %d, %s %s, %d endpoints, for example %s" $mode $line $command $side [llength $names] \
    [expr {[llength $names] ? [lindex $names 0] : "none"}]]
}
puts [format "exceptions: %s mode, %d exceptions, %d excepted endpoints, %d of them distinct" $mode [llength $recorded] $total [dict size $excepted]]

# Write the mode's rows for the report
set out [open $report_dir/${level}_exceptions_$mode.txt w]
foreach row $rows {
  lassign $row line command names text reason
  puts $out "$mode $sdc:$line $command, [llength $names] endpoints"
  puts $out "  $text"
  puts $out "  reason: $reason"
  foreach name $names {
    puts $out "    $name"
  }
}
puts $out "total [llength $recorded] $total"
close $out
