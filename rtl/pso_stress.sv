// Stress partition
module pso_stress
  import pso_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // slice output streams
  input  logic                    lane0_valid,
  input  logic [PIX_W-1:0]        lane0_data,
  input  logic                    lane0_sof,
  input  logic                    lane0_eol,
  input  logic                    lane1_valid,
  input  logic [PIX_W-1:0]        lane1_data,
  input  logic                    lane1_sof,
  input  logic                    lane1_eol,
  input  logic                    lane2_valid,
  input  logic [PIX_W-1:0]        lane2_data,
  input  logic                    lane2_sof,
  input  logic                    lane2_eol,
  input  logic                    lane3_valid,
  input  logic [PIX_W-1:0]        lane3_data,
  input  logic                    lane3_sof,
  input  logic                    lane3_eol,

  // per-frame set
  input  logic                    orbit_load,
  input  logic [TAG_W-1:0]        frame_tag,
  input  logic                    wear_enable,
  input  logic                    wear_map,
  input  logic [WIDTH_W-1:0]      frame_width,
  input  logic [HEIGHT_W-1:0]     frame_height,

  // configuration port
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_data,
  output logic [CFG_DATA_W-1:0]   cfg_rdata,

  // status
  output logic                    status_overrun,
  output logic                    status_read_error,
  output logic                    status_write_error,
  output logic [1:0]              status_map_busy,

  // AXI4 master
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

  // scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  logic [TAG_W-1:0]    pending_tag;
  logic                pending_enable;
  logic                pending_map;
  logic [WIDTH_W-1:0]  pending_width;
  logic [HEIGHT_W-1:0] pending_height;
  logic [5:0]          set_age;
  logic [3:0]          lane_valid;
  logic [3:0][29:0]    lane_data;
  logic [3:0]          lane_sof;
  logic [3:0]          lane_eol;
  logic [767:0]        table_entries;
  logic [27:0]         map_a_base;
  logic [27:0]         map_b_base;
  logic [3:0]          issue_start;
  logic [3:0][8:0]     issue_row0_block;
  logic [3:0]          written_start;
  logic [3:0][8:0]     written_count;
  logic [7:0]          bank_busy;
  logic [7:0]          bank_read;
  logic [7:0]          bank_address;
  logic [7:0][35:0]    bank_data;
  logic [3:0]          frame_start;
  logic [3:0]          frame_map;
  logic [3:0]          row_push;
  logic [3:0]          row_last;
  logic [3:0][7:0]     row_tag;
  logic [3:0]          row_map;
  logic [3:0][10:0]    row_width;
  logic [3:0][1:0]     lane_map_busy;
  logic [1:0]          merge_map_busy;
  logic [1:0]          map_busy;
  logic [11:0]         lost_increment;
  logic                overrun_event;
  logic                read_error_event;
  logic                write_error_event;
  logic                frame_done;
  logic [7:0]          frame_done_tag;

  // hold the set until each lane starts its frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_tag <= '0;
      pending_enable <= 1'b0;
      pending_map <= 1'b0;
      pending_width <= 11'h780;
      pending_height <= 13'h10E0;
    end else if (orbit_load) begin
      pending_tag <= frame_tag;
      pending_enable <= wear_enable;
      pending_map <= wear_map;
      pending_width <= frame_width;
      pending_height <= frame_height;
    end
  end

  // A slice stops the old frame at the sof, and the set travels as deep as
  // the lane streams, so no pixel of the old frame is left in the lanes six
  // cycles after the set arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_age <= '0;
    end else begin
      set_age <= {set_age[4:0], orbit_load};
    end
  end

  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_sof = {lane3_sof, lane2_sof, lane1_sof, lane0_sof};
  assign lane_eol = {lane3_eol, lane2_eol, lane1_eol, lane0_eol};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [29:0] pixel_data;
    logic        pixel_valid;
    logic        pixel_sof;
    logic        pixel_eol;
    logic [1:0]  pixel_phase;
    logic [8:0]  pixel_block;
    logic [12:0] pixel_row;
    logic [23:0] pixel_increment;
    logic        update_valid;
    logic        update_overwrite;
    logic        update_start;
    logic        update_last_row;
    logic        update_finish;
    logic [8:0]  update_block;
    logic [29:0] update_sum;

    pso_stress_lane u_input (
      .clk         (clk),
      .rst_n       (rst_n),
      .lane_valid  (lane_valid[lane]),
      .lane_data   (lane_data[lane]),
      .lane_sof    (lane_sof[lane]),
      .lane_eol    (lane_eol[lane]),
      .pixel_data  (pixel_data),
      .pixel_valid (pixel_valid),
      .pixel_sof   (pixel_sof),
      .pixel_eol   (pixel_eol),
      .pixel_phase (pixel_phase),
      .pixel_block (pixel_block),
      .pixel_row   (pixel_row)
    );

    pso_stress_pwl u_pwl (
      .clk           (clk),
      .pixel_data    (pixel_data),
      .table_entries (table_entries),
      .increment     (pixel_increment)
    );

    pso_stress_block_sum u_block_sum (
      .clk              (clk),
      .rst_n            (rst_n),
      .pixel_valid      (pixel_valid),
      .pixel_sof        (pixel_sof),
      .pixel_eol        (pixel_eol),
      .pixel_phase      (pixel_phase),
      .pixel_block      (pixel_block),
      .pixel_row        (pixel_row),
      .pixel_increment  (pixel_increment),
      .set_tag          (pending_tag),
      .set_enable       (pending_enable),
      .set_map          (pending_map),
      .set_width        (pending_width),
      .set_height       (pending_height),
      .frame_over       (set_age[5]),
      .update_valid     (update_valid),
      .update_overwrite (update_overwrite),
      .update_start     (update_start),
      .update_last_row  (update_last_row),
      .update_finish    (update_finish),
      .update_block     (update_block),
      .update_sum       (update_sum),
      .issue_start      (issue_start[lane]),
      .issue_row0_block (issue_row0_block[lane]),
      .frame_start      (frame_start[lane]),
      .frame_map        (frame_map[lane]),
      .row_push         (row_push[lane]),
      .row_last         (row_last[lane]),
      .row_tag          (row_tag[lane]),
      .row_map          (row_map[lane]),
      .row_width        (row_width[lane]),
      .map_busy         (lane_map_busy[lane])
    );

    pso_stress_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .update_valid     (update_valid),
      .update_overwrite (update_overwrite),
      .update_start     (update_start),
      .update_last_row  (update_last_row),
      .update_finish    (update_finish),
      .update_block     (update_block),
      .update_sum       (update_sum),
      .merge_read       (bank_read[2 * lane +: 2]),
      .merge_address    (bank_address),
      .busy             (bank_busy[2 * lane +: 2]),
      .merge_data       (bank_data[2 * lane +: 2]),
      .written_start    (written_start[lane]),
      .written_count    (written_count[lane])
    );
  end

  // lane 0 announces the block rows for all lanes
  pso_stress_merge u_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start[0]),
    .frame_map          (frame_map[0]),
    .row_push           (row_push[0]),
    .row_last           (row_last[0]),
    .row_tag            (row_tag[0]),
    .row_map            (row_map[0]),
    .row_width          (row_width[0]),
    .issue_start        (issue_start),
    .issue_row0_block   (issue_row0_block),
    .written_start      (written_start),
    .written_count      (written_count),
    .bank_busy          (bank_busy),
    .bank_read          (bank_read),
    .bank_address       (bank_address),
    .bank_data          (bank_data),
    .map_a_base         (map_a_base),
    .map_b_base         (map_b_base),
    .lost_increment     (lost_increment),
    .overrun_event      (overrun_event),
    .read_error_event   (read_error_event),
    .write_error_event  (write_error_event),
    .frame_done         (frame_done),
    .frame_done_tag     (frame_done_tag),
    .map_busy           (merge_map_busy),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awlock         (axi_awlock),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_awqos          (axi_awqos),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (axi_wvalid),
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
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready)
  );

  // report a map busy while a lane or the merge still uses it
  assign map_busy = lane_map_busy[0] | lane_map_busy[1] | lane_map_busy[2] | lane_map_busy[3] | merge_map_busy;

  pso_stress_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .cfg_rdata          (cfg_rdata),
    .table_entries      (table_entries),
    .map_a_base         (map_a_base),
    .map_b_base         (map_b_base),
    .lost_increment     (lost_increment),
    .overrun_event      (overrun_event),
    .read_error_event   (read_error_event),
    .write_error_event  (write_error_event),
    .frame_done         (frame_done),
    .frame_done_tag     (frame_done_tag),
    .map_busy           (map_busy),
    .status_overrun     (status_overrun),
    .status_read_error  (status_read_error),
    .status_write_error (status_write_error),
    .status_map_busy    (status_map_busy)
  );

  // tie off scan, the chains are stitched after synthesis
  assign scan_out = '0;

endmodule
