// Configuration and status registers

module mld_regs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n_sync,
  input  logic         cfg_rst_n_sync,

  input  logic         write,
  input  logic [11:2]  write_addr,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strb,
  input  logic [11:2]  read_addr,
  output logic [31:0]  read_data,

  input  logic         event_tone,
  input  logic         event_beat,
  input  logic         event_last,
  input  logic         event_moderr,
  output logic [1:0]   irq_event,

  output logic [107:0] set_cfg
);

  localparam logic [11:0] OFFSET_ID      = 12'h000;
  localparam logic [11:0] OFFSET_STATUS  = 12'h004;
  localparam logic [11:0] OFFSET_SET0    = 12'h010;
  localparam logic [11:0] OFFSET_SET1    = 12'h014;
  localparam logic [11:0] OFFSET_SET2    = 12'h018;
  localparam logic [11:0] OFFSET_SET3    = 12'h01C;
  localparam logic [11:0] OFFSET_CAPTURE = 12'h030;
  localparam logic [11:0] OFFSET_TONES   = 12'h034;
  localparam logic [11:0] OFFSET_BEATS   = 12'h038;

  localparam logic [7:0]  VERSION    = 8'h01;
  localparam logic [7:0]  LANE_COUNT = 8'(LANES);
  localparam logic [26:0] SET_RESET  = {20'hFFFFF, 3'd0, 2'd0, 2'd0};

  logic [11:0]       write_offset;
  logic [11:0]       read_offset;
  logic [26:0]       set_q [4];
  logic [31:0]       set_word [4];
  logic              capture;
  logic              cfg_toggle;
  logic              cfg_running;

  logic              toggle_seen;
  logic              aligned;
  logic              pending_restart;
  logic [1:0]        pending;
  logic [31:0]       tones_count;
  logic [31:0]       beats_count;
  logic [31:0]       tones_next;
  logic [31:0]       beats_next;
  logic [31:0]       tones_copy;
  logic [31:0]       beats_copy;
  logic              busy;

  assign write_offset = {write_addr, 2'b00};
  assign read_offset  = {read_addr, 2'b00};

  // write the four configuration sets by byte
  for (genvar k = 0; k < 4; k++) begin : set_register
    logic select;

    assign select = write && write_offset == OFFSET_SET0 + 12'(4 * k);

    always_ff @(posedge cfg_clk) begin
      if (!cfg_rst_n_sync) begin
        set_q[k] <= SET_RESET;
      end else if (select) begin
        if (write_strb[0]) begin
          set_q[k][1:0] <= write_data[1:0];
          set_q[k][3:2] <= write_data[5:4];
        end
        if (write_strb[1]) begin
          set_q[k][6:4]  <= write_data[10:8];
          set_q[k][10:7] <= write_data[15:12];
        end
        if (write_strb[2]) begin
          set_q[k][18:11] <= write_data[23:16];
        end
        if (write_strb[3]) begin
          set_q[k][26:19] <= write_data[31:24];
        end
      end
    end

    assign set_cfg[27 * k +: 27] = set_q[k];
    assign set_word[k] = {set_q[k][26:7], 1'b0, set_q[k][6:4], 2'b00, set_q[k][3:2], 2'b00, set_q[k][1:0]};
  end

  // strobe CAPTURE for one cfg_clk cycle
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      capture <= 1'b0;
    end else begin
      capture <= write && write_offset == OFFSET_CAPTURE;
    end
  end

  // toggle once per cfg_clk cycle
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      cfg_toggle  <= 1'b0;
      cfg_running <= 1'b0;
    end else begin
      cfg_toggle  <= !cfg_toggle;
      cfg_running <= 1'b1;
    end
  end

  // These two flops have no reset, so the phase stays right through a reset of the clk
  // domain alone. They settle two clk edges after cfg_toggle leaves its reset.
  always_ff @(posedge clk) begin
    toggle_seen <= cfg_toggle;
    aligned     <= cfg_toggle != toggle_seen;
  end

  // Restart the pending events at every edge that cfg_clk samples them. The phase flag
  // misses the first such edge after a cfg_clk reset, so cfg_running stands in for it
  // until the toggle runs.
  assign pending_restart = aligned | !cfg_running;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pending <= 2'b00;
    end else if (pending_restart) begin
      pending <= {event_moderr, event_last};
    end else begin
      pending <= pending | {event_moderr, event_last};
    end
  end

  assign irq_event = pending;

  // count tones and beats
  assign tones_next = tones_count + {31'd0, event_tone};
  assign beats_next = beats_count + {31'd0, event_beat};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tones_count <= 32'd0;
      beats_count <= 32'd0;
      tones_copy  <= 32'd0;
      beats_copy  <= 32'd0;
      busy        <= 1'b0;
    end else begin
      tones_count <= tones_next;
      beats_count <= beats_next;
      busy        <= tones_next != beats_next;
      if (aligned && capture) begin
        tones_copy <= tones_next;
        beats_copy <= beats_next;
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_data = 32'd0;
    case (read_offset)
      OFFSET_ID: begin
        read_data = {16'h4D4C, LANE_COUNT, VERSION};
      end
      OFFSET_STATUS: begin
        read_data = {31'd0, busy};
      end
      OFFSET_SET0: begin
        read_data = set_word[0];
      end
      OFFSET_SET1: begin
        read_data = set_word[1];
      end
      OFFSET_SET2: begin
        read_data = set_word[2];
      end
      OFFSET_SET3: begin
        read_data = set_word[3];
      end
      OFFSET_TONES: begin
        read_data = tones_copy;
      end
      OFFSET_BEATS: begin
        read_data = beats_copy;
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

endmodule
