// Result mux, output gate and result stream

module attn_result_stage (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          port_open,

  input  logic [3:0]    head_valid,
  input  logic [3:0]    head_kind,
  input  logic [1023:0] head_data,
  input  logic [3:0]    head_pair_ready,
  output logic [3:0]    head_pop,

  input  logic [5:0]    gate_written_count,
  output logic          gate_read,
  output logic [5:0]    gate_read_address,
  input  logic [255:0]  gate_rdata,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [255:0]  res_data,

  output logic [5:0]    result_count,
  output logic          stall
);

  typedef enum logic [2:0] {
    IDLE,
    STATE_BEATS,
    GATE_FETCH,
    GATE_RUN,
    GATE_DRAIN
  } mode_t;

  mode_t        mode;
  logic [3:0]   beat_index;
  logic [1:0]   gate_head;
  logic [2:0]   group;
  logic         group_active;
  logic [1:0]   fetch_pipe;
  logic         gate_ready;
  logic [255:0] gate_vector;
  logic [1:0]   outstanding;
  logic         can_reserve;
  logic         reserve;
  logic         transfer;

  logic         merge_valid;
  logic [255:0] merge_data;
  logic         assembly_full;
  logic [255:0] assembly;
  logic         push_valid;
  logic [255:0] push_data;
  logic         hold_valid;
  logic [255:0] hold_data;

  logic         state_pop;
  logic         group_start;
  logic         group_feed;
  logic         gate_done;
  logic [255:0] pair_state;
  logic [255:0] pair_gate;
  logic         gate_valid_out;
  logic [2:0]   gate_group_out;
  logic [31:0]  gate_bytes_out;

  // Reserve room in the output stage before any beat is started
  assign transfer = res_valid && res_ready;
  assign can_reserve = outstanding != 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(reserve) - 2'(transfer);
    end
  end

  // Pick the beat sources of the current query
  assign pair_state = head_data[256*beat_index[1:0]+:256];
  assign pair_gate = head_data[256*gate_head+:256];
  assign state_pop = mode == STATE_BEATS && can_reserve && head_valid[beat_index[1:0]] && !head_kind[beat_index[1:0]];
  assign group_start = mode == GATE_RUN && !group_active && gate_ready && head_pair_ready[gate_head] && head_kind[gate_head] && can_reserve;
  assign group_feed = group_start || group_active;
  assign gate_done = mode == GATE_DRAIN && assembly_full;
  assign reserve = state_pop || group_start;

  always_comb begin
    head_pop = 4'b0000;
    if (state_pop) begin
      head_pop[beat_index[1:0]] = 1'b1;
    end
    if (group_feed && group[1:0] == 2'd3) begin
      head_pop[gate_head] = 1'b1;
    end
  end

  // Fetch gate vectors, the next one while the last groups run
  assign gate_read = (mode == IDLE && head_valid[0] && head_kind[0] && gate_written_count != result_count) ||
                     (group_feed && group == 3'd5 && gate_head != 2'd3);
  assign gate_read_address = {result_count[3:0], mode == IDLE ? 2'd0 : gate_head + 2'd1};

  // Step through the query
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= IDLE;
      beat_index <= 4'd0;
      gate_head <= 2'd0;
      group <= 3'd0;
      group_active <= 1'b0;
      fetch_pipe <= 2'b00;
      gate_ready <= 1'b0;
      result_count <= 6'd0;
    end else begin
      fetch_pipe <= {fetch_pipe[0], gate_read};
      case (mode)
        IDLE: begin
          beat_index <= 4'd0;
          gate_head <= 2'd0;
          if (head_valid[0] && !head_kind[0]) begin
            mode <= STATE_BEATS;
          end else if (gate_read) begin
            mode <= GATE_FETCH;
          end
        end
        STATE_BEATS: begin
          if (state_pop) begin
            beat_index <= beat_index + 4'd1;
            if (beat_index == 4'd15) begin
              mode <= IDLE;
              result_count <= result_count + 6'd1;
            end
          end
        end
        GATE_FETCH: begin
          if (fetch_pipe[1]) begin
            mode <= GATE_RUN;
          end
        end
        GATE_RUN: begin
          if (group_feed) begin
            group <= group + 3'd1;
            group_active <= group != 3'd7;
            if (group == 3'd7) begin
              gate_head <= gate_head + 2'd1;
              if (gate_head == 2'd3) begin
                mode <= GATE_DRAIN;
              end
            end
          end
        end
        GATE_DRAIN: begin
          if (gate_done) begin
            mode <= IDLE;
            result_count <= result_count + 6'd1;
          end
        end
        default: mode <= IDLE;
      endcase
      if (fetch_pipe[1]) begin
        gate_ready <= 1'b1;
      end else if (group_feed && group == 3'd7) begin
        gate_ready <= 1'b0;
      end
    end
  end

  // Hold the gate vector of the head in progress
  logic vector_clock;

  attn_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (fetch_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    gate_vector <= gate_rdata;
  end

  // Gate four elements per cycle
  attn_output_gate u_output_gate (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (group_feed),
    .in_group     (group),
    .in_outputs   (pair_gate[64*group[1:0]+:64]),
    .in_gates     (gate_vector[32*group+:32]),
    .result_valid (gate_valid_out),
    .result_group (gate_group_out),
    .result_bytes (gate_bytes_out)
  );

  // Assemble the output vector of one head
  for (genvar g = 0; g < 8; g++) begin : g_assembly
    logic slice_clock;

    attn_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (gate_valid_out && gate_group_out == 3'(g)),
      .test_enable (scan_en),
      .gated_clk   (slice_clock)
    );

    logic [31:0] slice;

    always_ff @(posedge slice_clock) begin
      slice <= gate_bytes_out;
    end

    assign assembly[32*g+:32] = slice;
  end

  // Merge state beats
  logic merge_clock;

  attn_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (state_pop),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_data <= pair_state;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      assembly_full <= 1'b0;
    end else begin
      merge_valid <= state_pop;
      assembly_full <= gate_valid_out && gate_group_out == 3'd7;
    end
  end

  assign push_valid = merge_valid || assembly_full;
  assign push_data = merge_valid ? merge_data : assembly;

  // Drive the result port from the head register, the spare behind it
  logic head_load;
  logic hold_load;
  logic head_clock;
  logic hold_clock;

  assign head_load = (!res_valid || transfer) && (hold_valid || push_valid);
  assign hold_load = push_valid && (hold_valid || (res_valid && !transfer));

  always_ff @(posedge clk) begin
    if (reset || !port_open) begin
      res_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (!res_valid || transfer) begin
        res_valid <= hold_valid || push_valid;
        hold_valid <= hold_valid && push_valid;
      end else if (push_valid) begin
        hold_valid <= 1'b1;
      end
    end
  end

  attn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  attn_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge head_clock) begin
    res_data <= hold_valid ? hold_data : push_data;
  end

  always_ff @(posedge hold_clock) begin
    hold_data <= push_data;
  end

  // Register the stall seen at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= res_valid && !res_ready;
    end
  end

endmodule
