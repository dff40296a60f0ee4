# Parasitics of a routed checkpoint, in a session of its own, since extraction drops the router's patches from
# the wires that it reads, and the detailed router then stops on the broken nets

set session_corners {SS}
source flow/session.tcl
read_physical_views
read_checkpoint $::env(CHECKPOINT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(SPEF)
