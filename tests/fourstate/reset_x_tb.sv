// Four-state reset check: no chip output is unknown once reset has acted.
`timescale 1ns / 1ps

module reset_x_tb #(
  parameter int LANES = 8
);

  localparam int      RESET_CYCLES = 6;
  localparam int      SETTLE       = 20;   // core cycles from release to the first check
  localparam int      CHECKED      = 400;  // core cycles checked after that
  localparam realtime CORE_PERIOD  = 10.0;
  localparam realtime ADC_A_PERIOD = 20.0;
  localparam realtime ADC_B_PERIOD = 20.013;  // slightly off, so the two ADC clocks drift apart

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
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  wire         spi_miso;
  wire         res_clk;
  wire         res_valid;
  wire  [7:0]  res_data;
  wire         phase_clk;
  wire         phase_strobe;
  wire  [7:0]  phase_code;

  sarod_chip #(
    .LANES (LANES)
  ) dut (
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

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.0;
    forever #(ADC_A_PERIOD / 2) adc_a_clk = ~adc_a_clk;
  end

  initial begin
    #7.4;
    forever #(ADC_B_PERIOD / 2) adc_b_clk = ~adc_b_clk;
  end

  // ADC DATA
  // New words 2 ns after each edge of their clock, inside the ADC's window.
  always @(adc_a_clk) adc_a_data <= #2.0 12'($urandom);
  always @(adc_b_clk) adc_b_data <= #2.0 12'($urandom);

  // OUTPUT SAMPLING
  typedef struct {
    string name;
    int    unknown_samples;
    real   first_unknown_ns;
    string first_value;
  } output_record_t;

  output_record_t outputs [7];
  bit checking = 1'b0;
  int samples = 0;

  initial begin
    outputs[0].name = "res_clk";
    outputs[1].name = "res_valid";
    outputs[2].name = "res_data";
    outputs[3].name = "phase_clk";
    outputs[4].name = "phase_strobe";
    outputs[5].name = "phase_code";
    outputs[6].name = "spi_miso";
  end

  function automatic string value_text(int index);
    case (index)
      0: return $sformatf("%b", res_clk);
      1: return $sformatf("%b", res_valid);
      2: return $sformatf("%b", res_data);
      3: return $sformatf("%b", phase_clk);
      4: return $sformatf("%b", phase_strobe);
      5: return $sformatf("%b", phase_code);
      default: return $sformatf("%b", spi_miso);
    endcase
  endfunction

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(res_clk);
      1: return $isunknown(res_valid);
      2: return $isunknown(res_data);
      3: return $isunknown(phase_clk);
      4: return $isunknown(phase_strobe);
      5: return $isunknown(phase_code);
      default: return $isunknown(spi_miso);
    endcase
  endfunction

  task automatic sample_outputs();
    samples++;
    for (int index = 0; index < 7; index++) begin
      if (unknown(index)) begin
        if (outputs[index].unknown_samples == 0) begin
          outputs[index].first_unknown_ns = $realtime;
          outputs[index].first_value = value_text(index);
        end
        outputs[index].unknown_samples++;
      end
    end
  endtask

  // Read a quarter period after each core clock edge
  always @(posedge core_clk) begin
    if (checking) begin
      #(CORE_PERIOD / 4);
      sample_outputs();
      #(CORE_PERIOD / 2);
      sample_outputs();
    end
  end

  // RESET AND CHECK WINDOW
  // Reset and chip select change 1 ns in, so that every asynchronous reset
  // sees an edge, whatever the simulator makes of initial values. The release
  // falls 3 ns after a rising edge, away from both clock edges.
  initial begin
    automatic int failed = 0;
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #3.0;
    rst_n = 1'b1;
    repeat (SETTLE) @(posedge core_clk);
    checking = 1'b1;
    repeat (CHECKED) @(posedge core_clk);
    checking = 1'b0;
    #(CORE_PERIOD);

    for (int index = 0; index < 7; index++) begin
      if (outputs[index].unknown_samples == 0) begin
        $display("%s: known in all %0d samples", outputs[index].name, samples);
      end else begin
        $display("%s: unknown in %0d of %0d samples, first at %0.1f ns as %s",
                 outputs[index].name, outputs[index].unknown_samples, samples,
                 outputs[index].first_unknown_ns, outputs[index].first_value);
        failed++;
      end
    end
    if (samples == 0) begin
      $display("RESET X FAIL: no output was sampled");
      $error("reset check failed");
    end else if (failed == 0) begin
      $display("RESET X PASS: 7 outputs known for %0d core cycles from %0d cycles after reset release, %0d lanes",
               CHECKED, SETTLE, LANES);
    end else begin
      $display("RESET X FAIL: %0d of 7 outputs unknown after reset", failed);
      $error("reset check failed");
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * (RESET_CYCLES + SETTLE + CHECKED + 100));
    $display("RESET X FAIL: watchdog");
    $error("reset check timed out");
    $finish;
  end

endmodule
