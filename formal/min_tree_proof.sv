// Minimum tree miter with the clock gate held open

module mld_min_tree_miter (
  input logic         reset_next,
  input logic         valid_next,
  input logic         first_next,
  input logic [159:0] m0_next [4],
  input logic [159:0] m1_next [4]
);

  logic clk;

  formal_clock_source u_clock (
    .clk(clk)
  );

  // register the inputs, as the lanes do
  logic         rst_n_sync;
  logic         in_valid;
  logic         in_first;
  logic [159:0] in_m0 [4];
  logic [159:0] in_m1 [4];

  always_ff @(posedge clk) begin
    rst_n_sync <= !reset_next;
    in_valid <= valid_next;
    in_first <= first_next;
    in_m0 <= m0_next;
    in_m1 <= m1_next;
  end

  // Run the tree as built and with its gate open in every cycle. The gate
  // ORs its test pin into the enable, so the open copy behaves exactly as a
  // valid flag stuck at 1.
  logic [159:0] gated_best0;
  logic [159:0] gated_best1;
  logic [159:0] open_best0;
  logic [159:0] open_best1;

  mld_min_tree #(
    .LANES(4)
  ) u_gated (
    .clk       (clk),
    .rst_n_sync(rst_n_sync),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_m0     (in_m0),
    .in_m1     (in_m1),
    .out_best0 (gated_best0),
    .out_best1 (gated_best1)
  );

  mld_min_tree #(
    .LANES(4)
  ) u_open (
    .clk       (clk),
    .rst_n_sync(rst_n_sync),
    .test_mode (1'b1),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_m0     (in_m0),
    .in_m1     (in_m1),
    .out_best0 (open_best0),
    .out_best1 (open_best1)
  );

  // remember the last two cycles
  logic started = 1'b0;
  logic valid_1;
  logic valid_2;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n_sync) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
    end
  end

  // Start in reset, and continue a tone only from a valid cycle. Data and
  // first flags are free in every cycle without valid.
  always_comb begin
    if (!started) begin
      assume (reset_next);
    end
    if (rst_n_sync && in_valid && !in_first) begin
      assume (valid_1);
    end
    if (!rst_n_sync) begin
      assume (!in_valid);
    end
  end

  // The LLR unit reads the minima two cycles after the last slot of a tone,
  // so compare them in every cycle two after a valid one.
  always_comb begin
    if (started && rst_n_sync) begin
      if (valid_2) begin
        assert (open_best0 == gated_best0);
        assert (open_best1 == gated_best1);
      end

      // the levels and flags that feed the next minimum
      if (valid_1) begin
        assert (u_open.g_level[0].g_node[0].node == u_gated.g_level[0].g_node[0].node);
        assert (u_open.g_level[0].g_node[1].node == u_gated.g_level[0].g_node[1].node);
        assert (u_open.first_q == u_gated.first_q);
      end
    end
  end

endmodule
