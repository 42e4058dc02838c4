// State update and finish

module attn_state_update (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [1:0]    start_slot,
  input  logic          start_finish,
  input  logic [607:0]  value_sum,
  input  logic [3583:0] slot_accumulator,
  input  logic [3:0]    slot_init,
  input  logic [63:0]   alpha,
  input  logic [67:0]   reciprocal,
  input  logic [1:0]    sum_zero,
  output logic          pair_write,
  output logic [1:0]    pair_slot,
  output logic [3:0]    pair_index,
  output logic [55:0]   pair_data,
  output logic          done,
  output logic [1:0]    done_slot,
  output logic          done_finish
);

  // Pipeline tag: {last, finish pass, slot, pair index}
  localparam int TAG_BITS = 8;

  logic                busy;
  logic [5:0]          count;
  logic [1:0]          slot;
  logic                finish;
  logic [895:0]        slot_pairs;
  logic [55:0]         old_pair;
  logic [37:0]         value_pair;
  logic                read_valid;
  logic                read_pass;
  logic                read_high;
  logic [3:0]          read_index;
  logic [33:0]         factor;
  logic [4:0]          finish_count;

  logic                operand_valid;
  logic [TAG_BITS-1:0] operand_tag;
  logic                operand_upper;
  logic [27:0]         operand_element [2];
  logic [18:0]         operand_value [2];
  logic [16:0]         operand_factor;
  logic                operand_init;
  logic                operand_zero;

  logic                chunk_valid;
  logic [TAG_BITS-1:0] chunk_tag;
  logic                chunk_upper;
  logic [36:0]         chunk_low [2];
  logic [35:0]         chunk_high [2];
  logic [18:0]         chunk_value [2];
  logic                chunk_init;
  logic                chunk_zero;

  logic                partial_valid;
  logic [TAG_BITS-1:0] partial_tag;
  logic                partial_upper;
  logic [44:0]         partial [2];
  logic [44:0]         partial_held [2];
  logic [18:0]         partial_value [2];
  logic                partial_init;
  logic                partial_zero;

  logic                product_valid;
  logic [TAG_BITS-1:0] product_tag;
  logic [61:0]         product [2];
  logic [18:0]         product_value [2];
  logic                product_init;
  logic                product_zero;

  // Run the rescale pass, then two factor halves per pair on a last tile.
  // The finish pass reads pair p at count 16 + 2p, after the rescale pass wrote it
  // at count p + 5, and ends before the next phase can start another update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      count <= '0;
    end else if (busy) begin
      count <= count + 6'd1;
      if (count == (finish ? 6'd47 : 6'd15)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot   <= start_slot;
      finish <= start_finish;
    end
  end

  assign read_valid = busy;
  assign read_pass  = count >= 6'd16;
  assign read_high  = read_pass && finish_count[0];
  assign finish_count = 5'(count - 6'd16);
  assign read_index   = read_pass ? finish_count[4:1] : count[3:0];
  assign factor     = read_pass ? reciprocal[34*slot[0]+:34] : {18'd0, alpha[16*slot+:16]};

  // Read one element pair of the slot and of the value sums
  assign slot_pairs = slot_accumulator[896*slot+:896];
  assign old_pair   = slot_pairs[56*read_index+:56];
  assign value_pair = value_sum[38*read_index+:38];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_tag    <= {read_index == 4'd15 && read_pass == finish && (read_high || !read_pass),
                       read_pass, slot, read_index};
    operand_upper  <= read_high;
    operand_init   <= slot_init[slot];
    operand_zero   <= sum_zero[slot[0]];
    operand_factor <= read_high ? factor[33:17] : factor[16:0];
    for (int half = 0; half < 2; half++) begin
      operand_element[half] <= old_pair[28*half+:28];
      operand_value[half]   <= value_pair[19*half+:19];
    end
  end

  // Multiply by two chunks of the factor half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk_tag   <= operand_tag;
    chunk_upper <= operand_upper;
    chunk_init <= operand_init;
    chunk_zero <= operand_zero;
    for (int half = 0; half < 2; half++) begin
      chunk_low[half]   <= 37'($signed(operand_element[half]) * $signed({1'b0, operand_factor[8:0]}));
      chunk_high[half]  <= 36'($signed(operand_element[half]) * $signed({1'b0, operand_factor[16:9]}));
      chunk_value[half] <= operand_value[half];
    end
  end

  // Add the chunks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_tag   <= chunk_tag;
    partial_upper <= chunk_upper;
    partial_init <= chunk_init;
    partial_zero <= chunk_zero;
    for (int half = 0; half < 2; half++) begin
      partial[half]       <= 45'($signed(chunk_low[half])) + {chunk_high[half], 9'd0};
      partial_value[half] <= chunk_value[half];
    end
  end

  // Join the factor halves of a finish pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid && (!partial_tag[6] || partial_upper);
    end
  end

  always_ff @(posedge clk) begin
    product_tag  <= partial_tag;
    product_init <= partial_init;
    product_zero <= partial_zero;
    for (int half = 0; half < 2; half++) begin
      partial_held[half] <= partial[half];
      if (partial_tag[6]) begin
        product[half] <= 62'($signed(partial_held[half])) + {partial[half], 17'd0};
      end else begin
        product[half] <= 62'($signed(partial[half]));
      end
      product_value[half] <= partial_value[half];
    end
  end

  // Add the value sums, or normalize and saturate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_write <= 1'b0;
      done       <= 1'b0;
    end else begin
      pair_write <= product_valid;
      done       <= product_valid && product_tag[7];
    end
  end

  always_ff @(posedge clk) begin
    pair_slot   <= product_tag[5:4];
    pair_index  <= product_tag[3:0];
    done_slot   <= product_tag[5:4];
    done_finish <= product_tag[6];
    for (int half = 0; half < 2; half++) begin
      logic [27:0] rescaled;
      logic [29:0] normalized;
      logic [15:0] saturated;
      rescaled   = product_init ? 28'd0 : product[half][42:15];
      normalized = product[half][61:32];
      if ($signed(normalized) > 30'sd32767) begin
        saturated = 16'h7fff;
      end else if ($signed(normalized) < -30'sd32768) begin
        saturated = 16'h8000;
      end else begin
        saturated = normalized[15:0];
      end
      if (product_tag[6]) begin
        pair_data[28*half+:28] <= product_zero ? 28'd0 : 28'($signed(saturated));
      end else begin
        pair_data[28*half+:28] <= rescaled + 28'($signed(product_value[half]));
      end
    end
  end

endmodule
