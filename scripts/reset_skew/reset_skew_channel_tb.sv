// Table write cut by a word reset that reaches each register at its own time
// The bench stands in for the APB side of the handshake and for the expander of channel 0. Each pattern writes entry
// 5 of one table through the register block, loads TABLE_DATA_LO and TABLE_DATA_HI with a second value and then
// either starts a TABLE_WRITE to entry 5 and asserts rst_n near one clk edge of it (cut write), or starts channel 0,
// has the same write refused and asserts rst_n while the handshake is idle (refused write), or starts channel 0 and
// cuts the write to it. rst_n reaches every tap of the netlist at its own time. After the reset the cut entry must
// hold its old value or the value that the cut write carried (a refused write must leave it old), every other entry
// of both tables must be as before, no bit may be unknown,
// neither macro may be enabled from the fourth clk edge of the reset on, and TABLE_DATA_LO and TABLE_DATA_HI must
// read 0.
`timescale 1ps/1ps

module reset_skew_channel_tb;

  localparam integer PERIOD = 7500;
  localparam integer HALF_WINDOW = 500;
  localparam integer TIMEOUT = 32;
  localparam integer TAPS = `RESET_SKEW_TAPS;

  // Tap classes and groups, as the netlist writer numbers them
  localparam integer PORT = 1;
  localparam integer SYNCHRONIZER_CLEAR = 2;
  localparam integer RETIMED = 3;
  localparam integer CLEARED = 4;
  localparam integer EARLY_GROUP = 1;
  localparam integer IDLE_GROUP = 2;

  // Pattern kinds
  localparam integer NO_RESET = 0;
  localparam integer NAMED_CUT = 1;
  localparam integer NAMED_IDLE = 2;
  localparam integer CUT_BEFORE = 3;
  localparam integer CUT_AT = 4;
  localparam integer CUT_AFTER = 5;
  localparam integer CUT_LATER = 6;
  localparam integer IDLE = 7;
  localparam integer CUT_RUNNING = 8;
  localparam integer KINDS = 9;

  // Word addresses
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_TABLE_LOW = 10'h008;
  localparam logic [9:0] ADDRESS_TABLE_HIGH = 10'h009;
  localparam logic [9:0] ADDRESS_TABLE_WRITE = 10'h00A;

  localparam logic [63:0] OLD_ENTRY = 64'h00000000_000000AA;
  localparam logic [63:0] CUT_DATA = 64'h11111111_000000CC;
  localparam logic [63:0] REFUSED_DATA = 64'h33333333_000000DD;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         request = 1'b0;
  logic [9:0]   request_address = 10'd0;
  logic [31:0]  request_data = 32'd0;
  logic         request_write = 1'b0;
  logic         sent = 1'b0;
  logic [39:0]  field = 40'd0;
  logic [15:0]  offset = 16'd0;

  wire          acknowledge;
  wire  [31:0]  response_data;
  wire          response_error;
  wire          busy;
  wire  [15:0]  edge_transition;
  wire  [15:0]  edge_level;
  wire  [15:0]  edge_drive;
  wire  [111:0] edge_fine_delay;

  reset_skew_channel dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_data(request_data),
    .request_write(request_write),
    .sent(sent),
    .field(field),
    .offset(offset),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .busy(busy),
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
  integer      pattern_count = 200;
  integer      patterns = 0;
  integer      failures = 0;
  integer      failing_patterns = 0;
  integer      failing_kinds [0:KINDS-1];
  integer      ran_kinds [0:KINDS-1];
  integer      early_taps = 0;
  integer      idle_taps = 0;
  integer      written = 0;
  integer      kept = 0;
  integer      running_written = 0;
  integer      running_kept = 0;
  integer      late_access;
  logic        pattern_bad;
  logic        busy_seen = 1'b0;

  // Inputs move 100 ps after an edge, as if launched by a flop
  task automatic next_edge(input integer count);
    repeat (count) @(posedge clk);
    #100;
  endtask

  function automatic integer draw(input integer range);
    draw = $unsigned($random(seed)) % (range + 1);
  endfunction

  function automatic string table_name(input logic select);
    table_name = select ? "edge-offset" : "pre-compensation";
  endfunction

  function automatic string kind_name(input integer kind);
    case (kind)
      NO_RESET: kind_name = "cut write without reset";
      NAMED_CUT: kind_name = "named, cut write at W";
      NAMED_IDLE: kind_name = "named, idle after a refused write";
      CUT_BEFORE: kind_name = "random, cut write at W - 1";
      CUT_AT: kind_name = "random, cut write at W";
      CUT_AFTER: kind_name = "random, cut write at W + 1";
      CUT_LATER: kind_name = "random, cut write at W + 2";
      IDLE: kind_name = "random, idle after a refused write";
      default: kind_name = "random, write to the running channel cut at W - 1 to W + 1";
    endcase
  endfunction

  task automatic report(input integer pattern, input integer kind, input string what);
    failures++;
    pattern_bad = 1'b1;
    if (failures <= 12) begin
      $display("reset_skew channel: pattern %0d (%s): %s", pattern, kind_name(kind), what);
    end
  endtask

  // One access as the APB side makes it: the request rises 100 ps after an
  // edge, and falls once the acknowledge is seen, which the bench samples at
  // falling edges.
  task automatic access(input integer pattern, input integer kind, input logic [9:0] address,
                        input logic [31:0] data, input logic write, output logic error,
                        output logic [31:0] read_data);
    integer waited;

    request_address = address;
    request_data = data;
    request_write = write;
    request = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (acknowledge !== 1'b1 && waited < TIMEOUT);
    error = response_error;
    read_data = response_data;
    if (acknowledge !== 1'b1) begin
      report(pattern, kind, $sformatf("access to %h not acknowledged", address));
    end
    next_edge(1);
    request = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (acknowledge !== 1'b0 && waited < TIMEOUT);
    if (acknowledge !== 1'b0) begin
      report(pattern, kind, $sformatf("acknowledge of the access to %h stays up", address));
    end
    next_edge(1);
  endtask

  task automatic write_register(input integer pattern, input integer kind, input logic [9:0] address,
                                input logic [31:0] data, input logic expect_error);
    logic        error;
    logic [31:0] read_data;

    access(pattern, kind, address, data, 1'b1, error, read_data);
    if (error !== expect_error) begin
      report(pattern, kind, $sformatf("write of %h to %h ended with error %b", data, address, error));
    end
  endtask

  task automatic expect_register(input integer pattern, input integer kind, input logic [9:0] address,
                                 input logic [31:0] value);
    logic        error;
    logic [31:0] read_data;

    access(pattern, kind, address, 32'd0, 1'b0, error, read_data);
    if (error !== 1'b0 || read_data !== value) begin
      report(pattern, kind, $sformatf("read of %h gave %h with error %b, expected %h", address, read_data, error,
                                      value));
    end
  endtask

  function automatic logic [31:0] table_command(input logic select);
    table_command = {18'd0, 2'd0, 3'd0, select, 8'd5};
  endfunction

  // Tap delays of one pattern, counted from the fall of rst_n at HALF_WINDOW
  // before the chosen edge E. A named pattern lets its group see the reset
  // 0.3 ns before E and every other register 0.3 ns after it.
  task automatic set_delays(input integer kind);
    integer code;
    integer group;
    for (integer i = 0; i < TAPS; i++) begin
      code = tap_code[i];
      group = kind == NAMED_CUT ? EARLY_GROUP : IDLE_GROUP;
      if (kind == NAMED_CUT || kind == NAMED_IDLE) begin
        case (code >> 4)
          PORT: reset_skew_delays.delay[i] = (code % 16) == group ? HALF_WINDOW - 300 : HALF_WINDOW + 300;
          SYNCHRONIZER_CLEAR: reset_skew_delays.delay[i] = HALF_WINDOW - 300;
          RETIMED: reset_skew_delays.delay[i] = (code % 16) == group ? 0 : HALF_WINDOW;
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

  // rst_n falls at the given time and is held for six clk edges. No macro may
  // be enabled at edges 4 to 6 of the reset.
  task automatic word_reset(input time reset_time);
    #(reset_time - $time);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    for (integer edge_number = 4; edge_number <= 6; edge_number++) begin
      @(posedge clk);
      if (late_access == 0 && (`PRECOMP_ENABLE !== 1'b0 || `DESKEW_ENABLE !== 1'b0)) begin
        late_access = edge_number;
      end
    end
    #(PERIOD / 2);
    rst_n = 1'b1;
  endtask

  // After the reset the entry may hold its old value or, for a cut write, the
  // cut write's. Every other entry of both tables must be as before.
  task automatic check_tables(input integer pattern, input integer kind, input logic select);
    logic        unknown = 1'b0;
    logic [63:0] cut_entry;
    logic [63:0] cut_before;
    logic [63:0] cut_value;

    for (integer i = 0; i < 256; i++) begin
      if (!unknown && ($isunknown(`PRECOMP[i]) || $isunknown(`DESKEW[i]))) begin
        report(pattern, kind, $sformatf("unknown bits in entry %0d (%h, %h)", i, `PRECOMP[i], `DESKEW[i]));
        unknown = 1'b1;
      end
    end
    if (late_access != 0) begin
      report(pattern, kind, $sformatf("a table macro was enabled at clk edge %0d of the reset", late_access));
    end

    cut_entry = select ? {32'd0, `DESKEW[5]} : `PRECOMP[5];
    cut_before = select ? {32'd0, deskew_before[5]} : precomp_before[5];
    cut_value = kind == CUT_RUNNING ? REFUSED_DATA : CUT_DATA;
    cut_value = select ? {32'd0, cut_value[31:0]} : cut_value;
    if (kind == NO_RESET) begin
      if (cut_entry !== cut_value) begin
        report(pattern, kind, $sformatf("%s entry 5 = %h after a write of %h without reset", table_name(select),
                                        cut_entry, cut_value));
      end
    end else if (kind == NAMED_IDLE || kind == IDLE) begin
      if (cut_entry !== cut_before) begin
        report(pattern, kind, $sformatf("%s entry 5 = %h after a refused write, was %h", table_name(select),
                                        cut_entry, cut_before));
      end
    end else if (cut_entry !== cut_before && cut_entry !== cut_value) begin
      report(pattern, kind, $sformatf("%s entry 5 = %h, expected %h or %h", table_name(select), cut_entry,
                                      cut_before, cut_value));
    end else if (kind == CUT_RUNNING) begin
      if (cut_entry === cut_value) running_written++;
      else running_kept++;
    end else if (cut_entry === cut_value) begin
      written++;
    end else begin
      kept++;
    end
    for (integer i = 0; i < 256; i++) begin
      if ((select || i != 5) && `PRECOMP[i] !== precomp_before[i]) begin
        report(pattern, kind, $sformatf("%s entry %0d = %h, was %h", table_name(0), i, `PRECOMP[i],
                                        precomp_before[i]));
      end
      if ((!select || i != 5) && `DESKEW[i] !== deskew_before[i]) begin
        report(pattern, kind, $sformatf("%s entry %0d = %h, was %h", table_name(1), i, `DESKEW[i],
                                        deskew_before[i]));
      end
    end
  endtask

  // One pattern. select 1 writes the edge-offset table instead.
  task automatic run_pattern(input integer pattern, input integer kind, input logic select);
    time reset_time;
    logic idle_kind;

    late_access = 0;
    pattern_bad = 1'b0;
    idle_kind = kind == NAMED_IDLE || kind == IDLE;
    ran_kinds[kind]++;

    // Known contents, then entry 5 through the register block
    for (integer i = 0; i < 256; i++) begin
      `PRECOMP[i] = {8{i[7:0] ^ 8'h5A}};
      `DESKEW[i] = {4{i[7:0] ^ 8'hA5}};
    end
    write_register(pattern, kind, ADDRESS_TABLE_LOW, OLD_ENTRY[31:0], 1'b0);
    write_register(pattern, kind, ADDRESS_TABLE_HIGH, OLD_ENTRY[63:32], 1'b0);
    write_register(pattern, kind, ADDRESS_TABLE_WRITE, table_command(select), 1'b0);
    next_edge(2);
    for (integer i = 0; i < 256; i++) begin
      precomp_before[i] = `PRECOMP[i];
      deskew_before[i] = `DESKEW[i];
    end
    patterns++;
    if ((select ? {32'd0, deskew_before[5]} : precomp_before[5]) !== (select ? {32'd0, OLD_ENTRY[31:0]} : OLD_ENTRY))
    begin
      report(pattern, kind, $sformatf("set-up write did not land (%s entry 5 = %h)", table_name(select),
                                      select ? {32'd0, deskew_before[5]} : precomp_before[5]));
    end

    if (!pattern_bad && idle_kind) begin
      // Channel 0 runs, so the write is refused. The reset then comes while
      // the handshake is idle, one to three edges after the acknowledge fell.
      write_register(pattern, kind, ADDRESS_CTRL, 32'h1, 1'b0);
      write_register(pattern, kind, ADDRESS_TABLE_LOW, REFUSED_DATA[31:0], 1'b0);
      write_register(pattern, kind, ADDRESS_TABLE_HIGH, REFUSED_DATA[63:32], 1'b0);
      write_register(pattern, kind, ADDRESS_TABLE_WRITE, table_command(select), 1'b1);
      set_delays(kind);
      reset_time = $time - 100 + PERIOD * (kind == NAMED_IDLE ? 1 : 1 + draw(2)) - HALF_WINDOW;
      word_reset(reset_time);
      next_edge(4);
    end else if (!pattern_bad) begin
      // A write to the running channel would be refused, but the reset can
      // stop the channel before the register block decides, and the write may
      // then land.
      if (kind == CUT_RUNNING) begin
        write_register(pattern, kind, ADDRESS_CTRL, 32'h1, 1'b0);
        write_register(pattern, kind, ADDRESS_TABLE_LOW, REFUSED_DATA[31:0], 1'b0);
        write_register(pattern, kind, ADDRESS_TABLE_HIGH, REFUSED_DATA[63:32], 1'b0);
      end else begin
        write_register(pattern, kind, ADDRESS_TABLE_LOW, CUT_DATA[31:0], 1'b0);
        write_register(pattern, kind, ADDRESS_TABLE_HIGH, CUT_DATA[63:32], 1'b0);
      end
      if (kind != NO_RESET) begin
        set_delays(kind);
      end

      // The request rises 100 ps after edge W - 3. The register block serves
      // the access in the cycle before W, the broadcast registers take the
      // write at W and the partition's SRAM pin registers at W + 1. rst_n
      // falls HALF_WINDOW before the chosen edge.
      reset_time = $time - 100 + PERIOD * (kind == NAMED_CUT ? 3 : kind == CUT_BEFORE ? 2 : kind == CUT_AT ? 3 :
                                             kind == CUT_AFTER ? 4 : kind == CUT_LATER ? 5 : 2 + draw(2))
                   - HALF_WINDOW;
      request_address = ADDRESS_TABLE_WRITE;
      request_data = table_command(select);
      request_write = 1'b1;
      request = 1'b1;
      fork
        begin
          // The APB side drops the request one cycle after the acknowledge
          // would rise, or after its copy of the word reset asserts.
          next_edge(4);
          request = 1'b0;
        end
        if (kind != NO_RESET) begin
          word_reset(reset_time);
        end
      join
      next_edge(8);
      if (kind == NO_RESET && acknowledge !== 1'b0) begin
        report(pattern, kind, "the write without reset was not acknowledged and ended");
      end
    end

    if (!pattern_bad) begin
      check_tables(pattern, kind, select);
      if (kind != NO_RESET) begin
        expect_register(pattern, kind, ADDRESS_TABLE_LOW, 32'd0);
        expect_register(pattern, kind, ADDRESS_TABLE_HIGH, 32'd0);
      end
    end
    if (pattern_bad) begin
      failing_patterns++;
      failing_kinds[kind]++;
    end
  endtask

  initial begin
    $readmemh(`RESET_SKEW_CODES, tap_code);
    void'($value$plusargs("seed=%d", start_seed));
    seed = start_seed;
    void'($value$plusargs("patterns=%d", pattern_count));
    for (integer i = 0; i < TAPS; i++) begin
      if (tap_code[i] % 16 == EARLY_GROUP) early_taps++;
      if (tap_code[i] % 16 == IDLE_GROUP) idle_taps++;
    end
    for (integer kind = 0; kind < KINDS; kind++) begin
      failing_kinds[kind] = 0;
      ran_kinds[kind] = 0;
    end

    // Reset, then a short run of channel 0 that stops and drains. rst_n
    // starts at 1 so that the taps see it fall.
    #1;
    rst_n = 1'b0;
    next_edge(4);
    rst_n = 1'b1;
    next_edge(4);
    write_register(-1, NO_RESET, ADDRESS_CTRL, 32'h1, 1'b0);
    sent = 1'b1;
    field = 40'h03_5555_5555;
    next_edge(10);
    sent = 1'b0;
    busy_seen = busy;
    write_register(-1, NO_RESET, ADDRESS_CTRL, 32'h0, 1'b0);
    next_edge(20);
    if (failures != 0 || !busy_seen || busy !== 1'b0) begin
      $display("reset_skew channel: FAIL (the channel did not run and drain, busy %b then %b)", busy_seen, busy);
      $finish;
    end

    run_pattern(0, NO_RESET, 1'b0);
    run_pattern(1, NAMED_CUT, 1'b0);
    run_pattern(2, NAMED_IDLE, 1'b0);
    for (integer pattern = 3; pattern < pattern_count; pattern++) begin
      run_pattern(pattern, CUT_BEFORE + pattern % 6, (pattern / 6) % 2 == 1);
    end

    if (failures > 12) begin
      $display("reset_skew channel: %0d more failure lines not shown", failures - 12);
    end
    for (integer kind = 0; kind < KINDS; kind++) begin
      $display("reset_skew channel: %0d failed of %0d patterns %s", failing_kinds[kind], ran_kinds[kind],
               kind_name(kind));
    end
    if (patterns == 0 || patterns != pattern_count) begin
      $display("reset_skew channel: FAIL (%0d of %0d patterns ran)", patterns, pattern_count);
    end else if (early_taps == 0 && idle_taps == 0) begin
      $display("reset_skew channel: FAIL (no tap in either named group)");
    end else if (failing_patterns != 0) begin
      $display({"reset_skew channel: FAIL (%0d patterns, %0d failed, %0d taps, %0d in the early group, ",
                "%0d in the idle group, seed %0d)"}, patterns, failing_patterns, TAPS, early_taps, idle_taps,
               start_seed);
    end else begin
      $display({"reset_skew channel: PASS (%0d patterns, 0 failed, cut write landed in %0d and not in %0d, ",
                "to the running channel in %0d and not in %0d, %0d taps, %0d in the early group, ",
                "%0d in the idle group, seed %0d)"}, patterns, written, kept, running_written, running_kept, TAPS,
               early_taps, idle_taps, start_seed);
    end
    $finish;
  end

endmodule
