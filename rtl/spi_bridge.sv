// Core side of the SPI port, which routes each word to the registers or the memories.
module spi_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_toggle,
  input  logic        hold_we,
  input  logic [14:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack_toggle,
  output logic [31:0] read_hold,
  output logic        cmd_we,
  output logic [14:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic        reg_req,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        host_req,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  // REQUEST FROM THE SPI DOMAIN
  logic req_sync;
  logic req_seen;
  logic busy;
  logic take;
  logic to_registers;

  sync_cell u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign take = (req_sync != req_seen) & ~busy;
  assign to_registers = hold_addr[14:12] == 3'd0;

  // The holding registers have been stable since the toggle, which reached
  // here two core cycles later, so they are copied without a synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      cmd_we <= 1'b0;
      cmd_addr <= 15'd0;
      cmd_wdata <= 32'd0;
    end else if (take) begin
      req_seen <= req_sync;
      cmd_we <= hold_we;
      cmd_addr <= hold_addr;
      cmd_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 1'b0;
      host_req <= 1'b0;
    end else begin
      reg_req <= take & to_registers;
      host_req <= take & ~to_registers;
    end
  end

  // COMPLETION
  logic done;

  assign done = reg_ack | host_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (done) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= 32'd0;
    end else if (done & ~cmd_we) begin
      read_hold <= reg_ack ? reg_rdata : host_rdata;
    end
  end

endmodule
