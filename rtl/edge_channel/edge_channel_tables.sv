// Pre-compensation and edge-offset tables of one channel
// Both single-port tables are read at the timing set of every valid word and written from the table-write port
// while the channel is idle. Every input of the SRAM pin registers changes only at a clock edge: the reset enters
// the write logic through a sampling flop, and the ports come from registers without asynchronous reset. So a word
// reset can't mix old and cleared inputs at one edge. The read data is captured at P2 directly from the macro pins.
module edge_channel_tables (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [7:0]  word_timing_set,
  input  logic        table_write,
  input  logic        table_select,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_data,
  input  logic        busy,
  output logic [63:0] precomp_p2,
  output logic [31:0] deskew_p2
);

  // Reset as the write logic sees it
  // A read has no effect, so only writes wait for this copy, one edge after the partition leaves reset.
  logic reset_seen_n;

  always_ff @(posedge clk) begin
    reset_seen_n <= reset_n;
  end

  // A write in the cycle of a valid word would take its read, so it is dropped like a write while busy
  logic accept;

  assign accept = reset_seen_n && table_write && !busy && !word_valid;

  // SRAM pin registers
  logic       precomp_enable;
  logic       deskew_enable;
  logic       write;
  logic [7:0] address;

  always_ff @(posedge clk) begin
    precomp_enable <= word_valid || (accept && !table_select);
    deskew_enable <= word_valid || (accept && table_select);
    write <= accept;
    address <= accept ? table_index : word_timing_set;
  end

  // Staged entry, clocked only by an accepted write
  logic        staging_clk;
  logic [63:0] staged_data;

  clock_gate u_staging_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_data <= table_data;
  end

  // Macros
  logic [63:0] precomp_read;
  logic [31:0] deskew_read;

  sram_256x64 u_precomp (
    .clk(clk),
    .enable(precomp_enable),
    .write(write),
    .address(address),
    .write_data(staged_data),
    .read_data(precomp_read)
  );

  sram_256x32 u_deskew (
    .clk(clk),
    .enable(deskew_enable),
    .write(write),
    .address(address),
    .write_data(staged_data[31:0]),
    .read_data(deskew_read)
  );

  // P2 capture
  always_ff @(posedge datapath_clk) begin
    precomp_p2 <= precomp_read;
    deskew_p2 <= deskew_read;
  end

endmodule
