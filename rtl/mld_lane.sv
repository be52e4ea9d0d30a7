// Demapper lane

module mld_lane #(
  parameter int T = 3
) (
  input  logic           clk,
  input  logic           rst_n_sync,
  input  logic           test_mode,

  input  logic           start,
  input  logic [8*T-1:0] slots,
  input  logic [1:0]     smod,
  input  logic [63:0]    z,
  input  logic [75:0]    r22,
  input  logic [151:0]   r12,
  input  logic [75:0]    r11_low,
  input  logic [159:0]   r11,
  input  logic [19:0]    radius,

  output logic           out_valid,
  output logic           out_first,
  output logic [159:0]   out_m0,
  output logic [159:0]   out_m1
);

  localparam int PW = (T > 2) ? 2 : 1;

  // Reduce up to 24 rows to a sum row and a carry row, {carry, sum}, by
  // levels of 3:2 compressors.
  function automatic logic [47:0] compress(input logic [575:0] rows, input int count);
    logic [575:0] level;
    logic [575:0] next;
    int          remaining;
    int          out;
    level = rows;
    next = rows;
    remaining = count;
    while (remaining > 2) begin
      out = 0;
      for (int g = 0; g < remaining; g += 3) begin
        if (g + 2 < remaining) begin
          next[24 * out +: 24] = level[24 * g +: 24] ^ level[24 * (g + 1) +: 24] ^ level[24 * (g + 2) +: 24];
          next[24 * (out + 1) +: 24] = ((level[24 * g +: 24] & level[24 * (g + 1) +: 24]) | (level[24 * g +: 24] & level[24 * (g + 2) +: 24]) | (level[24 * (g + 1) +: 24] & level[24 * (g + 2) +: 24])) << 1;
          out = out + 2;
        end else begin
          for (int r = g; r < remaining; r++) begin
            next[24 * out +: 24] = level[24 * r +: 24];
            out = out + 1;
          end
        end
      end
      level = next;
      remaining = out;
    end
    return level[47:0];
  endfunction

  // Add up to 24 rows. The lane arithmetic is written out as carry-save rows
  // and a Brent-Kung final adder instead of operators, because the lanes hold
  // most of the adders of the block and this form needs far fewer cells than
  // the prefix adders that operators map to, at nearly the same delay.
  function automatic logic [23:0] add_rows(input logic [575:0] rows, input int count, input logic carry_in);
    logic [47:0] pair;
    logic [24:0] generate_bit;
    logic [24:0] propagate_bit;
    logic [24:0] half_sum;
    logic [23:0] sum;
    pair = compress(rows, count);
    generate_bit[0] = carry_in;
    propagate_bit[0] = 1'b0;
    for (int j = 0; j < 24; j++) begin
      generate_bit[j + 1] = pair[j] & pair[24 + j];
      propagate_bit[j + 1] = pair[j] ^ pair[24 + j];
    end
    half_sum = propagate_bit;

    // combine spans level_negative, then fill in the carries between them
    for (int d = 1; d < 25; d = d * 2) begin
      for (int j = 2 * d - 1; j < 25; j += 2 * d) begin
        generate_bit[j] = generate_bit[j] | (propagate_bit[j] & generate_bit[j - d]);
        propagate_bit[j] = propagate_bit[j] & propagate_bit[j - d];
      end
    end
    for (int d = 8; d >= 1; d = d / 2) begin
      for (int j = 3 * d - 1; j < 25; j += 2 * d) begin
        generate_bit[j] = generate_bit[j] | (propagate_bit[j] & generate_bit[j - d]);
        propagate_bit[j] = propagate_bit[j] & propagate_bit[j - d];
      end
    end

    for (int j = 0; j < 24; j++) begin
      sum[j] = half_sum[j + 1] ^ generate_bit[j];
    end
    return sum;
  endfunction

  // compute one bit of the sum of up to 24 rows
  function automatic logic sum_bit(input logic [575:0] rows, input int count, input int position);
    logic [47:0] pair;
    logic        carry;
    pair = compress(rows, count);
    carry = 1'b0;
    for (int j = 0; j < position; j++) begin
      carry = (pair[j] & pair[24 + j]) | (carry & (pair[j] ^ pair[24 + j]));
    end
    return pair[position] ^ pair[24 + position] ^ carry;
  endfunction

  // add two words and a carry
  function automatic logic [23:0] add(input logic [23:0] a, input logic [23:0] b, input logic carry_in);
    logic [575:0] rows;
    rows = '0;
    rows[23:0] = a;
    rows[47:24] = b;
    return add_rows(rows, 2, carry_in);
  endfunction

  // compare unsigned words by the carry out of a + ~b + 1
  function automatic logic at_least(input logic [23:0] a, input logic [23:0] b);
    logic carry;
    carry = 1'b1;
    for (int j = 0; j < 24; j++) begin
      carry = (a[j] & !b[j]) | (carry & (a[j] | !b[j]));
    end
    return carry;
  endfunction

  // Form row i of the square of a clipped residual. The residual comes as a
  // magnitude m and a one's complement flag c, and (m + c)^2 = m^2 + c (2m + 1)
  // needs no incrementer.
  function automatic logic [23:0] square_row(input logic [10:0] clipped, input int i);
    logic [9:0] m;
    logic       c;
    c = clipped[10];
    m = c ? ~clipped[9:0] : clipped[9:0];
    if (i < 10) begin
      return (24'(m[i]) << (2 * i)) | ((24'(m >> (i + 1)) & {24{m[i]}}) << (2 * i + 2));
    end else begin
      return ((24'(m) << 1) | 24'd1) & {24{c}};
    end
  endfunction

  function automatic logic [19:0] square(input logic [10:0] clipped);
    logic [575:0] rows;
    rows = '0;
    for (int i = 0; i < 11; i++) begin
      rows[24 * i +: 24] = square_row(clipped, i);
    end
    return 20'(add_rows(rows, 11, 1'b0));
  endfunction

  // sum three terms, saturated to 20 bits
  function automatic logic [19:0] metric(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    logic [575:0] rows;
    logic [23:0] sum;
    rows = '0;
    rows[23:0] = 24'(a);
    rows[47:24] = 24'(b);
    rows[71:48] = 24'(c);
    sum = add_rows(rows, 3, 1'b0);
    return (|sum[23:20]) ? 20'hFFFFF : sum[19:0];
  endfunction

  // clip a residual to +-1023
  function automatic logic [10:0] clip(input logic [21:0] value);
    if (!value[21] && (|value[20:10])) begin
      return 11'd1023;
    end else if (value[21] && (!(&value[20:10]) || !(|value[9:0]))) begin
      return 11'h401;
    end else begin
      return value[10:0];
    end
  endfunction

  // Find the multiple of R11 (index k for 2k + 1) at the nearest level whose
  // dimension bit differs, for the bits after the sign. The nearer boundary
  // of the bit's region is always the one fewer levels away, since a tie
  // cannot occur, so the index depends on the level alone.
  function automatic logic [2:0] counter_index(input logic [1:0] modulation, input logic [2:0] level, input int bit_index);
    logic [2:0] index;
    index = level ^ 3'd1;
    if (bit_index == 1 && modulation == 2'd2) begin
      index = level[1] ? 3'd1 : 3'd2;
    end
    if (bit_index == 1 && modulation == 2'd3) begin
      index = level[2] ? 3'd3 : 3'd4;
    end
    if (bit_index == 2 && modulation == 2'd3) begin
      case (level[2:1])
        2'd0: index = 3'd2;
        2'd1: index = 3'd1;
        2'd2: index = 3'd6;
        default: index = 3'd5;
      endcase
    end
    return index;
  endfunction

  // map a level magnitude index to dimension bits 1 to 3
  function automatic logic [2:0] level_bits(input logic [1:0] modulation, input logic [2:0] level);
    logic [2:0] gray;
    gray = level ^ (level >> 1);
    case (modulation)
      2'd1: return {2'b00, gray[0]};
      2'd2: return {1'b0, ~gray[0], gray[1]};
      2'd3: return {~gray[0], ~gray[1], gray[2]};
      default: return 3'b000;
    endcase
  endfunction

  // gate the lane registers
  logic lane_clk;
  logic active_q;
  logic slot_valid;
  logic [4:1] valid_q;

  assign slot_valid = start | active_q;

  mld_clock_gate u_gate (
    .clk        (clk),
    .enable     (slot_valid | (|valid_q)),
    .test_enable(test_mode),
    .gated_clk  (lane_clk)
  );

  // step through the slots of the tone
  logic [PW-1:0] phase_q;
  logic [PW-1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (phase_q == PW'(T - 1)) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    phase_q <= phase + PW'(1);
  end

  assign phase = start ? '0 : phase_q;

  // decode the candidate point
  logic [7:0] slot;
  logic       keep;
  logic       exists;
  logic       sign_im;
  logic [1:0] index_im;
  logic       sign_re;
  logic [1:0] index_re;

  assign slot = slots[8*phase +: 8];
  assign {keep, exists, sign_im, index_im, sign_re, index_re} = slot;

  // subtract the interferer candidate from z2
  logic signed [15:0] z1_re;
  logic signed [15:0] z1_im;
  logic signed [15:0] z2_re;
  logic signed [15:0] z2_im;
  logic [18:0]        r22_c_re;
  logic [18:0]        r22_c_im;
  logic signed [19:0] interferer_re;
  logic signed [19:0] interferer_im;

  assign {z2_im, z2_re, z1_im, z1_re} = z;
  assign r22_c_re = r22[19*index_re +: 19];
  assign r22_c_im = r22[19*index_im +: 19];
  assign interferer_re = 20'(add(24'(z2_re), 24'(r22_c_re) ^ {24{!sign_re}}, !sign_re));
  assign interferer_im = 20'(add(24'(z2_im), 24'(r22_c_im) ^ {24{!sign_im}}, !sign_im));

  // form the serving residual e = z1 - r12 c
  logic [18:0]        r12_re_c_re;
  logic [18:0]        r12_re_c_im;
  logic [18:0]        r12_im_c_re;
  logic [18:0]        r12_im_c_im;
  logic signed [19:0] serving_re;
  logic signed [19:0] serving_im;

  assign r12_re_c_re = r12[19*index_re +: 19];
  assign r12_re_c_im = r12[19*index_im +: 19];
  assign r12_im_c_re = r12[76 + 19*index_re +: 19];
  assign r12_im_c_im = r12[76 + 19*index_im +: 19];

  // Each sum has two conditional negations. One carry enters the free low
  // bit of the carry-save carry row, the other the ripple carry.
  always_comb begin
    logic [23:0] term [3];
    logic [23:0] sum_row;
    logic [23:0] carry_row;

    term[0] = 24'(z1_re);
    term[1] = 24'($signed(r12_re_c_re)) ^ {24{!sign_re}};
    term[2] = 24'($signed(r12_im_c_im)) ^ {24{sign_im}};
    sum_row = term[0] ^ term[1] ^ term[2];
    carry_row = (((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1) | 24'(!sign_re);
    serving_re = 20'(add(sum_row, carry_row, sign_im));

    term[0] = 24'(z1_im);
    term[1] = 24'($signed(r12_re_c_im)) ^ {24{!sign_im}};
    term[2] = 24'($signed(r12_im_c_re)) ^ {24{!sign_re}};
    sum_row = term[0] ^ term[1] ^ term[2];
    carry_row = (((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1) | 24'(!sign_im);
    serving_im = 20'(add(sum_row, carry_row, !sign_re));
  end

  // register stage 1
  logic [10:0]        interferer_re_q;
  logic [10:0]        interferer_im_q;
  logic signed [19:0] serving_re_q;
  logic signed [19:0] serving_im_q;
  logic               keep_q;
  logic               exists_q;
  logic [1:0]         smod_1_q;
  logic [4:1]         first_q;

  // Gate the datapath of empty and pruned slots
  // Stages 1 to 3 keep their last value for a slot without a candidate point,
  // and stage 4 also for a point outside the radius. The lane emits the
  // saturated metric for such a slot whatever they hold. The flags of every
  // slot load on the lane clock.
  logic [4:1] data_clk;
  logic [4:1] data_enable;
  logic       exists_2_q;
  logic       live_q;

  assign data_enable[1] = slot_valid & exists;
  assign data_enable[2] = valid_q[1] & exists_q;
  assign data_enable[3] = valid_q[2] & exists_2_q;
  assign data_enable[4] = valid_q[3] & live_q;

  for (genvar stage = 1; stage < 5; stage++) begin : g_data_gate
    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (data_enable[stage]),
      .test_enable(test_mode),
      .gated_clk  (data_clk[stage])
    );
  end

  always_ff @(posedge data_clk[1]) begin
    interferer_re_q <= clip(22'(interferer_re));
    interferer_im_q <= clip(22'(interferer_im));
    serving_re_q <= serving_re;
    serving_im_q <= serving_im;
    smod_1_q <= smod;
  end

  always_ff @(posedge lane_clk) begin
    keep_q <= keep;
    exists_q <= exists;
  end

  // Sum the interferer partial metric into a sum row and a carry row. The
  // carry is resolved in the next stage, where the radius test adds both
  // rows directly.
  logic [47:0] partial;

  always_comb begin
    logic [575:0] rows;
    rows = '0;
    for (int i = 0; i < 11; i++) begin
      rows[24 * i +: 24] = square_row(interferer_re_q, i);
      rows[24 * (11 + i) +: 24] = square_row(interferer_im_q, i);
    end
    partial = compress(rows, 22);
  end

  // slice each dimension against even multiples of R11
  logic [18:0] fold_re;
  logic [18:0] fold_im;
  logic [19:0] threshold [1:7];
  logic [7:1]  above_re;
  logic [7:1]  above_im;
  logic [2:0]  top;
  logic [2:0]  level_re;
  logic [2:0]  level_im;

  assign fold_re = serving_re_q[19] ? ~serving_re_q[18:0] : serving_re_q[18:0];
  assign fold_im = serving_im_q[19] ? ~serving_im_q[18:0] : serving_im_q[18:0];
  assign threshold[1] = 20'(r11_low[18:0]) << 1;
  assign threshold[2] = 20'(r11_low[18:0]) << 2;
  assign threshold[3] = 20'(r11_low[37:19]) << 1;
  assign threshold[4] = 20'(r11_low[18:0]) << 3;
  assign threshold[5] = 20'(r11_low[56:38]) << 1;
  assign threshold[6] = 20'(r11_low[37:19]) << 2;
  assign threshold[7] = 20'(r11_low[75:57]) << 1;
  assign top = 3'((4'd1 << smod_1_q) - 4'd1);

  for (genvar s = 1; s < 8; s++) begin : g_above
    assign above_re[s] = at_least(24'(fold_re), 24'(threshold[s]));
    assign above_im[s] = at_least(24'(fold_im), 24'(threshold[s]));
  end

  always_comb begin
    level_re = 3'd0;
    level_im = 3'd0;
    for (int s = 1; s < 8; s++) begin
      if (above_re[s] && 3'(s) <= top) begin
        level_re = 3'(s);
      end
      if (above_im[s] && 3'(s) <= top) begin
        level_im = 3'(s);
      end
    end
  end

  // register stage 2
  logic [47:0]        partial_q;
  logic signed [19:0] serving_re_2_q;
  logic signed [19:0] serving_im_2_q;
  logic [2:0]         level_re_q;
  logic [2:0]         level_im_q;
  logic               keep_2_q;
  logic [1:0]         smod_2_q;

  always_ff @(posedge data_clk[2]) begin
    partial_q <= partial;
    serving_re_2_q <= serving_re_q;
    serving_im_2_q <= serving_im_q;
    level_re_q <= level_re;
    level_im_q <= level_im;
    smod_2_q <= smod_1_q;
  end

  always_ff @(posedge lane_clk) begin
    keep_2_q <= keep_q;
    exists_2_q <= exists_q;
  end

  // Test the radius on the two rows. With the radius inverted in 22 bits,
  // s + c + ~radius reaches bit 22 exactly when the metric exceeds it. A
  // saturated metric still passes the largest radius, and slot 0 always passes.
  logic [20:0] partial_sum;
  logic [19:0] partial_sat;
  logic        within_radius;
  logic        live;

  always_comb begin
    logic [575:0] rows;
    rows = '0;
    rows[23:0] = partial_q[23:0];
    rows[47:24] = partial_q[47:24];
    rows[71:48] = {4'b0011, ~radius};
    within_radius = !sum_bit(rows, 3, 22) | (&radius);
  end

  assign partial_sum = 21'(add(partial_q[23:0], partial_q[47:24], 1'b0));
  assign partial_sat = partial_sum[20] ? 20'hFFFFF : partial_sum[19:0];
  assign live = exists_2_q & (keep_2_q | within_radius);

  // Form the residuals to the nearest level and to the nearest level of each
  // counter-hypothesis. Every level sits on the side of e, except the
  // counter level of the sign bit.
  logic [54:0] clip_re;
  logic [54:0] clip_im;
  logic [7:0]  best_bits;

  for (genvar d = 0; d < 2; d++) begin : g_dim
    logic signed [19:0] e;
    logic [2:0]         level;
    logic               negative;
    logic [2:0]         index [5];
    logic [54:0]        clipped;
    logic [2:0]         bits;

    assign e = (d == 0) ? serving_re_2_q : serving_im_2_q;
    assign level = (d == 0) ? level_re_q : level_im_q;
    assign negative = e[19];
    assign index[0] = level;
    assign index[1] = 3'd0;

    for (genvar b = 1; b < 4; b++) begin : g_index
      assign index[b + 1] = counter_index(smod_2_q, level, b);
    end

    for (genvar k = 0; k < 5; k++) begin : g_residual
      logic [19:0]        multiple;
      logic               level_negative;
      logic signed [21:0] residual;

      assign multiple = r11[20*index[k] +: 20];
      assign level_negative = (k == 1) ? !negative : negative;
      assign residual = 22'(add(24'(e), 24'(multiple) ^ {24{!level_negative}}, !level_negative));
      assign clipped[11*k +: 11] = clip(residual);
    end

    assign bits = level_bits(smod_2_q, level);
    assign best_bits[d] = negative;
    assign best_bits[2 + d] = bits[0];
    assign best_bits[4 + d] = bits[1];
    assign best_bits[6 + d] = bits[2];

    if (d == 0) begin : g_re
      assign clip_re = clipped;
    end else begin : g_im
      assign clip_im = clipped;
    end
  end

  // Register stage 3
  // The residuals to the counter levels of bits 1 to 3 have a gate each, which
  // stays closed when the bit lies above the serving order. The metrics of
  // such a bit then come from stale squares, and the LLR unit drops them.
  logic [19:0] partial_3_q;
  logic [54:0] clip_re_q;
  logic [54:0] clip_im_q;
  logic [7:0]  best_bits_q;
  logic [1:0]  smod_3_q;

  always_ff @(posedge data_clk[3]) begin
    partial_3_q <= partial_sat;
    clip_re_q[21:0] <= clip_re[21:0];
    clip_im_q[21:0] <= clip_im[21:0];
    best_bits_q <= best_bits;
    smod_3_q <= smod_2_q;
  end

  for (genvar k = 2; k < 5; k++) begin : g_counter_residual
    logic residual_clk;

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (data_enable[3] & (smod_2_q >= 2'(k - 1))),
      .test_enable(test_mode),
      .gated_clk  (residual_clk)
    );

    always_ff @(posedge residual_clk) begin
      clip_re_q[11*k +: 11] <= clip_re[11*k +: 11];
      clip_im_q[11*k +: 11] <= clip_im[11*k +: 11];
    end
  end

  always_ff @(posedge lane_clk) begin
    live_q <= live;
  end

  // square the residuals into stage 4
  logic [19:0]      partial_4_q;
  logic             live_4_q;
  logic [4:0][19:0] square_re_q;
  logic [4:0][19:0] square_im_q;
  logic [7:0]       best_bits_4_q;

  always_ff @(posedge data_clk[4]) begin
    partial_4_q <= partial_3_q;
    for (int k = 0; k < 2; k++) begin
      square_re_q[k] <= square(clip_re_q[11*k +: 11]);
      square_im_q[k] <= square(clip_im_q[11*k +: 11]);
    end
    best_bits_4_q <= best_bits_q;
  end

  for (genvar k = 2; k < 5; k++) begin : g_counter_square
    logic square_clk;

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (data_enable[4] & (smod_3_q >= 2'(k - 1))),
      .test_enable(test_mode),
      .gated_clk  (square_clk)
    );

    always_ff @(posedge square_clk) begin
      square_re_q[k] <= square(clip_re_q[11*k +: 11]);
      square_im_q[k] <= square(clip_im_q[11*k +: 11]);
    end
  end

  always_ff @(posedge lane_clk) begin
    live_4_q <= live_q;
  end

  // add the metrics of the point and of each counter-hypothesis
  logic [19:0] point_metric;
  logic [19:0] m0 [8];
  logic [19:0] m1 [8];

  assign point_metric = metric(partial_4_q, square_re_q[0], square_im_q[0]);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic [19:0] counter_metric;

    if (b % 2 == 0) begin : g_re
      assign counter_metric = metric(partial_4_q, square_re_q[b / 2 + 1], square_im_q[0]);
    end else begin : g_im
      assign counter_metric = metric(partial_4_q, square_re_q[0], square_im_q[b / 2 + 1]);
    end

    assign m0[b] = !live_4_q ? 20'hFFFFF : best_bits_4_q[b] ? counter_metric : point_metric;
    assign m1[b] = !live_4_q ? 20'hFFFFF : best_bits_4_q[b] ? point_metric : counter_metric;
  end

  // register the lane output
  always_ff @(posedge lane_clk) begin
    for (int b = 0; b < 8; b++) begin
      out_m0[20*b +: 20] <= m0[b];
      out_m1[20*b +: 20] <= m1[b];
    end
  end

  // pipe the valid and first flags
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_q <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[3:1], slot_valid};
      out_valid <= valid_q[4];
    end
  end

  always_ff @(posedge lane_clk) begin
    first_q <= {first_q[3:1], start};
    out_first <= first_q[4];
  end

endmodule
