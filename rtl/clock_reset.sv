// Clock selection and reset release for every clock domain.
module clock_reset (
  input  logic core_clk,
  input  logic adc_a_clk,
  input  logic adc_b_clk,
  input  logic spi_sck,
  input  logic rst_n,
  input  logic test_mode,
  input  logic resync_hold,
  output logic clk_adc_a,
  output logic clk_adc_b,
  output logic clk_spi,
  output logic rst_core_n,
  output logic rst_mem_n,
  output logic rst_adc_a_n,
  output logic rst_adc_b_n,
  output logic rst_spi_n,
  output logic rst_fifo_rd_n
);

  // TEST CLOCK SELECTION
  clock_mux u_mux_adc_a (
    .clk_func  (adc_a_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_adc_a)
  );

  clock_mux u_mux_adc_b (
    .clk_func  (adc_b_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_adc_b)
  );

  clock_mux u_mux_spi (
    .clk_func  (spi_sck),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_spi)
  );

  // CORE RESET
  logic core_release;

  sync_cell u_sync_rst_core (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_release)
  );

  // Test bypass on a kit mux cell, so that synthesis adds no hazard term
  // that would let the raw reset reach the registers in function.
  clock_mux u_rst_mux_core (
    .clk_func  (core_release),
    .clk_test  (rst_n),
    .test_mode (test_mode),
    .clk_out   (rst_core_n)
  );

  // MEMORY PORT RESET
  // The registers that drive the SRAM ports are cleared at a core clock edge,
  // never by the asynchronous assertion of rst_n, so that a reset cannot
  // move a macro input inside its setup and hold window. These two flops
  // take the assertion of rst_core_n to the clock and carry no clear.
  logic [1:0] mem_release;

  always_ff @(posedge core_clk) begin
    mem_release <= {mem_release[0], rst_core_n};
  end

  assign rst_mem_n = mem_release[1];

  // ADC RESETS
  // A resync asserts both ADC resets at once, so that neither write pointer
  // moves while the other side is held.
  logic adc_clear_n;
  logic adc_a_release;
  logic adc_b_release;

  logic adc_clear_func_n;

  assign adc_clear_func_n = rst_n & ~resync_hold;

  // In test mode the resync register is a scan flop, so it must not clear
  // the synchronizers while the chains shift.
  clock_mux u_rst_mux_adc_clear (
    .clk_func  (adc_clear_func_n),
    .clk_test  (rst_n),
    .test_mode (test_mode),
    .clk_out   (adc_clear_n)
  );

  sync_cell u_sync_rst_adc_a (
    .clk   (clk_adc_a),
    .rst_n (adc_clear_n),
    .d     (1'b1),
    .q     (adc_a_release)
  );

  sync_cell u_sync_rst_adc_b (
    .clk   (clk_adc_b),
    .rst_n (adc_clear_n),
    .d     (1'b1),
    .q     (adc_b_release)
  );

  clock_mux u_rst_mux_adc_a (
    .clk_func  (adc_a_release),
    .clk_test  (rst_n),
    .test_mode (test_mode),
    .clk_out   (rst_adc_a_n)
  );

  clock_mux u_rst_mux_adc_b (
    .clk_func  (adc_b_release),
    .clk_test  (rst_n),
    .test_mode (test_mode),
    .clk_out   (rst_adc_b_n)
  );

  // SPI RESET
  // The SPI clock runs only during a frame, so its reset is not synchronized.
  assign rst_spi_n = rst_n;

  // FIFO READ SIDE RESET
  logic fifo_rd_release;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_rd_release <= 1'b0;
    end else begin
      fifo_rd_release <= ~resync_hold;
    end
  end

  clock_mux u_rst_mux_fifo (
    .clk_func  (fifo_rd_release),
    .clk_test  (rst_n),
    .test_mode (test_mode),
    .clk_out   (rst_fifo_rd_n)
  );

endmodule
