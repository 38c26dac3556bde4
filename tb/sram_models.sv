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

  // WRITE WINDOW CHECK
  // A change of A_MEN, A_WEN, A_ADDR, A_DIN or A_BM inside the setup and hold
  // window of a rising A_CLK that takes a write, or of one with a write just
  // before the change, is judged. The windows are the widest setup and hold
  // of the kit's Liberty for these macros at any corner. A change in the time
  // step of the edge is launched by it and is legal.
  localparam realtime ENABLE_SETUP  = 0.98;  // A_MEN, A_WEN
  localparam realtime ENABLE_HOLD   = 0.92;
  localparam realtime ADDRESS_SETUP = 0.12;
  localparam realtime ADDRESS_HOLD  = 1.39;
  localparam realtime DATA_SETUP    = 0.03;  // A_DIN, A_BM
  localparam realtime DATA_HOLD     = 1.22;
  localparam realtime NEVER         = -1.0e9;

  localparam int ENABLES = 0;
  localparam int ADDRESS = 1;
  localparam int DATA    = 2;

  string                window_path;
  bit                   window_armed = 0;
  int                   idle_edges = 0;
  int                   window_reports = 0;
  logic [1:0]           settled_enables = '0;  // {A_MEN, A_WEN}
  logic [ADDR_BITS-1:0] settled_address = '0;
  logic [127:0]         settled_data = '0;     // {A_BM, A_DIN}

  realtime              edge_at = NEVER;
  bit                   edge_write = 0;
  logic [ADDR_BITS-1:0] edge_address = '0;
  logic [1:0]           launched_enables = '0;
  logic [ADDR_BITS-1:0] launched_address = '0;
  logic [127:0]         launched_data = '0;

  realtime              moved_at [0:2] = '{NEVER, NEVER, NEVER};
  bit                   moved_write [0:2] = '{0, 0, 0};
  string                moved_pin [0:2] = '{"A_MEN", "A_ADDR", "A_DIN"};
  logic [ADDR_BITS-1:0] moved_from = '0;

  initial window_path = $sformatf("%m");

  function automatic string enable_pin(logic [1:0] moved);
    return moved[1] ? "A_MEN" : "A_WEN";
  endfunction

  function automatic string data_pin(logic [127:0] moved);
    return moved[63:0] != 0 ? "A_DIN" : "A_BM";
  endfunction

  // A change of the address or enables can put a write anywhere in the
  // macro, so it fails the run. A change of data alone spoils only the word
  // addressed. Either way the model fills the words that the write may have
  // reached with random data, so that a read shows the loss.
  function automatic void window_fault(int group, string pin, bit setup, realtime apart, realtime at_edge,
                                       logic [ADDR_BITS-1:0] word, logic [ADDR_BITS-1:0] other);
    realtime limit;
    string   side;
    string   check;
    limit = group == ENABLES ? (setup ? ENABLE_SETUP : ENABLE_HOLD) :
            group == ADDRESS ? (setup ? ADDRESS_SETUP : ADDRESS_HOLD) : (setup ? DATA_SETUP : DATA_HOLD);
    window_reports++;
    side = "after";
    check = "hold";
    if (setup) begin
      side = "before";
      check = "setup";
    end
    if (window_reports <= 20) begin
      if (group == DATA)
        $display("sram %s at %0.3f ns: %s changed %0.3f ns %s the A_CLK edge at %0.3f ns of a write to word %0d (%s %0.2f ns), that word lost",
                 window_path, $realtime, pin, apart, side, at_edge, word, check, limit);
      else
        $display("BENCH FAIL sram %s at %0.3f ns: %s changed %0.3f ns %s the A_CLK edge at %0.3f ns of a write to word %0d (%s %0.2f ns), address now %0d",
                 window_path, $realtime, pin, apart, side, at_edge, word, check, limit, other);
    end
    memory[word] = {$urandom, $urandom};
    if (group != DATA) memory[other] = {$urandom, $urandom};
  endfunction

  // A change is judged once against the next edge, which may come while it
  // settles.
  function automatic void setup_check(realtime at_edge, bit write_at_edge);
    realtime limit [0:2] = '{ENABLE_SETUP, ADDRESS_SETUP, DATA_SETUP};
    for (int group = ENABLES; group <= DATA; group++) begin
      if (moved_at[group] < at_edge && at_edge - moved_at[group] < limit[group] && (write_at_edge || moved_write[group])) begin
        window_fault(group, moved_pin[group], 1, at_edge - moved_at[group], at_edge,
                     group == DATA ? settled_address : moved_from, settled_address);
        moved_at = '{NEVER, NEVER, NEVER};
        break;
      end
    end
  endfunction

  always @(posedge A_CLK) begin
    bit write_now;
    if (bench_state::scan_active) begin
      window_armed = 0;
      idle_edges = 0;
    end
    write_now = window_armed && A_BIST_EN === 1'b0 && settled_enables === 2'b11;
    if (A_BIST_EN === 1'b0 && !bench_state::scan_active) begin
      if (settled_enables !== 2'b11) idle_edges++;
      else idle_edges = 0;
      if (idle_edges >= 2) window_armed = 1;
    end
    setup_check($realtime, write_now);
    edge_at = $realtime;
    edge_write = write_now;
    edge_address = settled_address;
    moved_from = settled_address;
    launched_enables = '0;
    launched_address = '0;
    launched_data = '0;
  end

  // A change in the time step of the last edge is taken at once. Any other
  // change is taken 1 ps later, so that a step that settles back to where it
  // was is not judged.
  always begin
    realtime at;
    logic [1:0] enables_moved;
    logic [ADDR_BITS-1:0] address_moved;
    logic [127:0] data_moved;
    bit write_around;
    @(A_MEN or A_WEN or A_ADDR or A_DIN or A_BM);
    at = $realtime;
    if (at != edge_at && window_armed && A_BIST_EN === 1'b0) #0.001;
    enables_moved = {A_MEN, A_WEN} ^ settled_enables;
    address_moved = A_ADDR ^ settled_address;
    data_moved = {A_BM, A_DIN} ^ settled_data;
    if (at == edge_at) begin
      launched_enables |= enables_moved;
      launched_address |= address_moved;
      launched_data |= data_moved;
    end else if (window_armed && A_BIST_EN === 1'b0) begin
      // Hold of the write taken at the last edge. Where that edge moved the
      // enables, the port's selection moved with them, and in silicon the
      // pins keep their old values past the hold time whatever else changes.
      if (at > edge_at && edge_write && launched_enables == 0) begin
        if (enables_moved != 0 && at - edge_at < ENABLE_HOLD)
          window_fault(ENABLES, enable_pin(enables_moved), 0, at - edge_at, edge_at, edge_address, A_ADDR);
        else if ((address_moved & ~launched_address) != 0 && at - edge_at < ADDRESS_HOLD)
          window_fault(ADDRESS, "A_ADDR", 0, at - edge_at, edge_at, edge_address, A_ADDR);
        else if ((data_moved & ~launched_data) != 0 && at - edge_at < DATA_HOLD)
          window_fault(DATA, data_pin(data_moved & ~launched_data), 0, at - edge_at, edge_at, edge_address, edge_address);
      end

      // Kept for the setup of the next edge, and judged at once below where
      // an edge came while the change settled
      write_around = settled_enables === 2'b11 || {A_MEN, A_WEN} === 2'b11;
      if (enables_moved != 0) begin
        moved_at[ENABLES] = at;
        moved_write[ENABLES] = write_around;
        moved_pin[ENABLES] = enable_pin(enables_moved);
      end
      if (address_moved != 0) begin
        moved_at[ADDRESS] = at;
        moved_write[ADDRESS] = write_around;
        moved_from = settled_address;
      end
      if (data_moved != 0) begin
        moved_at[DATA] = at;
        moved_write[DATA] = write_around;
        moved_pin[DATA] = data_pin(data_moved);
      end
    end
    settled_enables = {A_MEN, A_WEN};
    settled_address = A_ADDR;
    settled_data = {A_BM, A_DIN};
    if (at < edge_at && window_armed && A_BIST_EN === 1'b0) setup_check(edge_at, edge_write);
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
