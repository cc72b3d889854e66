// The register block, one channel's broadcast registers and its partition, wired as in the top
// The bench stands in for the APB side of the handshake and for the expander of channel 0.
module reset_skew_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_data,
  input  logic         request_write,
  input  logic         sent,
  input  logic [39:0]  field,
  input  logic [15:0]  offset,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  output logic         response_error,
  output logic         busy,
  output logic [15:0]  edge_transition,
  output logic [15:0]  edge_level,
  output logic [15:0]  edge_drive,
  output logic [111:0] edge_fine_delay
);

  logic [3:0]  run;
  logic        ssc_enable;
  logic [4:0]  start_offset;
  logic [15:0] ssc_step;
  logic [14:0] ssc_limit;
  logic [3:0]  table_load;
  logic [63:0] table_entry;
  logic        irq;
  logic        collision;
  logic        word_valid;
  logic [31:0] word_format;
  logic [7:0]  word_timing_set;
  logic [15:0] ssc_offset;
  logic        table_write;
  logic        table_select;
  logic [7:0]  table_index;
  logic [63:0] table_data;
  logic        ctrl_run;
  logic [4:0]  ctrl_start_offset;
  logic        status_busy;
  logic        status_collision;
  logic [3:0]  scan_out;

  register_block u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_data(request_data),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .run(run),
    .ssc_enable(ssc_enable),
    .start_offset(start_offset),
    .ssc_step(ssc_step),
    .ssc_limit(ssc_limit),
    .table_load(table_load),
    .table_entry(table_entry),
    .fifo_level(9'd0),
    .underflow(1'b0),
    .marker(1'b0),
    .word_run({3'd0, sent}),
    .pipeline_busy({3'd0, busy}),
    .collision({3'd0, collision}),
    .irq(irq)
  );

  channel_broadcast u_broadcast (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sent(sent),
    .field(field),
    .offset(offset),
    .run(run[0]),
    .start_offset(start_offset),
    .table_load(table_load[0]),
    .entry_select(request_data[8]),
    .entry_index(request_data[7:0]),
    .entry_data(table_entry),
    .partition_busy(status_busy),
    .partition_collision(status_collision),
    .word_valid(word_valid),
    .word_format(word_format),
    .word_timing_set(word_timing_set),
    .ssc_offset(ssc_offset),
    .table_write(table_write),
    .table_select(table_select),
    .table_index(table_index),
    .table_data(table_data),
    .ctrl_run(ctrl_run),
    .ctrl_start_offset(ctrl_start_offset),
    .busy(busy),
    .collision(collision)
  );

  edge_channel u_channel (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_format(word_format),
    .word_timing_set(word_timing_set),
    .ssc_offset(ssc_offset),
    .table_write(table_write),
    .table_select(table_select),
    .table_index(table_index),
    .table_data(table_data),
    .ctrl_run(ctrl_run),
    .ctrl_start_offset(ctrl_start_offset),
    .status_busy(status_busy),
    .status_collision(status_collision),
    .edge_transition(edge_transition),
    .edge_level(edge_level),
    .edge_drive(edge_drive),
    .edge_fine_delay(edge_fine_delay),
    .scan_en(scan_en),
    .scan_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

endmodule
