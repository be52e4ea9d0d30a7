// Sample word check of tone buffer half 1

module mld_tone_buffer_check (
  input logic       clk,
  input logic       rst_n_sync,
  input logic       write_h1,
  input logic       enable_h1,
  input logic [7:0] address_h1,
  input logic       read_issue,
  input logic       read_half,
  input logic       read_active,
  input logic [7:0] read_address,
  input logic [1:0] half_closed,
  input logic [1:0] half_reading,
  input logic [7:0] last_address [2],
  input logic       write_half,
  input logic [7:0] write_address,
  input logic       segment_ended
);

  // start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n_sync);
    end
  end

  // Choose one word of half 1. The register has no reset and holds its free
  // initial value, so the proof covers every address.
  logic [7:0] word;

  always_ff @(posedge clk) begin
    word <= word;
  end

  // Track a word that a read has overwritten. The flag has no reset, so a
  // read of a word that was never written fails as well.
  logic read_word;
  logic write_word;
  logic overwritten;

  assign read_word = enable_h1 & !write_h1 & (address_h1 == word);
  assign write_word = write_h1 & (address_h1 == word);

  always_ff @(posedge clk) begin
    if (write_word) begin
      overwritten <= 1'b0;
    end else if (read_word) begin
      overwritten <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      // read each written word once
      if (read_word) begin
        assert (!overwritten);
      end
      assert (!(write_h1 & read_issue & read_half));

      // hold the half states consistent
      assert (!half_reading[1] || (read_active && read_half));
      assert (!half_reading[0] || (read_active && !read_half));
      assert (!read_active || half_reading[read_half]);
      assert (!(half_closed[1] && half_reading[1]));
      assert (!(half_closed[0] && half_reading[0]));
      assert (!read_active || read_address <= last_address[read_half]);
      assert (read_active || read_address == 8'd0);
      assert (!segment_ended || write_address != 8'd0);
      assert (!(half_closed[write_half] || half_reading[write_half]) || (write_address == 8'd0 && !segment_ended));

      // place an overwritten word outside what is left to read
      assert (!(overwritten && half_closed[1]) || last_address[1] < word);
      assert (!(overwritten && half_reading[1]) || read_address > word || last_address[1] < word);
      assert (!(overwritten && write_half && !half_closed[1] && !half_reading[1]) || write_address <= word);
    end
  end

endmodule

bind mld_tone_buffer mld_tone_buffer_check u_check (.*);
