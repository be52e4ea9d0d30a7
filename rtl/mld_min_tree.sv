// Demapper minimum trees

module mld_min_tree #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         test_mode,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [159:0] in_m0 [LANES],
  input  logic [159:0] in_m1 [LANES],

  output logic [159:0] out_best0,
  output logic [159:0] out_best1
);

  // count the tree levels for a lane count
  function automatic int tree_levels(input int count);
    int levels;
    int remaining;
    levels = 0;
    remaining = count;
    while (remaining > 1) begin
      remaining = (remaining + 1) / 2;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // count the nodes left at a level
  function automatic int level_width(input int count, input int level);
    int remaining;
    remaining = count;
    for (int k = 0; k < level; k++) begin
      remaining = (remaining + 1) / 2;
    end
    return remaining;
  endfunction

  localparam int LEVELS = tree_levels(LANES);

  // Compare by section carries, after "ASIC-based Implementation of
  // Synchronous Section-Carry Based Carry Lookahead Adders", section 3. Each
  // 4-bit section forms only its own carry terms, and the five section
  // carries of a + ~b + 1 are combined by lookahead into a >= b.
  function automatic logic not_below(input logic [19:0] a, input logic [19:0] b);
    logic [19:0] generate_bit;
    logic [19:0] propagate_bit;
    logic [4:0]  section_generate;
    logic [4:0]  section_propagate;
    logic        carry;
    generate_bit = a & ~b;
    propagate_bit = a | ~b;
    for (int s = 0; s < 5; s++) begin
      section_generate[s] = generate_bit[4*s + 3]
                          | (propagate_bit[4*s + 3] & generate_bit[4*s + 2])
                          | (propagate_bit[4*s + 3] & propagate_bit[4*s + 2] & generate_bit[4*s + 1])
                          | (&propagate_bit[4*s + 1 +: 3] & generate_bit[4*s]);
      section_propagate[s] = &propagate_bit[4*s +: 4];
    end
    carry = section_generate[4]
          | (section_propagate[4] & section_generate[3])
          | (&section_propagate[4:3] & section_generate[2])
          | (&section_propagate[4:2] & section_generate[1])
          | (&section_propagate[4:1] & section_generate[0])
          | (&section_propagate[4:0]);
    return carry;
  endfunction

  // take the smaller of each of the 16 metric pairs
  function automatic logic [319:0] smaller(input logic [319:0] a, input logic [319:0] b);
    logic [319:0] result;
    for (int i = 0; i < 16; i++) begin
      result[20*i +: 20] = not_below(a[20*i +: 20], b[20*i +: 20]) ? b[20*i +: 20] : a[20*i +: 20];
    end
    return result;
  endfunction

  // gate the tree registers
  logic              tree_clk;
  logic [LEVELS-1:1] valid_q;
  logic [LEVELS-1:1] first_q;

  mld_clock_gate u_gate (
    .clk        (clk),
    .enable     (in_valid | (|valid_q)),
    .test_enable(test_mode),
    .gated_clk  (tree_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_q <= '0;
    end else begin
      valid_q[1] <= in_valid;
      for (int k = 2; k < LEVELS; k++) begin
        valid_q[k] <= valid_q[k - 1];
      end
    end
  end

  always_ff @(posedge tree_clk) begin
    first_q[1] <= in_first;
    for (int k = 2; k < LEVELS; k++) begin
      first_q[k] <= first_q[k - 1];
    end
  end

  // Reduce across the lanes, one registered level a stage. The last level is
  // not registered and feeds the running minimum, which has room for a
  // second compare ahead of its own.
  logic [319:0] leaf [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_leaf
    assign leaf[l] = {in_m1[l], in_m0[l]};
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar i = 0; i < level_width(LANES, k + 1); i++) begin : g_node
      logic [319:0] left;
      logic [319:0] merged;
      logic [319:0] node;

      // pass an odd node to the next level unchanged
      if (k == 0) begin : g_first
        assign left = leaf[2 * i];
        if (2 * i + 1 < LANES) begin : g_pair
          assign merged = smaller(left, leaf[2 * i + 1]);
        end else begin : g_single
          assign merged = left;
        end
      end else begin : g_next
        assign left = g_level[k - 1].g_node[2 * i].node;
        if (2 * i + 1 < level_width(LANES, k)) begin : g_pair
          assign merged = smaller(left, g_level[k - 1].g_node[2 * i + 1].node);
        end else begin : g_single
          assign merged = left;
        end
      end

      if (k < LEVELS - 1) begin : g_register
        always_ff @(posedge tree_clk) begin
          node <= merged;
        end
      end else begin : g_root
        assign node = merged;
      end
    end
  end

  // Keep a running minimum over the cycles of a tone. It updates on every
  // open edge without an enable, because the final value is read in the
  // cycle after the last slot and the next tone's first slot replaces it.
  logic [319:0] root;
  logic [319:0] run_q;

  assign root = g_level[LEVELS - 1].g_node[0].node;

  always_ff @(posedge tree_clk) begin
    run_q <= first_q[LEVELS - 1] ? root : smaller(run_q, root);
  end

  assign out_best0 = run_q[159:0];
  assign out_best1 = run_q[319:160];

endmodule
