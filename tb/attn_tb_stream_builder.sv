// Alignment and bias stream builder

module attn_tb_stream_builder (
  input logic clk
);

  import attn_tb_model_pkg::*;

  localparam int MAX_TILES = 64;
  localparam int SOURCE_NONE = -1;
  localparam int SOURCE_SYNTHETIC = -2;

  // Beat tags for the drivers' timestamps
  localparam int TAG_TILE = 1000000;
  localparam int TAG_PRELOAD = 2000000;
  localparam int TAG_QUERY = 10000000;

  // Data styles
  localparam int STYLE_MIXED = 0;
  localparam int STYLE_SMALL = 1;
  localparam int STYLE_FULL = 2;

  // Tile plan
  bit        tile_dir [MAX_TILES];
  bit        tile_first [MAX_TILES];
  bit        tile_last [MAX_TILES];
  bit [15:0] tile_mask [MAX_TILES];
  int        tile_source [MAX_TILES];
  int        tile_style [MAX_TILES];
  bit        bias_pushed [MAX_TILES];
  int        tile_count = 0;

  // Fixed data, keyed by tile, round, index and head
  beat_t      fixed_query [longint];
  beat_t      fixed_key [longint];
  beat_t      fixed_value [longint];
  beat_t      fixed_gate [longint];
  record_t    fixed_state [longint];
  bit [127:0] fixed_bias [longint];

  // Bank contents per partition and position
  beat_t bank_key [4][256];
  beat_t bank_value [4][256];
  bit    bank_known [4][256];

  // Bias words by tile
  bit [127:0] bias_words [longint];

  // Stream state
  bit stream_open = 1'b0;
  bit aborted = 1'b0;
  bit junk_fields = 1'b0;
  int queue_limit = 600;
  int query_limit = 255;
  bit playing = 1'b0;
  int query_serial = 0;
  longint unsigned random_state = 64'hD1B54A32D192ED03;

  // Expected KV pointer, a check on the bench's own order
  int pointer_line = 0;
  int pointer_position = 0;

  // Error injection: a code after a query, a KV packet with a wrong header
  int hook_after_query [longint];
  longint misordered_kv = -1;
  int unknown_kinds [$];
  int injected = 0;

  // Query serial numbers of each tile pass
  int tile_first_serial [MAX_TILES];

  function automatic longint data_key(int tile, int round, int index, int head);
    return ((longint'(tile) * 2 + round) * 256 + index) * 4 + head;
  endfunction

  function automatic void seed(longint unsigned value);
    random_state = value | 64'h1;
  endfunction

  function automatic longint unsigned random();
    return next_random(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random(random_state) % longint'(high - low + 1));
  endfunction

  // Add a tile to the plan
  function automatic int add_tile(bit dir, bit first, bit last, bit [15:0] mask, int source, int style);
    int tile;
    tile = tile_count;
    tile_dir[tile] = dir;
    tile_first[tile] = first;
    tile_last[tile] = last;
    tile_mask[tile] = mask;
    tile_source[tile] = first ? SOURCE_NONE : source;
    tile_style[tile] = style;
    bias_pushed[tile] = 1'b0;
    tile_count++;
    return tile;
  endfunction

  // Forget the stream after a core reset
  function automatic void restart();
    stream_open = 1'b0;
    pointer_line = 0;
    pointer_position = 0;
    aborted = 1'b0;
    for (int h = 0; h < 4; h++) begin
      for (int position = 0; position < 256; position++) begin
        bank_known[h][position] = 1'b0;
      end
    end
  endfunction

  // Random vectors
  function automatic beat_t random_vector(int style);
    beat_t vector;
    int choice;
    int limit;
    choice = random_range(0, 99);
    if (style == STYLE_FULL) begin
      limit = 128;
    end else if (style == STYLE_SMALL || choice < 40) begin
      limit = 3;
    end else if (choice < 70) begin
      limit = 12;
    end else if (choice < 95) begin
      limit = 128;
    end else begin
      limit = 0;
    end
    for (int e = 0; e < 32; e++) begin
      if (limit == 0) begin
        vector[8*e +: 8] = (choice % 2 == 0) ? 8'h80 : 8'h7F;
      end else if (limit == 128) begin
        vector[8*e +: 8] = 8'(random());
      end else begin
        vector[8*e +: 8] = 8'(random_range(-limit, limit));
      end
    end
    return vector;
  endfunction

  function automatic beat_t full_vector();
    beat_t vector;
    for (int e = 0; e < 32; e++) begin
      vector[8*e +: 8] = 8'(random());
    end
    return vector;
  endfunction

  // A carried state that a real axis could hold
  function automatic record_t synthetic_state();
    record_t state;
    longint maximum;
    longint sum;
    longint limit;
    longint value;
    state = '0;
    if (random_range(0, 9) == 0) begin
      maximum = T_MIN;
      sum = 0;
    end else begin
      maximum = longint'(random_range(-(1 << 22), 1 << 22));
      sum = longint'(random_range(128, (1 << 20) - 1));
    end
    limit = (sum * 256 < (1 << 26) - 1) ? sum * 256 : (1 << 26) - 1;
    for (int e = 0; e < 32; e++) begin
      value = (limit == 0) ? 0 : longint'(random() % longint'(2 * limit + 1)) - limit;
      state[28*e +: 28] = value[27:0];
    end
    state[927:896] = sum[31:0];
    state[959:928] = maximum[31:0];
    return state;
  endfunction

  function automatic bit [255:0] junk(int low);
    bit [255:0] value;
    value = '0;
    if (junk_fields) begin
      for (int word = 0; word < 4; word++) begin
        value[64*word +: 64] = random();
      end
      value = (value >> low) << low;
    end
    return value;
  endfunction

  // Queue beats, keeping the queue short
  task automatic send(beat_t value, int tag, int gap = 0);
    while (attn_tb.u_aln.pending() > queue_limit && !aborted) begin
      @(posedge clk);
    end
    if (!aborted) begin
      attn_tb.u_aln.push(value, tag, gap);
    end
  endtask

  // Bias block of a row tile
  task automatic push_bias(int tile);
    bit [127:0] word;
    if (tile_dir[tile] || bias_pushed[tile]) begin
      return;
    end
    for (int index = 0; index < 128; index++) begin
      if (fixed_bias.exists(longint'(tile) * 128 + index)) begin
        word = fixed_bias[longint'(tile) * 128 + index];
      end else begin
        word = {random(), random()};
      end
      bias_words[longint'(tile) * 128 + index] = word;
      attn_tb.u_bias.push(word, 0);
    end
    bias_pushed[tile] = 1'b1;
  endtask

  // KV packet of one position
  task automatic send_kv(int tile, int round, int line, int position, int tag);
    beat_t keys [4];
    beat_t values [4];
    beat_t header;
    int row;
    int column;
    int address;
    bit wrong;
    bit dir;
    longint key;
    dir = tile_dir[tile];
    row = dir ? position : line;
    column = dir ? line : position;
    address = 16 * row + column;
    for (int h = 0; h < 4; h++) begin
      key = data_key(tile, round, address, h);
      if (fixed_key.exists(key)) begin
        keys[h] = fixed_key[key];
      end else begin
        keys[h] = random_vector(tile_style[tile]);
      end
      if (fixed_value.exists(key)) begin
        values[h] = fixed_value[key];
      end else begin
        values[h] = full_vector();
      end
    end
    wrong = (data_key(tile, round, address, 0) == misordered_kv);
    if (line != pointer_line || position != pointer_position) begin
      report_error($sformatf("bench: KV packet (%0d, %0d) sent where (%0d, %0d) is due", line, position, pointer_line,
                             pointer_position));
    end
    pointer_position = (pointer_position + 1) % 16;
    if (pointer_position == 0) begin
      pointer_line = (pointer_line + 1) % 16;
    end
    header = junk(16);
    header[7:5] = junk(0);
    header[3:0] = 4'd3;
    header[4] = dir;
    header[11:8] = 4'(line);
    header[15:12] = wrong ? 4'(position + 1) : 4'(position);
    send(header, tag);

    // Leave idle cycles inside a misordered packet, because its drop must last through them
    for (int h = 0; h < 4; h++) begin
      send(keys[h], 0, wrong ? 1 + h % 2 : 0);
    end
    for (int h = 0; h < 4; h++) begin
      send(values[h], 0, wrong ? 1 + h % 2 : 0);
    end

    // Update the bank model unless the packet is dropped
    if (!wrong) begin
      for (int h = 0; h < 4; h++) begin
        bank_key[h][address] = keys[h];
        bank_value[h][address] = values[h];
        bank_known[h][address] = 1'b1;
      end
    end
  endtask

  // QUERY packet and its expected results
  task automatic send_query(int tile, int round, int query);
    beat_t queries [4];
    beat_t gates [4];
    record_t states [4];
    record_t results [4];
    vectors_t keys;
    vectors_t values;
    bit [127:0] bias;
    beat_t header;
    expected_t item;
    int line;
    int position;
    int column;
    int address;
    int source;
    int word;
    int count;
    longint key;
    bit dir;
    dir = tile_dir[tile];
    line = query / 16;
    position = query % 16;
    column = dir ? line : position;
    source = tile_source[tile];

    // Gather inputs, reading fixed data only where present because a read of an absent key creates it
    for (int h = 0; h < 4; h++) begin
      key = data_key(tile, round, query, h);
      if (fixed_query.exists(key)) begin
        queries[h] = fixed_query[key];
      end else begin
        queries[h] = random_vector(tile_style[tile]);
      end
      if (fixed_gate.exists(key)) begin
        gates[h] = fixed_gate[key];
      end else begin
        gates[h] = full_vector();
      end
      if (tile_first[tile]) begin
        states[h] = '0;
      end else if (fixed_state.exists(key)) begin
        states[h] = fixed_state[key];
      end else if (source == SOURCE_SYNTHETIC) begin
        states[h] = synthetic_state();
      end else begin
        while (!attn_tb.u_scoreboard.records.exists(attn_tb.u_scoreboard.record_key(source, round, query, h))
               && !aborted) begin
          @(posedge clk);
        end
        if (aborted) begin
          return;
        end
        states[h] = attn_tb.u_scoreboard.records[attn_tb.u_scoreboard.record_key(source, round, query, h)];
      end
    end

    // Compute the expected results
    for (int h = 0; h < 4; h++) begin
      for (int j = 0; j < 16; j++) begin
        address = dir ? (16 * j + line) : (16 * line + j);
        if (!bank_known[h][address]) begin
          report_error($sformatf("bench: tile %0d query %0d reads an unloaded bank position %0d", tile, query, address));
        end
        keys[256*j +: 256] = bank_key[h][address];
        values[256*j +: 256] = bank_value[h][address];
      end
      word = (4 * round + h) * 16 + column;
      bias = '0;
      if (!dir) begin
        bias = bias_words[longint'(tile) * 128 + word];
      end
      results[h] = update_record(states[h], tile_first[tile], queries[h], keys, values, bias, !dir, tile_mask[tile]);
    end
    item.tile = tile;
    item.round = round;
    item.query = query;
    item.last = tile_last[tile];
    item.beats = '0;
    for (int h = 0; h < 4; h++) begin
      if (tile_last[tile]) begin
        item.beats[256*h +: 256] = gated_output(results[h], gates[h]);
      end else begin
        for (int b = 0; b < 4; b++) begin
          item.beats[256*(4*b + h) +: 256] = results[h][256*b +: 256];
        end
      end
    end
    attn_tb.u_scoreboard.expect_query(item);

    // Send header, q, state and gate beats
    count = 4 + (tile_first[tile] ? 0 : 16) + (tile_last[tile] ? 4 : 0);
    header = junk(4);
    header[3:0] = 4'd2;
    send(header, 0);
    for (int h = 0; h < 4; h++) begin
      count--;
      send(queries[h], count == 0 ? TAG_QUERY + query_serial : 0);
    end
    if (!tile_first[tile]) begin
      for (int b = 0; b < 4; b++) begin
        for (int h = 0; h < 4; h++) begin
          count--;
          if (junk_fields) begin
            states[h][1023:960] = {random()};
          end
          send(states[h][256*b +: 256], count == 0 ? TAG_QUERY + query_serial : 0);
        end
      end
    end
    if (tile_last[tile]) begin
      for (int h = 0; h < 4; h++) begin
        count--;
        send(gates[h], count == 0 ? TAG_QUERY + query_serial : 0);
      end
    end
    query_serial++;
  endtask

  // Single stray beats
  task automatic send_hook(int code, int tile);
    beat_t beat;
    beat = junk(4);
    injected++;
    case (code)
      1: begin
        beat[3:0] = unknown_kinds.size() > 0 ? 4'(unknown_kinds.pop_front()) : 4'd0;
        $display("[%0t] inject: unknown kind %0d", $realtime, beat[3:0]);
      end
      2: begin
        beat = '0;
        beat[3:0] = 4'd1;
        beat[4] = tile_dir[tile];
        $display("[%0t] inject: TILE header inside tile pass %0d", $realtime, tile);
      end
      default: begin
        beat = '0;
        beat[3:0] = 4'd2;
        $display("[%0t] inject: QUERY header outside a tile pass", $realtime);
      end
    endcase
    send(beat, 0);
  endtask

  // One round of a tile pass in the sequencer's order
  task automatic send_round(int tile, int round, int last_tile);
    bit preload;
    bit next_sent;
    int next_tile;
    int next_round;
    beat_t header;
    int line;
    int position;
    longint hook;
    string description;
    preload = !stream_open;
    next_tile = (round == 0) ? tile : tile + 1;
    next_round = (round == 0) ? 1 : 0;
    next_sent = (next_tile <= last_tile) && (tile_dir[next_tile] == tile_dir[tile]);

    // Load the whole round ahead when the stream starts or turns
    if (preload) begin
      for (int l = 0; l < 16 && !aborted; l++) begin
        for (int p = 0; p < 16 && !aborted; p++) begin
          send_kv(tile, round, l, p, (l == 0 && p == 0) ? TAG_PRELOAD + tile : 0);
        end
      end
    end

    // Open the tile pass
    if (round == 0) begin
      push_bias(tile);
      if (tile + 1 <= last_tile) begin
        push_bias(tile + 1);
      end
      header = junk(32);
      header[15:7] = junk(0);
      header[3:0] = 4'd1;
      header[4] = tile_dir[tile];
      header[5] = tile_first[tile];
      header[6] = tile_last[tile];
      header[31:16] = tile_mask[tile];
      send(header, TAG_TILE + tile);
      tile_first_serial[tile] = query_serial;
      description = tile_dir[tile] ? "column" : "row";
      if (tile_first[tile]) begin
        description = {description, " first"};
      end
      if (tile_last[tile]) begin
        description = {description, " last"};
      end
      $display("[%0t] stream: tile %0d %s, mask 0x%04h", $realtime, tile, description, tile_mask[tile]);
    end

    // Queries, each followed by one KV packet of the replacement order
    for (int query = 0; query <= query_limit && !aborted; query++) begin
      send_query(tile, round, query);
      hook = data_key(tile, round, query, 0);
      if (hook_after_query.exists(hook)) begin
        send_hook(hook_after_query[hook], tile);
      end
      line = query / 16;
      position = query % 16;
      if (line < 2) begin
        if (!preload) begin
          send_kv(tile, round, line + 14, position, 0);
        end
      end else if (next_sent) begin
        send_kv(next_tile, next_round, line - 2, position, 0);
      end
    end
    stream_open = next_sent;
  endtask

  // Tiles first_tile to last_tile as one stream
  task automatic play(int first_tile, int last_tile);
    for (int tile = first_tile; tile <= last_tile && !aborted; tile++) begin
      for (int round = 0; round < 2 && !aborted; round++) begin
        send_round(tile, round, last_tile);
        if (query_limit < 255) begin
          break;
        end
      end
      if (query_limit < 255) begin
        break;
      end
    end
  endtask

  // Play each request, one stream at a time
  int request_first = 0;
  int request_last = -1;
  initial begin
    forever begin
      @(posedge clk);
      if (playing) begin
        play(request_first, request_last);
        playing = 1'b0;
      end
    end
  end

  function automatic void start(int first_tile, int last_tile);
    request_first = first_tile;
    request_last = last_tile;
    playing = 1'b1;
  endfunction

endmodule
