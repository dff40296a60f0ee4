# Abstract and timing view of a hardened block

# One corner per session, or every view would get the slow corner's clock to output
set session_corners [list $::env(CORNER)]
source flow/session.tcl
read_physical_views
read_checkpoint final

# The constraints leave out the port drivers for a timing view
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints func
read_spef $out_dir/final.spef

file mkdir $out_dir/views
write_timing_model -library_name ${top_module}_$::env(CORNER) -cell_name $top_module \
  $out_dir/views/${top_module}_$::env(CORNER).lib
# The model leaves out the derates, so its setup and hold arcs are recomputed from the derated paths
source flow/view_derate.tcl
derate_view_constraints $out_dir/views/${top_module}_$::env(CORNER).lib [view_clock_pins]
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$top_module.lef
}
