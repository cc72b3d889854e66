// APB access cut by a word reset that reaches each register at its own time
// The bench plays the APB master and the word side of the handshake. Each pattern makes one access and asserts
// rst_n near the pclk edge that raises its request, one that waits, or the one that registers its response. That
// access must end refused (PSLVERR, read 0) or with the response the word side registered for it, and the next
// access, without reset, must end with its own response.
`timescale 1ps/1ps

module reset_skew_apb_tb;

  localparam integer PCLK_PERIOD = 20000;
  localparam integer CLK_PERIOD = 7500;
  localparam integer HALF_WINDOW = 500;
  localparam integer TIMEOUT = 64;
  localparam integer TAPS = `RESET_SKEW_TAPS;

  // Tap classes and groups, as the netlist writer numbers them
  localparam integer PORT = 1;
  localparam integer SYNCHRONIZER_CLEAR = 2;
  localparam integer RETIMED = 3;
  localparam integer CLEARED = 4;
  localparam integer READY_GROUP = 1;
  localparam integer DATA_GROUP = 2;

  // Pattern kinds
  localparam integer NAMED_WAITING = 0;
  localparam integer NAMED_RESPONSE = 1;
  localparam integer RAISE_EDGE = 2;
  localparam integer WAITING_EDGE = 3;
  localparam integer RESPONSE_EDGE = 4;
  localparam integer LATER_EDGE = 5;

  logic        pclk = 1'b0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [9:0]  apb_paddr = 10'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic        irq_flag = 1'b0;

  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire         request;
  wire  [9:0]  request_address;
  wire  [31:0] request_data;
  wire         request_write;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  reset_skew_apb dut (
    .pclk(pclk),
    .rst_n(rst_n),
    .apb_rst_n(apb_rst_n),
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

  // Clocks. clk edges stay more than 1 ns away from pclk edges.
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  initial begin
    #1300;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // Word side of the handshake
  // Its request synchronizer resets to 1, so a request still up after a word
  // reset is ignored until it has been seen low.
  logic        request_stage;
  logic        request_seen;
  integer      serial = 0;
  logic        served = 1'b0;
  logic        served_error;
  logic [31:0] served_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_stage <= #100 1'b1;
      request_seen <= #100 1'b1;
      acknowledge <= #100 1'b1;
    end else begin
      request_stage <= #100 request;
      request_seen <= #100 request_stage;
      acknowledge <= #100 request_seen;
    end
  end

  always @(posedge clk) begin
    if (rst_n && request_seen && !acknowledge) begin
      serial++;
      served = 1'b1;
      served_error = request_address[1:0] == 2'b11;
      served_data = served_error ? 32'd0 : {1'b1, request_address, 5'd0, serial[15:0]};
      response_data <= #100 served_data;
      response_error <= #100 served_error;
    end
  end

  // Master
  logic        own_write;
  logic [9:0]  own_address;
  logic [31:0] own_data;
  logic        in_access = 1'b0;
  time         setup_time;
  logic        ended;
  logic        end_error;
  logic [31:0] end_data;

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data);
    integer waits = 0;

    @(posedge pclk);
    #100;
    setup_time = $time - 100;
    served = 1'b0;
    own_write = write;
    own_address = address;
    own_data = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    in_access = 1'b1;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    ended = 1'b0;
    while (!ended && waits < TIMEOUT) begin
      @(posedge pclk);
      waits++;
      if (apb_pready === 1'b1) begin
        ended = 1'b1;
        end_error = apb_pslverr;
        end_data = apb_prdata;
      end else if (apb_pready !== 1'b0) begin
        waits = TIMEOUT;
      end
    end
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    in_access = 1'b0;
  endtask

  // Request contents must be the access's own whenever the request is up
  integer request_faults = 0;

  always @(negedge pclk or posedge clk) begin
    if (in_access && (request !== 1'b0)
        && (request !== 1'b1 || request_address !== own_address || request_data !== own_data
            || request_write !== own_write)) begin
      request_faults++;
    end
  end

  // Patterns
  logic [7:0] tap_code [0:TAPS-1];
  integer     start_seed = 1;
  integer     seed;
  integer     pattern_count = 300;
  integer     patterns = 0;
  integer     failures = 0;
  integer     failing_patterns = 0;
  integer     failing_kinds [0:5] = '{0, 0, 0, 0, 0, 0};
  integer     refused = 0;
  integer     answered = 0;

  function automatic integer draw(input integer range);
    draw = $unsigned($random(seed)) % (range + 1);
  endfunction

  function automatic string kind_name(input integer kind);
    case (kind)
      NAMED_WAITING: kind_name = "named, first access edge";
      NAMED_RESPONSE: kind_name = "named, response edge";
      RAISE_EDGE: kind_name = "random, request edge";
      WAITING_EDGE: kind_name = "random, first access edge";
      RESPONSE_EDGE: kind_name = "random, response edge";
      default: kind_name = "random, later edge";
    endcase
  endfunction

  task automatic report(input integer pattern, input integer kind, input string what);
    failures++;
    if (failures <= 12) begin
      $display("reset_skew apb: pattern %0d (%s): %s", pattern, kind_name(kind), what);
    end
  endtask

  // Tap delays of one pattern, counted from the fall of rst_n at HALF_WINDOW before the chosen edge
  task automatic set_delays(input integer kind);
    integer code;
    integer early_group;
    early_group = kind == NAMED_WAITING ? READY_GROUP : DATA_GROUP;
    for (integer i = 0; i < TAPS; i++) begin
      code = tap_code[i];
      if (kind == NAMED_WAITING || kind == NAMED_RESPONSE) begin
        case (code >> 4)
          PORT: reset_skew_delays.delay[i] = HALF_WINDOW;
          SYNCHRONIZER_CLEAR: reset_skew_delays.delay[i] = 0;
          RETIMED: reset_skew_delays.delay[i] = (code % 16) == early_group ? 100 : 800;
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

  // The end of an access against what the word side served for it
  task automatic judge(input integer pattern, input integer kind, input string which, input logic may_refuse,
                       output logic bad);
    string word_side;
    bad = 1'b0;
    if (!ended) begin
      report(pattern, kind, $sformatf("%s access did not end (apb_pready %b)", which, apb_pready));
      bad = 1'b1;
    end else if ($isunknown(end_error) || $isunknown(end_data)) begin
      report(pattern, kind, $sformatf("%s access ended with apb_pslverr %b, apb_prdata %h", which, end_error,
                                      end_data));
      bad = 1'b1;
    end else if (served && end_error === served_error && end_data === served_data) begin
      if (may_refuse) answered++;
    end else if (may_refuse && end_error === 1'b1 && end_data === 32'd0) begin
      refused++;
    end else begin
      word_side = "served nothing";
      if (served) begin
        word_side = $sformatf("served apb_pslverr %b, apb_prdata %h", served_error, served_data);
      end
      report(pattern, kind, $sformatf("%s access ended with apb_pslverr %b, apb_prdata %h; the word side %s", which,
                                      end_error, end_data, word_side));
      bad = 1'b1;
    end
  endtask

  task automatic run_pattern(input integer pattern, input integer kind);
    time         reset_time;
    logic        bad_cut;
    logic        bad_next;
    integer      faults_before;
    logic [9:0]  address;

    // The named patterns need a response that is not an error.
    address = $random(seed);
    if (kind == NAMED_WAITING || kind == NAMED_RESPONSE) begin
      address[1:0] = 2'b00;
    end

    repeat (6) @(posedge pclk);
    set_delays(kind);
    faults_before = request_faults;
    fork
      access($unsigned($random(seed)) % 2, address, $random(seed));
      begin
        @(posedge apb_psel);
        case (kind)
          RAISE_EDGE: reset_time = setup_time + PCLK_PERIOD - HALF_WINDOW;
          NAMED_WAITING, WAITING_EDGE: reset_time = setup_time + 2 * PCLK_PERIOD - HALF_WINDOW;
          LATER_EDGE: reset_time = setup_time + (3 + draw(3)) * PCLK_PERIOD - HALF_WINDOW;
          default: begin
            // The acknowledge reaches the APB side in two pclk edges, and the
            // response is registered at the third.
            @(posedge acknowledge);
            @(posedge pclk);
            @(posedge pclk);
            reset_time = $time + PCLK_PERIOD - HALF_WINDOW;
          end
        endcase
        #(reset_time - $time);
        rst_n = 1'b0;
        #(3 * PCLK_PERIOD);
        @(posedge pclk);
        #(PCLK_PERIOD / 2);
        rst_n = 1'b1;
      end
    join
    judge(pattern, kind, "cut", 1'b1, bad_cut);

    // The next access, well after the reset, ends with its own response
    repeat (6) @(posedge pclk);
    access($unsigned($random(seed)) % 2, $random(seed), $random(seed));
    judge(pattern, kind, "next", 1'b0, bad_next);
    if (request_faults != faults_before) begin
      report(pattern, kind, $sformatf("request up with contents other than its access's own at %0d samples",
                                      request_faults - faults_before));
    end
    patterns++;
    if (bad_cut || bad_next || request_faults != faults_before) begin
      failing_patterns++;
      failing_kinds[kind]++;
    end
  endtask

  initial begin
    $readmemh(`RESET_SKEW_CODES, tap_code);
    void'($value$plusargs("seed=%d", start_seed));
    void'($value$plusargs("patterns=%d", pattern_count));
    seed = start_seed;
    #1;
    rst_n = 1'b0;

    // Both resets, then one access that must succeed
    repeat (4) @(posedge pclk);
    #(PCLK_PERIOD / 2);
    apb_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    access(1'b0, 10'h001, 32'd0);
    if (!ended || !served || end_error !== served_error || end_data !== served_data) begin
      $display("reset_skew apb: FAIL (the first access without reset ended %b, %b, %h)", ended, end_error, end_data);
      $finish;
    end

    for (integer pattern = 0; pattern < pattern_count; pattern++) begin
      run_pattern(pattern, pattern < 2 ? pattern : RAISE_EDGE + pattern % 4);
    end

    if (failures > 12) begin
      $display("reset_skew apb: %0d more failure lines not shown", failures - 12);
    end
    if (patterns == 0 || patterns != pattern_count) begin
      $display("reset_skew apb: FAIL (%0d of %0d patterns ran)", patterns, pattern_count);
    end else if (failing_patterns != 0) begin
      for (integer kind = NAMED_WAITING; kind <= LATER_EDGE; kind++) begin
        $display("reset_skew apb: %0d failed of the patterns %s", failing_kinds[kind], kind_name(kind));
      end
      $display("reset_skew apb: FAIL (%0d patterns, %0d failed, %0d refused, %0d answered, %0d taps, seed %0d)",
               patterns, failing_patterns, refused, answered, TAPS, start_seed);
    end else begin
      $display("reset_skew apb: PASS (%0d patterns, 0 failed, %0d refused, %0d answered, %0d taps, seed %0d)",
               patterns, refused, answered, TAPS, start_seed);
    end
    $finish;
  end

endmodule
