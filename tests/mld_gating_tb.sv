// Clock-enable bench of the demapper

module mld_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  string case_name = "gating_spacing";
  string case_path = "";
  int seed = 1;
  longint watchdog_cycles = 100000;
  int errors = 0;

  // Clocks: cfg_clk toggles on every rising clk edge, so that its rising edges fall on every
  // second clk edge

  real period_ns = 0.904225;
  logic clk = 1'b1;
  logic cfg_clk = 1'b1;
  longint cycle = 0;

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

  // The instance, as the bottom one of a column: n_irq and the s_ inputs are low

  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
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
  logic         n_wvalid = 1'b0;
  logic         n_wready;
  logic [31:0]  n_wdata = '0;
  logic [3:0]   n_wstrb = '0;
  logic         n_bvalid;
  logic         n_bready = 1'b1;
  logic [1:0]   n_bresp;
  logic         n_arready;
  logic         n_rvalid;
  logic [31:0]  n_rdata;
  logic [1:0]   n_rresp;
  logic         s_awvalid;
  logic [15:0]  s_awaddr;
  logic [2:0]   s_awprot;
  logic         s_wvalid;
  logic [31:0]  s_wdata;
  logic [3:0]   s_wstrb;
  logic         s_bready;
  logic         s_arvalid;
  logic [15:0]  s_araddr;
  logic [2:0]   s_arprot;
  logic         s_rready;
  logic         s_irq;

  mld dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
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
    .n_awprot(3'b000),
    .n_wvalid(n_wvalid),
    .n_wready(n_wready),
    .n_wdata(n_wdata),
    .n_wstrb(n_wstrb),
    .n_bvalid(n_bvalid),
    .n_bready(n_bready),
    .n_bresp(n_bresp),
    .n_arvalid(1'b0),
    .n_arready(n_arready),
    .n_araddr(16'h0000),
    .n_arprot(3'b000),
    .n_rvalid(n_rvalid),
    .n_rready(1'b1),
    .n_rdata(n_rdata),
    .n_rresp(n_rresp),
    .n_irq(1'b0),
    .s_awvalid(s_awvalid),
    .s_awready(1'b0),
    .s_awaddr(s_awaddr),
    .s_awprot(s_awprot),
    .s_wvalid(s_wvalid),
    .s_wready(1'b0),
    .s_wdata(s_wdata),
    .s_wstrb(s_wstrb),
    .s_bvalid(1'b0),
    .s_bready(s_bready),
    .s_bresp(2'b00),
    .s_arvalid(s_arvalid),
    .s_arready(1'b0),
    .s_araddr(s_araddr),
    .s_arprot(s_arprot),
    .s_rvalid(1'b0),
    .s_rready(s_rready),
    .s_rdata(32'h0000_0000),
    .s_rresp(2'b00),
    .s_irq(s_irq)
  );

  // Reporting

  task automatic note(string message);
    $display("[%0d] %s: %s", cycle, case_name, message);
  endtask

  task automatic stop_fail(string message);
    $display("ERROR [%0d] %s", cycle, message);
    $display("BENCH FAIL: %s: %s", case_name, message);
    $fatal(1, "BENCH FAIL: %s", case_name);
  endtask

  task automatic fail(string message);
    $display("ERROR [%0d] %s", cycle, message);
    errors++;
    if (errors >= 10)
      stop_fail($sformatf("%0d errors, stopped at the tenth", errors));
  endtask

  // The case file

  localparam int CMD_SET = 0;
  localparam int CMD_TONE = 1;
  localparam int CMD_WAIT = 2;
  localparam int CMD_DRAIN = 3;
  localparam int CMD_READY = 4;
  localparam int CMD_RESET = 5;
  localparam int CMD_NOTE = 6;

  localparam int READY_ON = 0;
  localparam int READY_PERIOD = 1;
  localparam int READY_BURST = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_HOLD = 4;

  int           cmd_kind[$];
  int           cmd_a[$];
  int           cmd_b[$];
  logic [31:0]  cmd_value[$];
  string        notes[$];

  logic [191:0] tones[$];
  logic [1:0]   tone_sets[$];
  bit           tone_lasts[$];
  int           tone_lines[$];
  logic [63:0]  beats[$];
  bit           beat_lasts[$];

  int           expect_spacings[$];
  int           expect_discards = 0;

  function automatic void split(string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\n" || line[i] == "\r" || line[i] == "\t") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  task automatic load_case();
    int file;
    int number;
    string line;
    string words[$];
    int index;
    int last;
    logic [31:0] value;
    logic [191:0] data;
    logic [63:0] beat;

    file = $fopen(case_path, "r");
    if (file == 0)
      stop_fail($sformatf("cannot open case file %s", case_path));
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      split(line, words);
      if (words.size() == 0 || words[0][0] == "#")
        continue;
      case (words[0])
        "set": begin
          if ($sscanf(line, "set %d %h", index, value) != 2 || index < 0 || index > 3)
            stop_fail($sformatf("%s line %0d: bad set line", case_path, number));
          cmd_kind.push_back(CMD_SET);
          cmd_a.push_back(index);
          cmd_b.push_back(0);
          cmd_value.push_back(value);
        end
        "tone": begin
          if ($sscanf(line, "tone %d %d %h", index, last, data) != 3 || index < 0 || index > 3)
            stop_fail($sformatf("%s line %0d: bad tone line", case_path, number));
          cmd_kind.push_back(CMD_TONE);
          cmd_a.push_back(tones.size());
          cmd_b.push_back(0);
          cmd_value.push_back('0);
          tones.push_back(data);
          tone_sets.push_back(2'(index));
          tone_lasts.push_back(last != 0);
          tone_lines.push_back(number);
        end
        "wait", "drain": begin
          if (words.size() != 2)
            stop_fail($sformatf("%s line %0d: bad %s line", case_path, number, words[0]));
          cmd_kind.push_back(words[0] == "wait" ? CMD_WAIT : CMD_DRAIN);
          cmd_a.push_back(words[1].atoi());
          cmd_b.push_back(0);
          cmd_value.push_back('0);
        end
        "ready": begin
          cmd_kind.push_back(CMD_READY);
          cmd_a.push_back(words.size() > 2 ? words[2].atoi() : 0);
          cmd_b.push_back(words.size() > 3 ? words[3].atoi() : 0);
          if (words.size() < 2)
            stop_fail($sformatf("%s line %0d: bad ready line", case_path, number));
          case (words[1])
            "on": cmd_value.push_back(READY_ON);
            "period": cmd_value.push_back(READY_PERIOD);
            "burst": cmd_value.push_back(READY_BURST);
            "random": cmd_value.push_back(READY_RANDOM);
            "hold": cmd_value.push_back(READY_HOLD);
            default: stop_fail($sformatf("%s line %0d: unknown ready pattern %s", case_path, number, words[1]));
          endcase
          if ((words[1] == "period" && cmd_a[$] < 1) || (words[1] == "burst" && cmd_b[$] < 1))
            stop_fail($sformatf("%s line %0d: a ready pattern that is never high", case_path, number));
        end
        "reset": begin
          if (words.size() != 3 || words[2].atoi() < 4)
            stop_fail($sformatf("%s line %0d: bad reset line (rst_n must be low on 4 edges at least)", case_path, number));
          cmd_kind.push_back(CMD_RESET);
          cmd_a.push_back(words[1].atoi());
          cmd_b.push_back(words[2].atoi());
          cmd_value.push_back('0);
        end
        "note": begin
          cmd_kind.push_back(CMD_NOTE);
          cmd_a.push_back(notes.size());
          cmd_b.push_back(0);
          cmd_value.push_back('0);
          notes.push_back(line.substr(5, line.len() - 2));
        end
        "expect_spacing": begin
          for (int i = 1; i < words.size(); i++)
            expect_spacings.push_back(words[i].atoi());
        end
        "expect_discards": begin
          expect_discards = words[1].atoi();
        end
        "llr": begin
          if ($sscanf(line, "llr %d %h", last, beat) != 2)
            stop_fail($sformatf("%s line %0d: bad llr line", case_path, number));
          if (beats.size() >= tones.size())
            stop_fail($sformatf("%s line %0d: more beats than tones", case_path, number));
          if (tone_lasts[beats.size()] != (last != 0))
            stop_fail($sformatf("%s line %0d: beat %0d has last %0d but its tone not", case_path, number, beats.size(), last));
          beats.push_back(beat);
          beat_lasts.push_back(last != 0);
        end
        default: stop_fail($sformatf("%s line %0d: unknown line %s", case_path, number, words[0]));
      endcase
    end
    $fclose(file);
    if (tones.size() == 0)
      stop_fail($sformatf("%s holds no tone", case_path));
    if (beats.size() != tones.size())
      stop_fail($sformatf("%s holds %0d tones but %0d beats", case_path, tones.size(), beats.size()));
    if (!tone_lasts[tones.size() - 1])
      stop_fail($sformatf("%s does not end its last segment", case_path));
    note($sformatf("loaded %s: %0d tones, %0d directives", case_path, tones.size(), cmd_kind.size() - tones.size()));
  endtask

  // Judge the ports a quarter period after each falling clk edge, which is what the next rising edge
  // sees. Every ready and valid output comes from a flop, so nothing moves between these samples and
  // the edge.

  bit sync1 = 1;
  bit sync2 = 1;
  bit sync3 = 1;
  bit judging = 0;

  int offered_index = -1;
  bit tone_taken = 0;
  int expected[$];
  int tones_taken = 0;
  int beats_checked = 0;
  int beats_discarded = 0;
  int resets_discarding = 0;
  int resets_seen = 0;
  bit reset_counted = 0;
  longint last_tone_edge = -1;
  longint last_beat_edge = -1;
  longint last_progress = 0;
  bit llr_waiting = 0;
  logic [63:0] llr_held_data = '0;
  bit llr_held_last = 0;
  int tone_spacing[int];
  int beat_spacing[int];
  int max_outstanding = 0;

  task automatic judge();
    longint edge_number;
    bit in_reset;
    int index;
    int spacing;

    edge_number = cycle + 1;
    in_reset = !sync3;
    if (judging) begin
      if (in_reset) begin
        if (tone_ready !== 1'b0)
          fail("tone_ready is high while the clk domain is in reset");
        if (llr_valid !== 1'b0)
          fail("llr_valid is high while the clk domain is in reset");
      end else begin
        if (llr_waiting && (llr_valid !== 1'b1 || llr_data !== llr_held_data || llr_last !== llr_held_last))
          fail($sformatf("offered beat %016h last %0d changed or was withdrawn before its transfer", llr_held_data, llr_held_last));

        // A tone taken on this edge
        if (tone_valid === 1'b1 && tone_ready === 1'b1) begin
          if (offered_index < 0)
            stop_fail("a tone was taken that the bench did not offer");
          expected.push_back(offered_index);
          tone_taken = 1;
          tones_taken++;
          last_progress = edge_number;
          if (last_tone_edge >= 0) begin
            spacing = int'(edge_number - last_tone_edge);
            if (spacing > 64)
              spacing = 65;
            tone_spacing[spacing] = tone_spacing.exists(spacing) ? tone_spacing[spacing] + 1 : 1;
          end
          last_tone_edge = edge_number;
          if (expected.size() > max_outstanding)
            max_outstanding = expected.size();
        end

        // A beat sent on this edge
        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
          last_progress = edge_number;
          if (expected.size() == 0) begin
            fail($sformatf("beat %016h last %0d sent with no tone outstanding", llr_data, llr_last));
          end else begin
            index = expected.pop_front();
            if (llr_data !== beats[index] || llr_last !== beat_lasts[index])
              fail($sformatf("beat of tone %0d (case line %0d, set %0d) is %016h last %0d, the model's is %016h last %0d",
                             index, tone_lines[index], tone_sets[index], llr_data, llr_last, beats[index], beat_lasts[index]));
            beats_checked++;
            if (beats_checked % 500 == 0)
              note($sformatf("%0d beats checked, %0d tones taken", beats_checked, tones_taken));
          end
          if (last_beat_edge >= 0) begin
            spacing = int'(edge_number - last_beat_edge);
            if (spacing > 64)
              spacing = 65;
            beat_spacing[spacing] = beat_spacing.exists(spacing) ? beat_spacing[spacing] + 1 : 1;
          end
          last_beat_edge = edge_number;
        end
        llr_waiting = (llr_valid === 1'b1) && (llr_ready !== 1'b1);
        llr_held_data = llr_data;
        llr_held_last = llr_last;
      end
    end

    // The reset synchronizer: after edge E + 2 the logic is in reset, and every tone taken whose beat
    // has not been sent is discarded
    sync3 = sync2;
    sync2 = sync1;
    sync1 = rst_n;
    if (!sync3) begin
      if (judging && !reset_counted) begin
        resets_seen++;
        if (expected.size() > 0)
          resets_discarding++;
        note($sformatf("rst_n acts: %0d beats discarded", expected.size()));
      end
      reset_counted = 1;
      judging = 1;
      beats_discarded += expected.size();
      expected.delete();
      llr_waiting = 0;
      last_tone_edge = -1;
      last_beat_edge = -1;
    end else begin
      reset_counted = 0;
    end

    if (cycle > watchdog_cycles)
      stop_fail($sformatf("watchdog: run not finished after %0d clk cycles", watchdog_cycles));
    if ((expected.size() > 0 || tone_valid) && edge_number - last_progress > 20000)
      stop_fail($sformatf("no tone taken and no beat sent for 20000 cycles (%0d beats outstanding)", expected.size()));
  endtask

  initial begin
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      judge();
    end
  end

  // Noise on the idle tone port, which the instance must ignore

  always @(negedge clk)
    if (!tone_valid) begin
      tone_data = {6{32'($urandom)}};
      tone_last = 1'($urandom);
      tone_set = 2'($urandom);
    end

  // llr_ready patterns

  int ready_mode = READY_ON;
  int ready_a = 0;
  int ready_b = 0;
  int ready_phase = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_PERIOD: begin
        llr_ready = (ready_phase == 0);
        ready_phase = (ready_phase + 1) % ready_a;
      end
      READY_BURST: begin
        llr_ready = (ready_phase >= ready_a);
        ready_phase = (ready_phase + 1) % (ready_a + ready_b);
      end
      READY_RANDOM:
        llr_ready = (int'($urandom_range(99, 0)) < ready_a);
      READY_HOLD: begin
        if (ready_phase < ready_a) begin
          llr_ready = 1'b0;
          ready_phase++;
        end else begin
          llr_ready = 1'b1;
          ready_mode = READY_ON;
        end
      end
      default:
        llr_ready = 1'b1;
    endcase
  end

  // Drivers; each task starts and ends just after a falling clk edge

  task automatic cfg_tick();
    @(posedge cfg_clk);
    @(negedge clk);
  endtask

  task automatic write_set(int index, logic [31:0] value);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    logic [1:0] response;
    int steps;

    cfg_tick();
    n_awvalid = 1'b1;
    n_awaddr = 16'h0010 + 16'(4 * index);
    n_wvalid = 1'b1;
    n_wdata = value;
    n_wstrb = 4'hF;
    n_bready = 1'b1;
    aw_done = 0;
    w_done = 0;
    steps = 0;
    while (1) begin
      aw_now = n_awvalid && n_awready;
      w_now = n_wvalid && n_wready;
      b_now = aw_done && w_done && n_bvalid;
      response = n_bresp;
      cfg_tick();
      if (aw_now) begin
        aw_done = 1;
        n_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1;
        n_wvalid = 1'b0;
      end
      if (b_now) begin
        if (response !== 2'b00)
          fail($sformatf("write of SET%0d got response %b", index, response));
        return;
      end
      steps++;
      if (steps > 100)
        stop_fail($sformatf("write of SET%0d got no response", index));
    end
  endtask

  task automatic offer_tone(int index, int gap);
    int waited;
    repeat (gap) @(negedge clk);
    offered_index = index;
    tone_data = tones[index];
    tone_last = tone_lasts[index];
    tone_set = tone_sets[index];
    tone_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        stop_fail($sformatf("tone %0d not taken after %0d cycles", index, waited));
    end while (!tone_taken);
    tone_taken = 0;
    tone_valid = 1'b0;
    offered_index = -1;
  endtask

  task automatic drain(int idle);
    int waited;
    waited = 0;
    while (expected.size() > 0 || llr_valid === 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        stop_fail($sformatf("drain: %0d beats still outstanding after %0d cycles", expected.size(), waited));
    end
    repeat (idle) @(negedge clk);
  endtask

  task automatic core_reset(int delay, int length);
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic set_ready(int mode, int a, int b);
    ready_mode = mode;
    ready_a = a;
    ready_b = b;
    ready_phase = 0;
  endtask

  task automatic play();
    int gap;
    gap = 0;
    foreach (cmd_kind[i]) begin
      case (cmd_kind[i])
        CMD_SET: write_set(cmd_a[i], cmd_value[i]);
        CMD_WAIT: gap = cmd_a[i];
        CMD_TONE: begin
          offer_tone(cmd_a[i], gap);
          gap = 0;
        end
        CMD_DRAIN: drain(cmd_a[i]);
        CMD_READY: set_ready(int'(cmd_value[i]), cmd_a[i], cmd_b[i]);
        CMD_RESET: core_reset(cmd_a[i], cmd_b[i]);
        CMD_NOTE: note($sformatf("%s (%0d tones taken, %0d beats checked)", notes[cmd_a[i]], tones_taken, beats_checked));
        default: stop_fail("bad command");
      endcase
    end
  endtask

  function automatic string histogram(int counts[int]);
    string text;
    text = "";
    foreach (counts[spacing])
      text = {text, $sformatf(" %s%0d:%0d", spacing > 64 ? ">" : "", spacing > 64 ? 64 : spacing, counts[spacing])};
    return text;
  endfunction

  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("case_file=%s", case_path))
      case_path = {"tests/cases/", case_name, ".txt"};
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    note($sformatf("seed %0d, clk period %0.6f ns", seed, period_ns));
    load_case();

    // Both resets from the start
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (16) @(negedge clk);

    play();
    set_ready(READY_ON, 0, 0);
    drain(100);

    // Summary and the checks of the whole run
    note($sformatf("accepted-tone spacing (cycles:count):%s", histogram(tone_spacing)));
    note($sformatf("beat spacing (cycles:count):%s", histogram(beat_spacing)));
    note($sformatf("%0d tones taken, %0d beats checked, %0d discarded by %0d of %0d resets, at most %0d beats outstanding",
                   tones_taken, beats_checked, beats_discarded, resets_discarding, resets_seen, max_outstanding));
    if (tones_taken != tones.size())
      fail($sformatf("%0d tones taken of the %0d in the file", tones_taken, tones.size()));
    if (beats_checked + beats_discarded != tones_taken)
      fail($sformatf("%0d beats checked and %0d discarded for %0d tones", beats_checked, beats_discarded, tones_taken));
    if (expected.size() != 0)
      fail($sformatf("%0d beats never arrived", expected.size()));
    foreach (expect_spacings[i])
      if (!tone_spacing.exists(expect_spacings[i]))
        fail($sformatf("stimulus: no two tones were taken %0d cycles apart", expect_spacings[i]));
    if (resets_discarding < expect_discards)
      fail($sformatf("stimulus: %0d resets discarded beats, fewer than %0d", resets_discarding, expect_discards));

    if (errors != 0)
      stop_fail($sformatf("%0d errors", errors));
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
