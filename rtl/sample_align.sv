// Start-offset measurement of the two ADC ports and pairing of their samples.
module sample_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] rd_data_a,
  input  logic        rd_empty_a,
  output logic        rd_en_a,
  input  logic [23:0] rd_data_b,
  input  logic        rd_empty_b,
  output logic        rd_en_b,
  input  logic        started_a,          // ADC A clock domain
  input  logic        started_b,          // ADC B clock domain
  input  logic [1:0]  delay_a,
  input  logic [1:0]  delay_b,
  input  logic [2:0]  ab_phase,           // signed, 5 ns steps
  output logic        pair_valid,
  output logic [47:0] pair_data,          // {x3, x2, x1, x0}
  output logic [3:0]  align_offset,       // signed samples
  output logic        align_valid,
  output logic        align_range_error,
  output logic        ports_started
);

  // Limits on the wait for the second start, in core cycles from the first.
  // The early port's FIFO fills by about one sample every two cycles of it.
  localparam logic [3:0] EARLY_DROP = 4'd7;   // an offset of at least 3 samples is certain
  localparam logic [3:0] LATE_LIMIT = 4'd9;   // an offset out of range is certain

  typedef enum logic [1:0] {
    MEASURE,
    DRAIN,
    DROP,
    PAIR
  } state_t;

  // START SYNCHRONIZERS
  // Each start is sampled on both core clock edges to time it in 5 ns steps.
  logic clk_n;
  logic start_a_rise;
  logic start_a_fall;
  logic start_b_rise;
  logic start_b_fall;

  assign clk_n = ~clk;

  sync_cell u_sync_start_a_rise (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (started_a),
    .q     (start_a_rise)
  );

  sync_cell u_sync_start_a_fall (
    .clk   (clk_n),
    .rst_n (rst_n),
    .d     (started_a),
    .q     (start_a_fall)
  );

  sync_cell u_sync_start_b_rise (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (started_b),
    .q     (start_b_rise)
  );

  sync_cell u_sync_start_b_fall (
    .clk   (clk_n),
    .rst_n (rst_n),
    .d     (started_b),
    .q     (start_b_fall)
  );

  // START TIMESTAMPS
  // The falling-edge synchronizer is retimed to the next rising edge, so at
  // each rising edge it shows the half cycle ahead of the rising-edge
  // synchronizer. A start that only the retimed one shows is the earlier.
  logic       fall_a;
  logic       fall_b;
  logic       seen_a;
  logic       seen_b;
  logic       late_a;
  logic       late_b;
  logic       a_first;
  logic [3:0] elapsed;
  logic       new_a;
  logic       new_b;
  logic       one_seen_next;

  assign new_a         = ~seen_a & (start_a_rise | fall_a);
  assign new_b         = ~seen_b & (start_b_rise | fall_b);
  assign one_seen_next = (seen_a | new_a) ^ (seen_b | new_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_a  <= 1'b0;
      fall_b  <= 1'b0;
      seen_a  <= 1'b0;
      seen_b  <= 1'b0;
      late_a  <= 1'b0;
      late_b  <= 1'b0;
      a_first <= 1'b0;
      elapsed <= '0;
    end else begin
      fall_a <= start_a_fall;
      fall_b <= start_b_fall;
      if (new_a) begin
        seen_a <= 1'b1;
        late_a <= ~fall_a;
      end
      if (new_b) begin
        seen_b <= 1'b1;
        late_b <= ~fall_b;
      end
      if (new_a & ~seen_b & ~new_b) begin
        a_first <= 1'b1;
      end
      if (one_seen_next & (elapsed != 4'hF)) begin
        elapsed <= elapsed + 4'd1;
      end
    end
  end

  assign ports_started = seen_a & seen_b;

  // OFFSET
  // offset = round((stamp_b - stamp_a - AB_PHASE) / 4), with halves rounded up
  logic signed [7:0] stamp_gap;
  logic signed [7:0] phase_gap;
  logic signed [5:0] rounded;
  logic signed [3:0] clamped;
  logic              out_of_range;

  always_comb begin
    stamp_gap = 8'(signed'({1'b0, elapsed, 1'b0}));
    if (!a_first) begin
      stamp_gap = -stamp_gap;
    end
    stamp_gap = stamp_gap + 8'(late_b) - 8'(late_a);
  end

  assign phase_gap    = stamp_gap - 8'(signed'(ab_phase)) + 8'sd2;
  assign rounded      = 6'(phase_gap >>> 2);
  assign out_of_range = (rounded > 6'sd3) | (rounded < -6'sd3);

  always_comb begin
    if (rounded > 6'sd3) begin
      clamped = 4'sd3;
    end else if (rounded < -6'sd3) begin
      clamped = -4'sd3;
    end else begin
      clamped = 4'(rounded);
    end
  end

  // PAIRING CONTROL
  // Once the offset is certain to clamp, the early port drops its samples
  // before the late one starts. A port still silent at LATE_LIMIT would
  // overflow the other FIFO, so that FIFO is drained until the late port
  // has started, and both then go on as if they had started together.
  state_t     state;
  logic [2:0] drop_a;
  logic [2:0] drop_b;
  logic       early_drop;
  logic       waiting;
  logic       start_early_drop;
  logic       start_drain;
  logic       measured;
  logic       drain_done;
  logic       drain_empty;
  logic [2:0] measured_drop_a;
  logic [2:0] measured_drop_b;

  assign waiting          = (seen_a ^ seen_b) & ~new_a & ~new_b;
  assign measured         = (state == MEASURE) & ports_started;
  assign start_early_drop = (state == MEASURE) & waiting & ~early_drop & (elapsed == EARLY_DROP);
  assign start_drain      = (state == MEASURE) & waiting & (elapsed == LATE_LIMIT);
  assign drain_empty      = a_first ? rd_empty_a : rd_empty_b;
  assign drain_done       = (state == DRAIN) & ports_started & drain_empty;
  assign measured_drop_a  = (clamped > 4'sd0) ? 3'(clamped) + 3'(delay_a) : 3'(delay_a);
  assign measured_drop_b  = (clamped < 4'sd0) ? 3'(-clamped) + 3'(delay_b) : 3'(delay_b);

  always_comb begin
    rd_en_a = 1'b0;
    rd_en_b = 1'b0;
    case (state)
      MEASURE, DROP: begin
        rd_en_a = (drop_a != 3'd0) & ~rd_empty_a;
        rd_en_b = (drop_b != 3'd0) & ~rd_empty_b;
      end
      DRAIN: begin
        rd_en_a = a_first & ~rd_empty_a;
        rd_en_b = ~a_first & ~rd_empty_b;
      end
      default: begin
        rd_en_a = ~rd_empty_a & ~rd_empty_b;
        rd_en_b = ~rd_empty_a & ~rd_empty_b;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= MEASURE;
      early_drop        <= 1'b0;
      align_offset      <= '0;
      align_valid       <= 1'b0;
      align_range_error <= 1'b0;
    end else begin
      if (start_early_drop) begin
        early_drop <= 1'b1;
      end

      if (measured) begin
        state             <= DROP;
        align_offset      <= clamped;
        align_valid       <= 1'b1;
        align_range_error <= out_of_range;
      end else if (start_drain) begin
        state             <= DRAIN;
        align_offset      <= a_first ? 4'sd3 : -4'sd3;
        align_valid       <= 1'b1;
        align_range_error <= 1'b1;
      end else if (drain_done) begin
        state <= DROP;
      end else if ((state == DROP) & (drop_a == 3'd0) & (drop_b == 3'd0)) begin
        state <= PAIR;
      end
    end
  end

  // DROP COUNTS
  // The early port's count keeps running when the second start arrives,
  // since the measured offset then clamps to the same value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_a <= '0;
      drop_b <= '0;
    end else begin
      if (measured & ~(early_drop & a_first)) begin
        drop_a <= measured_drop_a;
      end else if (start_early_drop & a_first) begin
        drop_a <= 3'd3 + 3'(delay_a);
      end else if (drain_done) begin
        drop_a <= 3'(delay_a);
      end else if (rd_en_a & (drop_a != 3'd0)) begin
        drop_a <= drop_a - 3'd1;
      end

      if (measured & ~(early_drop & ~a_first)) begin
        drop_b <= measured_drop_b;
      end else if (start_early_drop & ~a_first) begin
        drop_b <= 3'd3 + 3'(delay_b);
      end else if (drain_done) begin
        drop_b <= 3'(delay_b);
      end else if (rd_en_b & (drop_b != 3'd0)) begin
        drop_b <= drop_b - 3'd1;
      end
    end
  end

  early_clamp : assert property (@(posedge clk) measured & early_drop |-> clamped == (a_first ? 4'sd3 : -4'sd3));

  // PAIRED SAMPLES
  logic pair_now;

  assign pair_now = (state == PAIR) & ~rd_empty_a & ~rd_empty_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_data  <= '0;
    end else begin
      pair_valid <= pair_now;
      if (pair_now) begin
        pair_data <= {rd_data_b, rd_data_a};
      end
    end
  end

endmodule
