// Write queue bound under the top's load and read patterns
module kv_formal (
  input logic       clk,
  input logic       rst_n,
  input logic       write_valid,
  input logic [9:0] write_address,
  input logic [3:0] read_enable,
  input logic [31:0] read_address
);

  logic [511:0] bank_data;
  logic         load_ready;

  attn_kv_banks dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (128'd0),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .bank_data     (bank_data),
    .load_ready    (load_ready)
  );

  // Clock toggles every step, inputs change only as it rises
  initial assume (!clk);
  always @($global_clock) begin
    if ($initstate) begin
    end else begin
      assume (clk == !$past(clk));
      if (!$rose(clk)) begin
        assume ($stable(rst_n));
        assume ($stable(write_valid));
        assume ($stable(write_address));
        assume ($stable(read_enable));
        assume ($stable(read_address));
      end
    end
  end

  // History of the cycles before this one
  logic       reset_done = 1'b0;
  logic       up_one = 1'b0;
  logic       write_1 = 1'b0;
  logic       write_2 = 1'b0;
  logic       read_1 = 1'b0;
  logic       read_2 = 1'b0;
  logic       read_bit0_1 = 1'b0;
  logic       next_half = 1'b0;
  logic       read_bit0;

  assign read_bit0 = read_enable[1] | read_enable[3];

  always @(posedge clk) begin
    write_1 <= write_valid;
    write_2 <= write_1;
    read_1 <= read_enable != 4'd0;
    read_2 <= read_1;
    read_bit0_1 <= read_bit0;
    if (!rst_n) begin
      reset_done <= 1'b1;
      next_half <= 1'b0;
    end else if (write_valid) begin
      next_half <= !next_half;
    end
    up_one <= reset_done && rst_n;
  end

  always @* begin
    // start in reset
    if (!reset_done) assume (!rst_n);

    // one bank per read step, bank bit 0 alternating between consecutive steps
    assume ($onehot0(read_enable));
    if (read_1 && read_enable != 4'd0) assume (read_bit0 != read_bit0_1);

    // read gaps last at least two cycles
`ifndef DROP_READ_GAP
    if (read_2 && !read_1) assume (read_enable == 4'd0);
`endif

    // words come as half 0 then half 1 of one beat, never three in a row
    if (write_valid) assume (write_address[0] == next_half);
`ifndef DROP_PAIR_GAP
    if (write_1 && write_2) assume (!write_valid);
`endif

    // the queue never holds more than two words, so load_ready stays high
    if (up_one && rst_n) assert (load_ready);

    // the assumptions leave traffic that blocks the queue head
    cover (up_one && rst_n && write_valid && write_1 && read_enable != 4'd0 && read_1);
  end

endmodule
