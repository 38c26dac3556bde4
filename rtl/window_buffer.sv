// Sample history, bunch window and its rotating read.
module window_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [47:0] pair_data,          // {x3, x2, x1, x0}
  input  logic [3:0]  pretrigger,
  input  logic        fresh_clear,
  input  logic        win_accept,
  input  logic        win_abort,
  input  logic        win_rotate,
  input  logic        win_release,
  output logic        history_fresh,
  output logic        win_filling,
  output logic        win_ready,
  output logic [63:0] win_word,           // head entry, registered: the cycle after win_rotate shows t + 1
  output logic        win_fullscale
);

  // The window is kept as a circle of 16 entries. An accepted window always
  // copies the whole history into entries 0 to 7 and writes new samples from
  // entry 8 on, so t = 0 sits at entry 8 - PRETRIGGER and the trigger's
  // sample is always entry 8.
  localparam logic [3:0] TRIGGER_ENTRY = 4'd8;

  // SUM AND FULL SCALE
  logic               stage_valid;
  logic [47:0]        stage_x;
  logic signed [12:0] sum_low;
  logic signed [12:0] sum_high;
  logic               stage_full;
  logic [3:0]         full_each;

  for (genvar electrode = 0; electrode < 4; electrode++) begin : gen_full
    logic [11:0] sample;

    assign sample               = pair_data[12*electrode +: 12];
    assign full_each[electrode] = (sample == 12'h7FF) | (sample == 12'h800);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_x     <= '0;
      sum_low     <= '0;
      sum_high    <= '0;
      stage_full  <= 1'b0;
    end else begin
      stage_valid <= pair_valid;
      stage_x     <= pair_data;
      sum_low     <= 13'(signed'(pair_data[11:0])) + 13'(signed'(pair_data[23:12]));
      sum_high    <= 13'(signed'(pair_data[35:24])) + 13'(signed'(pair_data[47:36]));
      stage_full  <= |full_each;
    end
  end

  logic signed [13:0] sum;
  logic [62:0]        sample_word;

  assign sum         = 14'(sum_low) + 14'(sum_high);
  assign sample_word = {stage_full, sum, stage_x};

  // HISTORY
  // Every clock gate of this unit is also open in reset, so that its bank
  // is cleared in simulation even when the reset arrives without an edge.
  logic [62:0] history [8];
  logic        history_clk;
  logic        history_load;

  assign history_load = stage_valid | ~rst_n;

  clock_gate u_gate_history (
    .clk     (clk),
    .enable  (history_load),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        history[index] <= '0;
      end
    end else begin
      history[0] <= sample_word;
      for (int index = 1; index < 8; index++) begin
        history[index] <= history[index - 1];
      end
    end
  end

  // FRESHNESS
  logic [3:0] fresh_count;
  logic [3:0] pretrigger_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_count <= '0;
    end else if (fresh_clear) begin
      fresh_count <= '0;
    end else if (stage_valid & (fresh_count != 4'd8)) begin
      fresh_count <= fresh_count + 4'd1;
    end
  end

  // At least one sample must be paired after a restart, even with
  // PRETRIGGER 0, so that the trigger's own sample is still to come.
  assign pretrigger_used = (pretrigger > 4'd8) ? 4'd8 : pretrigger;
  assign history_fresh   = (fresh_count != 4'd0) & (fresh_count >= pretrigger_used);

  // WINDOW CONTROL
  logic [3:0] fill_entry;
  logic [3:0] first_entry;
  logic [3:0] write_entry;
  logic [3:0] head;
  logic [3:0] head_next;
  logic       write_sample;
  logic       last_write;

  assign write_entry  = win_accept ? TRIGGER_ENTRY : fill_entry;
  assign write_sample = stage_valid & (win_accept | win_filling);
  assign last_write   = write_sample & (write_entry + 4'd1 == first_entry);
  assign head_next    = win_rotate ? head + 4'd1 : head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_filling <= 1'b0;
      win_ready   <= 1'b0;
      fill_entry  <= '0;
      first_entry <= '0;
      head        <= '0;
    end else begin
      if (win_abort) begin
        win_filling <= 1'b0;
        win_ready   <= 1'b0;
      end else if (win_accept) begin
        win_filling <= 1'b1;
        first_entry <= TRIGGER_ENTRY - pretrigger_used;
      end else if (last_write) begin
        win_filling <= 1'b0;
        win_ready   <= 1'b1;
      end else if (win_release) begin
        win_ready <= 1'b0;
      end

      if (win_accept | write_sample) begin
        fill_entry <= write_entry + 4'(write_sample);
      end

      if (win_accept) begin
        head <= TRIGGER_ENTRY - pretrigger_used;
      end else begin
        head <= head_next;
      end
    end
  end

  // WINDOW ENTRIES
  logic [62:0] entries [16];

  for (genvar entry = 0; entry < 16; entry++) begin : gen_entry
    logic        load;
    logic        entry_clk;
    logic [62:0] stored;

    if (entry < 8) begin : gen_copy
      assign load = win_accept | (write_sample & (write_entry == entry)) | ~rst_n;
    end else begin : gen_new
      assign load = (write_sample & (write_entry == entry)) | ~rst_n;
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (entry < 8 && win_accept) begin
        stored <= history[7 - entry];
      end else begin
        stored <= sample_word;
      end
    end

    assign entries[entry] = stored;
  end

  // ROTATING READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_word <= '0;
    end else begin
      win_word <= {head_next == TRIGGER_ENTRY, entries[head_next]};
    end
  end

  always_comb begin
    win_fullscale = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      win_fullscale = win_fullscale | entries[entry][62];
    end
  end

endmodule
