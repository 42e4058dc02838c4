// Rotation network

module attn_rotation #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic [511:0]         bank_data,
  input  logic [5:0]           window_bank,
  input  logic [3:0]           window_key,
  input  logic                 weight_buffer,
  input  logic [8:0]           lane_offset,
  input  logic                 lane_pv,
  input  logic                 query_sel,
  input  logic [511:0]         query_buffer,
  input  logic [255:0]         weight_buffers,
  output logic [9*LANES-1:0]   lane_left,
  output logic [8*LANES-1:0]   lane_right,
  output logic [LANES-1:0]     lane_high,
  output logic [LANES-1:0]     lane_active
);

  // Offsets are multiples of the lane count, so only its power-of-two factor moves bytes
  localparam int LOW_FACTOR    = LANES & -LANES;
  localparam int WORD_STEP     = (LOW_FACTOR < 16) ? LOW_FACTOR : 16;
  localparam int VECTOR_STEP   = (LOW_FACTOR < 32) ? LOW_FACTOR : 32;
  localparam int WINDOW_WORDS  = (LANES + 16 - WORD_STEP + 15) / 16;
  localparam logic [3:0] WORD_MASK   = 4'(16 - WORD_STEP);
  localparam logic [4:0] VECTOR_MASK = 5'(32 - VECTOR_STEP);

  logic [7:0] window_byte [16*WINDOW_WORDS];
  logic [7:0] weight_low;
  logic [7:0] weight_high;
  logic [3:0] next_key;
  logic [127:0] weight_word;
  logic [3:0] byte_shift;
  logic [4:0] vector_shift;
  logic [7:0] query_byte [32];

  // Select the bank of each window word
  always_ff @(posedge clk) begin
    for (int word = 0; word < WINDOW_WORDS; word++) begin
      for (int position = 0; position < 16; position++) begin
        window_byte[16*word+position] <= bank_data[128*window_bank[2*word+:2]+8*position+:8];
      end
    end
  end

  // Pick the weights of the two keys in the window
  assign next_key    = window_key + 4'd1;
  assign weight_word = weight_buffers[128*weight_buffer+:128];

  always_ff @(posedge clk) begin
    weight_low  <= weight_word[8*window_key+:8];
    weight_high <= weight_word[8*next_key+:8];
  end

  // Rotate window bytes and query bytes onto the lanes
  assign byte_shift   = lane_offset[3:0] & WORD_MASK;
  assign vector_shift = lane_offset[4:0] & VECTOR_MASK;

  for (genvar element = 0; element < 32; element++) begin : g_query_byte
    assign query_byte[element] = query_buffer[256*query_sel+8*element+:8];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0] vector_position;
    logic       high;
    logic       active;

    assign vector_position = {1'b0, vector_shift} + 6'(lane);
    assign high            = vector_position[5];
    assign active          = {1'b0, lane_offset} + 10'(lane) < 10'd512;

    always_ff @(posedge clk) begin
      lane_high[lane]   <= high;
      lane_active[lane] <= active;
      if (!active) begin
        lane_right[8*lane+:8] <= '0;
      end else begin
        lane_right[8*lane+:8] <= window_byte[32'(byte_shift)+lane];
      end
      if (lane_pv) begin
        lane_left[9*lane+:9] <= {1'b0, high ? weight_high : weight_low};
      end else begin
        lane_left[9*lane+:9] <= {query_byte[vector_position[4:0]][7], query_byte[vector_position[4:0]]};
      end
    end
  end

endmodule
