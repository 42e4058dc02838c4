// State record slots

module attn_state_slots (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          load_valid,
  input  logic [4:0]    load_address,
  input  logic [127:0]  load_data,
  input  logic          pair_write,
  input  logic [1:0]    pair_slot,
  input  logic [3:0]    pair_index,
  input  logic [55:0]   pair_data,
  input  logic          max_write,
  input  logic [1:0]    max_slot,
  input  logic [26:0]   max_value,
  input  logic          sum_write,
  input  logic [1:0]    sum_slot,
  input  logic [31:0]   sum_value,
  output logic [3583:0] slot_accumulator,
  output logic [127:0]  slot_sum,
  output logic [107:0]  slot_max
);

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic       load_slot;
    logic [7:0] load_word;
    logic [15:0] pair_enable;

    // Decode writes into this slot
    assign load_slot   = load_valid && load_address[4:3] == 2'(slot);
    assign load_word   = load_slot ? (8'd1 << load_address[2:0]) : 8'd0;
    assign pair_enable = (pair_write && pair_slot == 2'(slot)) ? (16'd1 << pair_index) : 16'd0;

    // Gate each piece where a record word meets an element pair
    for (genvar word = 0; word < 7; word++) begin : g_word
      for (genvar pair = 0; pair < 16; pair++) begin : g_pair
        localparam int LOW  = (128 * word > 56 * pair) ? 128 * word : 56 * pair;
        localparam int HIGH = (128 * word + 127 < 56 * pair + 55) ? 128 * word + 127 : 56 * pair + 55;

        if (LOW <= HIGH) begin : g_piece
          logic                piece_clock;
          logic [HIGH-LOW:0]   stored_piece;

          attn_clock_gate u_gate (
            .clk         (clk),
            .enable      (load_word[word] || pair_enable[pair]),
            .test_enable (scan_en),
            .gated_clk   (piece_clock)
          );

          always_ff @(posedge piece_clock) begin
            if (load_slot) begin
              stored_piece <= load_data[LOW-128*word+:HIGH-LOW+1];
            end else begin
              stored_piece <= pair_data[LOW-56*pair+:HIGH-LOW+1];
            end
          end

          assign slot_accumulator[896*slot+LOW+:HIGH-LOW+1] = stored_piece;
        end
      end
    end

    // Load the sum and the maximum from word 7 or from the softmax
    logic        sum_clock;
    logic        max_clock;
    logic [31:0] stored_sum;
    logic [26:0] stored_max;

    attn_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (load_word[7] || (sum_write && sum_slot == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    attn_clock_gate u_max_gate (
      .clk         (clk),
      .enable      (load_word[7] || (max_write && max_slot == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (max_clock)
    );

    always_ff @(posedge sum_clock) begin
      stored_sum <= load_slot ? load_data[31:0] : sum_value;
    end

    always_ff @(posedge max_clock) begin
      stored_max <= load_slot ? load_data[58:32] : max_value;
    end

    assign slot_sum[32*slot+:32] = stored_sum;
    assign slot_max[27*slot+:27] = stored_max;
  end

endmodule
