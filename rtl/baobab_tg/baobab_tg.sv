// baobab-tg top: vector FIFO, repeat expander, SSC generator, registers and four channel partitions
module baobab_tg
  import baobab_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         vec_valid,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 191:177 of a vector are reserved and ignored.
  input  logic [VECTOR_WIDTH-1:0] vec_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         vec_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  // Byte address bits 1:0 are ignored.
  input  logic [11:0]  apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  output logic [15:0]  ch0_edge_transition,
  output logic [15:0]  ch0_edge_level,
  output logic [15:0]  ch0_edge_drive,
  output logic [111:0] ch0_edge_fine_delay,
  output logic [15:0]  ch1_edge_transition,
  output logic [15:0]  ch1_edge_level,
  output logic [15:0]  ch1_edge_drive,
  output logic [111:0] ch1_edge_fine_delay,
  output logic [15:0]  ch2_edge_transition,
  output logic [15:0]  ch2_edge_level,
  output logic [15:0]  ch2_edge_drive,
  output logic [111:0] ch2_edge_fine_delay,
  output logic [15:0]  ch3_edge_transition,
  output logic [15:0]  ch3_edge_level,
  output logic [15:0]  ch3_edge_drive,
  output logic [111:0] ch3_edge_fine_delay,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 16 to 19 are the top's own, stitched after synthesis.
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // Resets
  logic word_rst_n;
  logic apb_rst_n;
  logic word_reset_apb_n;

  // Vector path
  logic         arrival;
  logic         candidate_valid;
  logic [176:0] candidate;
  logic         consume;
  logic         take;
  logic         head_valid;
  logic [176:0] head;
  logic [8:0]   fifo_level;

  // Expander and SSC
  logic [3:0]   word_run;
  logic [159:0] word;
  logic         underflow;
  logic         marker;
  logic [15:0]  word_offset;

  // Registers and handshake
  logic         request;
  logic [9:0]   request_address;
  logic [31:0]  request_data;
  logic         request_write;
  logic         acknowledge;
  logic [31:0]  response_data;
  logic         response_error;
  logic         irq_flag;
  logic [3:0]   run;
  logic         ssc_enable;
  logic [4:0]   start_offset;
  logic [15:0]  ssc_step;
  logic [14:0]  ssc_limit;
  logic [3:0]   table_load;
  logic [63:0]  table_entry;
  logic [3:0]   pipeline_busy;
  logic [3:0]   collision;

  // Partition ports
  logic [3:0]        word_valid;
  logic [3:0][31:0]  word_format;
  logic [3:0][7:0]   word_timing_set;
  logic [3:0][15:0]  ssc_offset;
  logic [3:0]        table_write;
  logic [3:0]        table_select;
  logic [3:0][7:0]   table_index;
  logic [3:0][63:0]  table_data;
  logic [3:0]        ctrl_run;
  logic [3:0][4:0]   ctrl_start_offset;
  logic [3:0]        status_busy;
  logic [3:0]        status_collision;

  // Reset synchronizers
  reset_sync u_word_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(word_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .reset_n_in(presetn),
    .scan_mode(scan_mode),
    .reset_n_out(apb_rst_n)
  );

  // The APB side's copy of the word reset asserts with rst_n and releases in pclk
  reset_sync u_word_reset_apb (
    .clk(pclk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(word_reset_apb_n)
  );

  // T0 and T1
  vector_port u_vector_port (
    .clk(clk),
    .rst_n(word_rst_n),
    .scan_en(scan_en),
    .vec_valid(vec_valid),
    .vec_data(vec_data[176:0]),
    .vec_ready(vec_ready),
    .arrival(arrival),
    .candidate_valid(candidate_valid),
    .candidate(candidate),
    .consume(consume)
  );

  vector_fifo u_vector_fifo (
    .clk(clk),
    .rst_n(word_rst_n),
    .scan_en(scan_en),
    .arrival(arrival),
    .candidate_valid(candidate_valid),
    .candidate(candidate),
    .consume(consume),
    .take(take),
    .head_valid(head_valid),
    .head(head),
    .level(fifo_level)
  );

  // T2
  repeat_expander u_expander (
    .clk(clk),
    .rst_n(word_rst_n),
    .scan_en(scan_en),
    .run(run),
    .head_valid(head_valid),
    .head(head),
    .take(take),
    .word_run(word_run),
    .word(word),
    .underflow(underflow),
    .marker(marker)
  );

  ssc_generator u_ssc (
    .clk(clk),
    .rst_n(word_rst_n),
    .scan_en(scan_en),
    .enable(ssc_enable),
    .advance(|run),
    .step(ssc_step),
    .limit(ssc_limit),
    .word_offset(word_offset)
  );

  // APB
  apb_slave u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .word_reset_n(word_reset_apb_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[11:2]),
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

  register_block u_registers (
    .clk(clk),
    .rst_n(word_rst_n),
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
    .fifo_level(fifo_level),
    .underflow(underflow),
    .marker(marker),
    .word_run(word_run),
    .pipeline_busy(pipeline_busy),
    .collision(collision),
    .irq(irq_flag)
  );

  // T3, one set beside each partition
  for (genvar n = 0; n < CHANNELS; n++) begin : g_broadcast
    channel_broadcast u_broadcast (
      .clk(clk),
      .rst_n(word_rst_n),
      .scan_en(scan_en),
      .sent(word_run[n]),
      .field(word[40*n+:40]),
      .offset(word_offset),
      .run(run[n]),
      .start_offset(start_offset),
      .table_load(table_load[n]),
      .entry_select(request_data[8]),
      .entry_index(request_data[7:0]),
      .entry_data(table_entry),
      .partition_busy(status_busy[n]),
      .partition_collision(status_collision[n]),
      .word_valid(word_valid[n]),
      .word_format(word_format[n]),
      .word_timing_set(word_timing_set[n]),
      .ssc_offset(ssc_offset[n]),
      .table_write(table_write[n]),
      .table_select(table_select[n]),
      .table_index(table_index[n]),
      .table_data(table_data[n]),
      .ctrl_run(ctrl_run[n]),
      .ctrl_start_offset(ctrl_start_offset[n]),
      .busy(pipeline_busy[n]),
      .collision(collision[n])
    );
  end

  // Channel partitions
  edge_channel u_channel0 (
    .clk(clk),
    .rst_n(word_rst_n),
    .word_valid(word_valid[0]),
    .word_format(word_format[0]),
    .word_timing_set(word_timing_set[0]),
    .ssc_offset(ssc_offset[0]),
    .table_write(table_write[0]),
    .table_select(table_select[0]),
    .table_index(table_index[0]),
    .table_data(table_data[0]),
    .ctrl_run(ctrl_run[0]),
    .ctrl_start_offset(ctrl_start_offset[0]),
    .status_busy(status_busy[0]),
    .status_collision(status_collision[0]),
    .edge_transition(ch0_edge_transition),
    .edge_level(ch0_edge_level),
    .edge_drive(ch0_edge_drive),
    .edge_fine_delay(ch0_edge_fine_delay),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  edge_channel u_channel1 (
    .clk(clk),
    .rst_n(word_rst_n),
    .word_valid(word_valid[1]),
    .word_format(word_format[1]),
    .word_timing_set(word_timing_set[1]),
    .ssc_offset(ssc_offset[1]),
    .table_write(table_write[1]),
    .table_select(table_select[1]),
    .table_index(table_index[1]),
    .table_data(table_data[1]),
    .ctrl_run(ctrl_run[1]),
    .ctrl_start_offset(ctrl_start_offset[1]),
    .status_busy(status_busy[1]),
    .status_collision(status_collision[1]),
    .edge_transition(ch1_edge_transition),
    .edge_level(ch1_edge_level),
    .edge_drive(ch1_edge_drive),
    .edge_fine_delay(ch1_edge_fine_delay),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  edge_channel u_channel2 (
    .clk(clk),
    .rst_n(word_rst_n),
    .word_valid(word_valid[2]),
    .word_format(word_format[2]),
    .word_timing_set(word_timing_set[2]),
    .ssc_offset(ssc_offset[2]),
    .table_write(table_write[2]),
    .table_select(table_select[2]),
    .table_index(table_index[2]),
    .table_data(table_data[2]),
    .ctrl_run(ctrl_run[2]),
    .ctrl_start_offset(ctrl_start_offset[2]),
    .status_busy(status_busy[2]),
    .status_collision(status_collision[2]),
    .edge_transition(ch2_edge_transition),
    .edge_level(ch2_edge_level),
    .edge_drive(ch2_edge_drive),
    .edge_fine_delay(ch2_edge_fine_delay),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  edge_channel u_channel3 (
    .clk(clk),
    .rst_n(word_rst_n),
    .word_valid(word_valid[3]),
    .word_format(word_format[3]),
    .word_timing_set(word_timing_set[3]),
    .ssc_offset(ssc_offset[3]),
    .table_write(table_write[3]),
    .table_select(table_select[3]),
    .table_index(table_index[3]),
    .table_data(table_data[3]),
    .ctrl_run(ctrl_run[3]),
    .ctrl_start_offset(ctrl_start_offset[3]),
    .status_busy(status_busy[3]),
    .status_collision(status_collision[3]),
    .edge_transition(ch3_edge_transition),
    .edge_level(ch3_edge_level),
    .edge_drive(ch3_edge_drive),
    .edge_fine_delay(ch3_edge_fine_delay),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

endmodule
