// APB registers in the word domain, and this domain's side of the four-phase handshake.
// The acknowledge follows the synchronized request one cycle later, and an access
// is served in the cycle where the request is up and the acknowledge still down.
// The acknowledge resets to 1 and stays 1 until the request synchronizer holds a
// sample taken after the reset, so after a word reset a request is ignored until
// it has been seen low.
module register_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic [3:0]  run,
  output logic        ssc_enable,
  output logic [4:0]  start_offset,
  output logic [15:0] ssc_step,
  output logic [14:0] ssc_limit,
  output logic [3:0]  table_load,
  output logic [63:0] table_entry,
  input  logic [8:0]  fifo_level,
  input  logic        underflow,
  input  logic        marker,
  input  logic [3:0]  word_run,
  input  logic [3:0]  pipeline_busy,
  input  logic [3:0]  collision,
  output logic        irq
);

  // Word addresses
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_FIFO_LEVEL = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDRESS_SSC_STEP = 10'h004;
  localparam logic [9:0] ADDRESS_SSC_LIMIT = 10'h005;
  localparam logic [9:0] ADDRESS_TABLE_LOW = 10'h008;
  localparam logic [9:0] ADDRESS_TABLE_HIGH = 10'h009;
  localparam logic [9:0] ADDRESS_TABLE_WRITE = 10'h00A;

  logic        request_seen;
  logic        access;
  logic        write_access;
  logic        listed;
  logic [31:0] read_value;
  logic [3:0]  busy;
  logic [1:0]  channel;
  logic        table_refused;
  logic        table_accept;
  logic        control_write;
  logic        step_write;
  logic        limit_write;
  logic        low_write;
  logic        high_write;
  logic        status_write;
  logic        underflow_flag;
  logic        marker_flag;
  logic [3:0]  collision_flag;
  logic [2:0]  irq_enable;
  logic [31:0] table_low;
  logic [31:0] table_high;
  logic        response_clk;
  logic        control_clk;
  logic        step_clk;
  logic        limit_clk;
  logic        low_clk;
  logic        high_clk;
  logic [1:0]  settled;
  logic        reset_seen_n;

  // Handshake
  // A word reset may reach these registers at different times around one edge.
  // Each of them then moves only towards no access (request seen 0, acknowledge
  // 1), so the reset can cut an access short but never serve one, such as the
  // previous access again.
  bit_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  // The synchronizer holds a sample of the request from the second edge after
  // the release on, and the acknowledge follows it from the third.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 2'b00;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_seen | !settled[1];
    end
  end

  assign access = request_seen & !acknowledge;
  assign write_access = access & request_write;

  // Channel state for table writes. A word that has just left the broadcast
  // registers shows in the partition's registered busy two cycles later; two
  // accesses are always further apart than that, so a stop can't slip through.
  // A word reset clears this state asynchronously. It can then let a table write
  // that it cuts through to a running channel, which the reset stops; that write
  // carries its own whole entry, and the partition drops it if it still sees the
  // channel busy.
  assign busy = run | word_run | pipeline_busy;
  assign channel = request_data[13:12];
  assign table_refused = request_write & (request_address == ADDRESS_TABLE_WRITE) & busy[channel];
  assign table_accept = write_access & (request_address == ADDRESS_TABLE_WRITE) & !busy[channel];

  // The acknowledge rises with the table-write pulse and needs three pclk edges
  // to end the access, about eight clk cycles, by which time the partition has
  // written its table.
  for (genvar n = 0; n < 4; n++) begin : g_table_load
    assign table_load[n] = table_accept & (channel == 2'(n));
  end

  assign table_entry = {table_high, table_low};

  // Read values
  always_comb begin
    listed = 1'b1;
    read_value = 32'd0;
    case (request_address)
      ADDRESS_CTRL: read_value = {11'd0, start_offset, 7'd0, ssc_enable, 4'd0, run};
      ADDRESS_STATUS: read_value = {20'd0, collision_flag, 2'd0, marker_flag, underflow_flag, busy};
      ADDRESS_FIFO_LEVEL: read_value = {23'd0, fifo_level};
      ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      ADDRESS_SSC_STEP: read_value = {16'd0, ssc_step};
      ADDRESS_SSC_LIMIT: read_value = {17'd0, ssc_limit};
      ADDRESS_TABLE_LOW: read_value = table_low;
      ADDRESS_TABLE_HIGH: read_value = table_high;
      ADDRESS_TABLE_WRITE: read_value = 32'd0;
      default: listed = 1'b0;
    endcase
  end

  // Response, held while the acknowledge is up
  clock_gate u_response_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
    response_error <= !listed | table_refused;
  end

  // Control
  assign control_write = write_access & (request_address == ADDRESS_CTRL);

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_write),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 4'd0;
      ssc_enable <= 1'b0;
      start_offset <= 5'd0;
    end else begin
      run <= request_data[3:0];
      ssc_enable <= request_data[8];
      start_offset <= request_data[20:16];
    end
  end

  // SSC profile
  assign step_write = write_access & (request_address == ADDRESS_SSC_STEP);
  assign limit_write = write_access & (request_address == ADDRESS_SSC_LIMIT);

  clock_gate u_step_gate (
    .clk(clk),
    .enable(step_write),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  clock_gate u_limit_gate (
    .clk(clk),
    .enable(limit_write),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      ssc_step <= 16'd0;
    end else begin
      ssc_step <= request_data[15:0];
    end
  end

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ssc_limit <= 15'd0;
    end else begin
      ssc_limit <= request_data[14:0];
    end
  end

  // Table data window
  // A table write carries these registers to the partition's SRAM pins, so they
  // change only at clk edges: the word reset clears them synchronously, through
  // a flop that samples it, from the second edge of the reset on. A reset that
  // cuts a table write then sends the whole entry or no write.
  always_ff @(posedge clk) begin
    reset_seen_n <= rst_n;
  end

  assign low_write = write_access & (request_address == ADDRESS_TABLE_LOW);
  assign high_write = write_access & (request_address == ADDRESS_TABLE_HIGH);

  clock_gate u_low_gate (
    .clk(clk),
    .enable(low_write | !reset_seen_n),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  clock_gate u_high_gate (
    .clk(clk),
    .enable(high_write | !reset_seen_n),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!reset_seen_n) begin
      table_low <= 32'd0;
    end else begin
      table_low <= request_data;
    end
  end

  always_ff @(posedge high_clk) begin
    if (!reset_seen_n) begin
      table_high <= 32'd0;
    end else begin
      table_high <= request_data;
    end
  end

  // Status flags, where a set beats a clear in the same cycle
  assign status_write = write_access & (request_address == ADDRESS_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_flag <= 1'b0;
      marker_flag <= 1'b0;
      collision_flag <= 4'd0;
    end else begin
      underflow_flag <= underflow | (underflow_flag & !(status_write & request_data[4]));
      marker_flag <= marker | (marker_flag & !(status_write & request_data[5]));
      collision_flag <= collision | (collision_flag & ~({4{status_write}} & request_data[11:8]));
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 3'd0;
      irq <= 1'b0;
    end else begin
      if (write_access & (request_address == ADDRESS_IRQ_ENABLE)) begin
        irq_enable <= request_data[2:0];
      end
      irq <= (underflow_flag & irq_enable[0]) | (marker_flag & irq_enable[1]) | ((|collision_flag) & irq_enable[2]);
    end
  end

endmodule
