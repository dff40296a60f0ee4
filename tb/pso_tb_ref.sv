// Reference arithmetic
`timescale 1ns/1ps
module pso_tb_ref;

  localparam int WEAR_MAX = (1 << 21) - 1;

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // round, shift and clamp of a filter sum
  function automatic int filter_out(input int sum);
    return clamp((sum + 32) >>> 6, 0, 1023);
  endfunction

  // linear extrapolation beyond an edge
  function automatic int predict(input int edge0, input int edge1, input int distance);
    return clamp(edge0 + distance * (edge0 - edge1), 0, 1023);
  endfunction

  function automatic int colour(input logic [29:0] pixel, input int index);
    case (index)
      0: return int'(pixel[29:20]);
      1: return int'(pixel[19:10]);
      default: return int'(pixel[9:0]);
    endcase
  endfunction

  function automatic logic [29:0] pack(input int red, input int green, input int blue);
    return {red[9:0], green[9:0], blue[9:0]};
  endfunction

  // one kernel tap at phase f, by Horner's rule with 32-bit wrap
  function automatic int coefficient(input logic [17:0] p0, input logic [17:0] p1,
                                     input logic [17:0] p2, input logic [17:0] p3,
                                     input int phase);
    int acc;
    acc = int'($signed(p3));
    acc = acc * phase + int'($signed(p2));
    acc = acc * phase + int'($signed(p1));
    acc = acc * phase + int'($signed(p0));
    return clamp((acc + 512) >>> 10, -128, 127);
  endfunction

  // orbit fields, clamped to the ranges of the sequencer
  function automatic int orbit_x(input logic [31:0] entry);
    return clamp(int'($signed(entry[6:0])), -32, 32);
  endfunction

  function automatic int orbit_y(input logic [31:0] entry);
    return clamp(int'($signed(entry[13:8])), -16, 16);
  endfunction

  // PWL increment of one subpixel
  function automatic int wear_increment(input logic [15:0] entry, input int drive);
    int segment_base;
    int slope;
    segment_base = int'(entry[7:0]);
    slope = int'(entry[15:8]);
    return clamp(segment_base + ((slope * (drive & 63)) >> 6), 0, 255);
  endfunction

  // saturating add of block sums into a wear-map entry
  function automatic logic [63:0] merge(input logic [63:0] entry, input int red,
                                        input int green, input int blue);
    int total [3];
    logic flag;
    logic [63:0] result;
    total[0] = int'(entry[20:0]) + red;
    total[1] = int'(entry[41:21]) + green;
    total[2] = int'(entry[62:42]) + blue;
    flag = entry[63];
    for (int index = 0; index < 3; index++) begin
      if (total[index] > WEAR_MAX) begin
        total[index] = WEAR_MAX;
        flag = 1'b1;
      end
    end
    result = '0;
    result[20:0] = total[0][20:0];
    result[41:21] = total[1][20:0];
    result[62:42] = total[2][20:0];
    result[63] = flag;
    return result;
  endfunction

  // picture sample at row and picture column x
  function automatic logic [29:0] picture(input int seed, input int style, input int row,
                                          input int x);
    logic [31:0] hash;
    int red;
    int green;
    int blue;
    hash = (seed * 32'h9E3779B1) ^ (row * 32'h85EBCA77) ^ (x * 32'hC2B2AE3D);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A2D39;
    hash = hash ^ (hash >> 15);
    case (style)
      0: return hash[29:0];
      1: begin
        red = (x * 3 + row * 17 + seed * 5 + int'(hash[3:0])) & 1023;
        green = (x * 5 + 1000 * row + seed * 7 + int'(hash[7:4])) & 1023;
        blue = ((x ^ (row * 37)) * 9 + int'(hash[11:8])) & 1023;
        return pack(red, green, blue);
      end
      default: begin
        red = 1023 - (int'(hash[5:0]));
        green = 960 + int'(hash[11:6]);
        blue = int'(hash[17:12]) * 16;
        return pack(red, green, blue);
      end
    endcase
  endfunction

endmodule
