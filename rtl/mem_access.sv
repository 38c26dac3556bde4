// Port selection of every SRAM macro between the processing units, the host and BIST.
module mem_access #(
  parameter int LANES = 8,
  localparam int TEMPLATE_MACROS = LANES / 4,
  localparam int MACROS = TEMPLATE_MACROS + 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_mem_n,        // cleared at a clock edge
  input  logic                              scan_en,

  input  logic                              corr_tpl_rd_en,
  input  logic [7:0]                        corr_tpl_rd_addr,
  input  logic                              fit_tpl_rd_en,
  input  logic [7:0]                        fit_tpl_rd_addr,
  output logic [TEMPLATE_MACROS-1:0][63:0]  tpl_rdata,
  input  logic                              fit_rd_en,
  input  logic [8:0]                        fit_rd_addr,
  output logic [63:0]                       fit_rdata,
  input  logic                              ring_we,
  input  logic [11:0]                       ring_addr,
  input  logic [63:0]                       ring_wdata,
  input  logic                              res_we,
  input  logic [8:0]                        res_addr,
  input  logic [63:0]                       res_wdata,

  input  logic                              host_req,
  input  logic                              host_we,
  input  logic [14:0]                       host_addr,
  input  logic [31:0]                       host_wdata,
  output logic                              host_ack,
  output logic [31:0]                       host_rdata,

  input  logic                              idle,
  input  logic                              active_set,
  input  logic                              set_in_use,
  input  logic                              set_reading,
  input  logic                              bunch_start,
  input  logic                              win_release,
  input  logic                              bist_busy,
  output logic                              reject_event,

  input  logic                              bist_en,
  input  logic [MACROS-1:0]                 bist_men,
  input  logic                              bist_wen,
  input  logic                              bist_ren,
  input  logic [9:0]                        bist_addr,
  input  logic [63:0]                       bist_din,
  output logic [MACROS*64-1:0]              bist_rdata
);

  // MACRO INDICES
  // The order is that of BIST_RESULT: templates, fit constants, results, ring.
  localparam int FIT = TEMPLATE_MACROS;
  localparam int RES = TEMPLATE_MACROS + 1;
  localparam int RING = TEMPLATE_MACROS + 2;
  localparam int TARGET_BITS = $clog2(MACROS);
  localparam int MACRO_BITS = $clog2(TEMPLATE_MACROS);
  localparam int SET_BIT = 9 - MACRO_BITS;

  logic [MACROS-1:0]       men;
  logic [MACROS-1:0]       wen;
  logic [MACROS-1:0]       ren;
  logic [MACROS-1:0][9:0]  addr;
  logic [MACROS-1:0][63:0] din;
  logic [MACROS-1:0][63:0] dout;

  // FUNCTION REQUESTS
  // The correlator and the fitter never read templates in the same cycle.
  logic             tpl_rd_en;
  logic [7:0]       tpl_rd_addr;
  logic [MACROS-1:0] function_use;

  assign tpl_rd_en = corr_tpl_rd_en | fit_tpl_rd_en;
  assign tpl_rd_addr = fit_tpl_rd_en ? fit_tpl_rd_addr : corr_tpl_rd_addr;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      if (m < TEMPLATE_MACROS) begin
        function_use[m] = tpl_rd_en;
      end else if (m == FIT) begin
        function_use[m] = fit_rd_en;
      end else if (m == RES) begin
        function_use[m] = res_we;
      end else begin
        function_use[m] = ring_we & (ring_addr[11:10] == 2'(m - RING));
      end
    end
  end

  // HOST DECODE
  // host_addr, host_we and host_wdata hold from host_req until host_ack.
  logic                   in_templates;
  logic                   in_fit;
  logic                   in_ring;
  logic                   in_results;
  logic                   writable;
  logic                   readable;
  logic [TARGET_BITS-1:0] target;
  logic [9:0]             word;
  logic                   word_set;
  logic                   commit_ok;

  assign in_templates = host_addr[14:10] == 5'b00100;
  assign in_fit = host_addr[14:10] == 5'b01000;
  assign in_ring = host_addr[14:13] == 2'b10;
  assign in_results = host_addr[14:10] == 5'b11000;
  assign writable = in_templates | in_fit;
  assign readable = (writable & idle) | in_ring | in_results;

  always_comb begin
    if (in_templates) begin
      target = TARGET_BITS'(host_addr[9:10-MACRO_BITS]);
      word = 10'(host_addr[SET_BIT:1]);
    end else if (in_fit) begin
      target = TARGET_BITS'(FIT);
      word = 10'(host_addr[9:1]);
    end else if (in_results) begin
      target = TARGET_BITS'(RES);
      word = 10'(host_addr[9:1]);
    end else begin
      target = TARGET_BITS'(RING) + TARGET_BITS'(host_addr[12:11]);
      word = host_addr[10:1];
    end
  end

  assign word_set = in_templates ? host_addr[SET_BIT] : host_addr[9];
  assign commit_ok = idle | ((word_set != active_set) & ~(set_reading & (word_set == set_in_use)));

  // HOST REQUEST
  logic waiting;
  logic live;
  logic staging_write;
  logic commit;
  logic reject;
  logic read_request;
  logic target_free;
  logic issue;
  logic finish_now;
  logic read_1;
  logic read_2;
  logic [31:0] staging;

  logic                   buffer_valid;
  logic [TARGET_BITS-1:0] buffer_target;
  logic [8:0]             buffer_word;
  logic [63:0]            buffer_data;
  logic                   buffer_free;
  logic                   buffer_write;

  assign live = (host_req | waiting) & ~bist_busy;
  assign staging_write = live & host_we & writable & ~host_addr[0];
  assign commit = live & host_we & writable & host_addr[0] & commit_ok & ~buffer_valid;
  assign reject = live & host_we & writable & host_addr[0] & ~commit_ok;
  assign read_request = live & ~host_we & readable;

  // A template or fit read waits behind a buffered write to the same macro,
  // so it always returns the newest word.
  assign target_free = ~function_use[target] & ~(buffer_valid & (buffer_target == target));
  assign issue = read_request & target_free;

  // Everything that is not a committed write or a read of a mapped word ends
  // at once: other writes are ignored and other reads give 0.
  assign finish_now = (host_req | waiting) & (bist_busy | (host_we ? ~(writable & host_addr[0] & commit_ok & buffer_valid) : ~readable));

  // PORT REGISTERS
  // Every register below that reaches a macro port is cleared at a clock
  // edge, so the assertion of rst_n never moves a port inside the macro's
  // setup and hold window.
  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= (host_req | waiting) & ~finish_now & ~issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 32'd0;
    end else if (staging_write) begin
      staging <= host_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_event <= 1'b0;
    end else begin
      reject_event <= reject;
    end
  end

  // WRITE BUFFER
  // The buffer also waits from a bunch's start to the release of its window,
  // the span of every correlator and fitter read. That register changes at
  // a clock edge, so a reset that clears the correlator or the fitter in
  // mid-cycle cannot start a write there.
  logic bunch_reading;

  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      bunch_reading <= 1'b0;
    end else if (bunch_start) begin
      bunch_reading <= 1'b1;
    end else if (win_release) begin
      bunch_reading <= 1'b0;
    end
  end

  assign buffer_free = ~function_use[buffer_target] & ~bunch_reading;
  assign buffer_write = buffer_valid & buffer_free;

  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      buffer_valid <= 1'b0;
      buffer_target <= '0;
      buffer_word <= 9'd0;
      buffer_data <= 64'd0;
    end else if (bist_busy) begin
      buffer_valid <= 1'b0;
    end else if (commit) begin
      buffer_valid <= 1'b1;
      buffer_target <= target;
      buffer_word <= word[8:0];
      buffer_data <= {host_wdata, staging};
    end else if (buffer_write) begin
      buffer_valid <= 1'b0;
    end
  end

  // READ RETURN
  logic [63:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= issue;
      read_2 <= read_1;
    end
  end

  always_comb begin
    read_word = 64'd0;
    for (int m = 0; m < MACROS; m++) begin
      if (target == TARGET_BITS'(m)) begin
        read_word = dout[m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      host_ack <= finish_now | commit | read_2;
      if (read_2 & ~bist_busy) begin
        host_rdata <= host_addr[0] ? read_word[63:32] : read_word[31:0];
      end else begin
        host_rdata <= 32'd0;
      end
    end
  end

  // MACRO PORTS
  // Processing units always win, and take a macro with no added register.
  logic [MACROS-1:0] host_read;
  logic [MACROS-1:0] buffer_hit;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      host_read[m] = issue & (target == TARGET_BITS'(m));
      buffer_hit[m] = buffer_write & (buffer_target == TARGET_BITS'(m));
      men[m] = function_use[m] | buffer_hit[m] | host_read[m];
      if (m <= FIT) begin
        wen[m] = buffer_hit[m];
        ren[m] = function_use[m] | host_read[m];
        din[m] = buffer_data;
      end else begin
        wen[m] = function_use[m];
        ren[m] = host_read[m];
        din[m] = (m == RES) ? res_wdata : ring_wdata;
      end
      if (function_use[m]) begin
        if (m < TEMPLATE_MACROS) begin
          addr[m] = 10'(tpl_rd_addr);
        end else if (m == FIT) begin
          addr[m] = 10'(fit_rd_addr);
        end else if (m == RES) begin
          addr[m] = 10'(res_addr);
        end else begin
          addr[m] = ring_addr[9:0];
        end
      end else if (buffer_valid & (buffer_target == TARGET_BITS'(m))) begin
        addr[m] = 10'(buffer_word);
      end else begin
        addr[m] = word;
      end
    end
  end

  // MACROS
  sram_256x64 u_tpl0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (men[0]),
    .wen       (wen[0]),
    .ren       (ren[0]),
    .addr      (addr[0][7:0]),
    .din       (din[0]),
    .dout      (dout[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din)
  );

  sram_256x64 u_tpl1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (men[1]),
    .wen       (wen[1]),
    .ren       (ren[1]),
    .addr      (addr[1][7:0]),
    .din       (din[1]),
    .dout      (dout[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din)
  );

  // The wide correlator takes two more template macros.
  if (TEMPLATE_MACROS == 4) begin : g_wide
    sram_256x64 u_tpl2 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .men       (men[2]),
      .wen       (wen[2]),
      .ren       (ren[2]),
      .addr      (addr[2][7:0]),
      .din       (din[2]),
      .dout      (dout[2]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[2]),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr[7:0]),
      .bist_din  (bist_din)
    );

    sram_256x64 u_tpl3 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .men       (men[3]),
      .wen       (wen[3]),
      .ren       (ren[3]),
      .addr      (addr[3][7:0]),
      .din       (din[3]),
      .dout      (dout[3]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[3]),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr[7:0]),
      .bist_din  (bist_din)
    );
  end

  sram_512x64 u_fit (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (men[FIT]),
    .wen       (wen[FIT]),
    .ren       (ren[FIT]),
    .addr      (addr[FIT][8:0]),
    .din       (din[FIT]),
    .dout      (dout[FIT]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[FIT]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[8:0]),
    .bist_din  (bist_din)
  );

  sram_512x64 u_res (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (men[RES]),
    .wen       (wen[RES]),
    .ren       (ren[RES]),
    .addr      (addr[RES][8:0]),
    .din       (din[RES]),
    .dout      (dout[RES]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[RES]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[8:0]),
    .bist_din  (bist_din)
  );

  sram_1024x64 u_ring0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (men[RING]),
    .wen       (wen[RING]),
    .ren       (ren[RING]),
    .addr      (addr[RING]),
    .din       (din[RING]),
    .dout      (dout[RING]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[RING]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_1024x64 u_ring1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (men[RING+1]),
    .wen       (wen[RING+1]),
    .ren       (ren[RING+1]),
    .addr      (addr[RING+1]),
    .din       (din[RING+1]),
    .dout      (dout[RING+1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[RING+1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_1024x64 u_ring2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (men[RING+2]),
    .wen       (wen[RING+2]),
    .ren       (ren[RING+2]),
    .addr      (addr[RING+2]),
    .din       (din[RING+2]),
    .dout      (dout[RING+2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[RING+2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_1024x64 u_ring3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (men[RING+3]),
    .wen       (wen[RING+3]),
    .ren       (ren[RING+3]),
    .addr      (addr[RING+3]),
    .din       (din[RING+3]),
    .dout      (dout[RING+3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[RING+3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // READ DATA OUT
  always_comb begin
    for (int m = 0; m < TEMPLATE_MACROS; m++) begin
      tpl_rdata[m] = dout[m];
    end
    for (int m = 0; m < MACROS; m++) begin
      bist_rdata[m*64 +: 64] = dout[m];
    end
  end

  assign fit_rdata = dout[FIT];

endmodule
