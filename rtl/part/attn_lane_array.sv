// Lane multipliers

module attn_lane_array #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic [9*LANES-1:0]   lane_left,
  input  logic [8*LANES-1:0]   lane_right,
  input  logic [LANES-1:0]     lane_high,
  input  logic [LANES-1:0]     lane_active,
  output logic [17*LANES-1:0]  product,
  output logic [LANES-1:0]     product_high,
  output logic [LANES-1:0]     product_active
);

  // Multiply signed 9 by 8 bits per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      product[17*lane+:17] <= 17'($signed(lane_left[9*lane+:9]) * $signed(lane_right[8*lane+:8]));
    end
  end

  // Carry key and range flags
  always_ff @(posedge clk) begin
    product_high   <= lane_high;
    product_active <= lane_active;
  end

endmodule
