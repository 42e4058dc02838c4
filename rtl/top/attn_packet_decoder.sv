// Alignment stream packet decoder

module attn_packet_decoder (
  input  logic         clk,
  input  logic         reset,

  input  logic         head_valid,
  input  logic [31:0]  header,
  output logic         head_take,

  input  logic [15:0]  line_free,
  input  logic         kv_busy,
  input  logic         state_busy,
  input  logic [3:0]   beat_free,
  input  logic         write_free,
  input  logic [5:0]   query_read_count,
  input  logic [5:0]   result_count,
  input  logic [23:0]  drained_count,
  input  logic         tile_pop,

  output logic [3:0]   beat_load,
  output logic [1:0]   beat_kind,
  output logic [8:0]   beat_base,
  output logic         write_load,
  output logic         write_gate,
  output logic [5:0]   write_address,
  output logic         write_last,
  output logic         kv_line_done,
  output logic [3:0]   kv_done_line,
  output logic         state_done,

  output logic         error_kind,
  output logic         error_seq,
  output logic         error_kv_order,

  output logic [1:0]   tile_valid,
  output logic [1:0]   tile_dir,
  output logic [1:0]   tile_first,
  output logic [1:0]   tile_last,
  output logic [31:0]  tile_mask,

  output logic         tile_open,
  output logic         open_dir,
  output logic         drain_wait,
  output logic         packet_busy,
  output logic [5:0]   query_count
);

  localparam logic [3:0] KIND_TILE = 4'd1;
  localparam logic [3:0] KIND_QUERY = 4'd2;
  localparam logic [3:0] KIND_KV = 4'd3;

  localparam logic [1:0] LOAD_KV = 2'd0;
  localparam logic [1:0] LOAD_STATE = 2'd1;

  typedef enum logic [2:0] {
    HEADER,
    QUERY_Q,
    QUERY_STATE,
    QUERY_GATE,
    KV_DATA
  } packet_t;

  packet_t     packet;
  logic [3:0]  beat_index;
  logic        open_first;
  logic        open_last;
  logic [8:0]  open_count;
  logic [3:0]  kv_line;
  logic [3:0]  kv_pos;
  logic        kv_dir_last;
  logic        kv_drop;
  logic [3:0]  kv_row;
  logic [3:0]  kv_column;
  logic        kv_line_end;
  logic        tile_write_pointer;
  logic        tile_read_pointer;
  logic        query_entry_free;
  logic        gate_entry_free;
  logic [3:0]  slot_free;

  logic [3:0]  kind;
  logic [3:0]  header_line;
  logic [3:0]  header_pos;
  logic        header_dir;
  logic        kv_ordered;
  logic        dir_change;
  logic        all_free;
  logic        kv_wait;
  logic [1:0]  head;
  logic        packet_end;

  assign kind = header[3:0];
  assign header_dir = header[4];
  assign header_line = header[11:8];
  assign header_pos = header[15:12];
  assign head = beat_index[1:0];

  // Check the K/V pointer and the line waits
  assign kv_ordered = header_line == kv_line && header_pos == kv_pos;
  assign all_free = &line_free && !kv_busy;
  assign dir_change = kv_ordered && header_dir != kv_dir_last;
  assign kv_wait = !line_free[kv_line] || (dir_change && !all_free) || (kv_pos == 4'd15 && kv_busy);

  // Decide whether the head beat moves this cycle
  always_comb begin
    head_take = 1'b0;
    case (packet)
      HEADER: begin
        if (kind == KIND_TILE) begin
          head_take = tile_open || !tile_valid[tile_write_pointer];
        end else if (kind == KIND_QUERY) begin
          head_take = !tile_open || !open_first || !state_busy;
        end else if (kind == KIND_KV) begin
          head_take = !kv_wait;
        end else begin
          head_take = 1'b1;
        end
      end
      QUERY_Q: head_take = write_free && query_entry_free;
      QUERY_STATE: head_take = beat_free[head] && slot_free[head] && (beat_index != 4'd15 || !state_busy);
      QUERY_GATE: head_take = write_free && gate_entry_free;
      KV_DATA: head_take = kv_drop || beat_free[head];
      default: head_take = 1'b0;
    endcase
    head_take = head_take && head_valid;
  end

  // Route payload beats
  always_comb begin
    beat_load = 4'b0000;
    beat_kind = LOAD_KV;
    beat_base = {1'b0, kv_row, kv_column};
    write_load = 1'b0;
    write_gate = 1'b0;
    write_address = {query_count[3:0], head};
    write_last = beat_index[1:0] == 2'd3;
    if (packet == QUERY_STATE) begin
      beat_kind = LOAD_STATE;
      beat_base = {5'b00000, query_count[1:0], beat_index[3:2]};
    end else begin
      beat_base[8] = beat_index[2];
    end
    if (head_take) begin
      if (packet == QUERY_STATE || (packet == KV_DATA && !kv_drop)) begin
        beat_load[head] = 1'b1;
      end
      if (packet == QUERY_Q || packet == QUERY_GATE) begin
        write_load = 1'b1;
        write_gate = packet == QUERY_GATE;
      end
    end
  end

  assign packet_end = head_take && ((packet == QUERY_Q && beat_index == 4'd3 && open_first && !open_last) ||
                                    (packet == QUERY_STATE && beat_index == 4'd15 && !open_last) ||
                                    (packet == QUERY_GATE && beat_index == 4'd3));

  // Signal loads that complete a query's state or a line
  always_comb begin
    state_done = 1'b0;
    kv_line_done = 1'b0;
    if (head_take && packet == HEADER && kind == KIND_QUERY && tile_open && open_first) begin
      state_done = 1'b1;
    end
    if (head_take && packet == QUERY_STATE && beat_index == 4'd15) begin
      state_done = 1'b1;
    end
    if (head_take && packet == KV_DATA && beat_index == 4'd7 && kv_line_end) begin
      kv_line_done = 1'b1;
    end
  end

  // Flag malformed packets
  always_comb begin
    error_kind = 1'b0;
    error_seq = 1'b0;
    error_kv_order = 1'b0;
    if (head_take && packet == HEADER) begin
      error_kind = kind != KIND_TILE && kind != KIND_QUERY && kind != KIND_KV;
      error_seq = (kind == KIND_TILE && tile_open) || (kind == KIND_QUERY && !tile_open);
      error_kv_order = kind == KIND_KV && !kv_ordered;
    end
  end

  // Advance the packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      packet <= HEADER;
      beat_index <= 4'd0;
      tile_open <= 1'b0;
      open_dir <= 1'b0;
      open_first <= 1'b0;
      open_last <= 1'b0;
      open_count <= 9'd0;
      query_count <= 6'd0;
      kv_line <= 4'd0;
      kv_pos <= 4'd0;
      kv_dir_last <= 1'b0;
      kv_drop <= 1'b0;
      kv_row <= 4'd0;
      kv_column <= 4'd0;
      kv_line_end <= 1'b0;
      kv_done_line <= 4'd0;
    end else if (head_take) begin
      case (packet)
        HEADER: begin
          if (kind == KIND_TILE && !tile_open) begin
            tile_open <= 1'b1;
            open_dir <= header[4];
            open_first <= header[5];
            open_last <= header[6];
            open_count <= 9'd0;
          end
          if (kind == KIND_QUERY && tile_open) begin
            packet <= QUERY_Q;
            beat_index <= 4'd0;
            open_count <= open_count + 9'd1;
            if (open_count == 9'd511) begin
              tile_open <= 1'b0;
            end
          end
          if (kind == KIND_KV) begin
            packet <= KV_DATA;
            beat_index <= 4'd0;
            kv_drop <= !kv_ordered;
            kv_line_end <= kv_pos == 4'd15;
            kv_done_line <= kv_line;
            kv_pos <= kv_pos + 4'd1;
            if (kv_pos == 4'd15) begin
              kv_line <= kv_line + 4'd1;
            end
            if (kv_ordered) begin
              kv_dir_last <= header_dir;
            end
            kv_row <= header_dir ? kv_pos : kv_line;
            kv_column <= header_dir ? kv_line : kv_pos;
          end
        end
        QUERY_Q: begin
          beat_index <= beat_index + 4'd1;
          if (beat_index == 4'd3) begin
            beat_index <= 4'd0;
            if (!open_first) begin
              packet <= QUERY_STATE;
            end else if (open_last) begin
              packet <= QUERY_GATE;
            end else begin
              packet <= HEADER;
            end
          end
        end
        QUERY_STATE: begin
          beat_index <= beat_index + 4'd1;
          if (beat_index == 4'd15 && open_last) begin
            packet <= QUERY_GATE;
          end else if (beat_index == 4'd15) begin
            packet <= HEADER;
          end
        end
        QUERY_GATE: begin
          beat_index <= beat_index + 4'd1;
          if (beat_index == 4'd3) begin
            packet <= HEADER;
          end
        end
        KV_DATA: begin
          beat_index <= beat_index + 4'd1;
          if (beat_index == 4'd7) begin
            packet <= HEADER;
          end
        end
        default: packet <= HEADER;
      endcase
      if (packet_end) begin
        query_count <= query_count + 6'd1;
      end
    end
  end

  // Queue tile descriptors for the sequencer and the bias loader
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_valid <= 2'b00;
      tile_write_pointer <= 1'b0;
      tile_read_pointer <= 1'b0;
    end else begin
      if (head_take && packet == HEADER && kind == KIND_TILE && !tile_open) begin
        tile_valid[tile_write_pointer] <= 1'b1;
        tile_write_pointer <= !tile_write_pointer;
      end
      if (tile_pop) begin
        tile_valid[tile_read_pointer] <= 1'b0;
        tile_read_pointer <= !tile_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && packet == HEADER && kind == KIND_TILE && !tile_open) begin
      tile_dir[tile_write_pointer] <= header[4];
      tile_first[tile_write_pointer] <= header[5];
      tile_last[tile_write_pointer] <= header[6];
      // Write through a constant index, because Verilator misreads the Yosys form of a variable part-select.
      for (int tile = 0; tile < 2; tile++) begin
        if (tile_write_pointer == 1'(tile)) begin
          tile_mask[16*tile+:16] <= header[31:16];
        end
      end
    end
  end

  // Precompute buffer and slot room for the current query
  always_ff @(posedge clk) begin
    if (reset) begin
      query_entry_free <= 1'b0;
      gate_entry_free <= 1'b0;
      slot_free <= 4'b0000;
      drain_wait <= 1'b0;
    end else begin
      query_entry_free <= 6'(query_count - query_read_count) < 6'd16;
      gate_entry_free <= 6'(query_count - result_count) < 6'd16;
      for (int p = 0; p < 4; p++) begin
        slot_free[p] <= 6'(query_count - drained_count[6*p+:6]) < 6'd4;
      end
      drain_wait <= head_valid && packet == HEADER && kind == KIND_KV && dir_change && !all_free;
    end
  end

  assign packet_busy = packet != HEADER;

endmodule
