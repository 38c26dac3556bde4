// Control and status registers, commands and event counters of the host port.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        cmd_we,
  input  logic [11:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        enable,
  output logic        servo_enable,
  output logic        active_set,
  output logic [3:0]  pretrigger,
  output logic [31:0] threshold,
  output logic [7:0]  kp,
  output logic [7:0]  ki,
  output logic [3:0]  target,
  output logic [7:0]  phase_init,
  output logic [1:0]  delay_a,
  output logic [1:0]  delay_b,
  output logic [2:0]  ab_phase,

  output logic        resync_cmd,
  output logic        bist_start,
  output logic        ring_rearm,
  output logic        servo_load,

  input  logic        idle,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [7:0]  bist_result,
  input  logic        ring_frozen,
  input  logic        align_valid,
  input  logic        align_range_error,
  input  logic [3:0]  align_offset,
  input  logic        set_in_use,
  input  logic        resync_busy,
  input  logic [7:0]  phase_code,
  input  logic [5:0]  last_peak_index,
  input  logic        last_bunch_valid,
  input  logic [33:0] last_peak_value,
  input  logic [7:0]  result_slot,
  input  logic [7:0]  ring_window,

  input  logic        bunch_event,
  input  logic        overrun_event,
  input  logic        drop_event,
  input  logic        reject_event
);

  // ADDRESS DECODE
  localparam logic [4:0] ADDR_ID           = 5'h00;
  localparam logic [4:0] ADDR_CONTROL      = 5'h01;
  localparam logic [4:0] ADDR_COMMAND      = 5'h02;
  localparam logic [4:0] ADDR_STATUS       = 5'h03;
  localparam logic [4:0] ADDR_PRETRIGGER   = 5'h04;
  localparam logic [4:0] ADDR_THRESHOLD    = 5'h05;
  localparam logic [4:0] ADDR_SERVO        = 5'h06;
  localparam logic [4:0] ADDR_PHASE_INIT   = 5'h07;
  localparam logic [4:0] ADDR_ALIGN        = 5'h08;
  localparam logic [4:0] ADDR_ALIGN_STATUS = 5'h09;
  localparam logic [4:0] ADDR_BUNCH        = 5'h0A;
  localparam logic [4:0] ADDR_OVERRUN      = 5'h0B;
  localparam logic [4:0] ADDR_DROP         = 5'h0C;
  localparam logic [4:0] ADDR_REJECT       = 5'h0D;
  localparam logic [4:0] ADDR_PHASE        = 5'h0E;
  localparam logic [4:0] ADDR_PEAK_LOW     = 5'h0F;
  localparam logic [4:0] ADDR_PEAK_HIGH    = 5'h10;
  localparam logic [4:0] ADDR_POINTERS     = 5'h11;
  localparam logic [4:0] ADDR_BIST_RESULT  = 5'h12;
  localparam logic [4:0] ADDR_SCRATCH      = 5'h13;

  localparam logic [31:0] ID_VALUE = 32'h5342_504D;

  logic       in_range;
  logic [4:0] index;
  logic       write;

  assign in_range = cmd_addr[11:5] == 7'd0;
  assign index = cmd_addr[4:0];
  assign write = reg_req & cmd_we & in_range;

  // CONTROL REGISTERS
  logic [3:0]  pretrigger_raw;
  logic [31:0] scratch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      servo_enable <= 1'b0;
      active_set <= 1'b0;
    end else if (write & (index == ADDR_CONTROL)) begin
      enable <= cmd_wdata[0];
      servo_enable <= cmd_wdata[1];
      active_set <= cmd_wdata[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pretrigger_raw <= 4'd4;
    end else if (write & (index == ADDR_PRETRIGGER)) begin
      pretrigger_raw <= cmd_wdata[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 32'd0;
    end else if (write & (index == ADDR_THRESHOLD)) begin
      threshold <= cmd_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp <= 8'd0;
      ki <= 8'd0;
      target <= 4'd0;
    end else if (write & (index == ADDR_SERVO)) begin
      kp <= cmd_wdata[7:0];
      ki <= cmd_wdata[15:8];
      target <= cmd_wdata[19:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_init <= 8'h80;
    end else if (write & (index == ADDR_PHASE_INIT)) begin
      phase_init <= cmd_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_a <= 2'd0;
      delay_b <= 2'd0;
      ab_phase <= 3'd0;
    end else if (write & (index == ADDR_ALIGN)) begin
      delay_a <= cmd_wdata[1:0];
      delay_b <= cmd_wdata[3:2];
      ab_phase <= cmd_wdata[6:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (write & (index == ADDR_SCRATCH)) begin
      scratch <= cmd_wdata;
    end
  end

  // Values over 8 act as 8, while the register reads back what was written.
  assign pretrigger = (pretrigger_raw > 4'd8) ? 4'd8 : pretrigger_raw;

  // COMMANDS
  logic command_write;
  logic clear_counts;

  assign command_write = write & (index == ADDR_COMMAND);
  assign clear_counts = command_write & cmd_wdata[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_cmd <= 1'b0;
      bist_start <= 1'b0;
      ring_rearm <= 1'b0;
      servo_load <= 1'b0;
    end else begin
      resync_cmd <= command_write & cmd_wdata[0];
      bist_start <= command_write & cmd_wdata[1];
      ring_rearm <= command_write & cmd_wdata[2];
      servo_load <= command_write & cmd_wdata[4];
    end
  end

  // EVENT COUNTERS
  // Each counter is two 16-bit halves. The high half steps on a flag that
  // marks the low half as all ones, so no carry runs through all 32 bits in
  // one cycle. A clear written in the same cycle as an event wins.
  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       low_full;
  logic [COUNTERS-1:0]       count_max;

  assign events = {reject_event, drop_event, overrun_event, bunch_event};

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      count_max[counter] = low_full[counter] & (&count_high[counter]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      low_full <= '0;
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (clear_counts) begin
          count_low[counter] <= 16'd0;
          count_high[counter] <= 16'd0;
          low_full[counter] <= 1'b0;
        end else if (events[counter] & ~count_max[counter]) begin
          count_low[counter] <= count_low[counter] + 16'd1;
          low_full[counter] <= count_low[counter] == 16'hFFFE;
          if (low_full[counter]) begin
            count_high[counter] <= count_high[counter] + 16'd1;
          end
        end
      end
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (index)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {29'd0, active_set, servo_enable, enable};
      ADDR_STATUS:       read_value = {24'd0, resync_busy, set_in_use, align_valid, ring_frozen, bist_fail, bist_done, bist_busy, idle};
      ADDR_PRETRIGGER:   read_value = {28'd0, pretrigger_raw};
      ADDR_THRESHOLD:    read_value = threshold;
      ADDR_SERVO:        read_value = {12'd0, target, ki, kp};
      ADDR_PHASE_INIT:   read_value = {24'd0, phase_init};
      ADDR_ALIGN:        read_value = {25'd0, ab_phase, delay_b, delay_a};
      ADDR_ALIGN_STATUS: read_value = {26'd0, align_range_error, align_valid, align_offset};
      ADDR_BUNCH:        read_value = {count_high[0], count_low[0]};
      ADDR_OVERRUN:      read_value = {count_high[1], count_low[1]};
      ADDR_DROP:         read_value = {count_high[2], count_low[2]};
      ADDR_REJECT:       read_value = {count_high[3], count_low[3]};
      ADDR_PHASE:        read_value = {17'd0, last_bunch_valid, last_peak_index, phase_code};
      ADDR_PEAK_LOW:     read_value = last_peak_value[31:0];
      ADDR_PEAK_HIGH:    read_value = {30'd0, last_peak_value[33:32]};
      ADDR_POINTERS:     read_value = {16'd0, ring_window, result_slot};
      ADDR_BIST_RESULT:  read_value = {24'd0, bist_result};
      ADDR_SCRATCH:      read_value = scratch;
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata <= (in_range & ~cmd_we) ? read_value : 32'd0;
      end
    end
  end

endmodule
