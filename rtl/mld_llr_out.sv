// LLR output FIFO

module mld_llr_out #(
  parameter int DM_LATENCY      = 24,
  parameter int CYCLES_PER_TONE = 3
) (
  input  logic        clk,
  input  logic        rst_n_next,
  input  logic        rst_n_sync,
  input  logic        test_mode,

  input  logic        dm_out_valid,
  input  logic [63:0] dm_out_llr,
  input  logic        dm_out_last,
  input  logic        dm_out_moderr,

  input  logic        credit_take,
  output logic        credit_ready,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [63:0] llr_data,
  output logic        llr_last,

  output logic        event_beat,
  output logic        event_last,
  output logic        event_moderr
);

  // Size the queue for one credit round trip at full rate. A credit taken at a
  // factor read returns DM_LATENCY + 4 cycles later if the beat leaves at once,
  // and the output register counts as one entry.
  localparam int DEPTH = (DM_LATENCY + 4 + CYCLES_PER_TONE - 1) / CYCLES_PER_TONE;
  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic                 out_valid;
  logic                 out_moderr;
  logic                 pop;
  logic                 out_free;
  logic                 from_array;
  logic                 bypass;
  logic                 push;
  logic                 out_load;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   credits;
  logic [65:0]          entry_bits [ENTRIES];
  logic [65:0]          head;

  // decode handshakes and moves
  assign llr_valid = out_valid;
  assign pop = llr_valid & llr_ready;
  assign out_free = !out_valid | pop;
  assign from_array = out_free & (count != '0);
  assign bypass = out_free & (count == '0) & dm_out_valid;
  assign push = dm_out_valid & !bypass;
  assign out_load = from_array | bypass;

  // store the queued beats
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [65:0] entry_q;

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (write_pointer == POINTER_W'(i))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {dm_out_moderr, dm_out_last, dm_out_llr};
    end

    assign entry_bits[i] = entry_q;
  end

  assign head = entry_bits[read_pointer];

  // load the output register
  logic out_clk;

  mld_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(test_mode),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (from_array) begin
      out_moderr <= head[65];
      llr_data <= head[63:0];
    end else begin
      out_moderr <= dm_out_moderr;
      llr_data <= dm_out_llr;
    end
  end

  // Reset llr_last, unlike the data, so that the pin is never unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      llr_last <= 1'b0;
    end else if (out_load) begin
      llr_last <= from_array ? head[64] : dm_out_last;
    end
  end

  // update pointers, credits and events
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= COUNT_W'(DEPTH);
      event_beat <= 1'b0;
      event_last <= 1'b0;
      event_moderr <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & !pop);
      count <= count + COUNT_W'(push) - COUNT_W'(from_array);
      credits <= credits - COUNT_W'(credit_take) + COUNT_W'(pop);
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_array) begin
        read_pointer <= (read_pointer == POINTER_W'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      event_beat <= pop;
      event_last <= pop & llr_last;
      event_moderr <= pop & out_moderr;
    end

    // Close the pin flop one edge ahead of the logic's reset, so that the
    // pin comes straight from it.
    if (!rst_n_next) begin
      out_valid <= 1'b0;
    end
  end

  assign credit_ready = credits != '0;

endmodule
