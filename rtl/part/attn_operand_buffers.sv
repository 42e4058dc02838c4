// Query and bias buffers

module attn_operand_buffers (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         query_valid,
  input  logic [1:0]   query_address,
  input  logic [127:0] query_data,
  input  logic         bias_valid,
  input  logic         bias_sel,
  input  logic [127:0] bias_data,
  output logic [511:0] query_buffer,
  output logic [255:0] bias_buffer
);

  // Load query halves by buffer and half
  for (genvar half = 0; half < 4; half++) begin : g_query
    logic query_clock;

    attn_clock_gate u_gate (
      .clk         (clk),
      .enable      (query_valid && query_address == 2'(half)),
      .test_enable (scan_en),
      .gated_clk   (query_clock)
    );

    logic [127:0] stored_half;

    always_ff @(posedge query_clock) begin
      stored_half <= query_data;
    end

    assign query_buffer[128*half+:128] = stored_half;
  end

  // Load bias words by buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_bias
    logic bias_clock;

    attn_clock_gate u_gate (
      .clk         (clk),
      .enable      (bias_valid && bias_sel == 1'(buffer)),
      .test_enable (scan_en),
      .gated_clk   (bias_clock)
    );

    logic [127:0] stored_word;

    always_ff @(posedge bias_clock) begin
      stored_word <= bias_data;
    end

    assign bias_buffer[128*buffer+:128] = stored_word;
  end

endmodule
