// Partition result buffer

module attn_result_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         out_valid,
  input  logic         out_kind,
  input  logic [127:0] out_data,
  output logic         out_ready,

  input  logic         pop,
  output logic         head_valid,
  output logic         head_kind,
  output logic [255:0] head_data,
  output logic         head_pair_ready,
  output logic [5:0]   drained_count
);

  logic [127:0] low_word [4];
  logic [127:0] high_word [4];
  logic [3:0]   pair_kind;
  logic [1:0]   write_pointer;
  logic         write_half;
  logic [1:0]   read_pointer;
  logic [2:0]   pairs;
  logic [2:0]   pairs_next;
  logic [3:0]   used_next;
  logic [2:0]   query_words;
  logic         query_end;

  // Store words in pairs, as the beats that leave
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic low_clock;
    logic high_clock;

    attn_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (out_valid && !write_half && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    attn_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (out_valid && write_half && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    logic [127:0] low;
    logic [127:0] high;
    logic         kind;

    always_ff @(posedge low_clock) begin
      low <= out_data;
      kind <= out_kind;
    end

    always_ff @(posedge high_clock) begin
      high <= out_data;
    end

    assign low_word[e] = low;
    assign high_word[e] = high;
    assign pair_kind[e] = kind;
  end

  // Keep room for every word the permission allows
  assign pairs_next = pairs + 3'(out_valid && write_half) - 3'(pop);
  assign used_next = {pairs_next, 1'b0} + 4'(write_half ^ out_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      write_half <= 1'b0;
      read_pointer <= 2'd0;
      pairs <= 3'd0;
      out_ready <= 1'b0;
    end else begin
      pairs <= pairs_next;
      out_ready <= used_next <= 4'd4;
      if (out_valid) begin
        write_half <= !write_half;
        if (write_half) begin
          write_pointer <= write_pointer + 2'd1;
        end
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // Count finished drains, 8 state words or 4 output words
  assign query_end = out_valid && (out_kind ? query_words == 3'd3 : query_words == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      query_words <= 3'd0;
      drained_count <= 6'd0;
    end else if (out_valid) begin
      query_words <= query_end ? 3'd0 : query_words + 3'd1;
      if (query_end) begin
        drained_count <= drained_count + 6'd1;
      end
    end
  end

  assign head_valid = pairs != 3'd0;
  assign head_kind = pair_kind[read_pointer];
  assign head_data = {high_word[read_pointer], low_word[read_pointer]};
  assign head_pair_ready = pairs >= 3'd2;

endmodule
