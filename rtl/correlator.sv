// Correlation of the window sum with all 64 template phases.
module correlator #(
  parameter int LANES = 8   // 8 or 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     bunch_start,
  input  logic                     bunch_set,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]              win_word,     // head of the window, s[t] in 61:48
  // verilator lint_on UNUSEDSIGNAL
  output logic                     win_rotate,
  output logic                     tpl_rd_en,
  output logic [7:0]               tpl_rd_addr,  // {set, group, tap}, right-aligned
  input  logic [LANES/4-1:0][63:0] tpl_rdata,    // one word per template macro
  output logic                     peak_done,
  output logic [5:0]               peak_index,
  output logic [33:0]              peak_value
);

  localparam int GROUPS = 64 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // RUN SEQUENCE
  // One template word is read per cycle, groups in order and taps in order
  // within a group, and the window turns once per group.
  logic                  running;
  logic                  set;
  logic [GROUP_BITS-1:0] group;
  logic [3:0]            tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      set <= 1'b0;
      group <= '0;
      tap <= 4'd0;
    end else if (bunch_start & ~running) begin
      running <= 1'b1;
      set <= bunch_set;
      group <= '0;
      tap <= 4'd0;
    end else if (running) begin
      tap <= tap + 4'd1;
      if (tap == 4'd15) begin
        group <= group + 1'b1;
        running <= (group != LAST_GROUP);
      end
    end
  end

  // A bunch starts only while the correlator is idle.
  assert property (@(posedge clk) bunch_start |-> !running);

  assign win_rotate = running;
  assign tpl_rd_en = running;
  assign tpl_rd_addr = 8'({set, group, tap});

  // TAP PIPELINE CONTROL
  // Template data arrives two cycles after its request, so the tap's sum is
  // delayed by as much. Each stage carries its first and last tap marks.
  logic               read_valid;
  logic               read_first;
  logic               read_last;
  logic signed [13:0] read_sample;
  logic               data_valid;
  logic               data_first;
  logic               data_last;
  logic signed [13:0] data_sample;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               part_valid;
  logic               part_first;
  logic               part_last;
  logic               product_valid;
  logic               product_last;
  logic               group_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_sample <= '0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_sample <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      group_done <= 1'b0;
    end else begin
      read_valid <= running;
      read_first <= running & (tap == 4'd0);
      read_last <= running & (tap == 4'd15);
      read_sample <= win_word[61:48];
      data_valid <= read_valid;
      data_first <= read_first;
      data_last <= read_last;
      data_sample <= read_sample;
      operand_valid <= data_valid;
      operand_first <= data_first;
      operand_last <= data_last;
      part_valid <= operand_valid;
      part_first <= operand_first;
      part_last <= operand_last;
      product_valid <= part_valid;
      product_last <= part_last;
      group_done <= product_valid & product_last;
    end
  end

  // LANE CLOCK
  // The lanes are clocked only from the arrival of the first template word to
  // the last accumulation of a run. Outside that span their registers hold,
  // and nothing reads them until the next run has restarted every total.
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = data_valid | operand_valid | part_valid | product_valid;

  clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // LANES
  // Lane l of group g computes phase LANES*g + l. Its tap sits in lane slot
  // l mod 4 of template macro l/4, which is bits 16l+15 to 16l of tpl_rdata.
  logic [LANES-1:0][33:0] lane_total;

  corr_lane u_lane [LANES-1:0] (
    .clk     (lane_clk),
    .rst_n   (rst_n),
    .weight  (tpl_rdata),
    .sample  (data_sample),
    .restart (part_first),
    .total   (lane_total)
  );

  // PEAK
  peak_pick #(
    .LANES (LANES)
  ) u_peak (
    .clk        (clk),
    .rst_n      (rst_n),
    .group_done (group_done),
    .lane_total (lane_total),
    .peak_done  (peak_done),
    .peak_index (peak_index),
    .peak_value (peak_value)
  );

endmodule
