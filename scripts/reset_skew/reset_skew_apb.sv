// APB slave behind the APB side's copy of the word reset, wired as in the top
module reset_skew_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_rst_n,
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

  logic word_reset_apb_n;

  reset_sync u_word_reset_apb (
    .clk(pclk),
    .reset_n_in(rst_n),
    .scan_mode(1'b0),
    .reset_n_out(word_reset_apb_n)
  );

  apb_slave u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .word_reset_n(word_reset_apb_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .request(request),
    .request_address(request_address),
    .request_data(request_data),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .irq_flag(irq_flag)
  );

endmodule
