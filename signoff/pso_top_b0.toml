include = "signoff/pso_top.limits.toml"
design = "design.json"

[files]
synth = "build/pso_top/final.v"
odb = "build/pso_top_b0/final.odb"
gds = "build/pso_top_b0/final.gds"

# Runs past the design bench's twelve
# The wear-map idle probe stays out: the top's mutation runs flatten pso_stress, whose ports it reads.
[[extra_bench]]
top = "pso_tb"
files = ["tb/pso_tb_ref.sv", "tb/pso_tb_video.sv", "tb/pso_tb_axi.sv", "tb/pso_tb_ring.sv", "tb/pso_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=wear_bound", "+test=split_response", "+test=row_queue", "+test=cut_idle", "+test=reset_fall", "+test=cut_depth"]

[[mode]]
name = "func"
sdc = ["constraints/b0/pso_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/pso_top.shift.sdc"]

# B0 is an ECO on the routed A0 layout. Function, clock tree, pins and floorplan stay as A0 has them, and only
# sizes, Vt and added buffers may differ.
[frozen]
start = "build/pso_top/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 tightens hold uncertainty and data transition only, so the ECO may resize, swap Vt within the SLVT cap and add buffers, and must leave the function, clock tree, pins and outline of A0 unchanged"

# B0 hold uncertainty in every mode. The data transition limit of 110 ps is set in the B0 constraints, which
# the electrical check reads, since the locked limits already give max_slew_ns.
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.028]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "pso_slice"
lef = "build/pso_slice_b0/views/pso_slice.lef"
gds = "build/pso_slice_b0/final.gds"
lib = { slow = "build/pso_slice_b0/views/pso_slice_SS.lib", typical = "build/pso_slice_b0/views/pso_slice_TT.lib", fast = "build/pso_slice_b0/views/pso_slice_FF.lib" }

[[macro]]
name = "pso_stress"
lef = "build/pso_stress_b0/views/pso_stress.lef"
gds = "build/pso_stress_b0/final.gds"
lib = { slow = "build/pso_stress_b0/views/pso_stress_SS.lib", typical = "build/pso_stress_b0/views/pso_stress_TT.lib", fast = "build/pso_stress_b0/views/pso_stress_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in after synthesis and stitched after placement, and the A0 netlist that B0 is proved against holds them"

# Clock-domain crossings and asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset is asserted asynchronously and released through the two-flop reset synchronizer u_reset.u_core_reset_sync in the clk domain. Combined with ring_rst_n into the link reset, it also reaches u_reset.u_link_core_reset_sync (clk) and u_reset.u_link_ring_reset_sync (ring_clk). It also clears u_axi_valid_sync, the two-flop reset synchronizer in the clk domain whose output gates the AXI4 valid outputs. With scan_mode at 0 no other register sees the raw pin."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "The ring reset is asserted asynchronously and released through the two-flop reset synchronizer u_reset.u_ring_reset_sync in the ring_clk domain. Combined with rst_n into the link reset, it also reaches u_reset.u_link_core_reset_sync (clk) and u_reset.u_link_ring_reset_sync (ring_clk). With scan_mode at 0 no other register sees the raw pin."

[[crossing]]
scheme = "synchroniser"
from = ["u_write_fifo.u_write_pointer_sync.async_in", "u_write_fifo.read_gray", "u_write_fifo.read_count[2]"]
reason = "The write FIFO pointers are Gray-coded 3-bit counters that cross through two-flop synchronizers, the write pointer to clk in u_write_fifo.u_write_pointer_sync and the read pointer to ring_clk in u_write_fifo.u_read_pointer_sync. In the netlist the write pointer register is named after the synchronizer input, and bit 2 of the read pointer is merged with read_count[2], which always holds the same value."

[[crossing]]
scheme = "synchroniser"
from = ["u_message.request_toggle", "u_message.acknowledge_toggle"]
reason = "The core-to-ring message uses a toggle handshake. The request toggle crosses to ring_clk through u_message.u_request_sync, and the acknowledge toggle returns to clk through u_message.u_acknowledge_sync."

[[crossing]]
scheme = "synchroniser"
from = ["core_active"]
reason = "The core active flag is a level that crosses to ring_clk through u_reset.u_core_active_sync. The netlist names the register after its output net."

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.entries"]
to = ["u_config.cfg_valid", "u_config.cfg_write", "u_config.cfg_addr", "u_config.cfg_data", "u_regfile.request_valid", "u_regfile.request_write", "u_regfile.request_address", "u_regfile.request_data"]
reason = "Each write FIFO entry is written in the same ring_clk cycle as the write pointer that covers it, and the pointer needs two clk edges to cross. The clk side selects the entry by read_count, which advances only while the synchronized write pointer shows a filled entry (pop_valid). u_config.cfg_write, cfg_addr and cfg_data load in every cycle, and cfg_valid, registered from pop_valid and the entry's target bit, marks the cycles in which they hold a request. The register file's request_write, request_address and request_data load only while pop_valid is set and the entry is a local request, and request_valid is registered from pop_valid and the same bit."

[[crossing]]
scheme = "qualified"
from = ["message_data"]
to = ["u_ring_node.mirror", "u_ring_node.held_data", "u_ring_node.hold_count", "u_ring_node.fetch_state"]
reason = "The 33 message bits are held in u_message.message_q (named after its output net message_data) from the request toggle until the acknowledge returns. The ring node reads them only while message_arrived, which is formed from the output of u_message.u_request_sync, is asserted."

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice0.scan_in", "u_stress.scan_in"]
modes = ["func"]
reason = "In functional mode scan_en is 0 and the scan inputs are false paths. scan_in[3:0] and scan_in[7:4] reach only the scan-in pins of the first scan flip-flops of the chains in u_slice0 and u_stress, which the scan multiplexers do not select. The partition views do not show those pins, so the entry rests on the partitions' netlists."
