// Linear edge prediction
module pso_slice_predict #(
  parameter int DISTANCES = 3
) (
  input  logic [29:0]                     edge_pixel,
  input  logic [29:0]                     inner_pixel,
  output logic [DISTANCES-1:0][2:0][13:0] predicted
);

  // Form e0 + k (e0 - e1) as (k + 1) e0 - k e1, so that no adder waits for
  // the difference. The result is not clamped yet.
  for (genvar colour = 0; colour < 3; colour++) begin : g_colour
    logic signed [13:0] edge_value;
    logic signed [13:0] inner_value;

    assign edge_value = {4'd0, edge_pixel[10*colour +: 10]};
    assign inner_value = {4'd0, inner_pixel[10*colour +: 10]};

    for (genvar distance = 1; distance <= DISTANCES; distance++) begin : g_distance
      assign predicted[distance-1][colour] = 14'(distance + 1) * edge_value - 14'(distance) * inner_value;
    end
  end

endmodule
