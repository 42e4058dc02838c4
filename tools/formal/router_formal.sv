// K/V word pattern at the partition load ports
module router_formal (
  input logic         clk,
  input logic         reset,
  input logic [3:0]   beat_load,
  input logic [1:0]   beat_kind,
  input logic [8:0]   beat_base,
  input logic [255:0] beat_data,
  input logic         query_valid,
  input logic [1:0]   query_part,
  input logic [8:0]   query_base,
  input logic [255:0] query_data,
  input logic         kv_line_done,
  input logic [3:0]   kv_done_line,
  input logic         state_done,
  input logic [3:0]   ld_ready
);

  logic [3:0]   beat_free;
  logic         query_take;
  logic         kv_pending;
  logic         kv_sent;
  logic [3:0]   kv_sent_line;
  logic         state_busy;
  logic [5:0]   state_ready_count;
  logic [3:0]   ld_valid;
  logic [7:0]   ld_kind;
  logic [39:0]  ld_address;
  logic [511:0] ld_data;

  attn_load_router dut (
    .scan_en (1'b0),
    .*
  );

  // Clock toggles every step, inputs change only as it rises
  initial assume (!clk);
  always @($global_clock) begin
    if (!$initstate) begin
      assume (clk == !$past(clk));
      if (!$rose(clk)) begin
        assume ($stable(reset));
        assume ($stable(beat_load));
        assume ($stable(beat_kind));
        assume ($stable(beat_base));
        assume ($stable(query_valid));
        assume ($stable(query_part));
        assume ($stable(query_base));
        assume ($stable(kv_line_done));
        assume ($stable(state_done));
        assume ($stable(ld_ready));
      end
    end
  end

  logic       reset_done = 1'b0;
  logic [3:0] write_1 = 4'd0;
  logic [3:0] write_2 = 4'd0;
  logic [3:0] next_half = 4'd0;
  logic [3:0] write;

  for (genvar p = 0; p < 4; p++) begin : g_write
    assign write[p] = ld_valid[p] && ld_kind[2*p+:2] == 2'd0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_done <= 1'b1;
      write_1 <= 4'd0;
      write_2 <= 4'd0;
      next_half <= 4'd0;
    end else begin
      write_1 <= write;
      write_2 <= write_1;
      next_half <= next_half ^ write;
    end
  end

  always @* begin
    if (!reset_done) assume (reset);

    // the decoder loads a beat only into a free holder
    assume ((beat_load & ~beat_free) == 4'd0);

    if (reset_done && !reset) begin
      for (int p = 0; p < 4; p++) begin
        // K/V words alternate halves and never come three in a row
        if (write[p]) assert (ld_address[10*p] == next_half[p]);
        if (write_1[p] && write_2[p]) assert (!write[p]);
      end
    end
    cover (reset_done && !reset && write_1[0] && write[0]);
  end

endmodule
