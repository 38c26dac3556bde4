// March C- self-test that runs on every SRAM macro at once through its BIST port.
module mbist #(
  parameter int TEMPLATE_MACROS = 2,
  localparam int MACROS = TEMPLATE_MACROS + 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 idle,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output logic [MACROS-1:0]    result,

  output logic                 bist_en,
  output logic [MACROS-1:0]    bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [9:0]           bist_addr,
  output logic [63:0]          bist_din,
  input  logic [MACROS*64-1:0] bist_rdata
);

  // MACRO DEPTHS
  // Macro order: templates, fit constants, results, then the four ring macros.
  // A macro takes part only while the address is below its own depth, so the
  // shorter ones see their own March C- in the same address order.
  logic [MACROS-1:0] in_depth;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      if (m < TEMPLATE_MACROS) begin
        in_depth[m] = bist_addr[9:8] == 2'd0;
      end else if (m < TEMPLATE_MACROS + 2) begin
        in_depth[m] = ~bist_addr[9];
      end else begin
        in_depth[m] = 1'b1;
      end
    end
  end

  // SEQUENCE
  // Elements: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0.
  // Every enable is held low for two cycles on each side of a BIST_EN change,
  // which the macro needs for one.
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_SETTLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_LEAVE,
    STATE_FINISH
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second_op;
  logic [2:0] guard;
  logic       accept;
  logic       two_ops;
  logic       down;
  logic       is_write;
  logic       write_value;
  logic       read_value;
  logic       address_done;
  logic       element_done;
  logic       last_element;

  assign accept = start & idle & (state == STATE_IDLE);
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign is_write = (element == 3'd0) | second_op;
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign address_done = ~two_ops | second_op;
  assign element_done = address_done & (down ? (bist_addr == 10'd0) : (&bist_addr));
  assign last_element = element == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      guard <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state <= STATE_ENTER;
            guard <= 3'd1;
          end
        end
        STATE_ENTER: begin
          guard <= guard - 3'd1;
          if (guard == 3'd0) begin
            state <= STATE_SETTLE;
            guard <= 3'd1;
          end
        end
        STATE_SETTLE: begin
          guard <= guard - 3'd1;
          if (guard == 3'd0) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (element_done & last_element) begin
            state <= STATE_DRAIN;
            guard <= 3'd4;
          end
        end
        STATE_DRAIN: begin
          guard <= guard - 3'd1;
          if (guard == 3'd0) begin
            state <= STATE_LEAVE;
            guard <= 3'd1;
          end
        end
        STATE_LEAVE: begin
          guard <= guard - 3'd1;
          if (guard == 3'd0) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ADDRESS AND OPERATION
  logic running;

  assign running = state == STATE_RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      second_op <= 1'b0;
      bist_addr <= 10'd0;
    end else if (accept) begin
      element <= 3'd0;
      second_op <= 1'b0;
      bist_addr <= 10'd0;
    end else if (running) begin
      second_op <= two_ops & ~second_op;
      if (element_done) begin
        element <= element + 3'd1;
        bist_addr <= ((element == 3'd2) | (element == 3'd3)) ? 10'h3FF : 10'd0;
      end else if (address_done) begin
        bist_addr <= down ? bist_addr - 10'd1 : bist_addr + 10'd1;
      end
    end
  end

  // MACRO PINS
  // BIST_EN switches the macro's own port selection, so it comes straight
  // from a flop.
  logic bist_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else if ((state == STATE_ENTER) & (guard == 3'd0)) begin
      bist_en <= 1'b1;
    end else if ((state == STATE_DRAIN) & (guard == 3'd0)) begin
      bist_en <= 1'b0;
    end
  end

  assign bist_men = in_depth & {MACROS{running}};
  assign bist_wen = is_write;
  assign bist_ren = ~is_write;
  assign bist_data = write_value;
  assign bist_din = {64{bist_data}};

  // COMPARE
  // Read data reaches the wrapper register two cycles after the read, so the
  // expected value and the per-macro enable are delayed to meet it.
  logic [MACROS-1:0] check_1;
  logic [MACROS-1:0] check_2;
  logic              expect_1;
  logic              expect_2;
  logic [MACROS-1:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= '0;
      check_2 <= '0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      check_1 <= bist_men & {MACROS{~is_write}};
      check_2 <= check_1;
      expect_1 <= read_value;
      expect_2 <= expect_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        mismatch[m] <= check_2[m] & (bist_rdata[m*64 +: 64] != {64{expect_2}});
      end
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (accept) begin
      result <= '0;
    end else begin
      result <= result | mismatch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (state == STATE_FINISH) begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= |result;
    end
  end

endmodule
