// Vector FIFO: three single-port 256x64 SRAMs behind a four-entry prefetch buffer.
// While the SRAMs are empty and no read is in flight, a vector bypasses them
// into the prefetch buffer. A read is issued whenever a vector is stored and the
// prefetch buffer has room for it, and a vector is written only when it has none.
// So when the last stored vector is being read, the next one waits a cycle
// and then bypasses beside that read's data, and the stream keeps full rate.
module vector_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         arrival,
  input  logic         candidate_valid,
  input  logic [176:0] candidate,
  output logic         consume,
  input  logic         take,
  output logic         head_valid,
  output logic [176:0] head,
  output logic [8:0]   level
);

  localparam int DEPTH = 4;

  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic         store_empty;
  logic         store_full;
  logic         read_issued;
  logic         read_landing;
  logic [2:0]   prefetch_count;
  logic [1:0]   prefetch_write;
  logic [1:0]   prefetch_read;
  logic [1:0]   bypass_slot;
  logic [2:0]   reserved;
  logic         room;
  logic         issue;
  logic         bypass;
  logic         store;
  logic         reset_seen_n;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [176:0] sram_write_data;
  logic [63:0]  read_data0;
  logic [63:0]  read_data1;
  // verilator lint_off UNUSEDSIGNAL
  // The third macro stores 49 bits of each vector; its top 15 bits are unused.
  logic [63:0]  read_data2;
  // verilator lint_on UNUSEDSIGNAL
  logic [176:0] sram_read_data;
  logic [8:0]   counted;
  logic         write_clk;
  logic [176:0] entries [DEPTH];

  // Decisions
  assign store_empty = (write_pointer == read_pointer);
  assign store_full = (write_pointer[8] != read_pointer[8]) & (write_pointer[7:0] == read_pointer[7:0]);
  assign reserved = prefetch_count + 3'(read_issued) + 3'(read_landing);
  assign room = (reserved < 3'(DEPTH));
  assign issue = !store_empty & room;
  assign bypass = candidate_valid & store_empty & !read_issued & room;
  assign store = candidate_valid & !room & !store_full;
  assign consume = bypass | store;

  // Reset as the macro pin logic sees it
  always_ff @(posedge clk) begin
    reset_seen_n <= rst_n;
  end

  // Macro pin registers, without reset
  // Every input changes only at a clock edge, so a word reset can't mix old
  // and cleared decisions at one edge. The enable is 0 from its second edge.
  always_ff @(posedge clk) begin
    sram_enable <= reset_seen_n & (issue | store);
    sram_write <= reset_seen_n & store;
    sram_address <= store ? write_pointer[7:0] : read_pointer[7:0];
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(store),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_write_data <= candidate;
  end

  // Storage
  sram_256x64 u_sram0 (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data[63:0]),
    .read_data(read_data0)
  );

  sram_256x64 u_sram1 (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data[127:64]),
    .read_data(read_data1)
  );

  sram_256x64 u_sram2 (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data({15'd0, sram_write_data[176:128]}),
    .read_data(read_data2)
  );

  assign sram_read_data = {read_data2[48:0], read_data1, read_data0};

  // Prefetch buffer. Read data is captured straight from the macro pins; a
  // bypassed vector lands in the slot after it when both arrive together.
  assign bypass_slot = prefetch_write + 2'(read_landing);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_prefetch
    logic         land_read;
    logic         land_bypass;
    logic         entry_clk;
    logic [176:0] data;

    assign land_read = read_landing & (prefetch_write == 2'(entry));
    assign land_bypass = bypass & (bypass_slot == 2'(entry));

    clock_gate u_gate (
      .clk(clk),
      .enable(land_read | land_bypass),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= land_read ? sram_read_data : candidate;
    end

    assign entries[entry] = data;
  end

  assign head_valid = (prefetch_count != 3'd0);
  assign head = entries[prefetch_read];

  // A vector in the port register was accepted at the last edge and counts
  // at once, so the level is exact at every edge.
  assign level = counted + 9'(arrival);

  // Pointers and reads in flight
  // The macro pin registers decide from these, so they clear at the edge after
  // the sampled reset rather than asynchronously.
  always_ff @(posedge clk) begin
    if (!reset_seen_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      read_issued <= 1'b0;
      read_landing <= 1'b0;
      prefetch_count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 9'(store);
      read_pointer <= read_pointer + 9'(issue);
      read_issued <= issue;
      read_landing <= read_issued;
      prefetch_count <= prefetch_count + 3'(read_landing) + 3'(bypass) - 3'(take);
    end
  end

  // Prefetch slots and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write <= 2'd0;
      prefetch_read <= 2'd0;
      counted <= 9'd0;
    end else begin
      prefetch_write <= bypass_slot + 2'(bypass);
      prefetch_read <= prefetch_read + 2'(take);
      counted <= counted + 9'(arrival) - 9'(take);
    end
  end

endmodule
