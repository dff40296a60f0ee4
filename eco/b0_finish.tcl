# B0 fill and final views

set session_corners {SS}
source eco/b0_session.tcl
read_physical_views
read_db $out_dir/b0_touched.odb

# Fill the rows again with filler cells only, as A0 does
filler_placement $fill_cells
global_connect
check_placement -verbose

# Rename nets that bear an instance's name, which SPEF would read as that instance's pin, as A0 does
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "b0_finish: $renamed nets renamed apart from instances of the same name"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_pg.v
