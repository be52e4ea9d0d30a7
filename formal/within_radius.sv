// Radius test without the generate term of position 21

module mld_within_radius_miter #(
  parameter int DROPPED_POSITION = 21
) (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         start,
  input  logic [23:0]  slots,
  input  logic [1:0]   smod,
  input  logic [63:0]  z,
  input  logic [75:0]  r22,
  input  logic [151:0] r12,
  input  logic [75:0]  r11_low,
  input  logic [159:0] r11,
  input  logic [19:0]  radius,
  output logic         within_lane,
  output logic         within_copy,
  output logic         within_mutant
);

  // Form bit 22 of s + c + {0011, ~radius} as the lane's sum_bit does, with
  // the generate term of one position of the carry chain optionally stuck at 0
  function automatic logic radius_bit(input logic [47:0] partial, input logic [19:0] limit, input int dropped);
    logic [23:0] third;
    logic [23:0] sum_row;
    logic [23:0] carry_row;
    logic        generate_term;
    logic        carry;

    third = {4'b0011, ~limit};
    sum_row = partial[23:0] ^ partial[47:24] ^ third;
    carry_row = ((partial[23:0] & partial[47:24]) | (partial[23:0] & third) | (partial[47:24] & third)) << 1;
    carry = 1'b0;
    for (int j = 0; j < 22; j++) begin
      generate_term = (j == dropped) ? 1'b0 : (sum_row[j] & carry_row[j]);
      carry = generate_term | (carry & (sum_row[j] ^ carry_row[j]));
    end
    return sum_row[22] ^ carry_row[22] ^ carry;
  endfunction

  mld_lane #(
    .T(3)
  ) u_lane (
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
    .r11       (r11),
    .radius    (radius),
    .out_valid (),
    .out_first (),
    .out_m0    (),
    .out_m1    ()
  );

  // test the radius as built, as copied and as mutated
  assign within_lane = u_lane.within_radius;
  assign within_copy = !radius_bit(u_lane.partial_q, radius, -1) | (&radius);
  assign within_mutant = !radius_bit(u_lane.partial_q, radius, DROPPED_POSITION) | (&radius);

  // Load stage 2 with the rows that stage 1 forms. Its gate opens only for a
  // slot that stage 1 loaded in the cycle before, and clip never returns
  // -1024 (11'h400), so the residuals take every other 11-bit value.
  always_comb begin
    assume (u_lane.partial_q == u_lane.partial);
    assume (u_lane.interferer_re_q != 11'h400);
    assume (u_lane.interferer_im_q != 11'h400);
  end

  // The copy equals the lane everywhere, and the mutant differs only where the
  // partial metric saturates, by keeping a slot that the lane prunes
  always_comb begin
    assert (within_copy == within_lane);
    assert (within_mutant == within_lane || (u_lane.partial_sat == 20'hFFFFF && within_mutant && !within_lane));
  end

  // A saturated partial metric in stage 4 gives 1,048,575 for every metric,
  // live or not, whatever the squares and bits hold
  always_comb begin
    if (u_lane.partial_4_q == 20'hFFFFF) begin
      for (int b = 0; b < 8; b++) begin
        assert (u_lane.m0[b] == 20'hFFFFF);
        assert (u_lane.m1[b] == 20'hFFFFF);
      end
    end
  end

endmodule
