# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t

# Liberty names carry the corner and a release date per cell group
proc kit_cell_libs {corner vts} {
  global kit_lib_dir
  set files {}
  foreach vt $vts {
    lappend files $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files [kit_timed_seq_lib $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $files
}

# The clock gates' arcs carry a condition, "(ENA) + (!ENA * SE)", under which OpenSTA passes no clock edge where
# case analysis holds ENA or SE at 1, so the registers behind every gate went untimed in shift mode, as sign-off
# does not leave them (top run 7: scan_in[8] into the register file's shadow chain, no path here, -23.2 ps of hold
# at sign-off). A copy of the sequential library without that condition is written under build/kit.
proc kit_timed_seq_lib {stock} {
  set copy build/kit/[file tail $stock]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $stock]} {
    file mkdir build/kit
    set in [open $stock]
    set text [read $in]
    close $in
    # Flows that start side by side write the same copy: each writes its own file and renames it into place
    set part $copy.new.[pid]
    set out [open $part w]
    puts -nonewline $out [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
    close $out
    file rename -force $part $copy
  }
  return $copy
}

proc kit_seq_lib {corner vt} {
  global kit_lib_dir
  return $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc kit_cell_lefs {vts} {
  global kit_dir
  set files {}
  foreach vt $vts {
    set tag [string map {VT {}} $vt]
    lappend files $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

# fakeram views have one Liberty file for every corner
proc kit_macro_lef {name} {
  global kit_dir
  return $kit_dir/lef/$name.lef
}

proc kit_macro_lib {name} {
  global kit_lib_dir
  return $kit_lib_dir/$name.lib
}

# Cells that no stage may add
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*}

proc vt_suffix {vt} {
  return [string map {LVT L RVT R SLVT SL} $vt]
}

# Clock tree buffers in low Vt, which keeps the insertion delay short
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Filler cells of every Vt; decap cells are left out, since they can break spacing to routed wires
set fill_cells {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL}

# Transition limit that the clock tree is built to at placement, well below the 80 ps that every clock pin
# must meet at SS, since routed clock nets read up to 1.7 times their placed estimate
set cts_max_slew 45
set cts_max_wire 45
set cts_options {}

# Tie cells, with their output pins
set kit_tie_low {TIELOx1_ASAP7_75t_R L}
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
