# Derated input arcs of a partition's timing view, trial

# Writes pso_stress's SS view from the routed layout as flow/abstract.tcl does, then a copy whose setup and hold
# arcs are recomputed from the derated paths of the same session, for comparison (run 8 record, flat timing).
# Run from the repository root: LEVEL=pso_stress openroad -threads 2 -no_init -exit runs/trials/view_derate.tcl

# write_timing_model leaves out set_timing_derate: pso_stress's view of run 7 came out byte for byte the same
# with and without the 5% derates, and gave axi_wready a setup arc of 94.5 ps where the derated paths need
# 118.6 ps. The top then reads every path into a partition about 5% of its inner clock and data paths better
# than flat timing does. This step recomputes each input's setup and hold arc from the derated paths of the
# session (data path from the pin, less the capture clock's latency, plus the register's own check) and writes
# them into the view. Clock-to-output arcs are cell delays, which the top derates itself.
# The trial's two procedures are now the flow's own (flow/view_derate.tcl), which also reads the set_max_delay paths
# into registers and several clocks; for stress's single clock they give the trial's arcs.
source flow/view_derate.tcl

# Plain view, then the derated copy
set session_corners [list SS]
source flow/session.tcl
read_physical_views
read_checkpoint final
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints func
read_spef $out_dir/final.spef
file mkdir $out_dir/trial_views
write_timing_model -library_name ${top_module}_SS -cell_name $top_module $out_dir/trial_views/plain.lib
file copy -force $out_dir/trial_views/plain.lib $out_dir/trial_views/derated.lib
derate_view_constraints $out_dir/trial_views/derated.lib clk
