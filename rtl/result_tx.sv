// Result output port with its forwarded 50 MHz clock.
module result_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         record_valid,
  input  logic [127:0] record,
  output logic         res_clk,
  output logic         res_valid,
  output logic [7:0]   res_data,
  output logic         tx_busy
);

  // FORWARDED CLOCK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_clk <= 1'b0;
    end else begin
      res_clk <= ~res_clk;
    end
  end

  // RECORD REGISTER
  // Loaded once per bunch, so it runs on a gated clock.
  logic         record_clk;
  logic [127:0] record_q;

  clock_gate u_record_gate (
    .clk     (clk),
    .enable  (record_valid),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_q <= '0;
    end else begin
      record_q <= record;
    end
  end

  // BYTE SEQUENCE
  // Port registers change only at core edges on which res_clk falls. Bytes
  // go out in order from byte 0, which is bits 7:0 of word 0, and the byte
  // count wraps to 0 after the last byte, which ends the record.
  logic       queued;
  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
      count <= 4'd0;
      res_valid <= 1'b0;
      res_data <= 8'd0;
    end else begin
      if (record_valid) begin
        queued <= 1'b1;
      end else if (res_clk) begin
        queued <= 1'b0;
      end
      if (res_clk) begin
        if (queued) begin
          res_valid <= 1'b1;
          res_data <= record_q[7:0];
          count <= 4'd1;
        end else if (res_valid & (count != 4'd0)) begin
          res_data <= record_q[8*count +: 8];
          count <= count + 4'd1;
        end else begin
          res_valid <= 1'b0;
          res_data <= 8'd0;
        end
      end
    end
  end

  assign tx_busy = queued | res_valid;

  // A new record must wait until tx_busy has fallen.
  assert property (@(posedge clk) record_valid |-> !tx_busy);

endmodule
