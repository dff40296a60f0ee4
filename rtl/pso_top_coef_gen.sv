// Coefficient generator
module pso_top_coef_gen
  import pso_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          start,
  input  logic [3:0]                    position,
  input  logic [15:0][12:0]             shadow_table,
  input  logic [4*H_TAPS-1:0][17:0]     shadow_hkernel,
  input  logic [4*V_TAPS-1:0][17:0]     shadow_vkernel,
  output logic [2:0]                    set_dx,
  output logic [1:0]                    set_dy,
  output logic [COEF_W*H_TAPS-1:0]      set_hcoef,
  output logic [COEF_W*V_TAPS-1:0]      set_vcoef
);

  localparam int TAPS = (H_TAPS > V_TAPS) ? H_TAPS : V_TAPS;
  localparam int H_CENTRE = (H_TAPS - 1) / 2;
  localparam logic [2:0] PRIME_TAP = 3'd7;

  // identity set: unity on the centre taps
  localparam logic [COEF_W*H_TAPS-1:0] HCOEF_IDENTITY = (COEF_W*H_TAPS)'(64) << (COEF_W * H_CENTRE);
  localparam logic [COEF_W*V_TAPS-1:0] VCOEF_IDENTITY = (COEF_W*V_TAPS)'(64) << COEF_W;

  logic [12:0]             entry;
  logic signed [6:0]       entry_x;
  logic signed [5:0]       entry_y;
  logic signed [6:0]       clamped_x;
  logic signed [5:0]       clamped_y;
  logic [2:0]              dx;
  logic [3:0]              fx;
  logic [1:0]              dy;
  logic [3:0]              fy;
  logic                    busy;
  logic                    last_step;
  logic [2:0]              tap;
  logic [2:0]              step;
  logic [2:0]              next_tap;
  logic [2:0]              next_step;
  logic                    vbusy;
  logic                    vstart;
  logic [2:0]              vtap;
  logic [2:0]              vstep;
  logic [31:0][17:0]       hterms;
  logic [31:0][17:0]       vterms;
  logic signed [17:0]      hterm;
  logic signed [17:0]      vterm;
  logic signed [17:0]      hnext_p3;
  logic signed [17:0]      vnext_p3;
  logic signed [17:0]      haddend;
  logic signed [17:0]      vaddend;
  logic signed [29:0]      hmultiplicand;
  logic signed [29:0]      vmultiplicand;
  logic [29:0]             hsum;
  logic [29:0]             vsum;
  logic [29:0]             hcarry;
  logic [29:0]             vcarry;
  logic signed [29:0]      hfinal;
  logic signed [29:0]      vfinal;
  logic                    csa_vertical;
  logic                    cpa_vertical;
  logic [29:0]             multiplicand;
  logic [29:0]             addend;
  logic [3:0]              phase;
  logic [3:0][29:0]        partial;
  logic [29:0]             row1_sum;
  logic [29:0]             row1_carry;
  logic [29:0]             row2_sum;
  logic [29:0]             row2_carry;
  logic [29:0]             csa_sum;
  logic [29:0]             csa_carry;
  logic signed [29:0]      cpa_result;
  logic signed [29:0]      rounded;
  logic signed [19:0]      shifted;
  logic [7:0]              coef;
  logic                    hcoef_write;
  logic                    vcoef_write;
  logic [2:0]              hcoef_tap;
  logic [2:0]              vcoef_tap;
  logic [1:0]              finish;
  logic [H_TAPS-1:0][7:0]  hresult;
  logic [V_TAPS-1:0][7:0]  vresult;

  // clamp the table entry to the orbit range
  assign entry = shadow_table[position];
  assign entry_x = entry[6:0];
  assign entry_y = entry[12:7];
  assign clamped_x = (entry_x < -7'sd32) ? -7'sd32 : (entry_x > 7'sd32) ? 7'sd32 : entry_x;
  assign clamped_y = (entry_y < -6'sd16) ? -6'sd16 : (entry_y > 6'sd16) ? 6'sd16 : entry_y;

  // take the phase at the start
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dx <= '0;
      fx <= '0;
      dy <= '0;
      fy <= '0;
    end else if (start) begin
      dx <= clamped_x[6:4];
      fx <= clamped_x[3:0];
      dy <= clamped_y[5:4];
      fy <= clamped_y[3:0];
    end
  end

  // Six steps per tap: a carry-save multiply-add of a * f + p in the even steps and
  // a carry-propagate add in the odd steps, for (p3, p2), then p1, then p0. A start
  // first runs one priming step (tap 7, step 5) that loads p3 and p2 of tap 0.
  assign last_step = busy & (step == 3'd5) & (tap == 3'(TAPS - 1));

  always_comb begin
    next_tap = tap;
    next_step = step;
    if (start) begin
      next_tap = PRIME_TAP;
      next_step = 3'd5;
    end else if (busy & (step == 3'd5) & !last_step) begin
      next_tap = tap + 3'd1;
      next_step = '0;
    end else if (busy & (step != 3'd5)) begin
      next_step = step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      tap <= '0;
      step <= '0;
    end else begin
      busy <= start | (busy & !last_step);
      tap <= next_tap;
      step <= next_step;
    end
  end

  // the vertical side follows the same steps one cycle later, so that one
  // carry-save stage and one adder serve both sides in turn
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      vbusy <= 1'b0;
      vstart <= 1'b0;
      vtap <= '0;
      vstep <= '0;
    end else begin
      vbusy <= busy;
      vstart <= start;
      vtap <= tap;
      vstep <= step;
    end
  end

  // select the term that each side loads in this step
  function automatic logic [4:0] term_index(input logic [2:0] index_tap, input logic [2:0] index_step,
                                            input logic index_start);
    logic [4:0] index;
    index = {index_tap, 2'd1};
    if (index_start) begin
      index = {3'd0, 2'd3};
    end else if (index_step == 3'd4) begin
      index = {index_tap + 3'd1, 2'd3};
    end else if (index_step == 3'd5) begin
      index = {index_tap + 3'd1, 2'd2};
    end else if (index_step == 3'd3) begin
      index = {index_tap, 2'd0};
    end
    return index;
  endfunction

  always_comb begin
    hterms = '0;
    vterms = '0;
    hterms[4*H_TAPS-1:0] = shadow_hkernel;
    vterms[4*V_TAPS-1:0] = shadow_vkernel;
  end

  assign hterm = hterms[term_index(tap, step, start)];
  assign vterm = vterms[term_index(vtap, vstep, vstart)];

  // share the carry-save stage and the adder between the sides
  assign csa_vertical = vbusy & !vstep[0];
  assign cpa_vertical = vbusy & vstep[0];
  assign multiplicand = csa_vertical ? vmultiplicand : hmultiplicand;
  assign addend = csa_vertical ? 30'(vaddend) : 30'(haddend);
  assign phase = csa_vertical ? fy : fx;

  // Multiply by the 4-bit phase as four shifted partial products and add the term
  // in three carry-save rows. Terms are 18 bits and the phase at most 15, so every
  // partial result stays below 2^29, and 30 bits give the 32-bit wrapping result.
  for (genvar i = 0; i < 4; i++) begin : g_partial
    assign partial[i] = phase[i] ? (multiplicand << i) : 30'd0;
  end

  assign row1_sum = partial[0] ^ partial[1] ^ partial[2];
  assign row1_carry = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign row2_sum = partial[3] ^ addend ^ row1_sum;
  assign row2_carry = ((partial[3] & addend) | (partial[3] & row1_sum) | (addend & row1_sum)) << 1;
  assign csa_sum = row2_sum ^ row2_carry ^ row1_carry;
  assign csa_carry = ((row2_sum & row2_carry) | (row2_sum & row1_carry) | (row2_carry & row1_carry)) << 1;

  assign cpa_result = cpa_vertical ? (vsum + vcarry) : (hsum + hcarry);

  // horizontal side registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hnext_p3 <= '0;
      haddend <= '0;
      hmultiplicand <= '0;
      hsum <= '0;
      hcarry <= '0;
      hfinal <= '0;
    end else begin
      if (start | (busy & (step == 3'd4))) begin
        hnext_p3 <= hterm;
      end
      if (busy & step[0]) begin
        haddend <= hterm;
      end
      if (busy & (step == 3'd5)) begin
        hmultiplicand <= 30'(hnext_p3);
        hfinal <= cpa_result;
      end else if (busy & step[0]) begin
        hmultiplicand <= cpa_result;
      end
      if (busy & !step[0]) begin
        hsum <= csa_sum;
        hcarry <= csa_carry;
      end
    end
  end

  // vertical side registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      vnext_p3 <= '0;
      vaddend <= '0;
      vmultiplicand <= '0;
      vsum <= '0;
      vcarry <= '0;
      vfinal <= '0;
    end else begin
      if (vstart | (vbusy & (vstep == 3'd4))) begin
        vnext_p3 <= vterm;
      end
      if (vbusy & vstep[0]) begin
        vaddend <= vterm;
      end
      if (vbusy & (vstep == 3'd5)) begin
        vmultiplicand <= 30'(vnext_p3);
        vfinal <= cpa_result;
      end else if (vbusy & vstep[0]) begin
        vmultiplicand <= cpa_result;
      end
      if (vbusy & !vstep[0]) begin
        vsum <= csa_sum;
        vcarry <= csa_carry;
      end
    end
  end

  // round, shift and saturate a finished tap
  assign rounded = (hcoef_write ? hfinal : vfinal) + 30'sd512;
  assign shifted = rounded[29:10];

  always_comb begin
    if (shifted > 20'sd127) begin
      coef = 8'h7F;
    end else if (shifted < -20'sd128) begin
      coef = 8'h80;
    end else begin
      coef = shifted[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hcoef_write <= 1'b0;
      vcoef_write <= 1'b0;
      hcoef_tap <= '0;
      vcoef_tap <= '0;
      finish <= '0;
    end else begin
      hcoef_write <= busy & !start & (step == 3'd5) & (tap != PRIME_TAP);
      vcoef_write <= hcoef_write & !start;
      hcoef_tap <= tap;
      vcoef_tap <= hcoef_tap;
      finish <= start ? 2'b00 : {finish[0], hcoef_write & (hcoef_tap == 3'(TAPS - 1))};
    end
  end

  // shift results in, tap 0 ends up lowest
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hresult <= '0;
    end else if (hcoef_write & (hcoef_tap < 3'(H_TAPS))) begin
      hresult <= {coef, hresult[H_TAPS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      vresult <= '0;
    end else if (vcoef_write & (vcoef_tap < 3'(V_TAPS))) begin
      vresult <= {coef, vresult[V_TAPS-1:1]};
    end
  end

  // publish the finished set
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      set_dx <= '0;
      set_dy <= '0;
      set_hcoef <= HCOEF_IDENTITY;
      set_vcoef <= VCOEF_IDENTITY;
    end else if (finish[1] & !start) begin
      set_dx <= dx;
      set_dy <= dy;
      set_hcoef <= hresult;
      set_vcoef <= vresult;
    end
  end

endmodule
