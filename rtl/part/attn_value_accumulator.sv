// Value accumulator

module attn_value_accumulator #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic [17*LANES-1:0]  product,
  input  logic [LANES-1:0]     product_high,
  input  logic [LANES-1:0]     product_active,
  input  logic                 step_valid,
  input  logic [8:0]           step_offset,
  output logic [32*19-1:0]     value_sum
);

  localparam int LOW_FACTOR  = LANES & -LANES;
  localparam int VECTOR_STEP = (LOW_FACTOR < 32) ? LOW_FACTOR : 32;

  logic [16:0] element_product [32];
  logic [31:0] element_add;
  logic [31:0] element_clear;

  // Rotate lane products onto their elements
  always_comb begin
    for (int element = 0; element < 32; element++) begin
      element_product[element] = '0;
      element_add[element]     = 1'b0;
      element_clear[element]   = 1'b0;
      for (int shift = 0; shift < 32; shift += VECTOR_STEP) begin
        if (int'(step_offset[4:0]) == shift && (element - shift + 32) % 32 < LANES) begin
          element_product[element] = product[17*((element-shift+32)%32)+:17];
          element_add[element]     = step_valid && product_active[(element-shift+32)%32];
          element_clear[element]   = !product_high[(element-shift+32)%32] && step_offset[8:5] == 4'd0;
        end
      end
    end
  end

  // Accumulate, restarting at the first key of a phase
  always_ff @(posedge clk) begin
    for (int element = 0; element < 32; element++) begin
      if (element_add[element]) begin
        value_sum[19*element+:19] <= (element_clear[element] ? 19'sd0 : $signed(value_sum[19*element+:19]))
                                   + 19'($signed(element_product[element]));
      end
    end
  end

endmodule
