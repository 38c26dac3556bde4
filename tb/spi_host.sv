// SPI mode 0 host for the register and memory port.
`timescale 1ns / 1ps

module spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  // TIMING
  real half_ns = 25.0;  // 20 MHz
  real lead_ns = 20.0;  // chip select low to the first rising edge
  real gap_ns  = 50.0;  // chip select high between frames

  // FRAME CONTROL
  // A frame waits before the rising edge of hold_bit until go_on is set,
  // and one with cut_after >= 0 raises chip select after that many edges.
  int hold_bit  = -1;
  bit go_on   = 0;
  bit holding   = 0;
  int cut_after = -1;

  int  errors = 0;
  int  frames = 0;
  bit  busy   = 0;
  real last_end = 0.0;  // time chip select last rose
  real last_edge = 0.0; // time of the last rising edge of a frame

  // Chip select rises just after time 0, so that the slave's asynchronous
  // clear sees an edge whatever state it powers up in.
  initial begin
    sck  = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    #0.001 cs_n = 1'b1;
  end

  task automatic claim();
    while (busy) #(half_ns);
    busy = 1;
  endtask

  // One frame of bits bits, most significant first. Read data bits follow
  // data_from; MISO must be 0 at every other sampling edge.
  task automatic frame(input logic [55:0] out, input int bits, input int data_from,
                       output logic [55:0] in, output bit complete);
    in = '0;
    complete = 1;
    cs_n = 1'b0;
    mosi = out[bits-1];
    #(lead_ns);
    for (int n = 0; n < bits; n++) begin
      if (n == hold_bit) begin
        holding = 1;
        wait (go_on);
        holding = 0;
        hold_bit = -1;
        go_on = 0;
      end
      in[bits-1-n] = miso;
      if ((n < data_from || data_from < 0) && miso !== 1'b0) begin
        errors++;
        $display("BENCH FAIL spi at %0t ns: MISO is %b at bit %0d of a frame, outside the read data",
                 $realtime, miso, n);
      end
      sck = 1'b1;
      last_edge = $realtime;
      #(half_ns);
      sck = 1'b0;
      if (cut_after == n + 1) begin
        complete = 0;
        break;
      end
      if (n + 1 < bits) begin
        mosi = out[bits-2-n];
        #(half_ns);
      end
    end
    cut_after = -1;
    cs_n = 1'b1;
    mosi = 1'b0;
    last_end = $realtime;
    frames++;
    #(gap_ns > 2.0 * half_ns ? gap_ns : 2.0 * half_ns);
  endtask

  // REGISTER AND MEMORY ACCESS
  task automatic write(input logic [14:0] address, input logic [31:0] data, input int bits = 48);
    logic [55:0] in;
    bit complete;
    claim();
    frame({1'b0, address, data, 8'h00} >> (56 - bits), bits, -1, in, complete);
    busy = 0;
  endtask

  task automatic read(input logic [14:0] address, output logic [31:0] data);
    logic [55:0] in;
    bit complete;
    claim();
    frame({1'b1, address, 8'h00, 32'h0}, 56, 24, in, complete);
    data = in[31:0];
    busy = 0;
  endtask

endmodule
