// Result record of each bunch into the results memory and the result port.
module result_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_mem_n,        // cleared at a clock edge
  input  logic             code_valid,       // servo update of this bunch
  input  logic             bunch_valid,
  input  logic             bunch_fullscale,
  input  logic [5:0]       peak_index,
  input  logic [7:0]       bunch_number,
  input  logic             fit_done,
  input  logic [3:0][13:0] amp,
  input  logic [3:0][13:0] base,
  output logic             res_we,
  output logic [8:0]       res_addr,         // {slot, word}
  output logic [63:0]      res_wdata,
  output logic             record_valid,
  output logic [127:0]     record,           // word 1, word 0
  output logic             bunch_done,
  output logic [7:0]       next_slot
);

  // BUNCH NUMBER
  // Taken at the servo update, which always comes before the window is
  // released and a new bunch can be numbered.
  logic [7:0] slot;

  // The slot, the word and the write enable reach the results macro, so they
  // are cleared at a clock edge and never by the assertion of rst_n.
  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      slot <= 8'd0;
    end else if (code_valid) begin
      slot <= bunch_number;
    end
  end

  // RECORD
  logic [63:0] word0;
  logic [63:0] word1;

  assign word0 = {bunch_valid, bunch_fullscale, peak_index, amp[3], amp[2], amp[1], amp[0]};
  assign word1 = {slot, base[3], base[2], base[1], base[0]};
  assign record = {word1, word0};

  // WRITE SEQUENCE
  logic word;

  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      res_we <= 1'b0;
      word <= 1'b0;
    end else begin
      if (fit_done) begin
        res_we <= 1'b1;
        word <= 1'b0;
      end else if (res_we & ~word) begin
        word <= 1'b1;
      end else begin
        res_we <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      bunch_done <= 1'b0;
      next_slot <= 8'd0;
    end else begin
      record_valid <= fit_done;
      bunch_done <= res_we & word;
      if (res_we & word) begin
        next_slot <= slot + 8'd1;
      end
    end
  end

  assign res_addr = {slot, word};
  assign res_wdata = word ? word1 : word0;

endmodule
