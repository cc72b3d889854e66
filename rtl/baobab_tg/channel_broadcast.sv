// Broadcast registers (T3) of one channel, placed next to its partition
module channel_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sent,
  input  logic [39:0] field,
  input  logic [15:0] offset,
  input  logic        run,
  input  logic [4:0]  start_offset,
  input  logic        table_load,
  input  logic        entry_select,
  input  logic [7:0]  entry_index,
  input  logic [63:0] entry_data,
  input  logic        partition_busy,
  input  logic        partition_collision,
  output logic        word_valid,
  output logic [31:0] word_format,
  output logic [7:0]  word_timing_set,
  output logic [15:0] ssc_offset,
  output logic        table_write,
  output logic        table_select,
  output logic [7:0]  table_index,
  output logic [63:0] table_data,
  output logic        ctrl_run,
  output logic [4:0]  ctrl_start_offset,
  output logic        busy,
  output logic        collision
);

  logic partition_busy_seen;
  logic entry_clk;

  // Word, control and status, every cycle. Synthesis must not merge these
  // registers with the other channels' copies, which stand beside their own partitions.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_format <= 32'd0;
      ssc_offset <= 16'd0;
      ctrl_run <= 1'b0;
      ctrl_start_offset <= 5'd0;
      partition_busy_seen <= 1'b0;
      collision <= 1'b0;
    end else begin
      word_format <= field[31:0];
      ssc_offset <= offset;
      ctrl_run <= run;
      ctrl_start_offset <= start_offset;
      partition_busy_seen <= partition_busy;
      collision <= partition_collision;
    end
  end

  // Registers that feed the partition's SRAM pins
  // They have no asynchronous reset, so that a word reset moves them only at a
  // clock edge. Their sources are cleared by the reset, so word_valid and
  // table_write are 0 from the first edge of a reset.
  (* keep *)
  always_ff @(posedge clk) begin
    word_valid <= sent;
    word_timing_set <= field[39:32];
    table_write <= table_load;
  end

  // Table entry, loaded with each accepted write
  clock_gate u_entry_gate (
    .clk(clk),
    .enable(table_load),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    table_select <= entry_select;
    table_index <= entry_index;
    table_data <= entry_data;
  end

  assign busy = word_valid | partition_busy_seen;

endmodule
