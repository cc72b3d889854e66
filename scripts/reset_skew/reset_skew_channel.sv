// One channel's broadcast registers and partition, wired as in the top
module reset_skew_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sent,
  input  logic [39:0]  field,
  input  logic [15:0]  offset,
  input  logic         run,
  input  logic [4:0]   start_offset,
  input  logic         table_load,
  input  logic         entry_select,
  input  logic [7:0]   entry_index,
  input  logic [63:0]  entry_data,
  output logic         busy,
  output logic         collision,
  output logic [15:0]  edge_transition,
  output logic [15:0]  edge_level,
  output logic [15:0]  edge_drive,
  output logic [111:0] edge_fine_delay
);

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

  channel_broadcast u_broadcast (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sent(sent),
    .field(field),
    .offset(offset),
    .run(run),
    .start_offset(start_offset),
    .table_load(table_load),
    .entry_select(entry_select),
    .entry_index(entry_index),
    .entry_data(entry_data),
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
