// Rumba-MLD demapper macro

module mld #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [191:0] tone_data,
  input  logic         tone_last,
  input  logic [1:0]   tone_set,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [63:0]  llr_data,
  output logic         llr_last,

  input  logic         n_awvalid,
  output logic         n_awready,
  input  logic [15:0]  n_awaddr,
  input  logic [2:0]   n_awprot,
  input  logic         n_wvalid,
  output logic         n_wready,
  input  logic [31:0]  n_wdata,
  input  logic [3:0]   n_wstrb,
  output logic         n_bvalid,
  input  logic         n_bready,
  output logic [1:0]   n_bresp,
  input  logic         n_arvalid,
  output logic         n_arready,
  input  logic [15:0]  n_araddr,
  input  logic [2:0]   n_arprot,
  output logic         n_rvalid,
  input  logic         n_rready,
  output logic [31:0]  n_rdata,
  output logic [1:0]   n_rresp,
  input  logic         n_irq,

  output logic         s_awvalid,
  input  logic         s_awready,
  output logic [15:0]  s_awaddr,
  output logic [2:0]   s_awprot,
  output logic         s_wvalid,
  input  logic         s_wready,
  output logic [31:0]  s_wdata,
  output logic [3:0]   s_wstrb,
  input  logic         s_bvalid,
  output logic         s_bready,
  input  logic [1:0]   s_bresp,
  output logic         s_arvalid,
  input  logic         s_arready,
  output logic [15:0]  s_araddr,
  output logic [2:0]   s_arprot,
  input  logic         s_rvalid,
  output logic         s_rready,
  input  logic [31:0]  s_rdata,
  input  logic [1:0]   s_rresp,
  output logic         s_irq
);

  localparam int CYCLES_PER_TONE = (12 + LANES - 1) / LANES;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  logic rst_n_next;
  logic rst_n_sync;
  logic cfg_rst_n_next;
  logic cfg_rst_n_sync;

  mld_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_next(rst_n_next),
    .rst_n_sync(rst_n_sync)
  );

  mld_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .rst_n_next(cfg_rst_n_next),
    .rst_n_sync(cfg_rst_n_sync)
  );

  // boundary between configuration and core
  logic [107:0] set_cfg;
  logic         event_tone;
  logic         event_beat;
  logic         event_last;
  logic         event_moderr;

  // boundary between tone path and demapper
  localparam int QR_TAG_W   = 10;
  localparam int DM_LATENCY = 8 + CYCLES_PER_TONE + ((LANES > 4) ? 3 : 2);

  logic                qr_in_valid;
  logic [191:0]        qr_in_tone;
  logic [1:0]          qr_in_smod;
  logic [1:0]          qr_in_imod;
  logic [QR_TAG_W-1:0] qr_in_tag;
  logic                qr_out_valid;
  logic [127:0]        qr_out_factor;
  logic [QR_TAG_W-1:0] qr_out_tag;

  logic                dm_valid;
  logic [127:0]        dm_factor;
  logic [26:0]         dm_cfg;
  logic                dm_last;
  logic                dm_out_valid;
  logic [63:0]         dm_out_llr;
  logic                dm_out_last;
  logic                dm_out_moderr;

  // configuration section
  logic         reg_write;
  logic [11:2]  reg_write_addr;
  logic [31:0]  reg_write_data;
  logic [3:0]   reg_write_strb;
  logic [11:2]  reg_read_addr;
  logic [31:0]  regs_read_data;
  logic [31:0]  irq_read_data;
  logic [1:0]   irq_event;

  logic         forward_write;
  logic [15:0]  forward_awaddr;
  logic [2:0]   forward_awprot;
  logic [31:0]  forward_wdata;
  logic [3:0]   forward_wstrb;
  logic         forward_bvalid;
  logic         forward_bready;
  logic [1:0]   forward_bresp;
  logic         forward_read;
  logic [15:0]  forward_araddr;
  logic [2:0]   forward_arprot;
  logic         forward_rvalid;
  logic         forward_rready;
  logic [31:0]  forward_rdata;
  logic [1:0]   forward_rresp;

  mld_axi_slave u_axi_slave (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n_next  (cfg_rst_n_next),
    .cfg_rst_n_sync  (cfg_rst_n_sync),
    .n_awvalid       (n_awvalid),
    .n_awready       (n_awready),
    .n_awaddr        (n_awaddr),
    .n_awprot        (n_awprot),
    .n_wvalid        (n_wvalid),
    .n_wready        (n_wready),
    .n_wdata         (n_wdata),
    .n_wstrb         (n_wstrb),
    .n_bvalid        (n_bvalid),
    .n_bready        (n_bready),
    .n_bresp         (n_bresp),
    .n_arvalid       (n_arvalid),
    .n_arready       (n_arready),
    .n_araddr        (n_araddr),
    .n_arprot        (n_arprot),
    .n_rvalid        (n_rvalid),
    .n_rready        (n_rready),
    .n_rdata         (n_rdata),
    .n_rresp         (n_rresp),
    .local_write     (reg_write),
    .local_write_addr(reg_write_addr),
    .local_write_data(reg_write_data),
    .local_write_strb(reg_write_strb),
    .local_read_addr (reg_read_addr),
    .regs_read_data  (regs_read_data),
    .irq_read_data   (irq_read_data),
    .forward_write   (forward_write),
    .forward_awaddr  (forward_awaddr),
    .forward_awprot  (forward_awprot),
    .forward_wdata   (forward_wdata),
    .forward_wstrb   (forward_wstrb),
    .forward_bvalid  (forward_bvalid),
    .forward_bready  (forward_bready),
    .forward_bresp   (forward_bresp),
    .forward_read    (forward_read),
    .forward_araddr  (forward_araddr),
    .forward_arprot  (forward_arprot),
    .forward_rvalid  (forward_rvalid),
    .forward_rready  (forward_rready),
    .forward_rdata   (forward_rdata),
    .forward_rresp   (forward_rresp)
  );

  mld_axi_slice u_axi_slice (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n_next(cfg_rst_n_next),
    .cfg_rst_n_sync(cfg_rst_n_sync),
    .forward_write (forward_write),
    .forward_awaddr(forward_awaddr),
    .forward_awprot(forward_awprot),
    .forward_wdata (forward_wdata),
    .forward_wstrb (forward_wstrb),
    .forward_bvalid(forward_bvalid),
    .forward_bready(forward_bready),
    .forward_bresp (forward_bresp),
    .forward_read  (forward_read),
    .forward_araddr(forward_araddr),
    .forward_arprot(forward_arprot),
    .forward_rvalid(forward_rvalid),
    .forward_rready(forward_rready),
    .forward_rdata (forward_rdata),
    .forward_rresp (forward_rresp),
    .s_awvalid     (s_awvalid),
    .s_awready     (s_awready),
    .s_awaddr      (s_awaddr),
    .s_awprot      (s_awprot),
    .s_wvalid      (s_wvalid),
    .s_wready      (s_wready),
    .s_wdata       (s_wdata),
    .s_wstrb       (s_wstrb),
    .s_bvalid      (s_bvalid),
    .s_bready      (s_bready),
    .s_bresp       (s_bresp),
    .s_arvalid     (s_arvalid),
    .s_arready     (s_arready),
    .s_araddr      (s_araddr),
    .s_arprot      (s_arprot),
    .s_rvalid      (s_rvalid),
    .s_rready      (s_rready),
    .s_rdata       (s_rdata),
    .s_rresp       (s_rresp)
  );

  mld_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n_sync    (rst_n_sync),
    .cfg_rst_n_sync(cfg_rst_n_sync),
    .write         (reg_write),
    .write_addr    (reg_write_addr),
    .write_data    (reg_write_data),
    .write_strb    (reg_write_strb),
    .read_addr     (reg_read_addr),
    .read_data     (regs_read_data),
    .event_tone    (event_tone),
    .event_beat    (event_beat),
    .event_last    (event_last),
    .event_moderr  (event_moderr),
    .irq_event     (irq_event),
    .set_cfg       (set_cfg)
  );

  mld_irq u_irq (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n_sync(cfg_rst_n_sync),
    .write         (reg_write),
    .write_addr    (reg_write_addr),
    .write_data    (reg_write_data[1:0]),
    .write_strb    (reg_write_strb[0]),
    .read_addr     (reg_read_addr),
    .read_data     (irq_read_data),
    .irq_event     (irq_event),
    .n_irq         (n_irq),
    .s_irq         (s_irq)
  );

  // tone path
  logic         stream_valid;
  logic         stream_ready;
  logic [191:0] stream_tone;
  logic         stream_last;
  logic [26:0]  stream_cfg;
  logic [1:0]   fill_free;
  logic         fill_start;
  logic         fill_half;
  logic [287:0] fill_table;
  logic [7:0]   fill_last_address;
  logic         credit_take;
  logic         credit_ready;

  mld_tone_in u_tone_in (
    .clk         (clk),
    .rst_n_next  (rst_n_next),
    .rst_n_sync  (rst_n_sync),
    .test_mode   (test_mode),
    .tone_valid  (tone_valid),
    .tone_ready  (tone_ready),
    .tone_data   (tone_data),
    .tone_last   (tone_last),
    .tone_set    (tone_set),
    .set_cfg     (set_cfg),
    .event_tone  (event_tone),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .stream_tone (stream_tone),
    .stream_last (stream_last),
    .stream_cfg  (stream_cfg)
  );

  mld_tone_buffer u_tone_buffer (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .test_mode        (test_mode),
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

  mld_factor_buffer #(
    .CYCLES_PER_TONE(CYCLES_PER_TONE)
  ) u_factor_buffer (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .test_mode        (test_mode),
    .fill_free        (fill_free),
    .fill_start       (fill_start),
    .fill_half        (fill_half),
    .fill_table       (fill_table),
    .fill_last_address(fill_last_address),
    .qr_out_valid     (qr_out_valid),
    .qr_out_factor    (qr_out_factor),
    .qr_out_tag       (qr_out_tag),
    .credit_ready     (credit_ready),
    .credit_take      (credit_take),
    .dm_valid         (dm_valid),
    .dm_factor        (dm_factor),
    .dm_cfg           (dm_cfg),
    .dm_last          (dm_last)
  );

  mld_llr_out #(
    .DM_LATENCY     (DM_LATENCY),
    .CYCLES_PER_TONE(CYCLES_PER_TONE)
  ) u_llr_out (
    .clk          (clk),
    .rst_n_next   (rst_n_next),
    .rst_n_sync   (rst_n_sync),
    .test_mode    (test_mode),
    .dm_out_valid (dm_out_valid),
    .dm_out_llr   (dm_out_llr),
    .dm_out_last  (dm_out_last),
    .dm_out_moderr(dm_out_moderr),
    .credit_take  (credit_take),
    .credit_ready (credit_ready),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .event_beat   (event_beat),
    .event_last   (event_last),
    .event_moderr (event_moderr)
  );

  // demapper section
  logic                         lane_start [LANES];
  logic [8*CYCLES_PER_TONE-1:0] lane_slots [LANES];
  logic [1:0]                   lane_smod [LANES];
  logic [63:0]                  lane_z [LANES];
  logic [75:0]                  lane_r22 [LANES];
  logic [151:0]                 lane_r12 [LANES];
  logic [75:0]                  lane_r11_low [LANES];
  logic [159:0]                 lane_r11 [LANES];
  logic [19:0]                  lane_radius [LANES];
  logic                         lane_valid [LANES];
  logic                         lane_first [LANES];
  logic [159:0]                 lane_m0 [LANES];
  logic [159:0]                 lane_m1 [LANES];
  logic [159:0]                 best0;
  logic [159:0]                 best1;

  mld_qr #(
    .TAG_W(QR_TAG_W)
  ) u_qr (
    .clk       (clk),
    .rst_n_sync(rst_n_sync),
    .test_mode (test_mode),
    .in_valid  (qr_in_valid),
    .in_tone   (qr_in_tone),
    .in_smod   (qr_in_smod),
    .in_imod   (qr_in_imod),
    .in_tag    (qr_in_tag),
    .out_valid (qr_out_valid),
    .out_factor(qr_out_factor),
    .out_tag   (qr_out_tag)
  );

  mld_broadcast #(
    .LANES(LANES)
  ) u_broadcast (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .test_mode   (test_mode),
    .in_valid    (dm_valid),
    .in_factor   (dm_factor),
    .in_smod     (dm_cfg[1:0]),
    .in_imod     (dm_cfg[3:2]),
    .in_radius   (dm_cfg[26:7]),
    .lane_start  (lane_start),
    .lane_slots  (lane_slots),
    .lane_smod   (lane_smod),
    .lane_z      (lane_z),
    .lane_r22    (lane_r22),
    .lane_r12    (lane_r12),
    .lane_r11_low(lane_r11_low),
    .lane_r11    (lane_r11),
    .lane_radius (lane_radius)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mld_lane #(
      .T(CYCLES_PER_TONE)
    ) u_lane (
      .clk       (clk),
      .rst_n_sync(rst_n_sync),
      .test_mode (test_mode),
      .start     (lane_start[l]),
      .slots     (lane_slots[l]),
      .smod      (lane_smod[l]),
      .z         (lane_z[l]),
      .r22       (lane_r22[l]),
      .r12       (lane_r12[l]),
      .r11_low   (lane_r11_low[l]),
      .r11       (lane_r11[l]),
      .radius    (lane_radius[l]),
      .out_valid (lane_valid[l]),
      .out_first (lane_first[l]),
      .out_m0    (lane_m0[l]),
      .out_m1    (lane_m1[l])
    );
  end

  // The lanes run in step, so lane 0 paces the trees.
  mld_min_tree #(
    .LANES(LANES)
  ) u_min_tree (
    .clk       (clk),
    .rst_n_sync(rst_n_sync),
    .test_mode (test_mode),
    .in_valid  (lane_valid[0]),
    .in_first  (lane_first[0]),
    .in_m0     (lane_m0),
    .in_m1     (lane_m1),
    .out_best0 (best0),
    .out_best1 (best1)
  );

  mld_llr #(
    .LATENCY(DM_LATENCY)
  ) u_llr (
    .clk       (clk),
    .rst_n_sync(rst_n_sync),
    .test_mode (test_mode),
    .tone_valid(dm_valid),
    .tone_smod (dm_cfg[1:0]),
    .tone_imod (dm_cfg[3:2]),
    .tone_shift(dm_cfg[6:4]),
    .tone_last (dm_last),
    .best0     (best0),
    .best1     (best1),
    .out_valid (dm_out_valid),
    .out_llr   (dm_out_llr),
    .out_last  (dm_out_last),
    .out_moderr(dm_out_moderr)
  );

endmodule
