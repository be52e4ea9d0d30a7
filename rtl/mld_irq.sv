// Interrupt status and chain

module mld_irq (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_sync,

  input  logic        write,
  input  logic [11:2] write_addr,
  input  logic [1:0]  write_data,
  input  logic        write_strb,
  input  logic [11:2] read_addr,
  output logic [31:0] read_data,

  input  logic [1:0]  irq_event,
  input  logic        n_irq,
  output logic        s_irq
);

  localparam logic [11:0] OFFSET_IRQ_STATUS = 12'h020;
  localparam logic [11:0] OFFSET_IRQ_ENABLE = 12'h024;

  logic [11:0] write_offset;
  logic [11:0] read_offset;
  logic [1:0]  status;
  logic [1:0]  enable;
  logic [1:0]  clear;
  logic        s_irq_q;

  assign write_offset = {write_addr, 2'b00};
  assign read_offset  = {read_addr, 2'b00};

  // clear by writing ones, a set on the same edge wins
  assign clear = write && write_strb && write_offset == OFFSET_IRQ_STATUS ? write_data : 2'b00;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      status <= 2'b00;
      enable <= 2'b00;
    end else begin
      status <= (status & ~clear) | irq_event;
      if (write && write_strb && write_offset == OFFSET_IRQ_ENABLE) begin
        enable <= write_data;
      end
    end
  end

  // chain the interrupt south
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      s_irq_q <= 1'b0;
    end else begin
      s_irq_q <= n_irq | (|(status & enable));
    end
  end

  assign s_irq = s_irq_q;

  always_comb begin
    read_data = 32'd0;
    case (read_offset)
      OFFSET_IRQ_STATUS: begin
        read_data = {30'd0, status};
      end
      OFFSET_IRQ_ENABLE: begin
        read_data = {30'd0, enable};
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

endmodule
