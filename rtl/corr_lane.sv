// Multiply-accumulate lane of the correlator, one template phase per group.
module corr_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] weight,    // template tap h[t]
  input  logic signed [13:0] sample,    // window sum s[t]
  input  logic               restart,   // tap 0 is in multiply stage 1
  output logic signed [33:0] total
);

  // OPERAND REGISTERS
  logic signed [15:0] weight_q;
  logic signed [13:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_q <= '0;
      sample_q <= '0;
    end else begin
      weight_q <= weight;
      sample_q <= sample;
    end
  end

  // MULTIPLY STAGE 1
  // The weight is split into a signed high byte and an unsigned low byte so
  // that each partial product fits one cycle at the slow corner.
  logic signed [8:0]  weight_low;
  logic signed [7:0]  weight_high;
  logic signed [22:0] part_low;
  logic signed [21:0] part_high;

  assign weight_low = signed'({1'b0, weight_q[7:0]});
  assign weight_high = weight_q[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_low <= '0;
      part_high <= '0;
    end else begin
      part_low <= 23'(sample_q) * 23'(weight_low);
      part_high <= 22'(sample_q) * 22'(weight_high);
    end
  end

  // MULTIPLY STAGE 2
  // The restart mark is registered in every lane, so that its fan-out over
  // the accumulator stays local.
  logic signed [29:0] product;
  logic               product_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_restart <= 1'b0;
    end else begin
      product <= (30'(part_high) <<< 8) + 30'(part_low);
      product_restart <= restart;
    end
  end

  // ACCUMULATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (product_restart) begin
      total <= 34'(product);
    end else begin
      total <= total + 34'(product);
    end
  end

endmodule
