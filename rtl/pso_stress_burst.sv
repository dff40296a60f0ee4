// Burst sequence of a block row
module pso_stress_burst (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0][27:0] segment_base,
  input  logic [7:0]       segment_beats,
  input  logic             take,
  output logic             burst_valid,
  output logic [1:0]       burst_lane,
  output logic [27:0]      burst_address,
  output logic [4:0]       burst_length,
  output logic [7:0]       burst_first_beat,
  output logic [7:0]       burst_end_beat,
  output logic             burst_segment_end,
  output logic             idle
);

  logic [3:0][27:0] address;
  logic [3:0][7:0]  remaining;
  logic [3:0][7:0]  position;
  logic [3:0][4:0]  length;
  logic [3:0]       segment_end;
  logic [3:0]       fresh;
  logic [3:0]       active;
  logic [1:0]       lane;
  logic [3:0]       active_after;
  logic [1:0]       next_lane;
  logic             load;

  // Each lane keeps the length of its next burst in a register, so a burst
  // is presented from registers alone. The length is one cycle stale after
  // its own lane was taken, which only stalls a lane taken twice in a row.
  for (genvar index = 0; index < 4; index++) begin : g_lane
    logic [4:0] limit;
    logic [4:0] next_length;

    // stop at 16 beats, at the segment end and at a 4 KB boundary
    assign limit = (address[index][7:4] == 4'hF) ? (5'd16 - {1'b0, address[index][3:0]}) : 5'd16;
    assign next_length = (remaining[index] < {3'd0, limit}) ? remaining[index][4:0] : limit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        address[index] <= '0;
        remaining[index] <= '0;
        position[index] <= '0;
      end else if (start) begin
        address[index] <= segment_base[index];
        remaining[index] <= segment_beats;
        position[index] <= '0;
      end else if (load && lane == 2'(index)) begin
        address[index] <= address[index] + {23'd0, length[index]};
        remaining[index] <= remaining[index] - {3'd0, length[index]};
        position[index] <= position[index] + {3'd0, length[index]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        length[index] <= '0;
        segment_end[index] <= 1'b0;
        fresh[index] <= 1'b0;
      end else begin
        length[index] <= next_length;
        segment_end[index] <= (remaining[index] == {3'd0, next_length});
        fresh[index] <= !start & !(load && lane == 2'(index));
      end
    end
  end

  // take the lanes in strict turn, skipping finished segments
  always_comb begin
    active_after = active;
    active_after[lane] = active[lane] & !segment_end[lane];
  end

  always_comb begin
    next_lane = lane;
    for (int step = 4; step >= 1; step--) begin
      if (active_after[2'(lane + step)]) begin
        next_lane = 2'(lane + step);
      end
    end
  end

  assign load = active[lane] & fresh[lane] & (!burst_valid | take);
  assign idle = !burst_valid & (active == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      lane <= '0;
      burst_valid <= 1'b0;
    end else if (start) begin
      active <= 4'hF;
      lane <= '0;
      burst_valid <= 1'b0;
    end else if (load) begin
      active <= active_after;
      lane <= next_lane;
      burst_valid <= 1'b1;
    end else if (take) begin
      burst_valid <= 1'b0;
    end
  end

  // present the next burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_lane <= '0;
      burst_address <= '0;
      burst_length <= '0;
      burst_first_beat <= '0;
      burst_end_beat <= '0;
      burst_segment_end <= 1'b0;
    end else if (load && !start) begin
      burst_lane <= lane;
      burst_address <= address[lane];
      burst_length <= length[lane];
      burst_first_beat <= position[lane];
      burst_end_beat <= position[lane] + {3'd0, length[lane]};
      burst_segment_end <= segment_end[lane];
    end
  end

endmodule
