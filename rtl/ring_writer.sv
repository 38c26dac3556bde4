// Post-mortem ring writes and freeze control.
module ring_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,          // cleared at a clock edge
  input  logic        scan_en,
  input  logic        bunch_start,
  input  logic        win_rotate,
  input  logic [63:0] win_word,
  input  logic        freeze,             // asynchronous pin
  input  logic        ring_rearm,
  output logic        ring_we,
  output logic [11:0] ring_addr,          // {window, t}
  output logic [63:0] ring_wdata,
  output logic        ring_frozen,
  output logic [7:0]  ring_window
);

  // FREEZE EDGE
  // The inverted pin is synchronized, so that a freeze held through reset
  // reads as already high and does not stop the ring.
  logic freeze_n;
  logic freeze_low;
  logic freeze_was_low;
  logic freeze_edge;

  assign freeze_n = ~freeze;

  sync_cell u_sync_freeze (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (freeze_n),
    .q     (freeze_low)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_was_low <= 1'b0;
    end else begin
      freeze_was_low <= freeze_low;
    end
  end

  assign freeze_edge = freeze_was_low & ~freeze_low;

  // WINDOW WRITES
  // Each of the first 16 rotations after bunch_start writes the head word,
  // t = 0 first.
  logic       writing;
  logic [3:0] sample_index;
  logic       stop_pending;
  logic       stop_request;
  logic       write_now;
  logic       last_word;
  logic       rearm;

  assign stop_request = freeze_edge | stop_pending;
  assign write_now    = writing & win_rotate;
  assign last_word    = write_now & (sample_index == 4'd15);
  assign rearm        = ring_rearm & freeze_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing      <= 1'b0;
      sample_index <= '0;
      ring_window  <= '0;
      stop_pending <= 1'b0;
      ring_frozen  <= 1'b0;
    end else begin
      if (bunch_start & ~ring_frozen & ~stop_request) begin
        writing      <= 1'b1;
        sample_index <= '0;
      end else if (write_now) begin
        sample_index <= sample_index + 4'd1;
        if (last_word) begin
          writing     <= 1'b0;
          ring_window <= ring_window + 8'd1;
        end
      end

      if (rearm) begin
        ring_frozen  <= 1'b0;
        stop_pending <= 1'b0;
      end else if (stop_request & (~writing | last_word)) begin
        ring_frozen  <= 1'b1;
        stop_pending <= 1'b0;
      end else if (freeze_edge) begin
        stop_pending <= 1'b1;
      end
    end
  end

  // WRITE PORT
  // The port registers drive the ring macros, so they are cleared at a clock
  // edge and never by the assertion of rst_n. The gate is open while they
  // are cleared.
  logic port_clk;
  logic port_load;

  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      ring_we <= 1'b0;
    end else begin
      ring_we <= write_now;
    end
  end

  assign port_load = write_now | ~rst_mem_n;

  clock_gate u_gate_port (
    .clk     (clk),
    .enable  (port_load),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_mem_n) begin
      ring_addr  <= '0;
      ring_wdata <= '0;
    end else begin
      ring_addr  <= {ring_window, sample_index};
      ring_wdata <= win_word;
    end
  end

endmodule
