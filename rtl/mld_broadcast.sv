// Demapper broadcast stage

module mld_broadcast #(
  parameter int   LANES = 4,
  localparam int  T = (12 + LANES - 1) / LANES
) (
  input  logic           clk,
  input  logic           rst_n_sync,
  input  logic           test_mode,

  input  logic           in_valid,
  input  logic [127:0]   in_factor,
  input  logic [1:0]     in_smod,
  input  logic [1:0]     in_imod,
  input  logic [19:0]    in_radius,

  output logic           lane_start [LANES],
  output logic [8*T-1:0] lane_slots [LANES],
  output logic [1:0]     lane_smod [LANES],
  output logic [63:0]    lane_z [LANES],
  output logic [75:0]    lane_r22 [LANES],
  output logic [151:0]   lane_r12 [LANES],
  output logic [75:0]    lane_r11_low [LANES],
  output logic [159:0]   lane_r11 [LANES],
  output logic [19:0]    lane_radius [LANES]
);

  // The lane copies of a tone load on three successive cycles, one group for
  // each lane stage that reads them (candidate, slicing, residual), and hold
  // for the T cycles of the tone. A register that feeds a later group is read
  // while it still holds the tone, which needs T of at least 2.

  // add with Brent-Kung carries, written out to keep the multiples small
  function automatic logic [19:0] add(input logic [19:0] a, input logic [19:0] b, input logic carry_in);
    logic [20:0] generate_bit;
    logic [20:0] propagate_bit;
    logic [20:0] half_sum;
    logic [19:0] sum;
    generate_bit[0] = carry_in;
    propagate_bit[0] = 1'b0;
    for (int j = 0; j < 20; j++) begin
      generate_bit[j + 1] = a[j] & b[j];
      propagate_bit[j + 1] = a[j] ^ b[j];
    end
    half_sum = propagate_bit;
    for (int d = 1; d < 21; d = d * 2) begin
      for (int j = 2 * d - 1; j < 21; j += 2 * d) begin
        generate_bit[j] = generate_bit[j] | (propagate_bit[j] & generate_bit[j - d]);
        propagate_bit[j] = propagate_bit[j] & propagate_bit[j - d];
      end
    end
    for (int d = 8; d >= 1; d = d / 2) begin
      for (int j = 3 * d - 1; j < 21; j += 2 * d) begin
        generate_bit[j] = generate_bit[j] | (propagate_bit[j] & generate_bit[j - d]);
        propagate_bit[j] = propagate_bit[j] & propagate_bit[j - d];
      end
    end
    for (int j = 0; j < 20; j++) begin
      sum[j] = half_sum[j + 1] ^ generate_bit[j];
    end
    return sum;
  endfunction

  // gate the shared registers
  logic input_clk;
  logic pipe_clk;
  logic b0_valid;
  logic b1_valid;
  logic b2_valid;
  logic b3_valid;

  mld_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(test_mode),
    .gated_clk  (input_clk)
  );

  mld_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (b0_valid | b1_valid),
    .test_enable(test_mode),
    .gated_clk  (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      b0_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
    end else begin
      b0_valid <= in_valid;
      b1_valid <= b0_valid;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid;
    end
  end

  // hold the factor words until the next tone
  logic [127:0] factor_q;
  logic [1:0]   smod_q;
  logic [1:0]   imod_q;
  logic [19:0]  radius_q;

  always_ff @(posedge input_clk) begin
    factor_q <= in_factor;
    smod_q <= in_smod;
    imod_q <= in_imod;
    radius_q <= in_radius;
  end

  logic [15:0]        r11;
  logic [15:0]        r22;
  logic signed [15:0] r12_re;
  logic signed [15:0] r12_im;
  logic signed [15:0] z2_re;
  logic signed [15:0] z2_im;

  assign r11 = factor_q[15:0];
  assign r22 = factor_q[31:16];
  assign r12_re = factor_q[47:32];
  assign r12_im = factor_q[63:48];
  assign z2_re = factor_q[111:96];
  assign z2_im = factor_q[127:112];

  // pick the interferer lattice, 64-QAM for the illegal code
  logic [1:0] lattice;

  assign lattice = (imod_q == 2'd3) ? 2'd2 : imod_q;

  // Slice Z2 against multiples of R22. A negative coordinate is folded by
  // inverting it, so that z >= -R22 s becomes the test ~z < R22 s.
  logic [14:0] fold_re;
  logic [14:0] fold_im;
  logic [7:1]  above_re;
  logic [3:1]  above_im;

  assign fold_re = z2_re[15] ? ~z2_re[14:0] : z2_re[14:0];
  assign fold_im = z2_im[15] ? ~z2_im[14:0] : z2_im[14:0];

  for (genvar s = 1; s < 8; s++) begin : g_above_re
    logic signed [20:0] margin;

    assign margin = 21'(fold_re) - 21'(r22) * 21'(s);
    assign above_re[s] = margin >= 21'sd0;
  end

  for (genvar s = 1; s < 4; s++) begin : g_above_im
    logic signed [20:0] margin;

    assign margin = 21'(fold_im) - 21'(r22) * 21'(2 * s);
    assign above_im[s] = margin >= 21'sd0;
  end

  // count levels from the lattice centre, clamped to the lattice
  logic [1:0] offset_re;
  logic [1:0] offset_im;
  logic       up;

  always_comb begin
    offset_re = 2'd0;
    offset_im = 2'd0;
    if (lattice != 2'd0) begin
      offset_re = {1'b0, above_re[2]};
      offset_im = {1'b0, above_im[1]};
    end
    if (lattice == 2'd2) begin
      offset_re = above_re[6] ? 2'd3 : above_re[4] ? 2'd2 : offset_re;
      offset_im = above_im[3] ? 2'd3 : above_im[2] ? 2'd2 : offset_im;
    end
  end

  assign up = z2_re[15] ^ above_re[2 * offset_re + 1];

  // place the window and the sliced point inside it
  logic [2:0] level_re;
  logic [2:0] level_im;
  logic [2:0] half;
  logic [2:0] corner_re;
  logic [2:0] corner_im;
  logic [1:0] point_re;
  logic [1:0] point_im;

  assign half = 3'd1 << lattice;
  assign level_re = z2_re[15] ? half - 3'd1 - 3'(offset_re) : half + 3'(offset_re);
  assign level_im = z2_im[15] ? half - 3'd1 - 3'(offset_im) : half + 3'(offset_im);

  always_comb begin
    corner_re = 3'd0;
    corner_im = 3'd0;
    if (lattice == 2'd1) begin
      corner_im = (level_im < 3'd2) ? 3'd0 : 3'd1;
    end
    if (lattice == 2'd2) begin
      corner_re = (up ? level_re : level_re - 3'd1) - 3'd1;
      if (level_re < 3'd2 || (level_re == 3'd2 && !up)) begin
        corner_re = 3'd0;
      end
      if (corner_re > 3'd4) begin
        corner_re = 3'd4;
      end
      corner_im = (level_im == 3'd0) ? 3'd0 : (level_im > 3'd5) ? 3'd5 : level_im - 3'd1;
    end
  end

  assign point_re = 2'(level_re - corner_re);
  assign point_im = 2'(level_im - corner_im);

  // form odd multiples of R22, R12 and R11 as 2 + 1, 4 + 1 and 8 - 1
  logic [18:0]        r22_times [4];
  logic signed [18:0] r12_re_times [4];
  logic signed [18:0] r12_im_times [4];
  logic [18:0]        r11_times [4];

  for (genvar m = 0; m < 4; m++) begin : g_times
    localparam int UP = (m == 0) ? 0 : (m == 1) ? 1 : (m == 2) ? 2 : 3;

    if (m == 0) begin : g_one
      assign r22_times[m] = 19'(r22);
      assign r12_re_times[m] = 19'(r12_re);
      assign r12_im_times[m] = 19'(r12_im);
      assign r11_times[m] = 19'(r11);
    end else if (m < 3) begin : g_sum
      assign r22_times[m] = 19'(add(20'(r22) << UP, 20'(r22), 1'b0));
      assign r12_re_times[m] = 19'(add(20'(r12_re) << UP, 20'(r12_re), 1'b0));
      assign r12_im_times[m] = 19'(add(20'(r12_im) << UP, 20'(r12_im), 1'b0));
      assign r11_times[m] = 19'(add(20'(r11) << UP, 20'(r11), 1'b0));
    end else begin : g_difference
      assign r22_times[m] = 19'(add(20'(r22) << UP, ~20'(r22), 1'b1));
      assign r12_re_times[m] = 19'(add(20'(r12_re) << UP, ~20'(r12_re), 1'b1));
      assign r12_im_times[m] = 19'(add(20'(r12_im) << UP, ~20'(r12_im), 1'b1));
      assign r11_times[m] = 19'(add(20'(r11) << UP, ~20'(r11), 1'b1));
    end
  end

  // register the multiples and the window
  logic [56:0]  r22_high_q;
  logic [113:0] r12_high_q;
  logic [75:0]  r11_low_q;
  logic [2:0]   corner_re_q;
  logic [2:0]   corner_im_q;
  logic [1:0]   point_re_q;
  logic [1:0]   point_im_q;
  logic [1:0]   lattice_q;
  logic [19:0]  radius_b1_q;

  always_ff @(posedge pipe_clk) begin
    r22_high_q <= {r22_times[3], r22_times[2], r22_times[1]};
    r12_high_q <= {r12_im_times[3], r12_im_times[2], r12_im_times[1], r12_re_times[3], r12_re_times[2], r12_re_times[1]};
    r11_low_q <= {r11_times[3], r11_times[2], r11_times[1], r11_times[0]};
    corner_re_q <= corner_re;
    corner_im_q <= corner_im;
    point_re_q <= point_re;
    point_im_q <= point_im;
    lattice_q <= lattice;
    radius_b1_q <= radius_q;
  end

  // form the upper odd multiples of R11 for the residual stage
  logic [159:0] r11_odd_q;
  logic [19:0]  radius_b2_q;
  logic [19:0]  r11_eight;

  assign r11_eight = 20'(r11_low_q[18:0]) << 3;

  always_ff @(posedge pipe_clk) begin
    for (int m = 0; m < 4; m++) begin
      r11_odd_q[20*m +: 20] <= 20'(r11_low_q[19*m +: 19]);
      r11_odd_q[80 + 20*m +: 20] <= add(20'(r11_low_q[19*m +: 19]), r11_eight, 1'b0);
    end
    radius_b2_q <= radius_b1_q;
  end

  // Map the slots of each lane. Slot 0 takes the sliced point, the slot at
  // the sliced point's raster position takes position 0, and every other
  // slot keeps its own raster position.
  logic [3:0] sliced_slot;
  logic [2:0] half_q;
  logic [2:0] width_re;
  logic [1:0] width_im;
  logic [7:0] descriptor [LANES][T];

  assign sliced_slot = {point_im_q, point_re_q};
  assign half_q = 3'd1 << lattice_q;
  assign width_re = (lattice_q == 2'd0) ? 3'd2 : 3'd4;
  assign width_im = (lattice_q == 2'd0) ? 2'd2 : 2'd3;

  for (genvar l = 0; l < LANES; l++) begin : g_map
    for (genvar t = 0; t < T; t++) begin : g_slot
      localparam int J = l + t * LANES;

      logic [1:0] position_re;
      logic [1:0] position_im;
      logic [2:0] level_index_re;
      logic [2:0] level_index_im;
      logic       negative_re;
      logic       negative_im;
      logic [1:0] magnitude_re;
      logic [1:0] magnitude_im;
      logic       exists;

      always_comb begin
        position_re = 2'(J % 4);
        position_im = 2'(J / 4);
        if (J == 0) begin
          position_re = point_re_q;
          position_im = point_im_q;
        end else if (sliced_slot == 4'(J)) begin
          position_re = 2'd0;
          position_im = 2'd0;
        end
      end

      assign level_index_re = corner_re_q + 3'(position_re);
      assign level_index_im = corner_im_q + 3'(position_im);
      assign negative_re = level_index_re < half_q;
      assign negative_im = level_index_im < half_q;
      assign magnitude_re = 2'(negative_re ? half_q - 3'd1 - level_index_re : level_index_re - half_q);
      assign magnitude_im = 2'(negative_im ? half_q - 3'd1 - level_index_im : level_index_im - half_q);
      assign exists = (J < 12) && (3'(position_re) < width_re) && (position_im < width_im);
      assign descriptor[l][t] = {J == 0, exists, negative_im, magnitude_im, negative_re, magnitude_re};
    end
  end

  // Lane copies, each group behind its own gate beside the lane. The gates
  // also keep synthesis from merging the copies into one register.
  for (genvar l = 0; l < LANES; l++) begin : g_copy
    logic           group_a_clk;
    logic           group_b_clk;
    logic           group_c_clk;
    logic           start_q;
    logic [8*T-1:0] slots_q;
    logic [1:0]     smod_copy_q;
    logic [63:0]    z_q;
    logic [75:0]    r22_q;
    logic [151:0]   r12_q;
    logic [75:0]    r11_low_copy_q;
    logic [159:0]   r11_copy_q;
    logic [19:0]    radius_copy_q;

    mld_clock_gate u_group_a_gate (
      .clk        (clk),
      .enable     (b1_valid),
      .test_enable(test_mode),
      .gated_clk  (group_a_clk)
    );

    mld_clock_gate u_group_b_gate (
      .clk        (clk),
      .enable     (b2_valid),
      .test_enable(test_mode),
      .gated_clk  (group_b_clk)
    );

    mld_clock_gate u_group_c_gate (
      .clk        (clk),
      .enable     (b3_valid),
      .test_enable(test_mode),
      .gated_clk  (group_c_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        start_q <= 1'b0;
      end else begin
        start_q <= b1_valid;
      end
    end

    always_ff @(posedge group_a_clk) begin
      for (int t = 0; t < T; t++) begin
        slots_q[8*t +: 8] <= descriptor[l][t];
      end
      smod_copy_q <= smod_q;
      z_q <= factor_q[127:64];
      r22_q <= {r22_high_q, 19'(r22)};
      r12_q <= {r12_high_q[113:57], 19'(r12_im), r12_high_q[56:0], 19'(r12_re)};
    end

    always_ff @(posedge group_b_clk) begin
      r11_low_copy_q <= r11_low_q;
    end

    always_ff @(posedge group_c_clk) begin
      r11_copy_q <= r11_odd_q;
      radius_copy_q <= radius_b2_q;
    end

    assign lane_start[l] = start_q;
    assign lane_slots[l] = slots_q;
    assign lane_smod[l] = smod_copy_q;
    assign lane_z[l] = z_q;
    assign lane_r22[l] = r22_q;
    assign lane_r12[l] = r12_q;
    assign lane_r11_low[l] = r11_low_copy_q;
    assign lane_r11[l] = r11_copy_q;
    assign lane_radius[l] = radius_copy_q;
  end

endmodule
