// Column engine, the zero-padded 16-point transform of each grid column in both polarizations.
// Row pairs 0 to 2 of a column are held as they arrive, and the transform starts with pair 3,
// taking the X half from cr_* directly and the Y half one cycle later from a holding register.
// The beams leave LANES at a time, bins ky to ky + LANES - 1 of one column per cycle.
module xeng_col_fft #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        cr_valid,
  input  logic [3:0]                  cr_kx,
  input  logic [1:0]                  cr_pair,
  input  logic [31:0]                 cr_lo,
  input  logic [31:0]                 cr_hi,
  input  logic [3:0]                  cr_tag,

  output logic                        cb_valid,
  output logic [3:0]                  cb_kx,
  output logic [3:0]                  cb_ky,
  output logic [LANES-1:0][11:0]      cb_xr,
  output logic [LANES-1:0][11:0]      cb_xi,
  output logic [LANES-1:0][11:0]      cb_yr,
  output logic [LANES-1:0][11:0]      cb_yi,
  output logic [3:0]                  cb_tag
);

  // Pairs 0 to 2
  logic        clk_pair [3];
  logic [31:0] pair_lo  [3];
  logic [31:0] pair_hi  [3];

  for (genvar i = 0; i < 3; i++) begin : g_pair
    xeng_clock_gate u_gate_pair (.clk(clk), .enable(cr_valid & (cr_pair == 2'(i))),
                                 .test_mode(test_mode), .gclk(clk_pair[i]));

    always_ff @(posedge clk_pair[i] or negedge rst_n) begin
      if (!rst_n) begin
        pair_lo[i] <= '0;
        pair_hi[i] <= '0;
      end else begin
        pair_lo[i] <= cr_lo;
        pair_hi[i] <= cr_hi;
      end
    end
  end

  // Pair 3, Y half
  logic        start;
  logic        clk_last;
  logic [15:0] last_y_lo;
  logic [15:0] last_y_hi;

  assign start = cr_valid & (cr_pair == 2'd3);

  xeng_clock_gate u_gate_last (.clk(clk), .enable(start), .test_mode(test_mode), .gclk(clk_last));

  always_ff @(posedge clk_last or negedge rst_n) begin
    if (!rst_n) begin
      last_y_lo <= '0;
      last_y_hi <= '0;
    end else begin
      last_y_lo <= cr_lo[31:16];
      last_y_hi <= cr_hi[31:16];
    end
  end

  // Transform inputs
  // Row 2i is the low word of pair i and row 2i + 1 the high word; each word is {Yi, Yr, Xi, Xr}.
  logic [7:0][31:0] row_word;
  logic [7:0][7:0]  x_re;
  logic [7:0][7:0]  x_im;
  logic [7:0][7:0]  y_re;
  logic [7:0][7:0]  y_im;

  for (genvar i = 0; i < 3; i++) begin : g_rows
    assign row_word[2*i]     = pair_lo[i];
    assign row_word[2*i + 1] = pair_hi[i];
  end
  assign row_word[6] = {last_y_lo, cr_lo[15:0]};
  assign row_word[7] = {last_y_hi, cr_hi[15:0]};

  for (genvar n = 0; n < 8; n++) begin : g_unpack
    assign x_re[n] = row_word[n][7:0];
    assign x_im[n] = row_word[n][15:8];
    assign y_re[n] = row_word[n][23:16];
    assign y_im[n] = row_word[n][31:24];
  end

  // Transform, LANES bins per cycle
  logic [2:0] out_beat;
  logic [7:0] out_user;

  xeng_dft16z #(
    .IN_WIDTH    (8),
    .F           (3),
    .OUT_WIDTH   (12),
    .OUT_BINS    (LANES),
    .BEAT_CYCLES (1),
    .USER_WIDTH  (8)
  ) u_dft (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (start),
    .in_x_re   (x_re),
    .in_x_im   (x_im),
    .in_y_re   (y_re),
    .in_y_im   (y_im),
    .in_user   ({cr_tag, cr_kx}),
    .out_valid (cb_valid),
    .out_beat  (out_beat),
    .out_x_re  (cb_xr),
    .out_x_im  (cb_xi),
    .out_y_re  (cb_yr),
    .out_y_im  (cb_yi),
    .out_user  (out_user)
  );

  assign cb_kx  = out_user[3:0];
  assign cb_tag = out_user[7:4];
  assign cb_ky  = 4'(out_beat * LANES);

endmodule
