// Trigger acceptance, bunch sequencing and ADC resync control.
module bunch_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       trigger,             // asynchronous pin
  input  logic       enable,
  input  logic       active_set,
  input  logic       bist_busy,
  input  logic       resync_cmd,
  input  logic       ports_started,
  input  logic       history_fresh,
  input  logic       win_ready,
  input  logic       win_release,
  input  logic       bunch_done,
  input  logic       tx_busy,
  output logic       win_accept,
  output logic       win_abort,
  output logic       bunch_start,
  output logic       bunch_set,
  output logic [7:0] bunch_number,
  output logic       resync_hold,
  output logic       resync_busy,
  output logic       idle,
  output logic       set_in_use,
  output logic       set_reading,
  output logic       overrun_event,
  output logic       drop_event
);

  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    FREE,
    FILL,
    RUN
  } window_t;

  // TRIGGER EDGE
  // The inverted pin is synchronized, so that the synchronizer's reset value
  // reads as a high trigger and a trigger held through reset is no edge.
  logic trigger_n;
  logic trigger_low;
  logic trigger_was_low;
  logic trigger_edge;

  assign trigger_n = ~trigger;

  sync_cell u_sync_trigger (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (trigger_n),
    .q     (trigger_low)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_was_low <= 1'b0;
    end else begin
      trigger_was_low <= trigger_low;
    end
  end

  // Samples reach the history about two sample periods after the trigger
  // edge reaches this point, so the edge waits four cycles to put the
  // trigger's own sample at PRETRIGGER.
  localparam int TRIGGER_DELAY = 4;

  logic [TRIGGER_DELAY-1:0] edge_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_delay <= '0;
    end else begin
      edge_delay <= {edge_delay[TRIGGER_DELAY-2:0], trigger_was_low & ~trigger_low};
    end
  end

  assign trigger_edge = edge_delay[TRIGGER_DELAY-1];

  // ACCEPTANCE
  window_t window;
  logic    blocked;
  logic    accept;
  logic    overrun;
  logic    trigger_drop;
  logic    abort;
  logic    start;

  assign blocked      = ~enable | bist_busy | resync_cmd | resync_busy | ~history_fresh;
  assign accept       = trigger_edge & ~blocked & (window == FREE);
  assign overrun      = trigger_edge & ~blocked & (window != FREE);
  assign trigger_drop = trigger_edge & blocked;
  assign abort        = resync_cmd & (window == FILL) & ~win_ready;
  assign start        = (window == FILL) & win_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window      <= FREE;
      win_accept  <= 1'b0;
      win_abort   <= 1'b0;
      bunch_start <= 1'b0;
      bunch_set   <= 1'b0;
    end else begin
      win_accept  <= accept;
      win_abort   <= abort;
      bunch_start <= start;
      if (accept) begin
        window    <= FILL;
        bunch_set <= active_set;
      end else if (abort) begin
        window <= FREE;
      end else if (start) begin
        window <= RUN;
      end else if ((window == RUN) & win_release) begin
        window <= FREE;
      end
    end
  end

  assign set_in_use = bunch_set;

  // The window is released after the fitter's last read, so a bunch reads
  // its set exactly while the window is taken.
  assign set_reading = window != FREE;

  // EVENTS
  // A trigger dropped in the cycle of a resync that aborts a window makes two
  // drops at once, so the second one is sent a cycle later.
  logic drop_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= 1'b0;
      drop_event    <= 1'b0;
      drop_second   <= 1'b0;
    end else begin
      overrun_event <= overrun;
      drop_event    <= trigger_drop | abort | drop_second;
      drop_second   <= trigger_drop & abort;
    end
  end

  // BUNCHES IN FLIGHT
  // Idle waits two cycles after bunch_done so that tx_busy can take over.
  logic [1:0] processing;
  logic [1:0] done_tail;
  logic       busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processing   <= '0;
      done_tail    <= '0;
      bunch_number <= '0;
      busy         <= 1'b0;
    end else begin
      if (bunch_start & ~bunch_done) begin
        processing <= processing + 2'd1;
      end else if (bunch_done & ~bunch_start) begin
        processing <= processing - 2'd1;
      end
      if (bunch_done) begin
        done_tail    <= 2'd2;
        bunch_number <= bunch_number + 8'd1;
      end else if (done_tail != 2'd0) begin
        done_tail <= done_tail - 2'd1;
      end
      busy <= enable | (window != FREE) | (processing != 2'd0) | (done_tail != 2'd0) | tx_busy;
    end
  end

  assign idle = ~busy;

  // ADC RESYNC
  // resync_hold drives asynchronous resets, so it comes straight from a flop.
  logic [3:0] hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count  <= '0;
      resync_hold <= 1'b0;
      resync_busy <= 1'b0;
    end else begin
      if (resync_cmd) begin
        hold_count  <= HOLD_CYCLES - 4'd1;
        resync_hold <= 1'b1;
        resync_busy <= 1'b1;
      end else begin
        if (hold_count != 4'd0) begin
          hold_count <= hold_count - 4'd1;
        end
        resync_hold <= hold_count != 4'd0;
        if (~resync_hold & ports_started) begin
          resync_busy <= 1'b0;
        end
      end
    end
  end

endmodule
