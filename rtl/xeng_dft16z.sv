// Zero-padded 16-point transform of eight complex inputs, one pair of polarizations per load.
// The X inputs are taken with load and the Y inputs one cycle later, and both pass through one
// pre-twiddle, butterfly and twiddle pipeline. Each polarization then keeps the inputs of its four
// 4-point transforms, and an output sequencer forms OUT_BINS bins per beat from them, X and Y
// aligned, so the engines never hold a whole transform's outputs.

module xeng_dft16z #(
  parameter int IN_WIDTH    = 8,
  parameter int F           = 3,
  parameter int OUT_WIDTH   = 12,
  parameter int OUT_BINS    = 4,
  parameter int BEAT_CYCLES = 1,
  parameter int USER_WIDTH  = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  input  logic                               load,
  input  logic [7:0][IN_WIDTH-1:0]           in_x_re,
  input  logic [7:0][IN_WIDTH-1:0]           in_x_im,
  input  logic [7:0][IN_WIDTH-1:0]           in_y_re,
  input  logic [7:0][IN_WIDTH-1:0]           in_y_im,
  input  logic [USER_WIDTH-1:0]              in_user,

  output logic                               out_valid,
  output logic [2:0]                         out_beat,
  output logic [OUT_BINS-1:0][OUT_WIDTH-1:0] out_x_re,
  output logic [OUT_BINS-1:0][OUT_WIDTH-1:0] out_x_im,
  output logic [OUT_BINS-1:0][OUT_WIDTH-1:0] out_y_re,
  output logic [OUT_BINS-1:0][OUT_WIDTH-1:0] out_y_im,
  output logic [USER_WIDTH-1:0]              out_user
);

  // Widths
  // Sums of raw inputs stay at input scale, and the even path is scaled by 2^F only in the last
  // stage, where the shift costs no logic. The widths hold every input in range.
  localparam int PAIR_W        = IN_WIDTH + 1;
  localparam int QUAD_W        = IN_WIDTH + 2;
  localparam int ODD_W         = IN_WIDTH + F + 1;
  localparam int WIDE_W        = IN_WIDTH + F + 2;
  localparam int SUM_W         = IN_WIDTH + F + 4;
  localparam int PROD_W        = IN_WIDTH + 9;
  localparam int TWIST_W       = WIDE_W + 8;
  localparam int PRODUCT_SHIFT = 8 - F;
  localparam int BEATS         = 16 / OUT_BINS;

  localparam logic signed [PROD_W-1:0]  PRODUCT_HALF = PROD_W'(1 << (PRODUCT_SHIFT - 1));
  localparam logic signed [TWIST_W-1:0] TWIST_HALF   = TWIST_W'(128);
  localparam logic [SUM_W-1:0]          OUT_HALF     = SUM_W'(1 << (F - 1));

  // Constant multipliers
  function automatic logic signed [PROD_W-1:0] times_237(input logic signed [PROD_W-1:0] v);
    return (v <<< 8) - (v <<< 4) - (v <<< 2) + v;
  endfunction

  function automatic logic signed [PROD_W-1:0] times_98(input logic signed [PROD_W-1:0] v);
    return (v <<< 7) - (v <<< 5) + (v <<< 1);
  endfunction

  function automatic logic signed [PROD_W-1:0] times_181(input logic signed [PROD_W-1:0] v);
    return (v <<< 7) + (v <<< 5) + (v <<< 4) + (v <<< 2) + v;
  endfunction

  function automatic logic signed [WIDE_W-1:0] twist(input logic signed [WIDE_W-1:0] v);
    logic signed [TWIST_W-1:0] wide;
    logic signed [TWIST_W-1:0] product;
    wide    = v;
    product = (wide <<< 7) + (wide <<< 5) + (wide <<< 4) + (wide <<< 2) + wide + TWIST_HALF;
    return product[8 +: WIDE_W];
  endfunction

  function automatic logic signed [SUM_W-1:0] scale(input logic signed [PAIR_W-1:0] v);
    logic signed [SUM_W-1:0] wide;
    wide = v;
    return wide <<< F;
  endfunction

  // One output bin of a 4-point transform
  // A term turned by (-j)^m is picked as re, im, ~re or ~im. Each inverted term owes a +1, which
  // joins the rounding constant so that the sum stays one carry-save tree.
  function automatic logic [2*OUT_WIDTH-1:0] four_point(
    input logic signed [SUM_W-1:0] g0_re, input logic signed [SUM_W-1:0] g0_im,
    input logic signed [SUM_W-1:0] g1_re, input logic signed [SUM_W-1:0] g1_im,
    input logic signed [SUM_W-1:0] g2_re, input logic signed [SUM_W-1:0] g2_im,
    input logic signed [SUM_W-1:0] g3_re, input logic signed [SUM_W-1:0] g3_im,
    input logic [1:0] group, input logic quarter);
    logic [1:0]              turn1;
    logic [1:0]              turn2;
    logic [1:0]              turn3;
    logic signed [SUM_W-1:0] pick1_re;
    logic signed [SUM_W-1:0] pick1_im;
    logic signed [SUM_W-1:0] pick2_re;
    logic signed [SUM_W-1:0] pick2_im;
    logic signed [SUM_W-1:0] pick3_re;
    logic signed [SUM_W-1:0] pick3_im;
    logic [SUM_W-1:0]        carry_re;
    logic [SUM_W-1:0]        carry_im;
    logic signed [SUM_W-1:0] sum_re;
    logic signed [SUM_W-1:0] sum_im;
    turn1    = group;
    turn2    = {group[0], quarter};
    turn3    = {group[1] ^ group[0], group[0]};
    pick1_re = turn1[0] ? g1_im : g1_re;
    pick1_im = turn1[0] ? g1_re : g1_im;
    pick2_re = turn2[0] ? g2_im : g2_re;
    pick2_im = turn2[0] ? g2_re : g2_im;
    pick3_re = turn3[0] ? g3_im : g3_re;
    pick3_im = turn3[0] ? g3_re : g3_im;
    pick1_re = turn1[1] ? ~pick1_re : pick1_re;
    pick1_im = (turn1[1] ^ turn1[0]) ? ~pick1_im : pick1_im;
    pick2_re = turn2[1] ? ~pick2_re : pick2_re;
    pick2_im = (turn2[1] ^ turn2[0]) ? ~pick2_im : pick2_im;
    pick3_re = turn3[1] ? ~pick3_re : pick3_re;
    pick3_im = (turn3[1] ^ turn3[0]) ? ~pick3_im : pick3_im;
    carry_re = OUT_HALF + SUM_W'(turn1[1]) + SUM_W'(turn2[1]) + SUM_W'(turn3[1]);
    carry_im = OUT_HALF + SUM_W'(turn1[1] ^ turn1[0]) + SUM_W'(turn2[1] ^ turn2[0])
             + SUM_W'(turn3[1] ^ turn3[0]);
    sum_re   = g0_re + pick1_re + pick2_re + pick3_re + signed'(carry_re);
    sum_im   = g0_im + pick1_im + pick2_im + pick3_im + signed'(carry_im);
    return {sum_im[F +: OUT_WIDTH], sum_re[F +: OUT_WIDTH]};
  endfunction

  // Load sequence
  logic clk_ctrl;
  logic load_d1;
  logic load_d2;
  logic load_d3;
  logic read_x;
  logic read_more;
  logic read_gap;
  logic [2:0] read_beat;
  logic read_x_d1;
  logic read_x_d2;
  logic [2:0] read_beat_d1;
  logic [2:0] read_beat_d2;
  logic read_due;
  logic ctrl_busy;

  assign ctrl_busy = load | load_d1 | load_d2 | load_d3 | read_x | read_more | read_gap | read_x_d1
                   | ((OUT_BINS == 4) & read_x_d2) | out_valid;

  // Beats follow each other every BEAT_CYCLES cycles from the cycle after load_d1.
  if (BEAT_CYCLES == 1) begin : g_every_cycle
    assign read_gap = 1'b0;
    assign read_due = read_more & read_x;
  end else begin : g_every_other
    always_ff @(posedge clk_ctrl or negedge rst_n) begin
      if (!rst_n) begin
        read_gap <= 1'b0;
      end else begin
        read_gap <= read_x;
      end
    end
    assign read_due = read_more & read_gap;
  end

  xeng_clock_gate u_gate_ctrl (.clk(clk), .enable(ctrl_busy), .test_mode(test_mode), .gclk(clk_ctrl));

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      load_d1      <= 1'b0;
      load_d2      <= 1'b0;
      load_d3      <= 1'b0;
      read_x       <= 1'b0;
      read_more    <= 1'b0;
      read_beat    <= 3'd0;
      read_x_d1    <= 1'b0;
      read_x_d2    <= 1'b0;
      read_beat_d1 <= 3'd0;
      read_beat_d2 <= 3'd0;
    end else begin
      load_d1 <= load;
      load_d2 <= load_d1;
      load_d3 <= load_d2;

      if (load_d1) begin
        read_x    <= 1'b1;
        read_beat <= 3'd0;
        read_more <= 1'b1;
      end else if (read_due) begin
        read_x    <= 1'b1;
        read_beat <= read_beat + 3'd1;
        read_more <= (read_beat != 3'(BEATS - 2));
      end else begin
        read_x    <= 1'b0;
      end

      read_x_d1    <= read_x;
      read_x_d2    <= read_x_d1;
      read_beat_d1 <= read_beat;
      read_beat_d2 <= read_beat_d1;
    end
  end

  // Pre-twiddle stage
  logic clk_product;
  logic signed [PROD_W-1:0] a_re [8];
  logic signed [PROD_W-1:0] a_im [8];
  logic signed [PROD_W-1:0] product_lo_re [1:3];
  logic signed [PROD_W-1:0] product_lo_im [1:3];
  logic signed [PROD_W-1:0] product_hi_re [1:3];
  logic signed [PROD_W-1:0] product_hi_im [1:3];

  xeng_clock_gate u_gate_product (.clk(clk), .enable(load | load_d1), .test_mode(test_mode), .gclk(clk_product));

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      a_re[n] = signed'(load_d1 ? in_y_re[n] : in_x_re[n]);
      a_im[n] = signed'(load_d1 ? in_y_im[n] : in_x_im[n]);
    end
  end

  // Rows 0 and 4 need no product, because the butterflies take them at input scale.
  always_comb begin
    product_lo_re[1] = times_237(a_re[1]) + times_98(a_im[1]) + PRODUCT_HALF;
    product_lo_im[1] = times_237(a_im[1]) - times_98(a_re[1]) + PRODUCT_HALF;
    product_lo_re[2] = times_181(a_re[2]) + times_181(a_im[2]) + PRODUCT_HALF;
    product_lo_im[2] = times_181(a_im[2]) - times_181(a_re[2]) + PRODUCT_HALF;
    product_lo_re[3] = times_98(a_re[3]) + times_237(a_im[3]) + PRODUCT_HALF;
    product_lo_im[3] = times_98(a_im[3]) - times_237(a_re[3]) + PRODUCT_HALF;
    product_hi_re[1] = times_237(a_im[5]) - times_98(a_re[5]) + PRODUCT_HALF;
    product_hi_im[1] = PRODUCT_HALF - times_237(a_re[5]) - times_98(a_im[5]);
    product_hi_re[2] = times_181(a_im[6]) - times_181(a_re[6]) + PRODUCT_HALF;
    product_hi_im[2] = PRODUCT_HALF - times_181(a_re[6]) - times_181(a_im[6]);
    product_hi_re[3] = times_98(a_im[7]) - times_237(a_re[7]) + PRODUCT_HALF;
    product_hi_im[3] = PRODUCT_HALF - times_98(a_re[7]) - times_237(a_im[7]);
  end

  logic signed [IN_WIDTH-1:0] raw_re    [8];
  logic signed [IN_WIDTH-1:0] raw_im    [8];
  logic signed [ODD_W-1:0]    odd_lo_re [1:3];
  logic signed [ODD_W-1:0]    odd_lo_im [1:3];
  logic signed [ODD_W-1:0]    odd_hi_re [1:3];
  logic signed [ODD_W-1:0]    odd_hi_im [1:3];

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        raw_re[n] <= '0;
        raw_im[n] <= '0;
      end
      for (int n = 1; n < 4; n++) begin
        odd_lo_re[n] <= '0;
        odd_lo_im[n] <= '0;
        odd_hi_re[n] <= '0;
        odd_hi_im[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 8; n++) begin
        raw_re[n] <= a_re[n][IN_WIDTH-1:0];
        raw_im[n] <= a_im[n][IN_WIDTH-1:0];
      end
      for (int n = 1; n < 4; n++) begin
        odd_lo_re[n] <= product_lo_re[n][PRODUCT_SHIFT +: ODD_W];
        odd_lo_im[n] <= product_lo_im[n][PRODUCT_SHIFT +: ODD_W];
        odd_hi_re[n] <= product_hi_re[n][PRODUCT_SHIFT +: ODD_W];
        odd_hi_im[n] <= product_hi_im[n][PRODUCT_SHIFT +: ODD_W];
      end
    end
  end

  // Butterfly stage
  // Sums of the even path and of rows 0 and 4 of the odd path stay at input scale.
  // Row 4 of the odd path is raw[4] turned by -j.
  logic signed [PAIR_W-1:0] sum_e_re [4];
  logic signed [PAIR_W-1:0] sum_e_im [4];
  logic signed [PAIR_W-1:0] sum0_o_re;
  logic signed [PAIR_W-1:0] sum0_o_im;
  logic signed [WIDE_W-1:0] sum_o_re [1:3];
  logic signed [WIDE_W-1:0] sum_o_im [1:3];
  logic signed [PAIR_W-1:0] difference0_e_re;
  logic signed [PAIR_W-1:0] difference0_e_im;
  logic signed [PAIR_W-1:0] difference2_e_re;
  logic signed [PAIR_W-1:0] difference2_e_im;
  logic signed [PAIR_W-1:0] difference0_o_re;
  logic signed [PAIR_W-1:0] difference0_o_im;
  logic signed [WIDE_W-1:0] difference2_o_re;
  logic signed [WIDE_W-1:0] difference2_o_im;
  logic signed [QUAD_W-1:0] cross_e [4];
  logic signed [WIDE_W-1:0] cross_o [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      sum_e_re[n] = raw_re[n] + raw_re[n+4];
      sum_e_im[n] = raw_im[n] + raw_im[n+4];
    end
    sum0_o_re = raw_re[0] + raw_im[4];
    sum0_o_im = raw_im[0] - raw_re[4];
    for (int n = 1; n < 4; n++) begin
      sum_o_re[n] = odd_lo_re[n] + odd_hi_re[n];
      sum_o_im[n] = odd_lo_im[n] + odd_hi_im[n];
    end

    difference0_e_re = raw_re[0] - raw_re[4];
    difference0_e_im = raw_im[0] - raw_im[4];
    difference2_e_re = raw_re[2] - raw_re[6];
    difference2_e_im = raw_im[2] - raw_im[6];
    difference0_o_re = raw_re[0] - raw_im[4];
    difference0_o_im = raw_im[0] + raw_re[4];
    difference2_o_re = odd_lo_re[2] - odd_hi_re[2];
    difference2_o_im = odd_lo_im[2] - odd_hi_im[2];

    // Inputs of the 1/sqrt(2) twiddles: t1r + t1i, t1i - t1r, t3i - t3r, -t3r - t3i
    cross_e[0] = raw_re[1] - raw_re[5] + raw_im[1] - raw_im[5];
    cross_e[1] = raw_im[1] - raw_im[5] - raw_re[1] + raw_re[5];
    cross_e[2] = raw_im[3] - raw_im[7] - raw_re[3] + raw_re[7];
    cross_e[3] = raw_re[7] - raw_re[3] + raw_im[7] - raw_im[3];
    cross_o[0] = odd_lo_re[1] - odd_hi_re[1] + odd_lo_im[1] - odd_hi_im[1];
    cross_o[1] = odd_lo_im[1] - odd_hi_im[1] - odd_lo_re[1] + odd_hi_re[1];
    cross_o[2] = odd_lo_im[3] - odd_hi_im[3] - odd_lo_re[3] + odd_hi_re[3];
    cross_o[3] = odd_hi_re[3] - odd_lo_re[3] + odd_hi_im[3] - odd_lo_im[3];
  end

  // Twiddle operands, common to both polarizations
  logic clk_twist;
  logic signed [PAIR_W-1:0] t0_e_re;
  logic signed [PAIR_W-1:0] t0_e_im;
  logic signed [PAIR_W-1:0] t2_e_re;
  logic signed [PAIR_W-1:0] t2_e_im;
  logic signed [PAIR_W-1:0] t0_o_re;
  logic signed [PAIR_W-1:0] t0_o_im;
  logic signed [WIDE_W-1:0] t2_o_re;
  logic signed [WIDE_W-1:0] t2_o_im;
  logic signed [QUAD_W-1:0] x_e [4];
  logic signed [WIDE_W-1:0] x_o [4];

  xeng_clock_gate u_gate_twist (.clk(clk), .enable(load_d1 | load_d2), .test_mode(test_mode),
                                .gclk(clk_twist));

  always_ff @(posedge clk_twist or negedge rst_n) begin
    if (!rst_n) begin
      t0_e_re <= '0;
      t0_e_im <= '0;
      t2_e_re <= '0;
      t2_e_im <= '0;
      t0_o_re <= '0;
      t0_o_im <= '0;
      t2_o_re <= '0;
      t2_o_im <= '0;
      for (int k = 0; k < 4; k++) begin
        x_e[k] <= '0;
        x_o[k] <= '0;
      end
    end else begin
      t0_e_re <= difference0_e_re;
      t0_e_im <= difference0_e_im;
      t2_e_re <= difference2_e_re;
      t2_e_im <= difference2_e_im;
      t0_o_re <= difference0_o_re;
      t0_o_im <= difference0_o_im;
      t2_o_re <= difference2_o_re;
      t2_o_im <= difference2_o_im;
      for (int k = 0; k < 4; k++) begin
        x_e[k] <= cross_e[k];
        x_o[k] <= cross_o[k];
      end
    end
  end

  // Twiddle stage, giving u1 (indices 0 and 1) and u3 (indices 2 and 3)
  logic signed [WIDE_W-1:0] u_e [4];
  logic signed [WIDE_W-1:0] u_o [4];
  logic signed [WIDE_W-1:0] x_e_scaled [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      x_e_scaled[k] = x_e[k];
      x_e_scaled[k] = x_e_scaled[k] <<< F;
      u_e[k]        = twist(x_e_scaled[k]);
      u_o[k]        = twist(x_o[k]);
    end
  end

  // Per-polarization clocks and beats
  // Index 0 is X, loaded one cycle ahead of Y.
  logic       clk_sums  [2];
  logic       clk_turns [2];
  logic       clk_read0;
  logic       clk_read1;
  logic       clk_read2;
  logic [2:0] beat_s [2];
  logic [2:0] beat_u [2];

  xeng_clock_gate u_gate_sums_x  (.clk(clk), .enable(load_d1), .test_mode(test_mode), .gclk(clk_sums[0]));
  xeng_clock_gate u_gate_sums_y  (.clk(clk), .enable(load_d2), .test_mode(test_mode), .gclk(clk_sums[1]));
  xeng_clock_gate u_gate_turns_x (.clk(clk), .enable(load_d2), .test_mode(test_mode), .gclk(clk_turns[0]));
  xeng_clock_gate u_gate_turns_y (.clk(clk), .enable(load_d3), .test_mode(test_mode), .gclk(clk_turns[1]));
  xeng_clock_gate u_gate_read0   (.clk(clk), .enable(read_x), .test_mode(test_mode), .gclk(clk_read0));
  xeng_clock_gate u_gate_read1   (.clk(clk), .enable(read_x_d1), .test_mode(test_mode), .gclk(clk_read1));

  // With two bins per beat, even beats read the S inputs and odd beats the U inputs, and Y reads
  // one cycle after X. With four, the S inputs are read a cycle before the U inputs as well.
  assign beat_s[0] = read_beat;
  assign beat_s[1] = read_beat_d1;
  assign beat_u[0] = (OUT_BINS == 2) ? read_beat : read_beat_d1;
  assign beat_u[1] = (OUT_BINS == 2) ? read_beat_d1 : read_beat_d2;

  wire [1:0][OUT_BINS-1:0][2*OUT_WIDTH-1:0] final_bins;

  for (genvar p = 0; p < 2; p++) begin : g_pol
    // S inputs
    logic signed [PAIR_W-1:0] s_e_re  [4];
    logic signed [PAIR_W-1:0] s_e_im  [4];
    logic signed [PAIR_W-1:0] s0_o_re;
    logic signed [PAIR_W-1:0] s0_o_im;
    logic signed [WIDE_W-1:0] s_o_re  [1:3];
    logic signed [WIDE_W-1:0] s_o_im  [1:3];

    always_ff @(posedge clk_sums[p] or negedge rst_n) begin
      if (!rst_n) begin
        for (int n = 0; n < 4; n++) begin
          s_e_re[n] <= '0;
          s_e_im[n] <= '0;
        end
        s0_o_re <= '0;
        s0_o_im <= '0;
        for (int n = 1; n < 4; n++) begin
          s_o_re[n] <= '0;
          s_o_im[n] <= '0;
        end
      end else begin
        for (int n = 0; n < 4; n++) begin
          s_e_re[n] <= sum_e_re[n];
          s_e_im[n] <= sum_e_im[n];
        end
        s0_o_re <= sum0_o_re;
        s0_o_im <= sum0_o_im;
        for (int n = 1; n < 4; n++) begin
          s_o_re[n] <= sum_o_re[n];
          s_o_im[n] <= sum_o_im[n];
        end
      end
    end

    // U inputs
    // u2 is kept as t2, and its -j turn is applied in the output sums.
    logic signed [PAIR_W-1:0] u0_e_re;
    logic signed [PAIR_W-1:0] u0_e_im;
    logic signed [PAIR_W-1:0] u2_e_re;
    logic signed [PAIR_W-1:0] u2_e_im;
    logic signed [PAIR_W-1:0] u0_o_re;
    logic signed [PAIR_W-1:0] u0_o_im;
    logic signed [WIDE_W-1:0] u2_o_re;
    logic signed [WIDE_W-1:0] u2_o_im;
    logic signed [WIDE_W-1:0] u13_e   [4];
    logic signed [WIDE_W-1:0] u13_o   [4];

    always_ff @(posedge clk_turns[p] or negedge rst_n) begin
      if (!rst_n) begin
        u0_e_re <= '0;
        u0_e_im <= '0;
        u2_e_re <= '0;
        u2_e_im <= '0;
        u0_o_re <= '0;
        u0_o_im <= '0;
        u2_o_re <= '0;
        u2_o_im <= '0;
        for (int k = 0; k < 4; k++) begin
          u13_e[k] <= '0;
          u13_o[k] <= '0;
        end
      end else begin
        u0_e_re <= t0_e_re;
        u0_e_im <= t0_e_im;
        u2_e_re <= t2_e_re;
        u2_e_im <= t2_e_im;
        u0_o_re <= t0_o_re;
        u0_o_im <= t0_o_im;
        u2_o_re <= t2_o_re;
        u2_o_im <= t2_o_im;
        for (int k = 0; k < 4; k++) begin
          u13_e[k] <= u_e[k];
          u13_o[k] <= u_o[k];
        end
      end
    end

    // Output registers
    if (OUT_BINS == 2) begin : g_two
      logic [1:0][2*OUT_WIDTH-1:0] beat_bins;
      logic [1:0][2*OUT_WIDTH-1:0] bins_final;

      // The beat parity picks the S or U inputs ahead of one set of sums, which is cheaper than
      // forming both results and choosing one.
      function automatic logic [1:0][2*OUT_WIDTH-1:0] read_half(input logic [2:0] beat);
        logic signed [SUM_W-1:0] e_re [4];
        logic signed [SUM_W-1:0] e_im [4];
        logic signed [SUM_W-1:0] o_re [4];
        logic signed [SUM_W-1:0] o_im [4];
        if (beat[0]) begin
          e_re[0] = scale(u0_e_re);
          e_im[0] = scale(u0_e_im);
          e_re[1] = u13_e[0];
          e_im[1] = u13_e[1];
          e_re[2] = scale(u2_e_re);
          e_im[2] = scale(u2_e_im);
          e_re[3] = u13_e[2];
          e_im[3] = u13_e[3];
          o_re[0] = scale(u0_o_re);
          o_im[0] = scale(u0_o_im);
          o_re[1] = u13_o[0];
          o_im[1] = u13_o[1];
          o_re[2] = u2_o_re;
          o_im[2] = u2_o_im;
          o_re[3] = u13_o[2];
          o_im[3] = u13_o[3];
        end else begin
          for (int k = 0; k < 4; k++) begin
            e_re[k] = scale(s_e_re[k]);
            e_im[k] = scale(s_e_im[k]);
          end
          o_re[0] = scale(s0_o_re);
          o_im[0] = scale(s0_o_im);
          for (int k = 1; k < 4; k++) begin
            o_re[k] = s_o_re[k];
            o_im[k] = s_o_im[k];
          end
        end
        read_half[0] = four_point(e_re[0], e_im[0], e_re[1], e_im[1], e_re[2], e_im[2], e_re[3], e_im[3],
                                  beat[2:1], beat[0]);
        read_half[1] = four_point(o_re[0], o_im[0], o_re[1], o_im[1], o_re[2], o_im[2], o_re[3], o_im[3],
                                  beat[2:1], beat[0]);
      endfunction

      always_comb begin
        beat_bins = read_half(beat_s[p]);
      end

      if (p == 0) begin : g_x
        // X waits one cycle for Y.
        logic [1:0][2*OUT_WIDTH-1:0] bins_early;

        always_ff @(posedge clk_read0 or negedge rst_n) begin
          if (!rst_n) begin
            bins_early <= '0;
          end else begin
            bins_early <= beat_bins;
          end
        end

        always_ff @(posedge clk_read1 or negedge rst_n) begin
          if (!rst_n) begin
            bins_final <= '0;
          end else begin
            bins_final <= bins_early;
          end
        end
      end else begin : g_y
        always_ff @(posedge clk_read1 or negedge rst_n) begin
          if (!rst_n) begin
            bins_final <= '0;
          end else begin
            bins_final <= beat_bins;
          end
        end
      end

      assign final_bins[p] = bins_final;
    end else begin : g_four
      logic [1:0][2*OUT_WIDTH-1:0] s_bins;
      logic [1:0][2*OUT_WIDTH-1:0] u_bins;
      logic [1:0][2*OUT_WIDTH-1:0] s_final;
      logic [1:0][2*OUT_WIDTH-1:0] u_final;

      // S and U bins of one group, even path first
      function automatic logic [1:0][2*OUT_WIDTH-1:0] read_s(input logic [1:0] group);
        logic signed [SUM_W-1:0] o_re [4];
        logic signed [SUM_W-1:0] o_im [4];
        o_re[0] = scale(s0_o_re);
        o_im[0] = scale(s0_o_im);
        for (int k = 1; k < 4; k++) begin
          o_re[k] = s_o_re[k];
          o_im[k] = s_o_im[k];
        end
        read_s[0] = four_point(scale(s_e_re[0]), scale(s_e_im[0]), scale(s_e_re[1]), scale(s_e_im[1]),
                               scale(s_e_re[2]), scale(s_e_im[2]), scale(s_e_re[3]), scale(s_e_im[3]),
                               group, 1'b0);
        read_s[1] = four_point(o_re[0], o_im[0], o_re[1], o_im[1], o_re[2], o_im[2], o_re[3], o_im[3],
                               group, 1'b0);
      endfunction

      function automatic logic [1:0][2*OUT_WIDTH-1:0] read_u(input logic [1:0] group);
        read_u[0] = four_point(scale(u0_e_re), scale(u0_e_im), u13_e[0], u13_e[1],
                               scale(u2_e_re), scale(u2_e_im), u13_e[2], u13_e[3], group, 1'b1);
        read_u[1] = four_point(scale(u0_o_re), scale(u0_o_im), u13_o[0], u13_o[1],
                               u2_o_re, u2_o_im, u13_o[2], u13_o[3], group, 1'b1);
      endfunction

      always_comb begin
        s_bins = read_s(beat_s[p][1:0]);
        u_bins = read_u(beat_u[p][1:0]);
      end

      // The S results of X wait two cycles, those of Y and the U results of X one cycle.
      if (p == 0) begin : g_x
        logic [1:0][2*OUT_WIDTH-1:0] s_early;
        logic [1:0][2*OUT_WIDTH-1:0] s_late;
        logic [1:0][2*OUT_WIDTH-1:0] u_late;

        always_ff @(posedge clk_read0 or negedge rst_n) begin
          if (!rst_n) begin
            s_early <= '0;
          end else begin
            s_early <= s_bins;
          end
        end

        always_ff @(posedge clk_read1 or negedge rst_n) begin
          if (!rst_n) begin
            s_late <= '0;
            u_late <= '0;
          end else begin
            s_late <= s_early;
            u_late <= u_bins;
          end
        end

        always_ff @(posedge clk_read2 or negedge rst_n) begin
          if (!rst_n) begin
            s_final <= '0;
            u_final <= '0;
          end else begin
            s_final <= s_late;
            u_final <= u_late;
          end
        end
      end else begin : g_y
        logic [1:0][2*OUT_WIDTH-1:0] s_late;

        always_ff @(posedge clk_read1 or negedge rst_n) begin
          if (!rst_n) begin
            s_late <= '0;
          end else begin
            s_late <= s_bins;
          end
        end

        always_ff @(posedge clk_read2 or negedge rst_n) begin
          if (!rst_n) begin
            s_final <= '0;
            u_final <= '0;
          end else begin
            s_final <= s_late;
            u_final <= u_bins;
          end
        end
      end

      assign final_bins[p] = {u_final, s_final};
    end
  end

  // User bits follow the transform to its last beat.
  logic clk_user;
  logic [USER_WIDTH-1:0] user_pre;
  logic [USER_WIDTH-1:0] user_sums;
  logic [USER_WIDTH-1:0] user_turns;
  logic [USER_WIDTH-1:0] user_read;

  xeng_clock_gate u_gate_user (.clk(clk), .enable(load), .test_mode(test_mode), .gclk(clk_user));

  always_ff @(posedge clk_user or negedge rst_n) begin
    if (!rst_n) begin
      user_pre <= '0;
    end else begin
      user_pre <= in_user;
    end
  end

  always_ff @(posedge clk_sums[0] or negedge rst_n) begin
    if (!rst_n) begin
      user_sums <= '0;
    end else begin
      user_sums <= user_pre;
    end
  end

  always_ff @(posedge clk_turns[0] or negedge rst_n) begin
    if (!rst_n) begin
      user_turns <= '0;
    end else begin
      user_turns <= user_sums;
    end
  end

  // Output stage
  // Beat b leaves 4 + b * BEAT_CYCLES cycles after load with two bins per beat, and 5 + b cycles
  // after load with four.
  for (genvar l = 0; l < OUT_BINS; l++) begin : g_bin
    assign out_x_re[l] = final_bins[0][l][OUT_WIDTH-1:0];
    assign out_x_im[l] = final_bins[0][l][2*OUT_WIDTH-1:OUT_WIDTH];
    assign out_y_re[l] = final_bins[1][l][OUT_WIDTH-1:0];
    assign out_y_im[l] = final_bins[1][l][2*OUT_WIDTH-1:OUT_WIDTH];
  end

  if (OUT_BINS == 2) begin : g_two_out

    always_ff @(posedge clk_read1 or negedge rst_n) begin
      if (!rst_n) begin
        out_user <= '0;
      end else begin
        out_user <= user_turns;
      end
    end

    always_ff @(posedge clk_ctrl or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_beat  <= 3'd0;
      end else begin
        out_valid <= read_x_d1;
        out_beat  <= read_beat_d1;
      end
    end
  end else begin : g_four_out
    logic clk_user_last;
    logic [USER_WIDTH-1:0] user_last;

    xeng_clock_gate u_gate_read2 (.clk(clk), .enable(read_x_d2), .test_mode(test_mode), .gclk(clk_read2));
    xeng_clock_gate u_gate_user_last (.clk(clk), .enable(load_d3), .test_mode(test_mode),
                                      .gclk(clk_user_last));

    always_ff @(posedge clk_user_last or negedge rst_n) begin
      if (!rst_n) begin
        user_last <= '0;
      end else begin
        user_last <= user_turns;
      end
    end

    always_ff @(posedge clk_read2 or negedge rst_n) begin
      if (!rst_n) begin
        out_user <= '0;
      end else begin
        out_user <= user_last;
      end
    end

    always_ff @(posedge clk_ctrl or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_beat  <= 3'd0;
      end else begin
        out_valid <= read_x_d2;
        out_beat  <= read_beat_d2;
      end
    end
  end

endmodule
