// Least-squares amplitude and baseline of each electrode at the peak phase.
module fitter #(
  parameter int LANES = 8   // 8 or 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     peak_done,
  input  logic [5:0]               peak_index,
  input  logic                     bunch_set,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]              win_word,      // head of the window, x_e[t] in 47:0
  // verilator lint_on UNUSEDSIGNAL
  output logic                     win_rotate,
  output logic                     win_release,
  output logic                     tpl_rd_en,
  output logic [7:0]               tpl_rd_addr,   // {set, group, tap}, right-aligned
  input  logic [LANES/4-1:0][63:0] tpl_rdata,
  output logic                     fit_rd_en,
  output logic [8:0]               fit_rd_addr,   // {set, phase, electrode}
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]              fit_rdata,     // c3, c2, c1 in 62:0
  // verilator lint_on UNUSEDSIGNAL
  output logic                     fit_done,
  output logic [3:0][13:0]         amp,
  output logic [3:0][13:0]         base
);

  localparam int LANE_BITS = $clog2(LANES);

  // SCHEDULE
  // Steps count cycles from peak_done. Template words and fit constants
  // arrive two cycles after their request. Each fit word is read twice, once
  // for the amplitude and once for the baseline, so that no copy of it is
  // kept. The window is released after the last fit read, so the next bunch
  // can never meet this one at the template or fit macros.
  localparam logic [5:0] TAP_READ = 6'd1;
  localparam logic [5:0] TAP_USE = 6'd3;
  localparam logic [5:0] FIT_READ = 6'd19;
  localparam logic [5:0] TERM_USE = 6'd21;
  localparam logic [5:0] RELEASE = 6'd27;
  localparam logic [5:0] LAST_STEP = 6'd32;

  logic                 busy;
  logic [5:0]           step;
  logic                 set;
  logic [5:0]           phase;
  logic [5:0]           tap_read;
  logic [5:0]           tap_use;
  logic [5:0]           fit_read;
  logic [5:0]           term_use;
  logic                 tap_use_valid;
  logic                 term_use_valid;
  logic [LANE_BITS-1:0] lane;

  assign busy = step != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 6'd0;
      set <= 1'b0;
      phase <= 6'd0;
    end else if (peak_done & ~busy) begin
      step <= 6'd1;
      set <= bunch_set;
      phase <= peak_index;
    end else if (step == LAST_STEP) begin
      step <= 6'd0;
    end else if (busy) begin
      step <= step + 6'd1;
    end
  end

  // The next peak cannot come before this fit ends.
  assert property (@(posedge clk) peak_done |-> !busy);

  assign tap_read = step - TAP_READ;
  assign tap_use = step - TAP_USE;
  assign fit_read = step - FIT_READ;
  assign term_use = step - TERM_USE;
  assign tap_use_valid = tap_use < 6'd16;
  assign term_use_valid = term_use < 6'd8;
  assign lane = phase[LANE_BITS-1:0];

  // MEMORY AND WINDOW REQUESTS
  assign tpl_rd_en = tap_read < 6'd16;
  assign tpl_rd_addr = 8'({set, phase[5:LANE_BITS], tap_read[3:0]});
  assign win_rotate = tap_use_valid;
  assign fit_rd_en = fit_read < 6'd8;
  assign fit_rd_addr = {set, phase, fit_read[2:1]};
  assign win_release = step == RELEASE;
  assign fit_done = step == LAST_STEP;

  // DATAPATH CLOCK
  // The datapath is clocked only while a fit runs. Registers that must hold
  // within the run have their own enables as well.
  logic fit_clk;

  clock_gate u_fit_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (fit_clk)
  );

  // TAP PIPELINE CONTROL
  logic operand_valid;
  logic operand_first;
  logic part_valid;
  logic part_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      part_valid <= 1'b0;
      part_first <= 1'b0;
    end else begin
      operand_valid <= tap_use_valid;
      operand_first <= tap_use == 6'd0;
      part_valid <= operand_valid;
      part_first <= operand_first;
    end
  end

  // TAP OPERANDS
  // The peak phase's tap is lane slot (phase mod LANES) of the word read.
  logic [LANES*16-1:0] tpl_flat;
  logic signed [15:0]  weight;
  logic [47:0]         samples;

  assign tpl_flat = tpl_rdata;

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
      samples <= '0;
    end else begin
      weight <= tpl_flat[16*lane +: 16];
      samples <= win_word[47:0];
    end
  end

  // ELECTRODE SUMS
  // H_e = sum of h[t] x_e[t] and X_e = sum of x_e[t]. The products are split
  // on the weight's low byte as in the correlator lanes, and the two parts
  // are added into the sum in one step.
  logic signed [8:0]  weight_low;
  logic signed [7:0]  weight_high;
  logic signed [31:0] weighted [4];
  logic signed [15:0] total [4];

  assign weight_low = signed'({1'b0, weight[7:0]});
  assign weight_high = weight[15:8];

  for (genvar e = 0; e < 4; e++) begin : g_electrode
    logic signed [11:0] sample;
    logic signed [20:0] part_low;
    logic signed [19:0] part_high;

    assign sample = samples[12*e +: 12];

    always_ff @(posedge fit_clk or negedge rst_n) begin
      if (!rst_n) begin
        part_low <= '0;
        part_high <= '0;
      end else begin
        part_low <= 21'(sample) * 21'(weight_low);
        part_high <= 20'(sample) * 20'(weight_high);
      end
    end

    always_ff @(posedge fit_clk or negedge rst_n) begin
      if (!rst_n) begin
        total[e] <= '0;
      end else if (operand_valid) begin
        total[e] <= (operand_first ? 16'sd0 : total[e]) + 16'(sample);
      end
    end

    always_ff @(posedge fit_clk or negedge rst_n) begin
      if (!rst_n) begin
        weighted[e] <= '0;
      end else if (part_valid) begin
        weighted[e] <= (part_first ? 32'sd0 : weighted[e]) + (32'(part_high) <<< 8) + 32'(part_low);
      end
    end
  end

  // NORMALIZATION OPERANDS
  // Term 2e gives A_e from c1 G_e - c2 X_e and term 2e+1 gives B_e from
  // c3 X_e - c2 G_e, where G_e = H_e >>> 14.
  logic [1:0]         term_electrode;
  logic               term_baseline;
  logic signed [20:0] coef1;
  logic signed [20:0] coef2;
  logic signed [20:0] coef3;
  logic signed [17:0] scaled;
  logic signed [17:0] summed;
  logic               term_valid;
  logic [2:0]         term;
  logic signed [20:0] first_coef;
  logic signed [17:0] first_value;
  logic signed [20:0] second_coef;
  logic signed [17:0] second_value;

  assign term_electrode = term_use[2:1];
  assign term_baseline = term_use[0];
  assign coef1 = fit_rdata[20:0];
  assign coef2 = fit_rdata[41:21];
  assign coef3 = fit_rdata[62:42];
  assign scaled = weighted[term_electrode][31:14];
  assign summed = 18'(total[term_electrode]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term <= 3'd0;
    end else begin
      term_valid <= term_use_valid;
      term <= term_use[2:0];
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_coef <= '0;
      first_value <= '0;
      second_coef <= '0;
      second_value <= '0;
    end else begin
      first_coef <= term_baseline ? coef3 : coef1;
      first_value <= term_baseline ? summed : scaled;
      second_coef <= coef2;
      second_value <= term_baseline ? scaled : summed;
    end
  end

  // NORMALIZATION STAGE 1
  // The 18-bit value is split at bit 9, again to keep each part in a cycle.
  logic               part2_valid;
  logic [2:0]         part2_term;
  logic signed [30:0] first_low;
  logic signed [29:0] first_high;
  logic signed [30:0] second_low;
  logic signed [29:0] second_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part2_valid <= 1'b0;
      part2_term <= 3'd0;
    end else begin
      part2_valid <= term_valid;
      part2_term <= term;
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_low <= '0;
      first_high <= '0;
      second_low <= '0;
      second_high <= '0;
    end else begin
      first_low <= 31'(first_coef) * 31'(signed'({1'b0, first_value[8:0]}));
      first_high <= 30'(first_coef) * 30'(signed'(first_value[17:9]));
      second_low <= 31'(second_coef) * 31'(signed'({1'b0, second_value[8:0]}));
      second_high <= 30'(second_coef) * 30'(signed'(second_value[17:9]));
    end
  end

  // NORMALIZATION STAGE 2
  logic               product_valid;
  logic [2:0]         product_term;
  logic signed [38:0] first_product;
  logic signed [38:0] second_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_term <= 3'd0;
    end else begin
      product_valid <= part2_valid;
      product_term <= part2_term;
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_product <= '0;
      second_product <= '0;
    end else begin
      first_product <= (39'(first_high) <<< 9) + 39'(first_low);
      second_product <= (39'(second_high) <<< 9) + 39'(second_low);
    end
  end

  // SHIFT AND SATURATE
  logic signed [23:0] shifted;
  logic signed [13:0] result;

  assign shifted = 24'((40'(first_product) - 40'(second_product)) >>> 16);

  always_comb begin
    if (shifted > 24'sd8191) begin
      result = 14'sd8191;
    end else if (shifted < -24'sd8192) begin
      result = -14'sd8192;
    end else begin
      result = shifted[13:0];
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp <= '0;
      base <= '0;
    end else if (product_valid) begin
      if (product_term[0]) begin
        base[product_term[2:1]] <= result;
      end else begin
        amp[product_term[2:1]] <= result;
      end
    end
  end

endmodule
