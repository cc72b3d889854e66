// Self-checking testbench of the channel partition
module edge_channel_tb;

  import baobab_pkg::*;
  import baobab_model::*;

  localparam int LATENCY = 9;

  real period_ns = 7.5;
  string test_name = "workload";
  int unsigned seed = 1;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic word_valid = 1'b0;
  logic [31:0] word_format = '0;
  logic [7:0] word_timing_set = '0;
  logic [15:0] ssc_offset = '0;
  logic table_write = 1'b0;
  logic table_select = 1'b0;
  logic [7:0] table_index = '0;
  logic [63:0] table_data = '0;
  logic ctrl_run = 1'b0;
  logic [4:0] ctrl_start_offset = '0;
  logic status_busy;
  logic status_collision;
  logic [15:0] edge_transition;
  logic [15:0] edge_level;
  logic [15:0] edge_drive;
  logic [111:0] edge_fine_delay;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  edge_channel dut (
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
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock and edge count
  int edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Scoreboard state
  channel_tables tables;
  channel_state_t model;
  edge_word_t expected_word [64];
  logic expected_collision [64];
  logic expected_from_word [64];
  logic registered_valid [64];
  logic registered_run [64];
  logic registered_reset [64];
  int release_edge = -100;
  logic checking = 1'b0;
  int errors = 0;
  int checks = 0;
  int collision_checks = 0;
  int busy_checks = 0;

  // Figures
  int latency_input_edge = -1;
  int latency_cycles = -1;
  int rate_first_edge = -1;
  int rate_last_edge = -1;
  int rate_matched = 0;

  // Fixed-pattern drift check
  int drift_first_edge = -1;
  int drift_last_edge = -1;
  logic drift_reference_set = 1'b0;
  edge_word_t drift_reference;
  int drift_checks = 0;

  // Worked example of the collision rule
  int example_edge = -1;
  logic example_seen = 1'b0;

  edge_word_t zero_word;

  function automatic edge_word_t observed_word();
    edge_word_t word;
    word.transition = edge_transition;
    word.level = edge_level;
    word.drive = edge_drive;
    word.fine_delay = edge_fine_delay;
    return word;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t edge %0d: %s", $time, edge_count, message);
  endtask

  function automatic string word_text(edge_word_t word);
    return $sformatf("t=%04h l=%04h d=%04h f=%028h", word.transition, word.level, word.drive,
                     word.fine_delay);
  endfunction

  // Output check of the word registered at the last edge
  task automatic check_outputs();
    int m;
    edge_word_t seen;
    logic must_busy;
    logic must_idle;
    m = edge_count;
    seen = observed_word();

    if (seen !== expected_word[m % 64]) begin
      fail($sformatf("output word\n  expected %s\n  observed %s", word_text(expected_word[m % 64]),
                     word_text(seen)));
    end else if (expected_from_word[m % 64] && rate_first_edge >= 0 && m >= rate_first_edge
                 && m <= rate_last_edge) begin
      rate_matched++;
    end
    checks++;

    if (status_collision !== expected_collision[m % 64])
      fail($sformatf("status_collision %b, expected %b", status_collision, expected_collision[m % 64]));
    if (expected_collision[m % 64])
      collision_checks++;

    // Busy from run control and words in flight
    must_busy = 1'b1;
    for (int i = m - 2; i <= m; i++)
      must_busy &= registered_run[(i + 64) % 64] && !registered_reset[(i + 64) % 64];
    for (int i = m - 8; i <= m - 2; i++)
      if (registered_valid[(i + 64) % 64])
        must_busy = 1'b1;
    must_idle = 1'b1;
    for (int i = m - 14; i <= m; i++)
      if (registered_valid[(i + 64) % 64] || registered_run[(i + 64) % 64])
        must_idle = 1'b0;
    if (!rst_n)
      must_idle = 1'b1;
    if (must_busy && status_busy !== 1'b1)
      fail("status_busy is 0 while the channel runs or holds a word");
    if (must_idle && status_busy !== 1'b0)
      fail("status_busy is 1 while the channel is stopped and empty");
    if (must_busy || must_idle)
      busy_checks++;

    // First edges of the latency word
    if (latency_input_edge >= 0 && latency_cycles < 0 && seen.transition != 0)
      latency_cycles = m - latency_input_edge;

    // Fixed pattern: every word equals the first one
    if (m >= drift_first_edge && m <= drift_last_edge) begin
      if (!drift_reference_set) begin
        drift_reference = seen;
        drift_reference_set = 1'b1;
      end else begin
        if (seen.transition !== 16'hFFFF || seen.fine_delay !== drift_reference.fine_delay
            || seen.level !== drift_reference.level)
          fail($sformatf("fixed pattern drifted: %s against %s", word_text(seen),
                         word_text(drift_reference)));
        drift_checks++;
      end
    end

    // Worked example: slot 5 wins with fine code 121
    if (m == example_edge) begin
      example_seen = 1'b1;
      if (seen.transition[5] !== 1'b1 || seen.level[5] !== 1'b0 || seen.drive[5] !== 1'b1
          || seen.fine_delay[35 +: 7] !== 7'd121 || seen.transition[4] !== 1'b0
          || status_collision !== 1'b1)
        fail($sformatf("worked collision example: %s collision %b", word_text(seen), status_collision));
    end
  endtask

  // Model of the word registered at the next edge
  task automatic model_inputs();
    int i;
    logic ignored;
    logic collision;
    edge_word_t word;
    logic must_busy;
    logic must_idle;
    i = edge_count + 1;
    ignored = !rst_n || (i < release_edge + 2);
    registered_reset[i % 64] = ignored;
    registered_valid[i % 64] = word_valid && !ignored;
    registered_run[i % 64] = ctrl_run && !ignored;

    if (ignored) begin
      model = channel_reset_state();
      word = zero_word;
      collision = 1'b0;
    end else begin
      // a table write is ignored for one edge longer than a word
      if (table_write && i >= release_edge + 3) begin
        must_busy = 1'b0;
        must_idle = 1'b1;
        for (int j = i - 14; j < i; j++)
          if (registered_valid[(j + 64) % 64] || registered_run[(j + 64) % 64])
            must_idle = 1'b0;
        for (int j = i - 3; j < i; j++)
          if (registered_run[(j + 64) % 64])
            must_busy = 1'b1;
        for (int j = i - 7; j < i; j++)
          if (registered_valid[(j + 64) % 64])
            must_busy = 1'b1;
        if (ctrl_run || word_valid)
          must_busy = 1'b1;
        if (must_idle && !ctrl_run && !word_valid)
          tables.write(table_select, table_index, table_data);
        else if (!must_busy)
          fail("bench fault: table write neither clearly idle nor clearly busy");
      end
      word = channel_step(model, tables, word_valid, word_format, word_timing_set, ssc_offset,
                          ctrl_start_offset, collision);
    end
    expected_word[(i + LATENCY) % 64] = word;
    expected_collision[(i + LATENCY) % 64] = collision;
    expected_from_word[(i + LATENCY) % 64] = word_valid && !ignored;
  endtask

  // The model takes the inputs at the edge that registers them, and the outputs are
  // checked half a cycle after the edge that registered them.
  always @(posedge clk) begin
    model_inputs();
    edge_count = edge_count + 1;
  end

  always @(negedge clk)
    if (checking)
      check_outputs();

  task automatic tick();
    @(negedge clk);
  endtask

  // Asynchronous reset some picoseconds before the coming edge
  task automatic reset_before_edge(real before_ns);
    #(period_ns / 2.0 - before_ns);
    rst_n = 1'b0;
    model = channel_reset_state();
    for (int j = 0; j < 64; j++) begin
      expected_word[j] = zero_word;
      expected_collision[j] = 1'b0;
      expected_from_word[j] = 1'b0;
      registered_valid[j] = 1'b0;
      registered_run[j] = 1'b0;
      registered_reset[j] = 1'b1;
    end
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    release_edge = edge_count + 1;
  endtask

  task automatic idle(int cycles);
    word_valid = 1'b0;
    table_write = 1'b0;
    repeat (cycles) tick();
  endtask

  // Table write through the staging bus, held for two more cycles
  task automatic write_entry(logic select, logic [7:0] index, logic [63:0] data);
    table_select = select;
    table_index = index;
    table_data = data;
    table_write = 1'b1;
    tick();
    table_write = 1'b0;
    repeat (2) tick();
  endtask

  // Random table contents: mostly small offsets, a few large ones
  function automatic logic [63:0] random_precompensation();
    logic [63:0] entry;
    for (int c = 0; c < 8; c++)
      entry[8*c +: 8] = 8'($urandom_range(0, 255));
    return entry;
  endfunction

  function automatic logic [15:0] random_deskew();
    int value;
    case ($urandom_range(0, 9))
      0: value = $urandom_range(0, 65535) - 32768;
      1, 2: value = 0;
      default: value = $urandom_range(0, 4095) - 2048;
    endcase
    return 16'(value);
  endfunction

  task automatic fill_tables();
    for (int t = 0; t < 256; t++) begin
      write_entry(1'b0, 8'(t), (t == 0) ? 64'd0 : random_precompensation());
      write_entry(1'b1, 8'(t), (t == 0) ? 64'd0 : {32'd0, random_deskew(), random_deskew()});
    end
  endtask

  function automatic logic [31:0] random_formats(int style);
    logic [31:0] formats;
    case (style)
      0: formats = $urandom();
      1: begin
        // clock pattern
        for (int k = 0; k < 16; k++)
          formats[2*k +: 2] = k[0] ? FORMAT_LOW : FORMAT_HIGH;
      end
      2: begin
        // mostly hold
        for (int k = 0; k < 16; k++)
          formats[2*k +: 2] = ($urandom_range(0, 5) == 0) ? 2'($urandom_range(0, 2)) : FORMAT_HOLD;
      end
      default: begin
        for (int k = 0; k < 16; k++)
          formats[2*k +: 2] = ($urandom_range(0, 3) == 0) ? FORMAT_OFF : 2'($urandom_range(0, 1));
      end
    endcase
    return formats;
  endfunction

  // Random runs: formats, timing sets, SSC profiles and start offsets
  task automatic random_runs(int total_words);
    int run_start_edge;
    int sent;
    int length;
    int gap;
    int style;
    ssc_state_t profile;
    logic [15:0] step;
    logic [14:0] limit;
    logic enable;
    sent = 0;
    run_start_edge = -100;
    while (sent < total_words) begin
      length = ($urandom_range(0, 7) == 0) ? $urandom_range(100, 300) : $urandom_range(1, 40);
      style = $urandom_range(0, 3);
      enable = $urandom_range(0, 2) != 0;
      step = 16'(ssc_units($urandom_range(1, 600)));
      limit = 15'(ssc_units($urandom_range(0, 4000)));
      profile = '0;
      // the start offset stays put for 13 cycles after a run starts
      if (edge_count - run_start_edge >= 13)
        ctrl_start_offset = ($urandom_range(0, 5) == 0) ? 5'($urandom_range(0, 31))
                                                         : 5'($urandom_range(0, 12));
      ctrl_run = 1'b1;
      if ($urandom_range(0, 1) == 0)
        idle(3);
      run_start_edge = edge_count;
      for (int w = 0; w < length; w++) begin
        word_valid = 1'b1;
        word_format = random_formats(style);
        word_timing_set = 8'($urandom_range(0, 255));
        ssc_offset = ssc_step(profile, enable, 1'b1, step, limit);
        // small raw offsets put positions a few units either side of a fine-code boundary
        if (style == 1 && !enable)
          ssc_offset = 16'($urandom_range(0, 16) - 8);
        // the start offset may change once the run is under way
        if (w == 14 && length > 30)
          ctrl_start_offset = 5'($urandom_range(0, 31));
        tick();
      end
      word_valid = 1'b0;
      word_format = $urandom();
      sent += length;
      gap = $urandom_range(1, 6);
      if ($urandom_range(0, 2) == 0) begin
        ctrl_run = 1'b0;
        gap = $urandom_range(1, 20);
      end
      idle(gap);
    end
    idle(2);
    ctrl_run = 1'b0;
    idle(16);
  endtask

  // Latency: one word from a drained channel, its edge at slot 0
  task automatic measure_latency();
    ctrl_start_offset = '0;
    ctrl_run = 1'b1;
    idle(3);
    word_valid = 1'b1;
    word_format = {16{FORMAT_HIGH}};
    word_timing_set = 8'd0;
    ssc_offset = '0;
    latency_input_edge = edge_count + 1;
    tick();
    idle(20);
    ctrl_run = 1'b0;
    idle(16);
    if (latency_cycles < 0)
      fail("the latency word never came out");
    else
      $display("FIGURE latency_cycles %0d", latency_cycles);
  endtask

  // Sustained words with SSC on, counting the matching outputs
  task automatic measure_word_rate(int words);
    ssc_state_t profile;
    profile = '0;
    ctrl_start_offset = 5'd2;
    ctrl_run = 1'b1;
    idle(2);
    rate_first_edge = edge_count + 1 + LATENCY + 50;
    rate_last_edge = rate_first_edge + words - 101;
    for (int w = 0; w < words; w++) begin
      word_valid = 1'b1;
      word_format = random_formats(w % 4);
      word_timing_set = 8'($urandom_range(0, 255));
      ssc_offset = ssc_step(profile, 1'b1, 1'b1, 16'(ssc_units(37)), 15'(ssc_units(900)));
      tick();
    end
    idle(2);
    ctrl_run = 1'b0;
    idle(16);
    $display("FIGURE word_rate %0.4f", real'(rate_matched) / real'(rate_last_edge - rate_first_edge + 1));
  endtask

  // Constant deskew and a clock pattern over several hundred words
  task automatic fixed_pattern_drift();
    write_entry(1'b0, 8'd7, {8{8'h10}});
    write_entry(1'b1, 8'd7, {32'd0, 16'd87, 16'd87});
    idle(4);
    ctrl_start_offset = 5'd0;
    ctrl_run = 1'b1;
    idle(2);
    drift_reference_set = 1'b0;
    // the first word starts from another pin state, so it is left out
    drift_first_edge = edge_count + 2 + LATENCY;
    drift_last_edge = drift_first_edge + 398;
    for (int w = 0; w < 400; w++) begin
      word_valid = 1'b1;
      word_format = random_formats(1);
      word_timing_set = 8'd7;
      ssc_offset = '0;
      tick();
    end
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    idle(16);
    if (drift_checks < 390)
      fail($sformatf("fixed pattern checked on %0d words only", drift_checks));
  endtask

  // The collision example of the edge arithmetic
  task automatic worked_example();
    longint remaining;
    write_entry(1'b0, 8'd254, 64'd0);
    write_entry(1'b1, 8'd254, {32'd0, 16'd0, 16'd410});
    idle(4);
    ctrl_start_offset = 5'd0;
    ctrl_run = 1'b1;
    idle(2);
    // words without edges bring the phase to 0.95 slot, 16 s at a time
    remaining = (longint'(95) << F) / 1600;
    word_valid = 1'b1;
    word_timing_set = 8'd254;
    word_format = {16{FORMAT_LOW}};
    while (remaining > 0) begin
      ssc_offset = 16'((remaining > 30000) ? 30000 : remaining);
      remaining -= longint'(ssc_offset);
      tick();
      word_format = IDLE_FORMATS;
    end
    word_format = {{10{FORMAT_HOLD}}, FORMAT_LOW, FORMAT_HIGH, {4{FORMAT_LOW}}};
    ssc_offset = 16'd0;
    example_edge = edge_count + 1 + LATENCY;
    tick();
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    idle(16);
    if (!example_seen)
      fail("worked example not checked");
  endtask

  // Offsets of 16 and more, and a stop right after such a word
  task automatic overflow_then_stop();
    write_entry(1'b0, 8'd9, 64'd0);
    write_entry(1'b1, 8'd9, {32'd0, 16'd300, 16'd300});
    idle(4);
    for (int offset = 16; offset <= 18; offset++) begin
      ctrl_start_offset = 5'(offset);
      ctrl_run = 1'b1;
      idle(2);
      for (int w = 0; w <= offset - 16; w++) begin
        word_valid = 1'b1;
        word_format = random_formats(1);
        word_timing_set = 8'd9;
        ssc_offset = 16'(ssc_units(offset * 100));
        tick();
      end
      word_valid = 1'b0;
      ctrl_run = 1'b0;
      idle(30);
    end
  endtask

  // Table writes while the channel runs or drains are ignored
  task automatic table_write_while_busy();
    write_entry(1'b1, 8'd11, {32'd0, 16'd100, 16'd100});
    idle(4);
    ctrl_start_offset = 5'd1;
    ctrl_run = 1'b1;
    idle(4);
    table_select = 1'b1;
    table_index = 8'd11;
    table_data = {32'd0, 16'hF000, 16'h0F00};
    table_write = 1'b1;
    tick();
    table_write = 1'b0;
    idle(4);
    for (int w = 0; w < 6; w++) begin
      word_valid = 1'b1;
      word_format = random_formats(1);
      word_timing_set = 8'd11;
      ssc_offset = '0;
      tick();
    end
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    tick();
    tick();
    // while the last words drain
    table_data = {32'd0, 16'h0C00, 16'hC000};
    table_write = 1'b1;
    tick();
    table_write = 1'b0;
    idle(20);
    ctrl_run = 1'b1;
    idle(2);
    for (int w = 0; w < 6; w++) begin
      word_valid = 1'b1;
      word_format = random_formats(3);
      word_timing_set = 8'd11;
      tick();
    end
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    idle(20);
  endtask

  // A write with a word beside it is ignored; a word at the next edge reads a new entry
  task automatic table_write_beside_word();
    write_entry(1'b1, 8'd12, {32'd0, 16'd700, 16'd700});
    idle(16);
    for (int r = 0; r < 3; r++) begin
      ctrl_start_offset = 5'd0;
      ctrl_run = 1'b1;
      table_select = 1'b1;
      table_index = 8'd12;
      table_data = {32'd0, 16'(-500 * r), 16'(1500 + 300 * r)};
      table_write = 1'b1;
      word_valid = 1'b1;
      word_format = random_formats(1);
      word_timing_set = 8'd12;
      ssc_offset = '0;
      tick();
      table_write = 1'b0;
      repeat (3) tick();
      word_valid = 1'b0;
      ctrl_run = 1'b0;
      idle(16);
    end
    for (int r = 0; r < 3; r++) begin
      table_select = 1'(r % 2);
      table_index = 8'd12;
      table_data = (r % 2) ? {32'd0, 16'(400 * r), 16'(-900 + 200 * r)} : random_precompensation();
      table_write = 1'b1;
      tick();
      table_write = 1'b0;
      ctrl_run = 1'b1;
      word_valid = 1'b1;
      word_format = random_formats(r + 1);
      word_timing_set = 8'd12;
      repeat (4) tick();
      word_valid = 1'b0;
      ctrl_run = 1'b0;
      idle(16);
    end
  endtask

  // Word reset in mid-traffic, tables kept, a word in the first cycle after
  task automatic reset_in_traffic(real before_ns, int words_before);
    ctrl_start_offset = 5'd3;
    ctrl_run = 1'b1;
    for (int w = 0; w < words_before; w++) begin
      word_valid = 1'b1;
      word_format = random_formats(w % 4);
      word_timing_set = 8'($urandom_range(0, 255));
      ssc_offset = 16'(ssc_units($urandom_range(0, 400)));
      tick();
    end
    reset_before_edge(before_ns);
    repeat (3) tick();
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    release_reset();
    tick();
    tick();
    // first cycle after the two retiming edges
    ctrl_run = 1'b1;
    ctrl_start_offset = 5'd4;
    word_valid = 1'b1;
    word_format = random_formats(1);
    word_timing_set = 8'($urandom_range(1, 255));
    ssc_offset = 16'(ssc_units(12));
    tick();
    for (int w = 0; w < 40; w++) begin
      word_format = random_formats(w % 4);
      word_timing_set = 8'($urandom_range(0, 255));
      tick();
    end
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    idle(20);
  endtask

  // Word reset while the crossbar holds a colliding word, then words without collisions.
  // On timing set 253, with rising edges 1.1 slot late and no precompensation, a clock
  // pattern collides at positions 1, 3, ..., 15 of every word; timing set 0 is clean.
  task automatic reset_on_collisions(real before_ns);
    int seen;
    write_entry(1'b0, 8'd253, 64'd0);
    write_entry(1'b1, 8'd253, {32'd0, 16'd0, 16'd4506});
    idle(4);
    ctrl_start_offset = 5'd0;
    ctrl_run = 1'b1;
    ssc_offset = 16'd0;
    seen = collision_checks;
    for (int w = 0; w < 24; w++) begin
      word_valid = 1'b1;
      word_format = random_formats(1);
      word_timing_set = 8'd253;
      tick();
    end
    if (collision_checks - seen < 12)
      fail($sformatf("colliding stream: %0d collisions checked before the reset", collision_checks - seen));
    reset_before_edge(before_ns);
    repeat (3) tick();
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    release_reset();
    idle(6);
    ctrl_run = 1'b1;
    idle(2);
    for (int w = 0; w < 12; w++) begin
      word_valid = 1'b1;
      word_format = random_formats(1);
      word_timing_set = 8'd0;
      tick();
    end
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    idle(20);
  endtask

  // Reset while a stopped channel still drains, with words offered while the reset is retimed
  task automatic reset_while_draining();
    ctrl_start_offset = 5'd6;
    ctrl_run = 1'b1;
    for (int w = 0; w < 20; w++) begin
      word_valid = 1'b1;
      word_format = random_formats(w % 4);
      word_timing_set = 8'($urandom_range(0, 255));
      ssc_offset = 16'(ssc_units($urandom_range(0, 300)));
      tick();
    end
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    repeat (3) tick();
    reset_before_edge(2.9);
    repeat (2) tick();
    release_reset();
    // the two retiming edges ignore these words
    ctrl_run = 1'b1;
    word_valid = 1'b1;
    word_format = random_formats(0);
    tick();
    word_format = random_formats(1);
    tick();
    for (int w = 0; w < 30; w++) begin
      word_format = random_formats(w % 4);
      word_timing_set = 8'($urandom_range(0, 255));
      tick();
    end
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    idle(20);
  endtask

  // Table writes at the first four edges after a reset, each to its own timing set with
  // its own deskew: only the fourth may reach the table, which words on those timing sets
  // show.
  task automatic reset_table_writes();
    reset_before_edge(1.3);
    repeat (3) tick();
    release_reset();
    for (int e = 0; e < 4; e++) begin
      table_select = 1'b1;
      table_index = 8'(200 + e);
      table_data = {32'd0, 16'(820 + 37 * e), 16'(1434 + 41 * e)};
      table_write = 1'b1;
      tick();
    end
    table_write = 1'b0;
    idle(4);
    ctrl_run = 1'b1;
    ctrl_start_offset = 5'd2;
    ssc_offset = 16'd0;
    for (int w = 0; w < 16; w++) begin
      word_valid = 1'b1;
      word_format = random_formats(1);
      word_timing_set = 8'(200 + w % 4);
      tick();
    end
    word_valid = 1'b0;
    ctrl_run = 1'b0;
    idle(20);
  endtask

  // Stop in mid-pattern, then a new run with another start offset
  task automatic stop_and_restart();
    ctrl_run = 1'b1;
    ctrl_start_offset = 5'd5;
    for (int r = 0; r < 6; r++) begin
      for (int w = 0; w < 12 + r; w++) begin
        word_valid = 1'b1;
        word_format = random_formats(w % 4);
        word_timing_set = 8'($urandom_range(0, 255));
        ssc_offset = 16'(ssc_units(-200 * r));
        tick();
      end
      word_valid = 1'b0;
      if (r % 2 == 1) begin
        ctrl_run = 1'b0;
        idle(r + 1);
        ctrl_run = 1'b1;
        idle(1);
      end else begin
        idle(1);
      end
      ctrl_start_offset = 5'(r * 3);
      idle(r);
    end
    ctrl_run = 1'b0;
    idle(20);
  endtask

  initial begin
    zero_word = '0;
    for (int j = 0; j < 64; j++) begin
      expected_word[j] = '0;
      expected_collision[j] = 1'b0;
      expected_from_word[j] = 1'b0;
      registered_valid[j] = 1'b0;
      registered_run[j] = 1'b0;
      registered_reset[j] = 1'b1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tables = new();
    model = channel_reset_state();

    // Power-up reset
    #1 rst_n = 1'b0;
    checking = 1'b1;
    repeat (4) tick();
    release_reset();
    idle(4);
    fill_tables();
    idle(4);

    case (test_name)
      "workload": begin
        measure_latency();
        random_runs(5000);
        measure_word_rate(600);
      end
      "deskew": begin
        fixed_pattern_drift();
        random_runs(500);
      end
      "collide": begin
        worked_example();
        random_runs(2000);
        if (collision_checks < 20)
          fail($sformatf("only %0d collisions checked", collision_checks));
      end
      "stop": begin
        overflow_then_stop();
        stop_and_restart();
        table_write_while_busy();
        table_write_beside_word();
        random_runs(500);
      end
      "reset": begin
        random_runs(100);
        reset_in_traffic(0.1, 30);
        reset_in_traffic(1.7, 12);
        reset_in_traffic(0.1, 2);
        reset_while_draining();
        reset_on_collisions(0.1);
        reset_on_collisions(2.3);
        random_runs(1000);
        reset_table_writes();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("checks %0d words, %0d collisions, %0d busy", checks, collision_checks, busy_checks);
    if (errors == 0 && checks > 0 && busy_checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(1_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
