// Tone buffer ping-pong

module mld_tone_buffer (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         test_mode,

  input  logic         stream_valid,
  output logic         stream_ready,
  input  logic [191:0] stream_tone,
  input  logic         stream_last,
  input  logic [26:0]  stream_cfg,

  input  logic [1:0]   fill_free,
  output logic         fill_start,
  output logic         fill_half,
  output logic [287:0] fill_table,
  output logic [7:0]   fill_last_address,

  output logic         qr_in_valid,
  output logic [191:0] qr_in_tone,
  output logic [1:0]   qr_in_smod,
  output logic [1:0]   qr_in_imod,
  output logic [9:0]   qr_in_tag
);

  // track the state of each half
  logic [1:0]   half_closed;
  logic [1:0]   half_reading;
  logic [7:0]   last_address [2];
  logic [287:0] table_bits [2];

  // write incoming tones
  logic         write_half;
  logic [7:0]   write_address;
  logic [2:0]   entry_count;
  logic         segment_ended;
  logic         write;
  logic         table_write;
  logic         close_full;
  logic         close_idle;
  logic         close;

  assign stream_ready = !half_closed[write_half] & !half_reading[write_half];
  assign write = stream_valid & stream_ready;
  assign table_write = write & (stream_last | (write_address == 8'd255));
  assign close_full = write & ((write_address == 8'd255) | (stream_last & (entry_count == 3'd7)));

  // Close a half early only when the other half is free, which means the QR
  // is neither reading a half nor has a closed half waiting.
  assign close_idle = !write & segment_ended & !half_closed[!write_half] & !half_reading[!write_half];
  assign close = close_full | close_idle;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_half <= 1'b0;
      write_address <= 8'd0;
      entry_count <= 3'd0;
      segment_ended <= 1'b0;
    end else if (close) begin
      write_half <= !write_half;
      write_address <= 8'd0;
      entry_count <= 3'd0;
      segment_ended <= 1'b0;
    end else if (write) begin
      write_address <= write_address + 8'd1;
      entry_count <= entry_count + {2'd0, table_write};
      segment_ended <= stream_last;
    end
  end

  // record the last address of a closing half
  always_ff @(posedge clk) begin
    if (close) begin
      last_address[write_half] <= close_full ? write_address : write_address - 8'd1;
    end
  end

  // hold the segment tables
  for (genvar h = 0; h < 2; h++) begin : g_table
    for (genvar i = 0; i < 8; i++) begin : g_entry
      logic        entry_clk;
      logic [35:0] entry_q;

      mld_clock_gate u_gate (
        .clk        (clk),
        .enable     (table_write & (write_half == 1'(h)) & (entry_count == 3'(i))),
        .test_enable(test_mode),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= {stream_cfg, stream_last, write_address};
      end

      assign table_bits[h][36 * i +: 36] = entry_q;
    end
  end

  // read closed halves into the QR
  logic         read_active;
  logic         read_wait;
  logic         read_half;
  logic         target_half;
  logic [7:0]   read_address;
  logic [2:0]   read_index;
  logic         read_start;
  logic         read_issue;
  logic         read_end;
  logic [7:0]   entry_end;
  logic [3:0]   entry_mod;

  assign read_start = !read_active & !read_wait & half_closed[read_half] & fill_free[target_half];
  assign read_issue = !read_wait & (read_active | read_start);
  assign read_end = read_address == last_address[read_half];
  assign entry_end = table_bits[read_half][36 * read_index +: 8];
  assign entry_mod = table_bits[read_half][36 * read_index + 9 +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      half_closed <= 2'b00;
      half_reading <= 2'b00;
      read_active <= 1'b0;
      read_wait <= 1'b0;
      read_half <= 1'b0;
      target_half <= 1'b0;
      read_address <= 8'd0;
      read_index <= 3'd0;
    end else begin
      read_wait <= read_issue;

      // close the writer's half
      if (close) begin
        half_closed[write_half] <= 1'b1;
      end

      // start reading a closed half
      if (read_start) begin
        half_closed[read_half] <= 1'b0;
        half_reading[read_half] <= 1'b1;
        read_active <= 1'b1;
      end

      // step through the half and free it after its last read
      if (read_issue & read_end) begin
        half_reading[read_half] <= 1'b0;
        read_active <= 1'b0;
        read_half <= !read_half;
        target_half <= !target_half;
        read_address <= 8'd0;
        read_index <= 3'd0;
      end else if (read_issue) begin
        read_address <= read_address + 8'd1;
        read_index <= read_index + {2'd0, read_address == entry_end};
      end
    end
  end

  // hand the table to the factor buffer
  assign fill_start = read_start;
  assign fill_half = target_half;
  assign fill_table = table_bits[read_half];
  assign fill_last_address = last_address[read_half];

  // drive the SRAM ports
  logic         write_h0;
  logic         write_h1;
  logic         enable_h0;
  logic         enable_h1;
  logic [7:0]   address_h0;
  logic [7:0]   address_h1;
  logic [127:0] channel_h0;
  logic [127:0] channel_h1;
  logic [63:0]  sample_h0;
  logic [63:0]  sample_h1;

  assign write_h0 = write & !write_half;
  assign write_h1 = write & write_half;
  assign enable_h0 = write_h0 | (read_issue & !read_half);
  assign enable_h1 = write_h1 | (read_issue & read_half);
  assign address_h0 = write_h0 ? write_address : read_address;
  assign address_h1 = write_h1 ? write_address : read_address;

  mld_sram_256x128 u_h0 (
    .clk       (clk),
    .enable    (enable_h0),
    .write     (write_h0),
    .address   (address_h0),
    .write_data(stream_tone[191:64]),
    .read_data (channel_h0)
  );

  mld_sram_256x64 u_y0 (
    .clk       (clk),
    .enable    (enable_h0),
    .write     (write_h0),
    .address   (address_h0),
    .write_data(stream_tone[63:0]),
    .read_data (sample_h0)
  );

  mld_sram_256x128 u_h1 (
    .clk       (clk),
    .enable    (enable_h1),
    .write     (write_h1),
    .address   (address_h1),
    .write_data(stream_tone[191:64]),
    .read_data (channel_h1)
  );

  mld_sram_256x64 u_y1 (
    .clk       (clk),
    .enable    (enable_h1),
    .write     (write_h1),
    .address   (address_h1),
    .write_data(stream_tone[63:0]),
    .read_data (sample_h1)
  );

  // register the read request
  logic         issued;
  logic         issued_half;
  logic [9:0]   issued_tag;
  logic [3:0]   issued_mod;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issued <= 1'b0;
    end else begin
      issued <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    issued_half <= read_half;
    issued_tag <= {read_end, target_half, read_address};
    issued_mod <= entry_mod;
  end

  // Capture each macro's output only in the cycle after its own read, since
  // the output is not defined after a cycle without one.
  logic         capture_clk0;
  logic         capture_clk1;
  logic [191:0] capture0;
  logic [191:0] capture1;
  logic         select_half;

  mld_clock_gate u_capture_gate0 (
    .clk        (clk),
    .enable     (issued & !issued_half),
    .test_enable(test_mode),
    .gated_clk  (capture_clk0)
  );

  mld_clock_gate u_capture_gate1 (
    .clk        (clk),
    .enable     (issued & issued_half),
    .test_enable(test_mode),
    .gated_clk  (capture_clk1)
  );

  always_ff @(posedge capture_clk0) begin
    capture0 <= {channel_h0, sample_h0};
  end

  always_ff @(posedge capture_clk1) begin
    capture1 <= {channel_h1, sample_h1};
  end

  // drive the QR input
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      qr_in_valid <= 1'b0;
    end else begin
      qr_in_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    select_half <= issued_half;
    qr_in_tag <= issued_tag;
    qr_in_smod <= issued_mod[1:0];
    qr_in_imod <= issued_mod[3:2];
  end

  assign qr_in_tone = select_half ? capture1 : capture0;

endmodule
