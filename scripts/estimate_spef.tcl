# Parasitics estimated from placement

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place"}]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
if {$stage eq "final"} {
  error "estimate_spef: the final stage has extracted parasitics"
}
source flow/kit.tcl
source flow/$level.cfg.tcl
set_thread_count 4
suppress_message STA 1212

# Read one corner, since the estimate uses the same layer resistance and capacitance at every corner
define_corners SS
foreach lib [kit_cell_libs SS $synth_vts] {
  read_liberty -corner SS $lib
}
foreach macro $macro_masters {
  read_liberty -corner SS [kit_macro_lib $macro]
}
foreach block $hard_blocks {
  read_liberty -corner SS $build/$block/views/${block}_SS.lib
}
read_db $build/$level/$stage.odb

# Estimate with the flow's wire models and write one file for every corner
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $build/$level/$stage.spef
puts "estimate_spef: $build/$level/$stage.spef written from placement, not extracted"
