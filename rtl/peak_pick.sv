// Largest correlation over a run, lowest phase index on a tie.
module peak_pick #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   group_done,   // lane totals final in this cycle
  input  logic [LANES-1:0][33:0] lane_total,
  output logic                   peak_done,
  output logic [5:0]             peak_index,
  output logic [33:0]            peak_value
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int GROUP_BITS = 6 - LANE_BITS;
  localparam int GROUPS = 64 / LANES;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // HALF TREES
  // Nodes are kept in heap order: node n has children 2n+1 and 2n+2, the
  // lanes are the leaves from LANES-1 on, and nodes 1 and 2 hold the maxima
  // of the lower and upper half. The left child keeps a tie.
  logic signed [33:0]   node_value [1:2*LANES-2];
  logic [LANE_BITS-1:0] node_lane  [1:2*LANES-2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
    assign node_value[LANES-1+lane] = lane_total[lane];
    assign node_lane[LANES-1+lane] = LANE_BITS'(lane);
  end

  for (genvar node = 1; node < LANES - 1; node++) begin : g_node
    logic right_wins;

    assign right_wins = node_value[2*node+2] > node_value[2*node+1];
    assign node_value[node] = right_wins ? node_value[2*node+2] : node_value[2*node+1];
    assign node_lane[node] = right_wins ? node_lane[2*node+2] : node_lane[2*node+1];
  end

  // STAGE 1
  logic                 half_valid;
  logic signed [33:0]   low_value;
  logic signed [33:0]   high_value;
  logic [LANE_BITS-1:0] low_lane;
  logic [LANE_BITS-1:0] high_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      low_value <= '0;
      high_value <= '0;
      low_lane <= '0;
      high_lane <= '0;
    end else begin
      half_valid <= group_done;
      if (group_done) begin
        low_value <= node_value[1];
        high_value <= node_value[2];
        low_lane <= node_lane[1];
        high_lane <= node_lane[2];
      end
    end
  end

  // STAGE 2
  // The three comparisons run side by side so that only a select follows
  // them. The first group of a run loads the running maximum outright.
  logic [GROUP_BITS-1:0] group;
  logic signed [33:0]    best_value;
  logic                  high_wins;
  logic                  low_beats_best;
  logic                  high_beats_best;
  logic                  take;

  assign high_wins = high_value > low_value;
  assign low_beats_best = low_value > best_value;
  assign high_beats_best = high_value > best_value;
  assign take = (group == '0) | (high_wins ? high_beats_best : low_beats_best);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
      best_value <= '0;
      peak_index <= '0;
      peak_done <= 1'b0;
    end else begin
      peak_done <= half_valid & (group == LAST_GROUP);
      if (half_valid) begin
        group <= (group == LAST_GROUP) ? '0 : group + 1'b1;
      end
      if (half_valid & take) begin
        best_value <= high_wins ? high_value : low_value;
        peak_index <= {group, high_wins ? high_lane : low_lane};
      end
    end
  end

  assign peak_value = best_value;

endmodule
