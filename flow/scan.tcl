# Scan flop swap

set session_corners {SS}
source flow/session.tcl
read_physical_views
read_verilog $out_dir/synth.v
link_design $top_module

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]

# Find the scan enable net, which the clock gates already use
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Replace each DFFHQNx1 by SDFHx1 under the same name
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFFHQNx1_ASAP7_75t_* $master]} {
    if {[string match DFF* $master]} {
      incr kept
    }
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $enable_net
  # Each flop shifts into itself until placement stitches the chains
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}
puts "scan: $swapped flops swapped to SDFHx1, $kept other flops kept"
if {$swapped == 0} {
  error "scan: no DFFHQNx1 found in $out_dir/synth.v"
}

write_db $out_dir/2_scan.odb
write_verilog $out_dir/scan.v
