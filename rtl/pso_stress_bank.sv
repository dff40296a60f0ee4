// Wear banks of one lane
module pso_stress_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             update_valid,
  input  logic             update_overwrite,
  input  logic             update_start,
  input  logic             update_last_row,
  input  logic             update_finish,
  input  logic [8:0]       update_block,
  input  logic [29:0]      update_sum,
  input  logic [1:0]       merge_read,
  input  logic [7:0]       merge_address,
  output logic [1:0]       busy,
  output logic [1:0][35:0] merge_data,
  output logic             written_start,
  output logic [8:0]       written_count
);

  logic [2:0]       stage_valid;
  logic [2:0]       stage_start;
  logic [2:0]       stage_last_row;
  logic [2:0]       stage_finish;
  logic [2:0][8:0]  stage_block;
  logic [2:0][29:0] stage_sum;
  logic [1:0]       lane_read;
  logic [1:0]       lane_write;
  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_address;
  logic [1:0][35:0] sram_write_data;
  logic [1:0][63:0] sram_read_data;
  logic [1:0]       lane_reading;
  logic [1:0]       lane_returning;
  logic [1:0]       merge_reading;
  logic [1:0]       merge_returning;
  logic [1:0]       lane_holding;
  logic [1:0][35:0] lane_data;
  logic [35:0]      stored;
  logic [35:0]      updated;

  // carry each update to its write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_finish <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], update_valid};
      stage_finish <= {stage_finish[1:0], update_finish};
    end
  end

  always_ff @(posedge clk) begin
    stage_start <= {stage_start[1:0], update_start};
    stage_last_row <= {stage_last_row[1:0], update_last_row};
    stage_block <= {stage_block[1:0], update_block};
    stage_sum <= {stage_sum[1:0], update_sum};
  end

  // Rows 1 to 3 read the entry in the cycle after the request and write it
  // back three cycles later. Row 0 only writes. The lane always has the
  // bank, so the merge may read only where busy is low.
  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    assign lane_read[bank] = update_valid & !update_overwrite & (update_block[0] == bank);
    assign lane_write[bank] = stage_valid[2] & (stage_block[2][0] == bank);
    assign busy[bank] = lane_read[bank] | lane_write[bank];
  end

  // add the row sums to the stored entry, zero for row 0 which reads none
  assign stored = ({36{lane_holding[0]}} & lane_data[0]) | ({36{lane_holding[1]}} & lane_data[1]);

  for (genvar colour = 0; colour < 3; colour++) begin : g_add
    assign updated[12 * colour +: 12] = stored[12 * colour +: 12] + {2'b00, stage_sum[2][10 * colour +: 10]};
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    // register every macro input
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_enable[bank] <= 1'b0;
        sram_write[bank] <= 1'b0;
      end else begin
        sram_enable[bank] <= lane_read[bank] | lane_write[bank] | merge_read[bank];
        sram_write[bank] <= lane_write[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_write[bank]) begin
        sram_address[bank] <= stage_block[2][8:1];
      end else if (lane_read[bank]) begin
        sram_address[bank] <= update_block[8:1];
      end else begin
        sram_address[bank] <= merge_address;
      end
      sram_write_data[bank] <= updated;
    end

    pso_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (sram_enable[bank]),
      .write_enable (sram_write[bank]),
      .address      (sram_address[bank]),
      .write_data   ({28'd0, sram_write_data[bank]}),
      .read_data    (sram_read_data[bank])
    );

    // The macro output is valid only in the cycle after a read, so each
    // reader captures it then into its own register.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_reading[bank] <= 1'b0;
        lane_returning[bank] <= 1'b0;
        lane_holding[bank] <= 1'b0;
        merge_reading[bank] <= 1'b0;
        merge_returning[bank] <= 1'b0;
      end else begin
        lane_reading[bank] <= lane_read[bank];
        lane_returning[bank] <= lane_reading[bank];
        lane_holding[bank] <= lane_returning[bank];
        merge_reading[bank] <= merge_read[bank] & !busy[bank];
        merge_returning[bank] <= merge_reading[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_returning[bank]) begin
        lane_data[bank] <= sram_read_data[bank][35:0];
      end
      if (merge_returning[bank]) begin
        merge_data[bank] <= sram_read_data[bank][35:0];
      end
    end
  end

  // report the progress of row 3 as written to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_start <= 1'b0;
      written_count <= '0;
    end else begin
      written_start <= stage_valid[2] & stage_start[2];
      if (stage_finish[2]) begin
        written_count <= 9'h1FF;
      end else if (stage_valid[2] && stage_start[2]) begin
        written_count <= '0;
      end else if (stage_valid[2] && stage_last_row[2]) begin
        written_count <= stage_block[2] + 9'd1;
      end
    end
  end

  // note that a reset has reached the partition, since its registered reset starts from a random value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check that the merge reads only free cycles
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(merge_read[0] && busy[0]));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(merge_read[1] && busy[1]));

endmodule
