// Online softmax

module attn_softmax (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          score_valid,
  input  logic [3:0]    score_key,
  input  logic [26:0]   score_value,
  input  logic          score_masked,
  input  logic [1:0]    query_slot,
  input  logic          query_init,
  input  logic [107:0]  slot_max,
  input  logic [127:0]  slot_sum,
  output logic          max_write,
  output logic [1:0]    max_slot,
  output logic [26:0]   max_value,
  output logic          sum_write,
  output logic [1:0]    sum_slot,
  output logic [31:0]   sum_value,
  output logic [255:0]  weight_buffers,
  output logic [63:0]   alpha
);

  localparam logic signed [26:0] T_MIN = 27'sh4000000;

  logic signed [26:0] old_max;
  logic signed [26:0] running_max;
  logic signed [26:0] loop_base;
  logic signed [26:0] score_store [16];
  logic [15:0]        masked_store;
  logic               start_pending;
  logic               active;
  logic [4:0]         count;
  logic signed [26:0] final_max;
  logic signed [26:0] context_old_max;
  logic [1:0]         context_slot;
  logic [31:0]        old_sum;
  logic               argument_valid;
  logic [4:0]         argument_index;
  logic               argument_masked;
  logic signed [27:0] argument;
  logic               table_valid;
  logic [4:0]         table_index;
  logic               table_masked;
  logic [15:0]        table_value;
  logic [15:0]        table_lookup;
  logic [3:0]         table_shift;
  logic               table_zero;
  logic               exponent_valid;
  logic [4:0]         exponent_index;
  logic               exponent_masked;
  logic [15:0]        exponent;
  logic [7:0]         weight;
  logic [3:0]         weight_key;
  logic [11:0]        weight_sum;
  logic [15:0]        alpha_bits;
  logic [46:0]        product;
  logic               sum_pending;

  // Track the running maximum in one cycle
  always_ff @(posedge clk) begin
    old_max <= query_init ? T_MIN : $signed(slot_max[27*query_slot+:27]);
  end

  assign loop_base = (score_key == 4'd0) ? old_max : running_max;

  always_ff @(posedge clk) begin
    if (score_valid) begin
      running_max <= ($signed(score_value) > loop_base) ? $signed(score_value) : loop_base;
    end
  end

  // Keep scores until the maximum is final
  always_ff @(posedge clk) begin
    if (score_valid) begin
      score_store[score_key]  <= score_value;
      masked_store[score_key] <= score_masked;
    end
  end

  // Start after the last key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      active        <= 1'b0;
      count         <= '0;
      max_write     <= 1'b0;
    end else begin
      start_pending <= score_valid && score_key == 4'd15;
      max_write     <= start_pending;
      if (start_pending) begin
        active <= 1'b1;
        count  <= '0;
      end else if (active) begin
        active <= count != 5'd16;
        count  <= count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pending) begin
      final_max       <= running_max;
      context_old_max <= old_max;
      context_slot    <= query_slot;
      old_sum         <= query_init ? 32'd0 : slot_sum[32*query_slot+:32];
      max_slot        <= query_slot;
      max_value       <= running_max;
    end
  end

  // Issue alpha, then one weight argument per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      argument_valid <= 1'b0;
    end else begin
      argument_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    argument_index <= count;
    if (count == 5'd0) begin
      argument        <= 28'(context_old_max) - 28'(final_max);
      argument_masked <= 1'b0;
    end else begin
      argument        <= 28'(score_store[count[3:0]-4'd1]) - 28'(final_max);
      argument_masked <= masked_store[count[3:0]-4'd1];
    end
  end

  // Look up the fraction and decode the shift
  attn_exp_table u_table (
    .index (argument[7:0]),
    .value (table_lookup)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= argument_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_index  <= argument_index;
    table_masked <= argument_masked;
    table_value  <= table_lookup;
    table_shift  <= 4'(-argument[11:8]);
    table_zero   <= $signed(argument[27:8]) < -20'sd15;
  end

  // Shift the table value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    exponent_index  <= table_index;
    exponent_masked <= table_masked;
    exponent        <= table_zero ? 16'd0 : table_value >> table_shift;
  end

  // Store alpha and the weights, and add the weights
  assign weight     = exponent_masked ? 8'd0 : exponent[15:8];
  assign weight_key = exponent_index[3:0] - 4'd1;

  always_ff @(posedge clk) begin
    if (exponent_valid) begin
      if (exponent_index == 5'd0) begin
        // Write through a constant index, because Verilator misreads the Yosys form of a variable part-select.
        for (int slot = 0; slot < 4; slot++) begin
          if (context_slot == 2'(slot)) begin
            alpha[16*slot+:16] <= exponent;
          end
        end
      end else begin
        weight_sum <= ((exponent_index == 5'd1) ? 12'd0 : weight_sum) + 12'(weight);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int key = 0; key < 16; key++) begin
        if (exponent_valid && exponent_index != 5'd0 && context_slot[0] == 1'(buffer) && weight_key == 4'(key)) begin
          weight_buffers[128*buffer+8*key+:8] <= weight;
        end
      end
    end
  end

  // Scale the old sum by alpha, one alpha bit per cycle while the weights arrive
  always_ff @(posedge clk) begin
    if (exponent_valid && exponent_index == 5'd0) begin
      alpha_bits <= exponent;
      product    <= '0;
    end else begin
      alpha_bits <= {alpha_bits[14:0], 1'b0};
      product    <= {product[45:0], 1'b0} + (alpha_bits[15] ? 47'(old_sum) : 47'd0);
    end
  end

  // Write the new sum after the last weight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_pending <= 1'b0;
      sum_write   <= 1'b0;
    end else begin
      sum_pending <= exponent_valid && exponent_index == 5'd16;
      sum_write   <= sum_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_pending) begin
      sum_slot  <= context_slot;
      sum_value <= product[46:15] + 32'(weight_sum);
    end
  end

endmodule
