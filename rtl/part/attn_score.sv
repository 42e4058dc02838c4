// Score datapath

module attn_score #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [17*LANES-1:0]  product,
  input  logic [LANES-1:0]     product_high,
  input  logic                 step_valid,
  input  logic                 step_first,
  input  logic [8:0]           step_offset,
  input  logic                 step_bias_en,
  input  logic                 step_sel,
  input  logic [255:0]         bias_buffer,
  input  logic [15:0]          query_mask,
  output logic                 score_valid,
  output logic [3:0]           score_key,
  output logic [26:0]          score_value,
  output logic                 score_masked
);

  localparam int GROUPS      = (LANES + 3) / 4;
  localparam int LOW_FACTOR  = LANES & -LANES;
  localparam int VECTOR_STEP = (LOW_FACTOR < 32) ? LOW_FACTOR : 32;
  localparam logic [4:0] VECTOR_MASK = 5'(32 - VECTOR_STEP);
  localparam logic signed [26:0] T_MIN = 27'sh4000000;

  logic signed [18:0] group_low [GROUPS];
  logic signed [18:0] group_high [GROUPS];
  logic signed [20:0] sum_low;
  logic signed [20:0] sum_high;
  logic signed [20:0] key_sum;
  logic signed [20:0] key_total;
  logic               key_ends;
  logic signed [20:0] raw_score;
  logic signed [7:0]  bias_byte;
  logic [127:0]       bias_word;
  logic               raw_valid;
  logic [3:0]         raw_key;
  logic signed [35:0] scaled_score;
  logic signed [21:0] scaled_bias;
  logic               scaled_valid;
  logic [3:0]         scaled_key;
  logic signed [35:0] scaled_total;

  // Add lane products in groups of four, split by key
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      logic signed [18:0] term_low [4];
      logic signed [18:0] term_high [4];
      for (int index = 0; index < 4; index++) begin
        term_low[index]  = '0;
        term_high[index] = '0;
        if (4 * group + index < LANES) begin
          if (product_high[4*group+index]) begin
            term_high[index] = 19'($signed(product[17*(4*group+index)+:17]));
          end else begin
            term_low[index] = 19'($signed(product[17*(4*group+index)+:17]));
          end
        end
      end
      group_low[group]  <= (term_low[0] + term_low[1]) + (term_low[2] + term_low[3]);
      group_high[group] <= (term_high[0] + term_high[1]) + (term_high[2] + term_high[3]);
    end
  end

  // Add the groups as a balanced tree
  always_ff @(posedge clk) begin
    logic signed [20:0] padded_low [8];
    logic signed [20:0] padded_high [8];
    for (int group = 0; group < 8; group++) begin
      padded_low[group]  = '0;
      padded_high[group] = '0;
      if (group < GROUPS) begin
        padded_low[group]  = 21'(group_low[group]);
        padded_high[group] = 21'(group_high[group]);
      end
    end
    sum_low  <= ((padded_low[0] + padded_low[1]) + (padded_low[2] + padded_low[3]))
              + ((padded_low[4] + padded_low[5]) + (padded_low[6] + padded_low[7]));
    sum_high <= ((padded_high[0] + padded_high[1]) + (padded_high[2] + padded_high[3]))
              + ((padded_high[4] + padded_high[5]) + (padded_high[6] + padded_high[7]));
  end

  // Close a key when the step holds its last byte
  assign bias_word = bias_buffer[128*step_sel+:128];
  assign key_ends  = {1'b0, step_offset[4:0] & VECTOR_MASK} + 6'(LANES) >= 6'd32;
  assign key_total = (step_first ? 21'sd0 : key_sum) + sum_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= step_valid && key_ends;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      key_sum <= key_ends ? sum_high : key_total;
    end
    raw_score <= key_total;
    raw_key   <= step_offset[8:5];
    bias_byte <= step_bias_en ? bias_word[8*step_offset[8:5]+:8] : 8'sd0;
  end

  // Scale to log2 units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_score <= 36'(raw_score) * 36'sd16714;
    scaled_bias  <= 22'(bias_byte) * 22'sd11819;
    scaled_key   <= raw_key;
  end

  // Shift down and apply the mask
  assign scaled_total = scaled_score + 36'(scaled_bias);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    score_key    <= scaled_key;
    score_masked <= query_mask[scaled_key];
    if (query_mask[scaled_key]) begin
      score_value <= T_MIN;
    end else begin
      score_value <= scaled_total[34:8];
    end
  end

endmodule
