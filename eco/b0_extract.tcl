# B0 parasitics

# Extract in a session of its own, since extraction drops the router's patches from the wires that it reads
set session_corners {SS}
source eco/b0_session.tcl
read_physical_views
set stage [env_or B0_EXTRACT final]
read_db $out_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
