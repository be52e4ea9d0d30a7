// AXI4-Lite slave, north edge

module mld_axi_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_next,
  input  logic        cfg_rst_n_sync,

  input  logic        n_awvalid,
  output logic        n_awready,
  input  logic [15:0] n_awaddr,
  input  logic [2:0]  n_awprot,
  input  logic        n_wvalid,
  output logic        n_wready,
  input  logic [31:0] n_wdata,
  input  logic [3:0]  n_wstrb,
  output logic        n_bvalid,
  input  logic        n_bready,
  output logic [1:0]  n_bresp,
  input  logic        n_arvalid,
  output logic        n_arready,
  input  logic [15:0] n_araddr,
  input  logic [2:0]  n_arprot,
  output logic        n_rvalid,
  input  logic        n_rready,
  output logic [31:0] n_rdata,
  output logic [1:0]  n_rresp,

  output logic        local_write,
  output logic [11:2] local_write_addr,
  output logic [31:0] local_write_data,
  output logic [3:0]  local_write_strb,
  output logic [11:2] local_read_addr,
  input  logic [31:0] regs_read_data,
  input  logic [31:0] irq_read_data,

  output logic        forward_write,
  output logic [15:0] forward_awaddr,
  output logic [2:0]  forward_awprot,
  output logic [31:0] forward_wdata,
  output logic [3:0]  forward_wstrb,
  input  logic        forward_bvalid,
  output logic        forward_bready,
  input  logic [1:0]  forward_bresp,
  output logic        forward_read,
  output logic [15:0] forward_araddr,
  output logic [2:0]  forward_arprot,
  input  logic        forward_rvalid,
  output logic        forward_rready,
  input  logic [31:0] forward_rdata,
  input  logic [1:0]  forward_rresp
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  logic        awready_q;
  logic        aw_held;
  logic [15:0] awaddr_q;
  logic [2:0]  awprot_q;
  logic        wready_q;
  logic        w_held;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        b_wait;

  logic        arready_q;
  logic        ar_held;
  logic [15:0] araddr_q;
  logic [2:0]  arprot_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        r_wait;

  logic        write_start;
  logic        write_claimed;
  logic        write_error;
  logic        read_claimed;
  logic        read_error;
  logic        read_local;

  // Capture the request buses while the channel is free. The select comes from the ready
  // flop, so each pin sees one multiplexer before its register.
  always_ff @(posedge cfg_clk) begin
    if (awready_q) begin
      awaddr_q <= n_awaddr;
      awprot_q <= n_awprot;
    end
    if (wready_q) begin
      wdata_q <= n_wdata;
      wstrb_q <= n_wstrb;
    end
    if (arready_q) begin
      araddr_q <= n_araddr;
      arprot_q <= n_arprot;
    end
  end

  // decode the held write
  assign write_start   = aw_held & w_held;
  assign write_claimed = awaddr_q[13:12] == 2'd0;
  assign write_error   = awaddr_q[15:14] != 2'd0;

  assign local_write      = write_start & write_claimed & !write_error;
  assign local_write_addr = awaddr_q[11:2];
  assign local_write_data = wdata_q;
  assign local_write_strb = wstrb_q;

  assign forward_write  = write_start & !write_claimed;
  assign forward_awaddr = {awaddr_q[15:14], awaddr_q[13:12] - 2'd1, awaddr_q[11:0]};
  assign forward_awprot = awprot_q;
  assign forward_wdata  = wdata_q;
  assign forward_wstrb  = wstrb_q;
  assign forward_bready = b_wait;

  // write channel control
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      awready_q <= 1'b1;
      aw_held   <= 1'b0;
      wready_q  <= 1'b1;
      w_held    <= 1'b0;
      bvalid_q  <= 1'b0;
      bresp_q   <= RESP_OKAY;
      b_wait    <= 1'b0;
    end else begin
      // take address and data in either order
      if (awready_q && n_awvalid) begin
        awready_q <= 1'b0;
        aw_held   <= 1'b1;
      end
      if (wready_q && n_wvalid) begin
        wready_q <= 1'b0;
        w_held   <= 1'b1;
      end

      // execute here or send south
      if (write_start) begin
        aw_held <= 1'b0;
        w_held  <= 1'b0;
        if (write_claimed) begin
          bvalid_q <= 1'b1;
          bresp_q  <= write_error ? RESP_DECERR : RESP_OKAY;
        end else begin
          b_wait <= 1'b1;
        end
      end

      // return the south response
      if (b_wait && forward_bvalid) begin
        b_wait   <= 1'b0;
        bvalid_q <= 1'b1;
        bresp_q  <= forward_bresp;
      end

      // reopen both channels after the response
      if (bvalid_q && n_bready) begin
        bvalid_q  <= 1'b0;
        awready_q <= 1'b1;
        wready_q  <= 1'b1;
      end
    end

    // Close the pin flops one edge ahead of the logic's reset. They then drive
    // their pins directly and equal the old flop-and-reset gating in every cycle.
    if (!cfg_rst_n_next) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
    end
  end

  // decode the held read
  assign read_claimed = araddr_q[13:12] == 2'd0;
  assign read_error   = araddr_q[15:14] != 2'd0;
  assign read_local   = ar_held & read_claimed;

  assign local_read_addr = araddr_q[11:2];

  assign forward_read   = ar_held & !read_claimed;
  assign forward_araddr = {araddr_q[15:14], araddr_q[13:12] - 2'd1, araddr_q[11:0]};
  assign forward_arprot = arprot_q;
  assign forward_rready = r_wait;

  // read channel control
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      arready_q <= 1'b1;
      ar_held   <= 1'b0;
      rvalid_q  <= 1'b0;
      rresp_q   <= RESP_OKAY;
      r_wait    <= 1'b0;
    end else begin
      if (arready_q && n_arvalid) begin
        arready_q <= 1'b0;
        ar_held   <= 1'b1;
      end

      if (ar_held) begin
        ar_held <= 1'b0;
        if (read_claimed) begin
          rvalid_q <= 1'b1;
          rresp_q  <= read_error ? RESP_DECERR : RESP_OKAY;
        end else begin
          r_wait <= 1'b1;
        end
      end

      if (r_wait && forward_rvalid) begin
        r_wait   <= 1'b0;
        rvalid_q <= 1'b1;
        rresp_q  <= forward_rresp;
      end

      if (rvalid_q && n_rready) begin
        rvalid_q  <= 1'b0;
        arready_q <= 1'b1;
      end
    end

    // close the pin flops ahead of reset
    if (!cfg_rst_n_next) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
    end
  end

  // read data register
  always_ff @(posedge cfg_clk) begin
    if (read_local) begin
      rdata_q <= read_error ? 32'd0 : regs_read_data | irq_read_data;
    end else if (r_wait && forward_rvalid) begin
      rdata_q <= forward_rdata;
    end
  end

  // drive the north pins from flops
  assign n_awready = awready_q;
  assign n_wready  = wready_q;
  assign n_bvalid  = bvalid_q;
  assign n_bresp   = bresp_q;
  assign n_arready = arready_q;
  assign n_rvalid  = rvalid_q;
  assign n_rdata   = rdata_q;
  assign n_rresp   = rresp_q;

endmodule
