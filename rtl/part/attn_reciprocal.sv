// Reciprocal of the sum

module attn_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_buffer,
  input  logic [31:0] divisor,
  output logic [67:0] reciprocal,
  output logic [1:0]  sum_zero
);

  logic        busy;
  logic [5:0]  bit_index;
  logic [31:0] held_divisor;
  logic        held_buffer;
  logic [31:0] remainder;
  logic [39:0] quotient;
  logic [32:0] shifted;
  logic [33:0] difference;

  // Divide 2^40 by the sum, one quotient bit per cycle
  assign shifted    = {remainder, bit_index == 6'd40};
  assign difference = {1'b0, shifted} - {2'b00, held_divisor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && bit_index == 6'd0) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bit_index    <= 6'd40;
      held_divisor <= divisor;
      held_buffer  <= start_buffer;
      remainder    <= '0;
    end else if (busy) begin
      bit_index <= bit_index - 6'd1;
      if (!difference[33]) begin
        remainder <= difference[31:0];
      end else begin
        remainder <= shifted[31:0];
      end
      quotient <= {quotient[38:0], !difference[33]};
    end
  end

  // Saturate quotients that need more than 34 bits
  always_ff @(posedge clk) begin
    if (busy && bit_index == 6'd0) begin
      // Write through a constant index, because Verilator misreads the Yosys form of a variable part-select.
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (held_buffer == 1'(buffer)) begin
          if (quotient[39:33] != 7'd0) begin
            reciprocal[34*buffer+:34] <= '1;
          end else begin
            reciprocal[34*buffer+:34] <= {quotient[32:0], !difference[33]};
          end
        end
      end
      sum_zero[held_buffer] <= held_divisor == 32'd0;
    end
  end

endmodule
