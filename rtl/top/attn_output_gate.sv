// Sigmoid output gate, four elements per cycle

module attn_output_gate (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [2:0]  in_group,
  input  logic [63:0] in_outputs,
  input  logic [31:0] in_gates,
  output logic        result_valid,
  output logic [2:0]  result_group,
  output logic [31:0] result_bytes
);

  logic        input_valid;
  logic [2:0]  input_group;
  logic [63:0] input_outputs;
  logic [31:0] input_gates;
  logic        lookup_valid;
  logic [2:0]  lookup_group;
  logic [63:0] lookup_outputs;
  logic [63:0] lookup_sigmoid;
  logic        partial_valid;
  logic [2:0]  partial_group;
  logic        product_valid;
  logic [2:0]  product_group;
  logic [15:0] sigmoid [4];
  logic signed [24:0] partial_low [4];
  logic signed [24:0] partial_high [4];
  logic signed [31:0] product [4];

  // Register the selected elements
  always_ff @(posedge clk) begin
    input_outputs <= in_outputs;
    input_gates <= in_gates;
    input_group <= in_group;
  end

  // Look up the sigmoid of each gate byte
  for (genvar k = 0; k < 4; k++) begin : g_table
    attn_sigmoid_table u_table (
      .index (input_gates[8*k+:8]),
      .value (sigmoid[k])
    );
  end

  always_ff @(posedge clk) begin
    lookup_outputs <= input_outputs;
    lookup_group <= input_group;
    for (int k = 0; k < 4; k++) begin
      lookup_sigmoid[16*k+:16] <= sigmoid[k];
    end
  end

  // Multiply in two byte halves of the sigmoid
  always_ff @(posedge clk) begin
    partial_group <= lookup_group;
    for (int k = 0; k < 4; k++) begin
      partial_low[k] <= $signed(lookup_outputs[16*k+:16]) * $signed({1'b0, lookup_sigmoid[16*k+:8]});
      partial_high[k] <= $signed(lookup_outputs[16*k+:16]) * $signed({1'b0, lookup_sigmoid[16*k+8+:8]});
    end
  end

  // Add the halves
  always_ff @(posedge clk) begin
    product_group <= partial_group;
    for (int k = 0; k < 4; k++) begin
      product[k] <= (32'(partial_high[k]) <<< 8) + 32'(partial_low[k]);
    end
  end

  // Shift and saturate to INT8
  always_ff @(posedge clk) begin
    result_group <= product_group;
    for (int k = 0; k < 4; k++) begin
      logic signed [8:0] shifted;
      shifted = product[k][31:23];
      if (shifted > 9'sd127) begin
        result_bytes[8*k+:8] <= 8'h7f;
      end else if (shifted < -9'sd128) begin
        result_bytes[8*k+:8] <= 8'h80;
      end else begin
        result_bytes[8*k+:8] <= shifted[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      lookup_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
      lookup_valid <= input_valid;
      partial_valid <= lookup_valid;
      product_valid <= partial_valid;
      result_valid <= product_valid;
    end
  end

endmodule
