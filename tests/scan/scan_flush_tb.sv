// Scan shift flush of the stitched netlist through all eight chains.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int    CHAINS     = 8;
  localparam int    MAX_CYCLES = 8192;
  localparam int    EXTRA_BITS = 256;  // pattern bits beyond the longest chain
  localparam int    MARGIN     = 64;   // cycles run after the last expected bit
  localparam realtime PERIOD   = 40.0;

  // PINS
  logic        core_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        adc_a_clk  = 1'b0;
  logic [11:0] adc_a_data = '0;
  logic        adc_b_clk  = 1'b0;
  logic [11:0] adc_b_data = '0;
  logic        trigger    = 1'b0;
  logic        freeze     = 1'b0;
  logic        spi_sck    = 1'b0;
  logic        spi_cs_n   = 1'b0;
  logic        spi_mosi   = 1'b0;
  logic        scan_en    = 1'b1;
  logic        test_mode  = 1'b1;
  wire         spi_miso;
  wire         res_clk;
  wire         res_valid;
  wire  [7:0]  res_data;
  wire         phase_clk;
  wire         phase_strobe;
  wire  [7:0]  phase_code;

  sarod_chip dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .adc_a_clk    (adc_a_clk),
    .adc_a_data   (adc_a_data),
    .adc_b_clk    (adc_b_clk),
    .adc_b_data   (adc_b_data),
    .trigger      (trigger),
    .freeze       (freeze),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .res_clk      (res_clk),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .phase_clk    (phase_clk),
    .phase_strobe (phase_strobe),
    .phase_code   (phase_code),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // CHAIN LIST
  int  cycles   [CHAINS];
  int  inverted [CHAINS];
  int  flops    [CHAINS];
  int  lockups  [CHAINS];
  bit  list_ok = 1'b1;
  int  longest = 0;

  // PATTERNS
  // Each chain gets 32 alternating bits, a run of eight ones and eight zeros,
  // then bits from its own LFSR, so that no two chains carry the same stream.
  bit   pattern  [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int   pattern_bits;
  int   run_cycles;

  function automatic bit [31:0] lfsr_step(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h1357_9BDF ^ (32'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        if (bit_index < 32) begin
          pattern[chain][bit_index] = bit_index[0] ^ chain[0];
        end else if (bit_index < 48) begin
          pattern[chain][bit_index] = bit_index < 40;
        end else begin
          state = lfsr_step(state);
          pattern[chain][bit_index] = state[0];
        end
      end
    end
  endtask

  // RESULTS
  function automatic int mismatches(int chain, int latency);
    int count = 0;
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      logic expected = pattern[chain][bit_index] ^ inverted[chain][0];
      if (observed[chain][bit_index + latency] !== expected) count++;
    end
    return count;
  endfunction

  function automatic int seen_latency(int chain);
    for (int latency = 0; latency + pattern_bits <= run_cycles; latency++) begin
      if (mismatches(chain, latency) == 0) return latency;
    end
    return -1;
  endfunction

  initial begin
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_cycles=%%d", chain), cycles[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain]) ||
          !$value$plusargs($sformatf("chain%0d_flops=%%d", chain), flops[chain]) ||
          !$value$plusargs($sformatf("chain%0d_lockups=%%d", chain), lockups[chain])) begin
        $display("chain %0d: absent from the chain list", chain);
        list_ok = 1'b0;
      end else if (cycles[chain] > longest) begin
        longest = cycles[chain];
      end
    end
    pattern_bits = longest + EXTRA_BITS;
    run_cycles = longest + pattern_bits + MARGIN;
    if (!list_ok || longest == 0 || run_cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: chain list incomplete or chains longer than the bench allows");
      $error("scan flush failed");
      $finish;
    end
    make_patterns();

    // SHIFT
    // Inputs change a quarter period after each rising edge, and outputs are
    // read a quarter period before the next one.
    @(posedge core_clk);
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        adc_a_data[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = res_data[chain];
      end
      @(posedge core_clk);
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = mismatches(chain, cycles[chain]);
      automatic int seen = errors == 0 ? cycles[chain] : seen_latency(chain);
      automatic string seen_text = seen < 0 ? "no match" : $sformatf("%0d", seen);
      $display("chain %0d: adc_a_data[%0d] to res_data[%0d]%s, flops %0d, lockup latches %0d, expected %0d cycles, seen %s, %0d of %0d bits wrong: %s",
               chain, chain, chain, inverted[chain] != 0 ? " inverted" : "", flops[chain], lockups[chain],
               cycles[chain], seen_text, errors, pattern_bits, errors == 0 ? "PASS" : "FAIL");
      if (errors != 0) failed++;
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d cycles at %0.0f ns", CHAINS, run_cycles, PERIOD);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
