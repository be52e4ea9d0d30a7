// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and the flop checks, written from the chain file
  `include "chains.svh"

  // A lone 1 behind enough zeros to fill every chain, then a random burst
  localparam int PREFILL = MAX_LENGTH;
  localparam int GAP = 16;
  localparam int BURST = 64;
  localparam int EDGES = PREFILL + 1 + GAP + BURST + MAX_LENGTH;
  localparam int SHOWN = 5;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         tone_valid = 1'b0;
  logic         tone_ready;
  logic [191:0] tone_data = '0;
  logic         tone_last = 1'b0;
  logic [1:0]   tone_set = '0;
  logic         llr_valid;
  logic         llr_ready = 1'b0;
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
  logic         n_bready = 1'b0;
  logic [1:0]   n_bresp;
  logic         n_arvalid = 1'b0;
  logic         n_arready;
  logic [15:0]  n_araddr = '0;
  logic [2:0]   n_arprot = '0;
  logic         n_rvalid;
  logic         n_rready = 1'b0;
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

  // Both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  bit history [CHAINS][EDGES + 1];
  logic [31:0] lfsr [CHAINS];
  int output_errors [CHAINS];
  int flop_errors [CHAINS];
  int failed = 0;

  // Step a chain's own random sequence
  function automatic bit random_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // Compare a flop with the bit shifted into it
  // Flop i of a chain holds the bit that entered i - 1 edges earlier, inverted
  // once for every QN output it passed, its own included.
  task automatic check_flop(int chain, int position, int edge_count, logic value, string name);
    logic expected;
    expected = history[chain][edge_count - position + 1] ^ position[0];
    if (value !== expected) begin
      flop_errors[chain]++;
      if (flop_errors[chain] <= SHOWN) begin
        $display("scan_shift: chain %0d flop %0d (%s) is %b after edge %0d, expected %b",
                 chain, position, name, value, edge_count, expected);
      end
    end
  endtask

  initial begin
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift edges", CHAINS, MAX_LENGTH, EDGES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1d87_2b41 + 32'h9e37_79b9 * (chain + 1);
    end

    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count == PREFILL + 1) begin
          history[chain][edge_count] = 1'b1;
        end else if (edge_count > PREFILL + 1 + GAP && edge_count <= PREFILL + 1 + GAP + BURST) begin
          history[chain][edge_count] = random_bit(chain);
        end else begin
          history[chain][edge_count] = 1'b0;
        end
        scan_in[chain] = history[chain][edge_count];
      end
      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int position;
        length = chain_length(chain);

        // Check the output once the chain is full
        if (edge_count >= length) begin
          logic expected;
          expected = history[chain][edge_count - length + 1] ^ length[0];
          if (scan_out[chain] !== expected) begin
            output_errors[chain]++;
            if (output_errors[chain] <= SHOWN) begin
              $display("scan_shift: chain %0d scan_out is %b after edge %0d, expected %b",
                       chain, scan_out[chain], edge_count, expected);
            end
          end
        end

        // Check the flop that the lone 1 has reached and the one after it
        // Every flop past the 1 still holds zeros, so a flop listed ahead of
        // its real place, or cut off from the flops before it, shows the
        // wrong value here.
        position = edge_count - PREFILL;
        if (position >= 1 && position <= length) begin
          check_position(chain, position, edge_count);
        end
        if (position >= 0 && position < length) begin
          check_position(chain, position + 1, edge_count);
        end
      end
      if (edge_count % 500 == 0) begin
        $display("scan_shift: %0d edges shifted", edge_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (output_errors[chain] == 0 && flop_errors[chain] == 0) begin
        $display("scan_shift: chain %0d on %s, %0d flops, passed", chain, chain_clock(chain), chain_length(chain));
      end else begin
        $display("scan_shift: chain %0d on %s, %0d flops, failed with %0d output and %0d flop errors",
                 chain, chain_clock(chain), chain_length(chain), output_errors[chain], flop_errors[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan_shift: %0d chains passed", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
