// Beam power |X|^2 + |Y|^2 for one lane, in two cycles
module xeng_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [3:0]  in_kx,
  input  logic [3:0]  in_ky,
  input  logic [11:0] in_xr,
  input  logic [11:0] in_xi,
  input  logic [11:0] in_yr,
  input  logic [11:0] in_yi,
  input  logic [3:0]  in_tag,

  output logic        pw_valid,
  output logic [3:0]  pw_kx,
  output logic [3:0]  pw_ky,
  output logic [21:0] pw_power,
  output logic [3:0]  pw_tag
);

  // Square of a 12-bit component
  // With v = x ^ sign, |x| = v + sign and x^2 = v^2 + sign * (2v + 1). v^2 is summed from its
  // half partial-product array, row i being v[i] * (2^2i + (v >> (i + 1)) * 2^(2i + 2)).
  // The column outputs keep P below 2^22, so every sum is taken modulo 2^22.
  function automatic logic [21:0] square_rows(input logic [11:0] x);
    logic [10:0] v;
    logic [21:0] rows;
    v    = x[10:0] ^ {11{x[11]}};
    rows = {22{x[11]}} & {10'd0, v, 1'b1};
    for (int i = 0; i < 11; i++) begin
      rows = rows + ({22{v[i]}} & ((22'(v >> (i + 1)) << (2 * i + 2)) | (22'd1 << (2 * i))));
    end
    return rows;
  endfunction

  logic        clk_square;
  logic        clk_sum;
  logic        square_valid;
  logic [21:0] square_xr;
  logic [21:0] square_xi;
  logic [21:0] square_yr;
  logic [21:0] square_yi;
  logic [11:0] square_beam;

  xeng_clock_gate u_gate_square (.clk(clk), .enable(in_valid), .test_mode(test_mode), .gclk(clk_square));
  xeng_clock_gate u_gate_sum (.clk(clk), .enable(square_valid), .test_mode(test_mode), .gclk(clk_sum));

  // Squares
  always_ff @(posedge clk_square or negedge rst_n) begin
    if (!rst_n) begin
      square_xr   <= '0;
      square_xi   <= '0;
      square_yr   <= '0;
      square_yi   <= '0;
      square_beam <= '0;
    end else begin
      square_xr   <= square_rows(in_xr);
      square_xi   <= square_rows(in_xi);
      square_yr   <= square_rows(in_yr);
      square_yi   <= square_rows(in_yi);
      square_beam <= {in_tag, in_ky, in_kx};
    end
  end

  // Sum
  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      pw_power <= '0;
      pw_kx    <= '0;
      pw_ky    <= '0;
      pw_tag   <= '0;
    end else begin
      pw_power <= square_xr + square_xi + square_yr + square_yi;
      pw_kx    <= square_beam[3:0];
      pw_ky    <= square_beam[7:4];
      pw_tag   <= square_beam[11:8];
    end
  end

  // Valid, on the free-running clock so that it falls when the lane goes idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      pw_valid     <= 1'b0;
    end else begin
      square_valid <= in_valid;
      pw_valid     <= square_valid;
    end
  end

endmodule
