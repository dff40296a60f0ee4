// Core-domain configuration port
module pso_top_config
  import pso_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  pop_valid,
  input  logic [41:0]           pop_entry,
  input  logic                  local_valid,
  input  logic [CFG_DATA_W-1:0] local_rdata,
  output logic                  stress_cfg_valid,
  output logic                  stress_cfg_write,
  output logic [CFG_ADDR_W-1:0] stress_cfg_addr,
  output logic [CFG_DATA_W-1:0] stress_cfg_data,
  input  logic [CFG_DATA_W-1:0] stress_cfg_rdata,
  output logic                  fetch_valid,
  output logic [CFG_DATA_W-1:0] fetch_value
);

  logic                        cfg_valid;
  logic                        cfg_write;
  logic [7:0]                  cfg_addr;
  logic [CFG_DATA_W-1:0]       cfg_data;
  logic [1:0][40:0]            stress_stage;
  logic [1:0]                  stress_valid;
  logic                        stress_read;
  logic [3:0]                  return_token;
  logic [1:0][CFG_DATA_W-1:0]  return_stage;

  // register the stress requests from the FIFO, the register file takes its own
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= pop_valid & pop_entry[40];
      cfg_write <= pop_entry[41];
      cfg_addr <= pop_entry[39:32];
      cfg_data <= pop_entry[31:0];
    end
  end

  // carry the request two more stages east to stress
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stress_valid <= '0;
      stress_stage <= '0;
    end else begin
      stress_valid <= {stress_valid[0], cfg_valid};
      stress_stage <= {stress_stage[0], {cfg_write, cfg_addr, cfg_data}};
    end
  end

  assign stress_cfg_valid = stress_valid[1];
  assign stress_cfg_write = stress_stage[1][40];
  assign stress_cfg_addr = {4'h1, stress_stage[1][39:32]};
  assign stress_cfg_data = stress_stage[1][31:0];

  // bring stress read data back in two stages
  assign stress_read = stress_cfg_valid & !stress_cfg_write;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      return_token <= '0;
      return_stage <= '0;
    end else begin
      return_token <= {return_token[2:0], stress_read};
      return_stage <= {return_stage[0], stress_cfg_rdata};
    end
  end

  // hand read results to the message channel
  assign fetch_valid = local_valid | return_token[3];
  assign fetch_value = return_token[3] ? return_stage[1] : local_rdata;

endmodule
