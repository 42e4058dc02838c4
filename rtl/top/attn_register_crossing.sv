// Register port clock-domain crossing

module attn_register_crossing (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_blocked,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_up,
  input  logic        reg_reset_core,
  output logic        access,
  output logic        access_write,
  output logic [13:0] access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    WAIT,
    ACK,
    DONE,
    RELEASE
  } phase_t;

  phase_t      phase;
  logic        request_seen;
  logic        request;
  logic        ack_seen;
  logic        core_ack;
  logic        core_request;
  logic [31:0] read_hold;

  // Synchronize the handshake levels
  attn_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  attn_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (core_request)
  );

  // Run the host handshake; a blocked core restarts an access not yet acknowledged,
  // and an acknowledged one waits for the request to drop even while blocked
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      phase <= IDLE;
      request_seen <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_seen <= reg_req;
      if (reg_blocked) begin
        request <= 1'b0;
        reg_ack <= 1'b0;
        if ((phase == ACK || phase == DONE) && request_seen) begin
          phase <= DONE;
        end else begin
          phase <= RELEASE;
        end
      end else begin
        case (phase)
          IDLE: begin
            if (request_seen && !ack_seen) begin
              phase <= ARM;
            end
          end
          ARM: begin
            request <= 1'b1;
            phase <= WAIT;
          end
          WAIT: begin
            if (ack_seen) begin
              reg_ack <= 1'b1;
              phase <= ACK;
            end
          end
          ACK: begin
            if (!request_seen) begin
              reg_ack <= 1'b0;
              request <= 1'b0;
              phase <= RELEASE;
            end
          end
          DONE: begin
            if (!request_seen) begin
              phase <= RELEASE;
            end
          end
          RELEASE: begin
            if (!ack_seen) begin
              phase <= IDLE;
            end
          end
          default: phase <= IDLE;
        endcase
      end
    end
  end

  // Capture the access one cycle before the request rises
  always_ff @(posedge reg_clk) begin
    if (phase == IDLE) begin
      access_write <= reg_we;
      access_word <= reg_addr[15:2];
      access_wdata <= reg_wdata;
    end
    if (phase == WAIT && ack_seen) begin
      reg_rdata <= read_hold;
    end
  end

  // Carry out the access once per request, and never once the core is going down
  assign access = core_request && !core_ack && core_up && !reg_reset_core;

  always_ff @(posedge clk) begin
    if (core_reset || reg_reset_core) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_request;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= access_rdata;
    end
  end

endmodule
