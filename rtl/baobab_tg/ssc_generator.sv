// SSC profile generator: a clamped triangle between -LIMIT and +LIMIT.
// At each edge where the expander loads a word, we register the present offset
// beside that word (0 while SSC_EN is clear) and then move the offset by STEP,
// turning at the limit it reaches or passes. Enable and advance are the CTRL
// values that the expander sees at the same edge, so every word's offset follows
// the CTRL value that decided the word. The sums are 18 bits wide, so none overflows.
module ssc_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        advance,
  input  logic [15:0] step,
  input  logic [14:0] limit,
  output logic [15:0] word_offset
);

  logic [15:0]        offset;
  logic               falling;
  logic signed [17:0] present;
  logic signed [17:0] step_wide;
  logic signed [17:0] limit_wide;
  logic signed [17:0] moved;
  logic signed [17:0] bound;
  logic               reached;
  logic               update;
  logic               profile_clk;
  logic               word_clk;

  // Next offset
  assign present = 18'(signed'(offset));
  assign step_wide = signed'({2'b00, step});
  assign limit_wide = signed'({3'b000, limit});
  assign moved = falling ? present - step_wide : present + step_wide;
  assign bound = falling ? -limit_wide : limit_wide;
  assign reached = falling ? (moved <= bound) : (moved >= bound);

  // Clock runs for a word, or until a cleared generator is back at 0
  assign update = enable ? advance : ((offset != 16'd0) | falling);

  clock_gate u_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_en),
    .gated_clk(profile_clk)
  );

  always_ff @(posedge profile_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 16'd0;
      falling <= 1'b0;
    end else if (!enable) begin
      offset <= 16'd0;
      falling <= 1'b0;
    end else if (reached) begin
      offset <= 16'(bound);
      falling <= !falling;
    end else begin
      offset <= 16'(moved);
    end
  end

  // Offset of the word loaded at this edge
  clock_gate u_word_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_offset <= 16'd0;
    end else begin
      word_offset <= enable ? offset : 16'd0;
    end
  end

endmodule
