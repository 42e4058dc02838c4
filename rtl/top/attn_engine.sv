// Axial gated-attention engine

module attn_engine #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [26:0]  scan_in,
  output logic [26:0]  scan_out,

  input  logic         aln_valid,
  output logic         aln_ready,
  input  logic [255:0] aln_data,

  input  logic         bias_valid,
  output logic         bias_ready,
  input  logic [127:0] bias_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // Resets and ports
  logic       core_reset;
  logic [3:0] part_rst_n;
  logic       port_open;
  logic       core_up;
  logic       reg_reset;
  logic       reg_blocked;
  logic       reg_reset_core;

  attn_reset_control u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .core_reset     (core_reset),
    .part_rst_n     (part_rst_n),
    .port_open      (port_open),
    .core_up        (core_up),
    .reg_reset      (reg_reset),
    .reg_blocked    (reg_blocked),
    .reg_reset_core (reg_reset_core)
  );

  // Register port
  logic        access;
  logic        access_write;
  logic [13:0] access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  attn_register_crossing u_crossing (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .reg_blocked    (reg_blocked),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .core_reset     (core_reset),
    .core_up        (core_up),
    .reg_reset_core (reg_reset_core),
    .access         (access),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  logic       hold;
  logic       tile_open;
  logic       open_dir;
  logic       drain_wait;
  logic       packet_busy;
  logic [5:0] query_count;
  logic [5:0] result_count;
  logic       error_kind;
  logic       error_seq;
  logic       error_kv_order;
  logic       tile_start;
  logic       stall;

  attn_register_file #(
    .LANES (LANES)
  ) u_registers (
    .clk            (clk),
    .reset          (core_reset),
    .access         (access),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .status_busy    (tile_open || packet_busy || query_count != result_count),
    .status_drain   (drain_wait),
    .status_dir     (open_dir),
    .error_kind     (error_kind),
    .error_seq      (error_seq),
    .error_kv_order (error_kv_order),
    .tile_start     (tile_start),
    .stall          (stall),
    .hold           (hold)
  );

  // Stream inputs
  logic         aln_head_valid;
  logic [255:0] aln_head_data;
  logic         aln_head_take;
  logic         bias_head_valid;
  logic [127:0] bias_head_data;
  logic         bias_head_take;
  logic         bias_fill_open;

  attn_stream_input #(
    .WIDTH (256)
  ) u_aln_input (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .open       (port_open && !hold),
    .in_valid   (aln_valid),
    .in_ready   (aln_ready),
    .in_data    (aln_data),
    .head_valid (aln_head_valid),
    .head_data  (aln_head_data),
    .head_take  (aln_head_take)
  );

  attn_stream_input #(
    .WIDTH (128)
  ) u_bias_input (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .open       (port_open && !hold && bias_fill_open),
    .in_valid   (bias_valid),
    .in_ready   (bias_ready),
    .in_data    (bias_data),
    .head_valid (bias_head_valid),
    .head_data  (bias_head_data),
    .head_take  (bias_head_take)
  );

  // Packet decoder
  logic [15:0] line_loaded;
  logic [15:0] line_free;
  logic        kv_pending;
  logic        kv_settling;
  logic        state_busy;
  logic [3:0]  beat_free;
  logic        write_free;
  logic [5:0]  query_read_count;
  logic [23:0] drained_count;
  logic        tile_pop;
  logic [3:0]  beat_load;
  logic [1:0]  beat_kind;
  logic [8:0]  beat_base;
  logic        write_load;
  logic        write_gate;
  logic [5:0]  write_address;
  logic        write_last;
  logic        kv_line_done;
  logic [3:0]  kv_done_line;
  logic        state_done;
  logic [1:0]  tile_valid;
  logic [1:0]  tile_dir;
  logic [1:0]  tile_first;
  logic [1:0]  tile_last;
  logic [31:0] tile_mask;

  attn_packet_decoder u_decoder (
    .clk              (clk),
    .reset            (core_reset),
    .head_valid       (aln_head_valid),
    .header           (aln_head_data[31:0]),
    .head_take        (aln_head_take),
    .line_free        (line_free),
    .kv_busy          (kv_pending || kv_settling),
    .state_busy       (state_busy),
    .beat_free        (beat_free),
    .write_free       (write_free),
    .query_read_count (query_read_count),
    .result_count     (result_count),
    .drained_count    (drained_count),
    .tile_pop         (tile_pop),
    .beat_load        (beat_load),
    .beat_kind        (beat_kind),
    .beat_base        (beat_base),
    .write_load       (write_load),
    .write_gate       (write_gate),
    .write_address    (write_address),
    .write_last       (write_last),
    .kv_line_done     (kv_line_done),
    .kv_done_line     (kv_done_line),
    .state_done       (state_done),
    .error_kind       (error_kind),
    .error_seq        (error_seq),
    .error_kv_order   (error_kv_order),
    .tile_valid       (tile_valid),
    .tile_dir         (tile_dir),
    .tile_first       (tile_first),
    .tile_last        (tile_last),
    .tile_mask        (tile_mask),
    .tile_open        (tile_open),
    .open_dir         (open_dir),
    .drain_wait       (drain_wait),
    .packet_busy      (packet_busy),
    .query_count      (query_count)
  );

  // Query and gate buffers
  logic [5:0]   qk_done_count;
  logic         gate_read;
  logic [5:0]   gate_read_address;
  logic         query_ce;
  logic         query_we;
  logic [5:0]   query_address;
  logic [255:0] query_rdata;
  logic         gate_ce;
  logic         gate_we;
  logic [5:0]   gate_address;
  logic [255:0] gate_rdata;
  logic [255:0] buffer_wdata;
  logic         query_valid;
  logic [1:0]   query_part;
  logic [8:0]   query_base;
  logic [255:0] query_data;
  logic         query_take;
  logic [5:0]   query_ready_count;
  logic [5:0]   gate_written_count;

  attn_query_buffer u_query_buffer (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .write_load         (write_load),
    .write_gate         (write_gate),
    .write_address      (write_address),
    .write_last         (write_last),
    .write_data         (aln_head_data),
    .write_free         (write_free),
    .qk_done_count      (qk_done_count),
    .gate_read          (gate_read),
    .gate_read_address  (gate_read_address),
    .query_ce           (query_ce),
    .query_we           (query_we),
    .query_address      (query_address),
    .query_rdata        (query_rdata),
    .gate_ce            (gate_ce),
    .gate_we            (gate_we),
    .gate_address       (gate_address),
    .buffer_wdata       (buffer_wdata),
    .query_valid        (query_valid),
    .query_part         (query_part),
    .query_base         (query_base),
    .query_data         (query_data),
    .query_take         (query_take),
    .query_read_count   (query_read_count),
    .query_ready_count  (query_ready_count),
    .gate_written_count (gate_written_count)
  );

  attn_sram_64x256 u_qbuf (
    .clk   (clk),
    .ce    (query_ce),
    .we    (query_we),
    .addr  (query_address),
    .wdata (buffer_wdata),
    .rdata (query_rdata)
  );

  attn_sram_64x256 u_gbuf (
    .clk   (clk),
    .ce    (gate_ce),
    .we    (gate_we),
    .addr  (gate_address),
    .wdata (buffer_wdata),
    .rdata (gate_rdata)
  );

  // Load router
  logic         kv_sent;
  logic [3:0]   kv_sent_line;
  logic [5:0]   state_ready_count;
  logic [3:0]   ld_ready;
  logic [3:0]   ld_valid;
  logic [7:0]   ld_kind;
  logic [39:0]  ld_address;
  logic [511:0] ld_data;

  attn_load_router u_router (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .beat_load         (beat_load),
    .beat_kind         (beat_kind),
    .beat_base         (beat_base),
    .beat_data         (aln_head_data),
    .beat_free         (beat_free),
    .query_valid       (query_valid),
    .query_part        (query_part),
    .query_base        (query_base),
    .query_data        (query_data),
    .query_take        (query_take),
    .kv_line_done      (kv_line_done),
    .kv_done_line      (kv_done_line),
    .kv_pending        (kv_pending),
    .kv_sent           (kv_sent),
    .kv_sent_line      (kv_sent_line),
    .state_done        (state_done),
    .state_busy        (state_busy),
    .state_ready_count (state_ready_count),
    .ld_ready          (ld_ready),
    .ld_valid          (ld_valid),
    .ld_kind           (ld_kind),
    .ld_address        (ld_address),
    .ld_data           (ld_data)
  );

  // Line scoreboard
  logic       release_line;
  logic [3:0] released_line;

  attn_line_scoreboard u_scoreboard (
    .clk           (clk),
    .reset         (core_reset),
    .kv_sent       (kv_sent),
    .kv_sent_line  (kv_sent_line),
    .release_line  (release_line),
    .released_line (released_line),
    .settling      (kv_settling),
    .line_loaded   (line_loaded),
    .line_free     (line_free)
  );

  // Pair-bias bank
  logic         bias_release;
  logic         bias_ce;
  logic         bias_we;
  logic [7:0]   bias_address;
  logic [127:0] bias_wdata;
  logic [127:0] bias_rdata;
  logic [1:0]   pb_valid;
  logic [3:0]   pb_head;
  logic [1:0]   pb_sel;
  logic [255:0] pb_data;
  logic [5:0]   bias_ready_count;

  attn_bias_bank u_bias_bank (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .head_valid       (bias_head_valid),
    .head_data        (bias_head_data),
    .head_take        (bias_head_take),
    .fill_open        (bias_fill_open),
    .tile_valid       (tile_valid),
    .tile_dir         (tile_dir),
    .qk_done_count    (qk_done_count),
    .release_buffer   (bias_release),
    .bias_ce          (bias_ce),
    .bias_we          (bias_we),
    .bias_address     (bias_address),
    .bias_wdata       (bias_wdata),
    .bias_rdata       (bias_rdata),
    .pb_valid         (pb_valid),
    .pb_head          (pb_head),
    .pb_sel           (pb_sel),
    .pb_data          (pb_data),
    .bias_ready_count (bias_ready_count)
  );

  attn_sram_256x128 u_bias (
    .clk   (clk),
    .ce    (bias_ce),
    .we    (bias_we),
    .addr  (bias_address),
    .wdata (bias_wdata),
    .rdata (bias_rdata)
  );

  // Sequencer
  logic        seq_valid;
  logic        seq_pv;
  logic        seq_first;
  logic        seq_last;
  logic [1:0]  seq_slot;
  logic        seq_sel;
  logic [8:0]  seq_offset;
  logic [3:0]  seq_rd_en;
  logic [31:0] seq_rd_addr;
  logic [5:0]  seq_win_bank;
  logic [15:0] seq_mask;
  logic        seq_bias_en;
  logic        seq_init;
  logic        seq_finish;

  attn_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .reset             (core_reset),
    .tile_valid        (tile_valid),
    .tile_dir          (tile_dir),
    .tile_first        (tile_first),
    .tile_last         (tile_last),
    .tile_mask         (tile_mask),
    .tile_pop          (tile_pop),
    .line_loaded       (line_loaded),
    .drained_count     (drained_count),
    .state_ready_count (state_ready_count),
    .query_ready_count (query_ready_count),
    .bias_ready_count  (bias_ready_count),
    .seq_valid         (seq_valid),
    .seq_pv            (seq_pv),
    .seq_first         (seq_first),
    .seq_last          (seq_last),
    .seq_slot          (seq_slot),
    .seq_sel           (seq_sel),
    .seq_offset        (seq_offset),
    .seq_rd_en         (seq_rd_en),
    .seq_rd_addr       (seq_rd_addr),
    .seq_win_bank      (seq_win_bank),
    .seq_mask          (seq_mask),
    .seq_bias_en       (seq_bias_en),
    .seq_init          (seq_init),
    .seq_finish        (seq_finish),
    .tile_start        (tile_start),
    .bias_release      (bias_release),
    .release_line      (release_line),
    .released_line     (released_line),
    .qk_done_count     (qk_done_count)
  );

  // Result buffers and stream
  logic [3:0]    out_valid;
  logic [3:0]    out_kind;
  logic [511:0]  out_data;
  logic [3:0]    out_ready;
  logic [3:0]    head_pop;
  logic [3:0]    head_valid;
  logic [3:0]    head_kind;
  logic [1023:0] head_data;
  logic [3:0]    head_pair_ready;

  for (genvar p = 0; p < 4; p++) begin : g_result
    attn_result_fifo u_fifo (
      .clk             (clk),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .out_valid       (out_valid[p]),
      .out_kind        (out_kind[p]),
      .out_data        (out_data[128*p+:128]),
      .out_ready       (out_ready[p]),
      .pop             (head_pop[p]),
      .head_valid      (head_valid[p]),
      .head_kind       (head_kind[p]),
      .head_data       (head_data[256*p+:256]),
      .head_pair_ready (head_pair_ready[p]),
      .drained_count   (drained_count[6*p+:6])
    );
  end

  attn_result_stage u_result (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .port_open          (port_open),
    .head_valid         (head_valid),
    .head_kind          (head_kind),
    .head_data          (head_data),
    .head_pair_ready    (head_pair_ready),
    .head_pop           (head_pop),
    .gate_written_count (gate_written_count),
    .gate_read          (gate_read),
    .gate_read_address  (gate_read_address),
    .gate_rdata         (gate_rdata),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .result_count       (result_count),
    .stall              (stall)
  );

  // Partitions, one head each
  // The hardened partition takes no parameter, so its own LANES default must equal this one.
  attn_part u_part0 (
    .clk          (clk),
    .rst_n        (part_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4:0]),
    .scan_out     (scan_out[4:0]),
    .part_id      (2'd0),
    .ld_valid     (ld_valid[0]),
    .ld_kind      (ld_kind[1:0]),
    .ld_addr      (ld_address[9:0]),
    .ld_data      (ld_data[127:0]),
    .ld_ready     (ld_ready[0]),
    .pb_valid     (pb_valid[0]),
    .pb_head      (pb_head[1:0]),
    .pb_sel       (pb_sel[0]),
    .pb_data      (pb_data[127:0]),
    .seq_valid    (seq_valid),
    .seq_pv       (seq_pv),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .seq_slot     (seq_slot),
    .seq_sel      (seq_sel),
    .seq_offset   (seq_offset),
    .seq_rd_en    (seq_rd_en),
    .seq_rd_addr  (seq_rd_addr),
    .seq_win_bank (seq_win_bank),
    .seq_mask     (seq_mask),
    .seq_bias_en  (seq_bias_en),
    .seq_init     (seq_init),
    .seq_finish   (seq_finish),
    .out_valid    (out_valid[0]),
    .out_kind     (out_kind[0]),
    .out_data     (out_data[127:0]),
    .out_ready    (out_ready[0])
  );

  attn_part u_part1 (
    .clk          (clk),
    .rst_n        (part_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:5]),
    .scan_out     (scan_out[9:5]),
    .part_id      (2'd1),
    .ld_valid     (ld_valid[1]),
    .ld_kind      (ld_kind[3:2]),
    .ld_addr      (ld_address[19:10]),
    .ld_data      (ld_data[255:128]),
    .ld_ready     (ld_ready[1]),
    .pb_valid     (pb_valid[0]),
    .pb_head      (pb_head[1:0]),
    .pb_sel       (pb_sel[0]),
    .pb_data      (pb_data[127:0]),
    .seq_valid    (seq_valid),
    .seq_pv       (seq_pv),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .seq_slot     (seq_slot),
    .seq_sel      (seq_sel),
    .seq_offset   (seq_offset),
    .seq_rd_en    (seq_rd_en),
    .seq_rd_addr  (seq_rd_addr),
    .seq_win_bank (seq_win_bank),
    .seq_mask     (seq_mask),
    .seq_bias_en  (seq_bias_en),
    .seq_init     (seq_init),
    .seq_finish   (seq_finish),
    .out_valid    (out_valid[1]),
    .out_kind     (out_kind[1]),
    .out_data     (out_data[255:128]),
    .out_ready    (out_ready[1])
  );

  attn_part u_part2 (
    .clk          (clk),
    .rst_n        (part_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[14:10]),
    .scan_out     (scan_out[14:10]),
    .part_id      (2'd2),
    .ld_valid     (ld_valid[2]),
    .ld_kind      (ld_kind[5:4]),
    .ld_addr      (ld_address[29:20]),
    .ld_data      (ld_data[383:256]),
    .ld_ready     (ld_ready[2]),
    .pb_valid     (pb_valid[1]),
    .pb_head      (pb_head[3:2]),
    .pb_sel       (pb_sel[1]),
    .pb_data      (pb_data[255:128]),
    .seq_valid    (seq_valid),
    .seq_pv       (seq_pv),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .seq_slot     (seq_slot),
    .seq_sel      (seq_sel),
    .seq_offset   (seq_offset),
    .seq_rd_en    (seq_rd_en),
    .seq_rd_addr  (seq_rd_addr),
    .seq_win_bank (seq_win_bank),
    .seq_mask     (seq_mask),
    .seq_bias_en  (seq_bias_en),
    .seq_init     (seq_init),
    .seq_finish   (seq_finish),
    .out_valid    (out_valid[2]),
    .out_kind     (out_kind[2]),
    .out_data     (out_data[383:256]),
    .out_ready    (out_ready[2])
  );

  attn_part u_part3 (
    .clk          (clk),
    .rst_n        (part_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:15]),
    .scan_out     (scan_out[19:15]),
    .part_id      (2'd3),
    .ld_valid     (ld_valid[3]),
    .ld_kind      (ld_kind[7:6]),
    .ld_addr      (ld_address[39:30]),
    .ld_data      (ld_data[511:384]),
    .ld_ready     (ld_ready[3]),
    .pb_valid     (pb_valid[1]),
    .pb_head      (pb_head[3:2]),
    .pb_sel       (pb_sel[1]),
    .pb_data      (pb_data[255:128]),
    .seq_valid    (seq_valid),
    .seq_pv       (seq_pv),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .seq_slot     (seq_slot),
    .seq_sel      (seq_sel),
    .seq_offset   (seq_offset),
    .seq_rd_en    (seq_rd_en),
    .seq_rd_addr  (seq_rd_addr),
    .seq_win_bank (seq_win_bank),
    .seq_mask     (seq_mask),
    .seq_bias_en  (seq_bias_en),
    .seq_init     (seq_init),
    .seq_finish   (seq_finish),
    .out_valid    (out_valid[3]),
    .out_kind     (out_kind[3]),
    .out_data     (out_data[511:384]),
    .out_ready    (out_ready[3])
  );

  // Top chains are stitched after synthesis
  assign scan_out[26:20] = 7'b0000000;

endmodule
