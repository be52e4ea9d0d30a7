// Reset synchronizer

module mld_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_next,
  output logic rst_n_sync
);

  logic stage1_inverted;
  logic stage3_inverted;

  // All stages are plain flops without reset, which synchronizes assertion as
  // well as release. The inverting outputs of the first two stages cancel.
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D  (rst_n),
    .QN (stage1_inverted)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D  (stage1_inverted),
    .QN (rst_n_next)
  );

  // The third stage resets the logic one edge after rst_n_next changes, so
  // that the handshake flops at the pins can close an edge ahead of it and
  // drive their pins without a gate on the reset tree.
  DFFHQNx1_ASAP7_75t_R u_stage3 (
    .CLK(clk),
    .D  (rst_n_next),
    .QN (stage3_inverted)
  );

  assign rst_n_sync = !stage3_inverted;

endmodule
