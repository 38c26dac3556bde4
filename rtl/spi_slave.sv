// SPI mode 0 slave that hands each frame's word to the core through a toggle.
module spi_slave (
  input  logic        clk_spi,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        hold_we,
  output logic [14:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] read_hold
);

  // FRAME STATE
  // A high chip select clears only the frame state, asynchronously. The
  // request toggle and holding registers below see rst_n alone, so a write
  // taken at bit 47 survives chip select rising half a period later.
  logic        selected;
  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic        frame_read;
  logic        read_issued;
  logic        frame_lost;
  logic [45:0] shift;

  assign selected = ~spi_cs_n;
  assign frame_rst_n = rst_n & selected;

  // FRAMES CUT BY RESET
  // The mark is set while rst_n is low and cleared only while chip select is
  // high, so the rest of a frame that overlaps the reset is ignored whatever
  // the phase of the release to spi_sck. Synthesis maps no flop with both a
  // set and a clear, so the kit's cell is placed here. Its D holds Q, so no
  // clock edge changes the mark.
  logic lost_clear_n;

  assign lost_clear_n = selected | ~rst_n;

  sg13g2_sdfbbp_1 u_frame_lost (
    .CLK     (clk_spi),
    .D       (frame_lost),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .SET_B   (rst_n),
    .RESET_B (lost_clear_n),
    .Q       (frame_lost),
    .Q_N     ()
  );

  // BIT POSITION
  logic at_opcode;
  logic at_read_addr;
  logic at_write_data;
  logic at_read_load;
  logic in_read_data;
  logic ack_seen;
  logic port_done;
  logic read_ready;
  logic [31:0] read_word;

  assign at_opcode = bit_count == 6'd0;
  assign at_read_addr = ~frame_lost & frame_read & (bit_count == 6'd15);
  assign at_write_data = ~frame_lost & ~frame_read & (bit_count == 6'd47);
  assign at_read_load = ~frame_lost & frame_read & (bit_count == 6'd23);
  assign in_read_data = ~frame_lost & frame_read & (bit_count > 6'd23) & (bit_count < 6'd55);

  // ACKNOWLEDGE FROM THE CORE
  sync_cell u_sync_ack (
    .clk   (clk_spi),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // The read word is taken from the core's holding register only once the
  // acknowledge of this frame's request has passed the synchronizer.
  assign port_done = ack_seen == req_toggle;
  assign read_ready = read_issued & port_done;
  assign read_word = read_hold & {32{read_ready}};

  // SHIFT AND MISO
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      frame_read <= 1'b0;
      read_issued <= 1'b0;
      shift <= 46'd0;
      spi_miso <= 1'b0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      if (at_opcode) begin
        frame_read <= spi_mosi;
      end
      if (at_read_addr) begin
        read_issued <= 1'b1;
      end
      if (at_read_load) begin
        shift[30:0] <= read_word[30:0];
        spi_miso <= read_word[31];
      end else if (in_read_data) begin
        shift[30:0] <= {shift[29:0], 1'b0};
        spi_miso <= shift[30];
      end else begin
        shift <= {shift[44:0], spi_mosi};
        spi_miso <= 1'b0;
      end
    end
  end

  // REQUEST TO THE CORE
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      hold_we <= 1'b0;
      hold_addr <= 15'd0;
      hold_wdata <= 32'd0;
    end else if (at_read_addr) begin
      req_toggle <= ~req_toggle;
      hold_we <= 1'b0;
      hold_addr <= {shift[13:0], spi_mosi};
    end else if (at_write_data) begin
      req_toggle <= ~req_toggle;
      hold_we <= 1'b1;
      hold_addr <= shift[45:31];
      hold_wdata <= {shift[30:0], spi_mosi};
    end
  end

endmodule
