# Detailed routing

source flow/session.tcl
read_physical_views
read_checkpoint 8_global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# ASAP7 has no antenna rules, so the check has nothing to repair
check_antennas -report_file $out_dir/reports/antenna.rpt

write_db $out_dir/9_route.odb
