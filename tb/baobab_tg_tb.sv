// Self-checking testbench of the top level
module baobab_tg_tb;

  import baobab_pkg::*;
  import baobab_model::*;

  // A word taken by the expander at cycle t shows on the channel outputs at t + 11
  localparam int OUTPUT_DELAY = 11;
  localparam int HISTORY = 256;
  localparam int MAX_CANDIDATES = 64;
  localparam int NEVER = 32'h3FFF_FFFF;

  real period_ns = 7.5;
  real pclk_half_ns = 10.0055;
  string test_name = "workload";
  logic verbose = 1'b0;
  int unsigned seed = 1;
  int errors_shown = 40;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic vec_valid = 1'b0;
  logic [191:0] vec_data = '0;
  logic vec_ready;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [15:0] edge_transition [4];
  logic [15:0] edge_level [4];
  logic [15:0] edge_drive [4];
  logic [111:0] edge_fine_delay [4];
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  baobab_tg dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .vec_ready(vec_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .ch0_edge_transition(edge_transition[0]),
    .ch0_edge_level(edge_level[0]),
    .ch0_edge_drive(edge_drive[0]),
    .ch0_edge_fine_delay(edge_fine_delay[0]),
    .ch1_edge_transition(edge_transition[1]),
    .ch1_edge_level(edge_level[1]),
    .ch1_edge_drive(edge_drive[1]),
    .ch1_edge_fine_delay(edge_fine_delay[1]),
    .ch2_edge_transition(edge_transition[2]),
    .ch2_edge_level(edge_level[2]),
    .ch2_edge_drive(edge_drive[2]),
    .ch2_edge_fine_delay(edge_fine_delay[2]),
    .ch3_edge_transition(edge_transition[3]),
    .ch3_edge_level(edge_level[3]),
    .ch3_edge_drive(edge_drive[3]),
    .ch3_edge_fine_delay(edge_fine_delay[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: pclk is slightly off 20 ns, so its phase against clk walks through every value
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(pclk_half_ns) pclk = ~pclk;
  end

  // Bookkeeping
  int errors = 0;
  int checks = 0;
  logic checking = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR %0t clk %0d: %s", $time, edge_count, message);
  endtask

  task automatic expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, seen, expected));
  endtask

  // Accepted vectors, in order, with the clk edge that accepted them
  logic [191:0] accepted_vector [$];
  int accepted_edge [$];
  int edge_count = 0;
  int reset_base = 0;
  logic ready_sampled = 1'b0;
  logic word_reset_seen = 1'b0;
  logic accepted_now = 1'b0;

  always @(negedge rst_n)
    word_reset_seen = 1'b1;

  // Latest pclk edge at which the APB side's copy of the word reset asserts: the first
  // after rst_n falls, or the second when rst_n falls just before the first. We take
  // "just before" as within 1 ns, well over a flop's setup time.
  realtime copy_assert_time = 0;

  always @(negedge rst_n) begin
    realtime fall_time;
    fall_time = $realtime;
    @(posedge pclk);
    if ($realtime - fall_time < 1.0)
      @(posedge pclk);
    copy_assert_time = $realtime;
  end

  always @(posedge clk) begin
    accepted_now = 1'b0;
    if (vec_valid && ready_sampled && rst_n && !word_reset_seen) begin
      accepted_vector.push_back(vec_data);
      accepted_edge.push_back(edge_count + 1);
      accepted_now = 1'b1;
    end
    edge_count = edge_count + 1;
  end

  // Tables as written over APB
  channel_tables tables [4];

  // Candidate states of the word domain. The bench can't see the clk edge at which a
  // register write lands or whether a vector that has just arrived is already
  // available, so it follows every legal choice and drops those that the outputs refute.
  typedef struct packed {
    word_domain_t domain;
    logic [31:0] applied;
  } candidate_t;

  candidate_t candidates [$];

  typedef struct {
    int serial;
    logic [11:0] address;
    logic [31:0] data;
    int earliest;
    int latest;
  } pending_write_t;

  pending_write_t pending [$];
  int write_serial = 0;

  // History of the word domain for reads, bounded over all candidates
  logic [15:0] history_and [HISTORY];
  logic [15:0] history_or [HISTORY];
  int level_low [HISTORY];
  int level_high [HISTORY];
  int last_reset_edge = -1000;
  int word_reset_count = 0;
  realtime word_reset_time = 0;

  typedef enum int {READ_STATUS, READ_LEVEL, TABLE_ACCEPT} deferred_kind_t;

  typedef struct {
    deferred_kind_t kind;
    int start_edge;
    int end_edge;
    logic [31:0] value;
    int channel;
  } deferred_t;

  deferred_t deferred [$];

  // Measurements
  int window_first = NEVER;
  int window_last = -1;
  int window_words = 0;
  int fill_repeat = 0;
  logic fill_armed = 1'b0;
  int fill_start = -1;
  int fill_level = 0;
  int fill_checks = 0;
  int current_level = 0;
  int status_checks = 0;
  int level_checks = 0;

  function automatic int accepted_up_to(int edge_index);
    int count;
    count = accepted_edge.size();
    while (count > 0 && accepted_edge[count - 1] > edge_index)
      count--;
    return count;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address, logic [31:0] data);
    return data & register_mask(address);
  endfunction

  function automatic word_domain_t apply_write(word_domain_t domain, pending_write_t write);
    case ({write.address[11:2], 2'b00})
      ADDR_CTRL: begin
        domain.run = write.data[3:0];
        domain.ssc_enable = write.data[8];
        domain.start_offset = write.data[20:16];
      end
      ADDR_SSC_STEP: domain.ssc_step_value = write.data[15:0];
      ADDR_SSC_LIMIT: domain.ssc_limit_value = write.data[14:0];
      ADDR_STATUS: domain.flags = domain.flags & ~write.data[11:4];
      default: ;
    endcase
    return domain;
  endfunction

  function automatic string word_text(edge_word_t word);
    return $sformatf("t=%04h l=%04h d=%04h f=%028h", word.transition, word.level, word.drive,
                     word.fine_delay);
  endfunction

  // One expander cycle for every candidate, checked against the outputs it drives
  logic [3:0] step_vector = '0;
  logic step_idle = 1'b0;

  task automatic model_step(int t, edge_word_t observed [4]);
    candidate_t variants [$];
    candidate_t survivors [$];
    logic [3:0] survivor_vector [$];
    candidate_t start;
    candidate_t current;
    candidate_t trial;
    candidate_t best;
    edge_word_t words [4];
    edge_word_t best_words [4];
    logic [3:0] collisions;
    logic [3:0] vector_word;
    logic [3:0] best_vector_word;
    logic take;
    logic free_choice;
    logic duplicate;
    logic [15:0] record;
    int head;
    int mismatches;
    int best_mismatches;
    int available;
    int level;
    int oldest_applied;

    available = accepted_vector.size();
    best_mismatches = 5;

    // register writes that may land in this cycle
    foreach (candidates[c]) begin
      current = candidates[c];
      for (int p = 0; p < pending.size(); p++) begin
        if (pending[p].serial != current.applied + 1)
          continue;
        if (t < pending[p].earliest)
          break;
        if (t < pending[p].latest)
          variants.push_back(current);
        current.domain = apply_write(current.domain, pending[p]);
        current.applied = pending[p].serial;
      end
      variants.push_back(current);
    end

    // take or idle, then the word through the channels
    foreach (variants[v]) begin
      start = variants[v];
      head = start.domain.head;
      take = 1'b0;
      free_choice = 1'b0;
      if ((|start.domain.run) && start.domain.owed == 0 && head < available) begin
        if (accepted_edge[head] <= t - 3) begin
          take = 1'b1;
        end else if (accepted_edge[head] == t - 2) begin
          // a vector that finds the FIFO empty reaches the pins exactly 13 cycles after it
          if (start.domain.take_age >= 2)
            take = 1'b1;
          else
            free_choice = 1'b1;
        end
      end
      for (int choice = 0; choice <= int'(free_choice); choice++) begin
        trial = start;
        word_domain_step(trial.domain, tables, take || (choice == 1),
                         (head < available) ? accepted_vector[head] : '0, words, collisions,
                         vector_word);
        mismatches = 0;
        for (int n = 0; n < 4; n++)
          if (words[n] !== observed[n])
            mismatches++;
        if (mismatches == 0) begin
          duplicate = 1'b0;
          foreach (survivors[s])
            if (survivors[s] == trial)
              duplicate = 1'b1;
          if (!duplicate) begin
            survivors.push_back(trial);
            survivor_vector.push_back(vector_word);
          end
        end else if (mismatches < best_mismatches) begin
          best_mismatches = mismatches;
          best_words = words;
          best_vector_word = vector_word;
          best = trial;
        end
      end
    end

    if (survivors.size() == 0) begin
      for (int n = 0; n < 4; n++)
        if (best_words[n] !== observed[n])
          fail($sformatf("channel %0d output (expander cycle %0d, %0d states)\n  expected %s\n  observed %s",
                         n, t, variants.size(), word_text(best_words[n]), word_text(observed[n])));
      survivors.push_back(best);
      survivor_vector.push_back(best_vector_word);
    end
    if (survivors.size() > MAX_CANDIDATES) begin
      fail("the outputs leave too many orders of events open");
      survivors = survivors[0:MAX_CANDIDATES-1];
    end
    candidates = survivors;
    checks++;
    // words of this cycle when the state is known
    step_vector = (candidates.size() == 1) ? survivor_vector[0] : 4'h0;
    step_idle = (candidates.size() == 1) && (|candidates[0].domain.run) && survivor_vector[0] == 4'h0;

    // writes that every candidate has applied
    oldest_applied = NEVER;
    foreach (candidates[c])
      if (int'(candidates[c].applied) < oldest_applied)
        oldest_applied = candidates[c].applied;
    while (pending.size() > 0 && pending[0].serial <= oldest_applied)
      void'(pending.pop_front());

    // history bounds over all candidates
    history_and[t % HISTORY] = '1;
    history_or[t % HISTORY] = '0;
    level_low[t % HISTORY] = NEVER;
    level_high[t % HISTORY] = -NEVER;
    foreach (candidates[c]) begin
      record = '0;
      record[7:0] = candidates[c].domain.flags;
      for (int n = 0; n < 4; n++) begin
        record[8 + n] = candidates[c].domain.run[n] || candidates[c].domain.word_age[n] <= 12;
        record[12 + n] = candidates[c].domain.run[n];
      end
      history_and[t % HISTORY] &= record;
      history_or[t % HISTORY] |= record;
      level = accepted_up_to(t) - int'(candidates[c].domain.head);
      if (level < 0)
        level = 0;
      if (level < level_low[t % HISTORY])
        level_low[t % HISTORY] = level;
      if (level > level_high[t % HISTORY])
        level_high[t % HISTORY] = level;
    end
    current_level = level_high[t % HISTORY];
  endtask

  // Deferred checks of reads against the history
  task automatic resolve_deferred(int t);
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] mask;
    int level_min;
    int level_max;
    int from;
    while (deferred.size() > 0 && deferred[0].end_edge + 3 <= t) begin
      deferred_t item;
      item = deferred.pop_front();
      // the history of a window that meets a word reset is not the DUT's
      if (item.start_edge - 16 <= last_reset_edge + 12 && item.end_edge + 3 >= last_reset_edge - 12)
        continue;
      if (item.end_edge - item.start_edge > HISTORY - 40)
        continue;
      case (item.kind)
        READ_STATUS: begin
          // sticky flags, collision flags and busy bits, each with its own slack
          low = '1;
          high = '0;
          for (int i = item.start_edge - 16; i <= item.end_edge + 2; i++) begin
            mask = '0;
            if (i >= item.start_edge - 2)
              mask[7:0] = 8'h0F;
            mask[7:4] = 4'hF;
            if (i >= item.start_edge - 6)
              mask[11:8] = 4'hF;
            low &= history_and[i % HISTORY] | ~mask;
            high |= history_or[i % HISTORY] & mask;
          end
          status_checks++;
          checks++;
          if ((item.value[11:4] & ~high[7:0]) != 0 || (~item.value[11:4] & low[7:0]) != 0)
            fail($sformatf("STATUS flags read %02h, the model allows %02h to %02h", item.value[11:4],
                           low[7:0], high[7:0]));
          if ((item.value[3:0] & ~high[11:8]) != 0 || (~item.value[3:0] & low[11:8]) != 0)
            fail($sformatf("STATUS.BUSY read %1h, the model allows %1h to %1h", item.value[3:0],
                           low[11:8], high[11:8]));
        end
        READ_LEVEL: begin
          level_min = NEVER;
          level_max = -NEVER;
          for (int i = item.start_edge - 3; i <= item.end_edge + 2; i++) begin
            if (level_low[i % HISTORY] < level_min)
              level_min = level_low[i % HISTORY];
            if (level_high[i % HISTORY] > level_max)
              level_max = level_high[i % HISTORY];
          end
          level_checks++;
          checks++;
          if (int'(item.value) < level_min || int'(item.value) > level_max)
            fail($sformatf("FIFO_LEVEL read %0d, the model counts %0d to %0d", item.value, level_min,
                           level_max));
        end
        TABLE_ACCEPT: begin
          low = '1;
          high = '0;
          for (int i = item.start_edge - 2; i <= item.end_edge + 2; i++) begin
            low &= history_and[i % HISTORY];
            high |= history_or[i % HISTORY];
          end
          if (high[8 + item.channel] == 1'b0) begin
            checks++;
            if (item.value[0])
              fail($sformatf("table write to stopped channel %0d ended with PSLVERR", item.channel));
          end else if (low[12 + item.channel] == 1'b1) begin
            checks++;
            if (!item.value[0])
              fail($sformatf("table write to running channel %0d was accepted", item.channel));
          end
        end
      endcase
    end
  endtask

  // Word-domain reset in the model: registers, FIFO and channels, not the tables
  task automatic model_word_reset();
    candidate_t fresh;
    word_reset_time = $realtime;
    if (verbose)
      $display("%0t word reset at clk %0d", $time, edge_count);
    fresh.domain = word_domain_reset(accepted_vector.size());
    word_reset_count++;
    fresh.applied = write_serial;
    candidates = {fresh};
    pending = {};
    reset_base = accepted_vector.size();
    last_reset_edge = edge_count;
  endtask

  // Sampling half a cycle after each clk edge
  int window_accepts = 0;
  int accept_first = NEVER;
  int accept_last = -1;
  int drain_stall_edge = -1;
  int drain_resume_edge = -1;
  int drain_check_until = -1;
  int drain_gaps = 0;
  int drain_accept_checks = 0;
  logic capacity_watch = 1'b0;
  logic capacity_ready_seen = 1'b0;
  int idle_count_from = NEVER;
  int idle_count_to = -1;
  int idle_in_window = 0;

  // Vector source
  int source_remaining = 0;
  int source_valid_percent = 100;
  int source_repeat_low = 0;
  int source_repeat_high = 0;
  int source_marker_percent = 0;
  int source_style = 0;
  logic source_holding = 1'b0;
  logic [191:0] source_vector = '0;
  logic [7:0] timing_sets [8] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd17, 8'd64, 8'd128, 8'd255};

  function automatic logic [31:0] random_formats(int style);
    logic [31:0] formats;
    case (style)
      1: for (int k = 0; k < 16; k++) formats[2*k +: 2] = k[0] ? FORMAT_LOW : FORMAT_HIGH;
      2: for (int k = 0; k < 16; k++)
           formats[2*k +: 2] = ($urandom_range(0, 4) == 0) ? 2'($urandom_range(0, 2)) : FORMAT_HOLD;
      default: begin
        // random levels with a transition at least every few slots
        for (int k = 0; k < 16; k++)
          formats[2*k +: 2] = ($urandom_range(0, 5) == 0) ? FORMAT_OFF : 2'($urandom_range(0, 1));
        formats[1:0] = (formats[3:2] == FORMAT_HIGH) ? FORMAT_LOW : FORMAT_HIGH;
      end
    endcase
    return formats;
  endfunction

  // Style 3 mixes the others channel by channel, style 4 is a clock pattern on timing set 0
  function automatic logic [191:0] make_vector(int repeat_field, logic marker, int style);
    logic [191:0] vector;
    for (int n = 0; n < 4; n++) begin
      if (style == 4) begin
        vector[40*n +: 32] = random_formats(1);
        vector[40*n + 32 +: 8] = 8'd0;
      end else begin
        vector[40*n +: 32] = random_formats((style == 3) ? $urandom_range(0, 2) : style);
        vector[40*n + 32 +: 8] = timing_sets[$urandom_range(0, 7)];
      end
    end
    vector[175:160] = 16'(repeat_field);
    vector[176] = marker;
    vector[191:177] = 15'($urandom());
    return vector;
  endfunction

  always @(negedge clk) begin
    edge_word_t observed [4];
    int t;
    t = edge_count - OUTPUT_DELAY;

    if (checking) begin
      for (int n = 0; n < 4; n++) begin
        observed[n].transition = edge_transition[n];
        observed[n].level = edge_level[n];
        observed[n].drive = edge_drive[n];
        observed[n].fine_delay = edge_fine_delay[n];
      end
      if (!rst_n) begin
        checks++;
        if (vec_ready !== 1'b0)
          fail("vec_ready is 1 while the word domain is in reset");
      end
      model_step(t, observed);
      resolve_deferred(t);
      fill_rule(t);
      count_words(t);
      ssc_watch(observed);
      clear_watch(observed, t);
    end

    // acceptance bookkeeping of the edge just passed
    if (accepted_now) begin
      source_holding = 1'b0;
      if (edge_count >= accept_first && edge_count <= accept_last)
        window_accepts++;
    end
    drain_watch();
    capacity_check();

    ready_sampled = vec_ready && rst_n;
    word_reset_seen = !rst_n;

    // next offer
    if (!source_holding && source_remaining != 0 && $urandom_range(1, 100) <= source_valid_percent) begin
      source_vector = make_vector($urandom_range(source_repeat_low, source_repeat_high),
                                  $urandom_range(1, 100) <= source_marker_percent, source_style);
      source_holding = 1'b1;
      if (source_remaining > 0)
        source_remaining--;
    end
    vec_valid = source_holding;
    vec_data = source_vector;
  end

  // Fill rule: with repeat count R the level grows by at most 1 - 2/R a cycle
  task automatic fill_rule(int t);
    real bound;
    if (fill_armed && candidates.size() == 1 && (|candidates[0].domain.run)) begin
      fill_armed = 1'b0;
      fill_start = t;
      fill_level = current_level;
    end
    if (fill_start < 0 || t < fill_start || candidates.size() != 1)
      return;
    if (current_level <= 8)
      return;
    bound = real'(fill_level) + (1.0 - 2.0 / real'(fill_repeat)) * real'(t - fill_start) + 6.0;
    fill_checks++;
    checks++;
    if (real'(current_level) > bound)
      fail($sformatf("fill rule: level %0d after %0d cycles from %0d at R=%0d", current_level,
                     t - fill_start, fill_level, fill_repeat));
  endtask

  // Vector words and idle words of the known state
  task automatic count_words(int t);
    if (t >= window_first && t <= window_last)
      for (int n = 0; n < 4; n++)
        window_words += int'(step_vector[n]);
    if (t >= idle_count_from && t <= idle_count_to && step_idle)
      idle_in_window++;
  endtask

  // First two output words after a CTRL write that sets SSC_EN, found on one channel's
  // transitions. With clean tables, a clock pattern and a slot-aligned phase, the first
  // carries s = 0 (every fine code 0) and the next the profile's first step up (slot k
  // after the start offset has the fine code of k times that offset).
  int ssc_stage = 0;
  string ssc_case_name = "";
  int ssc_anchor_channel = 0;
  logic ssc_anchor_on_stop = 1'b0;
  logic [3:0] ssc_channels = '0;
  int ssc_offset = 0;
  int ssc_second_offset = 0;
  logic [15:0] ssc_previous_transition = '0;
  int ssc_anchors = 0;
  int ssc_words = 0;

  task automatic ssc_expect(edge_word_t observed [4], int word);
    logic [15:0] edges;
    logic [111:0] fine;
    edges = 16'hFFFF << ssc_offset;
    for (int j = 0; j < 16; j++)
      fine[7*j +: 7] = (j < ssc_offset) ? 7'd0 : 7'((longint'(j - ssc_offset) * longint'(word * ssc_second_offset)) >>> (F - 7));
    for (int n = 0; n < 4; n++) begin
      if (!ssc_channels[n])
        continue;
      checks++;
      if ((observed[n].transition & edges) !== edges || observed[n].fine_delay !== fine)
        fail($sformatf("%s, channel %0d, word %0d with the new CTRL (s = %0d): t=%04h f=%028h, expected edges %04h f=%028h",
                       ssc_case_name, n, word, word * ssc_second_offset, observed[n].transition, observed[n].fine_delay,
                       edges, fine));
    end
  endtask

  task automatic ssc_watch(edge_word_t observed [4]);
    logic [15:0] transition;
    logic found;
    if (candidates.size() == 1 && candidates[0].domain.ssc_enable)
      for (int n = 0; n < 4; n++)
        ssc_words += int'(step_vector[n]);
    case (ssc_stage)
      1: begin
        // a stopping channel's last output word holds only its overflow edges
        transition = observed[ssc_anchor_channel].transition;
        if (ssc_anchor_on_stop)
          found = ssc_previous_transition == 16'hFFFF && transition == 16'((1 << ssc_offset) - 1);
        else
          found = transition != 16'h0000;
        ssc_previous_transition = transition;
        if (found) begin
          ssc_expect(observed, 0);
          ssc_stage = 2;
        end
      end
      2: begin
        ssc_expect(observed, 1);
        ssc_anchors++;
        ssc_stage = 0;
      end
      default: ;
    endcase
  endtask

  // Output words after a CTRL write that clears SSC_EN while the expander runs with SSC on.
  // The first word with the new value carries s = 0, so on every running channel the
  // edges of that word (output slots from the start offset on) share one fine code, and
  // from the next word on every slot has that code. A channel that runs through the write
  // keeps the phase fraction that SSC gave it, so its code need not be 0; a channel that
  // starts with the write has code 0.
  localparam int CLEAR_WORDS = 12;

  typedef enum int {CLEAR_RUN_KEPT, CLEAR_CHANNEL_STARTS, CLEAR_CHANNEL_STOPS} clear_kind_t;

  int clear_stage = 0;
  string clear_case_name = "";
  clear_kind_t clear_kind = CLEAR_RUN_KEPT;
  logic [3:0] clear_channels = '0;
  logic [3:0] clear_starting = '0;
  int clear_offset = 0;
  logic [15:0] clear_previous_transition = '0;
  int clear_first_cycle = 0;
  int clear_words = 0;
  logic [6:0] clear_code [4];
  int clear_cases = 0;

  function automatic logic [6:0] fine_code(logic [111:0] fine, int slot);
    return fine[7*slot +: 7];
  endfunction

  // Every slot from the start offset on has an edge, and all of them one fine code
  function automatic logic flat_from_offset(edge_word_t word, int offset);
    logic [15:0] edges;
    edges = 16'hFFFF << offset;
    if ((word.transition & edges) !== edges)
      return 1'b0;
    for (int j = offset + 1; j < 16; j++)
      if (fine_code(word.fine_delay, j) !== fine_code(word.fine_delay, offset))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic clear_first_word(edge_word_t observed [4], int t);
    logic [15:0] edges;
    edges = 16'hFFFF << clear_offset;
    clear_first_cycle = t;
    for (int n = 0; n < 4; n++) begin
      if (!clear_channels[n])
        continue;
      checks++;
      if (clear_starting[n]) begin
        clear_code[n] = 7'd0;
        if (observed[n].transition !== edges || observed[n].fine_delay !== '0)
          fail($sformatf("%s, channel %0d, first word with SSC_EN clear: t=%04h f=%028h, expected edges %04h with fine code 0",
                         clear_case_name, n, observed[n].transition, observed[n].fine_delay, edges));
      end else begin
        clear_code[n] = fine_code(observed[n].fine_delay, clear_offset);
        if (verbose)
          $display("%s, channel %0d: fine code %0d after the clear", clear_case_name, n, clear_code[n]);
        if (!flat_from_offset(observed[n], clear_offset))
          fail($sformatf("%s, channel %0d, first word with SSC_EN clear: t=%04h f=%028h, expected edges %04h with one fine code (s = 0)",
                         clear_case_name, n, observed[n].transition, observed[n].fine_delay, edges));
      end
    end
  endtask

  task automatic clear_watch(edge_word_t observed [4], int t);
    logic [15:0] transition;
    logic [15:0] upper;
    logic found;
    logic [111:0] expected_fine;
    upper = 16'hFFFF << clear_offset;
    case (clear_stage)
      1: begin
        transition = observed[1].transition;
        case (clear_kind)
          CLEAR_CHANNEL_STARTS: found = transition != 16'h0000;
          CLEAR_CHANNEL_STOPS: found = (clear_previous_transition & upper) != 16'h0000 && (transition & upper) == 16'h0000;
          default: found = flat_from_offset(observed[0], clear_offset);
        endcase
        clear_previous_transition = transition;
        if (found) begin
          clear_first_word(observed, t);
          clear_words = 0;
          clear_stage = 2;
        end
      end
      2: begin
        for (int n = 0; n < 4; n++) begin
          if (!clear_channels[n])
            continue;
          for (int j = 0; j < 16; j++)
            expected_fine[7*j +: 7] = clear_code[n];
          checks++;
          if (observed[n].transition !== 16'hFFFF || observed[n].fine_delay !== expected_fine)
            fail($sformatf("%s, channel %0d, word %0d after SSC_EN clear: t=%04h f=%028h, expected every slot an edge with fine code %0d",
                           clear_case_name, n, clear_words + 1, observed[n].transition, observed[n].fine_delay,
                           clear_code[n]));
        end
        clear_words++;
        if (clear_words == CLEAR_WORDS) begin
          clear_cases++;
          clear_stage = 0;
        end
      end
      default: ;
    endcase
  endtask

  // After a drain, every cycle accepts a vector
  task automatic drain_watch();
    if (drain_stall_edge < 0 || edge_count > drain_check_until)
      return;
    if (drain_resume_edge < 0) begin
      if (accepted_now && edge_count > drain_stall_edge)
        drain_resume_edge = edge_count;
      return;
    end
    drain_accept_checks++;
    checks++;
    if (!accepted_now) begin
      drain_gaps++;
      if (drain_gaps <= 5)
        fail($sformatf("no vector accepted at clk %0d after the drain ended at %0d", edge_count,
                       drain_resume_edge));
    end
  endtask

  // The FIFO takes 256 vectors while every channel is stopped, with vec_ready at 1
  task automatic capacity_check();
    if (!capacity_watch)
      return;
    if (vec_ready)
      capacity_ready_seen = 1'b1;
    if (capacity_ready_seen && accepted_vector.size() - reset_base < 256) begin
      checks++;
      if (!vec_ready)
        fail($sformatf("vec_ready fell with %0d vectors in a stopped FIFO", accepted_vector.size() - reset_base));
    end
  endtask

  // APB side: ready, error and interrupt stay 0 while presetn is asserted
  always @(negedge pclk) begin
    if (checking && !presetn) begin
      checks++;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_irq !== 1'b0)
        fail("APB outputs are not 0 while presetn is asserted");
    end
  end

  // APB master
  logic apb_reset_seen = 1'b0;
  logic [31:0] mirror [12'h030];
  int access_cycles = 0;
  realtime response_time = 0;

  always @(negedge presetn)
    apb_reset_seen = 1'b1;

  function automatic logic is_datapath_register(logic [11:0] address);
    return {address[11:2], 2'b00} inside {ADDR_CTRL, ADDR_SSC_STEP, ADDR_SSC_LIMIT, ADDR_STATUS};
  endfunction

  // One access. It is abandoned if presetn asserts while it is under way.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output logic completed,
                            output int start_edge, output int end_edge);
    pending_write_t entry;
    int waited;
    int serial;
    int resets_at_start;
    logic started_in_reset;
    @(negedge pclk);
    started_in_reset = !presetn;
    apb_reset_seen = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    start_edge = edge_count;
    resets_at_start = word_reset_count;
    serial = -1;
    if (write && is_datapath_register(address)) begin
      write_serial++;
      serial = write_serial;
      entry.serial = write_serial;
      entry.address = address;
      entry.data = data;
      entry.earliest = start_edge;
      entry.latest = NEVER;
      pending.push_back(entry);
    end
    @(negedge pclk);
    apb_penable = 1'b1;
    completed = 1'b0;
    error = 1'b0;
    read_data = '0;
    waited = 0;
    forever begin
      @(negedge pclk);
      waited++;
      if (apb_reset_seen && !started_in_reset)
        break;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        response_time = $realtime - pclk_half_ns;
        @(posedge pclk);
        break;
      end
      if (waited > 400) begin
        fail($sformatf("APB access to %03h never ended", address));
        break;
      end
    end
    end_edge = edge_count;
    access_cycles = waited + 1;
    if (verbose)
      $display("%0t apb %s %03h %08h -> %08h err %b done %b, clk %0d to %0d", $time, write ? "write" : "read",
               address, data, read_data, error, completed, start_edge, end_edge);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // a datapath write lands by the end of its access; a refused one lands as nothing
    for (int p = 0; p < pending.size(); p++)
      if (pending[p].serial == serial && completed) begin
        pending[p].latest = end_edge + 3;
        if (error)
          pending[p].address = 12'hFFF;
        break;
      end
    if (completed && !error && write && register_mapped(address) && word_reset_count == resets_at_start)
      mirror[{address[11:2], 2'b00}] = register_value(address, data);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic expect_error = 1'b0);
    logic [31:0] read_data;
    logic error;
    logic completed;
    int start_edge;
    int end_edge;
    apb_access(1'b1, address, data, read_data, error, completed, start_edge, end_edge);
    checks++;
    if (!completed)
      fail($sformatf("write to %03h did not complete", address));
    else if (error !== expect_error)
      fail($sformatf("write to %03h: PSLVERR %b, expected %b", address, error, expect_error));
  endtask

  // Read with the check that the register map gives
  task automatic apb_check_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    logic completed;
    int start_edge;
    int end_edge;
    deferred_t item;
    apb_access(1'b0, address, 32'h0, value, error, completed, start_edge, end_edge);
    checks++;
    if (!completed) begin
      fail($sformatf("read of %03h did not complete", address));
      return;
    end
    if (!register_mapped(address)) begin
      expect_equal($sformatf("unmapped %03h", address), value, 32'h0);
      if (error !== 1'b1)
        fail($sformatf("read of unmapped %03h ended without PSLVERR", address));
      return;
    end
    if (error !== 1'b0)
      fail($sformatf("read of %03h ended with PSLVERR", address));
    case ({address[11:2], 2'b00})
      ADDR_STATUS: begin
        expect_equal("STATUS unused bits", value & 32'hFFFF_F0C0, 32'h0);
        item.kind = READ_STATUS;
        item.start_edge = start_edge;
        item.end_edge = end_edge;
        item.value = value;
        deferred.push_back(item);
      end
      ADDR_FIFO_LEVEL: begin
        expect_equal("FIFO_LEVEL unused bits", value & 32'hFFFF_FC00, 32'h0);
        item.kind = READ_LEVEL;
        item.start_edge = start_edge;
        item.end_edge = end_edge;
        item.value = value;
        deferred.push_back(item);
      end
      ADDR_TABLE_WRITE: expect_equal("TABLE_WRITE", value, 32'h0);
      default: expect_equal($sformatf("register %03h", address), value, mirror[{address[11:2], 2'b00}]);
    endcase
  endtask

  task automatic apb_read(logic [11:0] address);
    logic [31:0] value;
    apb_check_read(address, value);
  endtask

  // Table entry through the data registers
  task automatic table_write(int channel, logic select, logic [7:0] index, logic [63:0] data,
                             logic expect_refusal = 1'b0);
    logic [31:0] read_data;
    logic error;
    logic completed;
    int start_edge;
    int end_edge;
    deferred_t item;
    apb_write(ADDR_TABLE_DATA_LO, data[31:0]);
    if (!select)
      apb_write(ADDR_TABLE_DATA_HI, data[63:32]);
    apb_access(1'b1, ADDR_TABLE_WRITE, {18'd0, 2'(channel), 3'd0, select, index}, read_data, error,
               completed, start_edge, end_edge);
    checks++;
    if (!completed)
      fail("table write did not complete");
    if (error !== expect_refusal)
      fail($sformatf("table write to channel %0d: PSLVERR %b, expected %b", channel, error, expect_refusal));
    if (completed && !error)
      tables[channel].write(select, index, {mirror[ADDR_TABLE_DATA_HI], mirror[ADDR_TABLE_DATA_LO]});
    item.kind = TABLE_ACCEPT;
    item.start_edge = start_edge;
    item.end_edge = end_edge;
    item.value = {31'd0, error};
    item.channel = channel;
    deferred.push_back(item);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // Every check that waits on the model has been made
  task automatic settle();
    wait_clk(OUTPUT_DELAY + 6);
    while (deferred.size() > 0)
      wait_clk(1);
  endtask

  function automatic logic [63:0] random_precompensation();
    logic [63:0] entry;
    for (int c = 0; c < 8; c++)
      entry[8*c +: 8] = 8'($urandom_range(0, 255));
    return entry;
  endfunction

  // mostly within 0.3 slot, some up to 1.5 slot
  function automatic logic [15:0] random_deskew();
    if ($urandom_range(0, 4) == 0)
      return 16'($urandom_range(0, 12000) - 6000);
    return 16'($urandom_range(0, 2400) - 1200);
  endfunction

  task automatic fill_tables();
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 8; i++) begin
        table_write(n, 1'b0, timing_sets[i], (i == 0) ? 64'd0 : random_precompensation());
        table_write(n, 1'b1, timing_sets[i], (i == 0) ? 64'd0 : {32'd0, random_deskew(), random_deskew()});
      end
  endtask

  // A negative start offset picks one from 0 to 17
  task automatic set_run(logic [3:0] run, logic ssc_enable = 1'b1, int start_offset = -1);
    logic [4:0] offset;
    offset = (start_offset < 0) ? 5'($urandom_range(0, 17)) : 5'(start_offset);
    apb_write(ADDR_CTRL, {11'd0, offset, 7'd0, ssc_enable, 4'd0, run});
  endtask

  task automatic source(int count, int repeat_low = 0, int repeat_high = 0, int valid_percent = 100,
                        int style = 3, int marker_percent = 0);
    source_remaining = count;
    source_repeat_low = repeat_low;
    source_repeat_high = repeat_high;
    source_valid_percent = valid_percent;
    source_style = style;
    source_marker_percent = marker_percent;
  endtask

  // Wait until the FIFO is empty and the expander owes no word
  task automatic wait_drained(int limit = 2000);
    int waited;
    waited = 0;
    while (waited < limit && (candidates[0].domain.head != accepted_vector.size()
                              || candidates[0].domain.owed != 0 || source_holding)) begin
      wait_clk(1);
      waited++;
    end
    if (waited >= limit)
      fail("the FIFO did not drain");
  endtask

  task automatic stop_all();
    source(0);
    wait_drained();
    // clearing SSC_EN with RUN leaves one SSC state, whatever the edge the write lands on
    set_run(4'h0, 1'b0);
    wait_clk(30);
  endtask

  task automatic check_irq(string what);
    logic expected;
    wait_pclk(6);
    expected = interrupt_level(candidates[0].domain.flags, mirror[ADDR_IRQ_ENABLE][2:0]);
    checks++;
    if (apb_irq !== expected)
      fail($sformatf("%s: apb_irq %b, expected %b", what, apb_irq, expected));
  endtask

  task automatic start_up();
    for (int a = 0; a < 12'h030; a++)
      mirror[a] = '0;
    for (int n = 0; n < 4; n++)
      tables[n] = new();
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    model_word_reset();
    checking = 1'b1;
    wait_clk(6);
    rst_n = 1'b1;
    wait_pclk(3);
    presetn = 1'b1;
    wait_pclk(4);
    fill_tables();
    apb_write(ADDR_SSC_STEP, ssc_units(23));
    apb_write(ADDR_SSC_LIMIT, ssc_units(700));
    apb_write(ADDR_CTRL, 32'h0002_0100);
    settle();
  endtask

  // Sustained stream in bypass: figures and power activity. An odd SSC step keeps the
  // phase's low bits from repeating, so positions come close to every fine-code boundary.
  task automatic test_workload();
    int first_edge;
    int window;
    apb_write(ADDR_SSC_STEP, ssc_units(37) | 1);
    apb_write(ADDR_SSC_LIMIT, ssc_units(500));
    set_run(4'hF);
    wait_clk(10);
    source(-1, 0, 0, 100, 0);
    wait_clk(200);
    window = 2000;
    first_edge = edge_count + 1;
    accept_first = first_edge;
    accept_last = first_edge + window - 1;
    window_accepts = 0;
    window_first = first_edge + 2;
    window_last = first_edge + 2 + window - 1;
    window_words = 0;
    wait_clk(window + OUTPUT_DELAY + 10);
    $display("FIGURE vector_rate %0.4f", real'(window_accepts) / real'(window));
    $display("FIGURE word_rate %0.4f", real'(window_words) / real'(4 * window));
    apb_read(ADDR_FIFO_LEVEL);
    apb_read(ADDR_STATUS);
    stop_all();
    apb_read(ADDR_STATUS);
    settle();
  endtask

  // Preload, drain at R = 1, then the stream returns to one vector a cycle
  task automatic test_drain();
    // level reads while the FIFO fills
    capacity_watch = 1'b1;
    source(-1, 0, 0, 35, 3);
    repeat (40) apb_read(ADDR_FIFO_LEVEL);
    source(-1, 0, 0, 100, 0);
    while (accepted_vector.size() - reset_base < 256)
      apb_read(ADDR_FIFO_LEVEL);
    wait_clk(20);
    capacity_watch = 1'b0;
    apb_read(ADDR_FIFO_LEVEL);
    settle();
    $display("preloaded %0d vectors", accepted_vector.size() - reset_base);

    // drain with vec_valid held at 1
    fill_repeat = 1;
    fill_armed = 1'b1;
    idle_count_from = edge_count;
    idle_count_to = NEVER;
    idle_in_window = 0;
    drain_stall_edge = edge_count;
    drain_resume_edge = -1;
    drain_check_until = edge_count + 900;
    set_run(4'hF);
    wait_clk(900);
    idle_count_to = edge_count - OUTPUT_DELAY - 2;
    wait_clk(OUTPUT_DELAY + 4);
    fill_start = -1;
    checks++;
    if (drain_resume_edge < 0)
      fail("the stream never resumed after the drain");
    if (drain_accept_checks < 200)
      fail($sformatf("only %0d cycles checked after the drain", drain_accept_checks));
    checks++;
    if (idle_in_window != 0)
      fail($sformatf("%0d idle words while the FIFO held vectors", idle_in_window));
    apb_read(ADDR_STATUS);
    stop_all();

    // R = 2 holds and R = 3 fills
    for (int r = 2; r <= 3; r++) begin
      source(64, r - 1, r - 1, 100, 0);
      while (source_remaining != 0 || source_holding)
        wait_clk(1);
      wait_clk(10);
      settle();
      fill_repeat = r;
      fill_armed = 1'b1;
      source(-1, r - 1, r - 1, 100, 0);
      set_run(4'hF);
      wait_clk(400);
      fill_start = -1;
      apb_read(ADDR_FIFO_LEVEL);
      stop_all();
    end
    checks++;
    if (fill_checks < 300)
      fail($sformatf("fill rule checked in %0d cycles only", fill_checks));
  endtask

  // A drain that ends exactly as new vectors arrive
  task automatic test_order();
    for (int delay = 0; delay < 26; delay++) begin
      source(12, 0, 0, 100, 3);
      while (source_remaining != 0 || source_holding)
        wait_clk(1);
      wait_clk(4);
      set_run(4'hF, 1'b1, delay % 18);
      wait_clk(delay);
      source(40, 0, $urandom_range(0, 1), 100, 3);
      wait_clk(60);
      stop_all();
    end
    apb_read(ADDR_STATUS);
    settle();
  endtask

  // rst_n alone in mid-traffic, an access and a vector in the first cycle after it
  task automatic test_word_reset();
    logic [31:0] value;
    logic error;
    logic completed;
    int start_edge;
    int end_edge;
    int reset_edge;
    set_run(4'hF);
    source(-1, 0, 2, 100, 3);
    wait_clk(150);
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
    apb_write(ADDR_TABLE_DATA_LO, 32'hA5C3_96E1);
    apb_write(ADDR_TABLE_DATA_HI, 32'h5A3C_691E);
    apb_write(ADDR_SSC_LIMIT, ssc_units(650));

    // reset in mid-traffic, at a time that is on neither clock's edge
    #(1.234);
    rst_n = 1'b0;
    model_word_reset();
    for (int a = 0; a < 12'h030; a++)
      mirror[a] = '0;
    // access while the word domain is in reset
    apb_access(1'b0, ADDR_CTRL, 32'h0, value, error, completed, start_edge, end_edge);
    checks++;
    if (!completed || error !== 1'b1 || value !== 32'h0)
      fail($sformatf("read in word reset: completed %b PSLVERR %b data %08h", completed, error, value));
    apb_access(1'b1, ADDR_CTRL, 32'h0000_000F, value, error, completed, start_edge, end_edge);
    checks++;
    if (!completed || error !== 1'b1)
      fail("write in word reset did not end with PSLVERR");

    // release just after a pclk edge; the next access has its setup at the first edge
    @(posedge pclk);
    #2;
    rst_n = 1'b1;
    apb_access(1'b0, ADDR_CTRL, 32'h0, value, error, completed, start_edge, end_edge);
    checks++;
    if (!completed || error !== 1'b1)
      fail($sformatf("access at the first pclk edge after rst_n: PSLVERR %b", error));
    wait_pclk(2);
    apb_read(ADDR_CTRL);
    apb_read(ADDR_IRQ_ENABLE);
    apb_read(ADDR_SSC_STEP);
    apb_read(ADDR_STATUS);
    apb_read(ADDR_FIFO_LEVEL);
    apb_read(ADDR_TABLE_DATA_LO);
    apb_read(ADDR_TABLE_DATA_HI);
    apb_read(ADDR_SSC_LIMIT);
    source(0);
    wait_clk(10);
    apb_read(ADDR_FIFO_LEVEL);
    checks++;
    if (accepted_vector.size() == reset_base)
      fail("no vector was accepted after the word reset");

    // the tables survive, the registers start again from 0
    apb_write(ADDR_SSC_STEP, ssc_units(41));
    apb_write(ADDR_SSC_LIMIT, ssc_units(1500));
    apb_write(ADDR_TABLE_DATA_LO, 32'h0F1E_2D3C);
    apb_write(ADDR_TABLE_DATA_HI, 32'hC3D2_E1F0);
    apb_write(ADDR_CTRL, 32'h0003_0100);
    set_run(4'hF, 1'b1, 3);
    source(300, 0, 1, 100, 3);
    wait_clk(200);
    // a second reset asserted 100 ps before a clk edge
    @(posedge clk);
    #(period_ns - 0.1);
    rst_n = 1'b0;
    model_word_reset();
    for (int a = 0; a < 12'h030; a++)
      mirror[a] = '0;
    source(-1, 0, 0, 100, 0);
    wait_clk(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(40);
    source(0);
    apb_read(ADDR_FIFO_LEVEL);
    apb_read(ADDR_TABLE_DATA_LO);
    apb_read(ADDR_TABLE_DATA_HI);
    apb_read(ADDR_SSC_LIMIT);
    apb_write(ADDR_SSC_STEP, ssc_units(5));
    apb_write(ADDR_SSC_LIMIT, ssc_units(300));
    apb_write(ADDR_CTRL, 32'h0000_0100);
    set_run(4'hF, 1'b1, 0);
    wait_clk(100);
    stop_all();
    apb_read(ADDR_STATUS);

    // a word reset while a write of CTRL.RUN waits for the word domain
    for (int offset = 0; offset < 14; offset++) begin
      fork
        begin
          apb_access(1'b1, ADDR_CTRL, 32'h0000_000F, value, error, completed, start_edge, end_edge);
        end
        begin
          @(negedge pclk);
          wait_clk(offset + 1);
          #(0.2 + 0.37 * (offset % 3));
          rst_n = 1'b0;
          reset_edge = edge_count;
          model_word_reset();
          for (int a = 0; a < 12'h030; a++)
            mirror[a] = '0;
          wait_clk(2);
          rst_n = 1'b1;
        end
      join
      // A response registered at a pclk edge after the copy of the word reset asserted
      // must be an error, and an error is registered one pclk cycle after that edge at
      // the latest. One registered at that edge was decided before it and may be OKAY.
      wait (copy_assert_time > word_reset_time);
      checks++;
      if (!completed || (response_time > copy_assert_time + 0.1 && error !== 1'b1))
        fail($sformatf("CTRL write cut by rst_n at %0d: completed %b PSLVERR %b", offset, completed, error));
      if (completed && error && end_edge > reset_edge + 10)
        fail($sformatf("PSLVERR came %0d clk cycles after rst_n", end_edge - reset_edge));
      if (completed && error && response_time > copy_assert_time + 2.0 * pclk_half_ns + 0.1)
        fail($sformatf("PSLVERR registered %0.3f ns after the copy of the word reset asserted",
                       response_time - copy_assert_time));
      // vectors for a run that must not start
      source(6, 0, 0, 100, 0);
      wait_clk(80);
      apb_read(ADDR_CTRL);
      apb_read(ADDR_STATUS);
      apb_read(ADDR_FIFO_LEVEL);
    end
    // with CTRL written again the stored vectors go out
    set_run(4'hF, 1'b0, 1);
    wait_clk(40);

    // a reset while the stopped channels still drain their pipelines
    source(-1, 0, 1, 100, 3);
    wait_clk(30);
    apb_write(ADDR_CTRL, 32'h0);
    wait_clk(2);
    #1.1;
    rst_n = 1'b0;
    model_word_reset();
    for (int a = 0; a < 12'h030; a++)
      mirror[a] = '0;
    wait_clk(3);
    rst_n = 1'b1;
    source(0);
    wait_clk(20);
    apb_write(ADDR_SSC_STEP, ssc_units(9));
    apb_write(ADDR_SSC_LIMIT, ssc_units(400));
    set_run(4'hF, 1'b1);
    wait_clk(60);
    stop_all();
    release_edges();
    reset_on_collisions();
    settle();
  endtask

  // A word reset while every channel's crossbar holds a colliding word, then a run
  // without collisions: STATUS.COLLISION must read 0 after it. On timing set 64, with
  // rising edges 1.1 slot late and no precompensation, a clock pattern collides at
  // positions 1, 3, ..., 15 of every word, so each cycle of the stream holds one.
  task automatic reset_on_collisions();
    logic [191:0] vector;
    logic [31:0] value;
    for (int n = 0; n < 4; n++) begin
      table_write(n, 1'b0, 8'd64, 64'd0);
      table_write(n, 1'b1, 8'd64, {32'd0, 16'd0, 16'd4506});
    end
    apb_write(ADDR_STATUS, 32'h0000_0FF0);
    apb_write(ADDR_CTRL, 32'h0000_0000);
    for (int v = 0; v < 40; v++) begin
      vector = '0;
      for (int n = 0; n < 4; n++) begin
        vector[40*n +: 32] = random_formats(1);
        vector[40*n + 32 +: 8] = 8'd64;
      end
      vector[175:160] = 16'd2;
      push_vector(vector);
    end
    set_run(4'hF, 1'b0, 0);
    wait_clk(40);
    apb_check_read(ADDR_STATUS, value);
    checks++;
    if (value[11:8] !== 4'hF)
      fail($sformatf("colliding stream before the word reset: COLLISION reads %1h", value[11:8]));
    apb_check_read(ADDR_FIFO_LEVEL, value);
    checks++;
    if (value[9:0] < 10'd5)
      fail($sformatf("colliding stream nearly sent before the word reset: FIFO_LEVEL reads %0d", value[9:0]));
    // the reset cuts the stream with words in every stage
    #(1.7);
    rst_n = 1'b0;
    model_word_reset();
    for (int a = 0; a < 12'h030; a++)
      mirror[a] = '0;
    wait_clk(4);
    rst_n = 1'b1;
    wait_clk(20);
    apb_read(ADDR_STATUS);
    // clock patterns on timing set 0, whose entries are 0
    for (int v = 0; v < 10; v++) begin
      vector = '0;
      for (int n = 0; n < 4; n++)
        vector[40*n +: 32] = random_formats(1);
      push_vector(vector);
    end
    set_run(4'hF, 1'b0, 0);
    wait_clk(40);
    set_run(4'h0, 1'b0, 0);
    wait_clk(30);
    apb_check_read(ADDR_STATUS, value);
    checks++;
    if (value[11:8] !== 4'h0)
      fail($sformatf("run without collisions after a word reset that cut colliding words: COLLISION reads %1h",
                     value[11:8]));
  endtask

  // Writes around the release of the APB side's copy of the word reset, three pclk edges
  // after rst_n rises (edge 0 is the last one before the rise). With the setup phase at
  // edge 0 or 2 the access phase overlaps the asserted copy, so the write ends with
  // PSLVERR after one wait state and has no effect. With the setup phase at edge 3 the
  // copy is released before the access phase begins, so the write completes and lands.
  task automatic release_edges();
    int setup_edges [3] = '{0, 2, 3};
    logic [31:0] value;
    logic error;
    logic completed;
    int start_edge;
    int end_edge;
    logic refused;
    foreach (setup_edges[i]) begin
      wait_pclk(2);
      #3.3;
      rst_n = 1'b0;
      model_word_reset();
      for (int a = 0; a < 12'h030; a++)
        mirror[a] = '0;
      wait_pclk(3);
      @(posedge pclk);
      #1;
      fork
        begin
          @(posedge pclk);
          #2;
          rst_n = 1'b1;
        end
        begin
          repeat (setup_edges[i]) @(posedge pclk);
          apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0005, value, error, completed, start_edge, end_edge);
        end
      join

      refused = setup_edges[i] < 3;
      checks++;
      if (!completed || error !== refused || (refused && access_cycles != 2))
        fail($sformatf("write with its setup phase at pclk edge %0d of the release: completed %b PSLVERR %b in %0d cycles, expected PSLVERR %b%s",
                       setup_edges[i], completed, error, access_cycles, refused,
                       refused ? string'(" after one wait state") : string'("")));
      apb_read(ADDR_IRQ_ENABLE);
    end
  endtask

  // presetn alone in mid-traffic, and cut writes
  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic error;
    logic completed;
    int start_edge;
    int end_edge;
    int length;
    set_run(4'hF);
    source(-1, 0, 1, 100, 3);
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_write(ADDR_TABLE_DATA_LO, 32'h1234_5678);
    wait_clk(100);
    check_irq("underflow enabled");

    // an access that starts while the APB side is in reset waits and completes
    @(negedge pclk);
    #3.1;
    presetn = 1'b0;
    fork
      apb_access(1'b0, ADDR_TABLE_DATA_LO, 32'h0, value, error, completed, start_edge, end_edge);
      begin
        wait_pclk(5);
        presetn = 1'b1;
      end
    join
    checks++;
    if (!completed || error !== 1'b0 || value !== mirror[ADDR_TABLE_DATA_LO])
      fail($sformatf("access from inside presetn: completed %b PSLVERR %b data %08h", completed, error, value));
    apb_read(ADDR_CTRL);
    apb_read(ADDR_SSC_LIMIT);

    // an access whose setup is at the first pclk edge after presetn rises
    wait_pclk(3);
    #2.2;
    presetn = 1'b0;
    wait_pclk(3);
    @(posedge pclk);
    #4;
    presetn = 1'b1;
    apb_access(1'b0, ADDR_CTRL, 32'h0, value, error, completed, start_edge, end_edge);
    checks++;
    if (!completed || error !== 1'b0 || value !== mirror[ADDR_CTRL])
      fail($sformatf("access at the first pclk edge after presetn: PSLVERR %b data %08h", error, value));
    apb_read(ADDR_FIFO_LEVEL);
    apb_read(ADDR_STATUS);
    check_irq("after presetn");
    stop_all();

    // measure an undisturbed write
    apb_access(1'b1, ADDR_TABLE_DATA_LO, 32'h0F0F_0F0F, value, error, completed, start_edge, end_edge);
    length = access_cycles;

    // presetn at every phase of a pending write: it lands whole or not at all
    for (int phase = 0; phase <= 2 * (length + 2); phase++) begin
      old_value = (phase % 2) ? 32'hA5A5_3C3C : 32'h0F0F_F0F0;
      new_value = ~old_value;
      apb_write(ADDR_TABLE_DATA_LO, old_value);
      apb_write(ADDR_TABLE_DATA_HI, 32'h7654_3210);
      fork
        apb_access(1'b1, ADDR_TABLE_DATA_LO, new_value, value, error, completed, start_edge, end_edge);
        begin
          @(negedge pclk);
          repeat (phase / 2) @(negedge pclk);
          if (phase % 2)
            #(pclk_half_ns + 1.3);
          else
            #0.7;
          presetn = 1'b0;
          wait_pclk(3);
          presetn = 1'b1;
        end
      join
      wait_pclk(2);
      apb_access(1'b0, ADDR_TABLE_DATA_LO, 32'h0, value, error, completed, start_edge, end_edge);
      checks++;
      if (error || (value !== old_value && value !== new_value))
        fail($sformatf("write cut by presetn at phase %0d left %08h (old %08h, new %08h)", phase, value,
                       old_value, new_value));
      mirror[ADDR_TABLE_DATA_LO] = value;
      apb_read(ADDR_TABLE_DATA_HI);
      apb_read(ADDR_CTRL);
    end
    settle();
  endtask

  // Register map, table rules, flags and interrupt
  task automatic test_registers();
    logic [11:0] unmapped [7] = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h100, 12'h801, 12'hFFC};
    // read and write of every field, and the unused addresses
    apb_write(ADDR_CTRL, 32'hFFFF_FFF0);
    apb_read(ADDR_CTRL);
    apb_read(12'h003);
    apb_write(ADDR_CTRL, 32'h0000_0000);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_read(ADDR_IRQ_ENABLE);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_SSC_STEP, 32'hFFFF_0017);
    apb_read(ADDR_SSC_STEP);
    apb_write(ADDR_SSC_LIMIT, 32'hFFFF_82BC);
    apb_read(ADDR_SSC_LIMIT);
    apb_write(ADDR_TABLE_DATA_HI, 32'hDEAD_BEEF);
    apb_read(ADDR_TABLE_DATA_HI);
    apb_read(ADDR_TABLE_WRITE);
    apb_read(ADDR_FIFO_LEVEL);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(unmapped[i]);
    end
    for (logic [11:0] a = 0; a < 12'h030; a += 4)
      if (a != ADDR_STATUS && a != ADDR_FIFO_LEVEL)
        apb_read(a);
    apb_write(ADDR_SSC_LIMIT, ssc_units(700));
    apb_write(ADDR_CTRL, 32'h0002_0100);

    // underflow: idle words, then set wins over a clear
    apb_read(ADDR_STATUS);
    set_run(4'h3, 1'b0);
    wait_clk(30);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h0000_0010);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq("underflow");
    apb_write(ADDR_IRQ_ENABLE, 32'h6);
    check_irq("underflow masked");
    set_run(4'h0, 1'b0);
    wait_clk(30);
    apb_write(ADDR_STATUS, 32'h0000_0FF0);
    apb_read(ADDR_STATUS);
    check_irq("flags cleared");

    // marker: held while stopped, set when its first word goes out
    source(3, 2, 2, 100, 0, 0);
    wait_clk(10);
    source(1, 4, 4, 100, 0, 100);
    wait_clk(20);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_IRQ_ENABLE, 32'h2);
    check_irq("marker held");
    set_run(4'hF);
    wait_clk(40);
    apb_read(ADDR_STATUS);
    check_irq("marker");
    stop_all();
    apb_write(ADDR_STATUS, 32'h0000_0030);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);

    // table write while a channel runs is refused, a stopped channel takes it
    table_write(2, 1'b1, 8'd3, {32'd0, 16'd0, 16'd900});
    set_run(4'h4, 1'b0, 0);
    wait_clk(20);
    table_write(2, 1'b1, 8'd3, {32'd0, 16'h8000, 16'h7000}, 1'b1);
    table_write(2, 1'b0, 8'd3, 64'h7F7F_7F7F_7F7F_7F7F, 1'b1);
    table_write(1, 1'b1, 8'd3, {32'd0, 16'd200, 16'd1500});
    source(30, 0, 1, 100, 3);
    wait_clk(80);
    stop_all();
    apb_read(ADDR_STATUS);
    // the next run reads the new entries
    table_write(2, 1'b1, 8'd3, {32'd0, 16'd100, 16'd1800});
    set_run(4'h6, 1'b1, 1);
    source(30, 0, 2, 100, 3);
    wait_clk(120);
    stop_all();

    // collisions on channel 0 only: rising edges pushed 1.1 slot late onto falling ones
    table_write(0, 1'b1, 8'd17, {32'd0, 16'd0, 16'd4506});
    table_write(0, 1'b0, 8'd17, 64'd0);
    for (int n = 1; n < 4; n++) begin
      table_write(n, 1'b1, 8'd17, 64'd0);
      table_write(n, 1'b0, 8'd17, 64'd0);
    end
    apb_write(ADDR_STATUS, 32'h0000_0FF0);
    apb_write(ADDR_CTRL, 32'h0000_0000);
    for (int v = 0; v < 8; v++) begin
      logic [191:0] vector;
      vector = '0;
      for (int n = 0; n < 4; n++) begin
        vector[40*n +: 32] = random_formats(1);
        vector[40*n + 32 +: 8] = 8'd17;
      end
      vector[175:160] = 16'(v % 3);
      push_vector(vector);
    end
    set_run(4'hF, 1'b0, 0);
    wait_clk(40);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_IRQ_ENABLE, 32'h4);
    check_irq("collision");
    set_run(4'h0, 1'b0, 0);
    wait_clk(30);
    apb_read(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h0000_0100);
    apb_read(ADDR_STATUS);
    check_irq("collision cleared");
    apb_write(ADDR_STATUS, 32'h0000_0FF0);
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
    check_irq("all enabled, no flag");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    collision_trials();
    boundary_positions();
    settle();
  endtask

  // Offer one vector and wait until it is accepted
  task automatic push_vector(logic [191:0] vector);
    source_vector = vector;
    source_holding = 1'b1;
    while (source_holding)
      wait_clk(1);
  endtask

  // Each kind of collision on each channel alone, and none. Timing set 17 is clean,
  // 64 moves rising edges 1.1 slot late and 128 moves them 1.5 slot late. Kind 4
  // sends an overflowing edge into a slot whose own slot holds, which is no collision.
  // Kinds 5 and 6 move edges far both ways (falling 1.1 slot early on timing set 255,
  // rising 5 slots late and falling 5 early on timing set 3), so that edges of every
  // slot meet held slots and the overflow register; only the model judges them.
  task automatic collision_trials();
    logic [191:0] vector;
    logic [31:0] value;
    logic [31:0] high_at_15;
    logic [31:0] low_at_0;
    logic [31:0] low_at_7;
    high_at_15 = {FORMAT_HIGH, {15{FORMAT_HOLD}}};
    low_at_0 = {{15{FORMAT_HOLD}}, FORMAT_LOW};
    low_at_7 = {{8{FORMAT_HOLD}}, FORMAT_LOW, {7{FORMAT_HOLD}}};
    for (int n = 0; n < 4; n++) begin
      table_write(n, 1'b1, 8'd17, 64'd0);
      table_write(n, 1'b0, 8'd17, 64'd0);
      table_write(n, 1'b1, 8'd64, {32'd0, 16'd0, 16'd4506});
      table_write(n, 1'b0, 8'd64, 64'd0);
      table_write(n, 1'b1, 8'd128, {32'd0, 16'd0, 16'd6144});
      table_write(n, 1'b0, 8'd128, 64'd0);
      table_write(n, 1'b1, 8'd255, {32'd0, -16'sd4506, 16'd0});
      table_write(n, 1'b1, 8'd3, {32'd0, -16'sd20480, 16'd20480});
    end
    for (int kind = 0; kind < 7; kind++)
      for (int channel = 0; channel < 4; channel++) begin
        apb_write(ADDR_STATUS, 32'h0000_0FF0);
        for (int v = 0; v < ((kind < 5) ? 6 : 40); v++) begin
          vector = '0;
          for (int n = 0; n < 4; n++) begin
            vector[40*n +: 32] = random_formats((v % 2) ? 1 : 0);
            vector[40*n + 32 +: 8] = 8'd17;
          end
          case (kind)
            1, 3: vector[40*channel + 32 +: 8] = 8'd64;
            2, 4: begin
              // a late rising edge in slot 15 overflows into output slot 0
              vector[40*channel +: 32] = (v % 2) ? ((kind == 2) ? low_at_0 : low_at_7) : high_at_15;
              vector[40*channel + 32 +: 8] = 8'd128;
            end
            5, 6: begin
              vector[40*channel +: 32] = random_formats($urandom_range(0, 2));
              vector[40*channel + 32 +: 8] = (kind == 5) ? 8'd255 : 8'd3;
            end
            default: ;
          endcase
          if (kind == 1 && v % 2 == 0)
            vector[40*channel +: 32] = random_formats(2);
          vector[175:160] = 16'(v % 2);
          push_vector(vector);
        end
        set_run(4'hF, 1'b0, (kind == 3) ? 16 : 0);
        wait_clk(40);
        set_run(4'h0, 1'b0, 0);
        wait_clk(30);
        apb_check_read(ADDR_STATUS, value);
        checks++;
        if (kind < 5 && value[11:8] !== ((kind == 0 || kind == 4) ? 4'h0 : 4'(1 << channel)))
          fail($sformatf("collision kind %0d on channel %0d: COLLISION reads %1h", kind, channel, value[11:8]));
      end
  endtask

  // Positions just below and above a fine-code boundary: with clean tables, a start
  // offset of 0 and SSC offsets stepping through 1, 0, -1, slot k lands k units of
  // 2^-F away from a whole slot.
  task automatic boundary_positions();
    logic [191:0] vector;
    apb_write(ADDR_SSC_STEP, 32'd1);
    apb_write(ADDR_SSC_LIMIT, 32'd1);
    for (int v = 0; v < 24; v++) begin
      vector = '0;
      for (int n = 0; n < 4; n++) begin
        vector[40*n +: 32] = random_formats((v % 3 == 0) ? 0 : 1);
        vector[40*n + 32 +: 8] = 8'd17;
      end
      vector[175:160] = 16'(v % 3);
      push_vector(vector);
    end
    set_run(4'hF, 1'b1, 0);
    wait_clk(60);
    stop_all();
  endtask

  // Stops in mid-pattern, channels started one by one, short repeat counts
  task automatic test_stop();
    source(200, 0, 12, 100, 3);
    wait_clk(40);
    for (int r = 0; r < 6; r++) begin
      set_run(4'hF, r[0], r * 3);
      wait_clk(15 + 7 * r);
      set_run(4'h0, r[0]);
      wait_clk(5 + 3 * r);
      apb_read(ADDR_STATUS);
    end
    set_run(4'h5, 1'b1, 4);
    wait_clk(40);
    set_run(4'hF, 1'b1, 4);
    wait_clk(40);
    set_run(4'hA, 1'b1, 4);
    wait_clk(40);
    set_run(4'hF, 1'b1, 4);
    source(300, 0, 0, 60, 2);
    wait_clk(200);
    stop_all();
    apb_read(ADDR_STATUS);
    settle();
  endtask

  // One CTRL write sets SSC_EN with a change of RUN while the expander runs: a channel
  // starts, a channel stops, or every channel stops and a later run starts. Each case
  // begins from a run without SSC, so the profile starts from s = 0 and direction up.
  // With ssc_before set, the run before has SSC on and the stop clears SSC_EN in the
  // middle of the profile, so the later run checks that the clear reset the profile.
  task automatic ssc_case(logic [3:0] run_before, logic [3:0] run_after, int anchor_channel,
                          logic anchor_on_stop, logic [3:0] channels, int offset, int settle_cycles,
                          logic ssc_before = 1'b0);
    int waited;
    ssc_case_name = $sformatf("RUN %1h to %1h with SSC_EN %s", run_before, run_after,
                              ssc_before ? string'("cleared") : string'("set"));
    if (run_after == 4'h0)
      ssc_case_name = {ssc_case_name, ", then RUN 1 with SSC_EN"};
    set_run(run_before, ssc_before, offset);
    wait_clk(settle_cycles);
    ssc_anchor_channel = anchor_channel;
    ssc_anchor_on_stop = anchor_on_stop;
    ssc_channels = channels;
    ssc_offset = offset;
    ssc_previous_transition = '0;
    if (run_after == 4'h0) begin
      // SSC_EN changes with the stop; the profile must not move while the expander stands
      set_run(4'h0, !ssc_before, offset);
      wait_clk(settle_cycles);
      ssc_stage = 1;
      set_run(4'h1, 1'b1, offset);
    end else begin
      ssc_stage = 1;
      set_run(run_after, 1'b1, offset);
    end
    waited = 0;
    while (ssc_stage != 0 && waited < 100) begin
      wait_clk(1);
      waited++;
    end
    checks++;
    if (ssc_stage != 0) begin
      fail($sformatf("no output word of the SSC write seen (RUN %1h to %1h)", run_before, run_after));
      ssc_stage = 0;
    end
    wait_clk(30);
    set_run(4'h0, 1'b0, offset);
    wait_clk(20);
  endtask

  // One CTRL write clears SSC_EN while the expander runs with SSC on: RUN stays, channel 1
  // starts or channel 1 stops. With RUN unchanged no output shows the edge at which the
  // write lands, so the first word with s = 0 is found by its fine codes and must come
  // within the cycles at which the write can land.
  task automatic ssc_clear_case(clear_kind_t kind, int offset, int settle_cycles);
    logic [3:0] run_before;
    logic [3:0] run_after;
    logic [31:0] read_data;
    logic error;
    logic completed;
    int start_edge;
    int end_edge;
    int waited;
    case (kind)
      CLEAR_CHANNEL_STARTS: begin
        run_before = 4'h1;
        run_after = 4'h3;
      end
      CLEAR_CHANNEL_STOPS: begin
        run_before = 4'h3;
        run_after = 4'h1;
      end
      default: begin
        run_before = 4'h3;
        run_after = 4'h3;
      end
    endcase
    clear_case_name = $sformatf("RUN %1h to %1h with SSC_EN cleared", run_before, run_after);
    set_run(run_before, 1'b1, offset);
    wait_clk(settle_cycles);

    clear_kind = kind;
    clear_offset = offset;
    clear_channels = run_after;
    clear_starting = run_after & ~run_before;
    clear_previous_transition = '0;
    clear_stage = 1;
    apb_access(1'b1, ADDR_CTRL, {11'd0, 5'(offset), 7'd0, 1'b0, 4'd0, run_after}, read_data, error,
               completed, start_edge, end_edge);
    checks++;
    if (!completed || error)
      fail($sformatf("%s: CTRL write completed %b PSLVERR %b", clear_case_name, completed, error));
    waited = 0;
    while (clear_stage != 0 && waited < 100) begin
      wait_clk(1);
      waited++;
    end

    checks++;
    if (clear_stage != 0) begin
      fail($sformatf("%s: no output words with s = 0 seen", clear_case_name));
      clear_stage = 0;
    end else if (clear_first_cycle < start_edge || clear_first_cycle > end_edge + 3) begin
      fail($sformatf("%s: first word with s = 0 at expander cycle %0d, the write lands from %0d to %0d",
                     clear_case_name, clear_first_cycle, start_edge, end_edge + 3));
    end
    set_run(4'h0, 1'b0, offset);
    wait_clk(20);
  endtask

  task automatic test_ssc_enable();
    int offsets [3] = '{2, 5, 1};
    apb_write(ADDR_CTRL, 32'h0);
    for (int n = 0; n < 2; n++) begin
      table_write(n, 1'b0, 8'd0, 64'd0);
      table_write(n, 1'b1, 8'd0, 64'd0);
    end
    apb_write(ADDR_SSC_STEP, 32'h7FFF);
    apb_write(ADDR_SSC_LIMIT, 32'h7FFF);
    ssc_second_offset = 32'h7FFF;
    source(-1, 0, 0, 100, 4);
    wait_clk(20);
    // the pclk phase against clk differs from round to round
    for (int round = 0; round < 3; round++) begin
      ssc_case(4'h1, 4'h3, 1, 1'b0, 4'h3, offsets[round], 30 + 3 * round);
      ssc_case(4'h3, 4'h1, 1, 1'b1, 4'h1, offsets[round], 31 + 3 * round);
      ssc_case(4'h1, 4'h0, 0, 1'b0, 4'h1, offsets[round], 32 + 3 * round);
    end

    // SSC_EN cleared while the expander runs with SSC on. A step of 0x7FFF against a limit
    // of 0x4000 keeps every offset after a run's first word at least 0x3FFF from 0, so a
    // word that wrongly carries one spreads the fine codes across its slots.
    apb_write(ADDR_SSC_LIMIT, 32'h4000);
    ssc_second_offset = 32'h4000;
    for (int round = 0; round < 3; round++) begin
      ssc_clear_case(CLEAR_RUN_KEPT, offsets[round], 30 + 5 * round);
      ssc_clear_case(CLEAR_CHANNEL_STARTS, offsets[round], 31 + 5 * round);
      ssc_clear_case(CLEAR_CHANNEL_STOPS, offsets[round], 32 + 5 * round);
      ssc_case(4'h1, 4'h0, 0, 1'b0, 4'h1, offsets[round], 33 + 5 * round, 1'b1);
    end

    source(0);
    set_run(4'h1, 1'b0, 0);
    stop_all();
    settle();
    $display("SSC set cases %0d, SSC clear cases %0d, vector words with SSC %0d", ssc_anchors, clear_cases,
             ssc_words);
    checks++;
    if (ssc_anchors != 12 || clear_cases != 9 || ssc_words < 300)
      fail($sformatf("SSC set cases %0d of 12, clear cases %0d of 9, %0d vector words with SSC of at least 300",
                     ssc_anchors, clear_cases, ssc_words));
  endtask

  // Repeat fields 0 and 0xFFFF
  task automatic test_repeat();
    source(20, 0, 0, 100, 0);
    wait_clk(30);
    set_run(4'hF);
    wait_clk(40);
    stop_all();
    source(2, 0, 0, 100, 0);
    wait_clk(10);
    source(1, 16'hFFFF, 16'hFFFF, 100, 1);
    wait_clk(10);
    source(3, 0, 1, 100, 0);
    wait_clk(10);
    // An SSC step of one unit makes the phase at word n equal to 16 n (n - 1) / 2, which
    // passes within 16 and 32 units below a fine-code boundary (n = 8102, 7572 and more).
    // Positions then wrap modulo 32 slots, as specified.
    apb_write(ADDR_SSC_STEP, 32'd1);
    apb_write(ADDR_SSC_LIMIT, 32'd32767);
    set_run(4'hF, 1'b1, 0);
    wait_clk(65536 + 100);
    apb_read(ADDR_FIFO_LEVEL);
    stop_all();
    apb_read(ADDR_STATUS);
    settle();
  endtask

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      history_and[i] = '0;
      history_or[i] = '0;
      level_low[i] = 0;
      level_high[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    start_up();
    case (test_name)
      "workload": test_workload();
      "drain": begin
        test_drain();
        test_order();
      end
      "stop": test_stop();
      "repeat": test_repeat();
      "word_reset": test_word_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "ssc_enable": test_ssc_enable();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("checks %0d (status %0d, level %0d)", checks, status_checks, level_checks);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(3_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
