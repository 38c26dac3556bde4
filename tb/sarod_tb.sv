// Self-checking top-level testbench of the Sarod-BPM chip.
`timescale 1ns / 1ps

module sarod_tb;

  // REGISTER MAP
  localparam logic [14:0] REG_ID            = 15'h00;
  localparam logic [14:0] REG_CONTROL       = 15'h01;
  localparam logic [14:0] REG_COMMAND       = 15'h02;
  localparam logic [14:0] REG_STATUS        = 15'h03;
  localparam logic [14:0] REG_PRETRIGGER    = 15'h04;
  localparam logic [14:0] REG_THRESHOLD     = 15'h05;
  localparam logic [14:0] REG_SERVO         = 15'h06;
  localparam logic [14:0] REG_PHASE_INIT    = 15'h07;
  localparam logic [14:0] REG_ALIGN         = 15'h08;
  localparam logic [14:0] REG_ALIGN_STATUS  = 15'h09;
  localparam logic [14:0] REG_BUNCH_COUNT   = 15'h0A;
  localparam logic [14:0] REG_OVERRUN_COUNT = 15'h0B;
  localparam logic [14:0] REG_DROP_COUNT    = 15'h0C;
  localparam logic [14:0] REG_REJECT_COUNT  = 15'h0D;
  localparam logic [14:0] REG_PHASE         = 15'h0E;
  localparam logic [14:0] REG_PEAK_LOW      = 15'h0F;
  localparam logic [14:0] REG_PEAK_HIGH     = 15'h10;
  localparam logic [14:0] REG_POINTERS      = 15'h11;
  localparam logic [14:0] REG_BIST_RESULT   = 15'h12;
  localparam logic [14:0] REG_SCRATCH       = 15'h13;
  localparam int          REGISTERS         = 20;

  localparam logic [14:0] TEMPLATE_BASE = 15'h1000;
  localparam logic [14:0] FIT_BASE      = 15'h2000;
  localparam logic [14:0] RING_BASE     = 15'h4000;
  localparam logic [14:0] RESULT_BASE   = 15'h6000;

  localparam logic [14:0] UNMAPPED [0:9] = '{15'h0014, 15'h003F, 15'h00FF, 15'h0100, 15'h0FFF,
                                             15'h1400, 15'h1FFF, 15'h2400, 15'h3000, 15'h7FFF};

  localparam logic [31:0] CHIP_ID     = 32'h5342504D;
  localparam int          BIST_CYCLES = 10252;

  // CONTROL, COMMAND AND STATUS BITS
  localparam logic [31:0] ENABLE       = 32'h1;
  localparam logic [31:0] SERVO_ENABLE = 32'h2;
  localparam logic [31:0] ACTIVE_SET   = 32'h4;

  localparam logic [31:0] ADC_RESYNC   = 32'h01;
  localparam logic [31:0] BIST_START   = 32'h02;
  localparam logic [31:0] RING_REARM   = 32'h04;
  localparam logic [31:0] CLEAR_COUNTS = 32'h08;
  localparam logic [31:0] SERVO_LOAD   = 32'h10;

  localparam int IDLE        = 0;
  localparam int BIST_BUSY   = 1;
  localparam int BIST_DONE   = 2;
  localparam int BIST_FAIL   = 3;
  localparam int RING_FROZEN = 4;
  localparam int ALIGN_VALID = 5;
  localparam int SET_IN_USE  = 6;
  localparam int RESYNC_BUSY = 7;
  localparam logic [31:0] RUN_BITS = 32'hF;  // IDLE and the three BIST bits

  // CASE FILE SIZES
  localparam int TRIGGERS_MAX    = 128;
  localparam int OFFSETS         = 5;  // window offsets -2 to +2
  localparam int TAPS            = 16;
  localparam int CASE_PRETRIGGER = 6;
  localparam int TIMES           = 8192;

  // PINS
  logic       core_clk  = 1'b0;
  logic       rst_n     = 1'b1;
  logic       trigger   = 1'b0;
  logic       freeze    = 1'b0;
  logic       scan_en   = 1'b0;
  logic       test_mode = 1'b0;
  wire        adc_a_clk;
  wire [11:0] adc_a_data;
  wire        adc_b_clk;
  wire [11:0] adc_b_data;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        res_clk;
  wire [7:0]  res_data;
  wire        res_valid;
  wire        phase_clk;
  wire [7:0]  phase_code;
  wire        phase_strobe;
  int         a_position;
  int         b_position;

  adc_port #(.FIRST(0)) u_adc_a (.clk(adc_a_clk), .data(adc_a_data), .position(a_position));
  adc_port #(.FIRST(2)) u_adc_b (.clk(adc_b_clk), .data(adc_b_data), .position(b_position));
  spi_host u_spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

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
    .res_data     (res_data),
    .res_valid    (res_valid),
    .phase_clk    (phase_clk),
    .phase_code   (phase_code),
    .phase_strobe (phase_strobe),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // RUN SETTINGS
  string test = "workload";
  int    seed = 1;
  real   period = 10.0;
  bit    core_running = 0;
  real   shift_period = 0.0;  // core clock period during scan shift, 0 outside it

  always begin
    wait (core_running);
    #((shift_period > 0.0 ? shift_period : period) / 2.0) core_clk = ~core_clk;
  end

  // CASE FILES
  logic [31:0] params      [0:8];
  logic [15:0] trigger_at  [0:TRIGGERS_MAX-1];
  logic [3:0]  accept      [0:TRIGGERS_MAX-1];
  logic [63:0] templates   [0:511];
  logic [63:0] fit         [0:511];
  logic [63:0] expect_rows [0:TRIGGERS_MAX*2*OFFSETS*6-1];
  logic [63:0] ring_rows   [0:TRIGGERS_MAX*OFFSETS*TAPS*4-1];
  int          stream_length;
  int          case_triggers;
  int          sustained;
  logic [31:0] case_threshold;
  logic [31:0] case_servo;
  logic [7:0]  case_phase_init;
  bit          fit_needed [0:1][0:63];

  function automatic int expect_index(int k, int set, int d, int field);
    return (((k * 2 + set) * OFFSETS) + d + 2) * 6 + field;
  endfunction

  function automatic logic [63:0] expect_word(int k, int set, int d, int which);
    return expect_rows[expect_index(k, set, d, 3 + which)];
  endfunction

  function automatic int effective_pretrigger(int value);
    return (value & 15) > 8 ? 8 : (value & 15);
  endfunction

  // The case files mark sample PRETRIGGER, so the marker bit moves with the register.
  function automatic logic [63:0] ring_expected(int k, int d, int t, int pretrigger);
    logic [63:0] word = ring_rows[((k * OFFSETS + d + 2) * TAPS + t) * 4 + 3];
    word[63] = (t == effective_pretrigger(pretrigger));
    return word;
  endfunction

  // FAILURES
  int errors = 0;
  int checks = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s at %0.1f ns: %s", test, $realtime, what);
    if (errors == 40)
      $display("further failures are counted but not printed");
  endfunction

  function automatic void expect_equal(string what, logic [63:0] got, logic [63:0] want);
    checks++;
    if (got !== want) fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, want, got));
  endfunction

  function automatic void expect_true(string what, bit condition);
    checks++;
    if (!condition) fail(what);
  endfunction

  function automatic bit near(real a, real b);
    return a - b < 0.002 && b - a < 0.002;
  endfunction

  // BENCH STATE
  // What the chip must show, kept from the bench's own writes and from the
  // records it has matched.
  logic [31:0] shadow [0:REGISTERS-1];
  bit          records_checked = 1;  // templates loaded, records compared with the model
  int          bunch_number;
  longint      bunch_count;
  longint      overrun_count;
  longint      drop_count;
  longint      reject_count;
  int          ring_count;
  bit          ring_open;
  int          active_set;
  int          servo_acc;
  int          servo_error;
  int          last_peak_index;
  bit          last_valid;
  logic [33:0] last_peaks [$];
  bit          monitors_on = 0;

  // BUNCHES IN FLIGHT
  typedef struct {
    int     k;           // case trigger
    int     set;
    longint origin;      // stream position of case sample 0
    int     pretrigger;
    bit     ring;        // its window goes to the ring
    real    fired;
  } bunch_t;

  typedef struct {
    real        at;
    logic [7:0] code;
  } strobe_t;

  bunch_t  pending [$];
  strobe_t strobes [$];

  // Ring windows, with the offsets that their reads so far allow
  int          ring_case       [0:255];
  int          ring_pretrigger [0:255];
  logic [4:0]  ring_offsets    [0:255];
  bit          ring_named      [0:255];
  int          ring_checked = 0;

  // Result slots as the records brought them
  logic [63:0] slot_words [0:511];
  bit          slot_known [0:255];

  // Figures
  real sustained_strobes [$];
  real loop_worst = 0.0;
  int  offset_seen [0:OFFSETS-1] = '{default: 0};
  bit  measure = 0;

  // RESULT PORT STATE
  logic [7:0] record_bytes [0:15];
  int         record_fill = 0;
  real        valid_rise = 0.0;
  real        res_last_rise = 0.0;
  real        res_fall = -1.0;

  // PHASE PORT STATE
  logic [7:0] held_code = 8'h80;
  real        strobe_rise = 0.0;
  real        phase_last_rise = 0.0;
  real        phase_fall = -1.0;
  bit         strobe_before = 0;

  function automatic void reset_state();
    for (int r = 0; r < REGISTERS; r++) shadow[r] = 0;
    shadow[REG_PRETRIGGER] = 32'h4;
    shadow[REG_PHASE_INIT] = 32'h80;
    bunch_number    = 0;
    bunch_count     = 0;
    overrun_count   = 0;
    drop_count      = 0;
    reject_count    = 0;
    ring_count      = 0;
    ring_checked    = 0;
    ring_open       = 1;
    active_set      = 0;
    servo_acc       = 32'h8000;
    servo_error     = 0;
    last_peak_index = 0;
    last_valid      = 0;
    last_peaks.delete();
    last_peaks.push_back('0);
    for (int w = 0; w < 256; w++) begin
      ring_named[w] = 0;
      slot_known[w] = 0;
    end
    pending.delete();
    strobes.delete();
    record_fill     = 0;
    held_code       = 8'h80;
    res_last_rise   = 0.0;
    phase_last_rise = 0.0;
    strobe_before   = 0;
  endfunction

  // SAMPLE TIMES AT THE PINS
  real a_time [0:TIMES-1];
  real b_time [0:TIMES-1];

  function automatic int time_slot(longint position);
    longint slot = position % TIMES;
    return int'(slot < 0 ? slot + TIMES : slot);
  endfunction

  always @(a_position) a_time[time_slot(a_position)] = $realtime;
  always @(b_position) b_time[time_slot(b_position)] = $realtime;

  // RESULT PORT
  always @(posedge res_valid) valid_rise = $realtime;
  always @(negedge res_clk) res_fall = $realtime;

  always @(posedge res_clk) begin
    if (rst_n && monitors_on) begin
      if (res_last_rise > 0.0 && !near($realtime - res_last_rise, 2.0 * period))
        fail($sformatf("res_clk period %0.3f ns, not two core cycles", $realtime - res_last_rise));
      res_last_rise = $realtime;
      if (res_valid === 1'b1) begin
        record_bytes[record_fill] = res_data;
        record_fill++;
        if (record_fill == 16) begin
          check_record();
          record_fill = 0;
        end
      end else begin
        if (res_valid !== 1'b0 || res_data !== 8'h00)
          fail($sformatf("between records res_valid is %b and res_data 0x%h, not 0", res_valid, res_data));
        if (record_fill != 0)
          fail($sformatf("record cut short after %0d bytes", record_fill));
        record_fill = 0;
      end
    end
  end

  always @(res_data or res_valid) begin
    real changed;
    changed = $realtime;
    #0.001;
    if (rst_n && monitors_on && !near(changed, res_fall))
      fail($sformatf("res_ data changed at %0.3f ns, not on a falling edge of res_clk", changed));
  end

  // PHASE PORT
  always @(posedge phase_strobe) strobe_rise = $realtime;
  always @(negedge phase_clk) phase_fall = $realtime;

  always @(negedge phase_strobe) begin
    if (rst_n && monitors_on && !near($realtime - strobe_rise, 2.0 * period))
      fail($sformatf("phase_strobe high for %0.3f ns, not one phase_clk period", $realtime - strobe_rise));
  end

  always @(posedge phase_clk) begin
    if (rst_n && monitors_on) begin
      if (phase_last_rise > 0.0 && !near($realtime - phase_last_rise, 2.0 * period))
        fail($sformatf("phase_clk period %0.3f ns, not two core cycles", $realtime - phase_last_rise));
      phase_last_rise = $realtime;
      if (phase_strobe === 1'b1) begin
        if (strobe_before) fail("phase_strobe seen on two phase_clk edges running");
        strobes.push_back('{at: strobe_rise, code: phase_code});
        held_code = phase_code;
        strobe_before = 1;
      end else begin
        strobe_before = 0;
        if (phase_strobe !== 1'b0) fail($sformatf("phase_strobe is %b", phase_strobe));
        if (phase_code !== held_code)
          fail($sformatf("phase_code 0x%h without a strobe, held 0x%h", phase_code, held_code));
      end
    end
  end

  always @(phase_code or phase_strobe) begin
    real changed;
    changed = $realtime;
    #0.001;
    if (rst_n && monitors_on && !near(changed, phase_fall))
      fail($sformatf("phase_ data changed at %0.3f ns, not on a falling edge of phase_clk", changed));
  end

  // FORWARDED CLOCKS RUNNING, OUTPUTS IN RESET, MISO WHILE DESELECTED
  real release_time = 0.0;
  real reset_fall = 0.0;
  bit  reset_reported = 0;
  bit  stop_reported = 0;

  always @(negedge rst_n) begin
    reset_fall = $realtime;
    reset_reported = 0;
  end

  always @(posedge core_clk) begin
    #0.01;
    if (!rst_n && core_running && $realtime > 3.0 * period && $realtime - reset_fall > 0.02 && !reset_reported) begin
      if (res_clk !== 1'b0 || phase_clk !== 1'b0 || res_valid !== 1'b0 || res_data !== 8'h00 ||
          phase_strobe !== 1'b0 || spi_miso !== 1'b0 || phase_code !== 8'h80) begin
        fail($sformatf("outputs %0.1f ns into reset: res_clk %b res_valid %b res_data 0x%h phase_clk %b phase_strobe %b phase_code 0x%h spi_miso %b",
                       $realtime - reset_fall, res_clk, res_valid, res_data, phase_clk, phase_strobe, phase_code, spi_miso));
        reset_reported = 1;
      end
    end
    if (rst_n && monitors_on && !stop_reported && $realtime - release_time > 20.0 * period &&
        ($realtime - res_last_rise > 3.0 * period || $realtime - phase_last_rise > 3.0 * period)) begin
      fail("res_clk or phase_clk stopped after the reset release");
      stop_reported = 1;
    end
  end

  // MISO stays low between frames. The check is armed only after the first
  // three core periods: a process that waits on spi_cs_n across chip
  // select's first rise, 1 ps after time 0, made the bench's Verilator drop
  // that edge at the slave's asynchronous clear in netlist runs.
  initial begin
    wait (core_running);
    #(3.0 * period);
    forever begin
      @(spi_miso or spi_cs_n);
      #0.001;
      if (spi_cs_n === 1'b1 && spi_miso !== 1'b0 && core_running)
        fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    end
  end

  // RECORD CHECK
  function automatic int field14(logic [63:0] word, int e);
    logic [13:0] value = word[14*e +: 14];
    return int'($signed(value));
  endfunction

  function automatic string describe(logic [63:0] word0, logic [63:0] word1);
    return $sformatf("p* %0d valid %0d full-scale %0d A %0d %0d %0d %0d B %0d %0d %0d %0d",
                     word0[61:56], word0[63], word0[62],
                     field14(word0, 0), field14(word0, 1), field14(word0, 2), field14(word0, 3),
                     field14(word1, 0), field14(word1, 1), field14(word1, 2), field14(word1, 3));
  endfunction

  function automatic int lowest_offset(logic [4:0] offsets);
    for (int d = -2; d <= 2; d++) if (offsets[d + 2]) return d;
    return 99;
  endfunction

  // A window with no bunch can match at several offsets, so the offset that
  // is judged is the matching one nearest the trigger's.
  function automatic int nearest_offset(logic [4:0] offsets);
    if (offsets[2]) return 0;
    if (offsets[1]) return -1;
    if (offsets[3]) return 1;
    return lowest_offset(offsets);
  endfunction

  // The window must start within one sample of the trigger's, as the case
  // files take it. A wider offset is counted and reported once a run.
  function automatic void note_offset(int d, int k);
    offset_seen[d + 2]++;
    if ((d < -1 || d > 1) && offset_seen[0] + offset_seen[4] == 1)
      fail($sformatf("case trigger %0d: window starts %0d samples from the trigger's, beyond one (reported once a run)", k, d));
  endfunction

  function automatic void check_record();
    logic [63:0] word0;
    logic [63:0] word1;
    bunch_t      bunch;
    strobe_t     strobe;
    logic [4:0]  matched;
    int          first;
    longint      last_sample;
    real         sample_time;
    for (int i = 0; i < 8; i++) begin
      word0[8*i +: 8] = record_bytes[i];
      word1[8*i +: 8] = record_bytes[8 + i];
    end
    checks++;
    if (pending.size() == 0) begin
      fail($sformatf("record with no bunch expected: %s", describe(word0, word1)));
      return;
    end
    bunch = pending.pop_front();
    if (strobes.size() == 0) begin
      fail($sformatf("record of bunch %0d before its phase_strobe", bunch_number));
      strobe = '{at: $realtime, code: held_code};
    end else begin
      strobe = strobes.pop_front();
    end
    if (valid_rise - strobe.at > 40.0 * period + 0.01)
      fail($sformatf("record of bunch %0d starts %0.1f core cycles after its strobe, over 40",
                     bunch_number, (valid_rise - strobe.at) / period));

    // Offset match
    matched = '1;
    if (records_checked) begin
      matched = '0;
      for (int d = -2; d <= 2; d++)
        if (word0 == expect_word(bunch.k, bunch.set, d, 0) && word1[55:0] == expect_word(bunch.k, bunch.set, d, 1)[55:0])
          matched[d + 2] = 1;
      if (matched == 0) begin
        fail($sformatf("bunch %0d (case trigger %0d, set %0d): record %s; the model at offset 0 gives %s",
                       bunch_number, bunch.k, bunch.set, describe(word0, word1),
                       describe(expect_word(bunch.k, bunch.set, 0, 0), expect_word(bunch.k, bunch.set, 0, 1))));
        for (int d = -2; d <= 2; d++)
          if (d != 0 && word0[61:56] == expect_word(bunch.k, bunch.set, d, 0)[61:56])
            $display("  the model at offset %0d gives %s", d,
                     describe(expect_word(bunch.k, bunch.set, d, 0), expect_word(bunch.k, bunch.set, d, 1)));
      end else begin
        note_offset(nearest_offset(matched), bunch.k);
      end
    end
    if (word1[63:56] != bunch_number[7:0])
      fail($sformatf("record carries bunch number %0d, expected %0d", word1[63:56], bunch_number[7:0]));

    // Servo, from the bench's registers and the record's peak and validity
    servo_update(int'(word0[61:56]), word0[63]);
    checks++;
    if (strobe.code !== servo_acc[15:8])
      fail($sformatf("bunch %0d (p* %0d, valid %0d): phase_code 0x%h at its strobe, expected 0x%h",
                     bunch_number, word0[61:56], word0[63], strobe.code, servo_acc[15:8]));
    last_peak_index = int'(word0[61:56]);
    last_valid = word0[63];
    last_peaks.delete();
    for (int d = -2; d <= 2; d++)
      if (records_checked && matched[d + 2]) last_peaks.push_back(expect_word(bunch.k, bunch.set, d, 2)[33:0]);

    // Loop time, from the last window sample at the pins to the strobe
    first = lowest_offset(matched);
    if (records_checked && matched != 0) begin
      last_sample = bunch.origin + trigger_at[bunch.k] - CASE_PRETRIGGER + first + TAPS - 1;
      sample_time = a_time[time_slot(last_sample)] > b_time[time_slot(last_sample)] ?
                    a_time[time_slot(last_sample)] : b_time[time_slot(last_sample)];
      if (measure && (strobe.at - sample_time) / period > loop_worst)
        loop_worst = (strobe.at - sample_time) / period;
    end
    if (measure && bunch.k < sustained) sustained_strobes.push_back(strobe.at);

    // Memories
    slot_words[2 * (bunch_number % 256)]     = word0;
    slot_words[2 * (bunch_number % 256) + 1] = word1;
    slot_known[bunch_number % 256] = 1;
    if (bunch.ring) begin
      ring_case[ring_count % 256]       = bunch.k;
      ring_pretrigger[ring_count % 256] = bunch.pretrigger;
      ring_offsets[ring_count % 256]    = matched;
      ring_named[ring_count % 256]      = records_checked;
      ring_count++;
    end
    bunch_number++;
    bunch_count++;
  endfunction

  function automatic void servo_update(int peak_index, bit valid);
    int error;
    int next;
    if (!(valid && shadow[REG_CONTROL][1])) return;
    error = ((peak_index % 16) - int'(shadow[REG_SERVO][19:16])) & 15;
    if (error >= 8) error -= 16;
    next = servo_acc + int'(shadow[REG_SERVO][7:0]) * (error - servo_error) + int'(shadow[REG_SERVO][15:8]) * error;
    servo_acc = next < 0 ? 0 : next > 65535 ? 65535 : next;
    servo_error = error;
  endfunction

  // REGISTER ACCESS
  function automatic logic [31:0] writable(logic [14:0] address);
    case (address)
      REG_CONTROL:    return 32'h7;
      REG_PRETRIGGER: return 32'hF;
      REG_THRESHOLD:  return 32'hFFFF_FFFF;
      REG_SERVO:      return 32'hF_FFFF;
      REG_PHASE_INIT: return 32'hFF;
      REG_ALIGN:      return 32'h7F;
      REG_SCRATCH:    return 32'hFFFF_FFFF;
      default:        return 32'h0;
    endcase
  endfunction

  task automatic reg_write(logic [14:0] address, logic [31:0] data);
    u_spi.write(address, data);
    if (address < REGISTERS && writable(address) != 0) shadow[address] = data & writable(address);
    if (address == REG_COMMAND) begin
      if (data & SERVO_LOAD) begin
        servo_acc = int'(shadow[REG_PHASE_INIT][7:0]) << 8;
        servo_error = 0;
      end
      if (data & CLEAR_COUNTS) begin
        bunch_count = 0;
        overrun_count = 0;
        drop_count = 0;
        reject_count = 0;
      end
    end
  endtask

  task automatic reg_read(logic [14:0] address, output logic [31:0] data);
    u_spi.read(address, data);
  endtask

  task automatic check_reg(logic [14:0] address, logic [31:0] want, string what, logic [31:0] mask = '1);
    logic [31:0] got;
    reg_read(address, got);
    expect_equal($sformatf("%s (0x%0h)", what, address), got & mask, want & mask);
  endtask

  task automatic check_counters(string when);
    check_reg(REG_BUNCH_COUNT, 32'(bunch_count), {"BUNCH_COUNT ", when});
    check_reg(REG_OVERRUN_COUNT, 32'(overrun_count), {"OVERRUN_COUNT ", when});
    check_reg(REG_DROP_COUNT, 32'(drop_count), {"DROP_COUNT ", when});
    check_reg(REG_REJECT_COUNT, 32'(reject_count), {"REJECT_COUNT ", when});
    check_reg(REG_POINTERS, {16'h0, 8'(ring_count), 8'(bunch_number)}, {"POINTERS ", when});
  endtask

  task automatic check_last_bunch(string when);
    logic [31:0] low;
    logic [31:0] high;
    bit          found;
    check_reg(REG_PHASE, {17'h0, last_valid, 6'(last_peak_index), 8'(servo_acc >> 8)}, {"PHASE ", when});
    if (!records_checked) return;
    reg_read(REG_PEAK_LOW, low);
    reg_read(REG_PEAK_HIGH, high);
    found = 0;
    foreach (last_peaks[i]) if ({high[1:0], low} == last_peaks[i] && high[31:2] == 0) found = 1;
    expect_true($sformatf("PEAK_HIGH/PEAK_LOW %s: 0x%h_%h, expected 0x%h", when, high, low, last_peaks[0]), found);
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_cycles, string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + limit_cycles * period;
    do begin
      reg_read(REG_STATUS, status);
    end while (status[bit_index] !== value && $realtime < deadline);
    expect_true($sformatf("%s: STATUS bit %0d not %0d within %0d cycles (0x%h)", what, bit_index, value, limit_cycles, status),
                status[bit_index] === value);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // MEMORY LOADING
  task automatic write_word(logic [14:0] address, logic [63:0] word);
    u_spi.write(address, word[31:0]);
    u_spi.write(address | 15'h1, word[63:32]);
  endtask

  task automatic read_word(logic [14:0] address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(address, low);
    reg_read(address | 15'h1, high);
    word = {high, low};
  endtask

  task automatic load_templates(int set);
    int index;
    for (int macro = 0; macro < 2; macro++)
      for (int group = 0; group < 8; group++)
        for (int tap = 0; tap < TAPS; tap++) begin
          index = macro << 8 | set << 7 | group << 4 | tap;
          write_word(TEMPLATE_BASE | 15'(index << 1), templates[index]);
        end
  endtask

  // Constants are loaded for the phases that some record of the cases names,
  // the only ones that the fitter can read.
  task automatic load_fit(int set);
    int index;
    for (int p = 0; p < 64; p++)
      if (fit_needed[set][p])
        for (int e = 0; e < 4; e++) begin
          index = set << 8 | p << 2 | e;
          write_word(FIT_BASE | 15'(index << 1), fit[index]);
        end
  endtask

  // ADC clocks stop while a set is loaded, which halves the simulation's
  // work. A resync after they restart gives both ports a common start.
  task automatic load_set_quietly(int set);
    u_adc_a.running = 0;
    u_adc_b.running = 0;
    load_templates(set);
    load_fit(set);
    u_adc_a.running = 1;
    u_adc_b.running = 1;
    cycles(8);
    reg_write(REG_COMMAND, ADC_RESYNC);
    wait_status(RESYNC_BUSY, 0, 400, "resync after the ADC clocks restart");
  endtask

  // RESET
  task automatic chip_reset(int low_cycles, bit first_frame = 1);
    #(period * real'($urandom_range(999)) / 1000.0);
    rst_n = 1'b0;
    monitors_on = 0;
    reset_state();
    cycles(low_cycles);
    #(period * real'($urandom_range(999)) / 1000.0);
    rst_n = 1'b1;
    release_time = $realtime;
    stop_reported = 0;
    monitors_on = 1;
    if (first_frame) begin
      #(2.0 * period);
      check_reg(REG_ID, CHIP_ID, "ID in the first frame after reset");
    end
  endtask

  task automatic program_case_registers();
    reg_write(REG_PRETRIGGER, params[0]);
    reg_write(REG_THRESHOLD, case_threshold);
    reg_write(REG_SERVO, case_servo);
    reg_write(REG_PHASE_INIT, {24'h0, case_phase_init});
    reg_write(REG_COMMAND, SERVO_LOAD);
  endtask

  task automatic check_registers_at_reset();
    check_reg(REG_ID, CHIP_ID, "ID");
    check_reg(REG_CONTROL, 32'h0, "CONTROL at reset");
    check_reg(REG_COMMAND, 32'h0, "COMMAND at reset");
    check_reg(REG_STATUS, 32'h1, "STATUS at reset", 32'hFF & ~32'(1 << ALIGN_VALID));
    check_reg(REG_PRETRIGGER, 32'h4, "PRETRIGGER at reset");
    check_reg(REG_THRESHOLD, 32'h0, "THRESHOLD at reset");
    check_reg(REG_SERVO, 32'h0, "SERVO at reset");
    check_reg(REG_PHASE_INIT, 32'h80, "PHASE_INIT at reset");
    check_reg(REG_ALIGN, 32'h0, "ALIGN at reset");
    for (int r = REG_BUNCH_COUNT; r <= REG_REJECT_COUNT; r++) check_reg(15'(r), 32'h0, "counter at reset");
    check_reg(REG_PHASE, 32'h80, "PHASE at reset");
    check_reg(REG_PEAK_LOW, 32'h0, "PEAK_LOW at reset");
    check_reg(REG_PEAK_HIGH, 32'h0, "PEAK_HIGH at reset");
    check_reg(REG_POINTERS, 32'h0, "POINTERS at reset");
    check_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT at reset");
    check_reg(REG_SCRATCH, 32'h0, "SCRATCH at reset");
    expect_equal("phase_code after reset", phase_code, 8'h80);
  endtask

  // TRIGGERS
  typedef enum {TAKEN, OVERRUN, DROPPED, ABORTED} fate_t;

  // The stream position of the sample that a case trigger marks, for the
  // PRETRIGGER value in the shadow.
  function automatic longint marked_sample(int k, longint origin);
    return origin + trigger_at[k] - CASE_PRETRIGGER + effective_pretrigger(shadow[REG_PRETRIGGER]);
  endfunction

  function automatic longint pins_at();
    return a_position > b_position ? a_position : b_position;
  endfunction

  task automatic pulse_trigger(fate_t fate);
    trigger = 1'b1;
    if (fate == OVERRUN) overrun_count++;
    if (fate == DROPPED || fate == ABORTED) drop_count++;
    #(4.0 * period);
    trigger = 1'b0;
  endtask

  // The edge rises once the port that sends the marked sample last has put
  // its second word on the pins, in the middle of that sample's time there.
  task automatic fire(int k, longint origin, fate_t fate);
    longint sample = marked_sample(k, origin);
    real now;
    wait (a_position >= sample && b_position >= sample);
    if (a_position > sample && b_position > sample)
      fail($sformatf("bench late for case trigger %0d (sample %0d, pins at %0d and %0d)", k, sample, a_position, b_position));
    now = $realtime;
    if (fate == TAKEN)
      pending.push_back('{k: k, set: active_set, origin: origin, pretrigger: int'(shadow[REG_PRETRIGGER]),
                          ring: ring_open, fired: now});
    pulse_trigger(fate);
  endtask

  // Stream position 0 is sent a few samples from now on both ports.
  task automatic begin_stream();
    longint now = u_adc_a.edges > u_adc_b.edges ? u_adc_a.edges : u_adc_b.edges;
    u_adc_a.base = now + 3;
    u_adc_b.base = now + 3;
    wait (a_position >= 0 && a_position < TAPS && b_position >= 0 && b_position < TAPS);
  endtask

  // The next sustained case trigger at least margin samples ahead of the pins.
  task automatic next_trigger(int margin, output int k, output longint origin);
    longint ahead = pins_at() + margin;
    origin = ((ahead - trigger_at[0]) / stream_length) * stream_length;
    if (origin < 0) origin = 0;
    k = 0;
    while (marked_sample(k, origin) < ahead) begin
      k++;
      if (k == sustained) begin
        k = 0;
        origin += stream_length;
      end
    end
  endtask

  task automatic fire_run(int count, int margin = 40);
    int k;
    longint origin;
    next_trigger(margin, k, origin);
    repeat (count) begin
      fire(k, origin, TAKEN);
      k++;
      if (k == sustained) next_trigger(margin, k, origin);
    end
  endtask

  task automatic wait_drain(int limit_cycles = 3000);
    real deadline = $realtime + limit_cycles * period;
    while ((pending.size() != 0 || record_fill != 0) && $realtime < deadline) @(posedge core_clk);
    if (pending.size() != 0)
      fail($sformatf("no record for case trigger %0d fired at %0.1f ns within %0d cycles (%0d bunches waiting)",
                     pending[0].k, pending[0].fired, limit_cycles, pending.size()));
    pending.delete();
    cycles(20);
    if (strobes.size() != 0) fail($sformatf("%0d phase_strobe pulses with no record", strobes.size()));
    strobes.delete();
  endtask

  // A frame that waits before its last write bit until release_frame.
  task automatic held_write(logic [14:0] address, logic [31:0] data);
    u_spi.hold_bit = 47;
    u_spi.go_on = 0;
    fork
      reg_write(address, data);
    join_none
    wait (u_spi.holding);
  endtask

  task automatic release_frame();
    u_spi.go_on = 1;
    wait (!u_spi.holding);
    wait (!u_spi.busy);
  endtask

  // RING AND RESULT READS
  // Each read narrows the offsets that the window's bunch may have had.
  task automatic check_ring_half(int window, int t, int half);
    logic [31:0] got;
    logic [63:0] want;
    logic [4:0]  keep;
    int          d0;
    window = window % 256;
    reg_read(RING_BASE | 15'(window << 5 | t << 1 | half), got);
    if (ring_offsets[window] == 0 || window >= ring_count && ring_count < 256) return;
    keep = '0;
    for (int d = -2; d <= 2; d++) begin
      want = ring_expected(ring_case[window], d, t, ring_pretrigger[window]);
      if (ring_offsets[window][d + 2] && got == (half ? want[63:32] : want[31:0])) keep[d + 2] = 1;
    end
    checks++;
    d0 = lowest_offset(ring_offsets[window]);
    want = ring_expected(ring_case[window], d0, t, ring_pretrigger[window]);
    if (keep == 0)
      fail($sformatf("ring window %0d sample %0d half %0d (case trigger %0d): got 0x%h, the model gives 0x%h at offset %0d",
                     window, t, half, ring_case[window], got, half ? want[63:32] : want[31:0], d0));
    ring_offsets[window] = keep;
  endtask

  task automatic check_ring_window(int window);
    expect_true($sformatf("ring window %0d was never written", window % 256), window < ring_count);
    for (int t = 0; t < TAPS; t++) begin
      check_ring_half(window, t, 0);
      check_ring_half(window, t, 1);
    end
  endtask

  // Windows written since the last call are read at the trigger's sample,
  // which fixes their offset where the records were not compared. A quiet
  // window (case trigger 14 is all zeros) matches at every offset, so it is
  // judged at the matching offset nearest the trigger's, as a record is.
  task automatic name_new_windows();
    int t;
    while (ring_checked < ring_count) begin
      t = effective_pretrigger(ring_pretrigger[ring_checked % 256]);
      check_ring_half(ring_checked, t, 0);
      check_ring_half(ring_checked, t, 1);
      if (!ring_named[ring_checked % 256] && ring_offsets[ring_checked % 256] != 0) begin
        note_offset(nearest_offset(ring_offsets[ring_checked % 256]), ring_case[ring_checked % 256]);
        ring_named[ring_checked % 256] = 1;
      end
      ring_checked++;
    end
  endtask

  task automatic check_result_half(int slot, int word, int half);
    logic [31:0] got;
    logic [63:0] want;
    slot = slot % 256;
    reg_read(RESULT_BASE | 15'(slot << 2 | word << 1 | half), got);
    if (!slot_known[slot]) return;
    want = slot_words[2 * slot + word];
    expect_equal($sformatf("result slot %0d word %0d half %0d", slot, word, half), got, half ? want[63:32] : want[31:0]);
  endtask

  // Host reads of finished windows and results while later windows are
  // written, until polling_stop is set.
  bit polling_stop = 0;
  bit polling_done = 0;
  int polling_reads = 0;

  task automatic host_polling();
    while (!polling_stop) begin
      if (ring_count > 1) begin
        check_ring_half(ring_count - 1 - $urandom_range(ring_count > 8 ? 7 : ring_count - 1),
                        $urandom_range(TAPS - 1), $urandom_range(1));
        polling_reads++;
      end
      if (!polling_stop && bunch_number > 1) begin
        check_result_half(bunch_number - 1 - $urandom_range(1), $urandom_range(1), $urandom_range(1));
        polling_reads++;
      end
      cycles(1 + $urandom_range(30));
    end
    polling_done = 1;
  endtask

  // RUNS
  // The sustained run with its figures and host reads under load, then
  // triggers closer than a window allows.
  task automatic run_workload();
    real first;
    real last;

    chip_reset(8);
    program_case_registers();
    load_set_quietly(0);
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    begin_stream();
    fork
      host_polling();
    join_none

    // Sustained section
    measure = 1;
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    for (int k = 0; k < sustained; k++) fire(k, 0, TAKEN);
    wait_drain();
    measure = 0;
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    expect_true($sformatf("%0d sustained bunches measured, expected %0d", sustained_strobes.size(), sustained),
                sustained_strobes.size() == sustained);
    if (sustained_strobes.size() > 1) begin
      first = sustained_strobes[0];
      last = sustained_strobes[sustained_strobes.size() - 1];
      $display("FIGURE bunch_cycles %0.2f", (last - first) / period / real'(sustained_strobes.size() - 1));
      $display("FIGURE loop_cycles %0.1f", loop_worst);
    end

    // Triggers closer than the window allows
    for (int k = sustained; k < case_triggers; k++) fire(k, 0, accept[k] ? TAKEN : OVERRUN);
    wait_drain();
    polling_stop = 1;
    wait (polling_done);
    expect_true($sformatf("only %0d host reads during traffic", polling_reads), polling_reads >= 20);
    check_counters("after the close triggers");
    check_last_bunch("after the close triggers");
  endtask

  // Set 1 is loaded while set 0 runs and is switched in at a bunch boundary.
  // A word for the running set is refused and must not reach its macro.
  localparam int REFUSED = 3 << 4 | 8;  // template macro 0, set 0, group 3, tap 8

  task automatic run_setswitch();
    bit loaded;
    logic [63:0] word;

    chip_reset(8);
    commit_before_any_bunch();
    program_case_registers();
    load_set_quietly(0);
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    begin_stream();
    loaded = 0;
    fork
      begin
        load_templates(1);
        load_fit(1);
        write_word(TEMPLATE_BASE | 15'(REFUSED << 1), 64'h7FFF_7FFF_7FFF_7FFF);
        reject_count++;
        loaded = 1;
      end
    join_none
    while (!loaded) fire_run(1, 300);
    wait_drain();
    check_counters("after loading set 1");
    check_reg(TEMPLATE_BASE | 15'h2, 32'h0, "template read while processing is enabled");
    check_reg(FIT_BASE | 15'h2, 32'h0, "fit constant read while processing is enabled");

    // Switch right after an accepted trigger: that bunch keeps set 0
    fire_run(4);
    held_write(REG_CONTROL, ENABLE | SERVO_ENABLE | ACTIVE_SET);
    fire_run(1);
    #(2.0 * period);
    release_frame();
    active_set = 1;
    fire_run(10);
    wait_drain();
    check_reg(REG_STATUS, 32'(1 << SET_IN_USE), "STATUS after the switch to set 1", 32'(1 << SET_IN_USE));

    // A word for set 0, now inactive, is taken while set 1 runs
    loaded = 0;
    fork
      begin
        write_word(TEMPLATE_BASE | 15'(REFUSED << 1), templates[REFUSED]);
        loaded = 1;
      end
    join_none
    fire_run(3);
    wait (loaded);
    wait_drain();
    commit_after_drain();

    // And back to set 0
    held_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    fire_run(1);
    #(2.0 * period);
    release_frame();
    active_set = 0;
    fire_run(6);
    wait_drain();
    check_counters("after the set switches");
    check_last_bunch("after the set switches");
    check_reg(REG_STATUS, 32'h0, "STATUS after the switch back to set 0", 32'(1 << SET_IN_USE));

    // Reads while idle return what was loaded
    reg_write(REG_CONTROL, 32'h0);
    cycles(10);
    check_set_rule_words();
    read_word(TEMPLATE_BASE | 15'((1 << 8 | 1 << 7 | 5 << 4 | 9) << 1), word);
    expect_equal("template word of set 1 read while idle", word, templates[1 << 8 | 1 << 7 | 5 << 4 | 9]);
    read_word(TEMPLATE_BASE | 15'(REFUSED << 1), word);
    expect_equal("refused template word of set 0 read while idle", word, templates[REFUSED]);
    read_word(FIT_BASE | 15'((1 << 8 | 9 << 2 | 2) << 1), word);
    expect_equal("fit constants of set 1 read while idle", word, fit[1 << 8 | 9 << 2 | 2]);
  endtask

  // A to B clock phase swept through zero, each step restarted by a resync or
  // a reset at a random moment, with resyncs in mid-traffic. No templates are
  // loaded: each window is read back from the ring and compared there.
  task automatic run_align();
    real phase;
    real phase_first;
    int  ab;
    int  delay_a;
    int  delay_b;
    logic [31:0] status;

    records_checked = 0;
    phase_first = -10.0 + real'($urandom_range(3000)) / 1000.0 - 1.5;
    u_adc_b.start = u_adc_a.start + phase_first;
    chip_reset(5 + $urandom_range(10));
    program_case_registers();
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    begin_stream();

    for (int step = 0; step < 5; step++) begin
      phase = step == 0 ? phase_first : -10.0 + 5.0 * real'(step) + real'($urandom_range(3000)) / 1000.0 - 1.5;
      u_adc_b.offset = phase - phase_first;
      delay_a = step == 2 ? 0 : $urandom_range(3);
      delay_b = step == 2 ? 0 : $urandom_range(3);
      u_adc_a.delay = delay_a;
      u_adc_b.delay = delay_b;
      ab = phase >= 0.0 ? $rtoi((phase + 2.5) / 5.0) : -$rtoi((2.5 - phase) / 5.0);
      $display("align step %0d: B lags A by %0.3f ns, AB_PHASE %0d, DELAY_A %0d, DELAY_B %0d",
               step, phase, ab, delay_a, delay_b);
      cycles($urandom_range(200));

      // Step 2 lies near zero phase and starts from the reset alone.
      if (step == 1 || step == 2 || step == 4) begin
        chip_reset(2 + $urandom_range(8));
        program_case_registers();
        if (step != 2) begin
          reg_write(REG_ALIGN, 32'(delay_a | delay_b << 2 | (ab & 7) << 4));
          reg_write(REG_COMMAND, ADC_RESYNC);
        end
        reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
      end else begin
        reg_write(REG_ALIGN, 32'(delay_a | delay_b << 2 | (ab & 7) << 4));
        reg_write(REG_COMMAND, ADC_RESYNC);
      end
      wait_status(RESYNC_BUSY, 0, 400, "restart");
      reg_read(REG_ALIGN_STATUS, status);
      expect_true($sformatf("step %0d: ALIGN_STATUS 0x%h, expected valid and in range with an offset within one sample",
                            step, status),
                  status[4] && !status[5] && $signed(status[3:0]) >= -1 && $signed(status[3:0]) <= 1);
      fire_run(3, 60);
      wait_drain();
      name_new_windows();

      if (step == 1) begin
        resync_in_flight(1);
        abort_sweep();
      end
      if (step == 3) resync_in_flight(0);
    end
    resync_trigger_sweep();
    check_counters("after the phase sweep");
    check_last_bunch("after the phase sweep");
  endtask

  // A resync that lands while a window fills aborts it, and one that lands
  // after the window is complete leaves the bunch alone. A trigger right
  // after either is dropped, since the history is not fresh.
  task automatic resync_in_flight(bit filling);
    int k;
    longint origin;
    if (filling) reg_write(REG_PRETRIGGER, 0);
    held_write(REG_COMMAND, ADC_RESYNC);
    next_trigger(20, k, origin);
    fire(k, origin, filling ? ABORTED : TAKEN);
    cycles(filling ? 2 : 56);
    release_frame();
    pulse_trigger(DROPPED);
    wait_status(RESYNC_BUSY, 0, 400, "resync in flight");
    if (filling) reg_write(REG_PRETRIGGER, params[0]);
    wait_drain();
    fire_run(2, 60);
    wait_drain();
    name_new_windows();
  endtask

  // RESYNC MEETING A TRIGGER
  // Each step holds a resync frame before bit 47, fires a trigger that is
  // taken and releases the frame 24 cycles later. With PRETRIGGER at 0 the
  // window still fills then, so the resync aborts it. A second trigger rises
  // one cycle later in each step: an overrun before the resync's cycle, a
  // drop from it on, and in that very cycle a drop besides the abort's, so
  // every step adds exactly two to OVERRUN_COUNT and DROP_COUNT together.
  localparam int ABORT_RELEASE = 24;

  task automatic abort_sweep();
    logic [31:0] overruns;
    logic [31:0] drops;
    int          overrun_steps [$];
    int          added;
    int          first_drop;

    reg_write(REG_PRETRIGGER, 0);
    for (int second = ABORT_RELEASE - 8; second <= ABORT_RELEASE + 4; second++) begin
      held_write(REG_COMMAND, ADC_RESYNC);
      @(posedge core_clk);
      #(0.3 * period);
      fork
        begin
          #(real'(ABORT_RELEASE) * period);
          u_spi.go_on = 1;
        end
        begin
          trigger = 1'b1;
          #(3.0 * period);
          trigger = 1'b0;
          #(real'(second - 3) * period);
          trigger = 1'b1;
          #(3.0 * period);
          trigger = 1'b0;
        end
      join
      wait (!u_spi.holding);
      wait (!u_spi.busy);

      reg_read(REG_OVERRUN_COUNT, overruns);
      reg_read(REG_DROP_COUNT, drops);
      added = int'(overruns) - int'(overrun_count) + int'(drops) - int'(drop_count);
      checks++;
      if (overruns != 32'(overrun_count) && overruns != 32'(overrun_count + 1))
        fail($sformatf("second trigger %0d cycles after the first, resync at %0d: OVERRUN_COUNT rose by %0d",
                       second, ABORT_RELEASE, int'(overruns) - int'(overrun_count)));
      if (added != 2)
        fail($sformatf("second trigger %0d cycles after the first, resync at %0d: OVERRUN_COUNT rose by %0d and DROP_COUNT by %0d, together not 2",
                       second, ABORT_RELEASE, int'(overruns) - int'(overrun_count), int'(drops) - int'(drop_count)));
      overrun_steps.push_back(int'(overruns) - int'(overrun_count));
      overrun_count = overruns;
      drop_count = drops;
    end

    // Overruns first, then drops, and both seen
    first_drop = -1;
    foreach (overrun_steps[i]) begin
      if (overrun_steps[i] == 0 && first_drop < 0) first_drop = i;
      if (overrun_steps[i] == 1 && first_drop >= 0)
        fail($sformatf("second trigger %0d cycles after the first was an overrun, after one at %0d was dropped",
                       ABORT_RELEASE - 8 + i, ABORT_RELEASE - 8 + first_drop));
    end
    expect_true("the second trigger never met the window in use before the resync", first_drop != 0);
    expect_true("the second trigger never met the resync", first_drop >= 0);
    $display("resync meeting a trigger: the second trigger is dropped from %0d cycles after the first, with the resync released at %0d",
             ABORT_RELEASE - 8 + first_drop, ABORT_RELEASE);
    reg_write(REG_PRETRIGGER, params[0]);
    wait_status(RESYNC_BUSY, 0, 400, "resync after the abort sweep");
  endtask

  // BIST on every macro, first clean and then with the fault that
  // +sram_fault arms, which the macro model shows from its second session.
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] expect_fail;
    string       fault;
    real         started;
    real         took;
    logic [63:0] word;

    records_checked = 0;
    chip_reset(8);
    reg_write(REG_COMMAND, BIST_START);
    started = u_spi.last_edge;
    reg_read(REG_STATUS, status);
    expect_true($sformatf("STATUS 0x%h right after BIST start, expected BIST_BUSY", status), status[BIST_BUSY] === 1'b1);

    // Every memory window reads 0 and takes no write, and triggers are dropped
    write_word(TEMPLATE_BASE | 15'h4, 64'h1111_2222_3333_4444);
    check_reg(TEMPLATE_BASE | 15'h4, 32'h0, "template read during BIST");
    check_reg(FIT_BASE | 15'h4, 32'h0, "fit constant read during BIST");
    check_reg(RING_BASE | 15'h4, 32'h0, "ring read during BIST");
    check_reg(RESULT_BASE | 15'h2, 32'h0, "result read during BIST");
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    cycles(10);
    pulse_trigger(DROPPED);
    cycles(10);
    reg_write(REG_CONTROL, SERVO_ENABLE);
    wait_status(BIST_DONE, 1, 12000, "first BIST");
    took = ($realtime - started) / period;
    expect_true($sformatf("BIST seen done %0.0f core cycles after its start, expected %0d plus at most one status read",
                          took, BIST_CYCLES), took > BIST_CYCLES && took < BIST_CYCLES + 500);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS after a clean BIST (idle, done, no fail)", status & RUN_BITS, 32'(1 << IDLE | 1 << BIST_DONE));
    check_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT after a clean BIST");
    check_counters("after the clean BIST");

    // The functional port works again
    write_word(TEMPLATE_BASE | 15'h22, 64'h0123_4567_89AB_CDEF);
    read_word(TEMPLATE_BASE | 15'h22, word);
    expect_equal("template word written and read after BIST", word, 64'h0123_4567_89AB_CDEF);
    write_word(FIT_BASE | 15'h1F0, 64'h9357_9BDF_0246_8ACE);
    read_word(FIT_BASE | 15'h1F0, word);
    expect_equal("fit word written and read after BIST", word, 64'h9357_9BDF_0246_8ACE);

    // Faulty macro
    if (!$value$plusargs("sram_fault=%s", fault) || !$value$plusargs("bist_expect=%h", expect_fail)) begin
      fail("the faulty-memory part needs +sram_fault=PATH_PART and +bist_expect=HEX");
      return;
    end
    reg_write(REG_COMMAND, BIST_START);
    wait_status(BIST_DONE, 1, 12000, "BIST with a faulty macro");
    reg_read(REG_STATUS, status);
    expect_equal("STATUS after BIST with a faulty macro (idle, done, fail)", status & RUN_BITS, 32'(1 << IDLE | 1 << BIST_DONE | 1 << BIST_FAIL));
    reg_read(REG_BIST_RESULT, result);
    expect_equal($sformatf("BIST_RESULT with a fault in %s", fault), result, expect_fail);
  endtask

  // Each domain's reset alone in mid-traffic, with an access right after it,
  // and disable and BIST start right after accepted triggers.
  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] status;
    bit done;

    // Trigger and freeze held high through the release are no edges
    trigger = 1'b1;
    freeze = 1'b1;
    chip_reset(8);
    cycles(20);
    trigger = 1'b0;
    freeze = 1'b0;
    check_reg(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a trigger held high through reset");
    check_reg(REG_STATUS, 32'h1, "STATUS after freeze held high through reset", 32'hFF & ~32'(1 << ALIGN_VALID));
    check_registers_at_reset();

    // A trigger edge in the first core cycle after the release may meet its
    // synchronizer still in reset, so it may or may not be counted. One ten
    // cycles later is counted, since processing is disabled.
    chip_reset(4, 0);
    #(period);
    trigger = 1'b1;
    #(3.0 * period);
    trigger = 1'b0;
    check_reg(REG_ID, CHIP_ID, "ID after a trigger at the reset release");
    reg_read(REG_DROP_COUNT, value);
    expect_true($sformatf("DROP_COUNT %0d after a trigger in the first cycle after reset, expected 0 or 1", value), value <= 1);
    drop_count = value;
    pulse_trigger(DROPPED);
    cycles(10);
    check_reg(REG_DROP_COUNT, 32'(drop_count), "DROP_COUNT after a disabled trigger");

    // Traffic
    program_case_registers();
    load_set_quietly(0);
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    begin_stream();
    fire_run(2);
    wait_drain();

    // Chip select raised mid-frame during traffic, then a frame at once
    done = 0;
    fork
      begin
        fire_run(3);
        done = 1;
      end
    join_none
    reg_write(REG_SCRATCH, 32'hA5A5_0001);
    u_spi.cut_after = 30;
    u_spi.write(REG_SCRATCH, 32'h5A5A_FFFF);
    check_reg(REG_SCRATCH, 32'hA5A5_0001, "SCRATCH after a write cut at bit 30");
    u_spi.cut_after = 47;
    u_spi.write(REG_SCRATCH, 32'h5A5A_FFFF);
    check_reg(REG_SCRATCH, 32'hA5A5_0001, "SCRATCH after a write cut before bit 47");
    u_spi.write(REG_SCRATCH, 32'h5A5A_0002, 56);
    check_reg(REG_SCRATCH, 32'h5A5A_0002, "SCRATCH after a write with eight bits more");
    wait (done);
    wait_drain();

    // ADC resync alone in mid-traffic: registers, counters and bunch numbers stay
    resync_in_flight(0);
    check_reg(REG_SCRATCH, 32'h5A5A_0002, "SCRATCH after a resync");
    check_reg(REG_CONTROL, ENABLE | SERVO_ENABLE, "CONTROL after a resync");
    check_counters("after a resync in mid-traffic");
    check_last_bunch("after a resync in mid-traffic");

    // BIST start right after acceptance, while enabled, is ignored
    held_write(REG_COMMAND, BIST_START);
    fire_run(1);
    #(2.0 * period);
    release_frame();
    wait_drain();
    reg_read(REG_STATUS, status);
    expect_equal("STATUS after a BIST start during a bunch (not idle, no BIST)", status & RUN_BITS, 32'h0);

    // Disable right after acceptance: the bunch completes, then idle
    held_write(REG_CONTROL, SERVO_ENABLE);
    fire_run(1);
    #(2.0 * period);
    release_frame();
    reg_read(REG_STATUS, status);
    expect_equal("STATUS while a disabled bunch drains (not idle)", status & RUN_BITS, 32'h0);
    wait_drain();
    reg_read(REG_STATUS, status);
    expect_equal("STATUS after the drained bunch (idle)", status & RUN_BITS, 32'(1 << IDLE));
    pulse_trigger(DROPPED);
    cycles(10);
    check_counters("after the drained bunch");
    check_last_bunch("after the drained bunch");

    // Chip reset in mid-traffic, while a record is sent and a frame is shifted in
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    fork
      fire_run(1);
    join_none
    wait (res_valid === 1'b1);
    cycles(6);
    fork
      u_spi.write(REG_SCRATCH, 32'h1111_2222);
    join_none
    cycles(40);
    #(0.37 * period);
    rst_n = 1'b0;
    cycles(3);
    expect_true("res_clk and phase_clk stopped in reset", res_clk === 1'b0 && phase_clk === 1'b0);
    wait (!u_spi.busy);
    chip_reset(2);
    check_reg(REG_SCRATCH, 32'h0, "SCRATCH after a write frame during reset");
    check_registers_at_reset();

    // Traffic after the reset, numbered from 0 again, first with the servo held
    program_case_registers();
    reg_write(REG_CONTROL, ENABLE);
    fire_run(3, 60);
    wait_drain();
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    fire_run(3);
    wait_drain();
    check_counters("after a reset in mid-traffic");
    check_last_bunch("after a reset in mid-traffic");

    // The bench allows twelve runs, so resets inside a frame close this one.
    run_frame_reset();
  endtask

  // Register port: fields, read-only registers, unmapped addresses, memory
  // staging and the rules on template and constant access.
  task automatic run_spi();
    logic [63:0] word;
    chip_reset(8);
    check_registers_at_reset();

    // Read-write fields, back to back
    for (int r = 0; r < REGISTERS; r++)
      if (writable(15'(r)) != 0) reg_write(15'(r), 32'hFFFF_FFFF);
    for (int r = 0; r < REGISTERS; r++)
      if (writable(15'(r)) != 0) check_reg(15'(r), writable(15'(r)), "all-ones write");
    for (int r = 0; r < REGISTERS; r++)
      if (writable(15'(r)) != 0) reg_write(15'(r), 32'h5A5A_5A5A + 32'(r));
    for (int r = 0; r < REGISTERS; r++)
      if (writable(15'(r)) != 0) check_reg(15'(r), (32'h5A5A_5A5A + 32'(r)) & writable(15'(r)), "pattern write");
    reg_write(REG_CONTROL, 32'h0);

    // Read-only registers ignore writes, unmapped addresses read 0
    u_spi.write(REG_ID, 32'h0);
    u_spi.write(REG_BUNCH_COUNT, 32'h1234);
    u_spi.write(REG_PHASE, 32'h0);
    u_spi.write(REG_BIST_RESULT, 32'hFF);
    check_reg(REG_ID, CHIP_ID, "ID after a write");
    check_reg(REG_BUNCH_COUNT, 32'h0, "BUNCH_COUNT after a write");
    check_reg(REG_PHASE, 32'h80, "PHASE after a write");
    check_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT after a write");
    foreach (UNMAPPED[i]) begin
      u_spi.write(UNMAPPED[i], 32'hFFFF_FFFF);
      check_reg(UNMAPPED[i], 32'h0, "unmapped address");
    end

    // Short and long frames, and a slow clock
    u_spi.write(REG_SCRATCH, 32'h0000_0001, 47);
    check_reg(REG_SCRATCH, 32'h5A5A_5A5A + 32'(REG_SCRATCH), "SCRATCH after a 47-bit frame");
    u_spi.write(REG_SCRATCH, 32'h0000_0002, 56);
    check_reg(REG_SCRATCH, 32'h2, "SCRATCH after a 56-bit frame");
    u_spi.half_ns = 500.0;
    reg_write(REG_SCRATCH, 32'hC0DE_0003);
    check_reg(REG_SCRATCH, 32'hC0DE_0003, "SCRATCH at 1 MHz");
    u_spi.half_ns = 25.0;

    // Staging: the odd write joins the last even one
    u_spi.write(TEMPLATE_BASE | 15'h10, 32'h1111_1111);
    u_spi.write(TEMPLATE_BASE | 15'h10, 32'h2222_2222);
    u_spi.write(TEMPLATE_BASE | 15'h11, 32'h3333_3333);
    read_word(TEMPLATE_BASE | 15'h10, word);
    expect_equal("template word after two even writes and one odd", word, 64'h3333_3333_2222_2222);
    u_spi.write(TEMPLATE_BASE | 15'h13, 32'h4444_4444);
    read_word(TEMPLATE_BASE | 15'h12, word);
    expect_equal("template word after an odd write alone", word[63:32], 32'h4444_4444);
    write_word(FIT_BASE | 15'h3FE, 64'hFFFF_FFFF_FFFF_FFFF);
    read_word(FIT_BASE | 15'h3FE, word);
    expect_equal("last fit constant word", word, 64'hFFFF_FFFF_FFFF_FFFF);
    write_word(TEMPLATE_BASE | 15'h3FE, 64'h8000_0001_8000_0001);
    read_word(TEMPLATE_BASE | 15'h3FE, word);
    expect_equal("last template word", word, 64'h8000_0001_8000_0001);

    // While enabled, reads give 0 and a write to the active set is refused
    reg_write(REG_CONTROL, ENABLE);
    check_reg(TEMPLATE_BASE | 15'h10, 32'h0, "template read while enabled");
    check_reg(FIT_BASE | 15'h3FE, 32'h0, "fit constant read while enabled");
    write_word(TEMPLATE_BASE | 15'h10, 64'hDEAD_BEEF_DEAD_BEEF);
    reject_count++;
    write_word(TEMPLATE_BASE | 15'h110, 64'h0BAD_F00D_0BAD_F00D);
    write_word(FIT_BASE | 15'h100, 64'h0000_0000_0000_0001);
    reject_count++;
    write_word(FIT_BASE | 15'h300, 64'h0000_0000_0000_0002);
    check_reg(REG_REJECT_COUNT, 32'(reject_count), "REJECT_COUNT after writes to the active set");
    reg_write(REG_CONTROL, ACTIVE_SET);
    cycles(10);
    read_word(TEMPLATE_BASE | 15'h10, word);
    expect_equal("refused template word", word, 64'h3333_3333_2222_2222);
    read_word(TEMPLATE_BASE | 15'h110, word);
    expect_equal("template word of the inactive set written while enabled", word, 64'h0BAD_F00D_0BAD_F00D);
    read_word(FIT_BASE | 15'h300, word);
    expect_equal("fit word of the inactive set written while enabled", word, 64'h2);
    reg_write(REG_COMMAND, CLEAR_COUNTS);
    check_counters("after CLEAR_COUNTS");
    check_reg(REG_COMMAND, 32'h0, "COMMAND reads 0");

    // Servo load moves PHASE at once and the pin at the next strobe
    reg_write(REG_PHASE_INIT, 32'h3C);
    reg_write(REG_COMMAND, SERVO_LOAD);
    cycles(10);
    check_reg(REG_PHASE, 32'h3C, "PHASE after SERVO_LOAD");
    expect_equal("phase_code after SERVO_LOAD, before any strobe", phase_code, 8'h80);
  endtask

  // Freeze in the middle of a bunch, rearm with freeze high and low. No
  // templates are loaded: the ring is compared with the case windows.
  task automatic run_freeze();
    int frozen_at;

    records_checked = 0;
    chip_reset(8);
    program_case_registers();
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    begin_stream();
    fire_run(6);
    cycles(100);
    freeze = 1'b1;
    ring_open = 0;
    fire_run(4);
    wait_drain();
    frozen_at = ring_count;
    expect_equal("ring windows before the freeze", ring_count, 6);
    check_reg(REG_STATUS, 32'(1 << RING_FROZEN), "RING_FROZEN after freeze", 32'(1 << RING_FROZEN));
    check_counters("while frozen");

    // Rearm with freeze high is ignored
    reg_write(REG_COMMAND, RING_REARM);
    check_reg(REG_STATUS, 32'(1 << RING_FROZEN), "RING_FROZEN after a rearm with freeze high", 32'(1 << RING_FROZEN));
    name_new_windows();
    check_ring_window(5);
    check_ring_window(4);

    freeze = 1'b0;
    cycles(10);
    check_reg(REG_STATUS, 32'(1 << RING_FROZEN), "RING_FROZEN after freeze falls", 32'(1 << RING_FROZEN));
    reg_write(REG_COMMAND, RING_REARM);
    ring_open = 1;
    check_reg(REG_STATUS, 32'h0, "RING_FROZEN after a rearm with freeze low", 32'(1 << RING_FROZEN));

    // A PRETRIGGER over 8 acts as 8, in the window and in the ring's marker bit
    reg_write(REG_PRETRIGGER, 32'd12);
    fire_run(3);
    wait_drain();
    reg_write(REG_PRETRIGGER, params[0]);
    check_counters("after the rearm");
    name_new_windows();
    check_ring_window(frozen_at);

    // Freeze between bunches stops the ring at once
    freeze = 1'b1;
    ring_open = 0;
    cycles(4);
    freeze = 1'b0;
    fire_run(2);
    wait_drain();
    check_counters("after a freeze between bunches");
    check_reg(REG_STATUS, 32'(1 << RING_FROZEN), "RING_FROZEN after a freeze between bunches", 32'(1 << RING_FROZEN));
    check_ring_half(ring_count - 1, 15, 0);
    check_last_bunch("after the freeze");

    // Freeze edges stepped across a window's start
    reg_write(REG_COMMAND, RING_REARM);
    ring_open = 1;
    freeze_sweep();
    check_counters("after the freeze sweep");
  endtask

  // Fit constants that drive sat14 to both limits and leave products just
  // under a multiple of 65536, over enough bunches to take the ring through
  // all four of its macros.
  localparam int LONG_RUN = 200;

  task automatic run_stress();
    int windows [4];

    $readmemh("tests/cases/fit_stress.hex", fit);
    $readmemh("tests/cases/expect_stress.hex", expect_rows);
    index_expectations("expect_stress.hex");
    chip_reset(8);
    program_case_registers();
    load_set_quietly(0);
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    begin_stream();
    fork
      host_polling();
    join_none
    fire_run(LONG_RUN);
    wait_drain();
    polling_stop = 1;
    wait (polling_done);
    check_counters("after the long run");
    check_last_bunch("after the long run");

    // One whole window from each ring macro
    expect_equal("ring windows written in the long run", ring_count, LONG_RUN);
    windows = '{40, 104, 168, LONG_RUN - 1};
    foreach (windows[macro]) check_ring_window(windows[macro]);
  endtask

  // RING WORDS FROM THE STREAM
  // For windows whose ports are paired at a clamped offset, which no case
  // file holds: x_0 and x_1 come from port A's stream position and x_2 and
  // x_3 from port B's.
  function automatic logic [47:0] stream_at(longint position);
    longint index = position % stream_length;
    return u_adc_a.stream[index < 0 ? index + stream_length : index];
  endfunction

  function automatic logic [63:0] stream_ring_word(longint a_first, longint b_first, int t, int pretrigger);
    logic [47:0]        a = stream_at(a_first + t);
    logic [47:0]        b = stream_at(b_first + t);
    logic [47:0]        x = {b[47:24], a[23:0]};
    logic signed [13:0] sum = 0;
    bit                 full = 0;
    for (int e = 0; e < 4; e++) begin
      sum += 14'(signed'(x[12*e +: 12]));
      if (x[12*e +: 12] == 12'h7FF || x[12*e +: 12] == 12'h800) full = 1;
    end
    return {t == effective_pretrigger(pretrigger), full, sum, x};
  endfunction

  // Window t = 0 lies within three samples of a_guess on port A, and port B
  // is rel_low to rel_high samples ahead of A. Every low half and some high
  // halves are read. Returns the offset from a_guess and the rel that match.
  task automatic check_stream_window(int window, longint a_guess, int rel_low, int rel_high, string what,
                                     output int offset, output int rel);
    logic [31:0] got;
    logic [63:0] want;
    bit          alive [-3:3][-3:3];
    int          left;
    int          pretrigger = int'(shadow[REG_PRETRIGGER]);
    for (int d = -3; d <= 3; d++)
      for (int r = -3; r <= 3; r++) alive[d][r] = r >= rel_low && r <= rel_high;
    for (int t = 0; t < TAPS; t++)
      for (int half = 0; half < 2; half++) begin
        if (half == 1 && t != 0 && t != effective_pretrigger(pretrigger) && t != TAPS - 1) continue;
        reg_read(RING_BASE | 15'((window % 256) << 5 | t << 1 | half), got);
        for (int d = -3; d <= 3; d++)
          for (int r = rel_low; r <= rel_high; r++) begin
            want = stream_ring_word(a_guess + d, a_guess + d + r, t, pretrigger);
            if (got != (half ? want[63:32] : want[31:0])) alive[d][r] = 0;
          end
      end
    left = 0;
    offset = 99;
    rel = 99;
    for (int d = -3; d <= 3; d++)
      for (int r = rel_low; r <= rel_high; r++)
        if (alive[d][r]) begin
          if (left == 0 || d * d < offset * offset) begin
            offset = d;
            rel = r;
          end
          left++;
        end
    checks++;
    if (left == 0)
      fail($sformatf("%s: ring window %0d matches the stream at no start within 3 samples of %0d with port B %0d to %0d samples ahead",
                     what, window % 256, a_guess, rel_low, rel_high));
  endtask

  // Fires count sustained triggers and compares each window with the stream.
  task automatic fire_stream_windows(int count, int rel_low, int rel_high, string what, bit judge_offset);
    int     k;
    longint origin;
    int     first_window = ring_count;
    longint marks [$];
    int     ks [$];
    int     offset;
    int     rel;
    int     rel_first = 99;
    next_trigger(60, k, origin);
    repeat (count) begin
      marks.push_back(marked_sample(k, origin));
      ks.push_back(k);
      fire(k, origin, TAKEN);
      k++;
      if (k == sustained) next_trigger(60, k, origin);
    end
    wait_drain();
    foreach (marks[i]) begin
      check_stream_window(first_window + i, marks[i] - effective_pretrigger(shadow[REG_PRETRIGGER]),
                          rel_low, rel_high, what, offset, rel);
      if (rel_first == 99) rel_first = rel;
      if (rel != 99 && rel != rel_first)
        fail($sformatf("%s: port B %0d samples ahead of A in one window and %0d in another", what, rel_first, rel));
      if (judge_offset && offset != 99) note_offset(offset, ks[i]);
    end
  endtask

  // PORT STARTS AND LAGS
  task automatic expect_align_status(logic [31:0] want, string what);
    logic [31:0] status;
    reg_read(REG_ALIGN_STATUS, status);
    expect_equal({"ALIGN_STATUS ", what}, status, want);
  endtask

  // One port's stream held back by three samples, its clock 5 ns behind the
  // other's, so that its FIFO runs nearly empty and each of its words is read
  // soon after it is written.
  task automatic lagging_port(bit b_lags);
    logic [31:0] status;
    string what = b_lags ? "port B three samples late" : "port A three samples late";
    int delay_a = b_lags ? 0 : 3;
    int delay_b = b_lags ? 3 : 0;
    int ab = b_lags ? 1 : -1;
    u_adc_b.offset = 5.0 * real'(ab) - (u_adc_b.start - u_adc_a.start);
    u_adc_a.delay = delay_a;
    u_adc_b.delay = delay_b;
    reg_write(REG_ALIGN, 32'(delay_a | delay_b << 2 | (ab & 7) << 4));
    reg_write(REG_COMMAND, ADC_RESYNC);
    wait_status(RESYNC_BUSY, 0, 400, what);
    reg_read(REG_ALIGN_STATUS, status);
    expect_true($sformatf("%s: ALIGN_STATUS 0x%h, expected valid and in range with an offset within one sample", what, status),
                status[4] && !status[5] && $signed(status[3:0]) >= -1 && $signed(status[3:0]) <= 1);
    fire_stream_windows(2, 0, 0, what, 1);
  endtask

  // Both ADC clocks stop, a resync clears the ports, and the late port's
  // clock resumes some sample periods and 5 ns after the early one's. From
  // 8 to 10 core cycles apart the early port drops 3 samples at once, so the
  // pairs are the true offset less 3 apart. Past 10 cycles the early port's
  // FIFO is emptied until the late one starts, which pairs samples of the
  // same time to within one.
  task automatic late_start(bit b_late, int samples);
    string  what = $sformatf("port %s started %0d samples late", b_late ? "B" : "A", samples);
    longint early_edge;
    longint late_edge;
    real    resume;
    int     apart;
    int     rel;
    u_adc_a.running = 0;
    u_adc_b.running = 0;
    u_adc_a.delay = 0;
    u_adc_b.delay = 0;
    u_adc_b.offset = (b_late ? 5.0 : -5.0) - (u_adc_b.start - u_adc_a.start);
    reg_write(REG_ALIGN, 32'h0);
    reg_write(REG_COMMAND, ADC_RESYNC);
    cycles(20);

    if (b_late) u_adc_a.running = 1;
    else u_adc_b.running = 1;
    #0.001;
    if (b_late) begin
      early_edge = u_adc_a.edges;
      resume = u_adc_a.start + u_adc_a.offset + u_adc_a.period * real'(early_edge + samples) - 1.0;
    end else begin
      early_edge = u_adc_b.edges;
      resume = u_adc_b.start + u_adc_b.offset + u_adc_b.period * real'(early_edge + samples) - 1.0;
    end
    #(resume - $realtime);
    if (b_late) u_adc_b.running = 1;
    else u_adc_a.running = 1;
    #0.001;
    late_edge = b_late ? u_adc_b.edges : u_adc_a.edges;
    apart = int'(late_edge - early_edge);
    wait_status(RESYNC_BUSY, 0, 400, what);
    expect_align_status(b_late ? 32'h33 : 32'h3D, what);

    if (samples * 2 < 10) begin
      rel = b_late ? apart - 3 : 3 - apart;
      fire_stream_windows(2, rel, rel, what, 0);
    end else begin
      fire_stream_windows(2, -1, 1, what, 0);
    end
  endtask

  // FRESH HISTORY AFTER A RESYNC
  // Each step releases a resync frame at the same phase of the ADC and core
  // clocks and fires one trigger a cycle later than the step before. Until
  // PRETRIGGER samples are paired after the resync the trigger is dropped,
  // and from then on it is taken, so no taken step may be followed by a
  // dropped one. The sweep ends after four taken steps in a row. The ring is
  // frozen meanwhile, since these windows match no case trigger.
  localparam int FRESH_STEPS = 60;
  localparam int FRESH_FIRST = 8;   // cycles that the resync holds the ports
  localparam int FRESH_WAIT = 400;  // cycles from the trigger to its record

  task automatic fresh_sweep();
    int  taken_run;
    int  first_taken;
    bit  taken;
    real deadline;

    u_adc_a.delay = 0;
    u_adc_b.delay = 0;
    u_adc_b.offset = 1.0 - (u_adc_b.start - u_adc_a.start);
    reg_write(REG_ALIGN, 32'h0);
    reg_write(REG_PRETRIGGER, 32'd4);
    freeze = 1'b1;
    ring_open = 0;
    cycles(4);
    freeze = 1'b0;

    taken_run = 0;
    first_taken = -1;
    for (int delay = FRESH_FIRST; delay < FRESH_FIRST + FRESH_STEPS && taken_run < 4; delay++) begin
      held_write(REG_COMMAND, ADC_RESYNC);
      @(posedge u_adc_a.clk);
      @(posedge core_clk);
      #(0.3 * period);
      u_spi.go_on = 1;
      #(real'(delay) * period);
      pending.push_back('{k: 0, set: active_set, origin: 0, pretrigger: 4, ring: 0, fired: $realtime});
      pulse_trigger(TAKEN);
      deadline = $realtime + FRESH_WAIT * period;
      while ((pending.size() != 0 || record_fill != 0) && $realtime < deadline) @(posedge core_clk);
      wait (!u_spi.busy);

      taken = pending.size() == 0;
      if (!taken) begin
        pending.delete();
        drop_count++;
      end
      checks++;
      if (taken && first_taken < 0) first_taken = delay;
      if (!taken && first_taken >= 0)
        fail($sformatf("trigger %0d cycles after a resync dropped, though one %0d cycles after was taken",
                       delay, first_taken));
      taken_run = taken ? taken_run + 1 : 0;
    end
    expect_true($sformatf("a trigger %0d cycles after the resync release was taken, before any sample can be paired", FRESH_FIRST),
                first_taken != FRESH_FIRST);
    expect_true($sformatf("no trigger within %0d cycles of a resync was taken", FRESH_FIRST + FRESH_STEPS), first_taken > FRESH_FIRST);
    $display("fresh history after a resync: triggers taken from %0d cycles after the resync release", first_taken);

    check_reg(REG_STATUS, 32'(1 << RING_FROZEN), "RING_FROZEN after the freshness sweep", 32'(1 << RING_FROZEN));
    reg_write(REG_COMMAND, RING_REARM);
    ring_open = 1;
    reg_write(REG_PRETRIGGER, params[0]);
  endtask

  task automatic run_ports();
    records_checked = 0;
    chip_reset(8);
    program_case_registers();
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    begin_stream();
    lagging_port(0);
    lagging_port(1);
    late_start(1, 4);
    late_start(0, 4);
    late_start(1, 7);
    late_start(0, 7);
    fresh_sweep();
    late_port_trigger_sweep();
    check_counters("after the port starts");
    check_last_bunch("after the port starts");
  endtask

  // SET RULE
  // While processing is enabled a word of set S is refused only when S is
  // the active set or a bunch on S still holds the window. Before the first
  // trigger after reset no bunch holds it, so a set-0 word is taken with set
  // 1 active, although SET_IN_USE reads 0.
  localparam logic [14:0] FIRST_WORD = TEMPLATE_BASE | 15'h246;  // template macro 1, set 0, group 2, tap 3
  localparam logic [63:0] FIRST_DATA = 64'h1357_2468_9BDF_ACE0;
  localparam int          HELD_INDEX = 1 << 8 | 6 << 4 | 11;     // template macro 1, set 0, group 6, tap 11
  localparam logic [63:0] HELD_DATA  = 64'h7FFF_8000_7FFF_8000;
  localparam logic [63:0] DRAIN_DATA = 64'h0A5A_5A5A_A5A5_A5A5;

  logic [14:0] drain_word;

  task automatic commit_before_any_bunch();
    logic [63:0] word;
    reg_write(REG_CONTROL, ENABLE | ACTIVE_SET);
    cycles(100);
    check_reg(REG_STATUS, 32'(1 << ALIGN_VALID), "STATUS enabled on set 1 before any trigger");
    write_word(FIRST_WORD, FIRST_DATA);
    check_reg(REG_REJECT_COUNT, 32'(reject_count), "REJECT_COUNT after a set-0 word with set 1 active before any bunch");
    reg_write(REG_CONTROL, 32'h0);
    cycles(10);
    read_word(FIRST_WORD, word);
    expect_equal("set-0 template word written with set 1 active before any bunch", word, FIRST_DATA);
  endtask

  // Called with set 1 active and its bunches drained. A set-1 word is taken
  // once set 0 is active. Then a set-0 bunch is accepted and set 1 made
  // active, and a set-0 word must be refused while that bunch holds the
  // window. The ADC clocks stop as its trigger rises, so the window is still
  // filling however long the frames take, and a resync aborts it afterwards.
  // The abort is counted only for a window that is still filling, which
  // shows that the window was held throughout.
  task automatic commit_after_drain();
    int phase = 0;

    // The fit word of a phase that no case bunch peaks at, so that the
    // set-1 bunch of the switch back to set 0 cannot read it
    while (phase < 63 && fit_needed[1][phase]) phase++;
    expect_true("every phase of set 1 is read by some case bunch, so no fit word is free for the set rule",
                !fit_needed[1][phase]);
    drain_word = FIT_BASE | 15'((1 << 8 | phase << 2 | 2) << 1);

    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    cycles(100);
    check_reg(REG_STATUS, 32'(1 << ALIGN_VALID | 1 << SET_IN_USE), "STATUS on set 0 with the set-1 bunches drained");
    write_word(drain_word, DRAIN_DATA);
    check_reg(REG_REJECT_COUNT, 32'(reject_count), "REJECT_COUNT after a set-1 fit word with set 0 active and the set-1 bunches drained");

    // A set-0 bunch holding the window
    u_adc_a.running = 0;
    u_adc_b.running = 0;
    pulse_trigger(ABORTED);
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE | ACTIVE_SET);
    active_set = 1;
    write_word(TEMPLATE_BASE | 15'(HELD_INDEX << 1), HELD_DATA);
    reject_count++;
    check_reg(REG_REJECT_COUNT, 32'(reject_count), "REJECT_COUNT after a set-0 word while a set-0 bunch holds the window");
    check_reg(REG_STATUS, 32'h0, "STATUS with set 1 active and a set-0 bunch holding the window", 32'hFF & ~32'(1 << ALIGN_VALID));
    reg_write(REG_COMMAND, ADC_RESYNC);
    cycles(20);
    u_adc_a.running = 1;
    u_adc_b.running = 1;
    wait_status(RESYNC_BUSY, 0, 400, "resync that aborts the held window");
    check_reg(REG_DROP_COUNT, 32'(drop_count), "DROP_COUNT after the resync that aborts the held window");
  endtask

  // Read while idle at the end of the run
  task automatic check_set_rule_words();
    logic [63:0] word;
    read_word(drain_word, word);
    expect_equal("set-1 fit word written with set 0 active after the set-1 bunches drained", word, DRAIN_DATA);
    read_word(TEMPLATE_BASE | 15'(HELD_INDEX << 1), word);
    expect_equal("set-0 template word refused while a set-0 bunch held the window", word, templates[HELD_INDEX]);
  endtask

  // TRIGGERS RIGHT AFTER A RESTART
  // With PRETRIGGER 0 a trigger that comes before the first sample is paired
  // after a restart must be dropped, because the window could then start
  // only with a sample taken after the trigger's. Each step fires one
  // trigger 2 ns later after the restart than the step before. A taken
  // trigger's window is read back from the ring and must start within one
  // sample of the sample on the pins when the trigger rose. These windows
  // belong to no case trigger, so they are left out of name_new_windows.
  localparam real RESTART_STEP_NS = 2.0;

  // One trigger at time at, taken or dropped, with both ports paired at the
  // same stream position (rel 0) or within rel_low to rel_high.
  task automatic restart_trigger(real at, int rel_low, int rel_high, string what, output bit taken);
    longint      on_pins;
    logic [31:0] drops;
    real         deadline;
    int          offset;
    int          rel;
    int          window;

    if (at > $realtime) #(at - $realtime);

    // The last sample that both ports have sent, or port A's while B is silent
    on_pins = b_position < a_position && b_position >= a_position - 1 ? b_position : a_position;
    pending.push_back('{k: 0, set: active_set, origin: 0, pretrigger: 0, ring: ring_open, fired: $realtime});
    pulse_trigger(TAKEN);
    cycles(20);
    wait (!u_spi.busy);
    reg_read(REG_DROP_COUNT, drops);
    taken = drops == 32'(drop_count);
    if (!taken) begin
      pending.delete();
      drop_count++;
      expect_equal($sformatf("%s: DROP_COUNT after a dropped trigger", what), drops, 32'(drop_count));
      $display("%s: dropped", what);
      return;
    end
    deadline = $realtime + FRESH_WAIT * period;
    while ((pending.size() != 0 || record_fill != 0) && $realtime < deadline) @(posedge core_clk);
    if (pending.size() != 0) begin
      fail($sformatf("%s: trigger neither counted in DROP_COUNT nor followed by a record within %0d cycles", what, FRESH_WAIT));
      pending.delete();
      return;
    end

    window = ring_count - 1;
    check_stream_window(window, on_pins, rel_low, rel_high, what, offset, rel);
    checks++;
    if (offset != 99 && (offset < -1 || offset > 1))
      fail($sformatf("%s: window t = 0 is %0d samples from sample %0d, on the pins when the trigger rose", what, offset, on_pins));
    $display("%s: taken, window t = 0 at %0d samples from the pins", what, offset);
    ring_offsets[window % 256] = '0;
    ring_named[window % 256] = 1;
    ring_checked = ring_count;
  endtask

  // Taken steps must come after every dropped one, and both must be seen.
  // A sweep ends after RESTART_TAKEN_RUN taken steps in a row.
  localparam int RESTART_TAKEN_RUN = 4;

  function automatic bit taken_run(bit taken [$]);
    if (taken.size() < RESTART_TAKEN_RUN) return 0;
    for (int i = taken.size() - RESTART_TAKEN_RUN; i < taken.size(); i++) if (!taken[i]) return 0;
    return 1;
  endfunction

  task automatic judge_restart_sweep(string what, bit taken [$]);
    int first_taken = -1;
    int count = 0;
    foreach (taken[i]) begin
      if (taken[i]) count++;
      if (taken[i] && first_taken < 0) first_taken = i;
      if (!taken[i] && first_taken >= 0)
        fail($sformatf("%s: step %0d dropped after step %0d was taken", what, i, first_taken));
    end
    expect_true($sformatf("%s: no step dropped, so the sweep starts too late", what), count < taken.size());
    expect_true($sformatf("%s: no step taken, so no window was judged", what), count > 0);
    $display("%s: %0d of %0d steps taken, from step %0d", what, count, taken.size(), first_taken);
  endtask

  // The resync frame's bit 47 rises at the same phase of the ADC and core
  // clocks in every step, and the trigger from 170 ns after it on. DELAY_A 3
  // puts the first pair three samples after the ports restart.
  localparam real RESYNC_TRIGGER_FIRST_NS = 170.0;
  localparam real RESYNC_TRIGGER_LAST_NS  = 400.0;

  task automatic resync_trigger_sweep();
    bit  taken [$];
    bit  took;
    real after;

    u_adc_a.delay = 3;
    u_adc_b.delay = 0;
    u_adc_b.offset = 1.0 - (u_adc_b.start - u_adc_a.start);
    reg_write(REG_ALIGN, 32'h3);
    reg_write(REG_PRETRIGGER, 32'h0);
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    after = RESYNC_TRIGGER_FIRST_NS;
    while (after <= RESYNC_TRIGGER_LAST_NS + 0.001 && !taken_run(taken)) begin
      held_write(REG_COMMAND, ADC_RESYNC);
      @(posedge u_adc_a.clk);
      @(posedge core_clk);
      #(0.3 * period);
      u_spi.go_on = 1;
      restart_trigger($realtime + after, 0, 0, $sformatf("trigger %0.0f ns after a resync", after), took);
      taken.push_back(took);
      wait_status(RESYNC_BUSY, 0, 400, "resync of the trigger sweep");
      after += RESTART_STEP_NS;
    end
    judge_restart_sweep("triggers after a resync with PRETRIGGER 0 and DELAY_A 3", taken);
    reg_write(REG_PRETRIGGER, params[0]);
  endtask

  // Port B is silent through each reset and resumes on its own edge grid
  // long after port A, so the early port's FIFO is being emptied. The
  // trigger rises LATE_TRIGGER_FIRST_NS to LATE_TRIGGER_LAST_NS after B's
  // first rising edge. After such a drain the ports pair within one sample.
  localparam real LATE_TRIGGER_FIRST_NS = 0.0;
  localparam real LATE_TRIGGER_LAST_NS  = 300.0;

  task automatic late_port_trigger_sweep();
    bit     taken [$];
    bit     took;
    real    after;
    real    b_edge;

    u_adc_a.delay = 0;
    u_adc_b.delay = 0;
    u_adc_b.offset = 1.0 - (u_adc_b.start - u_adc_a.start);
    after = LATE_TRIGGER_FIRST_NS;
    while (after <= LATE_TRIGGER_LAST_NS + 0.001 && !taken_run(taken)) begin
      u_adc_b.running = 0;
      chip_reset(8, 0);
      #(2.0 * period);
      reg_write(REG_PRETRIGGER, 32'h0);
      reg_write(REG_CONTROL, ENABLE);
      cycles(20);
      b_edge = u_adc_b.start + u_adc_b.offset +
               u_adc_b.period * $ceil(($realtime - u_adc_b.start - u_adc_b.offset) / u_adc_b.period + 2.0);
      #(b_edge - 1.0 - $realtime);
      u_adc_b.running = 1;
      restart_trigger(b_edge + after, -1, 1, $sformatf("trigger %0.0f ns after port B starts late", after), took);
      taken.push_back(took);
      after += RESTART_STEP_NS;
    end
    judge_restart_sweep("triggers after a late port start with PRETRIGGER 0", taken);
  endtask

  // TEST MODE
  // Entered while a record is on the result port. In shift, res_data[i]
  // carries scan chain i. The RTL and a netlist before stitching tie every
  // chain output low, so either all eight bits stay 0 from test mode on, or
  // each bit shows the pattern driven on adc_a_data[i] after that chain's
  // length, inverted or not, once the chain has been flushed.
  localparam int    CHAIN_MAX = 2048;
  localparam int    CHAIN_TAIL = 256;
  localparam int    CAPTURE_CYCLES = 4;
  localparam real   SHIFT_PERIOD = 40.0;  // 25 MHz

  function automatic bit chain_found(logic [7:0] shifted_in [$], logic [7:0] seen [$], int bit_index, int first);
    bit same;
    bit inverse;
    for (int length = 1; length <= CHAIN_MAX; length++) begin
      same = 1;
      inverse = 1;
      for (int n = first; n < seen.size() && (same || inverse); n++) begin
        if (seen[n][bit_index] !== shifted_in[n - length][bit_index]) same = 0;
        if (seen[n][bit_index] !== ~shifted_in[n - length][bit_index]) inverse = 0;
      end
      if (same || inverse) begin
        $display("scan chain %0d: %0d cycles%s", bit_index, length, inverse ? ", inverted" : "");
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic run_scan();
    logic [7:0] shifted_in [$];
    logic [7:0] seen [$];
    logic [7:0] ever_high;
    int         chains;

    records_checked = 0;
    chip_reset(8);
    program_case_registers();
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    begin_stream();
    fork
      fire_run(1);
    join_none
    wait (res_valid === 1'b1);
    @(posedge core_clk);
    #(0.2 * period);

    // Test mode with the record in flight, first capturing, then shifting
    monitors_on = 0;
    bench_state::scan_active = 1;
    u_spi.busy = 1;
    u_spi.cs_n = 1'b0;
    test_mode = 1'b1;
    ever_high = '0;
    repeat (CAPTURE_CYCLES) begin
      @(negedge core_clk);
      ever_high |= res_data;
    end
    scan_en = 1'b1;
    shift_period = SHIFT_PERIOD;
    u_adc_a.forced = 1;
    for (int n = 0; n < CHAIN_MAX + CHAIN_TAIL; n++) begin
      @(negedge core_clk);
      seen.push_back(res_data);
      ever_high |= res_data;
      u_adc_a.forced_word = 12'($urandom);
      shifted_in.push_back(u_adc_a.forced_word[7:0]);
    end
    @(negedge core_clk);
    scan_en = 1'b0;
    u_adc_a.forced = 0;
    test_mode = 1'b0;
    shift_period = 0.0;
    u_spi.cs_n = 1'b1;
    u_spi.busy = 0;
    bench_state::scan_active = 0;

    if (ever_high === 8'h00) begin
      $display("res_data stayed 0 in test mode: no scan chains in this design");
    end else begin
      chains = 0;
      for (int i = 0; i < 8; i++) chains += chain_found(shifted_in, seen, i, CHAIN_MAX);
      expect_true($sformatf("in test mode res_data is neither held at 0 nor eight scan chains (%0d chains found, bits seen high 0x%h)",
                            chains, ever_high), chains == 8);
    end

    // Function after a reset
    chip_reset(8);
    check_registers_at_reset();
    program_case_registers();
    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
    fire_run(2, 60);
    wait_drain();
    check_counters("after test mode and a reset");
    check_last_bunch("after test mode and a reset");
  endtask

  // RESET INSIDE A FRAME
  // rst_n falls and rises within the first eight bits of a 56-bit write
  // frame, with SCK running and chip select low throughout. From the first
  // rising edge after the release the frame holds a whole write of a
  // readable register or memory word, which a slave that counted bits from
  // the release would take at its own bit 47. The release is stepped across
  // the SCK period. No register or memory word may change, and the next
  // frame must work.
  localparam real RESET_PHASES [12] = '{0.0, 0.5, 5.0, 10.0, 15.0, 20.0, 24.5, 25.0, 25.5, 30.0, 40.0, 49.5};
  localparam logic [14:0] CUT_TEMPLATE = TEMPLATE_BASE | 15'h20;
  localparam logic [14:0] CUT_FIT = FIT_BASE | 15'h40;
  localparam logic [63:0] CUT_TEMPLATE_WORD = 64'h1357_9BDF_2468_ACE0;
  localparam logic [63:0] CUT_FIT_WORD = 64'h0FED_CBA9_8765_4321;

  // Bit 0 of the frame is 0, so the frame as the host sent it is a write too.
  task automatic reset_in_frame(int release_bit, real phase, logic [14:0] address, logic [31:0] data);
    logic [55:0] out = '0;
    logic [55:0] in;
    bit          complete;
    int          first_bit = release_bit + 1;
    real         first_edge;
    real         release_at;
    real         low_ns = 20.0 + real'($urandom_range(25));

    out[55 - first_bit -: 48] = {1'b0, address, data};
    u_spi.claim();
    fork
      begin
        u_spi.frame(out, 56, -1, in, complete);
        u_spi.busy = 0;
      end
    join_none
    wait (spi_cs_n === 1'b0);
    first_edge = $realtime + u_spi.lead_ns;
    release_at = first_edge + 2.0 * u_spi.half_ns * real'(release_bit) + phase;
    #(release_at - low_ns - $realtime);
    expect_true($sformatf("chip select low when rst_n falls in bit %0d", release_bit), spi_cs_n === 1'b0);
    rst_n = 1'b0;
    monitors_on = 0;
    reset_state();
    #(low_ns);
    rst_n = 1'b1;
    release_time = $realtime;
    stop_reported = 0;
    monitors_on = 1;
    wait (!u_spi.busy);
    expect_true($sformatf("frame released %0.1f ns after edge %0d sent to its end", phase, release_bit),
                complete && u_spi.last_edge > first_edge + 2.0 * u_spi.half_ns * real'(first_bit + 47) - 0.001);
    cycles(10);
  endtask

  task automatic run_frame_reset();
    logic [63:0] word;
    logic [14:0] address;
    logic [31:0] data;
    int          release_bit;
    string       what;

    chip_reset(8);
    check_registers_at_reset();
    write_word(CUT_TEMPLATE, CUT_TEMPLATE_WORD);
    write_word(CUT_FIT, CUT_FIT_WORD);

    foreach (RESET_PHASES[step]) begin
      release_bit = 1 + step % 7;
      case (step % 5)
        0:       begin address = REG_SCRATCH;          data = 32'hC0DE_0000 | 32'(step); end
        1:       begin address = REG_THRESHOLD;        data = 32'h0BAD_0000 | 32'(step); end
        2:       begin address = REG_PHASE_INIT;       data = 32'h11 + 32'(step); end
        3:       begin address = CUT_TEMPLATE | 15'h1; data = 32'hDEAD_0000 | 32'(step); end
        default: begin address = CUT_FIT | 15'h1;      data = 32'hFACE_0000 | 32'(step); end
      endcase
      what = $sformatf("after a reset released %0.1f ns after edge %0d of a frame that then writes 0x%h to 0x%h",
                       RESET_PHASES[step], release_bit, data, address);
      reset_in_frame(release_bit, RESET_PHASES[step], address, data);
      check_registers_at_reset();
      read_word(CUT_TEMPLATE, word);
      expect_equal({"template word ", what}, word, CUT_TEMPLATE_WORD);
      read_word(CUT_FIT, word);
      expect_equal({"fit constant word ", what}, word, CUT_FIT_WORD);
      reg_write(REG_SCRATCH, 32'h600D_0000 | 32'(step));
      check_reg(REG_SCRATCH, 32'h600D_0000 | 32'(step), {"SCRATCH written in the next frame ", what});
    end
  endtask

  // RESETS AGAINST MEMORY WRITES
  // Each step lets bunch A finish, so that ring window 0 and result slot 0
  // hold it, and then holds rst_n low for the interface's minimum from a
  // swept moment of bunch B's ring writes, of its result writes or of a host
  // word's write from the buffer. Round r of a class resets r cycles into the
  // writes (modulo the class's span) plus (r + 0.5)/20 of a core period, so
  // the rounds meet every phase of the clock in 0.5 ns steps and never an
  // edge. The memory models judge each write's setup and hold. A reset
  // clears the registers that address the memories, so a torn write lands in
  // word 0 of its macro: ring window 0 and result slot 0 are read back after
  // each reset, fit-constant word 0 after each buffer step with a fit word,
  // and word 0 of the template and fit macros at the end with the other host
  // words.
  //
  // A buffer step holds the odd half of its word before bit 47 and releases
  // it 0.3 of a period after a core clock edge, so that its reset falls in
  // the cycle between the commit and the buffer's write at any phase of the
  // SPI clock. The host address is cleared at once by the reset there while
  // the buffer still writes.
  //
  // A fourth class commits a word while the correlation reads the templates
  // and resets while it waits in the buffer. That word may be lost, and
  // every other word must stay.
  localparam int  SWEEP_ROUNDS = 20;    // steps of each class
  localparam real RING_FIRST   = 33.5;  // cycles from a trigger to just before its first ring write
  localparam int  RING_SPAN    = 16;    // cycles of the 16 ring writes
  localparam real RESULT_FIRST = -4.0;  // cycles from the start of the record at the pins
  localparam int  RESULT_SPAN  = 4;
  localparam real BUFFER_FIRST = 4.0;   // cycles from the core edge before bit 47 of a committing frame
  localparam int  BUFFER_SPAN  = 1;
  localparam real READ_FIRST   = 60.0;  // cycles from a trigger to the commit behind its correlation
  localparam real FRAME_NS     = 2395.0;  // chip select low for a write frame

  typedef enum {RING_WRITES, RESULT_WRITES, BUFFER_WRITES, BEHIND_READ} sweep_class_t;

  logic [63:0] kept_templates [int];  // host words that must survive, by word offset
  logic [63:0] kept_fit [int];

  function automatic real sweep_moment(int round, real first, int span);
    return (first + real'(round % span)) * period + period * (real'(round) + 0.5) / real'(SWEEP_ROUNDS);
  endfunction

  // rst_n low for two core cycles, then two more before the first frame
  task automatic sweep_reset(real at);
    if (at > $realtime) #(at - $realtime);
    rst_n = 1'b0;
    monitors_on = 0;
    reset_state();
    #(2.0 * period);
    rst_n = 1'b1;
    release_time = $realtime;
    stop_reported = 0;
    monitors_on = 1;
    #(2.0 * period);
  endtask

  task automatic host_word(bit fit_word, bit keep, int offset, logic [63:0] word);
    if (fit_word) begin
      write_word(FIT_BASE | 15'(offset), word);
      if (keep) kept_fit[offset] = word;
    end else begin
      write_word(TEMPLATE_BASE | 15'(offset), word);
      if (keep) kept_templates[offset] = word;
    end
  endtask

  // A template word whose second frame ends READ_FIRST cycles after trigger
  // k, so that its commit waits behind the correlation's template reads
  task automatic commit_behind_read(logic [14:0] address, logic [63:0] word, int k, longint origin);
    real rise;
    int  frames;
    rise = $realtime + real'(marked_sample(k, origin) - (a_position < b_position ? a_position : b_position)) * 2.0 * period;
    u_spi.write(address, word[31:0]);
    if (rise + READ_FIRST * period - FRAME_NS > $realtime) #(rise + READ_FIRST * period - FRAME_NS - $realtime);
    frames = u_spi.frames;
    fork
      u_spi.write(address | 15'h1, word[63:32]);
    join_none
    wait (u_spi.frames == frames + 1);
  endtask

  task automatic run_memreset();
    int           k;
    longint       origin;
    real          latency;
    real          moment;
    int           frames;
    int           round;
    int           half;
    int           offset;
    int           classes;
    bit           fit_word;
    logic [14:0]  address;
    sweep_class_t kind;
    logic [31:0]  earlier;
    logic [31:0]  got;
    logic [63:0]  value;

    records_checked = 0;
    classes = 4;
    chip_reset(8);
    host_word(0, 1, 0, {$urandom, $urandom});
    host_word(0, 1, 1 << 9, {$urandom, $urandom});
    host_word(1, 1, 0, {$urandom, $urandom});
    reg_write(REG_CONTROL, ENABLE);
    begin_stream();

    for (int step = 0; step < classes * SWEEP_ROUNDS; step++) begin
      kind = sweep_class_t'(step % classes);
      round = step / classes;
      half = round % 2;

      // Bunch A, with a word of set 1 committed meanwhile in buffer steps
      fit_word = round % 3 == 2;
      offset = fit_word ? 1 << 9 | round << 3 : half << 9 | 1 << 8 | round << 3;
      next_trigger(40, k, origin);
      frames = u_spi.frames;
      if (kind == BUFFER_WRITES) begin
        fork
          host_word(fit_word, 1, offset, {$urandom, $urandom});
        join_none
      end
      fire(k, origin, TAKEN);
      latency = pending[pending.size() - 1].fired;
      wait_drain(1000);
      latency = valid_rise - latency;

      // Bunch B or another word of set 1, and the reset
      case (kind)
        RING_WRITES: begin
          reg_read(RING_BASE | 15'(half), earlier);
          next_trigger(30, k, origin);
          fire(k, origin, TAKEN);
          moment = pending[0].fired + sweep_moment(round, RING_FIRST, RING_SPAN);
          sweep_reset(moment);
          reg_read(RING_BASE | 15'(half), got);
          expect_equal($sformatf("step %0d: ring window 0 sample 0 half %0d after a reset at %0.3f ns", step, half, moment),
                       got, earlier);
        end
        RESULT_WRITES: begin
          next_trigger(30, k, origin);
          fire(k, origin, TAKEN);
          moment = pending[0].fired + latency + sweep_moment(round, RESULT_FIRST, RESULT_SPAN);
          value = slot_words[0];
          sweep_reset(moment);
          reg_read(RESULT_BASE | 15'(half), got);
          expect_equal($sformatf("step %0d: result slot 0 word 0 half %0d after a reset at %0.3f ns", step, half, moment),
                       got, half ? value[63:32] : value[31:0]);
        end
        BUFFER_WRITES: begin
          wait (u_spi.frames == frames + 2 && !u_spi.busy);
          address = (fit_word ? FIT_BASE : TEMPLATE_BASE) | 15'(offset | 2);
          value = {$urandom, $urandom};
          if (fit_word) begin
            u_spi.write(FIT_BASE | 15'(offset | 2), value[31:0]);
            held_write(FIT_BASE | 15'(offset | 3), value[63:32]);
          end else begin
            u_spi.write(TEMPLATE_BASE | 15'(offset | 2), value[31:0]);
            held_write(TEMPLATE_BASE | 15'(offset | 3), value[63:32]);
          end
          @(posedge core_clk);
          moment = $realtime + sweep_moment(round, BUFFER_FIRST, BUFFER_SPAN);
          #(0.3 * period);
          u_spi.go_on = 1;
          sweep_reset(moment);
          if (fit_word) begin
            read_word(FIT_BASE, value);
            expect_equal($sformatf("step %0d: fit-constant word 0 after a reset at %0.3f ns with 0x%h in the write buffer",
                                   step, moment, address), value, kept_fit[0]);
          end
        end
        default: begin
          wait (!u_spi.busy);
          next_trigger(260, k, origin);
          fork
            fire(k, origin, TAKEN);
          join_none
          commit_behind_read(TEMPLATE_BASE | 15'(half << 9 | 1 << 8 | round << 3 | 4), {$urandom, $urandom}, k, origin);
          // 5 to 81 cycles into the wait, which lasts about 100
          moment = $realtime + sweep_moment(round, 5.0, 1) + 4.0 * period * real'(round);
          sweep_reset(moment);
        end
      endcase
      reg_write(REG_CONTROL, ENABLE);
    end

    // Host words, read while idle
    reg_write(REG_CONTROL, 32'h0);
    wait_status(IDLE, 1, 1000, "idle after the sweep");
    foreach (kept_templates[offset]) begin
      read_word(TEMPLATE_BASE | 15'(offset), value);
      expect_equal($sformatf("template word at 0x%h after the sweep", TEMPLATE_BASE | 15'(offset)), value, kept_templates[offset]);
    end
    foreach (kept_fit[offset]) begin
      read_word(FIT_BASE | 15'(offset), value);
      expect_equal($sformatf("fit word at 0x%h after the sweep", FIT_BASE | 15'(offset)), value, kept_fit[offset]);
    end
  endtask

  // FREEZE AT A WINDOW START
  // Freeze edges are stepped across a window's start, 4 cycles apart and
  // then one cycle apart before the first step whose window reaches the
  // ring. Each edge rises the same number of cycles after its trigger, and
  // the ADC launch is fixed, so every bunch meets the core clock alike.
  // STATUS is sampled within ten cycles of the edge: bit 15 of its read rises
  // four cycles after the edge, and a register read takes at most six.
  // Before the start the window must stay out of the ring and RING_FROZEN
  // must read 1. The first step that writes the window has its edge at most
  // one cycle after the start, and a window's 16 words take at least 16
  // cycles to write, so RING_FROZEN must still read 0 there.
  task automatic freeze_step(int delay, output bit written, output bit frozen);
    int          k;
    longint      origin;
    logic [31:0] status;
    logic [31:0] pointers;
    bit          sampled;

    reg_read(REG_POINTERS, pointers);
    expect_equal("POINTERS before a freeze step", pointers[15:8], 8'(ring_count));
    next_trigger(60, k, origin);
    u_spi.hold_bit = 15;
    u_spi.go_on = 0;
    sampled = 0;
    fork
      begin
        reg_read(REG_STATUS, status);
        sampled = 1;
      end
    join_none
    wait (u_spi.holding);
    ring_open = 0;
    fork
      fire(k, origin, TAKEN);
    join_none
    @(posedge trigger);
    #(real'(delay) * period);
    freeze = 1'b1;
    #(4.0 * period);
    u_spi.go_on = 1;
    #(2.0 * period);
    freeze = 1'b0;
    wait (sampled);
    wait_drain();
    ring_open = 1;

    reg_read(REG_POINTERS, pointers);
    written = pointers[15:8] != 8'(ring_count);
    expect_true($sformatf("freeze %0d cycles after the trigger: POINTERS window %0d, expected %0d or %0d",
                          delay, pointers[15:8], ring_count % 256, (ring_count + 1) % 256),
                !written || pointers[15:8] == 8'(ring_count + 1));
    if (written) begin
      ring_case[ring_count % 256]       = k;
      ring_pretrigger[ring_count % 256] = int'(shadow[REG_PRETRIGGER]);
      ring_offsets[ring_count % 256]    = '1;
      ring_named[ring_count % 256]      = 0;
      ring_count++;
    end
    frozen = status[RING_FROZEN];
    $display("freeze %0d cycles after the trigger: window written %0d, RING_FROZEN %0d within ten cycles",
             delay, written, frozen);
    reg_write(REG_COMMAND, RING_REARM);
    check_reg(REG_STATUS, 32'h0, "RING_FROZEN after a rearm in the sweep", 32'(1 << RING_FROZEN));
  endtask

  task automatic freeze_sweep();
    int delays [$];
    bit written [$];
    bit frozen [$];
    int first_written;
    bit w;
    bit f;

    u_adc_a.launch_min = 2.5;
    u_adc_a.launch_max = 2.5;
    u_adc_b.launch_min = 2.5;
    u_adc_b.launch_max = 2.5;
    first_written = -1;
    for (int delay = 8; delay <= 64 && first_written < 0; delay += 4) begin
      freeze_step(delay, w, f);
      delays.push_back(delay);
      written.push_back(w);
      frozen.push_back(f);
      if (w) first_written = delay;
    end
    if (first_written < 0) begin
      fail("no freeze from 8 to 64 cycles after the trigger let its window reach the ring");
      return;
    end
    if (first_written == 8) begin
      fail("a freeze 8 cycles after the trigger let its window reach the ring, before the window can have been complete");
      return;
    end
    for (int delay = first_written - 3; delay < first_written; delay++) begin
      freeze_step(delay, w, f);
      delays.push_back(delay);
      written.push_back(w);
      frozen.push_back(f);
      if (w && delay < first_written) first_written = delay;
    end

    foreach (delays[i]) begin
      if (delays[i] < first_written) begin
        expect_true($sformatf("freeze %0d cycles after the trigger, before the first that let its window through (%0d), wrote the window",
                              delays[i], first_written), !written[i]);
        expect_true($sformatf("freeze %0d cycles after the trigger, before its window started: RING_FROZEN read 0 ten cycles later",
                              delays[i]), frozen[i]);
      end else begin
        expect_true($sformatf("freeze %0d cycles after the trigger, from the first that let its window through (%0d), left it out",
                              delays[i], first_written), written[i]);
      end
      if (delays[i] == first_written)
        expect_true($sformatf("freeze %0d cycles after the trigger, at most one cycle after its window started: RING_FROZEN read 1 while the window was still written",
                              delays[i]), !frozen[i]);
    end
    name_new_windows();
  endtask

  // CASE FILES
  task automatic load_cases();
    $readmemh("tests/cases/params.hex", params);
    $readmemh("tests/cases/triggers.hex", trigger_at);
    $readmemh("tests/cases/accept.hex", accept);
    $readmemh("tests/cases/templates.hex", templates);
    $readmemh("tests/cases/fit.hex", fit);
    $readmemh("tests/cases/expect.hex", expect_rows);
    $readmemh("tests/cases/ring.hex", ring_rows);
    case_threshold  = params[1];
    case_servo      = params[2] & 32'hFF | (params[3] & 32'hFF) << 8 | (params[4] & 32'hF) << 16;
    case_phase_init = params[5][7:0];
    stream_length   = int'(params[6]);
    case_triggers   = int'(params[7]);
    sustained       = int'(params[8]);
    if (params[0] != CASE_PRETRIGGER || case_triggers > TRIGGERS_MAX || stream_length > 16384 || sustained > case_triggers) begin
      fail($sformatf("case parameters out of range: PRETRIGGER %0d, %0d triggers, %0d samples",
                     params[0], case_triggers, stream_length));
      return;
    end
    u_adc_a.length = stream_length;
    u_adc_b.length = stream_length;
    index_expectations("expect.hex");
  endtask

  function automatic void index_expectations(string file);
    for (int p = 0; p < 64; p++) begin
      fit_needed[0][p] = 0;
      fit_needed[1][p] = 0;
    end
    for (int k = 0; k < case_triggers; k++)
      for (int set = 0; set < 2; set++)
        for (int d = -2; d <= 2; d++) begin
          if (expect_rows[expect_index(k, set, d, 0)] != k || expect_rows[expect_index(k, set, d, 1)] != set ||
              expect_rows[expect_index(k, set, d, 2)] != 64'(d & 15))
            fail($sformatf("%s row for trigger %0d set %0d offset %0d is out of place", file, k, set, d));
          fit_needed[set][expect_word(k, set, d, 0)[61:56]] = 1;
        end
  endfunction

  // MAIN
  // Reset falls just after time 0, so that the asynchronous resets see an edge.
  initial #0.001 rst_n = 1'b0;

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($urandom(seed));
    reset_state();
    load_cases();

    // The ADCs run at half the core rate. In the workload their phases are
    // fixed, elsewhere random, with the launch time random in its window.
    u_adc_a.period = 2.0 * period;
    u_adc_b.period = 2.0 * period;
    u_adc_a.start = 23.7;
    u_adc_b.start = 23.7 + 1.9;
    u_adc_a.launch_min = 2.5;
    u_adc_a.launch_max = 2.5;
    u_adc_b.launch_min = 2.5;
    u_adc_b.launch_max = 2.5;
    if (test != "workload") begin
      u_adc_a.start = 20.0 + real'($urandom_range(19999)) / 1000.0;
      u_adc_b.start = u_adc_a.start + real'($urandom_range(4000)) / 1000.0 - 2.0;
      u_adc_a.launch_min = 1.0;
      u_adc_a.launch_max = 4.0;
      u_adc_b.launch_min = 1.0;
      u_adc_b.launch_max = 4.0;
    end
    if (test == "align") begin
      u_adc_a.period = 2.0 * period * (1.0 + real'($urandom_range(200)) * 1.0e-6 - 1.0e-4);
      u_adc_b.period = u_adc_a.period;
    end
    core_running = 1;
    u_adc_a.running = 1;
    u_adc_b.running = 1;

    limit_us = test == "setswitch" ? 8000.0 : 5000.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
        $display("BENCH FAIL %s: %0d failures in %0d checks", test, errors, checks);
        $finish;
      end
    join_none

    case (test)
      "workload":  run_workload();
      "setswitch": run_setswitch();
      "align":     run_align();
      "bist":      run_bist();
      "resets":    run_resets();
      "spi":       run_spi();
      "freeze":    run_freeze();
      "stress":    run_stress();
      "ports":     run_ports();
      "scan":      run_scan();
      "memreset":  run_memreset();
      default:     fail($sformatf("no run named %s", test));
    endcase

    $display("bunches matched at window offsets -2..+2: %0d %0d %0d %0d %0d",
             offset_seen[0], offset_seen[1], offset_seen[2], offset_seen[3], offset_seen[4]);
    if (offset_seen[0] + offset_seen[4] != 0)
      fail($sformatf("%0d bunches with a window more than one sample from the trigger's", offset_seen[0] + offset_seen[4]));
    if (errors == 0 && checks > 0) begin
      $display("%s: %0d checks passed", test, checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures in %0d checks", test, errors, checks);
    end
    $finish;
  end

endmodule
