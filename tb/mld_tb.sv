// Demapper top-level testbench

module mld_tb;
  import mld_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int HISTORY = 64;

  // Hold run settings
  string test_name = "modulations";
  int seed = 1;
  longint watchdog_cycles = 400000;
  int errors = 0;

  // Generate clocks
  real period_ns = 0.904225;
  logic clk = 1'b1;
  logic cfg_clk = 1'b1;
  longint cycle = 0;

  // Toggle cfg_clk on every rising clk edge, so that its rising edges fall on every second clk edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.904225;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
    end
  end

  // Connect the instance
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         tone_valid = 1'b0;
  logic         tone_ready;
  logic [191:0] tone_data = '0;
  logic         tone_last = 1'b0;
  logic [1:0]   tone_set = '0;
  logic         llr_valid;
  logic         llr_ready = 1'b1;
  logic [63:0]  llr_data;
  logic         llr_last;
  logic         n_awvalid = 1'b0;
  logic         n_awready;
  logic [15:0]  n_awaddr = '0;
  logic [2:0]   n_awprot = '0;
  logic         n_wvalid = 1'b0;
  logic         n_wready;
  logic [31:0]  n_wdata = '0;
  logic [3:0]   n_wstrb = '0;
  logic         n_bvalid;
  logic         n_bready = 1'b1;
  logic [1:0]   n_bresp;
  logic         n_arvalid = 1'b0;
  logic         n_arready;
  logic [15:0]  n_araddr = '0;
  logic [2:0]   n_arprot = '0;
  logic         n_rvalid;
  logic         n_rready = 1'b1;
  logic [31:0]  n_rdata;
  logic [1:0]   n_rresp;
  logic         n_irq = 1'b0;
  logic         s_awvalid;
  logic         s_awready;
  logic [15:0]  s_awaddr;
  logic [2:0]   s_awprot;
  logic         s_wvalid;
  logic         s_wready;
  logic [31:0]  s_wdata;
  logic [3:0]   s_wstrb;
  logic         s_bvalid;
  logic         s_bready;
  logic [1:0]   s_bresp;
  logic         s_arvalid;
  logic         s_arready;
  logic [15:0]  s_araddr;
  logic [2:0]   s_arprot;
  logic         s_rvalid;
  logic         s_rready;
  logic [31:0]  s_rdata;
  logic [1:0]   s_rresp;
  logic         s_irq;

  mld dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_data(tone_data),
    .tone_last(tone_last),
    .tone_set(tone_set),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .n_awvalid(n_awvalid),
    .n_awready(n_awready),
    .n_awaddr(n_awaddr),
    .n_awprot(n_awprot),
    .n_wvalid(n_wvalid),
    .n_wready(n_wready),
    .n_wdata(n_wdata),
    .n_wstrb(n_wstrb),
    .n_bvalid(n_bvalid),
    .n_bready(n_bready),
    .n_bresp(n_bresp),
    .n_arvalid(n_arvalid),
    .n_arready(n_arready),
    .n_araddr(n_araddr),
    .n_arprot(n_arprot),
    .n_rvalid(n_rvalid),
    .n_rready(n_rready),
    .n_rdata(n_rdata),
    .n_rresp(n_rresp),
    .n_irq(n_irq),
    .s_awvalid(s_awvalid),
    .s_awready(s_awready),
    .s_awaddr(s_awaddr),
    .s_awprot(s_awprot),
    .s_wvalid(s_wvalid),
    .s_wready(s_wready),
    .s_wdata(s_wdata),
    .s_wstrb(s_wstrb),
    .s_bvalid(s_bvalid),
    .s_bready(s_bready),
    .s_bresp(s_bresp),
    .s_arvalid(s_arvalid),
    .s_arready(s_arready),
    .s_araddr(s_araddr),
    .s_arprot(s_arprot),
    .s_rvalid(s_rvalid),
    .s_rready(s_rready),
    .s_rdata(s_rdata),
    .s_rresp(s_rresp),
    .s_irq(s_irq)
  );

  bit cfg_judging = 0;

  mld_tb_south south (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .enable(cfg_judging),
    .s_awvalid(s_awvalid),
    .s_awready(s_awready),
    .s_awaddr(s_awaddr),
    .s_wvalid(s_wvalid),
    .s_wready(s_wready),
    .s_bvalid(s_bvalid),
    .s_bready(s_bready),
    .s_bresp(s_bresp),
    .s_arvalid(s_arvalid),
    .s_arready(s_arready),
    .s_araddr(s_araddr),
    .s_rvalid(s_rvalid),
    .s_rready(s_rready),
    .s_rdata(s_rdata),
    .s_rresp(s_rresp)
  );

  // Report errors
  task automatic fail(string message);
    $display("ERROR %0.3f ns (clk edge %0d): %s", $realtime, cycle, message);
    errors++;
    if (errors >= 12) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endtask

  task automatic fatal(string message);
    $display("ERROR %0.3f ns (clk edge %0d): %s", $realtime, cycle, message);
    $display("BENCH FAIL: %s stopped", test_name);
    $finish;
  endtask

  task automatic note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  // Stop a run that hangs
  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fatal($sformatf("watchdog expired after %0d clk cycles", watchdog_cycles));

  // Check that handshake pins move only on a rising edge of their clock. The reset inputs change
  // between edges, so a pin that followed one of them without a clock edge fails here.
  realtime clk_edge_time = 0;
  realtime cfg_edge_time = 0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge cfg_clk)
    cfg_edge_time = $realtime;

  always @(tone_ready or llr_valid)
    if ($realtime > 0 && $realtime != clk_edge_time)
      fail("tone_ready or llr_valid changed between clk edges");

  always @(n_awready or n_wready or n_bvalid or n_arready or n_rvalid or s_awvalid or s_wvalid or s_bready or s_arvalid or s_rready)
    if ($realtime > 0 && $realtime != cfg_edge_time)
      fail("an AXI ready or valid changed between cfg_clk edges");

  // Sample every port a quarter period after each falling clk edge, which is what the next
  // rising edge sees. The checks use only these samples, so that none of them depends on the
  // order of processes at a clock edge.

  tone_item_t tone_item = '0;
  int         tone_number = 0;

  bit           seen_aligned = 0;
  bit           seen_rst_n = 0;
  bit           seen_cfg_rst_n = 0;
  bit           seen_tone_valid = 0;
  bit           seen_tone_ready = 0;
  logic [191:0] seen_tone_data = '0;
  bit           seen_tone_last = 0;
  logic [1:0]   seen_tone_set = '0;
  tone_item_t   seen_tone_item = '0;
  int           seen_tone_number = 0;
  bit           seen_llr_valid = 0;
  bit           seen_llr_ready = 0;
  logic [63:0]  seen_llr_data = '0;
  bit           seen_llr_last = 0;
  bit           seen_n_awvalid = 0;
  bit           seen_n_awready = 0;
  logic [15:0]  seen_n_awaddr = '0;
  logic [2:0]   seen_n_awprot = '0;
  bit           seen_n_wvalid = 0;
  bit           seen_n_wready = 0;
  logic [31:0]  seen_n_wdata = '0;
  logic [3:0]   seen_n_wstrb = '0;
  bit           seen_n_bvalid = 0;
  bit           seen_n_bready = 0;
  logic [1:0]   seen_n_bresp = '0;
  bit           seen_n_arvalid = 0;
  bit           seen_n_arready = 0;
  logic [15:0]  seen_n_araddr = '0;
  logic [2:0]   seen_n_arprot = '0;
  bit           seen_n_rvalid = 0;
  bit           seen_n_rready = 0;
  logic [31:0]  seen_n_rdata = '0;
  logic [1:0]   seen_n_rresp = '0;
  bit           seen_n_irq = 0;
  bit           seen_s_awvalid = 0;
  bit           seen_s_awready = 0;
  logic [15:0]  seen_s_awaddr = '0;
  logic [2:0]   seen_s_awprot = '0;
  bit           seen_s_wvalid = 0;
  bit           seen_s_wready = 0;
  logic [31:0]  seen_s_wdata = '0;
  logic [3:0]   seen_s_wstrb = '0;
  bit           seen_s_bvalid = 0;
  bit           seen_s_bready = 0;
  logic [1:0]   seen_s_bresp = '0;
  bit           seen_s_arvalid = 0;
  bit           seen_s_arready = 0;
  logic [15:0]  seen_s_araddr = '0;
  logic [2:0]   seen_s_arprot = '0;
  bit           seen_s_rvalid = 0;
  bit           seen_s_rready = 0;
  logic [31:0]  seen_s_rdata = '0;
  logic [1:0]   seen_s_rresp = '0;
  bit           seen_s_irq = 0;

  initial begin
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      seen_aligned = (cfg_clk == 1'b0);
      seen_rst_n = rst_n;
      seen_cfg_rst_n = cfg_rst_n;
      seen_tone_valid = tone_valid;
      seen_tone_ready = tone_ready;
      seen_tone_data = tone_data;
      seen_tone_last = tone_last;
      seen_tone_set = tone_set;
      seen_tone_item = tone_item;
      seen_tone_number = tone_number;
      seen_llr_valid = llr_valid;
      seen_llr_ready = llr_ready;
      seen_llr_data = llr_data;
      seen_llr_last = llr_last;
      seen_n_awvalid = n_awvalid;
      seen_n_awready = n_awready;
      seen_n_awaddr = n_awaddr;
      seen_n_awprot = n_awprot;
      seen_n_wvalid = n_wvalid;
      seen_n_wready = n_wready;
      seen_n_wdata = n_wdata;
      seen_n_wstrb = n_wstrb;
      seen_n_bvalid = n_bvalid;
      seen_n_bready = n_bready;
      seen_n_bresp = n_bresp;
      seen_n_arvalid = n_arvalid;
      seen_n_arready = n_arready;
      seen_n_araddr = n_araddr;
      seen_n_arprot = n_arprot;
      seen_n_rvalid = n_rvalid;
      seen_n_rready = n_rready;
      seen_n_rdata = n_rdata;
      seen_n_rresp = n_rresp;
      seen_n_irq = n_irq;
      seen_s_awvalid = s_awvalid;
      seen_s_awready = s_awready;
      seen_s_awaddr = s_awaddr;
      seen_s_awprot = s_awprot;
      seen_s_wvalid = s_wvalid;
      seen_s_wready = s_wready;
      seen_s_wdata = s_wdata;
      seen_s_wstrb = s_wstrb;
      seen_s_bvalid = s_bvalid;
      seen_s_bready = s_bready;
      seen_s_bresp = s_bresp;
      seen_s_arvalid = s_arvalid;
      seen_s_arready = s_arready;
      seen_s_araddr = s_araddr;
      seen_s_arprot = s_arprot;
      seen_s_rvalid = s_rvalid;
      seen_s_rready = s_rready;
      seen_s_rdata = s_rdata;
      seen_s_rresp = s_rresp;
      seen_s_irq = s_irq;
    end
  end

  // Check the clk domain

  // Model the reset synchronizer; sync3 low means the logic is in reset
  bit clk_sync1 = 1;
  bit clk_sync2 = 1;
  bit clk_sync3 = 1;
  bit clk_judging = 0;
  longint clk_release_edge = -1;
  longint last_clk_reset_edge = -1;
  bit tone_ready_up = 1;
  int tone_ready_rise = -1;

  beat_item_t expected[$];
  int tone_count = 0;
  int beat_count = 0;
  int tones_total = 0;
  int beats_total = 0;
  int beats_discarded = 0;
  longint first_tone_edge = -1;
  longint last_tone_edge = -1;
  longint last_beat_edge = -1;
  longint beat_edges[$];

  bit llr_waiting = 0;
  logic [63:0] llr_held_data = '0;
  bit llr_held_last = 0;
  bit tone_waiting = 0;
  logic [191:0] tone_held_data = '0;

  int history_tones[HISTORY];
  int history_beats[HISTORY];
  bit history_busy[HISTORY];

  // Hold interrupt events until they reach IRQ_STATUS
  typedef struct {
    longint beat_edge;
    longint first;
    longint second;
    bit [1:0] bits;
    bit certain;
    bit cfg_reset_before;
    bit inside_cfg_reset;
  } irq_event_t;

  irq_event_t irq_events[$];
  int irq_delay_aligned = -1;
  int irq_delay_unaligned = -1;
  longint last_cfg_reset_edge = -1000;
  int lone_latency = -1;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      history_tones[i] = 0;
      history_beats[i] = 0;
      history_busy[i] = 0;
    end
  end

  task automatic clk_edge();
    bit in_reset;
    bit tone_handshake;
    bit beat_handshake;
    beat_item_t item;
    irq_event_t event_item;

    in_reset = !clk_sync3;
    tone_handshake = 0;
    beat_handshake = 0;

    if (clk_judging) begin
      if (in_reset) begin
        if (seen_tone_ready)
          fail("tone_ready is high while the clk domain is in reset");
        if (seen_llr_valid)
          fail("llr_valid is high while the clk domain is in reset");
      end else begin
        tone_handshake = seen_tone_valid && seen_tone_ready;
        beat_handshake = seen_llr_valid && seen_llr_ready;

        // Check readiness after release
        if (!tone_ready_up && seen_tone_ready) begin
          tone_ready_up = 1;
          if (int'(cycle - clk_release_edge - 3) > tone_ready_rise)
            tone_ready_rise = int'(cycle - clk_release_edge - 3);
        end

        // Check the edges around the earliest tone after release
        if (clk_release_edge >= 0 && cycle == clk_release_edge + 3 && seen_tone_ready)
          fail("tone_ready is high at edge R + 3 of rst_n, so a tone can be taken one edge before R + 4");
        if (clk_release_edge >= 0 && cycle == clk_release_edge + 4 && !seen_tone_ready)
          fail("tone_ready is low at edge R + 4 of rst_n, although it must be high after R + 3");

        // Check stream rules
        if (llr_waiting && (!seen_llr_valid || seen_llr_data !== llr_held_data || seen_llr_last !== llr_held_last))
          fail($sformatf("offered beat changed or was withdrawn before its transfer (held %016h last %0d, now valid %0d data %016h last %0d)",
                         llr_held_data, llr_held_last, seen_llr_valid, seen_llr_data, seen_llr_last));
        if (tone_waiting && (!seen_tone_valid || seen_tone_data !== tone_held_data))
          fail("testbench changed an offered tone before its transfer");

        // Take a tone
        if (tone_handshake) begin
          item.beat = seen_tone_item.beat;
          item.last = seen_tone_last;
          item.moderr = (seen_tone_item.set_value[5:4] == 2'd3);
          item.number = 32'(seen_tone_number);
          if (seen_tone_data !== seen_tone_item.data || seen_tone_last !== seen_tone_item.last)
            fail("testbench drove a tone that is not its current item");
          expected.push_back(item);
          tone_count++;
          tones_total++;
          if (first_tone_edge < 0)
            first_tone_edge = cycle;
          last_tone_edge = cycle;
        end

        // Compare a beat
        if (beat_handshake) begin
          if (expected.size() == 0) begin
            fail($sformatf("beat %016h (last %0d) sent with no tone outstanding", seen_llr_data, seen_llr_last));
          end else begin
            item = expected.pop_front();
            if (seen_llr_data !== item.beat || seen_llr_last !== item.last)
              fail($sformatf("beat of tone %0d is %016h last %0d, expected %016h last %0d",
                             item.number, seen_llr_data, seen_llr_last, item.beat, item.last));
            if ((item.last || item.moderr) && seen_llr_last === item.last) begin
              event_item.beat_edge = cycle;
              event_item.first = seen_aligned ? cycle + 2 : cycle + 1;
              event_item.second = event_item.first + 2;
              event_item.bits = {item.moderr, item.last};
              // Beats on E to E + 2 of rst_n may or may not set their bit
              event_item.certain = seen_rst_n && clk_sync1 && clk_sync2;

              // Note whether the last cfg_clk edge before the beat reset the cfg_clk logic
              event_item.cfg_reset_before = cfg_in_reset_before;
              event_item.inside_cfg_reset = 0;
              if (seen_aligned && irq_delay_aligned >= 0) begin
                event_item.first = cycle + irq_delay_aligned;
                event_item.second = event_item.first;
              end
              if (!seen_aligned && irq_delay_unaligned >= 0) begin
                event_item.first = cycle + irq_delay_unaligned;
                event_item.second = event_item.first;
              end
              irq_events.push_back(event_item);
            end
          end
          beat_count++;
          beats_total++;
          last_beat_edge = cycle;
          beat_edges.push_back(cycle);
        end

        llr_waiting = seen_llr_valid && !seen_llr_ready;
        llr_held_data = seen_llr_data;
        llr_held_last = seen_llr_last;
      end
    end
    tone_waiting = seen_tone_valid && !seen_tone_ready;
    tone_held_data = seen_tone_data;

    // Update the synchronizer model
    clk_sync3 = clk_sync2;
    clk_sync2 = clk_sync1;
    clk_sync1 = seen_rst_n;
    if (!clk_sync3) begin
      clk_judging = 1;
      beats_discarded += expected.size();
      expected.delete();
      tone_count = 0;
      beat_count = 0;
      llr_waiting = 0;
      tone_ready_up = 0;
      last_clk_reset_edge = cycle + 1;
      copy_tones.delete();
      copy_beats.delete();
      copy_tones.push_back(0);
      copy_beats.push_back(0);
      old_copy_tones = copy_tones;
      old_copy_beats = copy_beats;
      clk_release_edge = -1;
    end else if (in_reset) begin
      clk_release_edge = cycle - 2;
      last_clk_reset_edge = cycle;
    end

    history_tones[cycle % HISTORY] = tone_count;
    history_beats[cycle % HISTORY] = beat_count;
    history_busy[cycle % HISTORY] = (tone_count != beat_count);
  endtask

  // Check the cfg_clk domain

  bit cfg_sync1 = 1;
  bit cfg_sync2 = 1;
  bit cfg_sync3 = 1;
  bit cfg_in_reset_before = 0;
  bit cfg_model_ready = 0;
  longint cfg_release_edge = -1;
  bit [2:0] cfg_ready_up = 3'b111;
  int axi_ready_rise = -1;

  // Count the cfg_clk edges that have sampled cfg_rst_n low, so 1 on edge E
  int cfg_low_edges = 0;

  // Note a CAPTURE taken on E, E + 1 or E + 2 of cfg_rst_n and its edge S
  int reset_capture_take = -1;
  longint reset_capture_edge = -1;

  // Model registers as they stand before the edge being processed
  logic [31:0] set_model[4];
  logic [1:0]  enable_model = 2'b00;
  logic [1:0]  status_value = 2'b00;
  logic [1:0]  status_unknown = 2'b00;
  bit          previous_n_irq = 0;

  initial begin
    for (int k = 0; k < 4; k++)
      set_model[k] = SET_RESET_VALUE;
  end

  // Track counter copies that a read of TONES and BEATS may return
  int copy_tones[$];
  int copy_beats[$];
  int old_copy_tones[$];
  int old_copy_beats[$];
  longint capture_edge = -1;
  bit capture_resolved = 1;
  bit capture_either = 0;

  // A CAPTURE taken on E + 1 or E + 2 of cfg_rst_n may copy on its edge S, two cfg_clk edges
  // after it is taken, or not at all
  bit capture_lost = 0;
  longint capture_lost_start = 0;
  longint capture_lost_end = 0;

  initial begin
    copy_tones.push_back(0);
    copy_beats.push_back(0);
  end

  // Track the write slot
  bit          aw_open = 0;
  bit          w_open = 0;
  logic [15:0] aw_address = '0;
  logic [2:0]  aw_prot = '0;
  logic [31:0] w_data = '0;
  logic [3:0]  w_strobe = '0;
  longint      aw_edge = -1;
  longint      w_edge = -1;
  bit          s_aw_offered = 0;
  bit          s_w_offered = 0;
  bit          s_b_taken = 0;
  logic [1:0]  s_b_response = '0;
  longint      s_b_edge = -1;
  bit          b_risen = 0;

  // Track the read slot
  bit          ar_open = 0;
  logic [15:0] ar_address = '0;
  logic [2:0]  ar_prot = '0;
  longint      ar_edge = -1;
  bit          s_ar_offered = 0;
  bit          s_r_taken = 0;
  logic [31:0] s_r_data = '0;
  logic [1:0]  s_r_response = '0;
  longint      s_r_edge = -1;
  bit          r_risen = 0;

  // Keep previous samples for stability checks
  bit          previous_bvalid = 0;
  bit          previous_rvalid = 0;
  bit          b_waiting = 0;
  bit          r_waiting = 0;
  logic [1:0]  b_held = '0;
  logic [33:0] r_held = '0;
  bit          s_aw_waiting = 0;
  bit          s_w_waiting = 0;
  bit          s_ar_waiting = 0;
  logic [18:0] s_aw_held = '0;
  logic [35:0] s_w_held = '0;
  logic [18:0] s_ar_held = '0;
  bit          previous_s_awvalid = 0;
  bit          previous_s_wvalid = 0;
  bit          previous_s_arvalid = 0;

  // Record measured figures
  int write_latency_min = 99;
  int write_latency_max = -1;
  int read_latency_min = 99;
  int read_latency_max = -1;
  longint last_b_rise_edge = -1;
  longint last_r_rise_edge = -1;
  longint last_w_take_edge = -1;
  longint last_aw_take_edge = -1;
  longint last_ar_take_edge = -1;
  longint s_irq_rise_edge = -1;
  longint s_irq_fall_edge = -1;
  bit previous_s_irq = 0;

  function automatic bit claimed(logic [15:0] address);
    return address[13:12] == 2'd0;
  endfunction

  function automatic bit decode_error(logic [15:0] address);
    return address[15:14] != 2'd0;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        result[8*b +: 8] = new_value[8*b +: 8];
    return result;
  endfunction

  // Check the data of a claimed read that executes on edge c
  task automatic check_claimed_read(longint c, logic [15:0] address, logic [31:0] data, logic [1:0] response);
    logic [11:0] offset;
    logic [31:0] expected_data;
    bit found;
    int matches_tones[$];
    int matches_beats[$];
    string options;

    offset = {address[11:2], 2'b00};
    if (decode_error(address)) begin
      if (response !== RESP_DECERR || data !== 32'h0)
        fail($sformatf("read of %04h returned %08h resp %b, expected 00000000 DECERR", address, data, response));
      return;
    end
    if (response !== RESP_OKAY)
      fail($sformatf("read of %04h returned resp %b, expected OKAY", address, response));

    case (offset)
      ID_OFFSET: expected_data = ID_VALUE;
      SET_OFFSET, SET_OFFSET + 12'h4, SET_OFFSET + 12'h8, SET_OFFSET + 12'hC:
        expected_data = set_model[offset[3:2]];
      IRQ_ENABLE_OFFSET: expected_data = {30'h0, enable_model};
      IRQ_STATUS_OFFSET: begin
        expected_data = {30'h0, status_value};
        for (int b = 0; b < 2; b++)
          if (status_unknown[b])
            expected_data[b] = data[b];
        status_value = data[1:0];
        status_unknown = 2'b00;
      end
      STATUS_OFFSET: begin
        expected_data = 32'h0;
        found = 0;
        for (longint e = c - 10; e <= c; e++)
          if (e >= 0 && history_busy[e % HISTORY] == data[0])
            found = 1;
        if (found)
          expected_data[0] = data[0];
        else
          expected_data[0] = history_busy[c % HISTORY];
      end
      TONES_OFFSET, BEATS_OFFSET: begin
        // A read on or before the later candidate edge may still see the previous copy
        expected_data = data;
        found = 0;
        for (int i = 0; i < copy_tones.size(); i++) begin
          if ((offset == TONES_OFFSET ? copy_tones[i] : copy_beats[i]) == int'(data)) begin
            found = 1;
            matches_tones.push_back(copy_tones[i]);
            matches_beats.push_back(copy_beats[i]);
          end
        end
        if (capture_edge >= 0 && c <= capture_edge + 4)
          for (int i = 0; i < old_copy_tones.size(); i++)
            if ((offset == TONES_OFFSET ? old_copy_tones[i] : old_copy_beats[i]) == int'(data))
              found = 1;
        if (!found) begin
          options = "";
          for (int i = 0; i < copy_tones.size(); i++)
            options = {options, $sformatf(" %0d", offset == TONES_OFFSET ? copy_tones[i] : copy_beats[i])};
          fail($sformatf("read of %s returned %0d, expected one of%s", offset == TONES_OFFSET ? "TONES" : "BEATS",
                         data, options));
        end else if (capture_resolved && !capture_either && c > capture_edge + 4 && matches_tones.size() > 0) begin
          copy_tones = matches_tones;
          copy_beats = matches_beats;
        end
      end
      default: expected_data = 32'h0;
    endcase

    if (data !== expected_data)
      fail($sformatf("read of %04h returned %08h, expected %08h", address, data, expected_data));
  endtask

  // Apply a claimed write that executes on edge c
  task automatic apply_claimed_write(longint c, logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [11:0] offset;
    offset = {address[11:2], 2'b00};
    if (decode_error(address))
      return;
    case (offset)
      SET_OFFSET, SET_OFFSET + 12'h4, SET_OFFSET + 12'h8, SET_OFFSET + 12'hC:
        set_model[offset[3:2]] = merge_bytes(set_model[offset[3:2]], data, strobe) & SET_MASK;
      IRQ_ENABLE_OFFSET:
        if (strobe[0])
          enable_model = data[1:0];
      IRQ_STATUS_OFFSET:
        if (strobe[0]) begin
          status_value &= ~data[1:0];
          status_unknown &= ~data[1:0];
          // An event still inside its window may have set the bit before this clear
          foreach (irq_events[i])
            if (irq_events[i].first <= c && c < irq_events[i].second && (irq_events[i].bits & data[1:0]) != 0)
              irq_events[i].certain = 0;
        end
      CAPTURE_OFFSET: begin
        if (!capture_resolved)
          fail("CAPTURE written again before the previous copy was taken");
        capture_edge = c;
        capture_resolved = 0;
        capture_either = 0;
      end
      default: ;
    endcase
  endtask

  // Take the copy of a CAPTURE once both candidate edges have passed
  function automatic void resolve_capture();
    longint candidate;
    int tones_value;
    int beats_value;
    old_copy_tones = copy_tones;
    old_copy_beats = copy_beats;
    if (!capture_either) begin
      copy_tones.delete();
      copy_beats.delete();
    end
    for (int step = 1; step <= 2; step++) begin
      candidate = capture_edge + 2 * step;
      if (last_clk_reset_edge >= candidate) begin
        tones_value = 0;
        beats_value = 0;
      end else begin
        tones_value = history_tones[(candidate - 1) % HISTORY];
        beats_value = history_beats[(candidate - 1) % HISTORY];
      end
      copy_tones.push_back(tones_value);
      copy_beats.push_back(beats_value);
    end
    capture_resolved = 1;
  endfunction

  // Process edge c = cycle - 2, whose responses are now visible
  task automatic cfg_model_step();
    longint c;
    bit write_exec;
    bit read_exec;
    bit s_irq_known;
    bit s_irq_expect;
    logic [1:0] set_possible;
    logic [1:0] set_certain;
    irq_event_t kept[$];
    int latency;

    c = cycle - 2;
    write_exec = seen_n_bvalid && !previous_bvalid && aw_open && w_open && claimed(aw_address);
    read_exec = seen_n_rvalid && !previous_rvalid && ar_open && claimed(ar_address);

    // Check a claimed read against the value before its edge
    if (read_exec)
      check_claimed_read(c, ar_address, seen_n_rdata, seen_n_rresp);

    // Predict s_irq after edge c
    if (cfg_in_reset_before) begin
      s_irq_known = 1;
      s_irq_expect = 0;
    end else if (previous_n_irq || (status_value & enable_model & ~status_unknown) != 0) begin
      s_irq_known = 1;
      s_irq_expect = 1;
    end else begin
      s_irq_known = ((status_unknown & enable_model) == 0);
      s_irq_expect = 0;
    end
    if (cfg_in_reset_before)
      cfg_model_ready = 1;
    if (s_irq_known && cfg_model_ready && seen_s_irq !== s_irq_expect)
      fail($sformatf("s_irq is %0d after cfg_clk edge %0d, expected %0d (n_irq %0d, IRQ_STATUS %b, unknown %b, IRQ_ENABLE %b)",
                     seen_s_irq, c, s_irq_expect, previous_n_irq, status_value, status_unknown, enable_model));

    // Apply edge c
    if (cfg_in_reset_before) begin
      for (int k = 0; k < 4; k++)
        set_model[k] = SET_RESET_VALUE;
      enable_model = 2'b00;
      status_value = 2'b00;
      status_unknown = 2'b00;
      last_cfg_reset_edge = c;
      if (!capture_resolved)
        capture_either = 1;
    end else if (write_exec) begin
      apply_claimed_write(c, aw_address, w_data, w_strobe);
    end

    // Apply hardware sets after clears, so that a set wins
    set_possible = 2'b00;
    set_certain = 2'b00;
    foreach (irq_events[i]) begin
      // A beat between two reset edges of cfg_rst_n sets nothing. A beat on R + 2 or the clk edge
      // after it, the last cfg_clk cycle before R + 3, may or may not set its bit.
      if (cfg_in_reset_before && irq_events[i].cfg_reset_before && irq_events[i].beat_edge < c &&
          irq_events[i].beat_edge + 2 >= c)
        irq_events[i].inside_cfg_reset = 1;
      if (irq_events[i].beat_edge < c && irq_events[i].beat_edge >= last_cfg_reset_edge &&
          irq_events[i].beat_edge <= last_cfg_reset_edge + 1)
        irq_events[i].certain = 0;
      if (!irq_events[i].inside_cfg_reset) begin
        if (irq_events[i].first == c)
          set_possible |= irq_events[i].bits;
        if (irq_events[i].second == c && irq_events[i].certain)
          set_certain |= irq_events[i].bits;
        if (irq_events[i].second == c && !irq_events[i].certain)
          set_possible |= irq_events[i].bits;
      end
      if (irq_events[i].second > c)
        kept.push_back(irq_events[i]);
    end
    irq_events = kept;
    if (!cfg_in_reset_before) begin
      for (int b = 0; b < 2; b++) begin
        if (set_certain[b]) begin
          status_value[b] = 1'b1;
          status_unknown[b] = 1'b0;
        end else if (set_possible[b] && !(status_value[b] && !status_unknown[b])) begin
          status_unknown[b] = 1'b1;
        end
      end
    end
    previous_n_irq = seen_n_irq;

    // Resolve capture copies
    if (!capture_resolved && c >= capture_edge + 2 && cycle >= capture_edge + 4)
      resolve_capture();
    if (capture_lost && cycle >= capture_lost_end) begin
      if (last_clk_reset_edge >= capture_lost_start + 4) begin
        copy_tones.push_back(0);
        copy_beats.push_back(0);
      end else begin
        copy_tones.push_back(history_tones[(capture_lost_start + 3) % HISTORY]);
        copy_beats.push_back(history_beats[(capture_lost_start + 3) % HISTORY]);
      end
      capture_lost = 0;
    end

    // Check response latencies
    if (seen_n_bvalid && !previous_bvalid && aw_open && w_open) begin
      last_b_rise_edge = c;
      if (claimed(aw_address)) begin
        latency = int'((c - (aw_edge > w_edge ? aw_edge : w_edge)) / 2);
        if (latency < 1 || latency > 4)
          fail($sformatf("write response to %04h rose %0d cfg_clk cycles after the request was taken", aw_address, latency));
        if (latency < write_latency_min)
          write_latency_min = latency;
        if (latency > write_latency_max)
          write_latency_max = latency;
      end
    end
    if (seen_n_rvalid && !previous_rvalid && ar_open) begin
      last_r_rise_edge = c;
      if (claimed(ar_address)) begin
        latency = int'((c - ar_edge) / 2);
        if (latency < 1 || latency > 4)
          fail($sformatf("read response of %04h rose %0d cfg_clk cycles after the request was taken", ar_address, latency));
        if (latency < read_latency_min)
          read_latency_min = latency;
        if (latency > read_latency_max)
          read_latency_max = latency;
      end
    end
  endtask

  task automatic cfg_edge();
    bit in_reset;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    bit s_aw_handshake;
    bit s_w_handshake;
    bit s_b_handshake;
    bit s_ar_handshake;
    bit s_r_handshake;
    int latency;
    longint c;

    in_reset = !cfg_sync3;
    c = cycle - 2;
    cfg_low_edges = seen_cfg_rst_n ? 0 : cfg_low_edges + 1;

    if (cfg_judging) begin
      cfg_model_step();

      if (in_reset) begin
        if (seen_n_awready || seen_n_wready || seen_n_bvalid || seen_n_arready || seen_n_rvalid)
          fail($sformatf("north port active while the cfg_clk domain is in reset (awready %0d wready %0d bvalid %0d arready %0d rvalid %0d)",
                         seen_n_awready, seen_n_wready, seen_n_bvalid, seen_n_arready, seen_n_rvalid));
        if (seen_s_awvalid || seen_s_wvalid || seen_s_bready || seen_s_arvalid || seen_s_rready)
          fail($sformatf("south port active while the cfg_clk domain is in reset (awvalid %0d wvalid %0d bready %0d arvalid %0d rready %0d)",
                         seen_s_awvalid, seen_s_wvalid, seen_s_bready, seen_s_arvalid, seen_s_rready));
      end else begin
        aw_handshake = seen_n_awvalid && seen_n_awready;
        w_handshake = seen_n_wvalid && seen_n_wready;
        b_handshake = seen_n_bvalid && seen_n_bready;
        ar_handshake = seen_n_arvalid && seen_n_arready;
        r_handshake = seen_n_rvalid && seen_n_rready;
        s_aw_handshake = seen_s_awvalid && seen_s_awready;
        s_w_handshake = seen_s_wvalid && seen_s_wready;
        s_b_handshake = seen_s_bvalid && seen_s_bready;
        s_ar_handshake = seen_s_arvalid && seen_s_arready;
        s_r_handshake = seen_s_rvalid && seen_s_rready;

        // Check that every ready is high on R + 3, the earliest edge that can take a request
        if (cfg_release_edge >= 0 && cycle == cfg_release_edge + 6 &&
            !(seen_n_awready && seen_n_wready && seen_n_arready && seen_s_bready && seen_s_rready))
          fail($sformatf("ready low at edge R + 3 of cfg_rst_n (awready %0d wready %0d arready %0d bready %0d rready %0d)",
                         seen_n_awready, seen_n_wready, seen_n_arready, seen_s_bready, seen_s_rready));

        // Check readies against outstanding requests
        if (seen_n_awready || aw_handshake || aw_open)
          cfg_ready_up[0] = 1;
        if (seen_n_wready || w_handshake || w_open)
          cfg_ready_up[1] = 1;
        if (seen_n_arready || ar_handshake || ar_open)
          cfg_ready_up[2] = 1;
        if (cfg_ready_up == 3'b111 && cfg_release_edge >= 0 && cycle - cfg_release_edge <= 14 && !aw_open &&
            !w_open && !ar_open && seen_n_awready && seen_n_wready && seen_n_arready) begin
          latency = int'((cycle - cfg_release_edge - 6) / 2);
          if (latency > axi_ready_rise)
            axi_ready_rise = latency;
          cfg_release_edge = -100;
        end
        if (cfg_ready_up != 3'b111) begin
          if (cycle - cfg_release_edge >= 14)
            fail($sformatf("AXI readies (%b) did not rise within 4 cfg_clk cycles after R + 2 of cfg_rst_n", cfg_ready_up));
        end else begin
          if (seen_n_awready == aw_open)
            fail($sformatf("n_awready is %0d with %s write address outstanding", seen_n_awready, aw_open ? "a" : "no"));
          if (seen_n_wready == w_open)
            fail($sformatf("n_wready is %0d with %s write data outstanding", seen_n_wready, w_open ? "a" : "no"));
          if (seen_n_arready == ar_open)
            fail($sformatf("n_arready is %0d with %s read outstanding", seen_n_arready, ar_open ? "a" : "no"));
        end

        // Check that offers hold until taken
        if (b_waiting && (!seen_n_bvalid || seen_n_bresp !== b_held))
          fail("n_bvalid or n_bresp changed before the B transfer");
        if (r_waiting && (!seen_n_rvalid || {seen_n_rdata, seen_n_rresp} !== r_held))
          fail("n_rvalid, n_rdata or n_rresp changed before the R transfer");
        if (s_aw_waiting && (!seen_s_awvalid || {seen_s_awaddr, seen_s_awprot} !== s_aw_held))
          fail("s_awvalid, s_awaddr or s_awprot changed before the transfer");
        if (s_w_waiting && (!seen_s_wvalid || {seen_s_wdata, seen_s_wstrb} !== s_w_held))
          fail("s_wvalid, s_wdata or s_wstrb changed before the transfer");
        if (s_ar_waiting && (!seen_s_arvalid || {seen_s_araddr, seen_s_arprot} !== s_ar_held))
          fail("s_arvalid, s_araddr or s_arprot changed before the transfer");

        // Check responses against taken requests
        if (seen_n_bvalid && !(aw_open && w_open))
          fail("n_bvalid is high with no complete write outstanding");
        if (seen_n_rvalid && !ar_open)
          fail("n_rvalid is high with no read outstanding");

        // Check a forwarded write
        if (seen_s_awvalid && !previous_s_awvalid) begin
          if (!aw_open || claimed(aw_address) || s_aw_offered) begin
            fail($sformatf("s_awvalid rose (address %04h) with no forwarded write waiting", seen_s_awaddr));
          end else begin
            s_aw_offered = 1;
            if (seen_s_awaddr !== forwarded_address(aw_address) || seen_s_awprot !== aw_prot)
              fail($sformatf("write to %04h prot %0d forwarded as %04h prot %0d, expected %04h", aw_address, aw_prot,
                             seen_s_awaddr, seen_s_awprot, forwarded_address(aw_address)));
            latency = int'((c - aw_edge) / 2);
            if (w_open && (latency < 1 || latency > 2))
              latency = int'((c - (aw_edge > w_edge ? aw_edge : w_edge)) / 2);
            if (latency < 1 || latency > 2)
              fail($sformatf("forwarded write address appeared %0d cycles after it was taken", latency));
          end
        end
        if (seen_s_wvalid && !previous_s_wvalid) begin
          if (!aw_open || !w_open || claimed(aw_address) || s_w_offered) begin
            fail("s_wvalid rose with no forwarded write waiting");
          end else begin
            s_w_offered = 1;
            if (seen_s_wdata !== w_data || seen_s_wstrb !== w_strobe)
              fail($sformatf("write data %08h strobes %b forwarded as %08h strobes %b", w_data, w_strobe,
                             seen_s_wdata, seen_s_wstrb));
            latency = int'((c - (aw_edge > w_edge ? aw_edge : w_edge)) / 2);
            if (latency < 1 || latency > 2)
              fail($sformatf("forwarded write data appeared %0d cycles after the write was taken", latency));
          end
        end
        if (s_b_handshake) begin
          if (!s_aw_offered || !s_w_offered || s_b_taken)
            fail("s_ B transfer with no forwarded write outstanding");
          s_b_taken = 1;
          s_b_response = seen_s_bresp;
          s_b_edge = cycle;
        end
        if (seen_n_bvalid && !previous_bvalid && aw_open && w_open) begin
          if (claimed(aw_address)) begin
            if (seen_n_bresp !== (decode_error(aw_address) ? RESP_DECERR : RESP_OKAY))
              fail($sformatf("write to %04h got resp %b", aw_address, seen_n_bresp));
          end else begin
            if (!s_b_taken)
              fail($sformatf("n_bvalid rose for the forwarded write to %04h before the response from below", aw_address));
            else if (seen_n_bresp !== s_b_response)
              fail($sformatf("forwarded write to %04h got resp %b, the instance below answered %b", aw_address,
                             seen_n_bresp, s_b_response));
            latency = int'((c - s_b_edge) / 2);
            if (s_b_taken && (latency < 1 || latency > 2))
              fail($sformatf("write response from below passed north after %0d cycles", latency));
          end
          b_risen = 1;
        end

        // Check a forwarded read
        if (seen_s_arvalid && !previous_s_arvalid) begin
          if (!ar_open || claimed(ar_address) || s_ar_offered) begin
            fail($sformatf("s_arvalid rose (address %04h) with no forwarded read waiting", seen_s_araddr));
          end else begin
            s_ar_offered = 1;
            if (seen_s_araddr !== forwarded_address(ar_address) || seen_s_arprot !== ar_prot)
              fail($sformatf("read of %04h prot %0d forwarded as %04h prot %0d, expected %04h", ar_address, ar_prot,
                             seen_s_araddr, seen_s_arprot, forwarded_address(ar_address)));
            latency = int'((c - ar_edge) / 2);
            if (latency < 1 || latency > 2)
              fail($sformatf("forwarded read address appeared %0d cycles after it was taken", latency));
          end
        end
        if (s_r_handshake) begin
          if (!s_ar_offered || s_r_taken)
            fail("s_ R transfer with no forwarded read outstanding");
          s_r_taken = 1;
          s_r_data = seen_s_rdata;
          s_r_response = seen_s_rresp;
          s_r_edge = cycle;
        end
        if (seen_n_rvalid && !previous_rvalid && ar_open) begin
          if (!claimed(ar_address)) begin
            if (!s_r_taken)
              fail($sformatf("n_rvalid rose for the forwarded read of %04h before the data from below", ar_address));
            else if (seen_n_rdata !== s_r_data || seen_n_rresp !== s_r_response)
              fail($sformatf("forwarded read of %04h returned %08h resp %b, the instance below answered %08h resp %b",
                             ar_address, seen_n_rdata, seen_n_rresp, s_r_data, s_r_response));
            latency = int'((c - s_r_edge) / 2);
            if (s_r_taken && (latency < 1 || latency > 2))
              fail($sformatf("read data from below passed north after %0d cycles", latency));
          end
          r_risen = 1;
        end

        // Record requests taken on this edge
        if (aw_handshake) begin
          aw_open = 1;
          aw_address = seen_n_awaddr;
          aw_prot = seen_n_awprot;
          aw_edge = cycle;
          last_aw_take_edge = cycle;
        end
        if (w_handshake) begin
          w_open = 1;
          w_data = seen_n_wdata;
          w_strobe = seen_n_wstrb;
          w_edge = cycle;
          last_w_take_edge = cycle;
        end
        if (ar_handshake) begin
          ar_open = 1;
          ar_address = seen_n_araddr;
          ar_prot = seen_n_arprot;
          ar_edge = cycle;
          last_ar_take_edge = cycle;
        end
        if ((aw_handshake || w_handshake) && aw_open && w_open && cfg_low_edges >= 1 && claimed(aw_address) &&
            !decode_error(aw_address) && {aw_address[11:2], 2'b00} == CAPTURE_OFFSET) begin
          reset_capture_take = cfg_low_edges - 1;
          reset_capture_edge = cycle + 4;
        end

        // Retire responses taken on this edge
        if (b_handshake) begin
          if (!b_risen)
            fail("B transfer of a response that was not seen to rise");
          aw_open = 0;
          w_open = 0;
          s_aw_offered = 0;
          s_w_offered = 0;
          s_b_taken = 0;
          b_risen = 0;
        end
        if (r_handshake) begin
          if (!r_risen)
            fail("R transfer of a response that was not seen to rise");
          ar_open = 0;
          s_ar_offered = 0;
          s_r_taken = 0;
          r_risen = 0;
        end

        b_waiting = seen_n_bvalid && !seen_n_bready;
        b_held = seen_n_bresp;
        r_waiting = seen_n_rvalid && !seen_n_rready;
        r_held = {seen_n_rdata, seen_n_rresp};
        s_aw_waiting = seen_s_awvalid && !seen_s_awready;
        s_aw_held = {seen_s_awaddr, seen_s_awprot};
        s_w_waiting = seen_s_wvalid && !seen_s_wready;
        s_w_held = {seen_s_wdata, seen_s_wstrb};
        s_ar_waiting = seen_s_arvalid && !seen_s_arready;
        s_ar_held = {seen_s_araddr, seen_s_arprot};
      end
    end

    // Record s_irq transitions
    if (seen_s_irq && !previous_s_irq)
      s_irq_rise_edge = c;
    if (!seen_s_irq && previous_s_irq)
      s_irq_fall_edge = c;
    previous_s_irq = seen_s_irq;
    previous_bvalid = seen_n_bvalid;
    previous_rvalid = seen_n_rvalid;
    previous_s_awvalid = seen_s_awvalid;
    previous_s_wvalid = seen_s_wvalid;
    previous_s_arvalid = seen_s_arvalid;

    // Update the synchronizer model
    cfg_in_reset_before = in_reset && cfg_judging;
    cfg_sync3 = cfg_sync2;
    cfg_sync2 = cfg_sync1;
    cfg_sync1 = seen_cfg_rst_n;
    if (!cfg_sync3) begin
      if (!cfg_judging)
        previous_n_irq = seen_n_irq;
      if (!in_reset && aw_open && w_open && !b_risen && claimed(aw_address) && !decode_error(aw_address) &&
          {aw_address[11:2], 2'b00} == CAPTURE_OFFSET) begin
        capture_lost = 1;
        capture_lost_start = aw_edge > w_edge ? aw_edge : w_edge;
        capture_lost_end = cycle + 4;
      end
      cfg_judging = 1;
      aw_open = 0;
      w_open = 0;
      ar_open = 0;
      s_aw_offered = 0;
      s_w_offered = 0;
      s_b_taken = 0;
      s_ar_offered = 0;
      s_r_taken = 0;
      b_risen = 0;
      r_risen = 0;
      b_waiting = 0;
      r_waiting = 0;
      s_aw_waiting = 0;
      s_w_waiting = 0;
      s_ar_waiting = 0;
      cfg_ready_up = 3'b000;
      cfg_release_edge = -1;
    end else if (in_reset) begin
      cfg_release_edge = cycle - 4;
    end
  endtask

  always @(posedge clk) begin
    clk_edge();
    if (seen_aligned)
      cfg_edge();
  end

  // Drive tones

  tone_item_t tone_queue[$];
  int tone_gaps[$];
  int tone_gap_max = 0;
  bit tone_hold = 0;
  bit tone_ready_now = 0;

  initial begin
    int gap;
    gap = 0;
    forever begin
      @(negedge clk);
      if (tone_valid && tone_ready_now) begin
        tone_valid = 1'b0;
        if (tone_gaps.size() > 0)
          gap = tone_gaps.pop_front();
        else if (tone_gap_max > 0 && $urandom_range(1, 0) == 1)
          gap = int'($urandom_range(tone_gap_max, 1));
      end
      if (!tone_valid) begin
        if (gap > 0) begin
          gap--;
        end else if (!tone_hold && tone_queue.size() > 0) begin
          tone_item = tone_queue.pop_front();
          tone_number++;
          tone_data = tone_item.data;
          tone_last = tone_item.last;
          tone_set = tone_item.set_index;
          tone_valid = 1'b1;
        end
      end

      // Drive noise on an idle port, which the instance must ignore
      if (!tone_valid) begin
        tone_data = {6{32'($urandom)}};
        tone_last = 1'($urandom);
        tone_set = 2'($urandom);
      end
      tone_ready_now = tone_ready;
    end
  end

  // Take beats: mode 0 always ready, 1 random stalls, 2 driven by the run, 3 one ready cycle
  // in every 4 to 7 cycles

  int llr_mode = 0;
  int ready_pulses = 0;
  int dry_pulses = 0;
  bit pulse_armed = 0;

  initial begin
    int stall;
    int run;
    int phase;
    stall = 0;
    run = 0;
    phase = 0;
    forever begin
      @(negedge clk);
      if (llr_mode == 3) begin
        // Count ready cycles that found no beat while tones still wait at the input
        if (seen_llr_ready) begin
          if (seen_llr_valid)
            pulse_armed = 1;
          else if (pulse_armed && tone_queue.size() > 0)
            dry_pulses++;
        end
        llr_ready = (phase == 0);
        if (phase == 0)
          ready_pulses++;
        phase = (phase + 1 < 4 + (ready_pulses / 16) % 4) ? phase + 1 : 0;
      end else if (llr_mode == 0) begin
        llr_ready = 1'b1;
      end else if (llr_mode == 1) begin
        if (stall > 0) begin
          llr_ready = 1'b0;
          stall--;
        end else if (run > 0) begin
          llr_ready = 1'b1;
          run--;
        end else begin
          stall = int'($urandom_range(40, 1));
          run = int'($urandom_range(60, 1));
        end
      end
    end
  end

  // Drive the north AXI port

  bit master_random_ready = 0;

  // Keep offering a request on this many cfg_clk edges from E of cfg_rst_n, as a master behind its
  // own reset synchronizer would. The ports take transfers on E to E + 2, so 3 reaches all of them.
  int master_reset_offers = 0;

  // Move to the falling clk edge after the next cfg_clk edge
  task automatic cfg_tick();
    @(posedge cfg_clk);
    @(negedge clk);
  endtask

  task automatic clk_tick();
    @(posedge clk);
    @(negedge clk);
  endtask

  function automatic bit random_ready();
    if (!master_random_ready)
      return 1'b1;
    return ($urandom_range(2, 0) != 0);
  endfunction

  // Write with W offered w_lead cycles before AW (negative: after)
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [2:0] prot, input int w_lead, output logic [1:0] response, output bit done);
    bit aw_pending;
    bit w_pending;
    bit aw_now;
    bit w_now;
    bit b_now;
    logic [1:0] response_now;
    int step;

    aw_pending = 1;
    w_pending = 1;
    response = 2'b00;
    done = 0;
    step = 0;
    while (1) begin
      if (!cfg_rst_n && cfg_low_edges >= master_reset_offers) begin
        n_awvalid = 1'b0;
        n_wvalid = 1'b0;
        return;
      end
      if (aw_pending && step >= (w_lead > 0 ? w_lead : 0)) begin
        n_awvalid = 1'b1;
        n_awaddr = address;
        n_awprot = prot;
      end
      if (w_pending && step >= (w_lead < 0 ? -w_lead : 0)) begin
        n_wvalid = 1'b1;
        n_wdata = data;
        n_wstrb = strobe;
      end
      if (!aw_pending && !w_pending)
        n_bready = random_ready();
      aw_now = n_awvalid && n_awready;
      w_now = n_wvalid && n_wready;
      b_now = n_bvalid && n_bready && !aw_pending && !w_pending;
      response_now = n_bresp;
      cfg_tick();
      if (aw_now) begin
        aw_pending = 0;
        n_awvalid = 1'b0;
        n_awaddr = 16'($urandom);
      end
      if (w_now) begin
        w_pending = 0;
        n_wvalid = 1'b0;
        n_wdata = 32'($urandom);
      end
      if (b_now) begin
        response = response_now;
        done = 1;
        n_bready = 1'b1;
        return;
      end
      step++;
      if (step > 400)
        fatal($sformatf("write to %04h got no response", address));
    end
  endtask

  task automatic axi_read(input logic [15:0] address, input logic [2:0] prot, output logic [31:0] data,
                          output logic [1:0] response, output bit done);
    bit ar_pending;
    bit ar_now;
    bit r_now;
    logic [31:0] data_now;
    logic [1:0] response_now;
    int step;

    ar_pending = 1;
    data = '0;
    response = 2'b00;
    done = 0;
    step = 0;
    while (1) begin
      if (!cfg_rst_n && cfg_low_edges >= master_reset_offers) begin
        n_arvalid = 1'b0;
        return;
      end
      if (ar_pending) begin
        n_arvalid = 1'b1;
        n_araddr = address;
        n_arprot = prot;
      end else begin
        n_rready = random_ready();
      end
      ar_now = n_arvalid && n_arready;
      r_now = n_rvalid && n_rready && !ar_pending;
      data_now = n_rdata;
      response_now = n_rresp;
      cfg_tick();
      if (ar_now) begin
        ar_pending = 0;
        n_arvalid = 1'b0;
        n_araddr = 16'($urandom);
      end
      if (r_now) begin
        data = data_now;
        response = response_now;
        done = 1;
        n_rready = 1'b1;
        return;
      end
      step++;
      if (step > 400)
        fatal($sformatf("read of %04h got no response", address));
    end
  endtask

  function automatic logic [15:0] register_address(logic [11:0] offset);
    return {4'h0, offset};
  endfunction

  task automatic reg_write(input logic [11:0] offset, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_write(register_address(offset), data, 4'hF, 3'($urandom), 0, response, done);
  endtask

  task automatic reg_read(input logic [11:0] offset, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(register_address(offset), 3'($urandom), data, response, done);
  endtask

  // Read case files

  typedef struct {
    bit is_set;
    int set_index;
    logic [31:0] value;
    int tone;
  } step_t;

  tone_item_t case_tones[$];
  step_t case_steps[$];

  task automatic load_case(string name);
    int file;
    string line;
    string kind;
    int set_index;
    int last;
    logic [31:0] value;
    logic [191:0] data;
    logic [63:0] beat;
    logic [31:0] sets[4];
    logic [31:0] segment_value;
    bit segment_open;
    int beats;
    tone_item_t item;
    step_t step;

    case_tones.delete();
    case_steps.delete();
    for (int k = 0; k < 4; k++)
      sets[k] = SET_RESET_VALUE;
    segment_open = 0;
    segment_value = SET_RESET_VALUE;
    beats = 0;

    file = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (file == 0)
      fatal($sformatf("cannot open tests/cases/%s.txt", name));
    while ($fgets(line, file) > 0) begin
      if (line.len() < 3 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", kind));
      if (kind == "set") begin
        if ($sscanf(line, "set %d %h", set_index, value) != 2)
          fatal($sformatf("bad line in %s: %s", name, line));
        sets[set_index] = value;
        step.is_set = 1;
        step.set_index = set_index;
        step.value = value;
        step.tone = -1;
        case_steps.push_back(step);
      end else if (kind == "tone") begin
        if ($sscanf(line, "tone %d %d %h", set_index, last, data) != 3)
          fatal($sformatf("bad line in %s: %s", name, line));
        if (!segment_open) begin
          segment_value = sets[set_index];
          segment_open = 1;
        end
        item.data = data;
        item.set_index = 2'(set_index);
        item.last = 1'(last);
        item.set_value = segment_value;
        item.beat = '0;
        if (last != 0)
          segment_open = 0;
        step.is_set = 0;
        step.set_index = set_index;
        step.value = '0;
        step.tone = case_tones.size();
        case_steps.push_back(step);
        case_tones.push_back(item);
      end else if (kind == "llr") begin
        if ($sscanf(line, "llr %d %h", last, beat) != 2)
          fatal($sformatf("bad line in %s: %s", name, line));
        if (beats >= case_tones.size())
          fatal($sformatf("%s has more beats than tones", name));
        if (case_tones[beats].last != 1'(last))
          fatal($sformatf("%s: beat %0d has last %0d but its tone %0d", name, beats, last, case_tones[beats].last));
        case_tones[beats].beat = beat;
        beats++;
      end
    end
    $fclose(file);
    if (beats != case_tones.size())
      fatal($sformatf("%s has %0d tones and %0d beats", name, case_tones.size(), beats));
    note($sformatf("loaded %s: %0d tones", name, case_tones.size()));
  endtask

  // Build stimulus

  task automatic wait_accepted(int timeout = 200000);
    int waited;
    waited = 0;
    while (tone_queue.size() > 0 || tone_valid) begin
      clk_tick();
      waited++;
      if (waited > timeout)
        fatal($sformatf("tones not taken after %0d cycles (%0d queued)", timeout, tone_queue.size()));
    end
  endtask

  // Wait until every tone taken has given its beat
  task automatic wait_idle(int timeout = 200000);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 40) begin
      clk_tick();
      if (tone_queue.size() > 0 || tone_valid || expected.size() > 0 || llr_valid)
        quiet = 0;
      else
        quiet++;
      waited++;
      if (waited > timeout)
        fatal($sformatf("still busy after %0d cycles: %0d tones queued, %0d beats outstanding",
                        timeout, tone_queue.size(), expected.size()));
    end
  endtask

  task automatic write_set(int index, logic [31:0] value);
    reg_write(SET_OFFSET + 12'(4 * index), value);
  endtask

  task automatic ensure_set(int index, logic [31:0] value);
    if (set_model[index] !== (value & SET_MASK))
      write_set(index, value);
  endtask

  // Play a case as written: set lines between tones wait for the last tone taken
  task automatic play_case();
    int sent;
    sent = 0;
    foreach (case_steps[i]) begin
      if (case_steps[i].is_set) begin
        if (sent > 0)
          wait_accepted();
        write_set(case_steps[i].set_index, case_steps[i].value);
      end else begin
        tone_queue.push_back(case_tones[case_steps[i].tone]);
        sent++;
      end
    end
    wait_idle();
  endtask

  // Play a case with no gap inside a segment and 0 to 12 idle cycles after each segment end
  task automatic play_spaced();
    int sent;
    int ends;
    sent = 0;
    ends = 0;
    foreach (case_steps[i]) begin
      if (case_steps[i].is_set) begin
        if (sent > 0)
          wait_accepted();
        write_set(case_steps[i].set_index, case_steps[i].value);
      end else begin
        tone_queue.push_back(case_tones[case_steps[i].tone]);
        if (case_tones[case_steps[i].tone].last) begin
          tone_gaps.push_back(ends % 13);
          ends++;
        end else begin
          tone_gaps.push_back(0);
        end
        sent++;
      end
    end
    wait_idle();
  endtask

  // Queue an item with its own set and segment end
  task automatic push_tone(tone_item_t item, int set_index, bit last);
    item.set_index = 2'(set_index);
    item.last = last;
    tone_queue.push_back(item);
  endtask

  // Clear interrupt status
  task automatic clear_irq();
    reg_write(IRQ_STATUS_OFFSET, 32'h3);
  endtask

  // Compare captured counters with the testbench's counts
  task automatic check_counters();
    logic [31:0] tones_read;
    logic [31:0] beats_read;
    wait_idle();
    reg_write(CAPTURE_OFFSET, 32'($urandom));
    reg_read(TONES_OFFSET, tones_read);
    reg_read(BEATS_OFFSET, beats_read);
    if (int'(tones_read) != tone_count || int'(beats_read) != beat_count)
      fail($sformatf("TONES %0d and BEATS %0d after CAPTURE, expected %0d and %0d",
                     tones_read, beats_read, tone_count, beat_count));
    else
      note($sformatf("counters: %0d tones, %0d beats", tones_read, beats_read));
  endtask

  task automatic check_status_quiet();
    logic [31:0] value;
    reg_read(STATUS_OFFSET, value);
    for (int k = 0; k < 4; k++)
      reg_read(SET_OFFSET + 12'(4 * k), value);
    reg_read(IRQ_STATUS_OFFSET, value);
    reg_read(IRQ_ENABLE_OFFSET, value);
  endtask

  // Hold both resets from the start, then release them
  task automatic start_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (16) @(negedge clk);
  endtask

  // Hold a reset input low for exactly `length` rising edges of its clock
  task automatic core_reset(int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int length);
    cfg_rst_n = 1'b0;
    repeat (length) @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
  endtask

  // Load the sets that a case keeps for its whole stream
  task automatic write_case_sets(tone_item_t items[$]);
    bit written[4];
    for (int k = 0; k < 4; k++)
      written[k] = 0;
    foreach (items[i]) begin
      if (!written[items[i].set_index]) begin
        ensure_set(int'(items[i].set_index), items[i].set_value);
        written[items[i].set_index] = 1;
      end
    end
  endtask

  function automatic bit is_aligned(longint number);
    return (number % 2) == 0;
  endfunction

  // Return a quarter period after rising clk edge `target`
  task automatic wait_until_edge(longint target);
    if (cycle >= target)
      fatal($sformatf("scheduled edge %0d already passed", target));
    while (cycle < target)
      @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Send a one-tone segment and hold its beat on the port
  task automatic hold_beat(tone_item_t item, int set_index);
    int waited;
    llr_mode = 2;
    llr_ready = 1'b0;
    push_tone(item, set_index, 1);
    waited = 0;
    while (!llr_valid) begin
      clk_tick();
      waited++;
      if (waited > 2000)
        fatal("held beat never appeared");
    end
  endtask

  // Let held beats go on rising edges first to first + count - 1
  task automatic release_beats(longint first, int count);
    wait_until_edge(first - 1);
    llr_ready = 1'b1;
    wait_until_edge(first + count - 1);
    llr_ready = 1'b0;
  endtask

  // Measure cycles from the transfer of a one-tone segment to its beat
  task automatic measure_lone_latency(tone_item_t item, int set_index);
    wait_idle();
    push_tone(item, set_index, 1);
    wait_idle();
    lone_latency = int'(last_beat_edge - last_tone_edge);
    note($sformatf("one-tone segment: beat %0d cycles after its transfer", lone_latency));
  endtask

  // Run the tests

  task automatic run_modulations();
    load_case("modulations");
    play_case();
    check_status_quiet();
    check_counters();
  endtask

  task automatic run_channels();
    load_case("channels");
    play_case();
    note("largest residuals and level thresholds in lane 2");
    load_case("residuals");
    play_case();
    check_status_quiet();
    check_counters();
  endtask

  task automatic run_backpressure();
    tone_item_t items[$];
    logic [31:0] value;
    int held;

    south.max_delay = 3;
    master_random_ready = 1;
    tone_gap_max = 8;
    llr_mode = 1;

    note("stream case with gaps and stalls");
    load_case("stream");
    play_case();
    note("channels case with gaps and stalls");
    load_case("channels");
    play_case();

    // Fill every buffer against a stopped output, then drain
    note("output stopped until the input stops");
    llr_mode = 2;
    llr_ready = 1'b0;
    tone_gap_max = 0;
    for (int segment = 0; segment < 4; segment++) begin
      items.delete();
      foreach (case_tones[i])
        if (case_tones[i].set_index == 2'(segment))
          items.push_back(case_tones[i]);
      for (int i = 0; i < 400; i++)
        push_tone(items[i % items.size()], segment, i == 399);
    end
    held = 0;
    while (held < 200) begin
      clk_tick();
      if (tone_valid && !tone_ready)
        held++;
      else
        held = 0;
      if (tone_queue.size() == 0 && !tone_valid)
        fatal("the instance took 1600 tones with its output stopped");
    end
    reg_read(STATUS_OFFSET, value);
    if (value[0] !== 1'b1)
      fail("STATUS.BUSY is low with tones held");
    note($sformatf("input stalled with %0d beats outstanding", expected.size()));
    llr_mode = 1;
    wait_idle();

    // An output that takes one beat every P cycles makes the demapper issue
    // tones P cycles apart. P = 4 and 5 leave one and two idle slots in the
    // lanes, whose stale stages then reach the minimum trees right after a
    // tone's last slot.
    note("spacing case with one ready cycle in every 4 to 7");
    tone_gap_max = 0;
    load_case("spacing");
    ready_pulses = 0;
    dry_pulses = 0;
    pulse_armed = 0;
    llr_mode = 3;
    play_case();
    note($sformatf("%0d ready cycles, %0d of them without a beat while tones waited", ready_pulses, dry_pulses));
    if (dry_pulses > 0)
      fail("the output ran dry while tones waited, so the demapper did not follow the output's pace");
    note("spacing case with 0 to 12 idle cycles after each segment end");
    llr_mode = 0;
    play_spaced();

    llr_mode = 0;
    tone_gap_max = 0;
    master_random_ready = 0;
    south.max_delay = 0;
    check_status_quiet();
    check_counters();
  endtask

  // List offsets for the register sweep
  logic [11:0] sweep_offsets[$] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
                                    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
                                    12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

  task automatic run_axi();
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    logic [15:0] address;
    logic [31:0] read_values[$];
    logic [15:0] addresses[$];

    note("reset values");
    foreach (sweep_offsets[i])
      reg_read(sweep_offsets[i], value);

    note("access types with all ones, then zeros");
    foreach (sweep_offsets[i])
      reg_write(sweep_offsets[i], 32'hFFFF_FFFF);
    foreach (sweep_offsets[i])
      reg_read(sweep_offsets[i], value);
    foreach (sweep_offsets[i])
      if (sweep_offsets[i] != CAPTURE_OFFSET)
        reg_write(sweep_offsets[i], 32'h0);
    foreach (sweep_offsets[i])
      reg_read(sweep_offsets[i], value);

    note("byte strobes and ignored low address bits");
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(register_address(SET_OFFSET + 12'h4) | 16'(strobe % 4), 32'($urandom), 4'(strobe), 3'd0, 0, response, done);
      axi_read(register_address(SET_OFFSET + 12'h4) | 16'($urandom_range(3, 0)), 3'd0, value, response, done);
      axi_write(register_address(IRQ_ENABLE_OFFSET), 32'($urandom), 4'(strobe), 3'd0, 0, response, done);
      axi_read(register_address(IRQ_ENABLE_OFFSET), 3'd0, value, response, done);
    end
    reg_write(IRQ_ENABLE_OFFSET, 32'h0);

    note("decode errors");
    for (int top = 1; top < 4; top++) begin
      address = {2'(top), 2'd0, SET_OFFSET};
      axi_write(address, 32'($urandom), 4'hF, 3'd0, 0, response, done);
      axi_read(address, 3'd0, value, response, done);
      axi_write({2'(top), 2'd0, CAPTURE_OFFSET}, 32'h0, 4'hF, 3'd0, 0, response, done);
      axi_read({2'(top), 2'd0, ID_OFFSET}, 3'd0, value, response, done);
    end
    for (int k = 0; k < 4; k++)
      reg_read(SET_OFFSET + 12'(4 * k), value);

    note("forwarding to hops 1 to 3");
    for (int pass = 0; pass < 2; pass++) begin
      south.max_delay = pass * 4;
      master_random_ready = (pass == 1);
      for (int i = 0; i < 24; i++) begin
        address = 16'($urandom);
        address[13:12] = 2'($urandom_range(3, 1));
        axi_write(address, 32'($urandom), 4'($urandom), 3'($urandom), 0, response, done);
        address = 16'($urandom);
        address[13:12] = 2'($urandom_range(3, 1));
        axi_read(address, 3'($urandom), value, response, done);
      end
    end
    if (south.writes != 48 || south.reads != 48)
      fail($sformatf("the instance below saw %0d writes and %0d reads, expected 48 each", south.writes, south.reads));

    note("W before AW and AW before W, claimed and forwarded");
    for (int lead = -3; lead <= 3; lead++) begin
      axi_write(register_address(SET_OFFSET + 12'h8), 32'($urandom), 4'hF, 3'd0, lead, response, done);
      reg_read(SET_OFFSET + 12'h8, value);
      address = 16'($urandom);
      address[13:12] = 2'($urandom_range(3, 1));
      axi_write(address, 32'($urandom), 4'($urandom), 3'($urandom), lead, response, done);
    end

    note("a read and a write of one register at once");
    for (int skew = -2; skew <= 2; skew++) begin
      fork
        begin
          if (skew > 0)
            repeat (skew) cfg_tick();
          axi_write(register_address(SET_OFFSET + 12'h4), 32'($urandom), 4'hF, 3'd0, 0, response, done);
        end
        begin
          logic [31:0] read_value;
          logic [1:0] read_response;
          bit read_done;
          if (skew < 0)
            repeat (-skew) cfg_tick();
          axi_read(register_address(SET_OFFSET + 12'h4), 3'd0, read_value, read_response, read_done);
        end
      join
      fork
        axi_write(register_address(IRQ_ENABLE_OFFSET), 32'($urandom), 4'hF, 3'd0, skew, response, done);
        begin
          logic [31:0] read_value;
          logic [1:0] read_response;
          bit read_done;
          axi_read(register_address(IRQ_ENABLE_OFFSET), 3'd0, read_value, read_response, read_done);
        end
      join
    end
    reg_write(IRQ_ENABLE_OFFSET, 32'h0);

    note("reads and writes to different places at once");
    south.max_delay = 3;
    for (int i = 0; i < 16; i++) begin
      fork
        begin
          logic [15:0] write_address;
          logic [1:0] write_response;
          bit write_done;
          write_address = (i % 2 == 0) ? register_address(SET_OFFSET + 12'(4 * (i % 4))) : 16'($urandom);
          if (i % 2 == 1)
            write_address[13:12] = 2'($urandom_range(3, 1));
          axi_write(write_address, 32'($urandom), 4'hF, 3'($urandom), int'($urandom_range(4, 0)) - 2, write_response, write_done);
        end
        begin
          logic [15:0] read_address;
          logic [31:0] read_value;
          logic [1:0] read_response;
          bit read_done;
          read_address = (i % 2 == 1) ? register_address(SET_OFFSET + 12'(4 * (i % 4))) : 16'($urandom);
          if (i % 2 == 0)
            read_address[13:12] = 2'($urandom_range(3, 1));
          repeat ($urandom_range(2, 0)) cfg_tick();
          axi_read(read_address, 3'($urandom), read_value, read_response, read_done);
        end
      join
    end

    note("requests offered back to back keep their order");
    addresses.delete();
    for (int i = 0; i < 12; i++) begin
      address = (i % 3 == 0) ? register_address(SET_OFFSET + 12'(4 * (i % 4))) : 16'($urandom);
      if (i % 3 != 0)
        address[13:12] = 2'(i % 3);
      addresses.push_back(address);
    end
    axi_read_burst(addresses, read_values);
    axi_write_burst(addresses);
    south.max_delay = 0;
    for (int k = 0; k < 4; k++)
      reg_read(SET_OFFSET + 12'(4 * k), value);
  endtask

  // Offer each read as soon as the previous one is taken
  task automatic axi_read_burst(input logic [15:0] addresses[$], output logic [31:0] values[$]);
    int issued;
    int received;
    int step;
    bit ar_now;
    bit r_now;
    logic [31:0] data_now;
    logic [15:0] expected_address[$];

    values.delete();
    issued = 0;
    received = 0;
    step = 0;
    n_rready = 1'b1;
    while (received < addresses.size()) begin
      if (issued < addresses.size()) begin
        n_arvalid = 1'b1;
        n_araddr = addresses[issued];
        n_arprot = 3'd0;
      end
      ar_now = n_arvalid && n_arready;
      r_now = n_rvalid && n_rready;
      data_now = n_rdata;
      cfg_tick();
      if (ar_now) begin
        if (issued > received)
          fail("a second read was taken before the first one's data");
        issued++;
        if (issued == addresses.size())
          n_arvalid = 1'b0;
      end
      if (r_now) begin
        values.push_back(data_now);
        received++;
      end
      step++;
      if (step > 2000)
        fatal("read burst does not finish");
    end
  endtask

  task automatic axi_write_burst(input logic [15:0] addresses[$]);
    int issued;
    int received;
    int step;
    bit aw_now;
    bit w_now;
    bit b_now;
    bit aw_done;
    bit w_done;

    issued = 0;
    received = 0;
    step = 0;
    aw_done = 0;
    w_done = 0;
    n_bready = 1'b1;
    while (received < addresses.size()) begin
      if (issued < addresses.size()) begin
        n_awvalid = !aw_done;
        n_awaddr = addresses[issued];
        n_awprot = 3'd0;
        n_wvalid = !w_done;
        n_wdata = 32'($urandom);
        n_wstrb = 4'hF;
      end
      aw_now = n_awvalid && n_awready;
      w_now = n_wvalid && n_wready;
      b_now = n_bvalid && n_bready;
      cfg_tick();
      if (aw_now)
        aw_done = 1;
      if (w_now)
        w_done = 1;
      if (aw_done && w_done) begin
        if (issued > received)
          fail("a second write was taken before the first one's response");
        issued++;
        aw_done = 0;
        w_done = 0;
        if (issued == addresses.size()) begin
          n_awvalid = 1'b0;
          n_wvalid = 1'b0;
        end
      end
      if (b_now)
        received++;
      step++;
      if (step > 2000)
        fatal("write burst does not finish");
    end
  endtask

  // rst_n alone, swept over the life of a one-tone segment
  task automatic run_reset_core();
    tone_item_t items[$];
    tone_item_t moderr_items[$];
    logic [31:0] value;
    int next_item;
    int span;
    longint tone_edge;

    // Leave MODERR set and enabled so that a lost status shows on s_irq
    load_case("modulations");
    foreach (case_tones[i])
      if (case_tones[i].set_value[5:4] == 2'd3)
        moderr_items.push_back(case_tones[i]);
    ensure_set(3, moderr_items[0].set_value);
    push_tone(moderr_items[0], 3, 1);
    wait_idle();
    reg_write(IRQ_ENABLE_OFFSET, 32'h2);

    load_case("stream");
    items = case_tones;
    write_case_sets(items);

    measure_lone_latency(items[0], int'(items[0].set_index));
    span = lone_latency + 8;
    next_item = 1;

    note($sformatf("rst_n for 4 cycles at each of %0d offsets around a one-tone segment", span + 4));
    for (int offset = -5; offset < span - 1; offset++) begin
      wait_idle();
      reg_write(CAPTURE_OFFSET, 32'h0);
      tone_edge = cycle + 8;
      fork
        begin
          wait_until_edge(tone_edge - 1);
          push_tone(items[next_item % items.size()], int'(items[next_item % items.size()].set_index), 1);
        end
        begin
          wait_until_edge(tone_edge + offset - 1);
          core_reset(4);

          // First cycle after release: a tone and an access
          push_tone(items[(next_item + 1) % items.size()], int'(items[(next_item + 1) % items.size()].set_index), 1);
          reg_read(IRQ_STATUS_OFFSET, value);
          if (value[1] !== 1'b1)
            fail("IRQ_STATUS.MODERR was lost across rst_n");
        end
      join
      next_item += 2;
      wait_idle();
      reg_read(TONES_OFFSET, value);
      reg_read(SET_OFFSET + 12'(4 * (offset & 3)), value);
    end

    note("rst_n in the middle of a stream with stalls");
    tone_gap_max = 4;
    llr_mode = 1;
    for (int i = 0; i < 400; i++)
      push_tone(items[i], int'(items[i].set_index), items[i].last || i == 399);
    for (int pulse = 0; pulse < 6; pulse++) begin
      repeat ($urandom_range(160, 40)) @(negedge clk);
      core_reset(4);
    end
    wait_idle();
    llr_mode = 0;
    tone_gap_max = 0;
    note($sformatf("%0d beats discarded by the resets", beats_discarded));
    reg_read(IRQ_STATUS_OFFSET, value);
    if (value[1] !== 1'b1)
      fail("IRQ_STATUS.MODERR was lost across rst_n");
    check_status_quiet();
    check_counters();
  endtask

  // cfg_rst_n alone, with the master and the model below reset with it
  task automatic run_reset_cfg();
    tone_item_t items[$];
    tone_item_t plain_items[$];
    tone_item_t segment_items[$];
    logic [31:0] value;
    logic [15:0] address;
    longint start;
    longint beat_edge;
    logic [31:0] old_tones;
    logic [31:0] old_beats;
    logic [31:0] tones_read;
    logic [31:0] beats_read;
    int take;
    longint copy_edge;
    int copy_tones_value;
    int copy_beats_value;
    int decided[3];
    string outcome;
    tone_item_t moderr_items[$];
    longint reset_edge;
    longint planned_edges[$];
    int first_beat;

    load_case("modulations");
    foreach (case_tones[i]) begin
      if (case_tones[i].set_value == SET_RESET_VALUE)
        plain_items.push_back(case_tones[i]);
      if (case_tones[i].set_value[5:4] == 2'd3)
        moderr_items.push_back(case_tones[i]);
    end
    load_case("stream");
    items = case_tones;
    foreach (items[i])
      if (items[i].set_index == 2'd1)
        segment_items.push_back(items[i]);
    south.max_delay = 1;

    note("cfg_rst_n at each offset in a forwarded read, with a segment running across it");
    for (int offset = 0; offset < 24; offset++) begin
      write_case_sets(items);
      wait_idle();

      // Odd offsets open a segment inside the reset, even ones run one across it
      if (offset % 2 == 0) begin
        for (int i = 0; i < 40; i++)
          push_tone(segment_items[(offset * 40 + i) % segment_items.size()], 1, i == 39);
        while (tone_count < 3)
          clk_tick();
      end

      start = cycle;
      fork
        begin
          logic [31:0] read_value;
          logic [1:0] read_response;
          bit read_done;
          address = 16'($urandom);
          address[13:12] = 2'd2;
          axi_read(address, 3'($urandom), read_value, read_response, read_done);
        end
        begin
          repeat (offset) @(negedge clk);
          cfg_rst_n = 1'b0;
          repeat (8) @(negedge clk);

          // Offer the tones in the last low cycle, which is after the sets have reset
          if (offset % 2 == 1)
            for (int i = 0; i < 4; i++)
              push_tone(plain_items[(offset + i) % plain_items.size()], 2, i == 3);
          cfg_rst_n = 1'b1;
        end
      join

      // First cycle after release: reads on both channels and a forwarded write
      fork
        begin
          reg_read(SET_OFFSET + 12'h4, value);
          reg_read(SET_OFFSET + 12'h8, value);
          reg_read(IRQ_ENABLE_OFFSET, value);
        end
        begin
          logic [1:0] write_response;
          bit write_done;
          address = 16'($urandom);
          address[13:12] = 2'd1;
          axi_write(address, 32'($urandom), 4'hF, 3'($urandom), int'($urandom_range(2, 0)) - 1, write_response, write_done);
        end
      join
      wait_idle();
    end

    note("cfg_rst_n at each offset around a LAST event");
    reg_write(IRQ_ENABLE_OFFSET, 32'h3);
    for (int offset = -10; offset <= 6; offset++) begin
      write_case_sets(items);
      reg_write(IRQ_ENABLE_OFFSET, 32'h3);
      clear_irq();
      hold_beat(items[(offset + 10) % items.size()], int'(items[(offset + 10) % items.size()].set_index));
      beat_edge = cycle + 12;
      fork
        release_beats(beat_edge, 1);
        begin
          wait_until_edge(beat_edge + offset - 1);
          cfg_reset(4);
        end
      join
      llr_mode = 0;
      wait_idle();
      reg_read(IRQ_STATUS_OFFSET, value);
      write_case_sets(items);
      hold_beat(items[offset + 11], int'(items[offset + 11].set_index));
      llr_mode = 0;
      wait_idle();
      reg_read(IRQ_STATUS_OFFSET, value);
      if (value[0] !== 1'b1)
        fail("a LAST event after cfg_rst_n did not set IRQ_STATUS");
    end

    // Hold eight beats and let one go on every third clk edge. Seven leave between E + 3 and R + 2 of a 12-cycle
    // reset, none in the last cfg_clk cycle before R + 3, and the eighth, a LAST beat, leaves on R + 3.
    note("LAST and MODERR beats inside a cfg_rst_n of 12 cycles");
    ensure_set(0, SET_RESET_VALUE);
    ensure_set(3, moderr_items[0].set_value);
    clear_irq();
    wait_idle();
    llr_mode = 2;
    llr_ready = 1'b0;
    for (int k = 0; k < 2; k++) begin
      push_tone(plain_items[k % plain_items.size()], 0, 1);
      push_tone(moderr_items[(2 * k) % moderr_items.size()], 3, 0);
      push_tone(moderr_items[(2 * k + 1) % moderr_items.size()], 3, 1);
    end
    push_tone(plain_items[2 % plain_items.size()], 0, 1);
    push_tone(plain_items[3 % plain_items.size()], 0, 1);
    wait_accepted();
    repeat (400) clk_tick();
    if (!llr_valid || expected.size() != 8)
      fatal($sformatf("%0d beats outstanding and llr_valid %0d before the long cfg_rst_n, 8 held beats expected",
                      expected.size(), llr_valid));

    // Drop cfg_rst_n after an unaligned edge, so that E is the next edge
    start = cycle + 2;
    if (is_aligned(start))
      start++;
    wait_until_edge(start);
    reset_edge = start + 1;
    first_beat = beat_edges.size();
    planned_edges.delete();
    for (int k = 0; k < 8; k++)
      planned_edges.push_back(reset_edge + 9 + 3 * k);
    fork
      begin
        cfg_reset(12);

        // Read IRQ_STATUS on R + 3, the first edge that can take it
        reg_read(IRQ_STATUS_OFFSET, value);
        if (last_ar_take_edge != reset_edge + 30)
          fail($sformatf("IRQ_STATUS read taken on edge %0d, not on R + 3 (%0d)", last_ar_take_edge, reset_edge + 30));
        if (value[1:0] !== 2'b00)
          fail($sformatf("IRQ_STATUS is %b on R + 3 of cfg_rst_n, although every LAST and MODERR beat left while the cfg_clk domain was in reset",
                         value[1:0]));
      end
      foreach (planned_edges[k])
        release_beats(planned_edges[k], 1);
    join
    llr_mode = 0;
    if (last_cfg_reset_edge != reset_edge + 28)
      fatal($sformatf("cfg_rst_n held the logic in reset up to edge %0d, not to R + 2 (%0d)", last_cfg_reset_edge,
                      reset_edge + 28));
    if (beat_edges.size() != first_beat + 8)
      fail($sformatf("%0d held beats left during and after the long cfg_rst_n, 8 expected", beat_edges.size() - first_beat));
    else
      foreach (planned_edges[k])
        if (beat_edges[first_beat + k] != planned_edges[k])
          fail($sformatf("held beat %0d left %0d clk edges after E of cfg_rst_n, not %0d", k,
                         beat_edges[first_beat + k] - reset_edge, planned_edges[k] - reset_edge));

    // Check that only the LAST beat on R + 3 shows, on IRQ_STATUS and then on s_irq
    reg_write(IRQ_ENABLE_OFFSET, 32'h2);
    repeat (3) cfg_tick();
    if (s_irq !== 1'b0)
      fail("s_irq is high with MODERR enabled alone, after MODERR beats sent while the cfg_clk domain was in reset");
    reg_read(IRQ_STATUS_OFFSET, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("IRQ_STATUS is %b after the long cfg_rst_n, expected 01 from the LAST beat on R + 3 alone", value[1:0]));
    reg_write(IRQ_ENABLE_OFFSET, 32'h3);
    repeat (3) cfg_tick();
    if (s_irq !== 1'b1)
      fail("s_irq stayed low with LAST enabled, after the LAST beat on R + 3");
    clear_irq();
    reg_write(IRQ_ENABLE_OFFSET, 32'h0);

    // Traffic on set 0 at its reset value, which no reset changes
    note("cfg_rst_n at each offset after CAPTURE and after a claimed write");
    ensure_set(0, SET_RESET_VALUE);
    for (int i = 0; i < 300; i++)
      push_tone(plain_items[i % plain_items.size()], 0, i % 50 == 49);
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          logic [1:0] write_response;
          bit write_done;
          axi_write(register_address(offset % 2 == 0 ? CAPTURE_OFFSET : SET_OFFSET + 12'hC), 32'($urandom), 4'hF,
                    3'd0, 0, write_response, write_done);
        end
        begin
          repeat (offset) @(negedge clk);
          cfg_reset(4);
        end
      join
      reg_read(TONES_OFFSET, value);
      reg_read(BEATS_OFFSET, value);
      reg_read(SET_OFFSET + 12'hC, value);
    end

    // A CAPTURE taken on E + 1 executes on E + 2, and the logic's reset on E + 3 meets its edge S
    note("CAPTURE offered from before E to after E + 2 of cfg_rst_n");
    for (int i = 0; i < 400; i++)
      push_tone(plain_items[i % plain_items.size()], 0, i % 50 == 49);
    for (int k = 0; k < 3; k++)
      decided[k] = 0;
    master_reset_offers = 3;
    for (int delay = 1; delay <= 12; delay++) begin
      reg_write(CAPTURE_OFFSET, 32'($urandom));
      reg_read(TONES_OFFSET, old_tones);
      reg_read(BEATS_OFFSET, old_beats);
      reset_capture_take = -1;

      // Start the write 1 to 6 falling clk edges after cfg_rst_n falls, so that it is first offered on E, E + 1,
      // E + 2 or too late
      fork
        begin
          logic [1:0] write_response;
          bit write_done;
          repeat ((delay - 1) % 6 + 1) @(negedge clk);
          axi_write(register_address(CAPTURE_OFFSET), 32'($urandom), 4'($urandom), 3'($urandom), 0, write_response,
                    write_done);
        end
        cfg_reset(4);
      join
      take = reset_capture_take;
      copy_edge = reset_capture_edge;
      reg_read(TONES_OFFSET, tones_read);
      reg_read(BEATS_OFFSET, beats_read);

      // Compare both copies with the counts before S, or with the old copy where that is allowed
      if (take < 0) begin
        outcome = "not taken";
        if (tones_read !== old_tones || beats_read !== old_beats)
          fail($sformatf("TONES %0d and BEATS %0d with no CAPTURE taken, expected the old copy %0d and %0d",
                         tones_read, beats_read, old_tones, old_beats));
      end else begin
        if (cycle - copy_edge >= HISTORY - 1)
          fatal("counts before the edge S of the CAPTURE are no longer held");
        copy_tones_value = history_tones[(copy_edge - 1) % HISTORY];
        copy_beats_value = history_beats[(copy_edge - 1) % HISTORY];
        if (int'(old_tones) != copy_tones_value || int'(old_beats) != copy_beats_value)
          decided[take]++;
        if (int'(tones_read) == copy_tones_value && int'(beats_read) == copy_beats_value)
          outcome = (tones_read === old_tones && beats_read === old_beats) ? "copy equal to the old one" : "copy made";
        else if (tones_read === old_tones && beats_read === old_beats)
          outcome = "no copy";
        else
          outcome = "wrong copy";
        if (take == 0 && (int'(tones_read) != copy_tones_value || int'(beats_read) != copy_beats_value))
          fail($sformatf("TONES %0d and BEATS %0d after a CAPTURE taken on E, expected %0d and %0d from its edge S",
                         tones_read, beats_read, copy_tones_value, copy_beats_value));
        if (take > 0 && outcome == "wrong copy")
          fail($sformatf("TONES %0d and BEATS %0d after a CAPTURE taken on E + %0d, expected %0d and %0d from S or the old %0d and %0d",
                         tones_read, beats_read, take, copy_tones_value, copy_beats_value, old_tones, old_beats));
        outcome = $sformatf("taken on E + %0d, %s (TONES %0d BEATS %0d, counts before S %0d and %0d)", take, outcome,
                            tones_read, beats_read, copy_tones_value, copy_beats_value);
      end
      note($sformatf("CAPTURE offered from falling edge %0d after cfg_rst_n fell: %s", (delay - 1) % 6 + 1, outcome));

      // Check that the live counts ran on through the reset
      reg_write(CAPTURE_OFFSET, 32'($urandom));
      reg_read(TONES_OFFSET, value);
      reg_read(BEATS_OFFSET, value);
    end
    master_reset_offers = 0;

    // Require both late cases with counts that tell a copy from none
    if (decided[1] == 0 || decided[2] == 0)
      fail($sformatf("CAPTURE taken with new counts %0d times on E + 1 and %0d times on E + 2 of cfg_rst_n, once each expected",
                     decided[1], decided[2]));

    wait_idle();
    south.max_delay = 0;
    check_status_quiet();
    check_counters();
  endtask

  // Both resets at once, from a random state and at random phases
  task automatic both_resets(tone_item_t first_item);
    logic [31:0] value;
    string phase;
    int lead;
    int core_first;
    int cfg_first;
    lead = int'($urandom_range(6, 0)) - 3;
    core_first = (lead < 0) ? -lead : 0;
    cfg_first = (lead > 0) ? lead : 0;
    phase = is_aligned(cycle + 1) ? "an aligned" : "an unaligned";
    note($sformatf("rst_n %0d cycles after cfg_rst_n, from %s edge", lead, phase));
    fork
      begin
        repeat (core_first) @(negedge clk);
        core_reset(4 + int'($urandom_range(1, 0)));
      end
      begin
        repeat (cfg_first) @(negedge clk);
        cfg_reset(4);
      end
    join

    // First cycle after the later release: a tone on set 0 at its reset value and an access
    push_tone(first_item, 0, 1);
    reg_read(ID_OFFSET, value);
  endtask

  bit stop_reads = 0;

  task automatic run_reset_both();
    tone_item_t items[$];
    tone_item_t plain_items[$];
    logic [31:0] value;

    // Run from whatever state the simulator gave before the first reset
    repeat ($urandom_range(30, 3)) @(negedge clk);
    load_case("modulations");
    foreach (case_tones[i])
      if (case_tones[i].set_value == SET_RESET_VALUE)
        plain_items.push_back(case_tones[i]);
    load_case("channels");
    items = case_tones;

    note("both resets from the power-up state");
    both_resets(plain_items[0]);
    foreach (sweep_offsets[i])
      reg_read(sweep_offsets[i], value);
    wait_idle();

    note("both resets in the middle of traffic");
    tone_gap_max = 3;
    llr_mode = 1;
    south.max_delay = 2;
    for (int round = 0; round < 6; round++) begin
      wait_idle();
      write_case_sets(items);
      for (int i = 0; i < items.size(); i++)
        tone_queue.push_back(items[i]);
      stop_reads = 0;
      fork
        begin
          logic [15:0] address;
          logic [1:0] response;
          bit done;
          while (!stop_reads) begin
            address = 16'($urandom);
            address[13:12] = 2'($urandom_range(3, 0));
            address[15:14] = 2'd0;
            if (address[13:12] == 2'd0)
              address[11:0] = 12'h010 + 12'(4 * $urandom_range(3, 0));
            axi_read(address, 3'd0, value, response, done);
          end
        end
        begin
          repeat ($urandom_range(200, 20)) @(negedge clk);

          // Stop the stream so that no segment opens between the two releases with a stale set
          stop_reads = 1;
          tone_queue.delete();
          while (tone_valid)
            clk_tick();
          both_resets(plain_items[(round + 1) % plain_items.size()]);
        end
      join

      // Traffic after the reset must complete and match
      wait_idle();
      write_case_sets(items);
      for (int i = 0; i < 64; i++)
        push_tone(items[i], int'(items[i].set_index), items[i].last || i == 63);
    end
    llr_mode = 0;
    tone_gap_max = 0;
    south.max_delay = 0;
    wait_idle();
    foreach (sweep_offsets[i])
      reg_read(sweep_offsets[i], value);
    check_counters();
  endtask

  // Events on both clock phases, W1C on the edge of a set, CAPTURE in traffic
  task automatic measure_irq_delay(tone_item_t item, int set_index, bit aligned_edge, output int delay);
    longint beat_edge;
    clear_irq();
    repeat (3) cfg_tick();
    hold_beat(item, set_index);
    beat_edge = cycle + 4;
    if (is_aligned(beat_edge) != aligned_edge)
      beat_edge++;
    release_beats(beat_edge, 1);
    repeat (16) clk_tick();
    if (s_irq_rise_edge <= beat_edge)
      fatal("s_irq did not rise after an enabled event");
    delay = int'(s_irq_rise_edge - 2 - beat_edge);
    llr_mode = 0;
    wait_idle();
    clear_irq();
  endtask

  task automatic run_events();
    tone_item_t items[$];
    tone_item_t moderr_items[$];
    logic [31:0] value;
    int delay[2];
    int moderr_delay;
    int write_delay;
    longint write_edge;
    longint beat_edge;
    longint execute_edge;
    bit expect_set;
    string phase_name;

    load_case("modulations");
    foreach (case_tones[i])
      if (case_tones[i].set_value[5:4] == 2'd3)
        moderr_items.push_back(case_tones[i]);
    load_case("stream");
    items = case_tones;
    write_case_sets(items);
    ensure_set(3, moderr_items[0].set_value);
    measure_lone_latency(items[0], int'(items[0].set_index));
    clear_irq();
    reg_write(IRQ_ENABLE_OFFSET, 32'h3);

    note("LAST and MODERR events on aligned and unaligned edges");
    for (int phase = 0; phase < 2; phase++) begin
      measure_irq_delay(items[phase], int'(items[phase].set_index), phase == 1, delay[phase]);
      measure_irq_delay(moderr_items[phase], 3, phase == 1, moderr_delay);
      phase_name = (phase == 1) ? "an aligned" : "an unaligned";
      note($sformatf("event on %s edge sets IRQ_STATUS %0d clk edges later (MODERR %0d)", phase_name, delay[phase],
                     moderr_delay));
      if (moderr_delay != delay[phase])
        fail("MODERR and LAST events take different paths to IRQ_STATUS");
    end
    irq_delay_unaligned = delay[0];
    irq_delay_aligned = delay[1];

    note("pairs of events on neighbouring edges");
    for (int pair = 0; pair < 4; pair++) begin
      llr_mode = 2;
      llr_ready = 1'b0;
      if (pair % 2 == 0) begin
        push_tone(items[pair], int'(items[pair].set_index), 1);
        push_tone(moderr_items[pair], 3, 1);
      end else begin
        push_tone(moderr_items[pair], 3, 1);
        push_tone(items[pair], int'(items[pair].set_index), 1);
      end
      repeat (lone_latency + 40) clk_tick();
      beat_edge = cycle + 3;
      if (is_aligned(beat_edge) != (pair >= 2))
        beat_edge++;
      release_beats(beat_edge, 2);
      llr_mode = 0;
      wait_idle();
      if (last_beat_edge != beat_edge + 1)
        fail($sformatf("held beats left on edges ending %0d, not on %0d and %0d", last_beat_edge, beat_edge, beat_edge + 1));
      repeat (8) clk_tick();
      reg_read(IRQ_STATUS_OFFSET, value);
      if (value[1:0] !== 2'b11)
        fail($sformatf("IRQ_STATUS %b after a LAST and a MODERR event on neighbouring edges", value[1:0]));
      clear_irq();
    end

    note("W1C on the edge before, on and after a hardware set");
    reg_write(IRQ_ENABLE_OFFSET, 32'h1);
    wait_until_edge(cycle + 1 + (is_aligned(cycle + 1) ? 0 : 1));
    write_edge = cycle;
    reg_write(IRQ_STATUS_OFFSET, 32'h1);
    write_delay = int'(last_b_rise_edge - (write_edge + 2));
    note($sformatf("a claimed write executes %0d clk edges after it is taken", write_delay));
    for (int phase = 0; phase < 2; phase++) begin
      for (int shift = -1; shift <= 1; shift++) begin
        hold_beat(items[2 + phase], int'(items[2 + phase].set_index));
        write_edge = cycle + 4 + (is_aligned(cycle + 4) ? 0 : 1);
        beat_edge = write_edge + 2 + write_delay - 2 * shift - delay[phase];
        while (beat_edge < cycle + 4 || is_aligned(beat_edge) != (phase == 1)) begin
          write_edge += 2;
          beat_edge = write_edge + 2 + write_delay - 2 * shift - delay[phase];
        end
        execute_edge = write_edge + 2 + write_delay;
        fork
          begin
            wait_until_edge(write_edge);
            reg_write(IRQ_STATUS_OFFSET, 32'h1);
          end
          release_beats(beat_edge, 1);
        join
        llr_mode = 0;
        wait_idle();
        if (last_b_rise_edge != execute_edge || last_beat_edge != beat_edge)
          fail($sformatf("W1C schedule missed: write executed on %0d (planned %0d), beat on %0d (planned %0d)",
                         last_b_rise_edge, execute_edge, last_beat_edge, beat_edge));
        reg_read(IRQ_STATUS_OFFSET, value);
        expect_set = (shift <= 0);
        phase_name = (phase == 1) ? "an aligned" : "an unaligned";
        if (value[0] !== expect_set)
          fail($sformatf("IRQ_STATUS.LAST is %0d after a W1C %0d cfg_clk cycles after its set on %s edge",
                         value[0], shift, phase_name));
        clear_irq();
      end
    end

    note("CAPTURE while tones and beats are counted");
    write_case_sets(items);
    for (int i = 0; i < 600; i++)
      push_tone(items[i], int'(items[i].set_index), items[i].last || i == 599);
    for (int round = 0; round < 12; round++) begin
      repeat ($urandom_range(9, 0)) @(negedge clk);
      reg_write(CAPTURE_OFFSET, 32'($urandom));
      reg_read(TONES_OFFSET, value);
      reg_read(BEATS_OFFSET, value);
    end
    wait_idle();
    check_status_quiet();
    check_counters();
  endtask

  task automatic run_midwrite();
    tone_item_t items[$];
    tone_item_t segment_items[$];
    tone_item_t item;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint write_edge;
    longint tone_edge;
    int write_delay;

    load_case("midwrite");
    play_case();

    // A segment opening on the edge where a write to its set executes keeps the old value.
    // The new value has IMOD 3, so every beat under it is zero.
    note("segments opening around the edge where a write to their set executes");
    load_case("stream");
    items = case_tones;
    write_case_sets(items);
    old_value = items[0].set_value;
    new_value = old_value | 32'h30;
    foreach (items[i])
      if (items[i].set_value == old_value)
        segment_items.push_back(items[i]);
    wait_until_edge(cycle + 1 + (is_aligned(cycle + 1) ? 0 : 1));
    write_edge = cycle;
    write_set(2, old_value);
    write_delay = int'(last_b_rise_edge - (write_edge + 2));
    for (int delta = -2; delta <= 3; delta++) begin
      write_set(2, old_value);
      wait_idle();
      write_edge = cycle + 4 + (is_aligned(cycle + 4) ? 0 : 1);
      tone_edge = write_edge + 2 + write_delay + delta;
      tone_hold = 1;
      for (int i = 0; i < 3; i++) begin
        item = segment_items[(delta + 2) * 3 + i];
        if (delta > 0) begin
          item.set_value = new_value;
          item.beat = '0;
        end
        push_tone(item, 2, i == 2);
      end
      fork
        begin
          wait_until_edge(write_edge);
          write_set(2, new_value);
        end
        begin
          wait_until_edge(tone_edge - 1);
          tone_hold = 0;
        end
      join
      wait_idle();
      if (last_b_rise_edge != write_edge + 2 + write_delay || last_tone_edge - 2 != tone_edge)
        fail($sformatf("schedule missed: write executed on %0d (planned %0d), first tone on %0d (planned %0d)",
                       last_b_rise_edge, write_edge + 2 + write_delay, last_tone_edge - 2, tone_edge));
    end
    clear_irq();
    check_status_quiet();
    check_counters();
  endtask

  // Split a case into buffer halves by the 256-tone and eight-segment rules
  task automatic split_halves(output int sizes[$]);
    int size;
    int entries;
    sizes.delete();
    size = 0;
    entries = 0;
    foreach (case_tones[i]) begin
      size++;
      if (case_tones[i].last)
        entries++;
      if (size == 256 || entries == 8 || i == case_tones.size() - 1) begin
        sizes.push_back(size);
        size = 0;
        entries = 0;
      end
    end
  endtask

  task automatic run_short();
    localparam int T = (12 + LANES - 1) / LANES;
    int sizes[$];
    int first;
    int l_qr;
    int measured;
    longint cycles;
    longint gap;
    longint spread;

    load_case("short");
    split_halves(sizes);
    play_case();
    cycles = last_beat_edge - first_tone_edge;
    note($sformatf("%0d tones in %0d cycles from the first tone to the last beat, %0d halves",
                   tones_total, cycles, sizes.size()));
    if (beat_edges.size() != case_tones.size())
      fatal($sformatf("%0d beats recorded for %0d tones", beat_edges.size(), case_tones.size()));

    // Check each half at T cycles a tone, and each gap between halves
    measured = -1;
    first = 0;
    foreach (sizes[k]) begin
      spread = beat_edges[first + sizes[k] - 1] - beat_edges[first];
      if (spread > T * (sizes[k] - 1))
        fail($sformatf("half %0d of %0d tones took %0d cycles, more than %0d cycles a tone", k, sizes[k], spread, T));
      if (k + 1 < sizes.size()) begin
        gap = beat_edges[first + sizes[k]] - beat_edges[first + sizes[k] - 1] - T;
        if (2 * sizes[k + 1] + 256 <= T * sizes[k]) begin
          if (gap > 0)
            fail($sformatf("gap of %0d cycles after half %0d (%0d then %0d tones), where the plan has none",
                           gap, k, sizes[k], sizes[k + 1]));
        end else begin
          l_qr = int'(gap) - (2 * sizes[k + 1] - T * sizes[k]);
          note($sformatf("gap of %0d cycles after half %0d (%0d then %0d tones), so L_qr is %0d cycles",
                         gap, k, sizes[k], sizes[k + 1], l_qr));
          if (measured >= 0 && l_qr != measured)
            fail($sformatf("gaps give L_qr of %0d and %0d cycles", measured, l_qr));
          if (l_qr > 256)
            fail("L_qr is above the 256 cycles that the throughput figures assume");
          measured = l_qr;
        end
      end
      first += sizes[k];
    end
    check_counters();
  endtask

  task automatic run_irq();
    tone_item_t items[$];
    tone_item_t moderr_items[$];
    logic [31:0] value;
    longint execute_edge;

    load_case("modulations");
    foreach (case_tones[i])
      if (case_tones[i].set_value[5:4] == 2'd3)
        moderr_items.push_back(case_tones[i]);
    load_case("channels");
    items = case_tones;
    write_case_sets(items);
    ensure_set(3, moderr_items[0].set_value);

    note("n_irq passes through one register");
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      if ($urandom_range(3, 0) == 0)
        n_irq = ~n_irq;
    end
    n_irq = 1'b0;

    note("status set with its enable low, then enabled");
    push_tone(items[0], int'(items[0].set_index), 1);
    wait_idle();
    reg_read(IRQ_STATUS_OFFSET, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("IRQ_STATUS %b after one LAST beat", value[1:0]));
    reg_write(IRQ_ENABLE_OFFSET, 32'h1);
    repeat (4) cfg_tick();
    if (s_irq_rise_edge != last_b_rise_edge + 2)
      fail($sformatf("s_irq rose on edge %0d, one cfg_clk cycle after the enable executed on %0d was expected",
                     s_irq_rise_edge, last_b_rise_edge));
    for (int i = 0; i < 60; i++) begin
      @(negedge clk);
      n_irq = 1'($urandom);
    end
    n_irq = 1'b0;

    note("clear, deassertion latency and read-back");
    repeat (3) cfg_tick();
    reg_write(IRQ_STATUS_OFFSET, 32'h1);
    execute_edge = last_b_rise_edge;
    reg_read(IRQ_STATUS_OFFSET, value);
    if (s_irq !== 1'b0)
      fail("s_irq is still high when the read-back after the clear returns");
    if (s_irq_fall_edge != execute_edge + 2)
      fail($sformatf("s_irq fell after edge %0d, expected %0d (one cycle after the clear executed)",
                     s_irq_fall_edge, execute_edge + 2));
    else
      note("s_irq fell one cfg_clk cycle after the clearing write executed");
    if (last_ar_take_edge < execute_edge + 4)
      fail("read-back taken earlier than two cycles after the clear executed");

    note("n_irq held high across a clear");
    push_tone(items[1], int'(items[1].set_index), 1);
    wait_idle();
    n_irq = 1'b1;
    repeat (3) cfg_tick();
    clear_irq();
    repeat (3) cfg_tick();
    if (s_irq !== 1'b1)
      fail("s_irq fell with n_irq high");
    n_irq = 1'b0;
    repeat (3) cfg_tick();

    note("MODERR enabled alone, strobes on the clear");
    reg_write(IRQ_ENABLE_OFFSET, 32'h2);
    push_tone(items[2], int'(items[2].set_index), 1);
    wait_idle();
    repeat (4) cfg_tick();
    if (s_irq !== 1'b0)
      fail("s_irq rose for LAST with only MODERR enabled");
    push_tone(moderr_items[0], 3, 0);
    push_tone(moderr_items[1], 3, 1);
    wait_idle();
    repeat (4) cfg_tick();
    if (s_irq !== 1'b1)
      fail("s_irq did not rise for MODERR");
    begin
      logic [1:0] response;
      bit done;
      axi_write(register_address(IRQ_STATUS_OFFSET), 32'h3, 4'h0, 3'd0, 0, response, done);
      axi_write(register_address(IRQ_STATUS_OFFSET), 32'h0, 4'hF, 3'd0, 0, response, done);
      axi_write(register_address(IRQ_ENABLE_OFFSET), 32'h0, 4'hE, 3'd0, 0, response, done);
    end
    reg_read(IRQ_STATUS_OFFSET, value);
    if (value[1:0] !== 2'b11)
      fail($sformatf("IRQ_STATUS %b after clears that should not act", value[1:0]));
    reg_write(IRQ_ENABLE_OFFSET, 32'h3);
    reg_write(IRQ_ENABLE_OFFSET, 32'h0);
    repeat (3) cfg_tick();
    reg_write(IRQ_STATUS_OFFSET, 32'h2);
    reg_write(IRQ_ENABLE_OFFSET, 32'h3);
    reg_write(IRQ_STATUS_OFFSET, 32'h1);
    repeat (3) cfg_tick();
    check_status_quiet();
    check_counters();
  endtask

  task automatic run_workload();
    longint cycles;
    int per_ktone;
    load_case("workload");
    play_case();
    cycles = last_beat_edge - first_tone_edge;
    per_ktone = int'(cycles * 1000 / tones_total);
    note($sformatf("%0d tones in %0d cycles", tones_total, cycles));
    $display("FIGURE cycles_per_ktone %0d", per_ktone);
    if (per_ktone > 4018)
      fail($sformatf("sustained rate %0d cycles per 1000 tones is above 4018", per_ktone));
    check_counters();
  endtask

  // Start the selected run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("seed %0d, clk period %0.6f ns", seed, period_ns));

    // The reset run starts from the power-up state with both resets high
    if (test_name == "reset_both") begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else begin
      start_up();
    end

    case (test_name)
      "modulations", "channels", "irq": watchdog_cycles = 10000;
      "axi", "midwrite", "events", "reset_both": watchdog_cycles = 30000;
      "short", "reset_cfg", "backpressure": watchdog_cycles = 60000;
      default: watchdog_cycles = 100000;
    endcase

    case (test_name)
      "modulations": run_modulations();
      "channels": run_channels();
      "backpressure": run_backpressure();
      "axi": run_axi();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_both": run_reset_both();
      "events": run_events();
      "midwrite": run_midwrite();
      "short": run_short();
      "irq": run_irq();
      "workload": run_workload();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk);
    errors += south.errors;
    if (expected.size() != 0)
      fail($sformatf("%0d beats never arrived", expected.size()));
    note($sformatf("%0d tones, %0d beats checked; write response %0d..%0d, read response %0d..%0d cfg_clk cycles",
                   tones_total, beats_total, write_latency_min, write_latency_max, read_latency_min, read_latency_max));
    if (tone_ready_rise >= 0 || axi_ready_rise >= 0)
      note($sformatf("readies rose %0d clk cycles (tone_ready) and %0d cfg_clk cycles (AXI) after R + 2",
                     tone_ready_rise, axi_ready_rise));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
