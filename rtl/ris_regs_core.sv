// Core side of the register file handshake.
module ris_regs_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        core_request,
  input  logic        apb_live,       // apb_rst_n high at its pin, synchronized here
  input  logic        request_write,
  input  logic [1:0]  request_offset,
  input  logic [3:0]  request_data,
  output logic        core_acknowledge,
  output logic [15:0] response_data,
  output logic        response_error,

  input  logic [3:0]  stripe_pointer,
  input  logic        ingest_idle,
  input  logic [15:0] loaded_count,
  input  logic        tlast_error,
  output logic        register_take,
  output logic        pointer_write,
  output logic [3:0]  pointer_value,
  output logic        error_clear
);

  localparam logic [1:0] OFFSET_STRIPE = 2'd1;
  localparam logic [1:0] OFFSET_LOADED = 2'd2;
  localparam logic [1:0] OFFSET_ERROR = 2'd3;

  logic request_sync;
  logic request;
  logic stripe_write;

  // REQUEST SYNCHRONIZER
  ris_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (apb_live),
    .async_in (core_request),
    .sync_out (request_sync)
  );

  // TAKE
  // The handshake is cleared by the APB reset alone. A core reset leaves the acknowledge and the response
  // as they are and only holds off the take, so that a request taken before it is never taken again.
  // A request counts only while the APB reset pin is high, because before that reset has acted the APB
  // side's flops hold any value.
  assign request = request_sync & apb_live;
  assign register_take = request & ~core_acknowledge & rst_n;

  always_ff @(posedge core_clk) begin
    if (!apb_live) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= request & (core_acknowledge | rst_n);
    end
  end

  // WRITES
  assign stripe_write = register_take & request_write & (request_offset == OFFSET_STRIPE);
  assign pointer_write = stripe_write & ingest_idle;
  assign pointer_value = request_data;
  assign error_clear = register_take & request_write & (request_offset == OFFSET_ERROR) & request_data[0];

  // RESPONSE
  // No reset here, and not loaded in a core reset, because the APB side can take them at any edge
  // between the take and the fall of the request.
  logic response_clk;

  ris_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (register_take),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= stripe_write & ~ingest_idle;
    case (request_offset)
      OFFSET_STRIPE: response_data <= {7'd0, ingest_idle, 4'd0, stripe_pointer};
      OFFSET_LOADED: response_data <= loaded_count;
      OFFSET_ERROR: response_data <= {15'd0, tlast_error};
      default: response_data <= '0;
    endcase
  end

endmodule
