// Model of the instances below

module mld_tb_south
  import mld_tb_pkg::*;
(
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        enable,

  input  logic        s_awvalid,
  output logic        s_awready,
  input  logic [15:0] s_awaddr,
  input  logic        s_wvalid,
  output logic        s_wready,
  output logic        s_bvalid,
  input  logic        s_bready,
  output logic [1:0]  s_bresp,
  input  logic        s_arvalid,
  output logic        s_arready,
  input  logic [15:0] s_araddr,
  output logic        s_rvalid,
  input  logic        s_rready,
  output logic [31:0] s_rdata,
  output logic [1:0]  s_rresp
);

  // Settings and results read by the testbench
  int max_delay = 0;
  int errors = 0;
  int writes = 0;
  int reads = 0;

  // Transaction state
  bit aw_taken = 0;
  bit w_taken = 0;
  bit ar_taken = 0;
  int b_delay = 0;
  int r_delay = 0;
  logic [15:0] aw_address = '0;
  logic [15:0] ar_address = '0;

  // Handshakes and address that the next cfg_clk edge sees
  bit aw_handshake = 0;
  bit w_handshake = 0;
  bit b_handshake = 0;
  bit ar_handshake = 0;
  bit r_handshake = 0;
  logic [15:0] sampled_awaddr = '0;
  logic [15:0] sampled_araddr = '0;

  task automatic report(string message);
    $display("ERROR %0.3f ns: south model: %s", $realtime, message);
    errors++;
  endtask

  function automatic int draw_delay();
    if (max_delay <= 0)
      return 0;
    return int'($urandom_range(max_delay, 0));
  endfunction

  function automatic bit draw_ready();
    if (max_delay <= 0)
      return 1'b1;
    return ($urandom_range(3, 0) != 0);
  endfunction

  initial begin
    s_awready = 1'b0;
    s_wready = 1'b0;
    s_bvalid = 1'b0;
    s_bresp = 2'b00;
    s_arready = 1'b0;
    s_rvalid = 1'b0;
    s_rdata = '0;
    s_rresp = 2'b00;

    forever begin
      @(posedge cfg_clk);
      @(negedge clk);

      // Drop everything while the column's configuration reset is low
      if (!cfg_rst_n || !enable) begin
        aw_taken = 0;
        w_taken = 0;
        ar_taken = 0;
        s_awready = 1'b0;
        s_wready = 1'b0;
        s_bvalid = 1'b0;
        s_arready = 1'b0;
        s_rvalid = 1'b0;
        s_rdata = 32'($urandom);
      end else begin

        // Take requests seen on the last edge
        if (aw_handshake) begin
          aw_taken = 1;
          aw_address = sampled_awaddr;
          writes++;
          if (sampled_awaddr[13:12] == 2'd3)
            report($sformatf("write forwarded with hop count 3 (address %04h)", sampled_awaddr));
        end
        if (w_handshake)
          w_taken = 1;
        if ((aw_handshake || w_handshake) && aw_taken && w_taken)
          b_delay = draw_delay();
        if (ar_handshake) begin
          ar_taken = 1;
          ar_address = sampled_araddr;
          reads++;
          if (sampled_araddr[13:12] == 2'd3)
            report($sformatf("read forwarded with hop count 3 (address %04h)", sampled_araddr));
          r_delay = draw_delay();
        end

        // Retire responses taken on the last edge
        if (b_handshake) begin
          s_bvalid = 1'b0;
          aw_taken = 0;
          w_taken = 0;
        end
        if (r_handshake) begin
          s_rvalid = 1'b0;
          s_rdata = 32'($urandom);
          ar_taken = 0;
        end

        // Flag a second request while one is held
        if (s_awvalid && aw_taken && !b_handshake)
          report($sformatf("s_awvalid offered (address %04h) while a write is outstanding", s_awaddr));
        if (s_wvalid && w_taken && !b_handshake)
          report("s_wvalid offered while a write is outstanding");
        if (s_arvalid && ar_taken && !r_handshake)
          report($sformatf("s_arvalid offered (address %04h) while a read is outstanding", s_araddr));

        // Offer responses
        if (aw_taken && w_taken && !s_bvalid) begin
          if (b_delay == 0) begin
            s_bvalid = 1'b1;
            s_bresp = chain_response(aw_address);
          end else begin
            b_delay--;
          end
        end
        if (ar_taken && !s_rvalid) begin
          if (r_delay == 0) begin
            s_rvalid = 1'b1;
            s_rdata = chain_read_data(ar_address);
            s_rresp = chain_response(ar_address);
          end else begin
            r_delay--;
          end
        end

        // Drive readies for new requests
        s_awready = !aw_taken && draw_ready();
        s_wready = !w_taken && draw_ready();
        s_arready = !ar_taken && draw_ready();
      end

      // Sample what the next edge sees
      aw_handshake = s_awvalid && s_awready;
      w_handshake = s_wvalid && s_wready;
      b_handshake = s_bvalid && s_bready;
      ar_handshake = s_arvalid && s_arready;
      r_handshake = s_rvalid && s_rready;
      sampled_awaddr = s_awaddr;
      sampled_araddr = s_araddr;
    end
  end

endmodule
