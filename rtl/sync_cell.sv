// Two-flop synchronizer built from kit flip-flops.
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic unused_meta_n;
  logic unused_q_n;

  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (meta),
    .Q_N     (unused_meta_n)
  );

  sg13g2_dfrbp_1 u_stage2 (
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_n),
    .Q       (q),
    .Q_N     (unused_q_n)
  );

endmodule
