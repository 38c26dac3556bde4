// Counts the core cycles that each accepted window is not free.
`timescale 1ns / 1ps

module window_free_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       accept,
  input logic [1:0] window,      // bunch_control's window_t, FREE is 0
  input logic [3:0] pretrigger   // as the window buffer uses it
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] RUN  = 2'd2;

  // TALLY BY PRETRIGGER
  int measured [16];
  int shortest [16];
  int longest  [16];
  int aborted;
  int cut_by_reset;

  bit taken;
  bit started;
  int busy;
  int window_pretrigger;

  initial begin
    for (int p = 0; p < 16; p++) begin
      measured[p] = 0;
      shortest[p] = 0;
      longest[p]  = 0;
    end
    aborted = 0;
    cut_by_reset = 0;
    taken = 0;
  end

  // A window's time runs from the edge that accepts its trigger to the edge
  // that frees it, so every sampled cycle outside FREE counts one.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (taken) cut_by_reset++;
      taken = 0;
    end else if (taken) begin
      if (window == RUN) started = 1;
      if (window != FREE) begin
        busy++;
      end else if (!started) begin
        aborted++;
        taken = 0;
      end else begin
        if (measured[window_pretrigger] == 0 || busy < shortest[window_pretrigger]) shortest[window_pretrigger] = busy;
        if (busy > longest[window_pretrigger]) longest[window_pretrigger] = busy;
        measured[window_pretrigger]++;
        taken = 0;
      end
    end
    if (rst_n && accept) begin
      taken = 1;
      started = 0;
      busy = 0;
      window_pretrigger = int'(pretrigger);
    end
  end

  // REPORT
  final begin
    for (int p = 0; p < 16; p++) begin
      if (measured[p] > 0)
        $display("WINDOW_FREE bunches %0d min %0d max %0d pretrigger %0d", measured[p], shortest[p], longest[p], p);
    end
    $display("WINDOW_FREE_UNMEASURED aborted %0d reset %0d open %0d", aborted, cut_by_reset, int'(taken));
  end

endmodule

bind sarod_core window_free_monitor u_window_free (
  .clk        (core_clk),
  .rst_n      (rst_core_n),
  .accept     (u_bunch.accept),
  .window     (u_bunch.window),
  .pretrigger (pretrigger)
);
