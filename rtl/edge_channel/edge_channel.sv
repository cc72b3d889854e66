// Channel partition: one pin's edge pipeline
// Every valid word passes ten register stages, from the port registers (P0) to the output registers (P9), and one
// output word leaves every cycle. The slot states, own offsets and phase give each edge a position, which the
// crossbar moves into this output word or, through the overflow register, into the next one. The datapath clock is
// gated off once the channel is stopped and no stage, overflow or output register holds anything.
module edge_channel
  import baobab_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [31:0]  word_format,
  input  logic [7:0]   word_timing_set,
  input  logic [15:0]  ssc_offset,
  input  logic         table_write,
  input  logic         table_select,
  input  logic [7:0]   table_index,
  input  logic [63:0]  table_data,
  input  logic         ctrl_run,
  input  logic [4:0]   ctrl_start_offset,
  output logic         status_busy,
  output logic         status_collision,
  output logic [15:0]  edge_transition,
  output logic [15:0]  edge_level,
  output logic [15:0]  edge_drive,
  output logic [111:0] edge_fine_delay,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset retiming
  // The tables' write logic reads the retimed reset only through a flop that samples it, so that a reset moves
  // their SRAM pins only at a clock edge
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(reset_n)
  );

  // P0 port registers
  logic                      valid_p0;
  logic                      run_p0;
  logic                      start_p0;
  logic [2*SLOTS-1:0]        format_p0;
  logic [SSC_WIDTH-1:0]      ssc_p0;
  logic [OFFSET_WIDTH-1:0]   start_offset_p0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_p0 <= 1'b0;
      run_p0 <= 1'b0;
    end else begin
      valid_p0 <= word_valid;
      run_p0 <= ctrl_run;
    end
  end

  // A run starts with a valid word after a cycle without one
  always_ff @(posedge clk) begin
    start_p0 <= word_valid && !valid_p0;
    format_p0 <= word_format;
    ssc_p0 <= ssc_offset;
    start_offset_p0 <= ctrl_start_offset;
  end

  // Datapath clock
  logic valid_p1;
  logic valid_p2;
  logic valid_p3;
  logic valid_p4;
  logic valid_p5;
  logic valid_p6;
  logic valid_p7;
  logic crossbar_pending;
  logic output_pending;
  logic stages_pending;
  logic datapath_enable;
  logic datapath_clk;

  assign stages_pending = valid_p0 || valid_p1 || valid_p2 || valid_p3 || valid_p4 || valid_p5 || valid_p6
                          || valid_p7 || crossbar_pending;
  assign datapath_enable = run_p0 || stages_pending || output_pending;

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Word valid through the stages
  always_ff @(posedge datapath_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_p1 <= 1'b0;
      valid_p2 <= 1'b0;
      valid_p3 <= 1'b0;
      valid_p4 <= 1'b0;
      valid_p5 <= 1'b0;
      valid_p6 <= 1'b0;
      valid_p7 <= 1'b0;
    end else begin
      valid_p1 <= valid_p0;
      valid_p2 <= valid_p1;
      valid_p3 <= valid_p2;
      valid_p4 <= valid_p3;
      valid_p5 <= valid_p4;
      valid_p6 <= valid_p5;
      valid_p7 <= valid_p6;
    end
  end

  // Status
  // Without asynchronous reset, because the tables' write logic reads it. The
  // reset clears its sources, so it is 0 from the first edge of a reset.
  always_ff @(posedge clk) begin
    status_busy <= run_p0 || stages_pending;
  end

  // Tables, read at P1 and captured at P2
  logic [63:0] precomp_p2;
  logic [31:0] deskew_p2;

  edge_channel_tables u_tables (
    .clk(clk),
    .datapath_clk(datapath_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_timing_set(word_timing_set),
    .table_write(table_write),
    .table_select(table_select),
    .table_index(table_index),
    .table_data(table_data),
    .busy(status_busy),
    .precomp_p2(precomp_p2),
    .deskew_p2(deskew_p2)
  );

  // P1 slot states
  logic [SLOTS-1:0] transition_p1;
  logic [SLOTS-1:0] level_p1;
  logic [SLOTS-1:0] drive_p1;
  logic [2:0]       history_p1;

  edge_channel_states u_states (
    .clk(datapath_clk),
    .reset_n(reset_n),
    .valid(valid_p0),
    .format(format_p0),
    .transition(transition_p1),
    .level(level_p1),
    .drive(drive_p1),
    .history(history_p1)
  );

  // Slot states wait for the positions
  logic [SLOTS-1:0] transition_p2;
  logic [SLOTS-1:0] transition_p3;
  logic [SLOTS-1:0] transition_p4;
  logic [SLOTS-1:0] transition_p5;
  logic [SLOTS-1:0] transition_p6;
  logic [SLOTS-1:0] level_p2;
  logic [SLOTS-1:0] level_p3;
  logic [SLOTS-1:0] level_p4;
  logic [SLOTS-1:0] level_p5;
  logic [SLOTS-1:0] level_p6;
  logic [SLOTS-1:0] drive_p2;
  logic [SLOTS-1:0] drive_p3;
  logic [SLOTS-1:0] drive_p4;
  logic [SLOTS-1:0] drive_p5;
  logic [SLOTS-1:0] drive_p6;
  logic [2:0]       history_p2;

  always_ff @(posedge datapath_clk) begin
    transition_p2 <= transition_p1;
    transition_p3 <= transition_p2;
    transition_p4 <= transition_p3;
    transition_p5 <= transition_p4;
    transition_p6 <= transition_p5;
    level_p2 <= level_p1;
    level_p3 <= level_p2;
    level_p4 <= level_p3;
    level_p5 <= level_p4;
    level_p6 <= level_p5;
    drive_p2 <= drive_p1;
    drive_p3 <= drive_p2;
    drive_p4 <= drive_p3;
    drive_p5 <= drive_p4;
    drive_p6 <= drive_p5;
    history_p2 <= history_p1;
  end

  // P3 own offsets
  logic [SLOTS-1:0][16:0] own_p3;

  edge_channel_offset u_offset (
    .clk(datapath_clk),
    .level(level_p2),
    .history(history_p2),
    .precomp(precomp_p2),
    .deskew(deskew_p2),
    .own(own_p3)
  );

  // P3 to P6 phase and positions
  logic [SLOTS-1:0][OFFSET_WIDTH-1:0] position_p6;
  logic [SLOTS-1:0][FINE_WIDTH-1:0]   fine_p6;

  edge_channel_phase u_phase (
    .clk(datapath_clk),
    .ssc_p0(ssc_p0),
    .start_p0(start_p0),
    .start_offset_p0(start_offset_p0),
    .valid_p5(valid_p5),
    .own_p3(own_p3),
    .position_p6(position_p6),
    .fine_p6(fine_p6)
  );

  // P7 and P8 crossbar
  logic [SLOTS-1:0]                 edge_p8;
  logic [SLOTS-1:0]                 level_p8;
  logic [SLOTS-1:0]                 drive_p8;
  logic [SLOTS-1:0][FINE_WIDTH-1:0] fine_p8;
  logic                             collision_p8;

  edge_channel_crossbar u_crossbar (
    .clk(datapath_clk),
    .reset_n(reset_n),
    .valid(valid_p6),
    .transition(transition_p6),
    .level(level_p6),
    .drive(drive_p6),
    .position(position_p6),
    .fine(fine_p6),
    .edge_p8(edge_p8),
    .level_p8(level_p8),
    .drive_p8(drive_p8),
    .fine_p8(fine_p8),
    .collision_p8(collision_p8),
    .pending(crossbar_pending)
  );

  // P9 output registers
  edge_channel_output u_output (
    .clk(datapath_clk),
    .reset_n(reset_n),
    .edge_p8(edge_p8),
    .level_p8(level_p8),
    .drive_p8(drive_p8),
    .fine_p8(fine_p8),
    .collision_p8(collision_p8),
    .edge_transition(edge_transition),
    .edge_level(edge_level),
    .edge_drive(edge_drive),
    .edge_fine_delay(edge_fine_delay),
    .status_collision(status_collision),
    .pending(output_pending)
  );

endmodule
