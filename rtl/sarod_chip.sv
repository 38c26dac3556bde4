// Sarod-BPM chip: pad ring around the beam-position core.
module sarod_chip #(
  parameter int LANES = 8
) (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        adc_a_clk,
  // Lint does not count bits read through the pads' bidirectional pins.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [11:0] adc_a_data,
  input  wire        adc_b_clk,
  input  wire [11:0] adc_b_data,
  // verilator lint_on UNUSEDSIGNAL
  input  wire        trigger,
  input  wire        freeze,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        res_clk,
  output wire        res_valid,
  output wire [7:0] res_data,
  output wire        phase_clk,
  output wire        phase_strobe,
  output wire [7:0] phase_code,
  input  wire        scan_en,
  input  wire        test_mode
);

  // CORE SIDE OF THE PADS
  logic        core_clk_in;
  logic        rst_n_in;
  logic        adc_a_clk_in;
  logic [11:0] adc_a_data_in;
  logic        adc_b_clk_in;
  logic [11:0] adc_b_data_in;
  logic        trigger_in;
  logic        freeze_in;
  logic        spi_sck_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        scan_en_in;
  logic        test_mode_in;
  logic        spi_miso_core;
  logic        res_clk_core;
  logic        res_valid_core;
  logic [7:0]  res_data_core;
  logic        phase_clk_core;
  logic        phase_strobe_core;
  logic [7:0]  phase_code_core;
  logic        res_clk_out;
  logic        res_valid_out;
  logic [7:0]  res_data_out;
  logic        phase_clk_out;
  logic        phase_strobe_out;
  logic [7:0]  phase_code_out;
  logic [7:0]  scan_out;

  // Pad supply pins are left open here and joined by the pad ring's global
  // connections in the layout. The pad pin is bidirectional in the kit's
  // model, so lint takes an input port on it for an assignment.
  // verilator lint_off PINMISSING
  // verilator lint_off ASSIGNIN

  // WEST PADS
  sg13g2_IOPadIn pad_adc_a_data_0 (
    .pad (adc_a_data[0]),
    .p2c (adc_a_data_in[0])
  );

  sg13g2_IOPadIn pad_adc_a_data_1 (
    .pad (adc_a_data[1]),
    .p2c (adc_a_data_in[1])
  );

  sg13g2_IOPadIn pad_adc_a_data_2 (
    .pad (adc_a_data[2]),
    .p2c (adc_a_data_in[2])
  );

  sg13g2_IOPadIn pad_adc_a_data_3 (
    .pad (adc_a_data[3]),
    .p2c (adc_a_data_in[3])
  );

  sg13g2_IOPadIn pad_adc_a_data_4 (
    .pad (adc_a_data[4]),
    .p2c (adc_a_data_in[4])
  );

  sg13g2_IOPadIn pad_adc_a_data_5 (
    .pad (adc_a_data[5]),
    .p2c (adc_a_data_in[5])
  );

  sg13g2_IOPadIn pad_adc_a_data_6 (
    .pad (adc_a_data[6]),
    .p2c (adc_a_data_in[6])
  );

  sg13g2_IOPadIn pad_adc_a_data_7 (
    .pad (adc_a_data[7]),
    .p2c (adc_a_data_in[7])
  );

  sg13g2_IOPadIn pad_adc_a_data_8 (
    .pad (adc_a_data[8]),
    .p2c (adc_a_data_in[8])
  );

  sg13g2_IOPadIn pad_adc_a_data_9 (
    .pad (adc_a_data[9]),
    .p2c (adc_a_data_in[9])
  );

  sg13g2_IOPadIn pad_adc_a_data_10 (
    .pad (adc_a_data[10]),
    .p2c (adc_a_data_in[10])
  );

  sg13g2_IOPadIn pad_adc_a_data_11 (
    .pad (adc_a_data[11]),
    .p2c (adc_a_data_in[11])
  );

  sg13g2_IOPadIn pad_adc_a_clk (
    .pad (adc_a_clk),
    .p2c (adc_a_clk_in)
  );

  // NORTH PADS
  sg13g2_IOPadIn pad_adc_b_data_0 (
    .pad (adc_b_data[0]),
    .p2c (adc_b_data_in[0])
  );

  sg13g2_IOPadIn pad_adc_b_data_1 (
    .pad (adc_b_data[1]),
    .p2c (adc_b_data_in[1])
  );

  sg13g2_IOPadIn pad_adc_b_data_2 (
    .pad (adc_b_data[2]),
    .p2c (adc_b_data_in[2])
  );

  sg13g2_IOPadIn pad_adc_b_data_3 (
    .pad (adc_b_data[3]),
    .p2c (adc_b_data_in[3])
  );

  sg13g2_IOPadIn pad_adc_b_data_4 (
    .pad (adc_b_data[4]),
    .p2c (adc_b_data_in[4])
  );

  sg13g2_IOPadIn pad_adc_b_data_5 (
    .pad (adc_b_data[5]),
    .p2c (adc_b_data_in[5])
  );

  sg13g2_IOPadIn pad_adc_b_data_6 (
    .pad (adc_b_data[6]),
    .p2c (adc_b_data_in[6])
  );

  sg13g2_IOPadIn pad_adc_b_data_7 (
    .pad (adc_b_data[7]),
    .p2c (adc_b_data_in[7])
  );

  sg13g2_IOPadIn pad_adc_b_data_8 (
    .pad (adc_b_data[8]),
    .p2c (adc_b_data_in[8])
  );

  sg13g2_IOPadIn pad_adc_b_data_9 (
    .pad (adc_b_data[9]),
    .p2c (adc_b_data_in[9])
  );

  sg13g2_IOPadIn pad_adc_b_data_10 (
    .pad (adc_b_data[10]),
    .p2c (adc_b_data_in[10])
  );

  sg13g2_IOPadIn pad_adc_b_data_11 (
    .pad (adc_b_data[11]),
    .p2c (adc_b_data_in[11])
  );

  sg13g2_IOPadIn pad_adc_b_clk (
    .pad (adc_b_clk),
    .p2c (adc_b_clk_in)
  );

  // EAST PADS
  sg13g2_IOPadOut16mA pad_res_data_0 (
    .c2p (res_data_out[0]),
    .pad (res_data[0])
  );

  sg13g2_IOPadOut16mA pad_res_data_1 (
    .c2p (res_data_out[1]),
    .pad (res_data[1])
  );

  sg13g2_IOPadOut16mA pad_res_data_2 (
    .c2p (res_data_out[2]),
    .pad (res_data[2])
  );

  sg13g2_IOPadOut16mA pad_res_data_3 (
    .c2p (res_data_out[3]),
    .pad (res_data[3])
  );

  sg13g2_IOPadOut16mA pad_res_data_4 (
    .c2p (res_data_out[4]),
    .pad (res_data[4])
  );

  sg13g2_IOPadOut16mA pad_res_data_5 (
    .c2p (res_data_out[5]),
    .pad (res_data[5])
  );

  sg13g2_IOPadOut16mA pad_res_data_6 (
    .c2p (res_data_out[6]),
    .pad (res_data[6])
  );

  sg13g2_IOPadOut16mA pad_res_data_7 (
    .c2p (res_data_out[7]),
    .pad (res_data[7])
  );

  sg13g2_IOPadOut16mA pad_res_valid (
    .c2p (res_valid_out),
    .pad (res_valid)
  );

  sg13g2_IOPadOut16mA pad_res_clk (
    .c2p (res_clk_out),
    .pad (res_clk)
  );

  sg13g2_IOPadIn pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_in)
  );

  sg13g2_IOPadIn pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_in)
  );

  sg13g2_IOPadIn pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_in)
  );

  sg13g2_IOPadOut16mA pad_spi_miso (
    .c2p (spi_miso_core),
    .pad (spi_miso)
  );

  sg13g2_IOPadIn pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  sg13g2_IOPadIn pad_trigger (
    .pad (trigger),
    .p2c (trigger_in)
  );

  sg13g2_IOPadIn pad_freeze (
    .pad (freeze),
    .p2c (freeze_in)
  );

  // SOUTH PADS
  sg13g2_IOPadOut16mA pad_phase_code_0 (
    .c2p (phase_code_out[0]),
    .pad (phase_code[0])
  );

  sg13g2_IOPadOut16mA pad_phase_code_1 (
    .c2p (phase_code_out[1]),
    .pad (phase_code[1])
  );

  sg13g2_IOPadOut16mA pad_phase_code_2 (
    .c2p (phase_code_out[2]),
    .pad (phase_code[2])
  );

  sg13g2_IOPadOut16mA pad_phase_code_3 (
    .c2p (phase_code_out[3]),
    .pad (phase_code[3])
  );

  sg13g2_IOPadOut16mA pad_phase_code_4 (
    .c2p (phase_code_out[4]),
    .pad (phase_code[4])
  );

  sg13g2_IOPadOut16mA pad_phase_code_5 (
    .c2p (phase_code_out[5]),
    .pad (phase_code[5])
  );

  sg13g2_IOPadOut16mA pad_phase_code_6 (
    .c2p (phase_code_out[6]),
    .pad (phase_code[6])
  );

  sg13g2_IOPadOut16mA pad_phase_code_7 (
    .c2p (phase_code_out[7]),
    .pad (phase_code[7])
  );

  sg13g2_IOPadOut16mA pad_phase_strobe (
    .c2p (phase_strobe_out),
    .pad (phase_strobe)
  );

  sg13g2_IOPadOut16mA pad_phase_clk (
    .c2p (phase_clk_out),
    .pad (phase_clk)
  );

  sg13g2_IOPadIn pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_in)
  );

  sg13g2_IOPadIn pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  sg13g2_IOPadIn pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  // SUPPLY PADS
  // Supply pads have no logic pins, so they are kept explicitly.
  (* keep *)
  sg13g2_IOPadVdd pad_vdd_w ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_w ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_w ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_w ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_n ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_n ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_e ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_e ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_s ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_s ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_s ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_s ();

  // verilator lint_on ASSIGNIN
  // verilator lint_on PINMISSING

  // TEST MULTIPLEXERS
  // In test mode res_data carries the scan outputs and the other outputs are
  // held low. The forwarded clocks pass the same mux cell as their data, so
  // that clock and data see matched delays up to the pads.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_res_data
    clock_mux u_mux (
      .clk_func  (res_data_core[bit_index]),
      .clk_test  (scan_out[bit_index]),
      .test_mode (test_mode_in),
      .clk_out   (res_data_out[bit_index])
    );
  end

  clock_mux u_mux_res_valid (
    .clk_func  (res_valid_core),
    .clk_test  (1'b0),
    .test_mode (test_mode_in),
    .clk_out   (res_valid_out)
  );

  clock_mux u_mux_res_clk (
    .clk_func  (res_clk_core),
    .clk_test  (1'b0),
    .test_mode (test_mode_in),
    .clk_out   (res_clk_out)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_phase_code
    clock_mux u_mux (
      .clk_func  (phase_code_core[bit_index]),
      .clk_test  (1'b0),
      .test_mode (test_mode_in),
      .clk_out   (phase_code_out[bit_index])
    );
  end

  clock_mux u_mux_phase_strobe (
    .clk_func  (phase_strobe_core),
    .clk_test  (1'b0),
    .test_mode (test_mode_in),
    .clk_out   (phase_strobe_out)
  );

  clock_mux u_mux_phase_clk (
    .clk_func  (phase_clk_core),
    .clk_test  (1'b0),
    .test_mode (test_mode_in),
    .clk_out   (phase_clk_out)
  );

  // CORE
  sarod_core #(
    .LANES (LANES)
  ) u_core (
    .core_clk     (core_clk_in),
    .adc_a_clk    (adc_a_clk_in),
    .adc_b_clk    (adc_b_clk_in),
    .spi_sck      (spi_sck_in),
    .rst_n        (rst_n_in),
    .test_mode    (test_mode_in),
    .scan_en      (scan_en_in),
    .adc_a_data   (adc_a_data_in),
    .adc_b_data   (adc_b_data_in),
    .trigger      (trigger_in),
    .freeze       (freeze_in),
    .spi_cs_n     (spi_cs_n_in),
    .spi_mosi     (spi_mosi_in),
    .spi_miso     (spi_miso_core),
    .res_clk      (res_clk_core),
    .res_valid    (res_valid_core),
    .res_data     (res_data_core),
    .phase_clk    (phase_clk_core),
    .phase_strobe (phase_strobe_core),
    .phase_code   (phase_code_core),
    .scan_in      (adc_a_data_in[7:0]),
    .scan_out     (scan_out)
  );

endmodule
