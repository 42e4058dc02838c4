// Testbench arithmetic model

package attn_tb_model_pkg;

  typedef bit [255:0]  beat_t;
  typedef bit [1023:0] record_t;
  typedef bit [4095:0] vectors_t;

  // One query position of one round, in result order
  typedef struct packed {
    int          tile;
    int          round;
    int          query;
    bit          last;
    bit [4095:0] beats;
  } expected_t;

  localparam longint T_MIN = -(64'sd1 <<< 26);
  localparam longint SCORE_SCALE = 16714;
  localparam longint BIAS_SCALE = 11819;

  // Run verdict
  int unsigned error_count = 0;
  string first_error = "";

  // Record a failed check and print it, the first ones in full
  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 20) begin
      $display("[%0t] ERROR %s", $realtime, message);
    end else if (error_count == 21) begin
      $display("[%0t] ERROR further errors are counted but not printed", $realtime);
    end
  endfunction

  // Table entries from real arithmetic
  function automatic longint exp_entry(longint fraction);
    return longint'($floor($pow(2.0, real'(fraction) / 256.0) * 32768.0 + 0.5));
  endfunction

  function automatic longint sigmoid_entry(longint gate);
    return longint'($floor(32768.0 / (1.0 + $exp(-real'(gate) / 16.0)) + 0.5));
  endfunction

  // Signed element access
  function automatic longint element(beat_t vector, int index);
    return longint'($signed(vector[8*index +: 8]));
  endfunction

  function automatic longint sign_extend27(bit [26:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint sign_extend28(bit [27:0] value);
    return longint'($signed(value));
  endfunction

  // Raw score of one key
  function automatic longint dot_product(beat_t query, beat_t key);
    longint total;
    total = 0;
    for (int e = 0; e < 32; e++) begin
      total += element(query, e) * element(key, e);
    end
    return total;
  endfunction

  // Scaled score in log2 units with 8 fraction bits
  function automatic longint scaled_score(longint raw, longint bias);
    longint product;
    product = raw * SCORE_SCALE + bias * BIAS_SCALE;
    return product >>> 8;
  endfunction

  // Exponent unit, argument at most 0
  function automatic longint exponent(longint difference);
    longint integer_part;
    longint fraction;
    integer_part = difference >>> 8;
    fraction = difference & 255;
    if (integer_part > 0 || integer_part < -15) begin
      return 0;
    end
    return exp_entry(fraction) >> (-integer_part);
  endfunction

  // Record fields
  function automatic longint record_max(record_t record);
    return sign_extend27(record[954:928]);
  endfunction

  function automatic longint record_sum(record_t record);
    return longint'(record[927:896]);
  endfunction

  function automatic longint record_acc(record_t record, int index);
    return sign_extend28(record[28*index +: 28]);
  endfunction

  // One tile of the online softmax for one query and head
  function automatic record_t update_record(record_t state, bit first, beat_t query, vectors_t keys,
                                            vectors_t values, bit [127:0] bias, bit use_bias,
                                            bit [15:0] mask);
    /* verilator no_inline_task */
    record_t result;
    longint old_max;
    longint new_max;
    longint old_sum;
    longint new_sum;
    longint alpha;
    longint score [16];
    longint weight [16];
    longint accumulator;
    longint bias_value;

    // Take the carried state
    if (first) begin
      old_max = T_MIN;
      old_sum = 0;
    end else begin
      old_max = record_max(state);
      old_sum = record_sum(state);
    end

    // Score every key and track the maximum
    new_max = old_max;
    for (int j = 0; j < 16; j++) begin
      if (mask[j]) begin
        score[j] = T_MIN;
      end else begin
        bias_value = use_bias ? longint'($signed(bias[8*j +: 8])) : 0;
        score[j] = scaled_score(dot_product(query, keys[256*j +: 256]), bias_value);
      end
      if (score[j] > new_max) begin
        new_max = score[j];
      end
    end

    // Exponentials, alpha first
    alpha = exponent(old_max - new_max);
    new_sum = (old_sum * alpha) >> 15;
    for (int j = 0; j < 16; j++) begin
      weight[j] = mask[j] ? 0 : (exponent(score[j] - new_max) >> 8);
      new_sum += weight[j];
    end

    // Rescale and accumulate values
    result = '0;
    for (int e = 0; e < 32; e++) begin
      accumulator = first ? 0 : record_acc(state, e);
      accumulator = (accumulator * alpha) >>> 15;
      for (int j = 0; j < 16; j++) begin
        accumulator += weight[j] * element(values[256*j +: 256], e);
      end
      result[28*e +: 28] = accumulator[27:0];
    end
    result[927:896] = new_sum[31:0];
    result[959:928] = new_max[31:0];
    return result;
  endfunction

  // Finished output before the gate, o[e] in bits [16e+15:16e]
  function automatic bit [511:0] finished_output(record_t record);
    /* verilator no_inline_task */
    bit [511:0] result;
    longint sum;
    longint reciprocal;
    bit signed [95:0] product;
    sum = record_sum(record);
    reciprocal = (sum == 0) ? 0 : ((64'sd1 <<< 40) / sum);

    // Saturate to 34 bits, reached only by a foreign record with a sum of 1 to 64
    if (reciprocal > (64'sd1 <<< 34) - 1) begin
      reciprocal = (64'sd1 <<< 34) - 1;
    end

    result = '0;
    for (int e = 0; e < 32; e++) begin
      if (sum != 0) begin
        product = 96'(record_acc(record, e)) * 96'(reciprocal);
        product = product >>> 32;
        if (product > 32767) begin
          product = 32767;
        end else if (product < -32768) begin
          product = -32768;
        end
        result[16*e +: 16] = product[15:0];
      end
    end
    return result;
  endfunction

  // Normalized output, gated and saturated to INT8
  function automatic beat_t gated_output(record_t record, beat_t gate);
    /* verilator no_inline_task */
    beat_t result;
    bit [511:0] finished;
    longint normalized;
    longint gated;
    finished = finished_output(record);

    result = '0;
    for (int e = 0; e < 32; e++) begin
      normalized = longint'($signed(finished[16*e +: 16]));
      gated = (normalized * sigmoid_entry(element(gate, e))) >>> 23;
      if (gated > 127) begin
        gated = 127;
      end else if (gated < -128) begin
        gated = -128;
      end
      result[8*e +: 8] = gated[7:0];
    end
    return result;
  endfunction

  // Readable field differences of two records
  function automatic string record_difference(record_t expected, record_t got);
    /* verilator no_inline_task */
    string text;
    text = "";
    for (int e = 0; e < 32; e++) begin
      if (expected[28*e +: 28] != got[28*e +: 28]) begin
        text = {text, $sformatf(" acc[%0d] %0d/%0d", e, record_acc(expected, e), record_acc(got, e))};
      end
    end
    if (expected[927:896] != got[927:896]) begin
      text = {text, $sformatf(" sum %0d/%0d", record_sum(expected), record_sum(got))};
    end
    if (expected[959:928] != got[959:928]) begin
      text = {text, $sformatf(" max %0d/%0d", $signed(expected[959:928]), $signed(got[959:928]))};
    end
    if (expected[1023:960] != got[1023:960]) begin
      text = {text, " padding"};
    end
    return text;
  endfunction

  // Small generator for bench data
  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

endpackage
