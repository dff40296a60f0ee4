# Synthesis

yosys -import
set level $::env(LEVEL)
set rtl_dir $::env(RTL_DIR)
set out_dir build/$level
source flow/kit.tcl
source flow/$level.cfg.tcl
file mkdir $out_dir/reports

# Read cell and macro views as black boxes
set libs [kit_cell_libs SS $synth_vts]
foreach lib $libs {
  read_liberty -lib $lib
}
foreach macro $macro_masters {
  read_liberty -lib [kit_macro_lib $macro]
}

# Elaborate the RTL, with the hardened blocks as black boxes
set slang_args [list -D SYNTHESIS --top $top_module]
foreach block $hard_blocks {
  lappend slang_args --blackboxed-module $block
}
foreach file $rtl_files {
  lappend slang_args $rtl_dir/$file
}
read_slang {*}$slang_args
hierarchy -check -top $top_module

# Keep the registers that the level's settings name, which synthesis would otherwise merge with their equals
if {[info exists keep_registers]} {
  yosys proc
  foreach pattern $keep_registers {
    set kept [list w:$pattern %ci1:+\$dff,\$sdff,\$adff,\$aldff\[Q\] t:\$dff t:\$sdff %u t:\$adff %u t:\$aldff %u %i]
    select -assert-min 1 {*}$kept
    setattr -set keep 1 {*}$kept
  }
}

# slang hands each black box instance the block's generate variables as parameters, which no netlist reader takes
foreach block $hard_blocks {
  set dump [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$block
  }
}

# Tag each register with the RTL unit that it comes from, since the flat netlist names a register after its
# output net, which is often the parent's net (run 5: the register file's shadow copies named shadow_*).
# Selection patterns read brackets as character classes, so names are matched with ? in their place.
if {[info exists keep_unit_names] && $keep_unit_names} {
  yosys proc
  set registers [tee -q -s result.string select -list t:\$dff t:\$sdff t:\$adff t:\$dffe t:\$sdffe t:\$sdffce t:\$adffe t:\$aldff t:\$dffsr]
  set units {}
  foreach line [split $registers "\n"] {
    set cell [lindex [split [string trim $line] /] 1]
    if {![regexp {^\$driver\$(.+)\.[^.]+$} $cell -> path]} {
      continue
    }
    if {![dict exists $units $path]} {
      dict set units $path [dict size $units]
    }
    setattr -set unit_id [dict get $units $path] $top_module/[string map {[ ? ] ?} $cell]
  }
  puts "synth: registers tagged in [dict size $units] units"
}

# Strip assertions and prints
chformal -remove
delete t:\$print

# Run generic synthesis without ABC
synth -top $top_module -flatten -noabc
opt -purge

# Name every flop after its register before mapping
splitnets
yosys rename -wire t:\$_*DFF*

# Prefix each tagged flop with its unit's instance path, where its name lacks it
if {[info exists keep_unit_names] && $keep_unit_names} {
  set renamed 0
  yosys cd $top_module
  dict for {path id} $units {
    foreach line [split [tee -q -s result.string select -list a:unit_id=$id t:\$_*DFF* %i] "\n"] {
      set cell [string trim $line]
      set cell [string range $cell [expr {[string first / $cell] + 1}] end]
      if {$cell eq "" || [string first "$path." $cell] == 0} {
        continue
      }
      # A name from a parent unit's net loses that parent's prefix first
      set local $cell
      set parts [split $path .]
      for {set depth [expr {[llength $parts] - 1}]} {$depth > 0} {incr depth -1} {
        set parent [join [lrange $parts 0 [expr {$depth - 1}]] .]
        if {[string first "$parent." $cell] == 0} {
          set local [string range $cell [string length "$parent."] end]
          break
        }
      }
      yosys rename $cell "$path.$local"
      incr renamed
    }
  }
  yosys cd ..
  puts "synth: $renamed flops renamed after their units"
}

# Map flops to DFFHQNx1, which has a scan twin
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [kit_seq_lib SS [lindex $synth_vts 0]] {*}$dont_use_args
opt

# Map logic for delay at the clock period
setundef -zero
set constraint_file $out_dir/abc.constr
set fh [open $constraint_file w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_[vt_suffix [lindex $synth_vts 0]]"
puts $fh "set_load 3.9"
close $fh
set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
abc -D $synth_period_ps {*}$abc_libs {*}$dont_use_args -constr $constraint_file
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
set suffix [vt_suffix [lindex $synth_vts 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
insbuf -buf BUFx2_ASAP7_75t_$suffix A Y
opt_clean -purge

# Check and report
tee -o $out_dir/reports/synth_check.txt check -mapped
set stat_libs {}
foreach lib $libs {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
