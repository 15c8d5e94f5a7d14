// Row engine, the zero-padded 16-point transform of each grid row in both polarizations
module xeng_row_fft #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        row_valid,
  input  logic [2:0]  row_index,
  input  logic [63:0] row_x,
  input  logic [63:0] row_y,
  input  logic [3:0]  row_tag,

  output logic        tw_valid,
  output logic [2:0]  tw_row,
  output logic [2:0]  tw_pair,
  output logic [31:0] tw_even,
  output logic [31:0] tw_odd,
  output logic [3:0]  tw_tag
);

  localparam int STEP = 4 / LANES;

  // Row capture
  logic        clk_row;
  logic [63:0] held_x;
  logic [63:0] held_y;
  logic [6:0]  held_user;

  xeng_clock_gate u_gate_row (.clk(clk), .enable(row_valid), .test_mode(test_mode), .gclk(clk_row));

  always_ff @(posedge clk_row or negedge rst_n) begin
    if (!rst_n) begin
      held_x    <= '0;
      held_y    <= '0;
      held_user <= '0;
    end else begin
      held_x    <= row_x;
      held_y    <= row_y;
      held_user <= {row_tag, row_index};
    end
  end

  // Transform start
  // The transform starts two cycles after row_valid, so that the first pair leaves exactly six
  // cycles after it. The captured row stays put until the next row_valid.
  logic clk_start;
  logic start_wait;
  logic start;

  xeng_clock_gate u_gate_start (.clk(clk), .enable(row_valid | start_wait | start), .test_mode(test_mode),
                                .gclk(clk_start));

  always_ff @(posedge clk_start or negedge rst_n) begin
    if (!rst_n) begin
      start_wait <= 1'b0;
      start      <= 1'b0;
    end else begin
      start_wait <= row_valid;
      start      <= start_wait;
    end
  end

  // Element unpacking
  logic [7:0][3:0] x_re;
  logic [7:0][3:0] x_im;
  logic [7:0][3:0] y_re;
  logic [7:0][3:0] y_im;

  for (genvar e = 0; e < 8; e++) begin : g_element
    assign x_re[e] = held_x[8*e +: 4];
    assign x_im[e] = held_x[8*e+4 +: 4];
    assign y_re[e] = held_y[8*e +: 4];
    assign y_im[e] = held_y[8*e+4 +: 4];
  end

  // Transform, two bins per step
  logic [1:0][7:0] bin_x_re;
  logic [1:0][7:0] bin_x_im;
  logic [1:0][7:0] bin_y_re;
  logic [1:0][7:0] bin_y_im;
  logic [6:0]      out_user;

  xeng_dft16z #(
    .IN_WIDTH    (4),
    .F           (4),
    .OUT_WIDTH   (8),
    .OUT_BINS    (2),
    .BEAT_CYCLES (STEP),
    .USER_WIDTH  (7)
  ) u_dft (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (start),
    .in_x_re   (x_re),
    .in_x_im   (x_im),
    .in_y_re   (y_re),
    .in_y_im   (y_im),
    .in_user   (held_user),
    .out_valid (tw_valid),
    .out_beat  (tw_pair),
    .out_x_re  (bin_x_re),
    .out_x_im  (bin_x_im),
    .out_y_re  (bin_y_re),
    .out_y_im  (bin_y_im),
    .out_user  (out_user)
  );

  assign tw_row  = out_user[2:0];
  assign tw_tag  = out_user[6:3];
  assign tw_even = {bin_y_im[0], bin_y_re[0], bin_x_im[0], bin_x_re[0]};
  assign tw_odd  = {bin_y_im[1], bin_y_re[1], bin_x_im[1], bin_x_re[1]};

endmodule
