// APB slave in the pclk domain, the requesting side of the four-phase handshake.
// An access raises the request once the previous acknowledge has been seen low,
// and ends in the cycle after the acknowledge is seen high. While the sampled copy
// of the word reset is asserted, an access in its access phase ends at once with an
// error. The acknowledge synchronizer resets to 1, so that after presetn no request
// rises before the word domain has closed the handshake that the reset cut short.
module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        word_reset_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [9:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic        request,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        irq_flag
);

  logic acknowledge_seen;
  logic word_reset_seen_n;
  logic refuse;
  logic answer;
  logic raise;
  logic request_clk;

  // Synchronizers
  bit_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  bit_sync u_irq_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(irq_flag),
    .q(apb_irq)
  );

  // Word reset as the access logic sees it
  // word_reset_n asserts asynchronously, so the access logic reads it only
  // through this flop. A single stage keeps it ahead of the acknowledge
  // synchronizer, which the word reset sets at the same moment, so a cut access
  // is refused before the reset's acknowledge can answer it. The flop has a
  // whole pclk period to settle before any register takes its value.
  always_ff @(posedge pclk) begin
    word_reset_seen_n <= word_reset_n;
  end

  // Access control
  assign refuse = !apb_pready & apb_psel & apb_penable & !word_reset_seen_n;
  assign answer = !apb_pready & request & acknowledge_seen & !refuse;
  assign raise = !apb_pready & apb_psel & !request & !acknowledge_seen & word_reset_seen_n;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      request <= raise | (request & !refuse & !answer);
      apb_pready <= refuse | answer;
      apb_pslverr <= refuse | (answer & response_error);
      apb_prdata <= answer ? response_data : 32'd0;
    end
  end

  // Request contents, without reset, so that presetn can't change them
  // while the word domain may still be sampling them.
  clock_gate u_request_gate (
    .clk(pclk),
    .enable(raise),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= apb_paddr;
    request_data <= apb_pwdata;
    request_write <= apb_pwrite;
  end

endmodule
