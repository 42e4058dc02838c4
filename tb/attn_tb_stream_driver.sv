// Valid/ready stream source

module attn_tb_stream_driver #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  import attn_tb_model_pkg::*;

  typedef struct packed {
    bit [WIDTH-1:0] data;
    int             tag;
    int             gap;
  } item_t;

  item_t items [$];

  // Ready as it was before each edge
  logic seen_ready = 1'b0;
  always_ff @(posedge clk) begin
    seen_ready <= ready;
  end

  // Pacing
  int gap_percent = 0;
  bit paused = 1'b0;
  bit frozen = 1'b0;
  bit replace = 1'b0;
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  // Statistics
  longint transfers = 0;
  longint last_transfer_cycle = 0;
  int highest_tag = 0;
  longint stall_cycles = 0;
  longint tag_offered [int];
  longint tag_taken [int];
  longint tag_stall_offered [int];
  longint tag_stall_taken [int];

  // Queue a beat, with an optional number of idle cycles ahead of it
  function automatic void push(bit [WIDTH-1:0] value, int tag, int gap = 0);
    item_t item;
    item.data = value;
    item.tag = tag;
    item.gap = gap;
    items.push_back(item);
  endfunction

  function automatic int pending();
    return items.size();
  endfunction

  // Drop queued beats, the one on the pins stays until thaw
  function automatic void freeze();
    items.delete();
    frozen = 1'b1;
  endfunction

  // Put the new stream's first beat on the pins at the next edge
  function automatic void thaw();
    frozen = 1'b0;
    replace = 1'b1;
  endfunction

  function automatic void seed(longint unsigned value);
    random_state = value | 64'h1;
  endfunction

  initial begin
    valid = 1'b0;
    data = '0;
    forever begin
      @(posedge clk);

      // Step off the edge before reading seen_ready and driving the pins. At the edge itself
      // seen_ready still holds the previous cycle, and a new beat can reach the design's
      // clock-gated capture flops in the same time step.
      #(attn_tb.period_ns * 0.2);

      // Retire the beat taken at this edge
      if (valid && !seen_ready && !frozen) begin
        stall_cycles++;
      end
      if (valid && seen_ready) begin
        transfers++;
        last_transfer_cycle = attn_tb.cycle;
        if (!frozen && !replace && items.size() > 0) begin
          if (items[0].tag != 0) begin
            tag_taken[items[0].tag] = attn_tb.cycle;
            tag_stall_taken[items[0].tag] = stall_cycles;
            if (items[0].tag > highest_tag) begin
              highest_tag = items[0].tag;
            end
          end
          void'(items.pop_front());
        end
      end

      // Present the next beat, holding an offered one
      if (frozen) begin
        valid <= valid;
      end else if (valid && !seen_ready && !replace) begin
        valid <= 1'b1;
      end else if (items.size() > 0 && !paused && items[0].gap > 0) begin
        item_t waiting;
        waiting = items[0];
        waiting.gap--;
        items[0] = waiting;
        valid <= 1'b0;
      end else if (items.size() > 0 && !paused && (next_random(random_state) % 100) >= gap_percent) begin
        valid <= 1'b1;
        data <= items[0].data;
        if (items[0].tag != 0 && !tag_offered.exists(items[0].tag)) begin
          tag_offered[items[0].tag] = attn_tb.cycle + 1;
          tag_stall_offered[items[0].tag] = stall_cycles;
        end
      end else begin
        valid <= 1'b0;
      end
      replace = 1'b0;
    end
  end

endmodule
