// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb #(
  parameter int SCAN_CHAINS = 27
);

  localparam real CORE_PERIOD_NS = 0.980;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS = 3.217;
  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 200;
  localparam bit [31:0] ID_VALUE = 32'h41540010;

  // Minimum reset lengths: 64 clk and 5 reg_clk periods, 4 reg_clk and 8 clk periods
  real core_reset_ns = (64.0 * CORE_PERIOD_NS > 5.0 * REG_PERIOD_NS) ? 64.0 * CORE_PERIOD_NS : 5.0 * REG_PERIOD_NS;
  real reg_reset_ns = (4.0 * REG_PERIOD_NS > 8.0 * CORE_PERIOD_NS) ? 4.0 * REG_PERIOD_NS : 8.0 * CORE_PERIOD_NS;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire aln_ready;
  wire bias_ready;
  wire res_valid;
  wire [255:0] res_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  attn_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .aln_valid  (1'b0),
    .aln_ready  (aln_ready),
    .aln_data   (256'b0),
    .bias_valid (1'b0),
    .bias_ready (bias_ready),
    .bias_data  (128'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  always begin
    #(CORE_PERIOD_NS / 2.0);
    clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  int errors = 0;
  longint core_cycle = 0;
  longint reg_cycle = 0;
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  longint core_samples = 0;
  longint reg_samples = 0;
  longint core_known_from = -1;
  longint reg_known_from = -1;
  longint core_unknown = 0;
  longint reg_unknown = 0;
  longint core_unknown_from = 0;
  longint reg_unknown_from = 0;
  bit port_dead = 1'b0;

  // Icarus misreads $isunknown of a concatenation, so test the reduction instead
  function automatic bit unknown(logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  // Print the first few failing samples and every failing access
  int sample_errors = 0;
  task automatic error(string text, bit sample = 1'b0);
    errors++;
    sample_errors += sample;
    if (!sample || sample_errors <= 10) begin
      $display("fourstate: FAIL %0s", text);
    end
  endtask

  // Sample the core outputs in the middle of every clk cycle
  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle % 200 == 0) begin
      $display("fourstate: clk cycle %0d at %0t", core_cycle, $realtime);
      $fflush();
    end
    if (core_known_from < 0 && !unknown({aln_ready, bias_ready, res_valid})) begin
      core_known_from = core_cycle;
    end
    if (core_checking) begin
      core_samples++;
      if (unknown({aln_ready, bias_ready, res_valid})) begin
        core_unknown++;
        if (core_unknown_from == 0) begin
          core_unknown_from = core_cycle;
        end
        error($sformatf("clk cycle %0d (%0t): aln_ready %b bias_ready %b res_valid %b", core_cycle, $realtime,
                        aln_ready, bias_ready, res_valid), 1'b1);
      end
      if (res_valid === 1'b1) begin
        error($sformatf("clk cycle %0d (%0t): res_valid high with no input", core_cycle, $realtime), 1'b1);
      end
    end
  end

  // Sample reg_ack in the middle of every reg_clk cycle
  logic last_ack = 1'b0;
  logic last_req = 1'b0;
  always @(negedge reg_clk) begin
    reg_cycle++;
    if (reg_known_from < 0 && !unknown(reg_ack)) begin
      reg_known_from = reg_cycle;
    end
    if (reg_checking) begin
      reg_samples++;
      if (unknown(reg_ack)) begin
        reg_unknown++;
        if (reg_unknown_from == 0) begin
          reg_unknown_from = reg_cycle;
        end
        error($sformatf("reg_clk cycle %0d (%0t): reg_ack %b", reg_cycle, $realtime, reg_ack), 1'b1);
      end
      if (reg_ack === 1'b1 && last_ack === 1'b0 && last_req !== 1'b1) begin
        error($sformatf("reg_clk cycle %0d (%0t): reg_ack rose without a request", reg_cycle, $realtime));
      end
    end
    last_ack = reg_ack;
    last_req = reg_req;
  end

  // One four-phase access, driven and sampled away from the reg_clk edges
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] value,
                        output bit [31:0] read_value);
    int waited;
    read_value = '0;
    if (port_dead) begin
      return;
    end
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 30);
    if (reg_ack !== 1'b1) begin
      error($sformatf("access to 0x%04h: no acknowledge in 30 reg_clk cycles, no further accesses", address));
      port_dead = 1'b1;
      reg_req = 1'b0;
      return;
    end
    read_value = reg_rdata;
    if (!write && unknown(reg_rdata)) begin
      error($sformatf("read of 0x%04h: reg_rdata %h", address, reg_rdata));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 30);
    if (reg_ack !== 1'b0) begin
      error($sformatf("access to 0x%04h: reg_ack did not fall", address));
    end
    $display("fourstate: %0s 0x%04h %0s 0x%08h at %0t", write ? "write" : "read", address,
             write ? "with" : "gave", write ? value : read_value, $realtime);
  endtask

  task automatic expect_read(input bit [15:0] address, input bit [31:0] expected);
    bit [31:0] value;
    access(1'b0, address, '0, value);
    if (!port_dead && value !== expected) begin
      error($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", address, value, expected));
    end
  endtask

  initial begin
    bit [31:0] unused;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("reg_reset_ns=%f", reg_reset_ns));
    $display("fourstate: rst_n low for %0.2f ns, reg_rst_n low for %0.2f ns, clk %0.3f ns, reg_clk %0.1f ns",
             core_reset_ns, reg_reset_ns, CORE_PERIOD_NS, REG_PERIOD_NS);

    // Release both resets at their minimum lengths, away from the clock edges
    fork
      begin
        #(reg_reset_ns + 0.11);
        reg_rst_n = 1'b1;
        reg_checking = 1'b1;
        $display("fourstate: reg_rst_n released at %0t, reg_ack checked from reg_clk cycle %0d", $realtime,
                 reg_cycle + 1);
      end
      begin
        #(core_reset_ns + 0.11);
        rst_n = 1'b1;
        core_checking = 1'b1;
        $display("fourstate: rst_n released at %0t, stream controls checked from clk cycle %0d", $realtime,
                 core_cycle + 1);
      end
    join

    // Idle inputs
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("fourstate: %0d idle clk cycles done", IDLE_CYCLES);

    // A few register accesses
    expect_read(16'h0000, ID_VALUE);
    access(1'b1, 16'h001C, 32'h5A5AA5A5, unused);
    expect_read(16'h001C, 32'h5A5AA5A5);
    expect_read(16'h0004, 32'h0);
    expect_read(16'h0008, 32'h0);
    expect_read(16'h000C, 32'h0);
    repeat (TAIL_CYCLES) @(negedge clk);

    $display("fourstate: %0d clk and %0d reg_clk samples, outputs known from clk cycle %0d and reg_clk cycle %0d",
             core_samples, reg_samples, core_known_from, reg_known_from);
    $display("fourstate: stream controls unknown in %0d of %0d clk samples", core_unknown, core_samples);
    if (core_unknown > 0) begin
      $display("fourstate: first unknown stream control in clk cycle %0d", core_unknown_from);
    end
    $display("fourstate: reg_ack unknown in %0d of %0d reg_clk samples", reg_unknown, reg_samples);
    if (reg_unknown > 0) begin
      $display("fourstate: first unknown reg_ack in reg_clk cycle %0d", reg_unknown_from);
    end
    $display("fourstate: %0d errors", errors);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
