// Sarod-BPM core: capture, correlation, fit, servo, memories and host port.
module sarod_core #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        adc_a_clk,
  input  logic        adc_b_clk,
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] adc_a_data,
  input  logic [11:0] adc_b_data,
  input  logic        trigger,
  input  logic        freeze,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        res_clk,
  output logic        res_valid,
  output logic [7:0]  res_data,
  output logic        phase_clk,
  output logic        phase_strobe,
  output logic [7:0]  phase_code,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,      // stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out      // stitched by the flow
);

  localparam int TEMPLATE_MACROS = LANES / 4;
  localparam int MACROS = TEMPLATE_MACROS + 6;

  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  logic clk_adc_a;
  logic clk_adc_b;
  logic clk_spi;
  logic rst_core_n;
  logic rst_mem_n;
  logic rst_adc_a_n;
  logic rst_adc_b_n;
  logic rst_spi_n;
  logic rst_fifo_rd_n;
  logic resync_hold;

  clock_reset u_clk (
    .core_clk      (core_clk),
    .adc_a_clk     (adc_a_clk),
    .adc_b_clk     (adc_b_clk),
    .spi_sck       (spi_sck),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .resync_hold   (resync_hold),
    .clk_adc_a     (clk_adc_a),
    .clk_adc_b     (clk_adc_b),
    .clk_spi       (clk_spi),
    .rst_core_n    (rst_core_n),
    .rst_mem_n     (rst_mem_n),
    .rst_adc_a_n   (rst_adc_a_n),
    .rst_adc_b_n   (rst_adc_b_n),
    .rst_spi_n     (rst_spi_n),
    .rst_fifo_rd_n (rst_fifo_rd_n)
  );

  // ADC CAPTURE
  logic        rd_en_a;
  logic        rd_en_b;
  logic [23:0] rd_data_a;
  logic [23:0] rd_data_b;
  logic        rd_empty_a;
  logic        rd_empty_b;
  logic        started_a;
  logic        started_b;

  adc_capture u_adc_a (
    .clk_adc   (clk_adc_a),
    .rst_adc_n (rst_adc_a_n),
    .adc_data  (adc_a_data),
    .scan_en   (scan_en),
    .clk_core  (core_clk),
    .rst_rd_n  (rst_fifo_rd_n),
    .rd_en     (rd_en_a),
    .rd_data   (rd_data_a),
    .rd_empty  (rd_empty_a),
    .started   (started_a)
  );

  adc_capture u_adc_b (
    .clk_adc   (clk_adc_b),
    .rst_adc_n (rst_adc_b_n),
    .adc_data  (adc_b_data),
    .scan_en   (scan_en),
    .clk_core  (core_clk),
    .rst_rd_n  (rst_fifo_rd_n),
    .rd_en     (rd_en_b),
    .rd_data   (rd_data_b),
    .rd_empty  (rd_empty_b),
    .started   (started_b)
  );

  // PAIRING
  logic        pair_valid;
  logic [47:0] pair_data;
  logic [1:0]  delay_a;
  logic [1:0]  delay_b;
  logic [2:0]  ab_phase;
  logic [3:0]  align_offset;
  logic        align_valid;
  logic        align_range_error;
  logic        ports_started;

  sample_align u_align (
    .clk               (core_clk),
    .rst_n             (rst_fifo_rd_n),
    .rd_data_a         (rd_data_a),
    .rd_empty_a        (rd_empty_a),
    .rd_en_a           (rd_en_a),
    .rd_data_b         (rd_data_b),
    .rd_empty_b        (rd_empty_b),
    .rd_en_b           (rd_en_b),
    .started_a         (started_a),
    .started_b         (started_b),
    .delay_a           (delay_a),
    .delay_b           (delay_b),
    .ab_phase          (ab_phase),
    .pair_valid        (pair_valid),
    .pair_data         (pair_data),
    .align_offset      (align_offset),
    .align_valid       (align_valid),
    .align_range_error (align_range_error),
    .ports_started     (ports_started)
  );

  // WINDOW
  logic [3:0]  pretrigger;
  logic        win_accept;
  logic        win_abort;
  logic        win_rotate;
  logic        corr_rotate;
  logic        fit_rotate;
  logic        win_release;
  logic        history_fresh;
  logic        win_ready;
  logic [63:0] win_word;
  logic        win_fullscale;

  // The correlator and the fitter turn the window in turn, never together.
  assign win_rotate = corr_rotate | fit_rotate;

  window_buffer u_win (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pretrigger    (pretrigger),
    .fresh_clear   (resync_hold),
    .win_accept    (win_accept),
    .win_abort     (win_abort),
    .win_rotate    (win_rotate),
    .win_release   (win_release),
    .history_fresh (history_fresh),
    // verilator lint_off PINCONNECTEMPTY
    .win_filling   (),
    // verilator lint_on PINCONNECTEMPTY
    .win_ready     (win_ready),
    .win_word      (win_word),
    .win_fullscale (win_fullscale)
  );

  // BUNCH SEQUENCING
  logic       enable;
  logic       active_set;
  logic       bist_busy;
  logic       resync_cmd;
  logic       bunch_done;
  logic       tx_busy;
  logic       bunch_start;
  logic       bunch_set;
  logic [7:0] bunch_number;
  logic       resync_busy;
  logic       idle;
  logic       set_in_use;
  logic       set_reading;
  logic       overrun_event;
  logic       drop_event;

  bunch_control u_bunch (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .trigger       (trigger),
    .enable        (enable),
    .active_set    (active_set),
    .bist_busy     (bist_busy),
    .resync_cmd    (resync_cmd),
    .ports_started (ports_started),
    .history_fresh (history_fresh),
    .win_ready     (win_ready),
    .win_release   (win_release),
    .bunch_done    (bunch_done),
    .tx_busy       (tx_busy),
    .win_accept    (win_accept),
    .win_abort     (win_abort),
    .bunch_start   (bunch_start),
    .bunch_set     (bunch_set),
    .bunch_number  (bunch_number),
    .resync_hold   (resync_hold),
    .resync_busy   (resync_busy),
    .idle          (idle),
    .set_in_use    (set_in_use),
    .set_reading   (set_reading),
    .overrun_event (overrun_event),
    .drop_event    (drop_event)
  );

  // CORRELATOR
  logic                             corr_tpl_rd_en;
  logic [7:0]                       corr_tpl_rd_addr;
  logic [TEMPLATE_MACROS-1:0][63:0] tpl_rdata;
  logic                             peak_done;
  logic [5:0]                       peak_index;
  logic [33:0]                      peak_value;

  correlator #(
    .LANES (LANES)
  ) u_corr (
    .clk         (core_clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .bunch_start (bunch_start),
    .bunch_set   (bunch_set),
    .win_word    (win_word),
    .win_rotate  (corr_rotate),
    .tpl_rd_en   (corr_tpl_rd_en),
    .tpl_rd_addr (corr_tpl_rd_addr),
    .tpl_rdata   (tpl_rdata),
    .peak_done   (peak_done),
    .peak_index  (peak_index),
    .peak_value  (peak_value)
  );

  // FITTER
  logic             fit_tpl_rd_en;
  logic [7:0]       fit_tpl_rd_addr;
  logic             fit_rd_en;
  logic [8:0]       fit_rd_addr;
  logic [63:0]      fit_rdata;
  logic             fit_done;
  logic [3:0][13:0] amp;
  logic [3:0][13:0] base;

  fitter #(
    .LANES (LANES)
  ) u_fit_unit (
    .clk         (core_clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .peak_done   (peak_done),
    .peak_index  (peak_index),
    .bunch_set   (bunch_set),
    .win_word    (win_word),
    .win_rotate  (fit_rotate),
    .win_release (win_release),
    .tpl_rd_en   (fit_tpl_rd_en),
    .tpl_rd_addr (fit_tpl_rd_addr),
    .tpl_rdata   (tpl_rdata),
    .fit_rd_en   (fit_rd_en),
    .fit_rd_addr (fit_rd_addr),
    .fit_rdata   (fit_rdata),
    .fit_done    (fit_done),
    .amp         (amp),
    .base        (base)
  );

  // SERVO
  logic [31:0] threshold;
  logic [7:0]  kp;
  logic [7:0]  ki;
  logic [3:0]  target;
  logic        servo_enable;
  logic        servo_load;
  logic [7:0]  phase_init;
  logic        code_valid;
  logic [7:0]  servo_code;
  logic        bunch_valid;
  logic        bunch_fullscale;
  logic [5:0]  last_index;
  logic [33:0] last_value;

  phase_servo u_servo (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .peak_done       (peak_done),
    .peak_index      (peak_index),
    .peak_value      (peak_value),
    .win_fullscale   (win_fullscale),
    .threshold       (threshold),
    .kp              (kp),
    .ki              (ki),
    .target          (target),
    .servo_enable    (servo_enable),
    .servo_load      (servo_load),
    .phase_init      (phase_init),
    .code_valid      (code_valid),
    .phase_code      (servo_code),
    .bunch_valid     (bunch_valid),
    .bunch_fullscale (bunch_fullscale),
    .last_index      (last_index),
    .last_value      (last_value)
  );

  // POST-MORTEM RING
  logic        ring_rearm;
  logic        ring_we;
  logic [11:0] ring_addr;
  logic [63:0] ring_wdata;
  logic        ring_frozen;
  logic [7:0]  ring_window;

  ring_writer u_ring_wr (
    .clk         (core_clk),
    .rst_n       (rst_core_n),
    .rst_mem_n   (rst_mem_n),
    .scan_en     (scan_en),
    .bunch_start (bunch_start),
    .win_rotate  (win_rotate),
    .win_word    (win_word),
    .freeze      (freeze),
    .ring_rearm  (ring_rearm),
    .ring_we     (ring_we),
    .ring_addr   (ring_addr),
    .ring_wdata  (ring_wdata),
    .ring_frozen (ring_frozen),
    .ring_window (ring_window)
  );

  // RESULTS
  logic         res_we;
  logic [8:0]   res_addr;
  logic [63:0]  res_wdata;
  logic         record_valid;
  logic [127:0] record;
  logic [7:0]   next_slot;

  result_writer u_res_wr (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .rst_mem_n       (rst_mem_n),
    .code_valid      (code_valid),
    .bunch_valid     (bunch_valid),
    .bunch_fullscale (bunch_fullscale),
    .peak_index      (last_index),
    .bunch_number    (bunch_number),
    .fit_done        (fit_done),
    .amp             (amp),
    .base            (base),
    .res_we          (res_we),
    .res_addr        (res_addr),
    .res_wdata       (res_wdata),
    .record_valid    (record_valid),
    .record          (record),
    .bunch_done      (bunch_done),
    .next_slot       (next_slot)
  );

  // OUTPUT PORTS
  result_tx u_res_tx (
    .clk          (core_clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .res_clk      (res_clk),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .tx_busy      (tx_busy)
  );

  phase_tx u_phase_tx (
    .clk          (core_clk),
    .rst_n        (rst_core_n),
    .code_valid   (code_valid),
    .code         (servo_code),
    .phase_clk    (phase_clk),
    .phase_strobe (phase_strobe),
    .phase_code   (phase_code)
  );

  // HOST PORT
  logic        req_toggle;
  logic        hold_we;
  logic [14:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_toggle;
  logic [31:0] read_hold;
  logic        cmd_we;
  logic [14:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        reg_req;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        host_req;
  logic        host_ack;
  logic [31:0] host_rdata;

  spi_slave u_spi (
    .clk_spi    (clk_spi),
    .rst_n      (rst_spi_n),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_toggle (ack_toggle),
    .read_hold  (read_hold)
  );

  spi_bridge u_bridge (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .req_toggle (req_toggle),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_toggle (ack_toggle),
    .read_hold  (read_hold),
    .cmd_we     (cmd_we),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .host_req   (host_req),
    .host_ack   (host_ack),
    .host_rdata (host_rdata)
  );

  // REGISTERS
  logic              bist_start;
  logic              bist_done;
  logic              bist_fail;
  logic [MACROS-1:0] bist_macro_fail;
  logic [7:0]        bist_result;
  logic              reject_event;

  // With four template macros, each template bit of BIST_RESULT covers two.
  if (TEMPLATE_MACROS == 4) begin : g_bist_fold
    assign bist_result = {bist_macro_fail[9:4], bist_macro_fail[1] | bist_macro_fail[3], bist_macro_fail[0] | bist_macro_fail[2]};
  end else begin : g_bist_direct
    assign bist_result = bist_macro_fail;
  end

  reg_file u_regs (
    .clk               (core_clk),
    .rst_n             (rst_core_n),
    .reg_req           (reg_req),
    .cmd_we            (cmd_we),
    .cmd_addr          (cmd_addr[11:0]),
    .cmd_wdata         (cmd_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .enable            (enable),
    .servo_enable      (servo_enable),
    .active_set        (active_set),
    .pretrigger        (pretrigger),
    .threshold         (threshold),
    .kp                (kp),
    .ki                (ki),
    .target            (target),
    .phase_init        (phase_init),
    .delay_a           (delay_a),
    .delay_b           (delay_b),
    .ab_phase          (ab_phase),
    .resync_cmd        (resync_cmd),
    .bist_start        (bist_start),
    .ring_rearm        (ring_rearm),
    .servo_load        (servo_load),
    .idle              (idle),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_result       (bist_result),
    .ring_frozen       (ring_frozen),
    .align_valid       (align_valid),
    .align_range_error (align_range_error),
    .align_offset      (align_offset),
    .set_in_use        (set_in_use),
    .resync_busy       (resync_busy),
    .phase_code        (servo_code),
    .last_peak_index   (last_index),
    .last_bunch_valid  (bunch_valid),
    .last_peak_value   (last_value),
    .result_slot       (next_slot),
    .ring_window       (ring_window),
    .bunch_event       (bunch_done),
    .overrun_event     (overrun_event),
    .drop_event        (drop_event),
    .reject_event      (reject_event)
  );

  // MEMORIES
  logic                 bist_en;
  logic [MACROS-1:0]    bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [9:0]           bist_addr;
  logic [63:0]          bist_din;
  logic [MACROS*64-1:0] bist_rdata;

  mem_access #(
    .LANES (LANES)
  ) u_mem (
    .clk              (core_clk),
    .rst_n            (rst_core_n),
    .rst_mem_n        (rst_mem_n),
    .scan_en          (scan_en),
    .corr_tpl_rd_en   (corr_tpl_rd_en),
    .corr_tpl_rd_addr (corr_tpl_rd_addr),
    .fit_tpl_rd_en    (fit_tpl_rd_en),
    .fit_tpl_rd_addr  (fit_tpl_rd_addr),
    .tpl_rdata        (tpl_rdata),
    .fit_rd_en        (fit_rd_en),
    .fit_rd_addr      (fit_rd_addr),
    .fit_rdata        (fit_rdata),
    .ring_we          (ring_we),
    .ring_addr        (ring_addr),
    .ring_wdata       (ring_wdata),
    .res_we           (res_we),
    .res_addr         (res_addr),
    .res_wdata        (res_wdata),
    .host_req         (host_req),
    .host_we          (cmd_we),
    .host_addr        (cmd_addr),
    .host_wdata       (cmd_wdata),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .idle             (idle),
    .active_set       (active_set),
    .set_in_use       (set_in_use),
    .set_reading      (set_reading),
    .bunch_start      (bunch_start),
    .win_release      (win_release),
    .bist_busy        (bist_busy),
    .reject_event     (reject_event),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_rdata       (bist_rdata)
  );

  // MEMORY SELF-TEST
  mbist #(
    .TEMPLATE_MACROS (TEMPLATE_MACROS)
  ) u_bist (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .start      (bist_start),
    .idle       (idle),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .result     (bist_macro_fail),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rdata (bist_rdata)
  );

endmodule
