// Tone buffer proof top

module mld_tone_buffer_proof (
  input  logic         rst_n_sync,
  input  logic         stream_valid,
  input  logic [191:0] stream_tone,
  input  logic         stream_last,
  input  logic [26:0]  stream_cfg,
  input  logic [1:0]   fill_free
);

  logic         clk;
  logic         stream_ready;
  logic         fill_start;
  logic         fill_half;
  logic [287:0] fill_table;
  logic [7:0]   fill_last_address;
  logic         qr_in_valid;
  logic [191:0] qr_in_tone;
  logic [1:0]   qr_in_smod;
  logic [1:0]   qr_in_imod;
  logic [9:0]   qr_in_tag;

  formal_clock_source u_clock (
    .clk(clk)
  );

  mld_tone_buffer dut (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .test_mode        (1'b0),
    .stream_valid     (stream_valid),
    .stream_ready     (stream_ready),
    .stream_tone      (stream_tone),
    .stream_last      (stream_last),
    .stream_cfg       (stream_cfg),
    .fill_free        (fill_free),
    .fill_start       (fill_start),
    .fill_half        (fill_half),
    .fill_table       (fill_table),
    .fill_last_address(fill_last_address),
    .qr_in_valid      (qr_in_valid),
    .qr_in_tone       (qr_in_tone),
    .qr_in_smod       (qr_in_smod),
    .qr_in_imod       (qr_in_imod),
    .qr_in_tag        (qr_in_tag)
  );

endmodule
