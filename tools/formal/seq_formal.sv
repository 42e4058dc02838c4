// Bank read pattern of the sequencer
module seq_formal (
  input logic        clk,
  input logic        reset,
  input logic [1:0]  tile_valid,
  input logic [1:0]  tile_dir,
  input logic [1:0]  tile_first,
  input logic [1:0]  tile_last,
  input logic [31:0] tile_mask,
  input logic [15:0] line_loaded,
  input logic [23:0] drained_count,
  input logic [5:0]  state_ready_count,
  input logic [5:0]  query_ready_count,
  input logic [5:0]  bias_ready_count
);

  logic        seq_valid;
  logic [3:0]  seq_rd_en;
  logic        tile_pop;
  logic        seq_pv;
  logic        seq_first;
  logic        seq_last;
  logic [1:0]  seq_slot;
  logic        seq_sel;
  logic [8:0]  seq_offset;
  logic [31:0] seq_rd_addr;
  logic [5:0]  seq_win_bank;
  logic [15:0] seq_mask;
  logic        seq_bias_en;
  logic        seq_init;
  logic        seq_finish;
  logic        tile_start;
  logic        bias_release;
  logic        release_line;
  logic [3:0]  released_line;
  logic [5:0]  qk_done_count;

  attn_sequencer dut (.*);

  // History after the first reset
  logic reset_done = 1'b0;
  logic [1:0] reset_length = 2'd0;
  logic read_1 = 1'b0;
  logic read_2 = 1'b0;
  logic bit0_1 = 1'b0;
  logic reads;
  logic bit0;

  // What the partition sees one cycle later
  assign reads = seq_valid && seq_rd_en != 4'd0;
  assign bit0 = seq_rd_en[1] | seq_rd_en[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_done <= 1'b1;
      if (reset_length != 2'd3) reset_length <= reset_length + 2'd1;
    end else begin
      reset_length <= 2'd0;
    end
    read_1 <= reads && !reset;
    read_2 <= read_1 && !reset;
    bit0_1 <= bit0;
  end

  always_comb begin
    if (!reset_done) assume (reset);

    // hold every reset for at least three cycles
    if (reset_length != 2'd0 && reset_length != 2'd3) assume (reset);
    if (reset_done && !reset) begin
      // reads only with a valid step
      assert (seq_rd_en == 4'd0 || seq_valid);
      assert ($onehot0(seq_rd_en));
      if (read_1 && reads) assert (bit0 != bit0_1);
      if (read_2 && !read_1) assert (!reads);
    end
    cover (reset_done && !reset && read_1 && reads);
  end

endmodule
