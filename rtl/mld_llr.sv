// Demapper LLR unit

module mld_llr #(
  parameter int LATENCY = 14
) (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         test_mode,

  input  logic         tone_valid,
  input  logic [1:0]   tone_smod,
  input  logic [1:0]   tone_imod,
  input  logic [2:0]   tone_shift,
  input  logic         tone_last,

  input  logic [159:0] best0,
  input  logic [159:0] best1,

  output logic         out_valid,
  output logic [63:0]  out_llr,
  output logic         out_last,
  output logic         out_moderr
);

  // The minima of a tone are final LATENCY - 1 cycles after its dm_valid,
  // and the beat is registered one cycle later. The tone's settings wait in
  // a delay line until then.
  localparam int WAIT = LATENCY - 1;

  // subtract two 20-bit minima with Brent-Kung carries
  function automatic logic [20:0] difference(input logic [19:0] one, input logic [19:0] zero);
    logic [20:0] a;
    logic [20:0] b;
    logic [21:0] generate_bit;
    logic [21:0] propagate_bit;
    logic [21:0] half_sum;
    logic [20:0] result;
    a = {1'b0, one};
    b = ~{1'b0, zero};
    generate_bit[0] = 1'b1;
    propagate_bit[0] = 1'b0;
    for (int j = 0; j < 21; j++) begin
      generate_bit[j + 1] = a[j] & b[j];
      propagate_bit[j + 1] = a[j] ^ b[j];
    end
    half_sum = propagate_bit;
    for (int d = 1; d < 22; d = d * 2) begin
      for (int j = 2 * d - 1; j < 22; j += 2 * d) begin
        generate_bit[j] = generate_bit[j] | (propagate_bit[j] & generate_bit[j - d]);
        propagate_bit[j] = propagate_bit[j] & propagate_bit[j - d];
      end
    end
    for (int d = 8; d >= 1; d = d / 2) begin
      for (int j = 3 * d - 1; j < 22; j += 2 * d) begin
        generate_bit[j] = generate_bit[j] | (propagate_bit[j] & generate_bit[j - d]);
        propagate_bit[j] = propagate_bit[j] & propagate_bit[j - d];
      end
    end
    for (int j = 0; j < 21; j++) begin
      result[j] = half_sum[j + 1] ^ generate_bit[j];
    end
    return result;
  endfunction

  // gate the unit
  logic          llr_clk;
  logic [WAIT:1] valid_q;

  mld_clock_gate u_gate (
    .clk        (clk),
    .enable     (tone_valid | (|valid_q)),
    .test_enable(test_mode),
    .gated_clk  (llr_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_q <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[WAIT-1:1], tone_valid};
      out_valid <= valid_q[WAIT];
    end
  end

  // delay the settings of the tones in flight
  logic [6:0] setting_q [1:WAIT];

  always_ff @(posedge llr_clk) begin
    setting_q[1] <= {tone_last, tone_imod == 2'd3, tone_shift, tone_smod};
    for (int k = 2; k <= WAIT; k++) begin
      setting_q[k] <= setting_q[k - 1];
    end
  end

  // Round half away from zero after the shift: the quotient q = d >> s gains
  // one when bit s - 1 of d is set, and for a negative d only when a lower
  // bit is set too. Saturation to +-127 then needs only q and that increment.
  logic [1:0] smod;
  logic [2:0] shift;
  logic       moderr;
  logic       last;
  logic [7:0] llr [8];

  assign {last, moderr, shift, smod} = setting_q[WAIT];

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic signed [20:0] delta;
    logic signed [20:0] quotient;
    logic [20:0]        below;
    logic               half;
    logic               rest;
    logic               increment;
    logic               high;
    logic               low;
    logic               used;

    assign delta = difference(best1[20*b +: 20], best0[20*b +: 20]);
    assign quotient = delta >>> shift;
    assign below = delta & ~(21'h1FFFFF << shift);
    assign half = (shift != 3'd0) && below[5'(shift) - 5'd1];
    assign rest = (below & ~(21'h1FFFFF << (shift - 3'd1))) != 21'd0;
    assign increment = half & (!delta[20] | rest);
    assign high = !quotient[20] && ((|quotient[19:7]) || (&quotient[6:0]));
    assign low = quotient[20] && (!(&quotient[19:7]) || !(|quotient[6:0]));
    assign used = (b / 2) <= int'(smod) && !moderr;
    assign llr[b] = !used ? 8'd0 : high ? 8'd127 : low ? 8'h81 : quotient[7:0] + 8'(increment);
  end

  always_ff @(posedge llr_clk) begin
    for (int b = 0; b < 8; b++) begin
      out_llr[8*b +: 8] <= llr[b];
    end
    out_last <= last;
    out_moderr <= moderr;
  end

endmodule
