// Key and value banks

module attn_kv_banks #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [9:0]   write_address,
  input  logic [127:0] write_data,
  input  logic [3:0]   read_enable,
  input  logic [31:0]  read_address,
  output logic [511:0] bank_data,
  output logic         load_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [127:0]            entry_data [DEPTH];
  logic [7:0]              entry_address [DEPTH];
  logic [1:0]              entry_bank [DEPTH];
  logic [DEPTH-1:0]        entry_clock;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic [1:0]              head_bank;
  logic [7:0]              head_address;
  logic [127:0]            head_data;
  logic                    head_write;
  logic [1:0]              write_bank;
  logic [7:0]              write_row;

  // Map load address to bank and row
  assign write_bank = {write_address[5] ^ write_address[1], write_address[0]};
  assign write_row  = {write_address[9:5], write_address[4:2]};

  // Store entries under their own clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    attn_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [127:0] stored_data;
    logic [7:0]   stored_address;
    logic [1:0]   stored_bank;

    always_ff @(posedge entry_clock[entry]) begin
      stored_data    <= write_data;
      stored_address <= write_row;
      stored_bank    <= write_bank;
    end

    assign entry_data[entry]    = stored_data;
    assign entry_address[entry] = stored_address;
    assign entry_bank[entry]    = stored_bank;
  end

  // Select the head entry
  assign head_bank    = entry_bank[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_data    = entry_data[read_pointer];

  // Write the head only into a bank that no step reads in this cycle
  assign head_write = (count != '0) && !read_enable[head_bank];

  // Count entries
  always_comb begin
    count_next = count;
    if (write_valid) begin
      count_next = count_next + 1'b1;
    end
    if (head_write) begin
      count_next = count_next - 1'b1;
    end
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      load_ready    <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_write) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;

      // Keep four entries free for words already permitted
      load_ready <= count_next <= (POINTER_BITS + 1)'(DEPTH - 4);
    end
  end

  // Drive the four macros
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_write;
    logic [7:0] bank_address;

    assign bank_write   = head_write && head_bank == 2'(bank);
    assign bank_address = read_enable[bank] ? read_address[8*bank+:8] : head_address;

    attn_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (read_enable[bank] || bank_write),
      .we    (!read_enable[bank]),
      .addr  (bank_address),
      .wdata (head_data),
      .rdata (bank_data[128*bank+:128])
    );
  end

endmodule
