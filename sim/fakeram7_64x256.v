// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:63];

  // write, or read with output held until the next access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
