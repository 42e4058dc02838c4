// Register file

module attn_register_file #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        access,
  input  logic        access_write,
  input  logic [13:0] access_word,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  input  logic        status_busy,
  input  logic        status_drain,
  input  logic        status_dir,
  input  logic        error_kind,
  input  logic        error_seq,
  input  logic        error_kv_order,
  input  logic        tile_start,
  input  logic        stall,

  output logic        hold
);

  localparam logic [31:0] ID_VALUE = 32'h41540000 + 32'(LANES);

  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_CONTROL = 14'h0001;
  localparam logic [13:0] WORD_STATUS = 14'h0002;
  localparam logic [13:0] WORD_ERROR = 14'h0003;
  localparam logic [13:0] WORD_TILE_CYCLES = 14'h0004;
  localparam logic [13:0] WORD_STALL_CYCLES = 14'h0005;
  localparam logic [13:0] WORD_TILE_COUNT = 14'h0006;
  localparam logic [13:0] WORD_SCRATCH = 14'h0007;

  logic [2:0]  error;
  logic [2:0]  status;
  logic [31:0] scratch;
  logic [31:0] tile_cycles;
  logic [31:0] stall_cycles;
  logic [31:0] tile_count;
  logic [31:0] tile_timer;
  logic        timer_running;
  logic [2:0]  error_set;
  logic [2:0]  error_clear;
  logic        write_control;
  logic        write_error;
  logic        write_scratch;

  assign write_control = access && access_write && access_word == WORD_CONTROL;
  assign write_error = access && access_write && access_word == WORD_ERROR;
  assign write_scratch = access && access_write && access_word == WORD_SCRATCH;

  // Register the status bits
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 3'b000;
    end else begin
      status <= {status_dir, status_drain, status_busy};
    end
  end

  // Set error flags, a set wins over a clear
  assign error_set = {error_kv_order, error_seq, error_kind};
  assign error_clear = write_error ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= 3'b000;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Hold control and scratch
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      scratch <= 32'h0;
    end else begin
      if (write_control) begin
        hold <= access_wdata[0];
      end
      if (write_scratch) begin
        scratch <= access_wdata;
      end
    end
  end

  // Time tile passes between first QK steps
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_cycles <= 32'h0;
      tile_count <= 32'h0;
      tile_timer <= 32'h0;
      timer_running <= 1'b0;
    end else begin
      if (tile_start) begin
        tile_count <= tile_count + 32'h1;
        tile_timer <= 32'h1;
        timer_running <= 1'b1;
        if (timer_running) begin
          tile_cycles <= tile_timer;
        end
      end else if (timer_running && tile_timer != 32'hffffffff) begin
        tile_timer <= tile_timer + 32'h1;
      end
    end
  end

  // Count stalled result cycles, saturating
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_cycles <= 32'h0;
    end else if (stall && stall_cycles != 32'hffffffff) begin
      stall_cycles <= stall_cycles + 32'h1;
    end
  end

  // Select read data
  always_comb begin
    case (access_word)
      WORD_ID: access_rdata = ID_VALUE;
      WORD_CONTROL: access_rdata = {31'h0, hold};
      WORD_STATUS: access_rdata = {29'h0, status};
      WORD_ERROR: access_rdata = {29'h0, error};
      WORD_TILE_CYCLES: access_rdata = tile_cycles;
      WORD_STALL_CYCLES: access_rdata = stall_cycles;
      WORD_TILE_COUNT: access_rdata = tile_count;
      WORD_SCRATCH: access_rdata = scratch;
      default: access_rdata = 32'h0;
    endcase
  end

endmodule
