// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  // Shift rate and pattern
  localparam real PERIOD_NS = 10.0;
  localparam real CORE_PERIOD_NS = 0.980;
  localparam int ALTERNATING = 32;
  localparam int MARKER_BITS = 8;
  localparam bit [MARKER_BITS-1:0] MARKER = 8'b11100100;
  localparam int TAIL = 64;
  localparam int SHIFTS = LONGEST + ALTERNATING + MARKER_BITS + TAIL;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_design.svh"

  logic sent [CHAINS][SHIFTS+1];
  logic seen [CHAINS][SHIFTS+1];
  int errors = 0;

  // Bits that differ from scan_in
  function automatic int differences(int chain, int length, bit invert);
    int count = 0;
    for (int shift = length; shift <= SHIFTS; shift++) begin
      if (seen[chain][shift] !== (sent[chain][shift - length + 1] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Both clocks at the shift rate, in phase
  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  // Check scan_en changes only at the shift rate
  // The flow gives paths from scan_en ten core periods, so the clock period around every
  // change must be at least that long.
  realtime last_rise = -1.0;
  bit enable_changed = 1'b0;
  int enable_changes = 0;
  always @(scan_en) begin
    if ($realtime > 0) begin
      enable_changed = 1'b1;
      enable_changes++;
    end
  end
  always @(posedge clk) begin
    if (enable_changed && last_rise >= 0.0 && $realtime - last_rise < 10.0 * CORE_PERIOD_NS) begin
      $display("scan: FAIL scan_en changed within a clk period of %0.3f ns, under ten core periods",
               $realtime - last_rise);
      errors++;
    end
    enable_changed = 1'b0;
    last_rise = $realtime;
  end

  // Alternating bits, the marker, then a sequence of its own for each chain
  logic [31:0] random_state [CHAINS];
  function automatic logic stimulus(int chain, int shift);
    logic [31:0] value;
    if (shift <= ALTERNATING) begin
      return ((shift - 1) % 2) == 1;
    end
    if (shift <= ALTERNATING + MARKER_BITS) begin
      return MARKER[MARKER_BITS - (shift - ALTERNATING)];
    end
    value = random_state[chain];
    random_state[chain] = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    return value[0];
  endfunction

  initial begin
    int position;
    int length;
    bit invert;
    int compared;
    int wrong;
    bit found;
    bit matched;
    int places;
    int candidate;
    int candidate_wrong;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h1 + chain * 32'h9E3779B1;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shifts at %0.1f ns", CHAINS, LONGEST, SHIFTS, PERIOD_NS);

    // Enter shift after two clock cycles in test mode
    repeat (2) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;

    // Shift, driving scan_in and sampling scan_out at the falling edge
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = stimulus(chain, shift);
        scan_in[chain] = sent[chain][shift];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
      end
      if (shift % 1000 == 0) begin
        $display("scan: %0d of %0d shifts", shift, SHIFTS);
        $fflush();
      end
    end

    // Find the marker on each output and compare the whole stream at that distance
    // Keep the marker place whose stream differs least, not the first one. The chain unloads its
    // own contents first, and its inverting flops turn any run of equal bits there into the
    // alternating lead-in, so a false marker can come before the real one.
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 1'b0;
      places = 0;
      wrong = 0;
      for (int shift = ALTERNATING + MARKER_BITS; shift <= SHIFTS; shift++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          matched = 1'b1;
          for (int bit_index = 0; bit_index < 2 * MARKER_BITS; bit_index++) begin
            position = shift - 2 * MARKER_BITS + 1 + bit_index;
            if (seen[chain][position] !== (sent[chain][ALTERNATING - MARKER_BITS + 1 + bit_index] ^ polarity[0])) begin
              matched = 1'b0;
            end
          end
          if (matched) begin
            places++;
            candidate = shift - (ALTERNATING + MARKER_BITS) + 1;
            candidate_wrong = differences(chain, candidate, polarity[0]);
            if (!found || candidate_wrong < wrong) begin
              found = 1'b1;
              length = candidate;
              invert = polarity[0];
              wrong = candidate_wrong;
            end
          end
        end
      end
      if (!found) begin
        $display("scan: FAIL chain %0d: the marker never reached scan_out[%0d], %0d flops traced", chain, chain,
                 EXPECTED_LENGTHS[32*chain +: 32]);
        errors++;
        continue;
      end
      if (places > 1) begin
        $display("scan: chain %0d: marker pattern seen at %0d places, keeping the one after %0d shifts", chain,
                 places, length);
      end
      compared = SHIFTS - length + 1;
      $display("scan: chain %0d: %0d flops traced, marker after %0d shifts, %0s, %0d bits compared, %0d differ",
               chain, EXPECTED_LENGTHS[32*chain +: 32], length, invert ? "inverted" : "straight", compared, wrong);
      if (length != EXPECTED_LENGTHS[32*chain +: 32]) begin
        $display("scan: FAIL chain %0d: shifts through %0d flops, the netlist has %0d", chain, length,
                 EXPECTED_LENGTHS[32*chain +: 32]);
        errors++;
      end
      if (invert != EXPECTED_INVERT[chain]) begin
        $display("scan: FAIL chain %0d: %0s, the netlist gives %0s", chain, invert ? "inverted" : "straight",
                 EXPECTED_INVERT[chain] ? "inverted" : "straight");
        errors++;
      end
      if (wrong != 0) begin
        $display("scan: FAIL chain %0d: %0d of %0d bits differ from scan_in", chain, wrong, compared);
        errors++;
      end
    end

    if (enable_changes != 1) begin
      $display("scan: FAIL scan_en changed %0d times, once expected", enable_changes);
      errors++;
    end
    $display("scan: %0d chains checked, %0d errors", CHAINS, errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
