# Abstract and timing view of a hardened block

# One corner per session, or every view would get the slow corner's clock to output
set session_corners [list $::env(CORNER)]
source flow/session.tcl
read_physical_views
read_checkpoint 6_place

# The constraints leave out the port drivers for a timing view
set ::timing_model_view 1
read_constraints func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir $out_dir/views
write_timing_model -library_name ${top_module}_$::env(CORNER) -cell_name $top_module \
  $out_dir/views/${top_module}_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$top_module.lef
}
