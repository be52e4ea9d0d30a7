// Tone input skid buffer

module mld_tone_in (
  input  logic         clk,
  input  logic         rst_n_next,
  input  logic         rst_n_sync,
  input  logic         test_mode,

  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [191:0] tone_data,
  input  logic         tone_last,
  input  logic [1:0]   tone_set,

  input  logic [107:0] set_cfg,
  output logic         event_tone,

  output logic         stream_valid,
  input  logic         stream_ready,
  output logic [191:0] stream_tone,
  output logic         stream_last,
  output logic [26:0]  stream_cfg
);

  logic         ready_q;
  logic         push;
  logic         pop;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_select;
  logic         read_select;
  logic         first_tone;
  logic [26:0]  tone_cfg;
  logic [191:0] entry_tone [2];
  logic         entry_last [2];
  logic [26:0]  entry_cfg [2];

  // decode the handshakes
  assign tone_ready = ready_q;
  assign push = tone_valid & tone_ready;
  assign pop = stream_valid & stream_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // A later tone of the segment takes the configuration of the tone pushed
  // before it, which is still held in the other entry even after its pop.
  assign tone_cfg = first_tone ? set_cfg[27 * tone_set +: 27] : entry_cfg[!write_select];

  // store the two entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [191:0] tone_q;
    logic         last_q;
    logic [26:0]  cfg_q;

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (write_select == 1'(i))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tone_q <= tone_data;
      last_q <= tone_last;
      cfg_q <= tone_cfg;
    end

    assign entry_tone[i] = tone_q;
    assign entry_last[i] = last_q;
    assign entry_cfg[i] = cfg_q;
  end

  // present the oldest entry
  assign stream_valid = count != 2'd0;
  assign stream_tone = entry_tone[read_select];
  assign stream_last = entry_last[read_select];
  assign stream_cfg = entry_cfg[read_select];

  // update pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ready_q <= 1'b0;
      count <= 2'd0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      first_tone <= 1'b1;
      event_tone <= 1'b0;
    end else begin
      ready_q <= count_next != 2'd2;
      count <= count_next;
      write_select <= write_select ^ push;
      read_select <= read_select ^ pop;
      if (push) begin
        first_tone <= tone_last;
      end
      event_tone <= push;
    end

    // Close the pin flop one edge ahead of the logic's reset, so that the
    // pin comes straight from it.
    if (!rst_n_next) begin
      ready_q <= 1'b0;
    end
  end

endmodule
