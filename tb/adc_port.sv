// Dual-channel ADC that replays the case stream on one DDR port.
`timescale 1ns / 1ps

module adc_port #(
  parameter int FIRST = 0  // electrode sent after the rising edge
) (
  output logic        clk,
  output wire  [11:0] data,
  output int          position  // stream position of the last sample complete at the pins
);

  localparam int STREAM_WORDS = 16384;

  logic [47:0] stream [0:STREAM_WORDS-1];
  int length = 1;

  // SCAN INPUT
  // While forced is set the pins carry forced_word instead of the stream.
  bit          forced = 0;
  logic [11:0] forced_word = '0;
  logic [11:0] word;

  assign data = forced ? forced_word : word;

  // CLOCK AND LAUNCH
  real period = 20.0;
  real start = 5.0;       // first rising edge
  real offset = 0.0;      // phase moves add here
  real launch_min = 1.0;  // data changes this long after an edge, at the earliest
  real launch_max = 4.0;

  // STREAM ALIGNMENT
  // Edge number base carries stream position 0. delay holds the stream back
  // by whole samples, as a board ADC with more pipeline latency would.
  longint edges = 0;
  longint base = 0;
  int delay = 0;
  bit running = 0;

  initial $readmemh("tests/cases/adc_stream.hex", stream);

  function automatic logic [11:0] electrode(longint at, int which);
    longint index = at % length;
    if (index < 0) index += length;
    return stream[index][12*which +: 12];
  endfunction

  function automatic real launch();
    return launch_min + (launch_max - launch_min) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  task automatic wait_until(real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  initial begin
    real edge_time;
    real settle;
    longint at;
    clk = 1'b0;
    word = '0;
    position = -(1 << 30);
    forever begin
      // A stopped clock resumes on its own edge grid, so both ports keep
      // their phase and sample numbers.
      if (!running) begin
        wait (running);
        if ($realtime > start + offset)
          edges = longint'($ceil(($realtime - start - offset) / period));
      end
      edge_time = start + offset + period * real'(edges);
      wait_until(edge_time);
      at = edges - base - longint'(delay);
      clk = 1'b1;
      settle = launch();
      #(settle);
      word = electrode(at, FIRST);
      wait_until(edge_time + period / 2.0);
      clk = 1'b0;
      settle = launch();
      #(settle);
      word = electrode(at, FIRST + 1);
      position = int'(at);
      edges++;
    end
  end

endmodule
