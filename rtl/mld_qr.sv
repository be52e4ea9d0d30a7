// QR preprocessor

module mld_qr #(
  parameter int TAG_W = 16
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             test_mode,

  input  logic             in_valid,
  input  logic [191:0]     in_tone,
  input  logic [1:0]       in_smod,
  input  logic [1:0]       in_imod,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output logic [127:0]     out_factor,
  output logic [TAG_W-1:0] out_tag
);

  // A tone passes as two slots on successive cycles. The first slot carries
  // antenna 0 through steps 1 and 2, the second antenna 1, and each later step
  // shares its rotators between the slots in the same way. Every stage makes
  // one micro-rotation.

  // size the rotation steps for a full-scale tone
  localparam int W12 = 22;
  localparam int W3 = 23;
  localparam int W4 = 24;

  // The tag is split between the two slots, and the first slot also carries the modulations.
  localparam int TAG_LO = (TAG_W + 1) / 2;
  localparam int TAG_HI = TAG_W - TAG_LO;
  localparam int SIDE_W = TAG_LO + 4;

  // look up gain and lattice constants, code 3 as 64-QAM
  localparam logic [14:0] CZ1 = 15'd24167;
  localparam logic [14:0] CZ2 = 15'd14675;

  function automatic logic [14:0] cs1(input logic [1:0] modulation);
    case (modulation)
      2'd0: return 15'd17089;
      2'd1: return 15'd7642;
      2'd2: return 15'd3729;
      default: return 15'd1854;
    endcase
  endfunction

  function automatic logic [14:0] ci1(input logic [1:0] modulation);
    case (modulation)
      2'd0: return 15'd17089;
      2'd1: return 15'd7642;
      default: return 15'd3729;
    endcase
  endfunction

  function automatic logic [14:0] ci2(input logic [1:0] modulation);
    case (modulation)
      2'd0: return 15'd10377;
      2'd1: return 15'd4641;
      default: return 15'd2264;
    endcase
  endfunction

  // Add or subtract one micro-rotation term. The ripple carry is deliberate:
  // it fits a stage with room to spare and is far smaller than a prefix
  // adder, and the rotators hold most of the cells of the preprocessor.
  function automatic logic [23:0] turn(
    input logic signed [23:0] base,
    input logic signed [23:0] other,
    input int                 shift,
    input logic               sub
  );
    logic signed [23:0] shifted;
    logic [23:0]        addend;
    logic [23:0]        sum;
    logic               carry;
    shifted = other >>> shift;
    addend = shifted ^ {24{sub}};
    carry = sub;
    for (int j = 0; j < 24; j++) begin
      sum[j] = base[j] ^ addend[j] ^ carry;
      carry = (base[j] & addend[j]) | (carry & (base[j] ^ addend[j]));
    end
    return sum;
  endfunction

  // Multiply by a 15-bit constant with radix-4 digits and add the rounding
  // term of a half-away shift by 21, so bits 39:21 hold the rounded word.
  // The +1 of a negative digit sits in a free low bit of the next row, and
  // the top digit of a 15-bit constant is never negative, so nine rows
  // remain. They are reduced by 3:2 compressors and summed with Brent-Kung
  // carries, written out to keep the five multipliers small.
  function automatic logic [39:0] scale(
    input logic signed [23:0] value,
    input logic [14:0]        constant
  );
    logic [16:0]        code;
    logic [2:0]         digit;
    logic               negative;
    logic signed [24:0] magnitude;
    logic [39:0]        term;
    logic               previous_negative;
    logic [359:0]       level;
    logic [359:0]       next;
    logic [40:0]        generate_bit;
    logic [40:0]        propagate_bit;
    logic [40:0]        half_sum;
    logic [39:0]        sum;
    int                 remaining;
    int                 out;
    code = {1'b0, constant, 1'b0};
    level[359:320] = value[23] ? 40'd1048575 : 40'd1048576;
    previous_negative = 1'b0;
    for (int k = 0; k < 8; k++) begin
      digit = code[2*k +: 3];
      negative = digit[2] & !(digit[1] & digit[0]);
      if (digit[1] ^ digit[0]) begin
        magnitude = 25'(value);
      end else if (digit == 3'b011 || digit == 3'b100) begin
        magnitude = 25'(value) <<< 1;
      end else begin
        magnitude = '0;
      end
      term = 40'(magnitude);
      level[40*k +: 40] = ((term ^ {40{negative}}) << (2 * k)) | (40'(previous_negative) << (2 * k) >> 2);
      previous_negative = negative;
    end

    // reduce the rows with 3:2 compressors
    next = level;
    remaining = 9;
    while (remaining > 2) begin
      out = 0;
      for (int g = 0; g < remaining; g += 3) begin
        if (g + 2 < remaining) begin
          next[40*out +: 40] = level[40*g +: 40] ^ level[40*(g + 1) +: 40] ^ level[40*(g + 2) +: 40];
          next[40*(out + 1) +: 40] = ((level[40*g +: 40] & level[40*(g + 1) +: 40])
                                   | (level[40*g +: 40] & level[40*(g + 2) +: 40])
                                   | (level[40*(g + 1) +: 40] & level[40*(g + 2) +: 40])) << 1;
          out = out + 2;
        end else begin
          for (int r = g; r < remaining; r++) begin
            next[40*out +: 40] = level[40*r +: 40];
            out = out + 1;
          end
        end
      end
      level = next;
      remaining = out;
    end

    // add the last two rows
    generate_bit[0] = 1'b0;
    propagate_bit[0] = 1'b0;
    for (int j = 0; j < 40; j++) begin
      generate_bit[j + 1] = level[j] & level[40 + j];
      propagate_bit[j + 1] = level[j] ^ level[40 + j];
    end
    half_sum = propagate_bit;
    for (int d = 1; d < 41; d = d * 2) begin
      for (int j = 2 * d - 1; j < 41; j += 2 * d) begin
        generate_bit[j] = generate_bit[j] | (propagate_bit[j] & generate_bit[j - d]);
        propagate_bit[j] = propagate_bit[j] & propagate_bit[j - d];
      end
    end
    for (int d = 16; d >= 1; d = d / 2) begin
      for (int j = 3 * d - 1; j < 41; j += 2 * d) begin
        generate_bit[j] = generate_bit[j] | (propagate_bit[j] & generate_bit[j - d]);
        propagate_bit[j] = propagate_bit[j] & propagate_bit[j - d];
      end
    end
    for (int j = 0; j < 40; j++) begin
      sum[j] = half_sum[j + 1] ^ generate_bit[j];
    end
    return sum;
  endfunction

  // negate by inverting and incrementing
  function automatic logic [23:0] negate(input logic [23:0] value);
    logic [23:0] result;
    logic        carry;
    carry = 1'b1;
    for (int j = 0; j < 24; j++) begin
      result[j] = !value[j] ^ carry;
      carry = carry & !value[j];
    end
    return result;
  endfunction

  // clamp a rounded word to 16 bits
  function automatic logic [15:0] clamp(input logic signed [18:0] word, input logic unsigned_range);
    if (unsigned_range) begin
      return (word > 19'sd65535) ? 16'hFFFF : word[15:0];
    end else if (word > 19'sd32767) begin
      return 16'h7FFF;
    end else if (word < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return word[15:0];
    end
  endfunction

  // Each stage has its own clock gate, opened by the valid bit of the slot
  // that enters it. At the full rate every third cycle carries no slot, and
  // the stages then keep their last slot instead of loading an empty one.

  // fold each antenna into the right half plane
  logic [101:0] antenna [2];

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic [95:0] word;
    logic        flip;

    assign word = {in_tone[16 + 32 * a +: 16], in_tone[32 * a +: 16], in_tone[144 + 32 * a +: 16],
                   in_tone[128 + 32 * a +: 16], in_tone[80 + 32 * a +: 16], in_tone[64 + 32 * a +: 16]};
    assign flip = word[15];

    for (genvar i = 0; i < 6; i++) begin : g_word
      logic signed [15:0] value;

      assign value = word[16*i +: 16];
      assign antenna[a][17*i +: 17] = flip ? 17'(negate(24'(value))) : 17'(value);
    end
  end

  // hold antenna 1 for the second slot
  logic [101:0]      hold_q;
  logic [TAG_HI-1:0] hold_tag_q;
  logic              hold_valid;
  logic [101:0]      p0_q;
  logic [SIDE_W-1:0] p0_side_q;
  logic              p0_valid;
  logic              p0_second;
  logic              p0_clk;

  mld_clock_gate u_p0_gate (
    .clk        (clk),
    .enable     (in_valid | hold_valid),
    .test_enable(test_mode),
    .gated_clk  (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    if (in_valid) begin
      hold_q <= antenna[1];
      hold_tag_q <= in_tag[TAG_W-1:TAG_LO];
    end
    p0_q <= in_valid ? antenna[0] : hold_q;
    p0_side_q <= in_valid ? {in_imod, in_smod, in_tag[TAG_LO-1:0]} : SIDE_W'(hold_tag_q);
    p0_second <= !in_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      hold_valid <= 1'b0;
      p0_valid <= 1'b0;
    end else begin
      hold_valid <= in_valid;
      p0_valid <= in_valid | hold_valid;
    end
  end

  // Rotate steps 1 and 2, one antenna a slot. A stage packs six words: the
  // serving entry (x, y), then the interferer and sample pairs that follow it.
  logic [15:0][6*W12-1:0]  s12_q;
  logic [15:0][SIDE_W-1:0] s12_side_q;
  logic [15:0]             s12_valid;
  logic [15:0]             s12_second;

  for (genvar k = 0; k < 16; k++) begin : g_s12
    logic [6*W12-1:0]      stage_in;
    logic signed [W12-1:0] value [6];
    logic [6*W12-1:0]      result;
    logic [SIDE_W-1:0]     side_in;
    logic                  valid_in;
    logic                  second_in;
    logic                  up;
    logic                  stage_clk;

    if (k == 0) begin : g_head
      for (genvar i = 0; i < 6; i++) begin : g_word
        assign stage_in[W12*i +: W12] = W12'($signed(p0_q[17*i +: 17])) <<< 4;
      end
      assign side_in = p0_side_q;
      assign valid_in = p0_valid;
      assign second_in = p0_second;
    end else begin : g_body
      assign stage_in = s12_q[k-1];
      assign side_in = s12_side_q[k-1];
      assign valid_in = s12_valid[k-1];
      assign second_in = s12_second[k-1];
    end

    for (genvar i = 0; i < 6; i++) begin : g_value
      assign value[i] = stage_in[W12*i +: W12];
    end

    // rotate serving entry, interferer and sample together
    assign up = !value[1][W12-1];

    for (genvar p = 0; p < 3; p++) begin : g_pair
      assign result[W12*(2*p) +: W12] = W12'(turn(24'(value[2*p]), 24'(value[2*p+1]), k, !up));
      assign result[W12*(2*p+1) +: W12] = W12'(turn(24'(value[2*p+1]), 24'(value[2*p]), k, up));
    end

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_in),
      .test_enable(test_mode),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      s12_q[k] <= result;
      s12_side_q[k] <= side_in;
      s12_second[k] <= second_in;
    end

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        s12_valid[k] <= 1'b0;
      end else begin
        s12_valid[k] <= valid_in;
      end
    end
  end

  // unpack the step 2 results
  logic signed [W12-1:0] s12_out [6];

  for (genvar i = 0; i < 6; i++) begin : g_s12_out
    assign s12_out[i] = s12_q[15][W12*i +: W12];
  end

  // Pair the antennas for step 3. Antenna 0 waits in the pair register, and
  // the sample rows of antenna 1 wait one more cycle for the second slot.
  logic signed [W12-1:0] pair_q [5];
  logic [SIDE_W-1:0]     pair_side_q;
  logic signed [W12-1:0] late_q [2];
  logic [SIDE_W-1:0]     late_side_q;
  logic                  t0_first;
  logic                  t0_second;

  logic                  pair_clk;

  assign t0_first = s12_valid[15] & s12_second[15];

  mld_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (s12_valid[15]),
    .test_enable(test_mode),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (!s12_second[15]) begin
      pair_q[0] <= s12_out[0];
      pair_q[1] <= s12_out[2];
      pair_q[2] <= s12_out[3];
      pair_q[3] <= s12_out[4];
      pair_q[4] <= s12_out[5];
      pair_side_q <= s12_side_q[15];
    end else begin
      late_q[0] <= s12_out[4];
      late_q[1] <= s12_out[5];
      late_side_q <= s12_side_q[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      t0_second <= 1'b0;
    end else begin
      t0_second <= t0_first;
    end
  end

  // rotate step 3, serving column and interferer rows first, sample rows second
  logic [15:0][6*W3-1:0]   s3_q;
  logic [15:0][SIDE_W-1:0] s3_side_q;
  logic [15:0]             s3_valid;
  logic [15:0]             s3_second;

  for (genvar k = 0; k < 16; k++) begin : g_s3
    logic [6*W3-1:0]      stage_in;
    logic signed [W3-1:0] value [6];
    logic [6*W3-1:0]      result;
    logic [SIDE_W-1:0]    side_in;
    logic                 valid_in;
    logic                 second_in;
    logic                 up;
    logic                 held_q;
    logic                 stage_clk;

    if (k == 0) begin : g_head
      assign stage_in[W3*0 +: W3] = W3'(t0_second ? pair_q[3] : pair_q[0]);
      assign stage_in[W3*1 +: W3] = W3'(t0_second ? late_q[0] : s12_out[0]);
      assign stage_in[W3*2 +: W3] = W3'(t0_second ? pair_q[4] : pair_q[1]);
      assign stage_in[W3*3 +: W3] = W3'(t0_second ? late_q[1] : s12_out[2]);
      assign stage_in[W3*4 +: W3] = W3'(pair_q[2]);
      assign stage_in[W3*5 +: W3] = W3'(s12_out[3]);
      assign side_in = t0_second ? late_side_q : pair_side_q;
      assign valid_in = t0_first | t0_second;
      assign second_in = t0_second;
    end else begin : g_body
      assign stage_in = s3_q[k-1];
      assign side_in = s3_side_q[k-1];
      assign valid_in = s3_valid[k-1];
      assign second_in = s3_second[k-1];
    end

    for (genvar i = 0; i < 6; i++) begin : g_value
      assign value[i] = stage_in[W3*i +: W3];
    end

    // The second slot has no vector of its own and reuses the direction of the first.
    assign up = second_in ? held_q : !value[1][W3-1];

    for (genvar p = 0; p < 3; p++) begin : g_pair
      assign result[W3*(2*p) +: W3] = W3'(turn(24'(value[2*p]), 24'(value[2*p+1]), k, !up));
      assign result[W3*(2*p+1) +: W3] = W3'(turn(24'(value[2*p+1]), 24'(value[2*p]), k, up));
    end

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_in),
      .test_enable(test_mode),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!second_in) begin
        held_q <= up;
      end
      s3_q[k] <= result;
      s3_side_q[k] <= side_in;
      s3_second[k] <= second_in;
    end

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        s3_valid[k] <= 1'b0;
      end else begin
        s3_valid[k] <= valid_in;
      end
    end
  end

  // unpack the step 3 results
  logic signed [W3-1:0] s3_out [6];

  for (genvar i = 0; i < 6; i++) begin : g_s3_out
    assign s3_out[i] = s3_q[15][W3*i +: W3];
  end

  // pre-rotate step 4, the sample row following the interferer diagonal
  logic signed [W4-1:0] p4_x;
  logic signed [W4-1:0] p4_y;
  logic [2*W4-1:0]      p4_q;
  logic [SIDE_W-1:0]    p4_side_q;
  logic                 p4_valid;
  logic                 p4_second;
  logic                 p4_flip;
  logic                 p4_flip_q;
  logic                 step3_clk;

  mld_clock_gate u_step3_gate (
    .clk        (clk),
    .enable     (s3_valid[15]),
    .test_enable(test_mode),
    .gated_clk  (step3_clk)
  );

  assign p4_x = W4'(s3_second[15] ? s3_out[1] : s3_out[3]);
  assign p4_y = W4'(s3_second[15] ? s3_out[3] : s3_out[5]);
  assign p4_flip = s3_second[15] ? p4_flip_q : p4_x[W4-1];

  always_ff @(posedge step3_clk) begin
    if (!s3_second[15]) begin
      p4_flip_q <= p4_flip;
    end
    p4_q <= p4_flip ? {negate(p4_y), negate(p4_x)} : {p4_y, p4_x};
    p4_side_q <= s3_side_q[15];
    p4_second <= s3_second[15];
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= s3_valid[15];
    end
  end

  // rotate step 4, interferer diagonal first, sample row second
  logic [15:0][2*W4-1:0]   s4_q;
  logic [15:0][SIDE_W-1:0] s4_side_q;
  logic [15:0]             s4_valid;
  logic [15:0]             s4_second;

  for (genvar k = 0; k < 16; k++) begin : g_s4
    logic [2*W4-1:0]   stage_in;
    logic [2*W4-1:0]   result;
    logic [SIDE_W-1:0] side_in;
    logic              valid_in;
    logic              second_in;
    logic              up;
    logic              held_q;
    logic              stage_clk;

    if (k == 0) begin : g_head
      assign stage_in = p4_q;
      assign side_in = p4_side_q;
      assign valid_in = p4_valid;
      assign second_in = p4_second;
    end else begin : g_body
      assign stage_in = s4_q[k-1];
      assign side_in = s4_side_q[k-1];
      assign valid_in = s4_valid[k-1];
      assign second_in = s4_second[k-1];
    end

    assign up = second_in ? held_q : !stage_in[2*W4-1];
    assign result[W4-1:0] = turn(stage_in[W4-1:0], stage_in[2*W4-1:W4], k, !up);
    assign result[2*W4-1:W4] = turn(stage_in[2*W4-1:W4], stage_in[W4-1:0], k, up);

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_in),
      .test_enable(test_mode),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!second_in) begin
        held_q <= up;
      end
      s4_q[k] <= result;
      s4_side_q[k] <= side_in;
      s4_second[k] <= second_in;
    end

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        s4_valid[k] <= 1'b0;
      end else begin
        s4_valid[k] <= valid_in;
      end
    end
  end

  // scale the step 3 words, R12 and R11 in the first slot, Z1 in the second
  logic [1:0]           s3_smod;
  logic [1:0]           s3_imod;
  logic [14:0]          row_constant;
  logic [39:0]          row_sum [3];
  logic signed [18:0]   m3_q [3];
  logic [SIDE_W-1:0]    m3_side_q;
  logic                 m3_valid;
  logic                 m3_second;

  assign s3_smod = s3_side_q[15][TAG_LO +: 2];
  assign s3_imod = s3_side_q[15][TAG_LO + 2 +: 2];
  assign row_constant = s3_second[15] ? CZ1 : ci1(s3_imod);
  assign row_sum[0] = scale(24'(s3_second[15] ? s3_out[0] : s3_out[2]), row_constant);
  assign row_sum[1] = scale(24'(s3_second[15] ? s3_out[2] : s3_out[4]), row_constant);
  assign row_sum[2] = scale(24'(s3_out[0]), cs1(s3_smod));

  always_ff @(posedge step3_clk) begin
    for (int i = 0; i < 3; i++) begin
      m3_q[i] <= row_sum[i][39:21];
    end
    m3_side_q <= s3_side_q[15];
    m3_second <= s3_second[15];
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= s3_valid[15];
    end
  end

  // Hold the step 3 words until step 4 ends
  // The words wait 17 cycles in a ring of 17 entries that one select bit
  // walks through, a step every cycle. A slot is written into the selected
  // entry and read from it 17 cycles later, in the cycle before the entry is
  // written again, so each entry is clocked only for the slot that it keeps
  // rather than shifted in every cycle.
  localparam int DELAY = 17;

  logic [DELAY-1:0]             delay_select;
  logic [DELAY-1:0][47:0]       delay_word;
  logic [DELAY-1:0][TAG_LO-1:0] delay_tag;
  logic [47:0]                  delay_out;
  logic [TAG_LO-1:0]            delay_tag_out;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      delay_select <= DELAY'(1);
    end else begin
      delay_select <= {delay_select[DELAY-2:0], delay_select[DELAY-1]};
    end
  end

  for (genvar j = 0; j < DELAY; j++) begin : g_delay
    logic delay_clk;

    mld_clock_gate u_gate (
      .clk        (clk),
      .enable     (m3_valid & delay_select[j]),
      .test_enable(test_mode),
      .gated_clk  (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delay_word[j] <= {clamp(m3_q[2], 1'b1), clamp(m3_q[1], 1'b0), clamp(m3_q[0], 1'b0)};
      delay_tag[j] <= m3_side_q[TAG_LO-1:0];
    end
  end

  // read the selected entry
  always_comb begin
    delay_out = '0;
    delay_tag_out = '0;
    for (int j = 0; j < DELAY; j++) begin
      delay_out = delay_out | (delay_word[j] & {48{delay_select[j]}});
      delay_tag_out = delay_tag_out | (delay_tag[j] & {TAG_LO{delay_select[j]}});
    end
  end

  // scale the step 4 words, R22 in the first slot, Z2 in the second
  logic [1:0]         s4_imod;
  logic [39:0]        column_sum [2];
  logic signed [18:0] m4_q [2];
  logic               m4_valid;
  logic               m4_second;

  logic               step4_clk;

  assign s4_imod = s4_side_q[15][TAG_LO + 2 +: 2];
  assign column_sum[0] = scale(s4_q[15][W4-1:0], s4_second[15] ? CZ2 : ci2(s4_imod));
  assign column_sum[1] = scale(s4_q[15][2*W4-1:W4], CZ2);

  mld_clock_gate u_step4_gate (
    .clk        (clk),
    .enable     (s4_valid[15]),
    .test_enable(test_mode),
    .gated_clk  (step4_clk)
  );

  always_ff @(posedge step4_clk) begin
    m4_q[0] <= column_sum[0][39:21];
    m4_q[1] <= column_sum[1][39:21];
    m4_second <= s4_second[15];
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      m4_valid <= 1'b0;
    end else begin
      m4_valid <= s4_valid[15];
    end
  end

  // assemble the factor words, R in the first slot, Z in the second
  logic [63:0]       first_words_q;
  logic [63:0]       second_words_q;
  logic [TAG_LO-1:0] first_tag_q;
  logic [TAG_HI-1:0] second_tag_q;
  logic              words_clk;

  mld_clock_gate u_words_gate (
    .clk        (clk),
    .enable     (m4_valid),
    .test_enable(test_mode),
    .gated_clk  (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (m4_valid & !m4_second) begin
      first_words_q <= {delay_out[31:16], delay_out[15:0], clamp(m4_q[0], 1'b1), delay_out[47:32]};
      first_tag_q <= delay_tag_out;
    end
    if (m4_valid & m4_second) begin
      second_words_q <= {clamp(m4_q[1], 1'b0), clamp(m4_q[0], 1'b0), delay_out[31:0]};
      second_tag_q <= delay_tag_out[TAG_HI-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= m4_valid & m4_second;
    end
  end

  assign out_factor = {second_words_q, first_words_q};
  assign out_tag = {second_tag_q, first_tag_q};

endmodule
