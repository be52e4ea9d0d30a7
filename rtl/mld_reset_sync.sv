// Reset synchronizer

module mld_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic stage1_inverted;

  // Both stages are plain flops without reset, which synchronizes assertion as
  // well as release. No inverter is needed because the inverting outputs cancel.
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D  (rst_n),
    .QN (stage1_inverted)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D  (stage1_inverted),
    .QN (rst_n_sync)
  );

endmodule
