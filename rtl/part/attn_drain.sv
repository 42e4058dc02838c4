// Result drain

module attn_drain (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          done,
  input  logic [1:0]    done_slot,
  input  logic          done_finish,
  input  logic [3583:0] slot_accumulator,
  input  logic [127:0]  slot_sum,
  input  logic [107:0]  slot_max,
  input  logic          out_permit,
  output logic          out_valid,
  output logic          out_kind,
  output logic [127:0]  out_data
);

  logic [1:0]    queue_slot [4];
  logic [3:0]    queue_finish;
  logic [1:0]    write_pointer;
  logic [1:0]    read_pointer;
  logic [2:0]    count;
  logic [2:0]    word;
  logic [1:0]    head_slot;
  logic          head_finish;
  logic          send;
  logic          last_word;
  logic [895:0]  head_accumulator;
  logic [31:0]   head_sum;
  logic [26:0]   head_max;
  logic [1023:0] record;
  logic [511:0]  output_words;
  logic [127:0]  state_word;
  logic [127:0]  output_word;

  // Queue finished slots in completion order
  assign head_slot   = queue_slot[read_pointer];
  assign head_finish = queue_finish[read_pointer];
  assign send        = count != 3'd0 && out_permit;
  assign last_word   = word == (head_finish ? 3'd3 : 3'd7);

  always_ff @(posedge clk) begin
    if (done) begin
      queue_slot[write_pointer]   <= done_slot;
      queue_finish[write_pointer] <= done_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      word          <= '0;
    end else begin
      if (done) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        word <= last_word ? 3'd0 : word + 3'd1;
      end
      if (send && last_word) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(done) - 3'(send && last_word);
    end
  end

  // Assemble the record or the output words of the head slot
  assign head_accumulator = slot_accumulator[896*head_slot+:896];
  assign head_sum         = slot_sum[32*head_slot+:32];
  assign head_max         = slot_max[27*head_slot+:27];
  assign record           = {64'd0, {5{head_max[26]}}, head_max, head_sum, head_accumulator};
  assign state_word       = record[128*word+:128];

  for (genvar element = 0; element < 32; element++) begin : g_output
    assign output_words[16*element+:16] = head_accumulator[28*element+:16];
  end

  assign output_word = output_words[128*word[1:0]+:128];

  // Send one word per permitted cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_kind <= head_finish;
      out_data <= head_finish ? output_word : state_word;
    end
  end

endmodule
