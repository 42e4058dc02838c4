// Register port host

module attn_tb_register_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        checking,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  import attn_tb_model_pkg::*;

  longint accesses = 0;
  longint request_cycle = 0;
  longint done_cycle = 0;
  realtime request_time = 0;
  realtime ack_time = 0;
  bit busy = 1'b0;

  // Port as it was before each edge
  logic        seen_ack = 1'b0;
  logic        seen_req = 1'b0;
  logic [31:0] seen_rdata = '0;
  always_ff @(posedge reg_clk) begin
    seen_ack <= reg_ack;
    seen_req <= reg_req;
    seen_rdata <= reg_rdata;
  end

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Check the four-phase handshake
  assert property (@(posedge reg_clk) disable iff (!checking)
                   $rose(seen_ack) |-> $past(seen_req))
    else report_error("reg_ack rose without a request");

  assert property (@(posedge reg_clk) disable iff (!checking)
                   $fell(seen_ack) |-> !seen_req)
    else report_error("reg_ack fell while reg_req was still high");

  // One access; done is 0 when a port reset cut it off
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] value,
                        output bit [31:0] read_value, output bit done);
    longint waited;
    done = 1'b0;
    read_value = '0;

    // Take the port from any other caller
    while (busy) begin
      @(posedge reg_clk);
    end
    busy = 1'b1;

    // Request
    @(posedge reg_clk);
    if (!reg_rst_n) begin
      busy = 1'b0;
      return;
    end
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= value;
    request_time = $realtime;
    request_cycle = attn_tb.cycle;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!seen_ack && reg_rst_n && waited < 200000);
    if (!reg_rst_n) begin
      reg_req <= 1'b0;
      busy = 1'b0;
      return;
    end
    if (!seen_ack) begin
      report_error($sformatf("register %s of 0x%04h got no acknowledge", write ? "write" : "read", address));
      reg_req <= 1'b0;
      busy = 1'b0;
      return;
    end
    read_value = seen_rdata;
    ack_time = $realtime;
    reg_req <= 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (seen_ack && reg_rst_n && waited < 200000);
    if (seen_ack && reg_rst_n) begin
      report_error($sformatf("register access to 0x%04h: reg_ack stayed high", address));
    end
    accesses++;
    done_cycle = attn_tb.cycle;
    done = 1'b1;
    busy = 1'b0;
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] value);
    bit done;
    access(1'b0, address, '0, value, done);
    if (!done) begin
      report_error($sformatf("register read of 0x%04h was cut off", address));
    end
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit done;
    access(1'b1, address, value, unused, done);
    if (!done) begin
      report_error($sformatf("register write of 0x%04h was cut off", address));
    end
  endtask

  // Read and compare under a mask
  task automatic expect_value(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask,
                              input string what);
    bit [31:0] value;
    read(address, value);
    if ((value & mask) != (expected & mask)) begin
      report_error($sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h (mask 0x%08h)",
                             what, address, value, expected, mask));
    end
  endtask

endmodule
