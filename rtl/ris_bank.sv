// Bank partition with the half-sample filters and the four plane memories.
module ris_bank
  import ris_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        ingest_valid,
  output logic                        ingest_ready,
  input  logic [BEAT_BITS-1:0]        ingest_data,
  input  logic                        ingest_slot,
  input  logic                        ingest_first,
  input  logic                        read_valid,
  input  logic [1:0]                  read_plane,
  input  logic [WORD_ADDR_BITS-1:0]   read_word,
  output logic [WORD_BITS-1:0]        read_data,
  output logic [NUM_PLANES-1:0]       plane_busy,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  // INGEST
  logic [FILTER_WIDTH+FILTER_TAPS-2:0][SAMPLE_BITS-1:0] window;
  logic [4:0]                                            stage_valid;
  logic                                                  beat_write;
  logic                                                  row_start;

  ris_bank_ingest u_ingest (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ingest_valid (ingest_valid),
    .ingest_ready (ingest_ready),
    .ingest_data  (ingest_data),
    .ingest_first (ingest_first),
    .window       (window),
    .stage_valid  (stage_valid),
    .beat_write   (beat_write),
    .row_start    (row_start)
  );

  // FILTER CLOCK
  logic filter_enable;
  logic filter_clock;

  assign filter_enable = (|stage_valid[3:0]) | !rst_n;

  ris_clock_gate u_filter_gate (
    .clk         (core_clk),
    .enable      (filter_enable),
    .test_enable (scan_en),
    .gated_clk   (filter_clock)
  );

  // HORIZONTAL FILTER
  logic [FILTER_TAPS-2:0][FILTER_WIDTH-1:0][SAMPLE_BITS-1:0] sample_taps;
  logic [FILTER_TAPS-2:0][FILTER_WIDTH-1:0][INTER_BITS-1:0]  inter_taps;
  logic [FILTER_WIDTH-1:0][INTER_BITS-1:0]                   inter;
  logic [FILTER_WIDTH-1:0][SAMPLE_BITS-1:0]                  plane_h;

  ris_hfilter u_hfilter (
    .clk       (filter_clock),
    .window    (window),
    .row_inter (inter_taps[3]),
    .inter     (inter),
    .plane_h   (plane_h)
  );

  // LINE BUFFER
  ris_line_buffer u_line_buffer (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_shift (stage_valid[0]),
    .inter_shift  (stage_valid[3]),
    .sample_in    (window[3+:FILTER_WIDTH]),
    .inter_in     (inter),
    .sample_taps  (sample_taps),
    .inter_taps   (inter_taps)
  );

  // VERTICAL FILTER
  logic [FILTER_WIDTH-1:0][SAMPLE_BITS-1:0] plane_v;
  logic [FILTER_WIDTH-1:0][SAMPLE_BITS-1:0] plane_d;

  ris_vfilter u_vfilter (
    .clk            (filter_clock),
    .sample_current (window[3+:FILTER_WIDTH]),
    .sample_rows    (sample_taps),
    .inter_current  (inter),
    .inter_rows     (inter_taps),
    .plane_v        (plane_v),
    .plane_d        (plane_d)
  );

  // PLANE WRITER
  logic [NUM_PLANES-1:0]                plane_write;
  logic [WORD_ADDR_BITS-1:0]            write_word;
  logic [NUM_PLANES-1:0][WORD_BITS-1:0] write_data;

  ris_plane_writer u_plane_writer (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .beat_write  (beat_write),
    .row_start   (row_start),
    .ingest_slot (ingest_slot),
    .plane_int   (sample_taps[3]),
    .plane_v     (plane_v),
    .plane_h     (plane_h),
    .plane_d     (plane_d),
    .plane_busy  (plane_busy),
    .plane_write (plane_write),
    .write_word  (write_word),
    .write_data  (write_data)
  );

  // READ PORT
  logic [NUM_PLANES-1:0]                     plane_read;
  logic [NUM_PLANES-1:0]                     sram_enable;
  logic [NUM_PLANES-1:0][WORD_ADDR_BITS-1:0] sram_addr;
  logic [NUM_PLANES-1:0][WORD_BITS-1:0]      sram_rdata;

  ris_read_port u_read_port (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .read_valid  (read_valid),
    .read_plane  (read_plane),
    .read_word   (read_word),
    .read_data   (read_data),
    .plane_write (plane_write),
    .write_word  (write_word),
    .plane_read  (plane_read),
    .sram_enable (sram_enable),
    .sram_addr   (sram_addr),
    .sram_rdata  (sram_rdata)
  );

  // RESET SEEN
  // Gate-level runs start from random register contents, so the plane check waits for a reset.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge core_clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // PLANE MEMORIES
  for (genvar plane = 0; plane < NUM_PLANES; plane++) begin : g_plane
    ris_sram u_sram (
      .clk    (core_clk),
      .enable (sram_enable[plane]),
      .write  (plane_write[plane]),
      .addr   (sram_addr[plane]),
      .wdata  (write_data[plane]),
      .rdata  (sram_rdata[plane])
    );

    // A read and a write of one plane at one edge would return the old word
    // and violate the busy contract with the arbiter.
    assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
                     !(plane_write[plane] && plane_read[plane]));
  end

  // SCAN
  // Chains are stitched after synthesis, so the ports are only tied here.
  assign scan_out = '0;

endmodule
