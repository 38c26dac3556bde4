// Proportional-integral servo from the peak phase to the delay-line code.
module phase_servo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        peak_done,
  input  logic [5:0]  peak_index,
  input  logic [33:0] peak_value,
  input  logic        win_fullscale,
  input  logic [31:0] threshold,
  input  logic [7:0]  kp,
  input  logic [7:0]  ki,
  input  logic [3:0]  target,
  input  logic        servo_enable,
  input  logic        servo_load,
  input  logic [7:0]  phase_init,
  output logic        code_valid,       // one pulse per processed bunch
  output logic [7:0]  phase_code,
  output logic        bunch_valid,      // last bunch
  output logic        bunch_fullscale,  // last bunch
  output logic [5:0]  last_index,
  output logic [33:0] last_value
);

  // STAGE 1: VALIDITY AND ERROR
  // The signed peak is compared with the unsigned threshold in 35 bits. The
  // error wraps modulo 16 into -8 to 7, and its step from the last error
  // needs 5 bits.
  logic              valid;
  logic              error_valid;
  logic              update;
  logic signed [3:0] error;
  logic signed [3:0] error_prev;
  logic signed [4:0] error_step;
  logic [7:0]        kp_q;
  logic [7:0]        ki_q;

  assign valid = (signed'({peak_value[33], peak_value}) > signed'({3'b000, threshold})) & ~win_fullscale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      update <= 1'b0;
      error <= '0;
      error_step <= '0;
      kp_q <= 8'd0;
      ki_q <= 8'd0;
      bunch_valid <= 1'b0;
      bunch_fullscale <= 1'b0;
      last_index <= 6'd0;
      last_value <= 34'd0;
    end else begin
      error_valid <= peak_done;
      if (peak_done) begin
        update <= valid & servo_enable;
        error <= signed'(peak_index[3:0] - target);
        error_step <= 5'(signed'(peak_index[3:0] - target)) - 5'(error_prev);
        kp_q <= kp;
        ki_q <= ki;
        bunch_valid <= valid;
        bunch_fullscale <= win_fullscale;
        last_index <= peak_index;
        last_value <= peak_value;
      end
    end
  end

  // STAGE 2: GAIN PRODUCTS
  // Stage 1 holds until the next peak, so stage 2 needs no enable and
  // stage 3 takes the update and the error from stage 1 directly.
  logic               gain_valid;
  logic signed [13:0] proportional;
  logic signed [12:0] integral;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      proportional <= '0;
      integral <= '0;
    end else begin
      gain_valid <= error_valid;
      proportional <= 14'(signed'({1'b0, kp_q})) * 14'(error_step);
      integral <= 13'(signed'({1'b0, ki_q})) * 13'(error);
    end
  end

  // STAGE 3: SATURATION
  // A load that arrives while an update is in flight waits for it, so the
  // load always acts after that bunch's update, which its strobe shows.
  logic [15:0]        acc;
  logic signed [17:0] sum;
  logic [15:0]        clamped;
  logic               load_pending;
  logic               load_now;

  assign sum = signed'({2'b00, acc}) + 18'(proportional) + 18'(integral);
  assign clamped = sum[17] ? 16'h0000 : (sum[16] ? 16'hFFFF : sum[15:0]);
  assign load_now = (servo_load | load_pending) & ~(peak_done | error_valid | gain_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= 16'h8000;
      error_prev <= '0;
      code_valid <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      code_valid <= gain_valid;
      load_pending <= (servo_load | load_pending) & ~load_now;
      if (load_now) begin
        acc <= {phase_init, 8'h00};
        error_prev <= '0;
      end else if (gain_valid & update) begin
        acc <= clamped;
        error_prev <= error;
      end
    end
  end

  assign phase_code = acc[15:8];

endmodule
