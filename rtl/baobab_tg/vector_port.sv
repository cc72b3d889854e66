// Vector port: input registers, registered ready and a two-entry skid buffer.
// The input registers (T0) load every cycle, and a vector that the FIFO does
// not consume in the next cycle drops into the skid buffer. Ready is computed
// as if every offered vector were taken, so it never depends on vec_valid
// combinationally, and the skid buffer covers the one vector still arriving.
module vector_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         vec_valid,
  input  logic [176:0] vec_data,
  output logic         vec_ready,
  output logic         arrival,
  output logic         candidate_valid,
  output logic [176:0] candidate,
  input  logic         consume
);

  logic         input_valid;
  logic [176:0] input_data;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [176:0] skid_first;
  logic [176:0] skid_second;
  logic         first_load;
  logic         second_load;
  logic         first_clk;
  logic         second_clk;
  logic         reset_seen_n;

  // Reset as the FIFO's decisions see it
  always_ff @(posedge clk) begin
    reset_seen_n <= rst_n;
  end

  // Input registers
  // The FIFO's macro pin registers decide from the valid and the skid count,
  // so both clear at the edge after the sampled reset rather than asynchronously.
  always_ff @(posedge clk) begin
    input_valid <= reset_seen_n & vec_valid & vec_ready;
    input_data <= vec_data;
  end

  assign arrival = input_valid;

  // Oldest waiting vector
  assign candidate_valid = (skid_count != 2'd0) | input_valid;
  assign candidate = (skid_count != 2'd0) ? skid_first : input_data;

  // Skid buffer
  assign skid_count_next = skid_count + 2'(input_valid) - 2'(consume);
  assign first_load = consume ? (skid_count != 2'd0) : (skid_count == 2'd0) & input_valid;
  assign second_load = input_valid & (skid_count_next == 2'd2);

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    skid_first <= (skid_count == 2'd2) ? skid_second : input_data;
  end

  always_ff @(posedge second_clk) begin
    skid_second <= input_data;
  end

  always_ff @(posedge clk) begin
    skid_count <= reset_seen_n ? skid_count_next : 2'd0;
  end

  // A vector accepted now lands in the input registers one cycle later, so
  // ready assumes that any offer in this cycle is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & !vec_ready);
    end
  end

endmodule
