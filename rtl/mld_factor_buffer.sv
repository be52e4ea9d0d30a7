// Factor buffer ping-pong

module mld_factor_buffer #(
  parameter int CYCLES_PER_TONE = 3
) (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         test_mode,

  output logic [1:0]   fill_free,
  input  logic         fill_start,
  input  logic         fill_half,
  input  logic [287:0] fill_table,
  input  logic [7:0]   fill_last_address,

  input  logic         qr_out_valid,
  input  logic [127:0] qr_out_factor,
  input  logic [9:0]   qr_out_tag,

  input  logic         credit_ready,
  output logic         credit_take,

  output logic         dm_valid,
  output logic [127:0] dm_factor,
  output logic [26:0]  dm_cfg,
  output logic         dm_last
);

  // track the state of each half
  logic [1:0]   half_filling;
  logic [1:0]   half_full;
  logic [295:0] table_bits [2];

  assign fill_free = ~(half_filling | half_full);

  // copy the table when a fill starts
  for (genvar h = 0; h < 2; h++) begin : g_table
    logic         table_clk;
    logic [295:0] table_q;

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (fill_start & (fill_half == 1'(h))),
      .test_enable(test_mode),
      .gated_clk  (table_clk)
    );

    always_ff @(posedge table_clk) begin
      table_q <= {fill_last_address, fill_table};
    end

    assign table_bits[h] = table_q;
  end

  // decode the QR tag
  logic         write_end;
  logic         write_half;
  logic [7:0]   write_address;

  assign write_end = qr_out_tag[9];
  assign write_half = qr_out_tag[8];
  assign write_address = qr_out_tag[7:0];

  // read full halves into the demapper
  logic         read_half;
  logic [7:0]   read_address;
  logic [2:0]   read_index;
  logic [2:0]   gap;
  logic         read_issue;
  logic         read_end;
  logic [35:0]  read_entry;

  assign read_issue = half_full[read_half] & credit_ready & (gap == 3'd0);
  assign read_end = read_address == table_bits[read_half][295:288];
  assign read_entry = table_bits[read_half][36 * read_index +: 36];
  assign credit_take = read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      half_filling <= 2'b00;
      half_full <= 2'b00;
      read_half <= 1'b0;
      read_address <= 8'd0;
      read_index <= 3'd0;
      gap <= 3'd0;
    end else begin
      // track the fill
      if (fill_start) begin
        half_filling[fill_half] <= 1'b1;
      end
      if (qr_out_valid & write_end) begin
        half_filling[write_half] <= 1'b0;
        half_full[write_half] <= 1'b1;
      end

      // pace the reads
      if (read_issue) begin
        gap <= 3'(CYCLES_PER_TONE - 1);
      end else if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end

      // step through the half and free it after its last read
      if (read_issue & read_end) begin
        half_full[read_half] <= 1'b0;
        read_half <= !read_half;
        read_address <= 8'd0;
        read_index <= 3'd0;
      end else if (read_issue) begin
        read_address <= read_address + 8'd1;
        read_index <= read_index + {2'd0, read_address == read_entry[7:0]};
      end
    end
  end

  // drive the SRAM ports
  logic         write_f0;
  logic         write_f1;
  logic         enable_f0;
  logic         enable_f1;
  logic [7:0]   address_f0;
  logic [7:0]   address_f1;
  logic [127:0] factor_f0;
  logic [127:0] factor_f1;

  assign write_f0 = qr_out_valid & !write_half;
  assign write_f1 = qr_out_valid & write_half;
  assign enable_f0 = write_f0 | (read_issue & !read_half);
  assign enable_f1 = write_f1 | (read_issue & read_half);
  assign address_f0 = write_f0 ? write_address : read_address;
  assign address_f1 = write_f1 ? write_address : read_address;

  mld_sram_256x128 u_f0 (
    .clk       (clk),
    .enable    (enable_f0),
    .write     (write_f0),
    .address   (address_f0),
    .write_data(qr_out_factor),
    .read_data (factor_f0)
  );

  mld_sram_256x128 u_f1 (
    .clk       (clk),
    .enable    (enable_f1),
    .write     (write_f1),
    .address   (address_f1),
    .write_data(qr_out_factor),
    .read_data (factor_f1)
  );

  // register the read request
  logic         issued;
  logic         issued_half;
  logic [26:0]  issued_cfg;
  logic         issued_last;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issued <= 1'b0;
    end else begin
      issued <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    issued_half <= read_half;
    issued_cfg <= read_entry[35:9];
    issued_last <= read_entry[8] & (read_address == read_entry[7:0]);
  end

  // Capture each macro's output only in the cycle after its own read, since
  // the output is not defined after a cycle without one.
  logic         capture_clk0;
  logic         capture_clk1;
  logic [127:0] capture0;
  logic [127:0] capture1;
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
    capture0 <= factor_f0;
  end

  always_ff @(posedge capture_clk1) begin
    capture1 <= factor_f1;
  end

  // drive the demapper input
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      dm_valid <= 1'b0;
    end else begin
      dm_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    select_half <= issued_half;
    dm_cfg <= issued_cfg;
    dm_last <= issued_last;
  end

  assign dm_factor = select_half ? capture1 : capture0;

endmodule
