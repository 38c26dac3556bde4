// Phase output port with its forwarded 50 MHz clock.
module phase_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       code_valid,
  input  logic [7:0] code,
  output logic       phase_clk,
  output logic       phase_strobe,
  output logic [7:0] phase_code
);

  // FORWARDED CLOCK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_clk <= 1'b0;
    end else begin
      phase_clk <= ~phase_clk;
    end
  end

  // PENDING CODE
  // The code is taken with its pulse, because a servo load may change the
  // servo's code before the forwarded clock falls.
  logic       pending;
  logic [7:0] pending_code;
  logic       take;

  assign take = phase_clk & (pending | code_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_code <= 8'd0;
    end else begin
      pending <= (pending | code_valid) & ~take;
      if (code_valid) begin
        pending_code <= code;
      end
    end
  end

  // PORT REGISTERS
  // Changed only at core edges on which phase_clk falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_strobe <= 1'b0;
      phase_code <= 8'h80;
    end else if (phase_clk) begin
      phase_strobe <= take;
      if (take) begin
        phase_code <= code_valid ? code : pending_code;
      end
    end
  end

endmodule
