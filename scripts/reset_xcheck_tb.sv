// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CHECK_CYCLES = 128;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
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
  logic         s_awready = 1'b0;
  logic [15:0]  s_awaddr;
  logic [2:0]   s_awprot;
  logic         s_wvalid;
  logic         s_wready = 1'b0;
  logic [31:0]  s_wdata;
  logic [3:0]   s_wstrb;
  logic         s_bvalid = 1'b0;
  logic         s_bready;
  logic [1:0]   s_bresp = '0;
  logic         s_arvalid;
  logic         s_arready = 1'b0;
  logic [15:0]  s_araddr;
  logic [2:0]   s_arprot;
  logic         s_rvalid = 1'b0;
  logic         s_rready;
  logic [31:0]  s_rdata = '0;
  logic [1:0]   s_rresp = '0;
  logic         s_irq;

  mld dut (.*);

  // Clocks at 2:1 with rising edges aligned
  always #5 clk = ~clk;
  always #10 cfg_clk = ~cfg_clk;

  int reset_cycles = 4;
  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;
  int unknown_count = 0;
  int unknown_outputs = 0;
  int checked_cycles = 0;

  // Count unknown bits and name each one the first time
  bit reported [64];

  task automatic report(input int index, input string name, input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        unknown_count++;
        if (!reported[index + i]) begin
          reported[index + i] = 1'b1;
          unknown_outputs++;
          if (width > 1) begin
            $display("reset_xcheck: %0d ns %s[%0d] is %b", $time, name, i, value[i]);
          end else begin
            $display("reset_xcheck: %0d ns %s is %b", $time, name, value[i]);
          end
        end
      end
    end
  endtask

  // Check in the middle of each core clock cycle
  always @(negedge clk) begin
    if (core_checked) begin
      report(0, "tone_ready", tone_ready, 1);
      report(1, "llr_valid", llr_valid, 1);
      report(2, "llr_last", llr_last, 1);
    end
    if (cfg_checked) begin
      report(3, "n_awready", n_awready, 1);
      report(4, "n_wready", n_wready, 1);
      report(5, "n_bvalid", n_bvalid, 1);
      report(6, "n_bresp", n_bresp, 2);
      report(8, "n_arready", n_arready, 1);
      report(9, "n_rvalid", n_rvalid, 1);
      report(10, "n_rresp", n_rresp, 2);
      report(12, "s_awvalid", s_awvalid, 1);
      report(13, "s_wvalid", s_wvalid, 1);
      report(14, "s_bready", s_bready, 1);
      report(15, "s_arvalid", s_arvalid, 1);
      report(16, "s_rready", s_rready, 1);
      report(17, "s_irq", s_irq, 1);
    end
    if (core_checked && cfg_checked) begin
      report(18, "scan_out", scan_out, 16);
      checked_cycles++;
    end
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("reset_xcheck: both resets low from 0 ns for %0d cycles of their own clock", reset_cycles);
    fork
      // Release rst_n after its cycles
      begin
        repeat (reset_cycles) @(posedge clk);
        #1;
        core_checked = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset_xcheck: %0d ns rst_n released, core outputs checked from here", $time);
      end

      // Release cfg_rst_n after its cycles
      begin
        repeat (reset_cycles) @(posedge cfg_clk);
        #1;
        cfg_checked = 1'b1;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        $display("reset_xcheck: %0d ns cfg_rst_n released, configuration outputs checked from here", $time);
      end
    join

    // Run on after both releases
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    $display("reset_xcheck: %0d cycles checked after both releases", checked_cycles);
    if (unknown_count == 0) begin
      $display("reset_xcheck: PASS");
    end else begin
      $display("reset_xcheck: FAIL, %0d unknown bits in %0d outputs over the checked cycles", unknown_count, unknown_outputs);
    end
    $finish;
  end

endmodule
