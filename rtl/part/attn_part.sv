// Attention partition

module attn_part #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic [1:0]   part_id,
  input  logic         ld_valid,
  input  logic [1:0]   ld_kind,
  input  logic [9:0]   ld_addr,
  input  logic [127:0] ld_data,
  output logic         ld_ready,
  input  logic         pb_valid,
  input  logic [1:0]   pb_head,
  input  logic         pb_sel,
  input  logic [127:0] pb_data,
  input  logic         seq_valid,
  input  logic         seq_pv,
  input  logic         seq_first,
  input  logic         seq_last,
  input  logic [1:0]   seq_slot,
  input  logic         seq_sel,
  input  logic [8:0]   seq_offset,
  input  logic [3:0]   seq_rd_en,
  input  logic [31:0]  seq_rd_addr,
  input  logic [5:0]   seq_win_bank,
  input  logic [15:0]  seq_mask,
  input  logic         seq_bias_en,
  input  logic         seq_init,
  input  logic         seq_finish,
  output logic         out_valid,
  output logic         out_kind,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  logic         load_valid;
  logic [1:0]   load_kind;
  logic [9:0]   load_address;
  logic [127:0] load_data;
  logic         bias_valid;
  logic [1:0]   bias_head;
  logic         bias_sel;
  logic [127:0] bias_data;
  logic         out_permit;

  logic         step_valid [1:7];
  logic         step_pv [1:7];
  logic         step_first [1:7];
  logic         step_last [1:7];
  logic [1:0]   step_slot [1:7];
  logic         step_sel [1:7];
  logic [8:0]   step_offset [1:7];
  logic         step_bias_en [1:7];
  logic         step_finish [1:7];
  logic [3:0]   step_read_enable;
  logic [31:0]  step_read_address;
  logic [5:0]   step_window_bank [1:2];
  logic [15:0]  step_mask;
  logic         step_init;

  logic [15:0]  query_mask;
  logic [1:0]   query_slot;
  logic         query_init;
  logic [3:0]   slot_init;

  logic [511:0]         bank_data;
  logic [511:0]         query_buffer;
  logic [255:0]         bias_buffer;
  logic [255:0]         weight_buffers;
  logic [9*LANES-1:0]   lane_left;
  logic [8*LANES-1:0]   lane_right;
  logic [LANES-1:0]     lane_high;
  logic [LANES-1:0]     lane_active;
  logic [17*LANES-1:0]  product;
  logic [LANES-1:0]     product_high;
  logic [LANES-1:0]     product_active;
  logic                 score_valid;
  logic [3:0]           score_key;
  logic [26:0]          score_value;
  logic                 score_masked;
  logic [607:0]         value_sum;
  logic                 max_write;
  logic [1:0]           max_slot;
  logic [26:0]          max_value;
  logic                 sum_write;
  logic [1:0]           sum_slot;
  logic [31:0]          sum_value;
  logic [63:0]          alpha;
  logic [67:0]          reciprocal;
  logic [1:0]           sum_zero;
  logic [67:0]          reciprocal_first;
  logic [1:0]           sum_zero_first;
  logic                 pair_write;
  logic [1:0]           pair_slot;
  logic [3:0]           pair_index;
  logic [55:0]          pair_data;
  logic                 done;
  logic [1:0]           done_slot;
  logic                 done_finish;
  logic [3583:0]        slot_accumulator;
  logic [127:0]         slot_sum;
  logic [107:0]         slot_max;

  assign scan_out = 5'd0;

  // Register the load, bias and result ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      bias_valid <= 1'b0;
      out_permit <= 1'b0;
    end else begin
      load_valid <= ld_valid;
      bias_valid <= pb_valid;
      out_permit <= out_ready;
    end
  end

  always_ff @(posedge clk) begin
    load_kind    <= ld_kind;
    load_address <= ld_addr;
    load_data    <= ld_data;
    bias_head    <= pb_head;
    bias_sel     <= pb_sel;
    bias_data    <= pb_data;
  end

  // Register the sequence step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid[1] <= 1'b0;
    end else begin
      step_valid[1] <= seq_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_pv[1]          <= seq_pv;
    step_first[1]       <= seq_first;
    step_last[1]        <= seq_last;
    step_slot[1]        <= seq_slot;
    step_sel[1]         <= seq_sel;
    step_offset[1]      <= seq_offset;
    step_bias_en[1]     <= seq_bias_en;
    step_finish[1]      <= seq_finish;
    step_read_enable    <= seq_rd_en;
    step_read_address   <= seq_rd_addr;
    step_window_bank[1] <= seq_win_bank;
    step_mask           <= seq_mask;
    step_init           <= seq_init;
  end

  // Carry the step along the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 7; stage++) begin
        step_valid[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 2; stage <= 7; stage++) begin
        step_valid[stage] <= step_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= 7; stage++) begin
      step_pv[stage]      <= step_pv[stage-1];
      step_first[stage]   <= step_first[stage-1];
      step_last[stage]    <= step_last[stage-1];
      step_slot[stage]    <= step_slot[stage-1];
      step_sel[stage]     <= step_sel[stage-1];
      step_offset[stage]  <= step_offset[stage-1];
      step_bias_en[stage] <= step_bias_en[stage-1];
      step_finish[stage]  <= step_finish[stage-1];
    end
    step_window_bank[2] <= step_window_bank[1];
  end

  // Latch the query context at the first score step.
  // The score and softmax units read it until 11 cycles after the last score step, and the
  // top starts the next score phase at least 11 cycles after that step.
  always_ff @(posedge clk) begin
    if (step_valid[1] && !step_pv[1] && step_first[1]) begin
      query_mask              <= step_mask;
      query_slot              <= step_slot[1];
      query_init              <= step_init;
      slot_init[step_slot[1]] <= step_init;
    end
  end

  // Banks and write queue
  attn_kv_banks u_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (load_valid && load_kind == 2'd0),
    .write_address (load_address),
    .write_data    (load_data),
    .read_enable   (step_valid[1] ? step_read_enable : 4'd0),
    .read_address  (step_read_address),
    .bank_data     (bank_data),
    .load_ready    (ld_ready)
  );

  // Query and bias buffers
  attn_operand_buffers u_buffers (
    .clk           (clk),
    .scan_en       (scan_en),
    .query_valid   (load_valid && load_kind == 2'd2),
    .query_address (load_address[1:0]),
    .query_data    (load_data),
    .bias_valid    (bias_valid && bias_head == part_id),
    .bias_sel      (bias_sel),
    .bias_data     (bias_data),
    .query_buffer  (query_buffer),
    .bias_buffer   (bias_buffer)
  );

  // Rotation network and lanes
  attn_rotation #(
    .LANES (LANES)
  ) u_rotation (
    .clk            (clk),
    .bank_data      (bank_data),
    .window_bank    (step_window_bank[2]),
    .window_key     (step_offset[2][8:5]),
    .weight_buffer  (step_slot[2][0]),
    .lane_offset    (step_offset[3]),
    .lane_pv        (step_pv[3]),
    .query_sel      (step_sel[3]),
    .query_buffer   (query_buffer),
    .weight_buffers (weight_buffers),
    .lane_left      (lane_left),
    .lane_right     (lane_right),
    .lane_high      (lane_high),
    .lane_active    (lane_active)
  );

  attn_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk            (clk),
    .lane_left      (lane_left),
    .lane_right     (lane_right),
    .lane_high      (lane_high),
    .lane_active    (lane_active),
    .product        (product),
    .product_high   (product_high),
    .product_active (product_active)
  );

  // Scores
  attn_score #(
    .LANES (LANES)
  ) u_score (
    .clk          (clk),
    .rst_n        (rst_n),
    .product      (product),
    .product_high (product_high),
    .step_valid   (step_valid[7] && !step_pv[7]),
    .step_first   (step_first[7]),
    .step_offset  (step_offset[7]),
    .step_bias_en (step_bias_en[7]),
    .step_sel     (step_sel[7]),
    .bias_buffer  (bias_buffer),
    .query_mask   (query_mask),
    .score_valid  (score_valid),
    .score_key    (score_key),
    .score_value  (score_value),
    .score_masked (score_masked)
  );

  // Value sums
  attn_value_accumulator #(
    .LANES (LANES)
  ) u_value (
    .clk            (clk),
    .product        (product),
    .product_high   (product_high),
    .product_active (product_active),
    .step_valid     (step_valid[5] && step_pv[5]),
    .step_offset    (step_offset[5]),
    .value_sum      (value_sum)
  );

  // Softmax and reciprocal
  attn_softmax u_softmax (
    .clk            (clk),
    .rst_n          (rst_n),
    .score_valid    (score_valid),
    .score_key      (score_key),
    .score_value    (score_value),
    .score_masked   (score_masked),
    .query_slot     (query_slot),
    .query_init     (query_init),
    .slot_max       (slot_max),
    .slot_sum       (slot_sum),
    .max_write      (max_write),
    .max_slot       (max_slot),
    .max_value      (max_value),
    .sum_write      (sum_write),
    .sum_slot       (sum_slot),
    .sum_value      (sum_value),
    .weight_buffers (weight_buffers),
    .alpha          (alpha)
  );

  // Give each weight buffer a divider of its own where sums can come closer than a division
  // A sum restarts the divider, which takes 41 cycles, and the sums of two queries come at least
  // HALF + 10 cycles apart. From 18 lanes up (fewer than 31 steps a phase) a second divider takes
  // the odd buffer, whose queries alternate with the even one's.
  localparam int HALF           = (512 + LANES - 1) / LANES;
  localparam bit SHARED_DIVIDER = HALF + 10 >= 41;

  attn_reciprocal u_reciprocal (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (sum_write && (SHARED_DIVIDER || !sum_slot[0])),
    .start_buffer (sum_slot[0]),
    .divisor      (sum_value),
    .reciprocal   (reciprocal_first),
    .sum_zero     (sum_zero_first)
  );

  if (SHARED_DIVIDER) begin : g_shared_divider
    assign reciprocal = reciprocal_first;
    assign sum_zero   = sum_zero_first;
  end else begin : g_second_divider
    logic [67:0] reciprocal_second;
    logic [1:0]  sum_zero_second;

    attn_reciprocal u_reciprocal (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (sum_write && sum_slot[0]),
      .start_buffer (1'b1),
      .divisor      (sum_value),
      .reciprocal   (reciprocal_second),
      .sum_zero     (sum_zero_second)
    );

    assign reciprocal = {reciprocal_second[67:34], reciprocal_first[33:0]};
    assign sum_zero   = {sum_zero_second[1], sum_zero_first[0]};
  end

  // Hold the value sums where the next value phase can restart them before they are read
  // The state update reads one pair a cycle for 16 cycles after the last value step. A value
  // phase that starts 17 or more cycles after the last step of the one before restarts no sum
  // ahead of its read, which the port rules give from 16 lanes up. Below 16 lanes the next phase
  // can start 6 to 14 cycles after that step, so the update reads a copy taken at its start.
  localparam int VALUE_GAP = 48 - (HALF - 1);

  logic [607:0] update_sum;

  if (VALUE_GAP < 17) begin : g_held_sums
    logic [607:0] value_held;

    always_ff @(posedge clk) begin
      if (step_valid[7] && step_pv[7] && step_last[7]) begin
        value_held <= value_sum;
      end
    end

    assign update_sum = value_held;
  end else begin : g_live_sums
    assign update_sum = value_sum;
  end

  // Rescale, add the value sums and finish
  attn_state_update u_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (step_valid[7] && step_pv[7] && step_last[7]),
    .start_slot       (step_slot[7]),
    .start_finish     (step_finish[7]),
    .value_sum        (update_sum),
    .slot_accumulator (slot_accumulator),
    .slot_init        (slot_init),
    .alpha            (alpha),
    .reciprocal       (reciprocal),
    .sum_zero         (sum_zero),
    .pair_write       (pair_write),
    .pair_slot        (pair_slot),
    .pair_index       (pair_index),
    .pair_data        (pair_data),
    .done             (done),
    .done_slot        (done_slot),
    .done_finish      (done_finish)
  );

  // State records
  attn_state_slots u_slots (
    .clk              (clk),
    .scan_en          (scan_en),
    .load_valid       (load_valid && load_kind == 2'd1),
    .load_address     (load_address[4:0]),
    .load_data        (load_data),
    .pair_write       (pair_write),
    .pair_slot        (pair_slot),
    .pair_index       (pair_index),
    .pair_data        (pair_data),
    .max_write        (max_write),
    .max_slot         (max_slot),
    .max_value        (max_value),
    .sum_write        (sum_write),
    .sum_slot         (sum_slot),
    .sum_value        (sum_value),
    .slot_accumulator (slot_accumulator),
    .slot_sum         (slot_sum),
    .slot_max         (slot_max)
  );

  // Result words
  attn_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .done             (done),
    .done_slot        (done_slot),
    .done_finish      (done_finish),
    .slot_accumulator (slot_accumulator),
    .slot_sum         (slot_sum),
    .slot_max         (slot_max),
    .out_permit       (out_permit),
    .out_valid        (out_valid),
    .out_kind         (out_kind),
    .out_data         (out_data)
  );

endmodule
