// DDR capture of one dual-channel ADC and its FIFO into the core clock.
module adc_capture (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [11:0] adc_data,
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        rst_rd_n,
  input  logic        rd_en,
  output logic [23:0] rd_data,        // {odd electrode, even electrode}
  output logic        rd_empty,
  output logic        started         // ADC clock domain
);

  localparam int DEPTH = 8;

  // DDR CAPTURE
  // The even word is launched after the rising edge and taken on the falling
  // edge. It is moved to the rising edge together with the odd word.
  logic [11:0] even_word;
  logic [11:0] odd_word;
  logic [11:0] even_held;
  logic        sample_valid;

  always_ff @(negedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      even_word <= '0;
    end else begin
      even_word <= adc_data;
    end
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      odd_word     <= '0;
      even_held    <= '0;
      sample_valid <= 1'b0;
    end else begin
      odd_word     <= adc_data;
      even_held    <= even_word;
      sample_valid <= 1'b1;
    end
  end

  // WRITE POINTER
  logic [3:0] write_count;
  logic [3:0] write_next;
  logic [3:0] write_gray;

  assign write_next = write_count + 4'd1;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_count <= '0;
      write_gray  <= '0;
      started     <= 1'b0;
    end else if (sample_valid) begin
      write_count <= write_next;
      write_gray  <= write_next ^ (write_next >> 1);
      started     <= 1'b1;
    end
  end

  // STORAGE
  logic [23:0] words [DEPTH];

  // Each word's clock gate is also open in reset, so that the word is
  // cleared in simulation even when the reset arrives without an edge.
  for (genvar index = 0; index < DEPTH; index++) begin : gen_word
    logic        write_word;
    logic        word_clk;
    logic [23:0] stored;

    assign write_word = (sample_valid & (write_count[2:0] == index)) | ~rst_adc_n;

    clock_gate u_gate (
      .clk     (clk_adc),
      .enable  (write_word),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_adc_n) begin
      if (!rst_adc_n) begin
        stored <= '0;
      end else begin
        stored <= {odd_word, even_held};
      end
    end

    assign words[index] = stored;
  end

  // POINTER SYNCHRONIZER
  logic [3:0] write_gray_core;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_sync
    sync_cell u_sync_write_gray (
      .clk   (clk_core),
      .rst_n (rst_rd_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_core[bit_index])
    );
  end

  // READ SIDE
  // rd_data is a register that holds the oldest word while rd_empty is low,
  // so the FIFO words only cross into the core through its load enable.
  logic [3:0] read_count;
  logic [3:0] read_next;
  logic [3:0] read_gray;
  logic       holding;
  logic       word_waiting;
  logic       load;

  assign read_next    = read_count + 4'd1;
  assign word_waiting = read_gray != write_gray_core;
  assign load         = word_waiting & (~holding | rd_en);
  assign rd_empty     = ~holding;

  always_ff @(posedge clk_core or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      read_count <= '0;
      read_gray  <= '0;
      holding    <= 1'b0;
      rd_data    <= '0;
    end else begin
      if (load) begin
        read_count <= read_next;
        read_gray  <= read_next ^ (read_next >> 1);
        rd_data    <= words[read_count[2:0]];
      end
      holding <= load | (holding & ~rd_en);
    end
  end

  // OVERFLOW CHECK
  logic [3:0] write_count_core;
  logic [3:0] fill_level;

  assign write_count_core[3] = write_gray_core[3];
  assign write_count_core[2] = write_count_core[3] ^ write_gray_core[2];
  assign write_count_core[1] = write_count_core[2] ^ write_gray_core[1];
  assign write_count_core[0] = write_count_core[1] ^ write_gray_core[0];
  assign fill_level          = write_count_core - read_count;

  no_overflow : assert property (@(posedge clk_core) fill_level <= 4'(DEPTH));

endmodule
