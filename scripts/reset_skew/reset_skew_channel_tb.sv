// Table write cut by a word reset that reaches each register at its own time
// Each pattern writes pre-compensation entries 0 and 5, then starts a write of 0xCC to entry 5 of one table and
// asserts rst_n so that every tap of the netlist sees it at its own time near one clock edge of that write. After
// the reset pre-compensation entry 0 must be 0xBB, the cut entry its old value or 0xCC and every other entry as
// before, with no unknown bit, and neither macro may be enabled from the fourth clk edge of the reset on.
`timescale 1ps/1ps

module reset_skew_channel_tb;

  localparam integer PERIOD = 7500;
  localparam integer HALF_WINDOW = 500;
  localparam integer TAPS = `RESET_SKEW_TAPS;

  // Tap classes and groups, as the netlist writer numbers them
  localparam integer PORT = 1;
  localparam integer SYNCHRONIZER_CLEAR = 2;
  localparam integer RETIMED = 3;
  localparam integer CLEARED = 4;
  localparam integer EARLY = 1;

  localparam logic [63:0] ENTRY_0 = 64'hBB;
  localparam logic [63:0] ENTRY_5 = 64'hAA;
  localparam logic [63:0] CUT_DATA = 64'hCC;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         sent = 1'b0;
  logic [39:0]  field = 40'd0;
  logic [15:0]  offset = 16'd0;
  logic         run = 1'b0;
  logic [4:0]   start_offset = 5'd0;
  logic         table_load = 1'b0;
  logic         entry_select = 1'b0;
  logic [7:0]   entry_index = 8'd0;
  logic [63:0]  entry_data = 64'd0;

  wire          busy;
  wire          collision;
  wire [15:0]   edge_transition;
  wire [15:0]   edge_level;
  wire [15:0]   edge_drive;
  wire [111:0]  edge_fine_delay;

  reset_skew_channel dut (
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
    .busy(busy),
    .collision(collision),
    .edge_transition(edge_transition),
    .edge_level(edge_level),
    .edge_drive(edge_drive),
    .edge_fine_delay(edge_fine_delay)
  );

  always #(PERIOD / 2) clk = ~clk;

  `define PRECOMP dut.u_channel_u_tables_u_precomp_u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define DESKEW dut.u_channel_u_tables_u_deskew_u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define PRECOMP_ENABLE dut.u_channel_u_tables_u_precomp_u_macro.A_MEN
  `define DESKEW_ENABLE dut.u_channel_u_tables_u_deskew_u_macro.A_MEN

  logic [7:0]  tap_code [0:TAPS-1];
  logic [63:0] precomp_before [0:255];
  logic [31:0] deskew_before [0:255];
  integer      start_seed = 1;
  integer      seed;
  integer      patterns = 0;
  integer      failures = 0;
  integer      early_taps = 0;
  integer      late_access;

  // Inputs move 100 ps after an edge, as if launched by the register block
  task automatic next_edge(input integer count);
    repeat (count) @(posedge clk);
    #100;
  endtask

  task automatic load_entry(input logic [7:0] index, input logic [63:0] data);
    entry_select = 1'b0;
    entry_index = index;
    entry_data = data;
    table_load = 1'b1;
    next_edge(1);
    table_load = 1'b0;
  endtask

  function automatic integer draw(input integer range);
    draw = $unsigned($random(seed)) % (range + 1);
  endfunction

  // Tap delays of one pattern, counted from the fall of rst_n at HALF_WINDOW before the chosen edge
  task automatic set_delays(input integer kind);
    integer code;
    for (integer i = 0; i < TAPS; i++) begin
      code = tap_code[i];
      if (kind == 0) begin
        case (code >> 4)
          PORT: reset_skew_delays.delay[i] = (code % 16) == EARLY ? HALF_WINDOW - 300 : HALF_WINDOW + 300;
          SYNCHRONIZER_CLEAR: reset_skew_delays.delay[i] = HALF_WINDOW - 300;
          RETIMED: reset_skew_delays.delay[i] = HALF_WINDOW;
          default: reset_skew_delays.delay[i] = 0;
        endcase
      end else begin
        case (code >> 4)
          PORT: reset_skew_delays.delay[i] = draw(2 * HALF_WINDOW);
          SYNCHRONIZER_CLEAR: reset_skew_delays.delay[i] = draw(HALF_WINDOW);
          RETIMED: reset_skew_delays.delay[i] = draw(HALF_WINDOW);
          default: reset_skew_delays.delay[i] = draw(HALF_WINDOW / 2);
        endcase
      end
    end
  endtask

  function automatic string table_name(input logic select);
    table_name = select ? "edge-offset" : "pre-compensation";
  endfunction

  function automatic string kind_name(input integer kind);
    case (kind)
      -1: kind_name = "no reset";
      0: kind_name = "named, at W";
      1: kind_name = "random, at W - 1";
      2: kind_name = "random, at W";
      default: kind_name = "random, at W + 1";
    endcase
  endfunction

  task automatic report(input integer pattern, input integer kind, input string what);
    failures++;
    if (failures <= 12) begin
      $display("reset_skew channel: pattern %0d (%s): %s", pattern, kind_name(kind), what);
    end
  endtask

  integer pattern_count = 200;
  integer failing_patterns = 0;
  integer written = 0;
  integer failing_kinds [0:4] = '{0, 0, 0, 0, 0};
  integer kept = 0;
  logic   busy_seen = 1'b0;

  // The cut entry may hold its old value or the cut write's, and every other
  // entry of both tables must be as before.
  task automatic check_tables(input integer pattern, input integer kind, input logic select);
    logic        bad = 1'b0;
    logic [63:0] cut_entry;
    logic [63:0] cut_before;

    for (integer i = 0; i < 256; i++) begin
      if (!bad && ($isunknown(`PRECOMP[i]) || $isunknown(`DESKEW[i]))) begin
        report(pattern, kind, $sformatf("unknown bits in entry %0d (%h, %h)", i, `PRECOMP[i], `DESKEW[i]));
        bad = 1'b1;
      end
    end
    if (late_access != 0) begin
      report(pattern, kind, $sformatf("a table macro was enabled at clk edge %0d of the reset", late_access));
      bad = 1'b1;
    end

    cut_entry = select ? {32'd0, `DESKEW[5]} : `PRECOMP[5];
    cut_before = select ? {32'd0, deskew_before[5]} : precomp_before[5];
    if (kind < 0 && cut_entry !== CUT_DATA) begin
      report(pattern, kind, $sformatf("%s entry 5 = %h after a write of %h without reset", table_name(select),
                                      cut_entry, CUT_DATA));
      bad = 1'b1;
    end else if (cut_entry !== cut_before && cut_entry !== CUT_DATA) begin
      report(pattern, kind, $sformatf("%s entry 5 = %h, expected %h or %h", table_name(select), cut_entry,
                                      cut_before, CUT_DATA));
      bad = 1'b1;
    end
    for (integer i = 0; i < 256; i++) begin
      if ((select || i != 5) && `PRECOMP[i] !== precomp_before[i]) begin
        report(pattern, kind, $sformatf("%s entry %0d = %h, was %h", table_name(0), i, `PRECOMP[i],
                                        precomp_before[i]));
        bad = 1'b1;
      end
      if ((!select || i != 5) && `DESKEW[i] !== deskew_before[i]) begin
        report(pattern, kind, $sformatf("%s entry %0d = %h, was %h", table_name(1), i, `DESKEW[i],
                                        deskew_before[i]));
        bad = 1'b1;
      end
    end

    if (bad) begin
      failing_patterns++;
      failing_kinds[kind + 1]++;
    end else if (kind >= 0 && cut_entry === CUT_DATA) begin
      written++;
    end else if (kind >= 0) begin
      kept++;
    end
  endtask

  // One pattern. Kind -1 is the control write without reset, 0 the named
  // pattern at W, and 1 to 3 random arrivals around W - 1, W or W + 1.
  // select 1 cuts a write to the edge-offset table instead.
  task automatic run_pattern(input integer pattern, input integer kind, input logic select);
    time reset_time;

    late_access = 0;

    // Known contents, then entries 0 and 5 through the write path
    for (integer i = 0; i < 256; i++) begin
      `PRECOMP[i] = {8{i[7:0] ^ 8'h5A}};
      `DESKEW[i] = {4{i[7:0] ^ 8'hA5}};
    end
    load_entry(8'd0, ENTRY_0);
    next_edge(4);
    load_entry(8'd5, ENTRY_5);
    next_edge(4);
    for (integer i = 0; i < 256; i++) begin
      precomp_before[i] = `PRECOMP[i];
      deskew_before[i] = `DESKEW[i];
    end
    patterns++;
    if (precomp_before[0] !== ENTRY_0 || precomp_before[5] !== ENTRY_5) begin
      report(pattern, kind, $sformatf("setup writes did not land (entry 0 = %h, entry 5 = %h)", precomp_before[0],
                                      precomp_before[5]));
      failing_patterns++;
      failing_kinds[kind + 1]++;
    end else begin
      if (kind >= 0) begin
        set_delays(kind);
      end

      // The broadcast registers take the write at W - 1 and the pin registers
      // at W. rst_n falls HALF_WINDOW before the chosen edge.
      reset_time = $time - 100 + PERIOD * (kind <= 0 ? 2 : kind) - HALF_WINDOW;
      entry_select = select;
      entry_index = 8'd5;
      entry_data = CUT_DATA;
      table_load = 1'b1;
      fork
        begin
          @(posedge clk);
          #100;
          table_load = 1'b0;
        end
        if (kind >= 0) begin
          #(reset_time - $time);
          rst_n = 1'b0;

          // No macro access from the fourth edge of the reset on
          repeat (3) @(posedge clk);
          for (integer edge_number = 4; edge_number <= 6; edge_number++) begin
            @(posedge clk);
            if (late_access == 0 && (`PRECOMP_ENABLE !== 1'b0 || `DESKEW_ENABLE !== 1'b0)) begin
              late_access = edge_number;
            end
          end
          #(PERIOD / 2);
          rst_n = 1'b1;
        end
      join
      next_edge(8);
      check_tables(pattern, kind, select);
    end
  endtask

  initial begin
    $readmemh(`RESET_SKEW_CODES, tap_code);
    void'($value$plusargs("seed=%d", start_seed));
    seed = start_seed;
    void'($value$plusargs("patterns=%d", pattern_count));
    for (integer i = 0; i < TAPS; i++) begin
      if (tap_code[i] % 16 == EARLY) early_taps++;
    end

    // Reset, then a short run that stops and drains. rst_n starts at 1 so
    // that the taps see it fall.
    #1;
    rst_n = 1'b0;
    next_edge(4);
    rst_n = 1'b1;
    next_edge(4);
    run = 1'b1;
    next_edge(3);
    sent = 1'b1;
    field = 40'h03_5555_5555;
    next_edge(10);
    sent = 1'b0;
    run = 1'b0;
    next_edge(1);
    busy_seen = busy;
    next_edge(20);
    if (!busy_seen || busy !== 1'b0) begin
      $display("reset_skew channel: FAIL (the channel did not run and drain, busy %b then %b)", busy_seen, busy);
      $finish;
    end

    run_pattern(0, -1, 1'b0);
    run_pattern(1, 0, 1'b0);
    for (integer pattern = 2; pattern < pattern_count; pattern++) begin
      run_pattern(pattern, 1 + pattern % 3, pattern % 6 >= 3);
    end

    if (failures > 12) begin
      $display("reset_skew channel: %0d more failure lines not shown", failures - 12);
    end
    if (patterns == 0 || patterns != pattern_count) begin
      $display("reset_skew channel: FAIL (%0d of %0d patterns ran)", patterns, pattern_count);
    end else if (failing_patterns != 0) begin
      for (integer kind = -1; kind <= 3; kind++) begin
        $display("reset_skew channel: %0d failed of the patterns %s", failing_kinds[kind + 1], kind_name(kind));
      end
      $display("reset_skew channel: FAIL (%0d patterns, %0d failed, %0d taps, %0d in the early group, seed %0d)",
               patterns, failing_patterns, TAPS, early_taps, start_seed);
    end else begin
      $display({"reset_skew channel: PASS (%0d patterns, 0 failed, cut write landed in %0d and not in %0d, ",
                "%0d taps, %0d in the early group, seed %0d)"}, patterns, written, kept, TAPS, early_taps, start_seed);
    end
    $finish;
  end

endmodule
