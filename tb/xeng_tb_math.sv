// Reference arithmetic of the slice for the testbench
package xeng_tb_math;

  typedef int vector4_t [4];
  typedef int vector8_t [8];
  typedef int vector16_t [16];
  typedef logic [63:0] snapshot_t [16];
  typedef int unsigned power_t [256];

  localparam int ROW_FRACTION = 4;
  localparam int COLUMN_FRACTION = 3;
  localparam int ROW_RANGE = 92;
  localparam int COLUMN_RANGE = 1044;
  localparam longint unsigned ACCUMULATOR_MAX = 64'h0000_0000_FFFF_FFFF;

  localparam int TWIDDLE_RE [8] = '{256, 237, 181, 98, 0, -98, -181, -237};
  localparam int TWIDDLE_IM [8] = '{0, -98, -181, -237, -256, -237, -181, -98};

  // Arithmetic shift right with rounding half up
  function automatic int rnd(int value, int shift);
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic void dft4(input vector4_t gr, input vector4_t gi,
                               output vector4_t hr, output vector4_t hi);
    int p0r;
    int p0i;
    int p1r;
    int p1i;
    int q0r;
    int q0i;
    int q1r;
    int q1i;

    p0r = gr[0] + gr[2];
    p0i = gi[0] + gi[2];
    p1r = gr[1] + gr[3];
    p1i = gi[1] + gi[3];
    q0r = gr[0] - gr[2];
    q0i = gi[0] - gi[2];
    q1r = gi[1] - gi[3];
    q1i = gr[3] - gr[1];

    hr[0] = p0r + p1r;
    hi[0] = p0i + p1i;
    hr[1] = q0r + q1r;
    hi[1] = q0i + q1i;
    hr[2] = p0r - p1r;
    hi[2] = p0i - p1i;
    hr[3] = q0r - q1r;
    hi[3] = q0i - q1i;
  endfunction

  function automatic void dft8(input vector8_t vr, input vector8_t vi,
                               output vector8_t xr, output vector8_t xi);
    vector4_t sr;
    vector4_t si;
    vector4_t tr;
    vector4_t ti;
    vector4_t ur;
    vector4_t ui;
    vector4_t even_r;
    vector4_t even_i;
    vector4_t odd_r;
    vector4_t odd_i;

    for (int n = 0; n < 4; n++) begin
      sr[n] = vr[n] + vr[n + 4];
      si[n] = vi[n] + vi[n + 4];
      tr[n] = vr[n] - vr[n + 4];
      ti[n] = vi[n] - vi[n + 4];
    end

    // twiddles W8^n
    ur[0] = tr[0];
    ui[0] = ti[0];
    ur[1] = rnd(181 * (tr[1] + ti[1]), 8);
    ui[1] = rnd(181 * (ti[1] - tr[1]), 8);
    ur[2] = ti[2];
    ui[2] = -tr[2];
    ur[3] = rnd(181 * (ti[3] - tr[3]), 8);
    ui[3] = rnd(181 * (-tr[3] - ti[3]), 8);

    dft4(sr, si, even_r, even_i);
    dft4(ur, ui, odd_r, odd_i);
    for (int m = 0; m < 4; m++) begin
      xr[2 * m] = even_r[m];
      xi[2 * m] = even_i[m];
      xr[2 * m + 1] = odd_r[m];
      xi[2 * m + 1] = odd_i[m];
    end
  endfunction

  // Zero-padded 16-point transform with `fraction` bits carried inside
  function automatic void dft16z(input vector8_t ar, input vector8_t ai, input int fraction,
                                 output vector16_t zr, output vector16_t zi);
    vector8_t er;
    vector8_t ei;
    vector8_t odd_r;
    vector8_t odd_i;
    vector8_t big_er;
    vector8_t big_ei;
    vector8_t big_or;
    vector8_t big_oi;

    for (int n = 0; n < 8; n++) begin
      er[n] = ar[n] * (1 << fraction);
      ei[n] = ai[n] * (1 << fraction);
      odd_r[n] = rnd(ar[n] * TWIDDLE_RE[n] - ai[n] * TWIDDLE_IM[n], 8 - fraction);
      odd_i[n] = rnd(ar[n] * TWIDDLE_IM[n] + ai[n] * TWIDDLE_RE[n], 8 - fraction);
    end

    dft8(er, ei, big_er, big_ei);
    dft8(odd_r, odd_i, big_or, big_oi);

    for (int m = 0; m < 8; m++) begin
      zr[2 * m] = rnd(big_er[m], fraction);
      zi[2 * m] = rnd(big_ei[m], fraction);
      zr[2 * m + 1] = rnd(big_or[m], fraction);
      zi[2 * m + 1] = rnd(big_oi[m], fraction);
    end
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // Beam powers of one snapshot, word w = 16 kx + ky, with the largest row and column components
  function automatic void snapshot_power(input snapshot_t beats, output power_t power,
                                         output int row_peak, output int column_peak);
    int row_r [2][8][16];
    int row_i [2][8][16];
    int column_r [2][16][16];
    int column_i [2][16][16];
    vector8_t ar;
    vector8_t ai;
    vector16_t zr;
    vector16_t zi;

    row_peak = 0;
    column_peak = 0;

    // row transforms, beat b is row b/2 of polarization b%2
    for (int beat = 0; beat < 16; beat++) begin
      for (int n = 0; n < 8; n++) begin
        ar[n] = int'($signed(beats[beat][8 * n +: 4]));
        ai[n] = int'($signed(beats[beat][8 * n + 4 +: 4]));
      end
      dft16z(ar, ai, ROW_FRACTION, zr, zi);
      for (int kx = 0; kx < 16; kx++) begin
        row_r[beat % 2][beat / 2][kx] = zr[kx];
        row_i[beat % 2][beat / 2][kx] = zi[kx];
        row_peak = row_peak > magnitude(zr[kx]) ? row_peak : magnitude(zr[kx]);
        row_peak = row_peak > magnitude(zi[kx]) ? row_peak : magnitude(zi[kx]);
      end
    end

    // column transforms
    for (int polarization = 0; polarization < 2; polarization++) begin
      for (int kx = 0; kx < 16; kx++) begin
        for (int n = 0; n < 8; n++) begin
          ar[n] = row_r[polarization][n][kx];
          ai[n] = row_i[polarization][n][kx];
        end
        dft16z(ar, ai, COLUMN_FRACTION, zr, zi);
        for (int ky = 0; ky < 16; ky++) begin
          column_r[polarization][kx][ky] = zr[ky];
          column_i[polarization][kx][ky] = zi[ky];
          column_peak = column_peak > magnitude(zr[ky]) ? column_peak : magnitude(zr[ky]);
          column_peak = column_peak > magnitude(zi[ky]) ? column_peak : magnitude(zi[ky]);
        end
      end
    end

    // beam power
    for (int kx = 0; kx < 16; kx++) begin
      for (int ky = 0; ky < 16; ky++) begin
        power[16 * kx + ky] = int'(column_r[0][kx][ky] * column_r[0][kx][ky]
                                 + column_i[0][kx][ky] * column_i[0][kx][ky]
                                 + column_r[1][kx][ky] * column_r[1][kx][ky]
                                 + column_i[1][kx][ky] * column_i[1][kx][ky]);
      end
    end
  endfunction

  function automatic longint unsigned saturating_add(longint unsigned sum, int unsigned value);
    longint unsigned total;

    total = sum + longint'(value);
    return total > ACCUMULATOR_MAX ? ACCUMULATOR_MAX : total;
  endfunction

endpackage
