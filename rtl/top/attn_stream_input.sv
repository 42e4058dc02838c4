// Stream input registers

module attn_stream_input #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             transfer;
  logic             pop;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clock;
  logic             spare_clock;

  assign transfer = in_valid && in_ready;
  assign pop = head_valid && head_take;

  // Refill the head from the spare first, then from the pins
  assign head_load = (spare_valid && pop) || (transfer && (pop || !head_valid));
  assign spare_load = transfer && head_valid && !pop;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid || transfer;
      spare_valid_next = 1'b0;
    end else if (transfer) begin
      head_valid_next = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  // Track occupancy and the registered ready
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= open && !spare_valid_next;
    end
  end

  // Hold beat data
  attn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  attn_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

endmodule
