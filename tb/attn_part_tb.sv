// Partition testbench

module attn_part_tb #(
  parameter int LANES = 12
);

  import attn_tb_model_pkg::*;

  localparam int HALF = (512 + LANES - 1) / LANES;
  localparam real PERIOD_NS = 1.0;

  // Port rules and result latencies
  localparam int SCORE_SPACING = 11;
  localparam int VALUE_AFTER_SCORE = 48;
  localparam int VALUE_SPACING = 48;
  localparam int VALUE_GAP = VALUE_SPACING - (HALF - 1);
  localparam int BUFFER_HOLD = 8;
  localparam int RECORD_LATENCY = 30;
  localparam int OUTPUT_LATENCY = 62;
  localparam int LINE_FREE_DELAY = 4;

  // The interface gives no bound for a K/V word to reach its bank, so the first score step of a
  // line waits this long after the line's last word, as the top's line scoreboard does.
  localparam int KV_SETTLE = 16;

  localparam longint WATCHDOG_CYCLES = 5000;
  localparam longint CYCLE_LIMIT = 400000;

  // Tile kinds as {init, finish}
  localparam bit [1:0] TILE_MIDDLE = 2'b00;
  localparam bit [1:0] TILE_LAST = 2'b01;
  localparam bit [1:0] TILE_FIRST = 2'b10;
  localparam bit [1:0] TILE_SINGLE = 2'b11;

  // Key and value vectors of every position for one pass
  class data_set;
    int         key_magnitude;
    bit [255:0] keys [256];
    bit [255:0] values [256];
  endclass

  // One query of the partition's head, with its schedule and results
  class query_item;
    int          number;
    int          pass;
    bit          dir;
    int          line;
    int          pos;
    bit          init;
    bit          finish;
    bit [15:0]   mask;
    beat_t       query;
    vectors_t    keys;
    vectors_t    values;
    bit [127:0]  bias [4];
    record_t     state;
    record_t     expected;
    bit [511:0]  outputs;

    longint      score_first = -1;
    longint      score_last = -1;
    longint      value_first = -1;
    longint      value_last = -1;
    int          query_words = 0;
    longint      query_sent = -1;
    int          bias_words = 0;
    longint      bias_sent = -1;
    int          state_words = 0;
    longint      state_sent = -1;
    int          words_received = 0;
    longint      results_done = -1;
    bit [7:0]    wrong_words = '0;
    bit [1023:0] received = '0;
  endclass

  typedef struct packed {
    bit [1:0]   kind;
    bit [9:0]   address;
    bit [127:0] data;
    int         owner;
  } load_t;

  typedef struct packed {
    bit [1:0]   head;
    bit         sel;
    bit [127:0] data;
    int         owner;
  } bias_t;

  typedef struct packed {
    int number;
    bit pv;
    int gap;
    bit exact;
  } phase_t;

  // Clock, reset and ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;
  logic [1:0]   part_id = '0;
  logic         ld_valid = 1'b0;
  logic [1:0]   ld_kind = '0;
  logic [9:0]   ld_addr = '0;
  logic [127:0] ld_data = '0;
  logic         ld_ready;
  logic         pb_valid = 1'b0;
  logic [1:0]   pb_head = '0;
  logic         pb_sel = 1'b0;
  logic [127:0] pb_data = '0;
  logic         seq_valid = 1'b0;
  logic         seq_pv = 1'b0;
  logic         seq_first = 1'b0;
  logic         seq_last = 1'b0;
  logic [1:0]   seq_slot = '0;
  logic         seq_sel = 1'b0;
  logic [8:0]   seq_offset = '0;
  logic [3:0]   seq_rd_en = '0;
  logic [31:0]  seq_rd_addr = '0;
  logic [5:0]   seq_win_bank = '0;
  logic [15:0]  seq_mask = '0;
  logic         seq_bias_en = 1'b0;
  logic         seq_init = 1'b0;
  logic         seq_finish = 1'b0;
  logic         out_valid;
  logic         out_kind;
  logic [127:0] out_data;
  logic         out_ready = 1'b0;

  // Run settings and state
  string test_name = "spacing";
  int seed = 1;
  longint cycle = 0;
  longint unsigned random_state = 64'h853C49E6748FEA9B;

  query_item queries [int];
  int query_order [$];
  int next_number = 0;
  data_set passes [int];
  int pass_count = 0;
  int line_words [int];
  longint line_sent [int];

  load_t urgent_loads [$];
  load_t kv_loads [$];
  bias_t bias_queue [$];
  query_item expected_results [$];

  bit plan_running = 1'b0;
  longint last_step = -1000;
  longint last_score_last = -1000;
  longint last_value_last = -1000;
  longint last_progress = 0;

  int load_gap_percent = 0;
  int bias_gap_percent = 0;
  int reserved_percent = 0;
  int ready_drop_percent = 0;
  bit exact_latency = 1'b0;

  longint steps_issued = 0;
  longint words_loaded = 0;
  longint load_held_cycles = 0;
  longint result_held_cycles = 0;
  longint reserved_loaded = 0;
  longint bias_loaded = 0;
  longint words_checked = 0;
  longint queries_checked = 0;
  longint latency_low [2];
  longint latency_high [2];

  // Design
  attn_part #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .part_id      (part_id),
    .ld_valid     (ld_valid),
    .ld_kind      (ld_kind),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data),
    .ld_ready     (ld_ready),
    .pb_valid     (pb_valid),
    .pb_head      (pb_head),
    .pb_sel       (pb_sel),
    .pb_data      (pb_data),
    .seq_valid    (seq_valid),
    .seq_pv       (seq_pv),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .seq_slot     (seq_slot),
    .seq_sel      (seq_sel),
    .seq_offset   (seq_offset),
    .seq_rd_en    (seq_rd_en),
    .seq_rd_addr  (seq_rd_addr),
    .seq_win_bank (seq_win_bank),
    .seq_mask     (seq_mask),
    .seq_bias_en  (seq_bias_en),
    .seq_init     (seq_init),
    .seq_finish   (seq_finish),
    .out_valid    (out_valid),
    .out_kind     (out_kind),
    .out_data     (out_data),
    .out_ready    (out_ready)
  );

  // Clock and cycle count
  // Every input changes on the falling edge, and cycle c runs from rising edge c.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Random numbers
  function automatic longint unsigned random();
    return next_random(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random() % 64'(unsigned'(high - low + 1)));
  endfunction

  function automatic bit chance(int percent);
    return int'(random() % 100) < percent;
  endfunction

  function automatic void shuffle(ref int order [$]);
    int other;
    int value;
    for (int index = order.size() - 1; index > 0; index--) begin
      other = random_range(0, index);
      value = order[index];
      order[index] = order[other];
      order[other] = value;
    end
  endfunction

  function automatic bit [127:0] random_word();
    return {random(), random()};
  endfunction

  function automatic beat_t random_vector(int magnitude);
    beat_t vector;
    for (int e = 0; e < 32; e++) begin
      if (magnitude >= 128) begin
        vector[8*e +: 8] = 8'(random());
      end else begin
        vector[8*e +: 8] = 8'(random_range(-magnitude, magnitude));
      end
    end
    return vector;
  endfunction

  // Pick an element range, from spread weights to one dominant key
  function automatic int random_magnitude();
    case (random_range(0, 3))
      0: return 1;
      1: return 2;
      2: return 5;
      default: return 128;
    endcase
  endfunction

  function automatic bit [15:0] random_mask();
    int pick;
    pick = random_range(0, 99);
    if (pick < 70) begin
      return 16'h0000;
    end else if (pick < 90) begin
      return 16'(random() & random() & random());
    end else if (pick < 97) begin
      return 16'(random());
    end
    return 16'hFFFF;
  endfunction

  function automatic string kind_name(bit [1:0] kind);
    case (kind)
      TILE_FIRST: return "first";
      TILE_LAST: return "last";
      TILE_SINGLE: return "first and last";
      default: return "middle";
    endcase
  endfunction

  // Query bookkeeping
  function automatic string query_name(query_item item);
    return $sformatf("query %0d (slot %0d, %s line %0d pos %0d, %s tile)", item.number, item.number % 4,
                     item.dir ? "column" : "row", item.line, item.pos, kind_name({item.init, item.finish}));
  endfunction

  // Latest earlier query that shares a buffer (modulus 2) or a record slot (modulus 4)
  function automatic int previous_user(int number, int modulus);
    for (int earlier = number - modulus; earlier >= 0; earlier -= modulus) begin
      if (queries.exists(earlier)) begin
        return earlier;
      end
    end
    return -1;
  endfunction

  function automatic int line_key(int pass, int line);
    return pass * 16 + line;
  endfunction

  function automatic int position(bit dir, int line, int index);
    return dir ? index * 16 + line : line * 16 + index;
  endfunction

  // Data sets
  function automatic int new_data_set();
    data_set set;
    int pass;
    set = new();
    set.key_magnitude = random_magnitude();
    for (int index = 0; index < 256; index++) begin
      set.keys[index] = random_vector(set.key_magnitude);
      set.values[index] = random_vector(128);
    end
    pass = pass_count;
    passes[pass] = set;
    pass_count++;
    return pass;
  endfunction

  // Queue the 64 K/V words of one line of a data set
  function automatic void push_line(int pass, bit dir, int line);
    load_t word;
    int index;
    for (int key = 0; key < 16; key++) begin
      index = position(dir, line, key);
      for (int kv = 0; kv < 2; kv++) begin
        for (int half = 0; half < 2; half++) begin
          word.kind = 2'd0;
          word.address = {1'(kv), 4'(index / 16), 4'(index % 16), 1'(half)};
          word.data = (kv == 1) ? passes[pass].values[index][128*half +: 128] : passes[pass].keys[index][128*half +: 128];
          word.owner = line_key(pass, line);
          kv_loads.push_back(word);
        end
      end
    end
    line_words[line_key(pass, line)] = 0;
  endfunction

  // Record of a query position after one to three earlier tiles with the same q and key range
  function automatic record_t earlier_record(beat_t query, int key_magnitude);
    record_t record;
    vectors_t keys;
    vectors_t values;
    int tiles;
    record = '0;
    tiles = random_range(1, 3);
    for (int tile = 0; tile < tiles; tile++) begin
      for (int key = 0; key < 16; key++) begin
        keys[256*key +: 256] = random_vector(key_magnitude);
        values[256*key +: 256] = random_vector(128);
      end
      record = update_record(record, tile == 0, query, keys, values, random_word(), chance(50), random_mask());
    end
    return record;
  endfunction

  // Check the finished output against the package's gated output
  function automatic void check_finish_model(query_item item);
    beat_t gate;
    beat_t reference;
    beat_t gated;
    longint value;
    gate = random_vector(128);
    reference = gated_output(item.expected, gate);
    for (int e = 0; e < 32; e++) begin
      value = (longint'($signed(item.outputs[16*e +: 16])) * sigmoid_entry(element(gate, e))) >>> 23;
      if (value > 127) begin
        value = 127;
      end else if (value < -128) begin
        value = -128;
      end
      gated[8*e +: 8] = value[7:0];
    end
    if (gated != reference) begin
      report_error($sformatf("model: finished output of %s disagrees with the gated output", query_name(item)));
    end
  endfunction

  // Create a query and its expected results, with an earlier record of its own unless one is given
  function automatic query_item make_query(int pass, bit dir, int line, int pos, bit [1:0] kind, bit [15:0] mask,
                                           bit given_state, record_t state);
    query_item item;
    int index;
    item = new();
    item.pass = pass;
    item.dir = dir;
    item.line = line;
    item.pos = pos;
    item.init = kind[1];
    item.finish = kind[0];
    item.mask = mask;
    item.query = random_vector(random_magnitude());
    for (int head = 0; head < 4; head++) begin
      item.bias[head] = random_word();
    end
    if (kind[1]) begin
      item.state = '0;
    end else if (given_state) begin
      item.state = state;
    end else begin
      item.state = earlier_record(item.query, passes[pass].key_magnitude);
    end

    // Compute the record, or the output of a last tile
    for (int key = 0; key < 16; key++) begin
      index = position(dir, line, key);
      item.keys[256*key +: 256] = passes[pass].keys[index];
      item.values[256*key +: 256] = passes[pass].values[index];
    end
    item.expected = update_record(item.state, item.init, item.query, item.keys, item.values, item.bias[part_id], !dir,
                                  mask);
    if (item.finish) begin
      item.outputs = finished_output(item.expected);
      check_finish_model(item);
    end
    return item;
  endfunction

  // Number a query and hand it to the load feeders
  function automatic void add_query(query_item item);
    item.number = next_number;
    next_number++;
    queries[item.number] = item;
    query_order.push_back(item.number);
  endfunction

  // Every element from 8 up carries a value sum, found as the difference to the same tile with
  // zero values, because the accumulator adds the sums after the rescale without rounding
  function automatic bit upper_sums_nonzero(query_item item);
    record_t rescaled;
    rescaled = update_record(item.state, item.init, item.query, item.keys, '0, item.bias[part_id], !item.dir,
                             item.mask);
    for (int e = 8; e < 32; e++) begin
      if (rescaled[28*e +: 28] == item.expected[28*e +: 28]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Lane steps ---------------------------------------------------------------

  // Drive a cycle without a step, with random values where valid and read enables are low
  function automatic void drive_idle();
    seq_valid = 1'b0;
    seq_pv = 1'(random());
    seq_first = 1'(random());
    seq_last = 1'(random());
    seq_slot = 2'(random());
    seq_sel = 1'(random());
    seq_offset = 9'(random());
    seq_rd_en = 4'd0;
    seq_rd_addr = 32'(random());
    seq_win_bank = 6'(random());
    seq_mask = 16'(random());
    seq_bias_en = 1'(random());
    seq_init = 1'(random());
    seq_finish = 1'(random());
  endfunction

  // Drive step k of a phase with the bank reads of its window words
  // Lane i takes byte k * LANES + i of the line's stream, and stream word w is half w & 1 of key
  // w >> 1. Window words that the step does not need keep random bank fields.
  function automatic void drive_step(query_item item, bit pv, int step);
    int offset;
    int last_byte;
    int word;
    int key;
    int row;
    int column;
    bit [1:0] bank;
    bit [3:0] read_enable;
    bit [31:0] read_address;
    bit [5:0] window_bank;
    offset = step * LANES;
    last_byte = (offset + LANES - 1 > 511) ? 511 : offset + LANES - 1;
    read_enable = 4'd0;
    read_address = 32'(random());
    window_bank = 6'(random());
    for (int i = 0; i < 3; i++) begin
      word = offset / 16 + i;
      if (word <= last_byte / 16) begin
        key = word / 2;
        row = item.dir ? key : item.line;
        column = item.dir ? item.line : key;
        bank = 2'((word % 2) + 2 * ((row ^ column) % 2));
        if (read_enable[bank]) begin
          report_error($sformatf("step %0d of %s reads bank %0d twice", step, query_name(item), bank));
        end
        read_enable[bank] = 1'b1;
        read_address[8*bank +: 8] = {pv, 4'(row), 3'(column / 2)};
        window_bank[2*i +: 2] = bank;
      end
    end

    seq_valid = 1'b1;
    seq_pv = pv;
    seq_first = step == 0;
    seq_last = step == HALF - 1;
    seq_slot = 2'(item.number % 4);
    seq_sel = 1'(item.number % 2);
    seq_offset = 9'(offset);
    seq_rd_en = read_enable;
    seq_rd_addr = read_address;
    seq_win_bank = window_bank;
    seq_mask = item.mask;
    seq_bias_en = !pv && !item.dir;
    seq_init = !pv && item.init;
    seq_finish = pv && item.finish;
  endfunction

  // Everything a score phase needs has been sent
  function automatic bit score_ready(query_item item);
    int earlier;
    int key;
    if (item.query_words != 2 || item.query_sent >= cycle) begin
      return 1'b0;
    end
    if (!item.dir && (item.bias_words != 4 || item.bias_sent >= cycle)) begin
      return 1'b0;
    end
    if (!item.init && (item.state_words != 8 || item.state_sent >= cycle)) begin
      return 1'b0;
    end
    earlier = previous_user(item.number, 4);
    if (earlier >= 0 && (queries[earlier].results_done < 0 || queries[earlier].results_done >= cycle)) begin
      return 1'b0;
    end
    key = line_key(item.pass, item.line);
    if (!line_words.exists(key) || line_words[key] != 64 || line_sent[key] + longint'(KV_SETTLE) > cycle) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint latest(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  function automatic phase_t phase(int number, bit pv, int gap = 0, bit exact = 1'b0);
    phase_t result;
    result.number = number;
    result.pv = pv;
    result.gap = gap;
    result.exact = exact;
    return result;
  endfunction

  // Issue one phase, at a gap after the last step or as early as the rules allow
  task automatic run_phase(phase_t request);
    query_item item;
    longint earliest;
    longint target;
    int earlier;
    bit slipped;
    item = queries[request.number];

    // Find the earliest start the port rules allow
    earliest = last_step + 1;
    if (!request.pv) begin
      earliest = latest(earliest, last_score_last + longint'(SCORE_SPACING));
      earlier = previous_user(item.number, 2);
      if (earlier >= 0 && queries[earlier].value_last < 0) begin
        report_error($sformatf("plan: scores of %s before the value phase of query %0d", query_name(item), earlier));
      end
    end else begin
      if (item.score_last < 0) begin
        report_error($sformatf("plan: value phase of %s before its scores", query_name(item)));
      end
      earliest = latest(earliest, item.score_last + longint'(VALUE_AFTER_SCORE));
      earliest = latest(earliest, last_value_last + longint'(VALUE_SPACING) - longint'(HALF) + 1);
    end
    if (request.gap > 0) begin
      target = last_step + longint'(request.gap);
      if (target < earliest) begin
        report_error($sformatf("plan: %s phase of %s at gap %0d breaks a port rule (earliest gap %0d)",
                               request.pv ? "value" : "score", query_name(item), request.gap, earliest - last_step));
      end
    end else begin
      target = earliest;
    end

    // Wait for the start cycle and the loads
    slipped = 1'b0;
    forever begin
      @(negedge clk);
      if (cycle >= target && (request.pv || score_ready(item))) begin
        break;
      end
      if (request.exact && cycle >= target && !slipped) begin
        report_error($sformatf("plan: %s phase of %s slipped past cycle %0d", request.pv ? "value" : "score",
                               query_name(item), target));
        slipped = 1'b1;
      end
      drive_idle();
    end

    // Issue the steps
    for (int step = 0; step < HALF; step++) begin
      if (step > 0) begin
        @(negedge clk);
      end
      drive_step(item, request.pv, step);
      if (step == 0) begin
        if (request.pv) begin
          item.value_first = cycle;
          expected_results.push_back(item);
        end else begin
          item.score_first = cycle;
        end
      end
    end
    if (request.pv) begin
      item.value_last = cycle;
      last_value_last = cycle;
    end else begin
      item.score_last = cycle;
      last_score_last = cycle;
    end
    last_step = cycle;
    steps_issued += longint'(HALF);
    last_progress = cycle;
  endtask

  task automatic run_plan(phase_t plan [$]);
    plan_running = 1'b1;
    foreach (plan[index]) begin
      run_phase(plan[index]);
    end
    plan_running = 1'b0;
  endtask

  initial begin
    drive_idle();
    forever begin
      @(negedge clk);
      if (!plan_running) begin
        drive_idle();
      end
    end
  end

  // Load port -----------------------------------------------------------------

  // Send a word only in a cycle whose permission was high two cycles earlier
  initial begin
    bit ready_one;
    bit ready_two;
    bit permitted;
    load_t word;
    ready_one = 1'b0;
    ready_two = 1'b0;
    forever begin
      @(negedge clk);
      permitted = ready_two;
      ready_two = ready_one;
      ready_one = ld_ready;
      if (rst_n && !ld_ready) begin
        load_held_cycles++;
      end
      ld_valid = 1'b0;
      ld_kind = 2'(random());
      ld_addr = 10'(random());
      ld_data = random_word();
      if (rst_n && permitted && !chance(load_gap_percent)) begin
        if (urgent_loads.size() > 0 || kv_loads.size() > 0) begin
          // Take words from the queue heads, because Verilator runs a pop_front in both branches of an if.
          if (urgent_loads.size() > 0) begin
            word = urgent_loads[0];
            urgent_loads.delete(0);
          end else begin
            word = kv_loads[0];
            kv_loads.delete(0);
          end
          ld_valid = 1'b1;
          ld_kind = word.kind;
          ld_addr = word.address;
          ld_data = word.data;
          words_loaded++;
          last_progress = cycle;
          case (word.kind)
            2'd0: begin
              line_words[word.owner]++;
              if (line_words[word.owner] == 64) begin
                line_sent[word.owner] = cycle;
              end
            end
            2'd1: begin
              queries[word.owner].state_words++;
              queries[word.owner].state_sent = cycle;
            end
            default: begin
              queries[word.owner].query_words++;
              queries[word.owner].query_sent = cycle;
            end
          endcase
        end else if (chance(reserved_percent)) begin
          ld_valid = 1'b1;
          ld_kind = 2'd3;
          reserved_loaded++;
        end
      end
    end
  end

  // Bias port, every head's word of a row query
  initial begin
    bias_t word;
    forever begin
      @(negedge clk);
      pb_valid = 1'b0;
      pb_head = 2'(random());
      pb_sel = 1'(random());
      pb_data = random_word();
      if (rst_n && bias_queue.size() > 0 && !chance(bias_gap_percent)) begin
        word = bias_queue[0];
        bias_queue.delete(0);
        pb_valid = 1'b1;
        pb_head = word.head;
        pb_sel = word.sel;
        pb_data = word.data;
        queries[word.owner].bias_words++;
        queries[word.owner].bias_sent = cycle;
        bias_loaded++;
        last_progress = cycle;
      end
    end
  end

  // Queue q halves and bias words once the buffer's earlier query is 8 cycles past its scores
  initial begin
    int index;
    int earlier;
    int order [$];
    query_item item;
    load_t word;
    bias_t bias;
    index = 0;
    forever begin
      @(negedge clk);
      while (index < query_order.size()) begin
        item = queries[query_order[index]];
        earlier = previous_user(item.number, 2);
        if (earlier >= 0 && (queries[earlier].score_last < 0 || cycle <= queries[earlier].score_last + longint'(BUFFER_HOLD))) begin
          break;
        end
        for (int half = 0; half < 2; half++) begin
          word.kind = 2'd2;
          word.address = {8'(random()), 1'(item.number % 2), 1'(half ^ item.number / 2 % 2)};
          word.data = item.query[128*word.address[0] +: 128];
          word.owner = item.number;
          urgent_loads.push_back(word);
        end
        if (!item.dir) begin
          order = '{0, 1, 2, 3};
          shuffle(order);
          foreach (order[slot]) begin
            bias.head = 2'(order[slot]);
            bias.sel = 1'(item.number % 2);
            bias.data = item.bias[order[slot]];
            bias.owner = item.number;
            bias_queue.push_back(bias);
          end
        end
        index++;
      end
    end
  end

  // Queue the record words of a middle or last tile once the slot's earlier query has drained
  initial begin
    int index;
    int earlier;
    int order [$];
    query_item item;
    load_t word;
    index = 0;
    forever begin
      @(negedge clk);
      while (index < query_order.size()) begin
        item = queries[query_order[index]];
        if (!item.init) begin
          earlier = previous_user(item.number, 4);
          if (earlier >= 0 && (queries[earlier].results_done < 0 || cycle <= queries[earlier].results_done)) begin
            break;
          end
          order = '{0, 1, 2, 3, 4, 5, 6, 7};
          shuffle(order);
          foreach (order[slot]) begin
            word.kind = 2'd1;
            word.address = {5'(random()), 2'(item.number % 4), 3'(order[slot])};
            word.data = item.state[128*order[slot] +: 128];
            word.owner = item.number;
            urgent_loads.push_back(word);
          end
        end
        index++;
      end
    end
  end

  // Result port ---------------------------------------------------------------

  function automatic string word_list(bit [7:0] words);
    string text;
    text = "";
    for (int word = 0; word < 8; word++) begin
      if (words[word]) begin
        text = {text, $sformatf(" %0d", word)};
      end
    end
    return (text == "") ? " none" : text;
  endfunction

  function automatic int word_count(bit [7:0] words);
    int count;
    count = 0;
    for (int word = 0; word < 8; word++) begin
      count += int'(words[word]);
    end
    return count;
  endfunction

  function automatic string output_difference(bit [511:0] expected, bit [511:0] got);
    string text;
    text = "";
    for (int e = 0; e < 32; e++) begin
      if (expected[16*e +: 16] != got[16*e +: 16]) begin
        text = {text, $sformatf(" o[%0d] %0d/%0d", e, $signed(expected[16*e +: 16]), $signed(got[16*e +: 16]))};
      end
    end
    return text;
  endfunction

  // Compare one result word with the query at the head of the completion order
  function automatic void take_word();
    query_item item;
    int index;
    longint latency;
    bit [127:0] expected_word;
    if (expected_results.size() == 0) begin
      report_error($sformatf("result word (kind %0d) in cycle %0d with no query waiting", out_kind, cycle));
      return;
    end
    item = expected_results[0];
    index = item.words_received;
    if (index == 0) begin
      latency = cycle - item.value_last;
      if (latency < (item.finish ? longint'(OUTPUT_LATENCY) : longint'(RECORD_LATENCY)) ||
          exact_latency && latency != (item.finish ? longint'(OUTPUT_LATENCY) : longint'(RECORD_LATENCY))) begin
        report_error($sformatf("first result word of %s %0d cycles after its last value step", query_name(item),
                               latency));
      end
      latency_low[item.finish] = (latency < latency_low[item.finish]) ? latency : latency_low[item.finish];
      latency_high[item.finish] = (latency > latency_high[item.finish]) ? latency : latency_high[item.finish];
    end
    if (out_kind != item.finish) begin
      report_error($sformatf("word %0d of %s has kind %0d", index, query_name(item), out_kind));
      item.wrong_words[index] = 1'b1;
    end
    expected_word = item.finish ? item.outputs[128*index +: 128] : item.expected[128*index +: 128];
    item.received[128*index +: 128] = out_data;
    if (out_data != expected_word) begin
      item.wrong_words[index] = 1'b1;
    end
    item.words_received++;
    words_checked++;
    last_progress = cycle;

    // Close the query after its last word
    if (item.words_received == (item.finish ? 4 : 8)) begin
      item.results_done = cycle;
      expected_results.delete(0);
      queries_checked++;
      if (item.wrong_words != 0) begin
        if (item.finish) begin
          report_error($sformatf("%s, output words%s differ:%s", query_name(item), word_list(item.wrong_words),
                                 output_difference(item.outputs, item.received[511:0])));
        end else begin
          report_error($sformatf("%s, record words%s differ:%s", query_name(item), word_list(item.wrong_words),
                                 record_difference(item.expected, item.received)));
        end
      end
    end
  endfunction

  // Take every word, and check that each one was permitted two cycles earlier
  initial begin
    bit ready_one;
    bit ready_two;
    int low_left;
    ready_one = 1'b0;
    ready_two = 1'b0;
    low_left = 0;
    forever begin
      @(negedge clk);
      if (out_valid === 1'b1) begin
        if (!ready_two) begin
          report_error($sformatf("result word in cycle %0d without out_ready two cycles earlier", cycle));
        end
        take_word();
      end else if (rst_n && out_valid !== 1'b0) begin
        report_error($sformatf("out_valid is %b in cycle %0d", out_valid, cycle));
      end
      ready_two = ready_one;
      if (low_left > 0) begin
        low_left--;
      end else if (chance(ready_drop_percent)) begin
        low_left = random_range(1, 24);
      end
      out_ready = low_left == 0;
      ready_one = out_ready;
      if (!out_ready) begin
        result_held_cycles++;
      end
    end
  end

  // Watchdog -------------------------------------------------------------------

  initial begin
    forever begin
      @(negedge clk);
      if (cycle - last_progress > WATCHDOG_CYCLES || cycle > CYCLE_LIMIT) begin
        $display("[%0t] watchdog: cycle %0d, no progress since cycle %0d", $realtime, cycle, last_progress);
        $display("[%0t] watchdog: %0d queries waiting for results, %0d load words, %0d K/V words and %0d bias words queued",
                 $realtime, expected_results.size(), urgent_loads.size(), kv_loads.size(), bias_queue.size());
        $display("[%0t] watchdog: ld_ready %b out_valid %b out_ready %b", $realtime, ld_ready, out_valid, out_ready);
        if (error_count > 0) begin
          $display("BENCH FAIL watchdog in run %s at cycle %0d, after %0d errors, the first: %s", test_name, cycle,
                   error_count, first_error);
        end else begin
          $display("BENCH FAIL watchdog in run %s at cycle %0d", test_name, cycle);
        end
        $finish;
      end
    end
  end

  // Helpers --------------------------------------------------------------------

  // Wait until every queued load is sent and every issued query has returned its results
  task automatic wait_idle(string what, longint limit);
    longint start;
    start = cycle;
    while ((plan_running || expected_results.size() > 0 || urgent_loads.size() > 0 || kv_loads.size() > 0 ||
            bias_queue.size() > 0) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (expected_results.size() > 0 || urgent_loads.size() > 0 || kv_loads.size() > 0 || bias_queue.size() > 0) begin
      report_error($sformatf("%s: %0d queries without results and %0d words unsent after %0d cycles", what,
                             expected_results.size(), urgent_loads.size() + kv_loads.size() + bias_queue.size(),
                             limit));
    end
  endtask

  // Check that no result word follows the last one expected
  task automatic final_checks();
    longint checked;
    wait_idle("end of run", 20000);
    checked = words_checked;
    repeat (400) @(negedge clk);
    if (words_checked != checked) begin
      report_error($sformatf("%0d result words after the last query", words_checked - checked));
    end
    foreach (queries[number]) begin
      if (queries[number].value_first >= 0 && queries[number].results_done < 0) begin
        report_error($sformatf("%s returned %0d words", query_name(queries[number]), queries[number].words_received));
      end
    end
    $display("[%0t] %s: %0d queries and %0d result words checked, %0d steps, %0d load words, %0d reserved words, %0d bias words",
             $realtime, test_name, queries_checked, words_checked, steps_issued, words_loaded, reserved_loaded,
             bias_loaded);
    $display("[%0t] %s: ld_ready low in %0d cycles, out_ready low in %0d cycles", $realtime, test_name,
             load_held_cycles, result_held_cycles);
    $display("FIGURE record_latency %0d to %0d cycles after the last value step", latency_low[0], latency_high[0]);
    if (latency_high[1] > 0) begin
      $display("FIGURE output_latency %0d to %0d cycles after the last value step", latency_low[1], latency_high[1]);
    end
  endtask

  // Spacing ---------------------------------------------------------------------

  int pairs_run [64];
  int pairs_failed [64];
  int pair_words_wrong [64];
  int pair_count = 0;
  int insensitive_pairs = 0;

  // Run two queries whose value phases are a given number of cycles apart
  // The schedule is the first query's scores, then the second's score_gap cycles after them, the
  // first's values value_gap cycles after those and the second's values gap cycles after that.
  task automatic run_pair(string label, int gap, bit [1:0] first_kind, bit [1:0] second_kind, int score_gap,
                          int value_gap, bit first_slot);
    query_item pair [2];
    phase_t plan [$];
    int pass;
    bit dir;
    int line;
    int pos;
    int wrong;

    wait_idle($sformatf("before pair %0d", pair_count), 4000);
    if (first_slot) begin
      next_number = (next_number + 3) / 4 * 4;
    end

    // Load fresh data into the lines that the pair reads
    pass = new_data_set();
    dir = 1'(random());
    line = random_range(0, 15);
    pos = random_range(0, 15);
    for (int index = 0; index < 2; index++) begin
      pair[index] = make_query(pass, dir, line, pos, index == 0 ? first_kind : second_kind, random_mask(), 1'b0, '0);

      // Give the first query value sums in its upper elements, so that a lost sum changes its words
      for (int attempt = 0; index == 0 && attempt < 100 && !upper_sums_nonzero(pair[index]); attempt++) begin
        pair[index] = make_query(pass, dir, line, pos, first_kind, random_mask(), 1'b0, '0);
      end
      if (index == 0 && !upper_sums_nonzero(pair[index])) begin
        insensitive_pairs++;
      end
      add_query(pair[index]);
      if (index == 0 || pos == 0) begin
        push_line(pass, dir, line);
      end
      pos++;
      if (pos == 16) begin
        pos = 0;
        line = (line + 1) % 16;
      end
    end

    // Issue the four phases once both queries have their loads
    while (!(score_ready(pair[0]) && score_ready(pair[1]))) begin
      @(negedge clk);
    end
    plan.push_back(phase(pair[0].number, 1'b0));
    plan.push_back(phase(pair[1].number, 1'b0, score_gap, 1'b1));
    plan.push_back(phase(pair[0].number, 1'b1, value_gap, 1'b1));
    plan.push_back(phase(pair[1].number, 1'b1, gap, 1'b1));
    run_plan(plan);
    if (label == "table") begin
      $display("[%0t] spacing: table pair %0d, scores at 0 and %0d, values at %0d and %0d", $realtime, pair_count,
               pair[1].score_first - pair[0].score_first, pair[0].value_first - pair[0].score_first,
               pair[1].value_first - pair[0].score_first);
    end
    wait_idle($sformatf("pair %0d", pair_count), 2000);

    // Count the pair
    wrong = word_count(pair[0].wrong_words) + word_count(pair[1].wrong_words);
    pairs_run[gap]++;
    pair_words_wrong[gap] += wrong;
    if (wrong > 0) begin
      pairs_failed[gap]++;
      $display("[%0t] spacing: pair %0d (%s, gap %0d, %s and %s tiles) fails: query %0d words%s, query %0d words%s",
               $realtime, pair_count, label, gap, kind_name(first_kind), kind_name(second_kind), pair[0].number,
               word_list(pair[0].wrong_words), pair[1].number, word_list(pair[1].wrong_words));
    end
    pair_count++;
  endtask

  // Fewest cycles from the second score phase to the first value phase
  // The first query's values must still start 48 cycles after its own scores, which binds from
  // 16 lanes up, where the second score phase is short.
  function automatic int first_value_gap(int score_gap);
    int gap;
    gap = VALUE_AFTER_SCORE - (HALF - 1) - score_gap;
    return (gap > 1) ? gap : 1;
  endfunction

  task automatic test_spacing();
    bit [1:0] kinds [3];
    bit [1:0] first_kind;
    bit [1:0] second_kind;
    int score_gap;
    int value_gap;
    int total;
    int failed;
    kinds = '{TILE_FIRST, TILE_MIDDLE, TILE_LAST};
    exact_latency = 1'b1;

    // Schedule of scores at 0 and 54 and values at 97 and 145 on each kind of tile
    // This is a 12-lane schedule, and at other widths it breaks the port rules.
    if (LANES == 12) begin
      foreach (kinds[index]) begin
        run_pair("table", VALUE_GAP, kinds[index], kinds[index], 12, 1, 1'b1);
      end
      $display("[%0t] spacing: table schedule on first, middle and last tiles, %0d errors so far", $realtime,
               error_count);
    end else begin
      $display("[%0t] spacing: table schedule left out at %0d lanes", $realtime, LANES);
    end

    // Minimum spacing with the other gaps and the tile kinds varied
    for (int index = 0; index < 24; index++) begin
      first_kind = 2'(random_range(0, 3));
      second_kind = chance(60) ? first_kind : 2'(random_range(0, 3));
      score_gap = random_range(SCORE_SPACING, 16);
      value_gap = random_range(first_value_gap(score_gap), first_value_gap(score_gap) + 5);
      run_pair("minimum", VALUE_GAP, first_kind, second_kind, score_gap, value_gap, 1'b0);
    end
    $display("[%0t] spacing: 24 pairs at the minimum gap, %0d errors so far", $realtime, error_count);

    // Sweep the gap on each kind of tile
    for (int gap = VALUE_GAP; gap <= VALUE_GAP + 12; gap++) begin
      foreach (kinds[index]) begin
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          score_gap = random_range(SCORE_SPACING, 13);
          value_gap = random_range(first_value_gap(score_gap), first_value_gap(score_gap) + 2);
          run_pair("sweep", gap, kinds[index], kinds[index], score_gap, value_gap, 1'b0);
        end
      end
      $display("[%0t] spacing: gap %0d swept over 12 pairs, %0d errors so far", $realtime, gap, error_count);
    end

    // Summary by gap
    total = 0;
    failed = 0;
    for (int gap = 0; gap < 64; gap++) begin
      if (pairs_run[gap] > 0) begin
        $display("[%0t] spacing: gap %2d: %3d pairs, %3d failed, %4d words wrong", $realtime, gap, pairs_run[gap],
                 pairs_failed[gap], pair_words_wrong[gap]);
        total += pairs_run[gap];
        failed += pairs_failed[gap];
      end
    end
    $display("[%0t] spacing: %0d pairs, %0d failed, %0d without value sums in the first query's upper elements",
             $realtime, total, failed, insensitive_pairs);
    final_checks();
  endtask

  // Workload --------------------------------------------------------------------

  // Load each pass's K/V as the top does, line by line while the same direction runs on, all at
  // once after a change of direction
  task automatic load_passes(int pass_ids [3], bit dirs [3], int first_numbers [3]);
    query_item item;
    for (int line = 0; line < 16; line++) begin
      push_line(pass_ids[0], dirs[0], line);
    end
    for (int pass = 1; pass < 3; pass++) begin
      for (int line = 0; line < 16; line++) begin
        if (dirs[pass] == dirs[pass-1]) begin
          item = queries[first_numbers[pass-1] + 16 * line + 15];
        end else begin
          item = queries[first_numbers[pass-1] + 255];
        end
        while (item.value_last < 0 || cycle < item.value_last + longint'(LINE_FREE_DELAY)) begin
          @(negedge clk);
        end
        push_line(pass_ids[pass], dirs[pass], line);
      end
    end
  endtask

  task automatic test_workload();
    int pass_ids [3];
    bit dirs [3];
    bit [1:0] kinds [3];
    bit [15:0] masks [3];
    int first_numbers [3];
    record_t records [256];
    query_item item;
    phase_t plan [$];
    int index;
    int total;
    bit turn;
    dirs = '{1'b0, 1'b0, 1'b1};
    kinds = '{TILE_FIRST, TILE_MIDDLE, TILE_LAST};
    masks = '{16'h0000, 16'h0000, 16'h0000};
    masks[1] = 16'(random() & random());
    masks[2] = 16'(random() & random() & random());
    load_gap_percent = 10;
    bias_gap_percent = 20;
    reserved_percent = 5;
    ready_drop_percent = 1;

    // Three passes over the 256 positions: row first, row middle, column last
    for (int pass = 0; pass < 3; pass++) begin
      pass_ids[pass] = new_data_set();
      first_numbers[pass] = next_number;
      for (int number = 0; number < 256; number++) begin
        index = dirs[pass] ? (number % 16) * 16 + number / 16 : number;
        item = make_query(pass_ids[pass], dirs[pass], number / 16, number % 16, kinds[pass], masks[pass], 1'b1,
                          records[index]);
        add_query(item);
        records[index] = item.expected;
      end
    end
    total = next_number;
    $display("[%0t] workload: %0d queries in row first, row middle and column last passes, masks 0x%04h 0x%04h 0x%04h",
             $realtime, total, masks[0], masks[1], masks[2]);

    // Scores of query n then values of query n - 1, as the sequencer alternates them
    // The old direction's last value phase goes first at a change of direction, because the new
    // pass's K/V waits for every line to be free.
    for (int number = 0; number < total; number++) begin
      turn = number > 0 && queries[number].dir != queries[number-1].dir;
      if (turn) begin
        plan.push_back(phase(number - 1, 1'b1));
      end
      plan.push_back(phase(number, 1'b0));
      if (number > 0 && !turn) begin
        plan.push_back(phase(number - 1, 1'b1));
      end
    end
    plan.push_back(phase(total - 1, 1'b1));

    fork
      load_passes(pass_ids, dirs, first_numbers);
    join_none
    fork
      begin
        for (longint pass = 0; pass < 3; pass++) begin
          while (queries_checked < 256 * (pass + 1)) begin
            @(negedge clk);
          end
          $display("[%0t] workload: pass %0d checked, %0d queries, %0d errors so far", $realtime, pass,
                   queries_checked, error_count);
        end
      end
    join_none
    run_plan(plan);
    for (int number = 1; number < total; number++) begin
      if (queries[number].dir != queries[number-1].dir) begin
        $display("[%0t] workload: at the change of direction the values of query %0d start %0d cycles after those of query %0d end",
                 $realtime, number - 1, queries[number-1].value_first - queries[number-2].value_last, number - 2);
      end
    end
    for (int pass = 0; pass < 3; pass++) begin
      $display("FIGURE query_cycles_pass%0d %0.2f cycles a query between score phases (2 * HALF = %0d)", pass,
               real'(queries[first_numbers[pass] + 255].score_first - queries[first_numbers[pass] + 1].score_first) /
               254.0, 2 * HALF);
    end
    final_checks();
  endtask

  // Main sequence ----------------------------------------------------------------

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h853C49E6748FEA9B ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    part_id = 2'(random());
    latency_low = '{1000, 1000};
    latency_high = '{0, 0};
    $display("[%0t] run %s, seed %0d, %0d lanes, %0d steps a phase, part_id %0d", $realtime, test_name, seed, LANES,
             HALF, part_id);
    if (LANES < 12 || LANES > 20 || LANES == 19) begin
      report_error($sformatf("%0d lanes is not a legal width", LANES));
    end

    // Reset
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    last_progress = cycle;
    repeat (4) @(negedge clk);

    case (test_name)
      "spacing": test_spacing();
      "workload": test_workload();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // Verdict
    $display("[%0t] run %s finished at cycle %0d with %0d errors", $realtime, test_name, cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s", test_name, first_error);
    end
    $finish;
  end

endmodule
