// Lane slicing miter on the 5 x R11 threshold

module mld_lane_level_miter #(
  parameter int R11_LIMIT = 5461
) (
  input  logic           clk,
  input  logic           rst_n_sync,
  input  logic           start,
  input  logic [23:0]    slots,
  input  logic [1:0]     smod,
  input  logic [63:0]    z,
  input  logic [75:0]    r22,
  input  logic [151:0]   r12,
  input  logic [159:0]   r11_odd,
  input  logic [19:0]    radius,
  input  logic [15:0]    r11,
  input  logic [18:0]    free_multiple,
  output logic [2:0]     level_held,
  output logic [2:0]     level_free
);

  // form the odd multiples of R11 as the broadcast registers them
  logic [75:0] r11_low;
  logic [75:0] r11_low_free;

  assign r11_low = {19'(7 * r11), 19'(5 * r11), 19'(3 * r11), 19'(r11)};
  assign r11_low_free = {r11_low[75:57], free_multiple, r11_low[37:0]};

  // Run two copies of the lane, the second with any value in place of
  // 5 x R11. That multiple feeds only the compares with 10 x R11, so the
  // second copy sees every outcome of them.
  mld_lane #(
    .T(3)
  ) u_held (
    .clk       (clk),
    .rst_n_sync(rst_n_sync),
    .test_mode (1'b0),
    .start     (start),
    .slots     (slots),
    .smod      (smod),
    .z         (z),
    .r22       (r22),
    .r12       (r12),
    .r11_low   (r11_low),
    .r11       (r11_odd),
    .radius    (radius),
    .out_valid (),
    .out_first (),
    .out_m0    (),
    .out_m1    ()
  );

  mld_lane #(
    .T(3)
  ) u_free (
    .clk       (clk),
    .rst_n_sync(rst_n_sync),
    .test_mode (1'b0),
    .start     (start),
    .slots     (slots),
    .smod      (smod),
    .z         (z),
    .r22       (r22),
    .r12       (r12),
    .r11_low   (r11_low_free),
    .r11       (r11_odd),
    .radius    (radius),
    .out_valid (),
    .out_first (),
    .out_m0    (),
    .out_m1    ()
  );

  assign level_held = u_held.level_re;
  assign level_free = u_free.level_re;

  // Give both copies the same stage 1 registers. The solver leaves register
  // outputs free, so every residual and modulation is covered.
  always_comb begin
    assume (u_free.serving_re_q == u_held.serving_re_q);
    assume (u_free.smod_1_q == u_held.smod_1_q);
    assume (r11 <= 16'(R11_LIMIT));
    assume (u_held.fold_re >= 19'd65536);
    assert (level_free == level_held);
  end

endmodule
