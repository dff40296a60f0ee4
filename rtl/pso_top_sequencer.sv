// Orbit sequencer
module pso_top_sequencer
  import pso_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             pix_in0_valid,
  input  logic             pix_in0_sof,
  input  logic             commit_request,
  input  logic [3:0]       shadow_last_index,
  input  logic [7:0]       shadow_step_frames,
  output logic             frame_start,
  output logic             shadow_load,
  output logic             generator_start,
  output logic [3:0]       position,
  output logic             commit_pending,
  output logic [TAG_W-1:0] launch_tag,
  output logic [TAG_W-1:0] last_tag
);

  logic       commit_executed;
  logic       commit_waiting;
  logic       frame_seen;
  logic       started;
  logic       commit_now;
  logic       commit_take;
  logic [7:0] step;
  logic       launched;

  // register frame start
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= pix_in0_valid & pix_in0_sof;
    end
  end

  // Delay the commit by one cycle to line it up with the registered frame start, so
  // that a commit in the cycle of the sof is taken at the next frame start.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit_executed <= 1'b0;
    end else begin
      commit_executed <= commit_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_seen <= 1'b0;
    end else if (frame_start) begin
      frame_seen <= 1'b1;
    end
  end

  // apply a commit at once before the first frame, else at the next frame start
  assign started = frame_seen | frame_start;
  assign commit_now = commit_executed & !started;
  assign commit_take = frame_start & commit_waiting;
  assign shadow_load = commit_take | commit_now;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit_waiting <= 1'b0;
    end else if (commit_executed & started) begin
      commit_waiting <= 1'b1;
    end else if (frame_start) begin
      commit_waiting <= 1'b0;
    end
  end

  assign commit_pending = commit_waiting | (commit_executed & started);

  // step through the table
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      position <= '0;
      step <= '0;
    end else if (shadow_load) begin
      position <= '0;
      step <= '0;
    end else if (frame_start) begin
      if (step == shadow_step_frames) begin
        step <= '0;
        position <= (position == shadow_last_index) ? 4'd0 : position + 4'd1;
      end else begin
        step <= step + 8'd1;
      end
    end
  end

  // start the generator at each frame start and at an early commit; the reset value
  // of 1 also starts it in the first cycle after reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      generator_start <= 1'b1;
    end else begin
      generator_start <= frame_start | commit_now;
    end
  end

  // count the launched sets
  assign launch_tag = launched ? last_tag + 8'd1 : 8'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      launched <= 1'b0;
      last_tag <= '0;
    end else if (frame_start) begin
      launched <= 1'b1;
      last_tag <= launch_tag;
    end
  end

endmodule
