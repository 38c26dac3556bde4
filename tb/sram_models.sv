// Behavioural models of the IHP single-port SRAM macros with a BIST port.
`timescale 1ns / 1ps

module sarod_sram_model #(
  parameter int WORDS     = 256,
  parameter int ADDR_BITS = 8
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [63:0]          A_DIN,
  input  wire                 A_DLY,
  output wire [63:0]          A_DOUT,
  input  wire [63:0]          A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [63:0]          A_BIST_DIN,
  input  wire [63:0]          A_BIST_BM
);

  localparam int FAULT_WORD = WORDS - 3;  // near the top, so a March that stops short misses it
  localparam int FAULT_BIT  = 37;

  logic [63:0] memory [0:WORDS-1];
  logic [63:0] read_data;

  // PORT SELECT
  wire                 bist    = A_BIST_EN;
  wire                 clock   = bist ? A_BIST_CLK : A_CLK;
  wire                 enable  = bist ? A_BIST_MEN : A_MEN;
  wire                 write   = bist ? A_BIST_WEN : A_WEN;
  wire                 read    = bist ? A_BIST_REN : A_REN;
  wire [ADDR_BITS-1:0] address = bist ? A_BIST_ADDR : A_ADDR;
  wire [63:0]          data    = bist ? A_BIST_DIN : A_DIN;
  wire [63:0]          mask    = bist ? A_BIST_BM : A_BM;

  // FAULT SELECTION
  // A plusarg +sram_fault=TEXT arms a stuck-at-1 cell in every instance whose
  // path contains TEXT. The cell shows only from the second BIST session on,
  // so that one run sees a clean BIST and then a failing one.
  bit fault_armed = 0;
  int bist_sessions = 0;
  wire fault_on = fault_armed && bist_sessions >= 1;

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // Power-up contents are random, as in silicon, so that nothing depends on
  // a macro reading 0 or X before it is written.
  initial begin
    string part;
    for (int word = 0; word < WORDS; word++) memory[word] = {$urandom, $urandom};
    if ($value$plusargs("sram_fault=%s", part) && contains($sformatf("%m"), part)) begin
      fault_armed = 1;
      $display("sram model %m: stuck-at-1 cell at word %0d bit %0d from the second BIST session",
               FAULT_WORD, FAULT_BIT);
    end
    if ($test$plusargs("sram_list"))
      $display("sram model %m: %0d x 64", WORDS);
  end

  function automatic logic [63:0] stored(input logic [ADDR_BITS-1:0] where);
    logic [63:0] word = memory[where];
    if (fault_on && int'(where) == FAULT_WORD) word[FAULT_BIT] = 1'b1;
    return word;
  endfunction

  // ACCESS
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read) read_data <= (stored(address) & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_data <= stored(address);
    end
  end

  assign A_DOUT = read_data;

  // BIST ENABLE GUARD
  // The datasheet forbids any access on the clock edge before and after an
  // A_BIST_EN change. Checking starts once the macro has been seen idle in
  // functional mode, so that nothing before reset is judged.
  bit   guard_armed = 0;
  logic last_bist;
  logic last_access;
  int   quiet_edges = 0;

  // Scan shift drives every pin at random, so the guard starts over after it.
  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if (bench_state::scan_active) begin
      guard_armed = 0;
      quiet_edges = 0;
    end
    if (guard_armed && A_BIST_EN !== last_bist && (last_access || A_MEN || A_BIST_MEN))
      $display("BENCH FAIL sram %m at %0t ns: access next to an A_BIST_EN change (A_MEN %b, A_BIST_MEN %b, before %b)",
               $realtime, A_MEN, A_BIST_MEN, last_access);
    if (A_BIST_EN === 1'b0 && A_BIST_MEN === 1'b0) quiet_edges = quiet_edges + 1;
    else quiet_edges = 0;
    if (quiet_edges >= 2) guard_armed = 1;
    if (guard_armed && last_bist === 1'b1 && A_BIST_EN === 1'b0) bist_sessions = bist_sessions + 1;
    last_bist = A_BIST_EN;
    last_access = A_MEN === 1'b1 || A_BIST_MEN === 1'b1;
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  sarod_sram_model #(.WORDS(256), .ADDR_BITS(8)) core (.*);
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  sarod_sram_model #(.WORDS(512), .ADDR_BITS(9)) core (.*);
endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  sarod_sram_model #(.WORDS(1024), .ADDR_BITS(10)) core (.*);
endmodule
