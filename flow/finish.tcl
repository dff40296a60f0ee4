# Fill, final views and parasitics

set session_corners {SS}
source flow/session.tcl
read_physical_views
read_checkpoint 9_eco

# Fill the rows with filler cells only, since decap cells placed after routing can break spacing to wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# A net that bears the name of an instance reads as that instance's pin in SPEF ("name:node"), so that sign-off
# found no parasitics on 211 of the top's clock nets in run 5, whose buffers and nets the clock tree and ECO
# stages had named alike. Such nets are renamed here, which changes no wire.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances of the same name"

# Write the final views before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_pg.v

# Extract with the platform's rules; ASAP7 has one set of them for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
