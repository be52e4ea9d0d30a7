// AXI4-Lite register slice, south edge

module mld_axi_slice (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_next,
  input  logic        cfg_rst_n_sync,

  input  logic        forward_write,
  input  logic [15:0] forward_awaddr,
  input  logic [2:0]  forward_awprot,
  input  logic [31:0] forward_wdata,
  input  logic [3:0]  forward_wstrb,
  output logic        forward_bvalid,
  input  logic        forward_bready,
  output logic [1:0]  forward_bresp,
  input  logic        forward_read,
  input  logic [15:0] forward_araddr,
  input  logic [2:0]  forward_arprot,
  output logic        forward_rvalid,
  input  logic        forward_rready,
  output logic [31:0] forward_rdata,
  output logic [1:0]  forward_rresp,

  output logic        s_awvalid,
  input  logic        s_awready,
  output logic [15:0] s_awaddr,
  output logic [2:0]  s_awprot,
  output logic        s_wvalid,
  input  logic        s_wready,
  output logic [31:0] s_wdata,
  output logic [3:0]  s_wstrb,
  input  logic        s_bvalid,
  output logic        s_bready,
  input  logic [1:0]  s_bresp,
  output logic        s_arvalid,
  input  logic        s_arready,
  output logic [15:0] s_araddr,
  output logic [2:0]  s_arprot,
  input  logic        s_rvalid,
  output logic        s_rready,
  input  logic [31:0] s_rdata,
  input  logic [1:0]  s_rresp
);

  logic        awvalid_q;
  logic [15:0] awaddr_q;
  logic [2:0]  awprot_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        bready_q;
  logic [1:0]  bresp_q;
  logic        arvalid_q;
  logic [15:0] araddr_q;
  logic [2:0]  arprot_q;
  logic        rready_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  // load outgoing requests
  always_ff @(posedge cfg_clk) begin
    if (forward_write) begin
      awaddr_q <= forward_awaddr;
      awprot_q <= forward_awprot;
      wdata_q  <= forward_wdata;
      wstrb_q  <= forward_wstrb;
    end
    if (forward_read) begin
      araddr_q <= forward_araddr;
      arprot_q <= forward_arprot;
    end
  end

  // capture responses while empty
  always_ff @(posedge cfg_clk) begin
    if (bready_q) begin
      bresp_q <= s_bresp;
    end
    if (rready_q) begin
      rdata_q <= s_rdata;
      rresp_q <= s_rresp;
    end
  end

  // handshake state
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      bready_q  <= 1'b1;
      arvalid_q <= 1'b0;
      rready_q  <= 1'b1;
    end else begin
      // send address and data together, each leaves on its own handshake
      if (forward_write) begin
        awvalid_q <= 1'b1;
        wvalid_q  <= 1'b1;
      end
      if (awvalid_q && s_awready) begin
        awvalid_q <= 1'b0;
      end
      if (wvalid_q && s_wready) begin
        wvalid_q <= 1'b0;
      end

      // hold one write response until the slave takes it
      if (bready_q && s_bvalid) begin
        bready_q <= 1'b0;
      end
      if (!bready_q && forward_bready) begin
        bready_q <= 1'b1;
      end

      if (forward_read) begin
        arvalid_q <= 1'b1;
      end
      if (arvalid_q && s_arready) begin
        arvalid_q <= 1'b0;
      end

      if (rready_q && s_rvalid) begin
        rready_q <= 1'b0;
      end
      if (!rready_q && forward_rready) begin
        rready_q <= 1'b1;
      end
    end

    // Close the pin flops one edge ahead of the logic's reset, so that each
    // pin comes straight from its flop.
    if (!cfg_rst_n_next) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      bready_q  <= 1'b0;
      arvalid_q <= 1'b0;
      rready_q  <= 1'b0;
    end
  end

  assign forward_bvalid = !bready_q;
  assign forward_bresp  = bresp_q;
  assign forward_rvalid = !rready_q;
  assign forward_rdata  = rdata_q;
  assign forward_rresp  = rresp_q;

  // drive the south pins from flops
  assign s_awvalid = awvalid_q;
  assign s_awaddr  = awaddr_q;
  assign s_awprot  = awprot_q;
  assign s_wvalid  = wvalid_q;
  assign s_wdata   = wdata_q;
  assign s_wstrb   = wstrb_q;
  assign s_bready  = bready_q;
  assign s_arvalid = arvalid_q;
  assign s_araddr  = araddr_q;
  assign s_arprot  = arprot_q;
  assign s_rready  = rready_q;

endmodule
