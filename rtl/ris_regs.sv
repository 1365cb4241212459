// APB3 register file, with the request side of its handshake to the core clock.
module ris_regs
  import ris_pkg::*;
(
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,    // byte address without its two low bits
  input  logic [3:0]  apb_pwdata,   // the only write bits that any register holds
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        core_request,
  output logic        request_write,
  output logic [1:0]  request_offset,
  output logic [3:0]  request_data,
  input  logic        core_acknowledge,
  input  logic [15:0] response_data,
  input  logic        response_error,
  input  logic        core_live       // core_rst_n high at its pin, synchronized here
);

  localparam logic [31:0] ID_VALUE = {24'h524953, 4'd1, 4'(FILTER_WIDTH)};
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_STRIPE = 10'd1;
  localparam logic [9:0] WORD_LOADED = 10'd2;
  localparam logic [9:0] WORD_ERROR = 10'd3;

  logic [9:0] word;
  logic       setup;
  logic       is_id;
  logic       is_core;
  logic       refused;
  logic       start;
  logic       pending;
  logic       acknowledge_sync;
  logic       acknowledge;
  logic       free;
  logic       complete;

  assign word = apb_paddr[11:2];
  assign setup = apb_psel & ~apb_penable;
  assign is_id = (word == WORD_ID);
  assign is_core = (word == WORD_STRIPE) | (word == WORD_LOADED) | (word == WORD_ERROR);
  assign refused = ~(is_id | is_core) | (apb_pwrite & ((word == WORD_ID) | (word == WORD_LOADED)));
  assign start = setup & is_core & ~refused;
  assign complete = core_request & acknowledge;

  // ACKNOWLEDGE SYNCHRONIZER
  ris_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (rst_n),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The core's acknowledge counts only while its reset pin is high, because before its
  // reset has acted the core's flops hold any value.
  assign acknowledge = acknowledge_sync & core_live;

  // HELD REQUEST
  // Captured in the setup phase and steady while core_request is high, so the core
  // samples it on its synchronized request alone.
  logic request_clk;

  ris_clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (setup | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_offset <= word[1:0];
    request_data <= apb_pwdata;
  end

  // HANDSHAKE
  // A new request waits until the acknowledge of the previous one has fallen and the core's reset
  // pin is high. Until the core reset has acted with core_clk running, the core side's take and
  // acknowledge hold any value, and that reset flushes them only while the request is low.
  assign free = core_live & ~acknowledge_sync;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      core_request <= 1'b0;
      pending <= 1'b0;
    end else if (core_request) begin
      if (acknowledge) begin
        core_request <= 1'b0;
      end
    end else if (start || pending) begin
      core_request <= free;
      pending <= ~free;
    end
  end

  // COMPLETION
  // Local accesses and refusals complete in the first access cycle.
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= complete | (setup & ~start);
      if (complete) begin
        apb_pslverr <= response_error;
      end else if (setup) begin
        apb_pslverr <= refused;
      end
    end
  end

  logic read_clk;

  ris_clock_gate u_read_gate (
    .clk         (apb_clk),
    .enable      (setup | complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (complete) begin
      apb_prdata <= {16'd0, response_data};
    end else begin
      apb_prdata <= (is_id && !apb_pwrite) ? ID_VALUE : 32'd0;
    end
  end

endmodule
