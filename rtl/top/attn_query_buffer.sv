// Query and gate buffer control

module attn_query_buffer #(
  parameter int QUERY_SETTLE = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_load,
  input  logic         write_gate,
  input  logic [5:0]   write_address,
  input  logic         write_last,
  input  logic [255:0] write_data,
  output logic         write_free,

  input  logic [5:0]   qk_done_count,
  input  logic         gate_read,
  input  logic [5:0]   gate_read_address,

  output logic         query_ce,
  output logic         query_we,
  output logic [5:0]   query_address,
  input  logic [255:0] query_rdata,
  output logic         gate_ce,
  output logic         gate_we,
  output logic [5:0]   gate_address,
  output logic [255:0] buffer_wdata,

  output logic         query_valid,
  output logic [1:0]   query_part,
  output logic [8:0]   query_base,
  output logic [255:0] query_data,
  input  logic         query_take,

  output logic [5:0]   query_read_count,
  output logic [5:0]   query_ready_count,
  output logic [5:0]   gate_written_count
);

  logic       write_valid;
  logic       write_is_gate;
  logic [5:0] write_slot;
  logic       write_is_last;
  logic       write_go;
  logic       write_clock;

  logic       query_read;
  logic [5:0] query_read_address;
  logic       gate_read_command;
  logic [5:0] gate_read_slot;

  // Give reads the port and let the pending write wait
  assign write_go = write_valid && (write_is_gate ? !gate_read_command : !query_read);
  assign write_free = !write_valid || write_go;

  assign query_ce = query_read || (write_go && !write_is_gate);
  assign query_we = !query_read;
  assign query_address = query_read ? query_read_address : write_slot;
  assign gate_ce = gate_read_command || (write_go && write_is_gate);
  assign gate_we = !gate_read_command;
  assign gate_address = gate_read_command ? gate_read_slot : write_slot;

  // Hold one buffer write
  attn_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    buffer_wdata <= write_data;
    write_is_gate <= write_gate;
    write_slot <= write_address;
    write_is_last <= write_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      gate_written_count <= 6'd0;
      gate_read_command <= 1'b0;
      gate_read_slot <= 6'd0;
    end else begin
      write_valid <= write_load || (write_valid && !write_go);
      if (write_go && write_is_gate && write_is_last) begin
        gate_written_count <= gate_written_count + 6'd1;
      end
      gate_read_command <= gate_read;
      gate_read_slot <= gate_read_address;
    end
  end

  // Read the four heads of each query into the load router
  logic [5:0]              load_query;
  logic                    loading;
  logic                    query_half;
  logic [2:0]              read_head;
  logic                    read_wait;
  logic [5:0]              query_written_count;
  logic                    query_start;
  logic                    query_issue;
  logic                    query_finish;
  logic                    data_clock;
  logic [QUERY_SETTLE-1:0] query_settle;

  assign query_start = !loading && query_written_count != load_query && 6'(load_query - qk_done_count) < 6'd2;
  assign query_issue = loading && !read_head[2] && !query_read && !read_wait && !query_valid;
  assign query_finish = query_take && query_half && query_part == 2'd3;
  assign query_base = {8'h00, load_query[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      query_written_count <= 6'd0;
      query_read_count <= 6'd0;
      query_ready_count <= 6'd0;
      load_query <= 6'd0;
      loading <= 1'b0;
      read_head <= 3'd0;
      query_read <= 1'b0;
      query_read_address <= 6'd0;
      read_wait <= 1'b0;
      query_valid <= 1'b0;
      query_part <= 2'd0;
      query_half <= 1'b0;
      query_settle <= '0;
    end else begin
      if (write_go && !write_is_gate && write_is_last) begin
        query_written_count <= query_written_count + 6'd1;
      end
      if (query_start) begin
        loading <= 1'b1;
        read_head <= 3'd0;
      end
      query_read <= query_issue;
      if (query_issue) begin
        query_read_address <= {load_query[3:0], read_head[1:0]};
        read_head <= read_head + 3'd1;
      end
      if (query_read && query_read_address[1:0] == 2'd3) begin
        query_read_count <= query_read_count + 6'd1;
      end
      read_wait <= query_read;
      if (read_wait) begin
        query_valid <= 1'b1;
        query_part <= query_read_address[1:0];
        query_half <= 1'b0;
      end
      if (query_take) begin
        query_half <= 1'b1;
        if (query_half) begin
          query_valid <= 1'b0;
        end
      end
      if (query_finish) begin
        loading <= 1'b0;
        load_query <= load_query + 6'd1;
      end
      query_settle <= {query_settle[QUERY_SETTLE-2:0], query_finish};
      if (query_settle[QUERY_SETTLE-1]) begin
        query_ready_count <= query_ready_count + 6'd1;
      end
    end
  end

  // Capture the read query vector
  attn_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_wait),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    query_data <= query_rdata;
  end

endmodule
