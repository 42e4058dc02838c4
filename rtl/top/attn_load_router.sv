// Load router to the partition load ports

module attn_load_router #(
  parameter int STATE_SETTLE = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   beat_load,
  input  logic [1:0]   beat_kind,
  input  logic [8:0]   beat_base,
  input  logic [255:0] beat_data,
  output logic [3:0]   beat_free,

  input  logic         query_valid,
  input  logic [1:0]   query_part,
  input  logic [8:0]   query_base,
  input  logic [255:0] query_data,
  output logic         query_take,

  input  logic         kv_line_done,
  input  logic [3:0]   kv_done_line,
  output logic         kv_pending,
  output logic         kv_sent,
  output logic [3:0]   kv_sent_line,

  input  logic         state_done,
  output logic         state_busy,
  output logic [5:0]   state_ready_count,

  input  logic [3:0]   ld_ready,
  output logic [3:0]   ld_valid,
  output logic [7:0]   ld_kind,
  output logic [39:0]  ld_address,
  output logic [511:0] ld_data
);

  localparam logic [1:0] LOAD_QUERY = 2'd2;

  logic [3:0] beat_valid;
  logic [3:0] beat_half;
  logic [3:0] permit;
  logic [3:0] send_query;
  logic [3:0] send_beat;
  logic [3:0] beat_leaving;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [1:0]   held_kind;
    logic [8:0]   held_base;
    logic [255:0] held_data;
    logic         held_clock;
    logic         word_clock;
    logic         query_here;
    logic         query_half;

    assign query_here = query_valid && query_part == 2'(p);
    assign send_query[p] = permit[p] && query_here;
    assign send_beat[p] = permit[p] && beat_valid[p] && !query_here;
    assign beat_leaving[p] = send_beat[p] && beat_half[p];
    assign beat_free[p] = !beat_valid[p];

    // Sample the registered permission
    always_ff @(posedge clk) begin
      if (reset) begin
        permit[p] <= 1'b0;
        beat_valid[p] <= 1'b0;
        beat_half[p] <= 1'b0;
        ld_valid[p] <= 1'b0;
      end else begin
        permit[p] <= ld_ready[p];
        ld_valid[p] <= send_query[p] || send_beat[p];
        if (beat_load[p]) begin
          beat_valid[p] <= 1'b1;
          beat_half[p] <= 1'b0;
        end else if (send_beat[p]) begin
          beat_half[p] <= !beat_half[p];
          if (beat_half[p]) begin
            beat_valid[p] <= 1'b0;
          end
        end
      end
    end

    // Count the halves of the query words sent to this port
    // The query buffer sends each part to one port, low half first. Each port counts its own
    // halves, so that the word-select nets stay within the port.
    always_ff @(posedge clk) begin
      if (reset) begin
        query_half <= 1'b0;
      end else if (send_query[p]) begin
        query_half <= !query_half;
      end
    end

    // Hold one stream beat per partition
    attn_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (beat_load[p]),
      .test_enable (scan_en),
      .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_kind <= beat_kind;
      held_base <= beat_base;
      held_data <= beat_data;
    end

    // Register the outgoing word, query words first
    attn_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (send_query[p] || send_beat[p]),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    logic [1:0]   word_kind;
    logic [9:0]   word_address;
    logic [127:0] word_data;

    always_ff @(posedge word_clock) begin
      if (query_here) begin
        word_kind <= LOAD_QUERY;
        word_address <= {query_base, query_half};
        word_data <= query_half ? query_data[255:128] : query_data[127:0];
      end else begin
        word_kind <= held_kind;
        word_address <= {held_base, beat_half[p]};
        word_data <= beat_half[p] ? held_data[255:128] : held_data[127:0];
      end
    end

    assign ld_kind[2*p+:2] = word_kind;
    assign ld_address[10*p+:10] = word_address;
    assign ld_data[128*p+:128] = word_data;
  end

  assign query_take = |send_query;

  // Fence state loads until every earlier beat has left
  logic [3:0]              state_fence;
  logic                    state_pass;
  logic [STATE_SETTLE-1:0] state_settle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_busy <= 1'b0;
      state_fence <= 4'b0000;
      state_pass <= 1'b0;
      state_settle <= '0;
      state_ready_count <= 6'd0;
    end else begin
      state_pass <= 1'b0;
      if (state_done) begin
        state_busy <= 1'b1;
        state_fence <= (beat_valid & ~beat_leaving) | beat_load;
      end else if (state_busy) begin
        state_fence <= state_fence & ~beat_leaving;
        if ((state_fence & ~beat_leaving) == 4'b0000) begin
          state_busy <= 1'b0;
          state_pass <= 1'b1;
        end
      end
      state_settle <= {state_settle[STATE_SETTLE-2:0], state_pass};
      if (state_settle[STATE_SETTLE-1]) begin
        state_ready_count <= state_ready_count + 6'd1;
      end
    end
  end

  // Fence the last K/V beats of a line the same way
  logic [3:0] kv_fence;

  always_ff @(posedge clk) begin
    if (reset) begin
      kv_pending <= 1'b0;
      kv_fence <= 4'b0000;
      kv_sent <= 1'b0;
      kv_sent_line <= 4'd0;
    end else begin
      kv_sent <= 1'b0;
      if (kv_line_done) begin
        kv_pending <= 1'b1;
        kv_fence <= (beat_valid & ~beat_leaving) | beat_load;
        kv_sent_line <= kv_done_line;
      end else if (kv_pending) begin
        kv_fence <= kv_fence & ~beat_leaving;
        if ((kv_fence & ~beat_leaving) == 4'b0000) begin
          kv_pending <= 1'b0;
          kv_sent <= 1'b1;
        end
      end
    end
  end

endmodule
