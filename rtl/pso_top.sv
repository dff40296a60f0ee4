// Aomori-PSO top level
module pso_top
  import pso_pkg::*;
(
  input  logic                    pix_in0_valid,
  input  logic [PIX_W-1:0]        pix_in0_data,
  input  logic                    pix_in0_sof,
  input  logic                    pix_in0_eol,
  input  logic                    pix_in1_valid,
  input  logic [PIX_W-1:0]        pix_in1_data,
  input  logic                    pix_in1_sof,
  input  logic                    pix_in1_eol,
  input  logic                    pix_in2_valid,
  input  logic [PIX_W-1:0]        pix_in2_data,
  input  logic                    pix_in2_sof,
  input  logic                    pix_in2_eol,
  input  logic                    pix_in3_valid,
  input  logic [PIX_W-1:0]        pix_in3_data,
  input  logic                    pix_in3_sof,
  input  logic                    pix_in3_eol,
  output logic                    pix_out0_valid,
  output logic [PIX_W-1:0]        pix_out0_data,
  output logic                    pix_out0_sof,
  output logic                    pix_out0_eol,
  output logic                    pix_out1_valid,
  output logic [PIX_W-1:0]        pix_out1_data,
  output logic                    pix_out1_sof,
  output logic                    pix_out1_eol,
  output logic                    pix_out2_valid,
  output logic [PIX_W-1:0]        pix_out2_data,
  output logic                    pix_out2_sof,
  output logic                    pix_out2_eol,
  output logic                    pix_out3_valid,
  output logic [PIX_W-1:0]        pix_out3_data,
  output logic                    pix_out3_sof,
  output logic                    pix_out3_eol,
  output logic [AXI_ID_W-1:0]     axi_awid,
  output logic [AXI_ADDR_W-1:0]   axi_awaddr,
  output logic [7:0]              axi_awlen,
  output logic [2:0]              axi_awsize,
  output logic [1:0]              axi_awburst,
  output logic                    axi_awlock,
  output logic [3:0]              axi_awcache,
  output logic [2:0]              axi_awprot,
  output logic [3:0]              axi_awqos,
  output logic                    axi_awvalid,
  input  logic                    axi_awready,
  output logic [AXI_DATA_W-1:0]   axi_wdata,
  output logic [AXI_DATA_W/8-1:0] axi_wstrb,
  output logic                    axi_wlast,
  output logic                    axi_wvalid,
  input  logic                    axi_wready,
  input  logic [AXI_ID_W-1:0]     axi_bid,
  input  logic [1:0]              axi_bresp,
  input  logic                    axi_bvalid,
  output logic                    axi_bready,
  output logic [AXI_ID_W-1:0]     axi_arid,
  output logic [AXI_ADDR_W-1:0]   axi_araddr,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,
  output logic                    axi_arlock,
  output logic [3:0]              axi_arcache,
  output logic [2:0]              axi_arprot,
  output logic [3:0]              axi_arqos,
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  input  logic [AXI_ID_W-1:0]     axi_rid,
  input  logic [AXI_DATA_W-1:0]   axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic                    ring_in_valid,
  input  logic [FLIT_W-1:0]       ring_in_flit,
  output logic                    ring_out_valid,
  output logic [FLIT_W-1:0]       ring_out_flit,
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [9:0]              scan_in,
  output logic [9:0]              scan_out
);

  logic                          core_sync_rst_n;
  logic                          core_pipe_rst_n;
  logic [3:0]                    slice_reset_copy;
  logic                          stress_reset_copy;
  logic                          core_reset_copy;
  logic                          core_rst_n;
  logic                          ring_node_rst_n;
  logic                          link_core_rst_n;
  logic                          link_ring_rst_n;
  logic                          core_active;
  logic                          core_active_ring;
  logic                          fifo_push;
  logic [41:0]                   fifo_entry;
  logic                          fifo_full;
  logic                          pop_valid;
  logic [41:0]                   pop_entry;
  logic                          local_valid;
  logic [CFG_DATA_W-1:0]         local_rdata;
  logic                          stress_cfg_valid;
  logic                          stress_cfg_write;
  logic [CFG_ADDR_W-1:0]         stress_cfg_addr;
  logic [CFG_DATA_W-1:0]         stress_cfg_data;
  logic [CFG_DATA_W-1:0]         stress_cfg_rdata;
  logic                          fetch_valid;
  logic [CFG_DATA_W-1:0]         fetch_value;
  logic                          message_arrived;
  logic [32:0]                   message_data;
  logic [31:0]                   status_word;
  logic                          commit_request;
  logic [1:0]                    control;
  logic [WIDTH_W-1:0]            frame_width;
  logic [HEIGHT_W-1:0]           frame_height;
  logic [3:0]                    shadow_last_index;
  logic [7:0]                    shadow_step_frames;
  logic [15:0][12:0]             shadow_table;
  logic [4*H_TAPS-1:0][17:0]     shadow_hkernel;
  logic [4*V_TAPS-1:0][17:0]     shadow_vkernel;
  logic                          frame_start;
  logic                          shadow_load;
  logic                          generator_start;
  logic [3:0]                    position;
  logic                          commit_pending;
  logic [TAG_W-1:0]              launch_tag;
  logic [TAG_W-1:0]              last_tag;
  logic [2:0]                    set_dx;
  logic [1:0]                    set_dy;
  logic [COEF_W*H_TAPS-1:0]      set_hcoef;
  logic [COEF_W*V_TAPS-1:0]      set_vcoef;
  logic                          orbit_load;
  logic [TAG_W-1:0]              frame_tag;
  logic                          wear_enable;
  logic                          wear_map;
  logic [WIDTH_W-1:0]            orbit_width;
  logic [HEIGHT_W-1:0]           orbit_height;
  logic [2:0]                    orbit_dx;
  logic [1:0]                    orbit_dy;
  logic [COEF_W*H_TAPS-1:0]      orbit_hcoef;
  logic [COEF_W*V_TAPS-1:0]      orbit_vcoef;
  logic [3:0]                    slice_valid;
  logic [3:0][PIX_W-1:0]         slice_data;
  logic [3:0]                    slice_sof;
  logic [3:0]                    slice_eol;
  logic [3:0]                    frame_error;
  logic [3:0]                    lane_valid;
  logic [3:0][PIX_W-1:0]         lane_data;
  logic [3:0]                    lane_sof;
  logic [3:0]                    lane_eol;
  logic [2:0][SCAN_CHAINS-1:0]   slice_scan;
  logic                          status_overrun;
  logic                          status_read_error;
  logic                          status_write_error;
  logic [1:0]                    status_map_busy;
  logic                          stress_awvalid;
  logic                          stress_wvalid;
  logic                          stress_arvalid;
  logic                          axi_valid_enable;

  // resets and core active flag
  pso_top_reset u_reset (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .core_sync_rst_n  (core_sync_rst_n),
    .core_pipe_rst_n  (core_pipe_rst_n),
    .ring_node_rst_n  (ring_node_rst_n),
    .link_core_rst_n  (link_core_rst_n),
    .link_ring_rst_n  (link_ring_rst_n),
    .core_active      (core_active),
    .core_active_ring (core_active_ring)
  );

  // Give each slice, stress and the top's own logic a copy of the last reset stage, so that
  // placement can put each copy beside its loads. Synthesis keeps registers named reset_copy.
  // Each copy has a process of its own, because a register of equal bits would still shrink.
  for (genvar k = 0; k < 4; k++) begin : g_slice_reset
    always_ff @(posedge clk) begin
      if (!core_sync_rst_n) begin
        slice_reset_copy[k] <= 1'b0;
      end else begin
        slice_reset_copy[k] <= core_pipe_rst_n;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_sync_rst_n) begin
      stress_reset_copy <= 1'b0;
      core_reset_copy <= 1'b0;
    end else begin
      stress_reset_copy <= core_pipe_rst_n;
      core_reset_copy <= core_pipe_rst_n;
    end
  end

  assign core_rst_n = core_reset_copy;

  // every partition and the top leave reset in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    slice_reset_copy == {4{core_reset_copy}} && stress_reset_copy == core_reset_copy);

  // register ring
  pso_top_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_node_rst_n (ring_node_rst_n),
    .link_ring_rst_n (link_ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_flit    (ring_in_flit),
    .ring_out_valid  (ring_out_valid),
    .ring_out_flit   (ring_out_flit),
    .core_active     (core_active_ring),
    .fifo_full       (fifo_full),
    .fifo_push       (fifo_push),
    .fifo_entry      (fifo_entry),
    .message_arrived (message_arrived),
    .message_data    (message_data)
  );

  pso_top_write_fifo u_write_fifo (
    .ring_clk        (ring_clk),
    .link_ring_rst_n (link_ring_rst_n),
    .push            (fifo_push),
    .push_entry      (fifo_entry),
    .full            (fifo_full),
    .clk             (clk),
    .link_core_rst_n (link_core_rst_n),
    .pop_valid       (pop_valid),
    .pop_entry       (pop_entry)
  );

  pso_top_message u_message (
    .clk             (clk),
    .link_core_rst_n (link_core_rst_n),
    .fetch_valid     (fetch_valid),
    .fetch_value     (fetch_value),
    .status_word     (status_word),
    .ring_clk        (ring_clk),
    .link_ring_rst_n (link_ring_rst_n),
    .message_arrived (message_arrived),
    .message_data    (message_data)
  );

  // configuration port and registers
  pso_top_config u_config (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .pop_valid        (pop_valid),
    .pop_entry        (pop_entry),
    .local_valid      (local_valid),
    .local_rdata      (local_rdata),
    .stress_cfg_valid (stress_cfg_valid),
    .stress_cfg_write (stress_cfg_write),
    .stress_cfg_addr  (stress_cfg_addr),
    .stress_cfg_data  (stress_cfg_data),
    .stress_cfg_rdata (stress_cfg_rdata),
    .fetch_valid      (fetch_valid),
    .fetch_value      (fetch_value)
  );

  pso_top_regfile u_regfile (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .pop_valid          (pop_valid),
    .pop_entry          (pop_entry),
    .read_valid         (local_valid),
    .read_data          (local_rdata),
    .commit_request     (commit_request),
    .shadow_load        (shadow_load),
    .commit_pending     (commit_pending),
    .last_tag           (last_tag),
    .frame_error        (frame_error),
    .status_overrun     (status_overrun),
    .status_read_error  (status_read_error),
    .status_write_error (status_write_error),
    .status_map_busy    (status_map_busy),
    .core_active        (core_active),
    .status_word        (status_word),
    .control            (control),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .shadow_last_index  (shadow_last_index),
    .shadow_step_frames (shadow_step_frames),
    .shadow_table       (shadow_table),
    .shadow_hkernel     (shadow_hkernel),
    .shadow_vkernel     (shadow_vkernel)
  );

  // orbit sequencer and coefficient generator
  pso_top_sequencer u_sequencer (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .pix_in0_valid      (pix_in0_valid),
    .pix_in0_sof        (pix_in0_sof),
    .commit_request     (commit_request),
    .shadow_last_index  (shadow_last_index),
    .shadow_step_frames (shadow_step_frames),
    .frame_start        (frame_start),
    .shadow_load        (shadow_load),
    .generator_start    (generator_start),
    .position           (position),
    .commit_pending     (commit_pending),
    .launch_tag         (launch_tag),
    .last_tag           (last_tag)
  );

  pso_top_coef_gen u_coef_gen (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .start          (generator_start),
    .position       (position),
    .shadow_table   (shadow_table),
    .shadow_hkernel (shadow_hkernel),
    .shadow_vkernel (shadow_vkernel),
    .set_dx         (set_dx),
    .set_dy         (set_dy),
    .set_hcoef      (set_hcoef),
    .set_vcoef      (set_vcoef)
  );

  // launch and broadcast the per-frame set
  pso_top_broadcast u_broadcast (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .frame_start  (frame_start),
    .launch_tag   (launch_tag),
    .control      (control),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .set_dx       (set_dx),
    .set_dy       (set_dy),
    .set_hcoef    (set_hcoef),
    .set_vcoef    (set_vcoef),
    .orbit_load   (orbit_load),
    .frame_tag    (frame_tag),
    .wear_enable  (wear_enable),
    .wear_map     (wear_map),
    .orbit_width  (orbit_width),
    .orbit_height (orbit_height),
    .orbit_dx     (orbit_dx),
    .orbit_dy     (orbit_dy),
    .orbit_hcoef  (orbit_hcoef),
    .orbit_vcoef  (orbit_vcoef)
  );

  // The set reaches every partition five cycles after the sof at the port. The raw
  // rst_n also disables the check, because core_rst_n is unknown until the first edge.
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    orbit_load == $past(pix_in0_valid & pix_in0_sof & core_rst_n, 5));

  // resampler slices, scan chains run west to east
  pso_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_reset_copy[0]),
    .slice_index   (2'd0),
    .pix_in_valid  (pix_in0_valid),
    .pix_in_data   (pix_in0_data),
    .pix_in_sof    (pix_in0_sof),
    .pix_in_eol    (pix_in0_eol),
    .pix_out_valid (slice_valid[0]),
    .pix_out_data  (slice_data[0]),
    .pix_out_sof   (slice_sof[0]),
    .pix_out_eol   (slice_eol[0]),
    .orbit_load    (orbit_load),
    .orbit_dx      (orbit_dx),
    .orbit_dy      (orbit_dy),
    .orbit_hcoef   (orbit_hcoef),
    .orbit_vcoef   (orbit_vcoef),
    .frame_width   (orbit_width),
    .frame_height  (orbit_height),
    .frame_error   (frame_error[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_CHAINS-1:0]),
    .scan_out      (slice_scan[0])
  );

  pso_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_reset_copy[1]),
    .slice_index   (2'd1),
    .pix_in_valid  (pix_in1_valid),
    .pix_in_data   (pix_in1_data),
    .pix_in_sof    (pix_in1_sof),
    .pix_in_eol    (pix_in1_eol),
    .pix_out_valid (slice_valid[1]),
    .pix_out_data  (slice_data[1]),
    .pix_out_sof   (slice_sof[1]),
    .pix_out_eol   (slice_eol[1]),
    .orbit_load    (orbit_load),
    .orbit_dx      (orbit_dx),
    .orbit_dy      (orbit_dy),
    .orbit_hcoef   (orbit_hcoef),
    .orbit_vcoef   (orbit_vcoef),
    .frame_width   (orbit_width),
    .frame_height  (orbit_height),
    .frame_error   (frame_error[1]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[0]),
    .scan_out      (slice_scan[1])
  );

  pso_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_reset_copy[2]),
    .slice_index   (2'd2),
    .pix_in_valid  (pix_in2_valid),
    .pix_in_data   (pix_in2_data),
    .pix_in_sof    (pix_in2_sof),
    .pix_in_eol    (pix_in2_eol),
    .pix_out_valid (slice_valid[2]),
    .pix_out_data  (slice_data[2]),
    .pix_out_sof   (slice_sof[2]),
    .pix_out_eol   (slice_eol[2]),
    .orbit_load    (orbit_load),
    .orbit_dx      (orbit_dx),
    .orbit_dy      (orbit_dy),
    .orbit_hcoef   (orbit_hcoef),
    .orbit_vcoef   (orbit_vcoef),
    .frame_width   (orbit_width),
    .frame_height  (orbit_height),
    .frame_error   (frame_error[2]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[1]),
    .scan_out      (slice_scan[2])
  );

  pso_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_reset_copy[3]),
    .slice_index   (2'd3),
    .pix_in_valid  (pix_in3_valid),
    .pix_in_data   (pix_in3_data),
    .pix_in_sof    (pix_in3_sof),
    .pix_in_eol    (pix_in3_eol),
    .pix_out_valid (slice_valid[3]),
    .pix_out_data  (slice_data[3]),
    .pix_out_sof   (slice_sof[3]),
    .pix_out_eol   (slice_eol[3]),
    .orbit_load    (orbit_load),
    .orbit_dx      (orbit_dx),
    .orbit_dy      (orbit_dy),
    .orbit_hcoef   (orbit_hcoef),
    .orbit_vcoef   (orbit_vcoef),
    .frame_width   (orbit_width),
    .frame_height  (orbit_height),
    .frame_error   (frame_error[3]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[2]),
    .scan_out      (scan_out[SCAN_CHAINS-1:0])
  );

  assign pix_out0_valid = slice_valid[0];
  assign pix_out0_data = slice_data[0];
  assign pix_out0_sof = slice_sof[0];
  assign pix_out0_eol = slice_eol[0];
  assign pix_out1_valid = slice_valid[1];
  assign pix_out1_data = slice_data[1];
  assign pix_out1_sof = slice_sof[1];
  assign pix_out1_eol = slice_eol[1];
  assign pix_out2_valid = slice_valid[2];
  assign pix_out2_data = slice_data[2];
  assign pix_out2_sof = slice_sof[2];
  assign pix_out2_eol = slice_eol[2];
  assign pix_out3_valid = slice_valid[3];
  assign pix_out3_data = slice_data[3];
  assign pix_out3_sof = slice_sof[3];
  assign pix_out3_eol = slice_eol[3];

  // carry each slice output to its stress lane
  for (genvar k = 0; k < 4; k++) begin : g_wear_tap
    pso_top_wear_tap u_wear_tap (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .tap_valid  (slice_valid[k]),
      .tap_data   (slice_data[k]),
      .tap_sof    (slice_sof[k]),
      .tap_eol    (slice_eol[k]),
      .lane_valid (lane_valid[k]),
      .lane_data  (lane_data[k]),
      .lane_sof   (lane_sof[k]),
      .lane_eol   (lane_eol[k])
    );
  end

  // stress accumulator
  pso_stress u_stress (
    .clk                (clk),
    .rst_n              (stress_reset_copy),
    .lane0_valid        (lane_valid[0]),
    .lane0_data         (lane_data[0]),
    .lane0_sof          (lane_sof[0]),
    .lane0_eol          (lane_eol[0]),
    .lane1_valid        (lane_valid[1]),
    .lane1_data         (lane_data[1]),
    .lane1_sof          (lane_sof[1]),
    .lane1_eol          (lane_eol[1]),
    .lane2_valid        (lane_valid[2]),
    .lane2_data         (lane_data[2]),
    .lane2_sof          (lane_sof[2]),
    .lane2_eol          (lane_eol[2]),
    .lane3_valid        (lane_valid[3]),
    .lane3_data         (lane_data[3]),
    .lane3_sof          (lane_sof[3]),
    .lane3_eol          (lane_eol[3]),
    .orbit_load         (orbit_load),
    .frame_tag          (frame_tag),
    .wear_enable        (wear_enable),
    .wear_map           (wear_map),
    .frame_width        (orbit_width),
    .frame_height       (orbit_height),
    .cfg_valid          (stress_cfg_valid),
    .cfg_write          (stress_cfg_write),
    .cfg_addr           (stress_cfg_addr),
    .cfg_data           (stress_cfg_data),
    .cfg_rdata          (stress_cfg_rdata),
    .status_overrun     (status_overrun),
    .status_read_error  (status_read_error),
    .status_write_error (status_write_error),
    .status_map_busy    (status_map_busy),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awlock         (axi_awlock),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_awqos          (axi_awqos),
    .axi_awvalid        (stress_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (stress_wvalid),
    .axi_wready         (axi_wready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arlock         (axi_arlock),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_arqos          (axi_arqos),
    .axi_arvalid        (stress_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  // AXI4 valids low during reset
  pso_reset_sync u_axi_valid_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (axi_valid_enable)
  );

  // The stress partition sees its registered reset one or two edges after rst_n falls,
  // so the flag, which clears with rst_n itself, holds the valids low in those edges.
  assign axi_awvalid = stress_awvalid & axi_valid_enable;
  assign axi_wvalid = stress_wvalid & axi_valid_enable;
  assign axi_arvalid = stress_arvalid & axi_valid_enable;

  // the flow stitches the top's own chains 8 and 9
  assign scan_out[9:8] = 2'b00;

endmodule
