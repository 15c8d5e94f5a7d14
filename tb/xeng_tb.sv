`timescale 1ns / 1ps

// Reference arithmetic of the slice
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

// Self-checking testbench of the slice, one scenario per +test=NAME run.
// A model of the interface follows every accepted beat and APB access. It predicts which frames
// come out, when they start and what they hold, using the reference arithmetic, and it checks the
// ports against that prediction cycle by cycle.
module xeng_tb;

  import xeng_tb_math::*;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [2:0]  s_axis_tuser = '0;

  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  xeng dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // interface constants
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_INT_LEN = 12'h004;
  localparam logic [11:0] ADDR_CH_EN = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h010;
  localparam logic [11:0] ADDR_BLANK_CTRL = 12'h020;
  localparam logic [11:0] ADDR_BLANK_COUNT0 = 12'h030;

  localparam int SWEEP_CYCLES = 256;
  // The delivered block has two lanes, so every step takes two cycles
  localparam int STEP = 2;
  localparam int SNAPSHOT_CYCLES = 64 * STEP;
  localparam int LATENCY_BOUND = 160;
  localparam int READOUT_OFFSET = 16;
  localparam int RESET_ERROR_EDGES = 4;
  localparam real CORE_RESET_NS = 100.0;
  localparam real APB_RESET_NS = 40.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real APB_DRIVE_DELAY = 1.0;

  // Tolerances of this bench where the interface gives no figure. Beat 0 of an integration must
  // be taken within HOLD_SLACK cycles of its set becoming free. A status field may lag the stream
  // event that changes it by STATUS_SLACK core cycles. A readout may pause only in the first
  // BUBBLE_STREAK cycles after m_axis_tready returns high. A mapped access whose setup phase is
  // sampled within RESET_ERROR_EDGES - 1 pclk edges of rst_n rising must end with PSLVERR, and
  // one sampled two edges later or more must not.
  localparam int HOLD_SLACK = 8;
  localparam int STATUS_SLACK = 4;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int BUBBLE_STREAK = 6;

  localparam int KIND_CROSSING = 0;
  localparam int KIND_RESERVED = 1;
  localparam int KIND_UNMAPPED = 2;

  localparam int STATE_IDLE = 0;
  localparam int STATE_WAIT = 1;
  localparam int STATE_OPEN = 2;
  localparam int STATE_COUNTED = 3;

  localparam int CLOSE_COUNT = 0;
  localparam int CLOSE_MARKER = 1;
  localparam int CLOSE_DISABLE = 2;

  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_SKY = 1;
  localparam int PATTERN_PEAK = 2;
  localparam int PATTERN_EXTREME = 3;
  localparam int PATTERN_BEAM = 4;

  localparam logic [1:0] UNKNOWN = 2'd2;
  localparam longint NEVER = -64'sd1_000_000_000;

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  string  test_name = "workload";
  int     seed = 1;
  real    clock_period = 7.5;
  real    pclk_offset = 5.0;
  bit     clocks_configured = 1'b0;
  bit     trace_apb = 1'b0;
  bit     armed = 1'b0;
  int     error_count = 0;
  real    watchdog_ns = 100_000.0;
  longint cyc = 0;
  real    last_clk_rise = 0.0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cyc, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.1f ns: %s", $realtime, message);
  endfunction

  // xorshift generator, so that a seed gives the same run in every simulator
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % unsigned'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic longint maximum(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin : core_clock
    wait (clocks_configured);
    forever begin
      #(clock_period / 2.0);
      clk = ~clk;
      if (clk) begin
        last_clk_rise = $realtime;
      end
    end
  end

  initial begin : apb_clock
    wait (clocks_configured);
    #(pclk_offset);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // ------------------------------------------------------------------
  // Input stream driver
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [2:0]  user;
  } beat_t;

  // Tests queue requests, and the driver expands them into beats as it goes.
  typedef struct {
    bit          raw;
    logic [63:0] data;
    logic        last;
    logic [2:0]  user;
    bit          first;
    int          channel;
    bit          marker;
    int          pattern;
    int          length;
    int          beam;
  } stream_request_t;

  stream_request_t stream_requests [$];
  beat_t beat_queue [$];
  bit    beat_is_first [$];
  int    stream_gap_percent = 0;
  bit    stream_noise = 1'b0;
  int    beat0_hold = 0;
  bit    stream_flush = 1'b0;

  always @(posedge clk) begin : stream_driver
    bit flushed;

    flushed = 1'b0;
    if (s_axis_tvalid && s_axis_tready) begin
      void'(beat_queue.pop_front());
      void'(beat_is_first.pop_front());
    end
    if (stream_flush) begin
      stream_requests.delete();
      beat_queue.delete();
      beat_is_first.delete();
      stream_flush = 1'b0;
      flushed = 1'b1;
    end
    while (beat_queue.size() < 32 && stream_requests.size() > 0) begin
      expand_request(stream_requests.pop_front());
    end
    if (flushed) begin
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid && !s_axis_tready) begin
      // held until accepted
    end else if (beat_queue.size() > 0 && !(beat_is_first[0] && beat0_hold > 0)
                 && !chance(stream_gap_percent)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_queue[0].data;
      s_axis_tlast <= beat_queue[0].last;
      s_axis_tuser <= beat_queue[0].user;
    end else begin
      s_axis_tvalid <= 1'b0;
      if (stream_noise) begin
        s_axis_tdata <= {random_word(), random_word()};
        s_axis_tlast <= random_word() % 2 == 1;
        s_axis_tuser <= 3'(random_word());
      end
    end
  end

  // ------------------------------------------------------------------
  // Output stream ready
  // ------------------------------------------------------------------

  int out_ready_percent = 100;
  bit out_ready_low = 1'b0;

  always @(posedge clk) begin : output_ready
    m_axis_tready <= !out_ready_low && chance(out_ready_percent);
  end

  // ------------------------------------------------------------------
  // Model state
  // ------------------------------------------------------------------

  // register shadows
  bit          shadow_enable = 1'b0;
  int          shadow_int_len = 20;
  logic [3:0]  shadow_ch_en = 4'hF;
  int          control_writes_in_flight = 0;
  bit          register_uncertain = 1'b0;
  logic [11:0] uncertain_address = '0;
  logic [31:0] uncertain_old = '0;
  logic [31:0] uncertain_new = '0;
  int          core_reset_count = 0;

  // integration control
  int control_state = STATE_IDLE;
  bit disable_pending = 1'b0;
  int next_set = 0;
  int open_record = 0;
  int record_total = 0;

  // integration records
  localparam int RECORDS = 8;
  int              record_set [RECORDS];
  logic [3:0]      record_ch_en [RECORDS];
  int              record_length [RECORDS];
  int              record_snapshots [RECORDS];
  int              record_close_kind [RECORDS];
  bit              record_clean_end [RECORDS];
  longint          record_last_lo [RECORDS];
  longint          record_last_hi [RECORDS];
  longint          record_close_lo [RECORDS];
  longint          record_close_hi [RECORDS];
  longint unsigned record_sum [RECORDS][4][256];

  int readout_queue [$];

  // snapshot in progress
  int        in_beat = 0;
  bit        in_late = 1'b0;
  bit        in_processed = 1'b0;
  bit        in_discard = 1'b0;
  int        in_record = 0;
  logic [1:0] in_channel = '0;
  snapshot_t in_beats;
  longint    in_beat15 = 0;

  // input timing
  longint present_start = 0;
  bit     waiting_previous = 1'b0;
  longint input_ready_after = 0;
  longint processed_beat_1 = NEVER;
  longint processed_beat_2 = NEVER;
  bit     stall_reported = 1'b0;
  longint last_accept_cycle = 0;
  longint processed_starts [$];
  int     processed_starts_record [$];

  // sets
  logic [1:0] busy_now [2];
  longint     set_free_cycle [2];

  // sticky status and error count
  logic [1:0] early_mark_now = 2'd0;
  logic [1:0] frame_err_now = 2'd0;
  longint     early_mark_event = NEVER;
  longint     frame_err_event = NEVER;
  int         count_lo = 0;
  int         count_hi = 0;
  longint     error_events [$];
  bit         late_pending = 1'b0;
  bit         late_pending_cleared = 1'b0;
  bit         late_flag_cleared = 1'b0;

  // APB master
  bit apb_active = 1'b0;
  bit apb_reset_error = 1'b0;
  realtime core_reset_fall = 0.0;
  // An acknowledge already in its synchroniser may still end the access without error
  localparam int ACK_RACE_EDGES = 3;
  bit local_wait_reported = 1'b0;

  // core reset
  bit     core_in_reset = 1'b0;
  longint reset_rise_cycle = 0;
  int     pclk_since_core_reset = 1000;

  // readout progress
  bit     readout_started = 1'b0;
  bit     readout_late_reported = 1'b0;
  longint readout_first = 0;
  int     readout_frame = 0;
  int     readout_word = 0;
  longint previous_end = NEVER;
  int     latency = -1;
  int     latency_figure = -1;
  int     ready_streak = 0;
  int     frames_checked = 0;
  int     readouts_done = 0;
  bit     held_valid = 1'b0;
  logic [31:0] bank_bits [2][4];
  int     saturated_words = 0;
  logic [31:0] held_data = '0;
  logic   held_last = 1'b0;
  logic [1:0] held_user = '0;

  typedef struct {
    int     record;
    longint last_lo;
    longint last_hi;
    longint close_lo;
    longint close_hi;
    int     close_kind;
    bit     clean_end;
    longint first;
    longint previous;
  } start_check_t;

  start_check_t deferred_starts [$];

  // words accepted in the reference-model run
  bit          capture_words = 1'b0;
  logic [31:0] captured_words [$];
  logic [1:0]  captured_users [$];

  // status history, one entry per core cycle
  localparam int HISTORY = 2048;
  logic [1:0] history_open [HISTORY];
  logic [1:0] history_busy0 [HISTORY];
  logic [1:0] history_busy1 [HISTORY];
  logic [1:0] history_init [HISTORY];
  logic [1:0] history_early [HISTORY];
  logic [1:0] history_frame_err [HISTORY];
  int         history_count_lo [HISTORY];
  int         history_count_hi [HISTORY];

  initial begin
    busy_now[0] = 2'd0;
    busy_now[1] = 2'd0;
    set_free_cycle[0] = NEVER;
    set_free_cycle[1] = NEVER;
    foreach (bank_bits[set, bank]) begin
      bank_bits[set][bank] = '0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_open[i] = UNKNOWN;
      history_busy0[i] = UNKNOWN;
      history_busy1[i] = UNKNOWN;
      history_init[i] = UNKNOWN;
      history_early[i] = UNKNOWN;
      history_frame_err[i] = UNKNOWN;
      history_count_lo[i] = 0;
      history_count_hi[i] = 65535;
    end
    for (int i = 0; i < RECORDS; i++) begin
      record_set[i] = 0;
      record_ch_en[i] = '0;
      record_length[i] = 0;
      record_snapshots[i] = 0;
      record_close_kind[i] = 0;
      record_clean_end[i] = 1'b0;
      record_last_lo[i] = 0;
      record_last_hi[i] = 0;
      record_close_lo[i] = 0;
      record_close_hi[i] = 0;
    end
    for (int b = 0; b < 16; b++) begin
      in_beats[b] = '0;
    end
  end

  // ------------------------------------------------------------------
  // Integrations and sets
  // ------------------------------------------------------------------

  function automatic longint history_index(longint cycle);
    return cycle % HISTORY;
  endfunction

  function automatic void mark_unknown(longint from_cycle, longint to_cycle, int set, bit open_too);
    for (longint t = maximum(from_cycle, cyc - HISTORY + 1); t <= to_cycle && t < cyc; t++) begin
      if (open_too) begin
        history_open[history_index(t)] = UNKNOWN;
      end
      if (set == 0) begin
        history_busy0[history_index(t)] = UNKNOWN;
      end else begin
        history_busy1[history_index(t)] = UNKNOWN;
      end
    end
  endfunction

  function automatic void start_integration(longint now, string cause);
    int id;
    longint bound;

    id = record_total % RECORDS;
    record_total++;
    if (control_writes_in_flight > 0 || register_uncertain) begin
      fail("bench: an integration started while a control register write was unresolved");
    end
    if (busy_now[next_set] == 2'd1) begin
      fail($sformatf("beat 0 of an integration (%s) accepted while set %0d is busy", cause, next_set));
    end

    // beat 0 is due once its set is free, the previous beats are paced and the beat is offered
    bound = maximum(maximum(set_free_cycle[next_set], present_start), input_ready_after) + HOLD_SLACK;
    if (now > bound) begin
      fail($sformatf("beat 0 of an integration (%s) held until cycle %0d, due by %0d (set %0d free from %0d)",
                     cause, now, bound, next_set, set_free_cycle[next_set]));
    end

    record_set[id] = next_set;
    record_ch_en[id] = shadow_ch_en;
    record_length[id] = shadow_int_len == 0 ? 65536 : shadow_int_len;
    record_snapshots[id] = 0;
    record_clean_end[id] = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      for (int word = 0; word < 256; word++) begin
        record_sum[id][channel][word] = 0;
      end
    end
    next_set = 1 - next_set;
    open_record = id;
    control_state = STATE_OPEN;
  endfunction

  function automatic void close_integration(int id, int kind, longint close_lo, longint close_hi);
    int set;

    set = record_set[id];
    if (busy_now[set] == 2'd1) begin
      fail($sformatf("bench: set %0d closed twice", set));
    end
    record_close_kind[id] = kind;
    record_close_lo[id] = close_lo;
    record_close_hi[id] = close_hi;
    readout_queue.push_back(id);
    busy_now[set] = 2'd1;
    if (close_hi > close_lo) begin
      mark_unknown(close_lo, close_hi, set, 1'b1);
    end
  endfunction

  // ------------------------------------------------------------------
  // Sticky status bits and the error count
  // ------------------------------------------------------------------

  function automatic int saturate_count(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic void error_found(longint now);
    frame_err_now = 2'd1;
    frame_err_event = now;
    count_lo = saturate_count(count_lo + 1);
    count_hi = saturate_count(count_hi + 1);
    error_events.push_back(now);
  endfunction

  function automatic void late_error_seen(longint now);
    if (frame_err_now == 2'd0) begin
      frame_err_now = UNKNOWN;
    end
    frame_err_event = now;
    count_hi = saturate_count(count_hi + 1);
    error_events.push_back(now);
    late_pending = 1'b1;
    late_pending_cleared = 1'b0;
    late_flag_cleared = 1'b0;
  endfunction

  // The slice may count a late TLAST at beat 15 or at the TLAST itself.
  function automatic void late_error_done(longint now);
    frame_err_now = late_flag_cleared ? UNKNOWN : 2'd1;
    frame_err_event = now;
    if (!late_pending_cleared) begin
      count_lo = saturate_count(count_lo + 1);
    end
    late_pending = 1'b0;
  endfunction

  function automatic int events_since(longint from_cycle);
    int total;

    total = 0;
    while (error_events.size() > 0 && error_events[0] < cyc - 4 * HISTORY) begin
      void'(error_events.pop_front());
    end
    foreach (error_events[i]) begin
      if (error_events[i] >= from_cycle) begin
        total++;
      end
    end
    return total;
  endfunction

  // ------------------------------------------------------------------
  // Accepted beats
  // ------------------------------------------------------------------

  function automatic void accumulate(int id, logic [1:0] channel);
    power_t power;
    int row_peak;
    int column_peak;

    snapshot_power(in_beats, power, row_peak, column_peak);
    if (row_peak > ROW_RANGE || column_peak > COLUMN_RANGE) begin
      fail($sformatf("reference arithmetic left its stated range (row %0d, column %0d)", row_peak, column_peak));
    end
    for (int word = 0; word < 256; word++) begin
      record_sum[id][channel][word] = saturating_add(record_sum[id][channel][word], power[word]);
    end
  endfunction

  function automatic void first_beat(longint now, logic [2:0] user);
    bit marker;

    marker = user[2];
    in_channel = user[1:0];
    in_processed = 1'b0;
    in_discard = 1'b0;
    if (control_writes_in_flight > 0) begin
      fail("bench: beat 0 accepted while a control register write was in flight");
    end

    if (!shadow_enable) begin
      in_discard = 1'b1;
    end else begin
      case (control_state)
        STATE_WAIT: begin
          if (marker) begin
            start_integration(now, "first marker");
            in_processed = 1'b1;
          end else begin
            in_discard = 1'b1;
          end
        end
        STATE_OPEN: begin
          if (marker) begin
            close_integration(open_record, CLOSE_MARKER, now, now);
            early_mark_now = 2'd1;
            early_mark_event = now;
            start_integration(now, "marker inside an integration");
          end
          in_processed = 1'b1;
        end
        STATE_COUNTED: begin
          start_integration(now, "after INT_LEN");
          in_processed = 1'b1;
        end
        default: begin
          in_discard = 1'b1;
        end
      endcase
    end

    if (in_processed) begin
      in_record = open_record;
      record_snapshots[open_record]++;
      processed_starts.push_back(now);
      processed_starts_record.push_back(open_record);
    end
  endfunction

  function automatic void snapshot_end(longint now, int error_kind, int last_index);
    int id;

    if (error_kind == 1) begin
      error_found(now);
    end else if (error_kind == 2) begin
      late_error_done(now);
    end
    if (!in_processed) begin
      return;
    end

    id = in_record;
    record_last_lo[id] = error_kind == 2 ? in_beat15 : now;
    // The rows after an early TLAST still pass through the pipeline, so the last write slot can
    // come up to one row pair per missing beat pair later.
    record_last_hi[id] = error_kind == 1 ? now + 4 * (15 - last_index) + 8 : now;
    record_clean_end[id] = error_kind == 0;
    if (error_kind == 0 && record_ch_en[id][in_channel]) begin
      accumulate(id, in_channel);
    end

    if (record_snapshots[id] == record_length[id]) begin
      close_integration(id, CLOSE_COUNT, now, now);
      control_state = disable_pending ? STATE_IDLE : STATE_COUNTED;
      disable_pending = 1'b0;
    end else if (disable_pending) begin
      close_integration(id, CLOSE_DISABLE, now, now);
      control_state = STATE_IDLE;
      disable_pending = 1'b0;
    end
  endfunction

  function automatic void accept_beat(longint now, logic [63:0] data, logic last, logic [2:0] user);
    int index;

    index = in_beat;
    if (in_beat == 0 && !in_late) begin
      first_beat(now, user);
    end

    // pacing of processed beats
    if (in_processed && !in_late) begin
      if (processed_beat_2 >= now - (8 * STEP - 1)) begin
        fail($sformatf("three beats of a processed snapshot accepted in cycles %0d, %0d and %0d",
                       processed_beat_2, processed_beat_1, now));
      end
      processed_beat_2 = processed_beat_1;
      processed_beat_1 = now;
      input_ready_after = now + 8 * STEP;
    end

    if (!in_late) begin
      in_beats[in_beat] = data;
    end

    if (last) begin
      if (in_late) begin
        snapshot_end(now, 2, 16);
      end else if (in_beat < 15) begin
        for (int b = in_beat + 1; b < 16; b++) begin
          in_beats[b] = '0;
        end
        if (in_processed) begin
          input_ready_after = now + 4 * STEP * (15 - index) + 8 * STEP;
        end
        snapshot_end(now, 1, index);
      end else begin
        snapshot_end(now, 0, 15);
      end
      in_beat = 0;
      in_late = 1'b0;
    end else if (in_late) begin
      // dropped until TLAST
    end else if (in_beat == 15) begin
      in_late = 1'b1;
      in_beat15 = now;
      late_error_seen(now);
    end else begin
      in_beat++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Readouts
  // ------------------------------------------------------------------

  function automatic int frame_channel(logic [3:0] channels, int frame);
    int seen;

    seen = 0;
    for (int channel = 0; channel < 4; channel++) begin
      if (channels[channel]) begin
        if (seen == frame) begin
          return channel;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic start_check_t describe_start(int id, longint first, longint previous);
    start_check_t check;

    check.record = id;
    check.last_lo = record_last_lo[id];
    check.last_hi = record_last_hi[id];
    check.close_lo = record_close_lo[id];
    check.close_hi = record_close_hi[id];
    check.close_kind = record_close_kind[id];
    check.clean_end = record_clean_end[id];
    check.first = first;
    check.previous = previous;
    return check;
  endfunction

  function automatic void verify_start(start_check_t check);
    longint due_lo;
    longint due_hi;
    bit on_time;
    bit after_previous;

    due_lo = maximum(check.last_lo + latency, check.close_lo) + READOUT_OFFSET;
    due_hi = maximum(check.last_hi + latency, check.close_hi) + READOUT_OFFSET;
    on_time = check.first >= due_lo && check.first <= due_hi && check.previous < check.first;
    after_previous = check.previous >= due_lo && check.first > check.previous
                     && check.first <= check.previous + 4;
    if (!on_time && !after_previous) begin
      fail($sformatf("readout started in cycle %0d, due in %0d..%0d (last beat %0d, close %0d, previous readout ended %0d)",
                     check.first, due_lo, due_hi, check.last_lo, check.close_lo, check.previous));
    end
    if (check.close_kind == CLOSE_COUNT && check.clean_end && check.previous < due_lo) begin
      latency_figure = int'(maximum(latency_figure, check.first - check.last_lo - READOUT_OFFSET));
    end
  endfunction

  function automatic void readout_begins(int id, longint first);
    start_check_t check;

    check = describe_start(id, first, previous_end);
    if (latency < 0) begin
      // learn the pipeline latency from the first readout whose due cycle rests on it alone
      if (check.clean_end && check.close_hi <= check.last_lo + READOUT_OFFSET
          && check.previous < check.last_lo + 2 * READOUT_OFFSET) begin
        latency = int'(first - check.last_lo - READOUT_OFFSET);
        note($sformatf("pipeline latency L = %0d cycles", latency));
        if (latency > LATENCY_BOUND || latency < READOUT_OFFSET) begin
          fail($sformatf("pipeline latency %0d outside 16..%0d", latency, LATENCY_BOUND));
        end
        verify_start(check);
        while (deferred_starts.size() > 0) begin
          verify_start(deferred_starts.pop_front());
        end
      end else begin
        deferred_starts.push_back(check);
      end
    end else begin
      verify_start(check);
    end
  endfunction

  function automatic void due_window(int id, output longint due_lo, output longint due_hi);
    int bound;

    bound = latency < 0 ? LATENCY_BOUND : latency;
    due_lo = maximum(record_last_lo[id] + bound, record_close_lo[id]) + READOUT_OFFSET;
    due_hi = maximum(record_last_hi[id] + bound, record_close_hi[id]) + READOUT_OFFSET;
  endfunction

  function automatic void free_set(int set, longint free_cycle);
    busy_now[set] = 2'd0;
    set_free_cycle[set] = free_cycle;
  endfunction

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------

  function automatic void core_reset_model();
    core_reset_count++;
    shadow_enable = 1'b0;
    shadow_int_len = 20;
    shadow_ch_en = 4'hF;
    register_uncertain = 1'b0;
    control_state = STATE_IDLE;
    disable_pending = 1'b0;
    next_set = 0;
    readout_queue.delete();
    readout_started = 1'b0;
    readout_late_reported = 1'b0;
    previous_end = NEVER;
    busy_now[0] = 2'd0;
    busy_now[1] = 2'd0;
    set_free_cycle[0] = NEVER;
    set_free_cycle[1] = NEVER;
    in_beat = 0;
    in_late = 1'b0;
    in_processed = 1'b0;
    in_discard = 1'b0;
    processed_beat_1 = NEVER;
    processed_beat_2 = NEVER;
    early_mark_now = 2'd0;
    frame_err_now = 2'd0;
    early_mark_event = NEVER;
    frame_err_event = NEVER;
    count_lo = 0;
    count_hi = 0;
    error_events.delete();
    late_pending = 1'b0;
    held_valid = 1'b0;
  endfunction

  always @(negedge rst_n) begin
    if (armed) begin
      core_in_reset = 1'b1;
      core_reset_model();
      if (apb_psel && !apb_pready) begin
        apb_reset_error = 1'b1;
        core_reset_fall = $realtime;
      end
    end
  end

  always @(posedge rst_n) begin
    core_in_reset = 1'b0;
    reset_rise_cycle = cyc;
  end

  always @(posedge pclk) begin
    if (!rst_n) begin
      pclk_since_core_reset <= 0;
    end else if (pclk_since_core_reset < 1000) begin
      pclk_since_core_reset <= pclk_since_core_reset + 1;
    end
    if (armed && !presetn && apb_pready) begin
      fail("apb_pready high while presetn is low");
    end
  end

  // ------------------------------------------------------------------
  // Core-clock monitor
  // ------------------------------------------------------------------

  function automatic bit in_sweep();
    return core_in_reset || cyc - reset_rise_cycle <= SWEEP_CYCLES;
  endfunction

  function automatic void check_input();
    bit accepted;
    bit expecting_first;
    longint limit;

    accepted = s_axis_tvalid && s_axis_tready;
    if (in_sweep() && s_axis_tready) begin
      fail("s_axis_tready high during rst_n or the initialisation sweep");
    end
    if (s_axis_tvalid && !waiting_previous) begin
      present_start = cyc;
      stall_reported = 1'b0;
    end
    waiting_previous = s_axis_tvalid && !s_axis_tready;
    expecting_first = in_beat == 0 && !in_late;

    if (accepted && !in_sweep()) begin
      last_accept_cycle = cyc;
      accept_beat(cyc, s_axis_tdata, s_axis_tlast, s_axis_tuser);
    end else if (s_axis_tvalid && !in_sweep()) begin
      // discarded snapshots go at one beat per cycle
      if (in_discard && !expecting_first && !in_late && in_beat >= 2) begin
        fail($sformatf("beat %0d of a discarded snapshot not accepted", in_beat));
      end

      // liveness: only a busy set may hold a beat 0 for long
      limit = maximum(maximum(present_start, input_ready_after), reset_rise_cycle + SWEEP_CYCLES + 8);
      limit = maximum(limit, maximum(set_free_cycle[0], set_free_cycle[1]));
      limit += expecting_first ? HOLD_SLACK + 8 : 16;
      if (expecting_first && (busy_now[0] != 2'd0 || busy_now[1] != 2'd0)) begin
        limit = cyc + 1;
      end
      if (cyc > limit && !stall_reported) begin
        fail($sformatf("s_axis_tready low on beat %0d since cycle %0d with no busy set to wait for",
                       in_beat, present_start));
        stall_reported = 1'b1;
      end
    end
  endfunction

  function automatic void check_output();
    int id;
    int channel;
    longint due_lo;
    longint due_hi;
    longint limit;
    longint unsigned expected;

    if (in_sweep()) begin
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high during rst_n or the initialisation sweep");
      end
      held_valid = 1'b0;
      ready_streak = 0;
      return;
    end

    // integrations without frames free their set when due
    while (readout_queue.size() > 0 && record_ch_en[readout_queue[0]] == 4'h0) begin
      id = readout_queue[0];
      if (latency < 0) begin
        fail("bench: an integration without frames closed before the latency was measured");
      end
      due_window(id, due_lo, due_hi);
      if (cyc >= due_hi) begin
        free_set(record_set[id], due_hi);
        previous_end = due_hi - 1;
        void'(readout_queue.pop_front());
        readouts_done++;
      end else begin
        if (cyc >= due_lo) begin
          busy_now[record_set[id]] = UNKNOWN;
        end
        break;
      end
    end

    // words held under backpressure
    if (held_valid) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid dropped before the word was accepted");
      end else if (m_axis_tdata != held_data || m_axis_tlast != held_last || m_axis_tuser != held_user) begin
        fail("m_axis word changed before it was accepted");
      end
    end
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    held_user = m_axis_tuser;

    if (m_axis_tvalid) begin
      if (readout_queue.size() == 0 || record_ch_en[readout_queue[0]] == 4'h0) begin
        fail("m_axis_tvalid high with no readout due");
        held_valid = 1'b0;
      end else begin
        id = readout_queue[0];
        if (!readout_started) begin
          readout_started = 1'b1;
          readout_first = cyc;
          readout_frame = 0;
          readout_word = 0;
          readout_begins(id, cyc);
        end
        if (m_axis_tready) begin
          channel = frame_channel(record_ch_en[id], readout_frame);
          expected = record_sum[id][channel][readout_word];
          bank_bits[record_set[id]][readout_word % 4] |= expected[31:0];
          if (expected == ACCUMULATOR_MAX) begin
            saturated_words++;
          end
          if (m_axis_tdata != expected[31:0]) begin
            fail($sformatf("word %0d of channel %0d (set %0d): got 0x%08x, expected 0x%08x",
                           readout_word, channel, record_set[id], m_axis_tdata, expected[31:0]));
          end
          if (m_axis_tuser != 2'(channel)) begin
            fail($sformatf("m_axis_tuser %0d on a word of channel %0d", m_axis_tuser, channel));
          end
          if (m_axis_tlast != (readout_word == 255)) begin
            fail($sformatf("m_axis_tlast %0b on word %0d", m_axis_tlast, readout_word));
          end
          if (capture_words) begin
            captured_words.push_back(m_axis_tdata);
            captured_users.push_back(m_axis_tuser);
          end
          readout_word++;
          if (readout_word == 256) begin
            readout_word = 0;
            readout_frame++;
            frames_checked++;
          end
          if (readout_frame == $countones(record_ch_en[id])) begin
            previous_end = cyc;
            free_set(record_set[id], cyc + 1);
            void'(readout_queue.pop_front());
            readout_started = 1'b0;
            readout_late_reported = 1'b0;
            readouts_done++;
          end
        end
      end
    end else begin
      if (readout_started && m_axis_tready && ready_streak >= BUBBLE_STREAK) begin
        fail("m_axis_tvalid low inside a readout while m_axis_tready stays high");
      end
      if (readout_queue.size() > 0 && !readout_started && latency >= 0 && !readout_late_reported) begin
        id = readout_queue[0];
        if (record_ch_en[id] != 4'h0) begin
          due_window(id, due_lo, due_hi);
          limit = previous_end >= due_lo ? maximum(due_hi, previous_end + 4) : due_hi;
          if (cyc > limit) begin
            fail($sformatf("readout due by cycle %0d has not started", limit));
            readout_late_reported = 1'b1;
          end
        end
      end
    end
    ready_streak = m_axis_tready ? ready_streak + 1 : 0;
  endfunction

  function automatic void record_history();
    longint index;
    logic [1:0] init_state;

    index = history_index(cyc);
    if (core_in_reset || cyc - reset_rise_cycle < SWEEP_CYCLES) begin
      init_state = 2'd0;
    end else if (cyc - reset_rise_cycle < SWEEP_CYCLES + 24) begin
      init_state = UNKNOWN;
    end else begin
      init_state = 2'd1;
    end
    history_init[index] = init_state;
    history_open[index] = control_state == STATE_OPEN ? 2'd1 : 2'd0;
    history_busy0[index] = busy_now[0];
    history_busy1[index] = busy_now[1];
    history_early[index] = early_mark_now;
    history_frame_err[index] = frame_err_now;
    history_count_lo[index] = count_lo;
    history_count_hi[index] = count_hi;
  endfunction

  always @(posedge clk) begin : core_monitor
    last_clk_rise = $realtime;
    if (armed) begin
      check_input();
      check_output();
      record_history();
    end
  end

  // ------------------------------------------------------------------
  // APB master and register checks
  // ------------------------------------------------------------------

  function automatic int address_kind(logic [11:0] address);
    logic [9:0] word;

    word = address[11:2];
    if (word <= 10'd4) begin
      return KIND_CROSSING;
    end
    if (word == 10'd8 || (word >= 10'd12 && word <= 10'd15)) begin
      return KIND_RESERVED;
    end
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] shadow_value(logic [9:0] word);
    case (word)
      10'd0: return {31'b0, shadow_enable};
      10'd1: return {16'b0, 16'(shadow_int_len)};
      10'd2: return {28'b0, shadow_ch_en};
      default: return '0;
    endcase
  endfunction

  function automatic bit tristate_match(logic [1:0] state, logic value);
    return state == UNKNOWN || state == {1'b0, value};
  endfunction

  function automatic void check_status(logic [31:0] value, longint from_cycle, longint to_cycle);
    bit seen [6];
    longint index;

    for (int field = 0; field < 6; field++) begin
      seen[field] = 1'b0;
    end
    for (longint t = maximum(from_cycle - STATUS_SLACK, cyc - HISTORY + 1); t <= to_cycle; t++) begin
      index = history_index(t);
      seen[0] |= tristate_match(history_early[index], value[0]);
      seen[1] |= tristate_match(history_frame_err[index], value[1]);
      seen[2] |= tristate_match(history_init[index], value[2]);
      seen[3] |= tristate_match(history_open[index], value[3]);
      seen[4] |= tristate_match(history_busy0[index], value[4]);
      seen[5] |= tristate_match(history_busy1[index], value[5]);
    end
    if (value[31:6] != 0 || !(seen[0] && seen[1] && seen[2] && seen[3] && seen[4] && seen[5])) begin
      fail($sformatf("STATUS read 0x%08x (EARLY_MARK %0b FRAME_ERR %0b INIT_DONE %0b OPEN %0b BUSY %0b%0b not expected)",
                     value, !seen[0], !seen[1], !seen[2], !seen[3], !seen[5], !seen[4]));
    end
  endfunction

  function automatic void check_error_count(logic [31:0] value, longint from_cycle, longint to_cycle);
    bit seen;
    longint index;

    seen = 1'b0;
    for (longint t = maximum(from_cycle - STATUS_SLACK, cyc - HISTORY + 1); t <= to_cycle; t++) begin
      index = history_index(t);
      seen |= int'(value) >= history_count_lo[index] && int'(value) <= history_count_hi[index];
    end
    if (value[31:16] != 0 || !seen) begin
      fail($sformatf("FRAME_ERRORS read %0d, expected %0d..%0d", value,
                     history_count_lo[history_index(to_cycle)], history_count_hi[history_index(to_cycle)]));
    end
  endfunction

  function automatic bit changes_control(logic [11:0] address, logic [31:0] data);
    case (address[11:2])
      10'd0: return data[0] != shadow_enable;
      10'd1: return int'(data[15:0]) != shadow_int_len;
      10'd2: return data[3:0] != shadow_ch_en;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void access_started(bit write, logic [11:0] address, logic [31:0] data);
    if (!write) begin
      return;
    end
    if (changes_control(address, data)) begin
      control_writes_in_flight++;
    end
    if (address[11:2] == 10'd3) begin
      if (data[0] && early_mark_now == 2'd1) begin
        early_mark_now = UNKNOWN;
      end
      if (data[1] && frame_err_now == 2'd1) begin
        frame_err_now = UNKNOWN;
      end
    end
    if (address[11:2] == 10'd4) begin
      count_lo = 0;
    end
  endfunction

  function automatic void enable_written(bit value, longint from_cycle, longint to_cycle);
    if (shadow_enable && !value) begin
      if (control_state == STATE_OPEN) begin
        if (in_beat != 0 || in_late) begin
          disable_pending = 1'b1;
        end else begin
          close_integration(open_record, CLOSE_DISABLE, from_cycle, to_cycle);
          control_state = STATE_IDLE;
        end
      end else begin
        control_state = STATE_IDLE;
      end
    end else if (!shadow_enable && value) begin
      if (disable_pending) begin
        fail("bench: ENABLE set again before the pending close");
      end
      control_state = STATE_WAIT;
    end
    shadow_enable = value;
  endfunction

  function automatic void access_ended(bit write, logic [11:0] address, logic [31:0] wdata,
                                       logic [31:0] rdata, bit error, bit aborted,
                                       longint from_cycle, longint to_cycle, bit reset_seen);
    bit control;
    logic [9:0] word;

    word = address[11:2];
    control = write && changes_control(address, wdata);
    if (control) begin
      control_writes_in_flight--;
    end
    if (address_kind(address) != KIND_CROSSING || reset_seen) begin
      return;
    end

    if (aborted) begin
      // the write may or may not have reached the core
      if (write && word <= 10'd2 && control) begin
        register_uncertain = 1'b1;
        uncertain_address = address;
        uncertain_old = shadow_value(word);
        uncertain_new = wdata;
      end
      if (write && word == 10'd3) begin
        if (wdata[0] && early_mark_now != 2'd0) early_mark_now = UNKNOWN;
        if (wdata[1] && frame_err_now != 2'd0) frame_err_now = UNKNOWN;
      end
      return;
    end
    if (error) begin
      return;
    end

    if (write) begin
      case (word)
        10'd0: begin
          enable_written(wdata[0], from_cycle, to_cycle);
        end
        10'd1: begin
          shadow_int_len = int'(wdata[15:0]);
        end
        10'd2: begin
          shadow_ch_en = wdata[3:0];
        end
        10'd3: begin
          if (wdata[0]) begin
            early_mark_now = early_mark_event >= from_cycle - STATUS_SLACK ? UNKNOWN : 2'd0;
          end
          if (wdata[1]) begin
            frame_err_now = frame_err_event >= from_cycle - STATUS_SLACK || late_pending ? UNKNOWN : 2'd0;
            late_flag_cleared = late_pending;
          end
        end
        default: begin
          count_lo = 0;
          count_hi = saturate_count(events_since(from_cycle - STATUS_SLACK));
          late_pending_cleared = late_pending;
        end
      endcase
      return;
    end

    // reads
    if (register_uncertain && word == uncertain_address[11:2]) begin
      if (rdata != mask_register(word, uncertain_old) && rdata != mask_register(word, uncertain_new)) begin
        fail($sformatf("register 0x%03x read 0x%08x after an interrupted write of 0x%08x (was 0x%08x)",
                       address, rdata, uncertain_new, uncertain_old));
      end
      case (word)
        10'd0: enable_written(rdata[0], from_cycle, to_cycle);
        10'd1: shadow_int_len = int'(rdata[15:0]);
        default: shadow_ch_en = rdata[3:0];
      endcase
      register_uncertain = 1'b0;
      return;
    end
    case (word)
      10'd3: begin
        check_status(rdata, from_cycle, to_cycle);
      end
      10'd4: begin
        check_error_count(rdata, from_cycle, to_cycle);
      end
      default: begin
        if (rdata != shadow_value(word)) begin
          fail($sformatf("register 0x%03x read 0x%08x, expected 0x%08x", address, rdata, shadow_value(word)));
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] mask_register(logic [9:0] word, logic [31:0] value);
    case (word)
      10'd0: return value & 32'h1;
      10'd1: return value & 32'hFFFF;
      10'd2: return value & 32'hF;
      default: return '0;
    endcase
  endfunction

  // One APB3 transfer. With `immediate` the setup phase is driven at once instead of at the next
  // pclk edge, for accesses in the first cycle after a reset.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit immediate, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    int waits;
    int kind;
    int edge_index;
    longint from_cycle;
    bit must_error;
    bit may_error;
    int resets_before;
    bit sampled_error;
    logic [31:0] sampled_rdata;

    kind = address_kind(address);
    waits = 0;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;

    // setup, driven just after an edge and sampled just before one, so that
    // the bench and the design never act on the same edge
    if (!immediate) begin
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_active = 1'b1;
    apb_reset_error = 1'b0;
    from_cycle = cyc;
    resets_before = core_reset_count;
    access_started(write, address, wdata);

    @(posedge pclk);
    edge_index = rst_n ? pclk_since_core_reset + 1 : 0;
    must_error = !rst_n || edge_index <= RESET_ERROR_EDGES - 1;
    may_error = must_error || edge_index <= RESET_ERROR_EDGES + 1;
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      #(APB_DRIVE_DELAY);
      apb_penable = 1'b1;

      // access
      waits = 0;
      forever begin
        @(negedge pclk);
        if (apb_pready) begin
          sampled_error = apb_pslverr;
          sampled_rdata = apb_prdata;
          @(posedge pclk);
          if (!presetn) begin
            aborted = 1'b1;
          end
          break;
        end
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to 0x%03x not answered in %0d cycles", address, APB_WAIT_LIMIT));
          aborted = 1'b1;
          break;
        end
      end
    end
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_active = 1'b0;

    if (trace_apb) begin
      note($sformatf("APB %s 0x%03x data 0x%08x: %0d waits, pready %0b pslverr %0b prdata 0x%08x, aborted %0b, setup edge %0d after rst_n",
                     write ? "write" : "read", address, wdata, waits, apb_pready, apb_pslverr, apb_prdata,
                     aborted, edge_index));
    end
    if (!aborted) begin
      error = sampled_error;
      rdata = sampled_rdata;
      may_error |= apb_reset_error;
      if (apb_reset_error && $floor(($realtime - core_reset_fall) / PCLK_PERIOD) >= ACK_RACE_EDGES) begin
        must_error = 1'b1;
      end
      case (kind)
        KIND_UNMAPPED: begin
          if (!error) begin
            fail($sformatf("unmapped offset 0x%03x ended without PSLVERR", address));
          end
          if (waits != 0 && !local_wait_reported) begin
            fail($sformatf("unmapped offset 0x%03x answered after %0d wait cycles (reported once)", address, waits));
            local_wait_reported = 1'b1;
          end
        end
        KIND_RESERVED: begin
          if (error) begin
            fail($sformatf("reserved offset 0x%03x ended with PSLVERR", address));
          end
          if (waits != 0 && !local_wait_reported) begin
            fail($sformatf("reserved offset 0x%03x answered after %0d wait cycles (reported once)", address, waits));
            local_wait_reported = 1'b1;
          end
          if (!write && rdata != 0) begin
            fail($sformatf("reserved offset 0x%03x read 0x%08x", address, rdata));
          end
        end
        default: begin
          if (must_error && !error) begin
            fail($sformatf("access to 0x%03x across a core reset ended without PSLVERR", address));
          end
          if (!may_error && error) begin
            fail($sformatf("access to 0x%03x ended with PSLVERR (pclk edge %0d after rst_n)", address, edge_index));
          end
        end
      endcase
    end
    access_ended(write, address, wdata, rdata, error, aborted, from_cycle, cyc,
                 core_reset_count != resets_before);
  endtask

  // Accesses from every thread go through one server, which keeps them in order.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          immediate;
    int          ticket;
  } apb_request_t;

  apb_request_t apb_requests [$];
  logic [33:0]  apb_results [int];
  int           apb_tickets = 0;
  event         apb_requested;
  event         apb_answered;

  initial begin : apb_server
    apb_request_t request;
    logic [31:0] rdata;
    bit error;
    bit aborted;

    forever begin
      while (apb_requests.size() == 0) begin
        @(apb_requested);
      end
      request = apb_requests.pop_front();
      apb_transfer(request.write, request.address, request.data, request.immediate, rdata, error, aborted);
      apb_results[request.ticket] = {aborted, error, rdata};
      ->apb_answered;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit immediate, output logic [31:0] rdata, output bit error,
                            output bit aborted);
    apb_request_t request;

    request.write = write;
    request.address = address;
    request.data = wdata;
    request.immediate = immediate;
    request.ticket = apb_tickets;
    apb_tickets++;
    apb_requests.push_back(request);
    ->apb_requested;
    while (!apb_results.exists(request.ticket)) begin
      @(apb_answered);
    end
    {aborted, error, rdata} = apb_results[request.ticket];
    apb_results.delete(request.ticket);
  endtask


  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;

    apb_access(1'b1, address, data, 1'b0, rdata, error, aborted);
    if ((error || aborted) && address_kind(address) != KIND_UNMAPPED) begin
      fail($sformatf("write of 0x%08x to 0x%03x failed", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;

    apb_access(1'b0, address, '0, 1'b0, data, error, aborted);
    if ((error || aborted) && address_kind(address) != KIND_UNMAPPED) begin
      fail($sformatf("read of 0x%03x failed", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;

    apb_read(address, value);
    if (value != expected) begin
      fail($sformatf("register 0x%03x is 0x%08x, expected 0x%08x", address, value, expected));
    end
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic int quantize(real value);
    int level;

    level = int'($floor(value + 0.5));
    return level > 7 ? 7 : (level < -8 ? -8 : level);
  endfunction

  // A plane wave from one direction per channel with noise, as a realistic load for power
  function automatic logic [63:0] sky_beat(int channel, int beat, real phase_x, real phase_y);
    logic [63:0] data;
    real direction_x;
    real direction_y;
    real angle;
    int re;
    int im;

    direction_x = real'((channel + 1) % 8) + 0.25;
    direction_y = real'((3 * channel + 2) % 8) + 0.4;
    for (int element = 0; element < 8; element++) begin
      angle = 6.283185307 * (direction_x * element + direction_y * (beat / 2)) / 8.0
              + (beat % 2 == 1 ? phase_y : phase_x);
      re = quantize(3.5 * $cos(angle) + real'(random_below(1001) - 500) / 250.0);
      im = quantize(3.5 * $sin(angle) + real'(random_below(1001) - 500) / 250.0);
      data[8 * element +: 4] = 4'(re);
      data[8 * element + 4 +: 4] = 4'(im);
    end
    return data;
  endfunction

  // A plane wave exactly on beam (kx, ky), alike in both polarizations. The amplitude of 16 is
  // clipped to the sample range, so at beam (0, 0) every sample is -8-8j as in the peak pattern.
  function automatic logic [63:0] beam_beat(int beam, int beat);
    logic [63:0] data;
    real angle;

    for (int element = 0; element < 8; element++) begin
      angle = 6.283185307 * real'((beam >> 4) * element + (beam % 16) * (beat / 2)) / 16.0 + 3.926990817;
      data[8 * element +: 4] = 4'(quantize(16.0 * $cos(angle)));
      data[8 * element + 4 +: 4] = 4'(quantize(16.0 * $sin(angle)));
    end
    return data;
  endfunction

  function automatic logic [63:0] make_beat(int pattern, int channel, int beat, real phase_x, real phase_y,
                                            int beam);
    logic [63:0] data;

    case (pattern)
      PATTERN_SKY: begin
        data = sky_beat(channel, beat, phase_x, phase_y);
      end
      PATTERN_PEAK: begin
        data = {16{4'h8}};
      end
      PATTERN_EXTREME: begin
        for (int nibble = 0; nibble < 16; nibble++) begin
          data[4 * nibble +: 4] = random_word() % 2 == 1 ? 4'h7 : 4'h8;
        end
      end
      PATTERN_BEAM: begin
        data = beam_beat(beam, beat);
      end
      default: begin
        data = {random_word(), random_word()};
      end
    endcase
    return data;
  endfunction

  function automatic void push_beat(logic [63:0] data, logic last, logic [2:0] user, bit first);
    stream_request_t request;

    request.raw = 1'b1;
    request.data = data;
    request.last = last;
    request.user = user;
    request.first = first;
    request.channel = 0;
    request.marker = 1'b0;
    request.pattern = 0;
    request.length = 1;
    request.beam = 0;
    stream_requests.push_back(request);
  endfunction

  // A snapshot of `length` beats with TLAST on the last one (16 is correct framing). The beam
  // pattern aims at word `beam` (16 kx + ky).
  function automatic void queue_snapshot(int channel, bit marker, int pattern, int length = 16, int beam = 0);
    stream_request_t request;

    request.raw = 1'b0;
    request.data = '0;
    request.last = 1'b0;
    request.user = '0;
    request.first = 1'b1;
    request.channel = channel;
    request.marker = marker;
    request.pattern = pattern;
    request.length = length;
    request.beam = beam;
    stream_requests.push_back(request);
  endfunction

  function automatic void add_beat(logic [63:0] data, logic last, logic [2:0] user, bit first);
    beat_t beat;

    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat_queue.push_back(beat);
    beat_is_first.push_back(first);
  endfunction

  function automatic void expand_request(stream_request_t request);
    real phase_x;
    real phase_y;
    logic [2:0] user;

    if (request.raw) begin
      add_beat(request.data, request.last, request.user, request.first);
      return;
    end
    phase_x = real'(random_below(6283)) / 1000.0;
    phase_y = real'(random_below(6283)) / 1000.0;
    for (int beat = 0; beat < request.length; beat++) begin
      user = beat == 0 ? {request.marker, 2'(request.channel)} : (stream_noise ? 3'(random_word()) : 3'b0);
      add_beat(make_beat(request.pattern, request.channel, beat, phase_x, phase_y, request.beam),
               beat == request.length - 1, user, beat == 0);
    end
  endfunction

  function automatic int stream_backlog();
    return beat_queue.size() + stream_requests.size();
  endfunction

  function automatic int random_pattern();
    int pick;

    pick = random_below(10);
    return pick < 6 ? PATTERN_RANDOM : (pick < 8 ? PATTERN_SKY : (pick < 9 ? PATTERN_EXTREME : PATTERN_PEAK));
  endfunction

  // ------------------------------------------------------------------
  // Sequencing
  // ------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stream_empty();
    while (stream_backlog() > 0) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic wait_readouts();
    wait_cycles(2);
    while (readout_queue.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic wait_quiet();
    wait_stream_empty();
    wait_readouts();
  endtask

  // No beat 0 may be accepted while a control register changes, so that the model knows which
  // value each snapshot saw.
  task automatic hold_first_beats();
    beat0_hold++;
    @(negedge clk);
    while (s_axis_tvalid && in_beat == 0 && !in_late) begin
      @(negedge clk);
    end
  endtask

  task automatic release_first_beats();
    beat0_hold--;
  endtask

  task automatic control_write(input logic [11:0] address, input logic [31:0] data);
    hold_first_beats();
    apb_write(address, data);
    release_first_beats();
  endtask

  task automatic configure(int length, logic [3:0] channels);
    control_write(ADDR_INT_LEN, 32'(length));
    control_write(ADDR_CH_EN, {28'b0, channels});
  endtask

  task automatic set_enable(bit value);
    control_write(ADDR_CTRL, {31'b0, value});
  endtask

  task automatic wait_init();
    while (cyc - reset_rise_cycle <= SWEEP_CYCLES + 24 || core_in_reset) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic flush_stream();
    stream_flush = 1'b1;
    @(posedge clk);
    @(negedge clk);
  endtask

  // The first readout of a run measures the pipeline latency, which the due cycles rest on.
  task automatic calibrate();
    configure(1, 4'h1);
    set_enable(1'b1);
    queue_snapshot(0, 1'b1, PATTERN_RANDOM);
    wait_quiet();
    set_enable(1'b0);
  endtask

  // Waits for a pclk edge whose next three phases all lie well clear of a clk edge, so that an
  // access started there reaches the core in the same cycle every time.
  task automatic align_pclk();
    real phase;

    forever begin
      @(posedge pclk);
      phase = $realtime - last_clk_rise;
      if (phase >= 0.6 && phase <= 1.9) begin
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------

  task automatic test_workload();
    longint first;
    longint last;
    real mean;

    watchdog_ns = 80_000.0;
    configure(20, 4'hF);
    set_enable(1'b1);

    // two snapshots before the marker are discarded, then four integrations
    queue_snapshot(2, 1'b0, PATTERN_SKY);
    queue_snapshot(3, 1'b0, PATTERN_SKY);
    for (int s = 0; s < 80; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_SKY);
    end
    wait_quiet();

    if (processed_starts.size() != 80) begin
      fail($sformatf("%0d snapshots processed, expected 80", processed_starts.size()));
    end else begin
      for (int s = 1; s < 80; s++) begin
        if (processed_starts[s] - processed_starts[s - 1] != SNAPSHOT_CYCLES) begin
          fail($sformatf("snapshot %0d started %0d cycles after the previous one", s,
                         processed_starts[s] - processed_starts[s - 1]));
        end
      end
      first = processed_starts[20];
      last = processed_starts[79];
      mean = real'(last - first) / 59.0;
      $display("FIGURE snapshot_cycles %0.2f", mean);
      if (mean > real'(SNAPSHOT_CYCLES)) begin
        fail($sformatf("%0.2f cycles per snapshot, the pace is %0d", mean, SNAPSHOT_CYCLES));
      end
    end
    $display("FIGURE latency_cycles %0d", latency_figure);
    if (latency_figure < 0) begin
      fail("no latency measured");
    end else if (latency_figure > LATENCY_BOUND) begin
      fail($sformatf("latency %0d cycles, the limit is %0d", latency_figure, LATENCY_BOUND));
    end
    if (readouts_done != 4 || frames_checked != 16) begin
      fail($sformatf("%0d readouts and %0d frames, expected 4 and 16", readouts_done, frames_checked));
    end
  endtask

  task automatic test_stalls();
    int snapshots;

    watchdog_ns = 250_000.0;
    calibrate();
    stream_noise = 1'b1;
    stream_gap_percent = 20 + random_below(40);
    out_ready_percent = 40 + random_below(50);
    configure(2 + random_below(5), 4'(1 + random_below(15)));
    set_enable(1'b1);
    snapshots = 0;
    for (int batch = 0; batch < 4; batch++) begin
      for (int s = 0; s < 10; s++) begin
        queue_snapshot(random_below(4), snapshots == 0 || chance(8), random_pattern());
        snapshots++;
      end
      // Change the integration at a safe moment. CH_EN of zero gives integrations with no frame.
      while (stream_backlog() > 12) begin
        @(posedge clk);
      end
      configure(1 + random_below(6), chance(15) ? 4'h0 : 4'(1 + random_below(15)));
    end
    wait_stream_empty();
    set_enable(1'b0);
    out_ready_percent = 100;
    wait_readouts();
  endtask

  task automatic test_framing();
    logic [31:0] value;

    watchdog_ns = 120_000.0;
    configure(5, 4'hF);
    set_enable(1'b1);

    // first integration: early, normal, late, normal
    queue_snapshot(0, 1'b1, PATTERN_RANDOM);
    queue_snapshot(1, 1'b0, PATTERN_RANDOM, 6);
    queue_snapshot(2, 1'b0, PATTERN_RANDOM);
    queue_snapshot(3, 1'b0, PATTERN_RANDOM, 19);
    queue_snapshot(0, 1'b0, PATTERN_RANDOM);

    // second integration ends on an early TLAST
    queue_snapshot(1, 1'b0, PATTERN_RANDOM, 1);
    queue_snapshot(2, 1'b0, PATTERN_RANDOM, 17);
    queue_snapshot(0, 1'b0, PATTERN_RANDOM);
    queue_snapshot(1, 1'b0, PATTERN_RANDOM);
    queue_snapshot(3, 1'b0, PATTERN_RANDOM, 15);
    wait_quiet();

    expect_register(ADDR_FRAME_ERRORS, 32'd5);
    apb_read(ADDR_STATUS, value);
    if (!value[1]) begin
      fail("FRAME_ERR not set after framing errors");
    end

    // W1C: writing zero or the other bit keeps FRAME_ERR
    apb_write(ADDR_STATUS, 32'h0);
    apb_write(ADDR_STATUS, 32'h1);
    apb_read(ADDR_STATUS, value);
    if (!value[1]) begin
      fail("FRAME_ERR cleared by a write without bit 1");
    end
    apb_write(ADDR_STATUS, 32'h2);
    apb_read(ADDR_STATUS, value);
    if (value[1]) begin
      fail("FRAME_ERR not cleared by writing 1");
    end
    apb_write(ADDR_FRAME_ERRORS, 32'h1234_5678);
    expect_register(ADDR_FRAME_ERRORS, 32'd0);

    // errors in discarded snapshots count too
    set_enable(1'b0);
    stream_gap_percent = 0;
    queue_snapshot(1, 1'b0, PATTERN_RANDOM, 3);
    queue_snapshot(2, 1'b1, PATTERN_RANDOM, 20);
    queue_snapshot(3, 1'b0, PATTERN_RANDOM);
    queue_snapshot(0, 1'b1, PATTERN_RANDOM, 1);
    wait_stream_empty();
    expect_register(ADDR_FRAME_ERRORS, 32'd3);

    // markers and channels of errored snapshots act as usual
    configure(5, 4'hB);
    set_enable(1'b1);
    stream_gap_percent = 30;
    out_ready_percent = 60;
    queue_snapshot(2, 1'b0, PATTERN_RANDOM, 4);
    queue_snapshot(1, 1'b1, PATTERN_RANDOM, 9);
    queue_snapshot(0, 1'b0, PATTERN_RANDOM);
    queue_snapshot(3, 1'b0, PATTERN_RANDOM);
    queue_snapshot(1, 1'b1, PATTERN_RANDOM, 18);
    queue_snapshot(0, 1'b0, PATTERN_RANDOM);
    queue_snapshot(1, 1'b0, PATTERN_RANDOM);
    wait_stream_empty();
    wait_cycles(150);
    set_enable(1'b0);
    wait_readouts();
    apb_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("STATUS 0x%08x, EARLY_MARK and FRAME_ERR expected", value));
    end
    expect_register(ADDR_FRAME_ERRORS, 32'd6);
  endtask

  task automatic test_integration();
    logic [31:0] value;

    watchdog_ns = 260_000.0;

    // one snapshot per integration
    configure(1, 4'hF);
    set_enable(1'b1);
    for (int s = 0; s < 5; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_RANDOM);
    end
    wait_quiet();
    set_enable(1'b0);

    // back-to-back markers, then a marker inside an integration
    configure(20, 4'h3);
    set_enable(1'b1);
    for (int s = 0; s < 3; s++) begin
      queue_snapshot(s % 2, 1'b1, PATTERN_RANDOM);
    end
    for (int s = 0; s < 6; s++) begin
      queue_snapshot(s % 4, 1'b0, PATTERN_RANDOM);
    end
    queue_snapshot(1, 1'b1, PATTERN_RANDOM);
    queue_snapshot(0, 1'b0, PATTERN_RANDOM);
    wait_stream_empty();
    wait_cycles(130);
    set_enable(1'b0);
    wait_readouts();
    apb_read(ADDR_STATUS, value);
    if (!value[0]) begin
      fail("EARLY_MARK not set after a marker inside an integration");
    end
    apb_write(ADDR_STATUS, 32'h1);
    apb_read(ADDR_STATUS, value);
    if (value[0]) begin
      fail("EARLY_MARK not cleared by writing 1");
    end

    // m_axis_tready low for many integrations: both sets fill and the input waits
    configure(2, 4'h5);
    set_enable(1'b1);
    out_ready_low = 1'b1;
    for (int s = 0; s < 8; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_RANDOM);
    end
    wait_cycles(2000);
    if (busy_now[0] != 2'd1 || busy_now[1] != 2'd1) begin
      fail("bench: both sets expected busy while m_axis_tready is low");
    end
    out_ready_low = 1'b0;
    out_ready_percent = 70;
    wait_quiet();
    set_enable(1'b0);
    wait_readouts();
    out_ready_percent = 100;

    // INT_LEN 16 with four channels: beat 0 waits for its set
    configure(16, 4'hF);
    set_enable(1'b1);
    for (int s = 0; s < 48; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_RANDOM);
    end
    wait_quiet();
    note($sformatf("INT_LEN 16: %0.2f cycles per snapshot",
                   real'(processed_starts[processed_starts.size() - 1] - processed_starts[processed_starts.size() - 48]) / 47.0));
    set_enable(1'b0);

    // the closing snapshot belongs to a disabled channel
    configure(20, 4'h7);
    set_enable(1'b1);
    for (int s = 0; s < 60; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_SKY);
    end
    wait_quiet();
    set_enable(1'b0);
    wait_readouts();
  endtask

  task automatic test_enable();
    watchdog_ns = 300_000.0;
    calibrate();

    // cleared in mid-snapshot, then set again: two separate frames
    configure(30, 4'hF);
    set_enable(1'b1);
    for (int s = 0; s < 7; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_RANDOM);
    end
    while (!(control_state == STATE_OPEN && record_snapshots[open_record] == 7 && in_beat >= 2)) begin
      @(posedge clk);
    end
    set_enable(1'b0);
    for (int s = 0; s < 3; s++) begin
      queue_snapshot(s, s == 1, PATTERN_RANDOM);
    end
    wait_quiet();
    set_enable(1'b1);
    queue_snapshot(1, 1'b0, PATTERN_RANDOM);
    queue_snapshot(2, 1'b0, PATTERN_RANDOM);
    for (int s = 0; s < 5; s++) begin
      queue_snapshot((s + 3) % 4, s == 0, PATTERN_RANDOM);
    end
    wait_stream_empty();
    wait_cycles(150);
    set_enable(1'b0);
    wait_readouts();

    // cleared while idle after 300 of 1000 snapshots: closes at once
    configure(1000, 4'hF);
    set_enable(1'b1);
    for (int s = 0; s < 300; s++) begin
      queue_snapshot(s % 4, s == 0, s % 5 == 0 ? PATTERN_RANDOM : PATTERN_SKY);
    end
    wait_stream_empty();
    wait_cycles(200);
    set_enable(1'b0);
    wait_readouts();

    // cleared during a readout
    configure(4, 4'hF);
    set_enable(1'b1);
    out_ready_percent = 80;
    for (int s = 0; s < 7; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_RANDOM);
    end
    while (!readout_started || readout_frame < 1) begin
      @(posedge clk);
    end
    set_enable(1'b0);
    for (int s = 0; s < 4; s++) begin
      queue_snapshot(s, 1'b1, PATTERN_RANDOM);
    end
    wait_quiet();
    out_ready_percent = 100;
  endtask

  // FRAME_ERR (set wins) against FRAME_ERRORS (clear wins) with one error moved a cycle at a time
  // across a write. Both writes reach the core in the same cycle after an aligned start, so the
  // clear-wins transition must come exactly one cycle after the set-wins one.
  task automatic same_cycle_sweep();
    localparam int SPAN = 40;
    int result_flag [SPAN];
    int result_count [SPAN];
    int flag_edge;
    int count_edge;
    int previous;
    longint start;
    logic [31:0] value;
    int offset;

    for (int i = 0; i < SPAN; i++) begin
      result_flag[i] = -1;
      result_count[i] = -1;
    end
    for (int step = 0; step < 24; step++) begin
      for (int target = 0; target < 2; target++) begin
        apb_write(ADDR_STATUS, 32'h3);
        apb_write(ADDR_FRAME_ERRORS, 32'h0);
        align_pclk();
        start = cyc;
        fork
          begin
            if (target == 0) begin
              apb_access_immediate_write(ADDR_STATUS, 32'h2);
            end else begin
              apb_access_immediate_write(ADDR_FRAME_ERRORS, 32'h0);
            end
          end
          begin
            while (cyc < start + step) begin
              @(posedge clk);
            end
            push_beat(64'h0, 1'b1, 3'b0, 1'b1);
            while (stream_backlog() > 0) begin
              @(posedge clk);
            end
          end
        join
        offset = int'(last_accept_cycle - start);
        wait_cycles(8);
        apb_read(target == 0 ? ADDR_STATUS : ADDR_FRAME_ERRORS, value);
        if (offset >= 0 && offset < SPAN) begin
          if (target == 0) begin
            result_flag[offset] = value[1];
          end else begin
            result_count[offset] = value != 0;
          end
        end
      end
    end

    // each result goes 0 to 1 once as the error moves later
    flag_edge = -1;
    count_edge = -1;
    previous = 0;
    for (int i = 0; i < SPAN; i++) begin
      if (result_flag[i] >= 0) begin
        if (result_flag[i] < previous) fail("FRAME_ERR after a W1C is not monotonic in the error's cycle");
        if (result_flag[i] == 1 && flag_edge < 0) flag_edge = i;
        previous = result_flag[i];
      end
    end
    previous = 0;
    for (int i = 0; i < SPAN; i++) begin
      if (result_count[i] >= 0) begin
        if (result_count[i] < previous) fail("FRAME_ERRORS after a clear is not monotonic in the error's cycle");
        if (result_count[i] == 1 && count_edge < 0) count_edge = i;
        previous = result_count[i];
      end
    end
    note($sformatf("same-cycle sweep: FRAME_ERR survives from offset %0d, the count from offset %0d",
                   flag_edge, count_edge));
    if (flag_edge <= 0 || count_edge <= 0 || result_flag[flag_edge - 1] != 0 || result_count[count_edge - 1] != 0) begin
      fail("same-cycle sweep did not bracket the write");
    end else if (count_edge - flag_edge != 1) begin
      fail($sformatf("same-cycle rules broken: the clear-wins edge is %0d cycles after the set-wins edge, expected 1",
                     count_edge - flag_edge));
    end
  endtask

  task automatic apb_access_immediate_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;

    apb_access(1'b1, address, data, 1'b1, rdata, error, aborted);
    if (error || aborted) begin
      fail($sformatf("write to 0x%03x failed", address));
    end
  endtask

  task automatic check_reset_values(bit init_done);
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_INT_LEN, 32'h14);
    expect_register(ADDR_CH_EN, 32'hF);
    expect_register(ADDR_STATUS, init_done ? 32'h4 : 32'h0);
    expect_register(ADDR_FRAME_ERRORS, 32'h0);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h024, 12'h02C, 12'h040,
                                   12'h100, 12'h404, 12'h80C, 12'hFFC};

    watchdog_ns = 900_000.0;

    // a core reset: first-cycle access, reset values during and after the sweep
    @(posedge pclk);
    #(3.0);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    apb_access(1'b0, ADDR_CTRL, '0, 1'b1, rdata, error, aborted);
    if (!error) begin
      fail("access in the first pclk cycle after rst_n ended without PSLVERR");
    end
    repeat (8) @(posedge pclk);
    check_reset_values(1'b0);
    wait_init();
    check_reset_values(1'b1);

    // an APB reset alone, then an access in its first cycle
    @(posedge pclk);
    #(5.0);
    apb_reset_pulse(APB_RESET_NS);
    apb_access(1'b0, ADDR_INT_LEN, '0, 1'b1, rdata, error, aborted);
    if (error || aborted || rdata != 32'h14) begin
      fail($sformatf("access in the first pclk cycle after presetn: error %0b, data 0x%08x", error, rdata));
    end

    // read-write fields and their widths
    apb_write(ADDR_INT_LEN, 32'hFFFF_ABCD);
    expect_register(ADDR_INT_LEN, 32'h0000_ABCD);
    apb_write(ADDR_INT_LEN, 32'h0);
    expect_register(ADDR_INT_LEN, 32'h0);
    apb_write(ADDR_CH_EN, 32'hFFFF_FFF5);
    expect_register(ADDR_CH_EN, 32'h5);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h1);
    apb_write(ADDR_CTRL, 32'h0);

    // byte-address bits [1:0] are ignored
    apb_write(ADDR_INT_LEN | 12'h3, 32'h0000_0123);
    expect_register(ADDR_INT_LEN | 12'h1, 32'h123);
    apb_write(ADDR_CH_EN | 12'h2, 32'h9);
    expect_register(ADDR_CH_EN | 12'h3, 32'h9);

    // read-only status fields ignore writes
    apb_write(ADDR_STATUS, 32'hFFFF_FFFC);
    apb_read(ADDR_STATUS, value);

    // reserved offsets read zero and ignore writes
    apb_write(ADDR_BLANK_CTRL, 32'hFFFF_FFFF);
    apb_read(ADDR_BLANK_CTRL, value);
    for (int i = 0; i < 4; i++) begin
      apb_write(ADDR_BLANK_COUNT0 + 12'(4 * i), 32'hFFFF_FFFF);
      apb_read(ADDR_BLANK_COUNT0 + 12'(4 * i), value);
    end

    // unmapped offsets end with PSLVERR and change nothing
    foreach (unmapped[i]) begin
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 1'b0, rdata, error, aborted);
      apb_access(1'b0, unmapped[i], '0, 1'b0, rdata, error, aborted);
    end
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_INT_LEN, 32'h123);
    expect_register(ADDR_CH_EN, 32'h9);
    expect_register(ADDR_FRAME_ERRORS, 32'h0);

    // sticky bits: set by the stream, kept by writing 0, cleared by writing 1
    calibrate();
    configure(20, 4'h3);
    set_enable(1'b1);
    queue_snapshot(0, 1'b1, PATTERN_RANDOM);
    queue_snapshot(1, 1'b1, PATTERN_RANDOM, 7);
    queue_snapshot(2, 1'b0, PATTERN_RANDOM);
    while (stream_backlog() > 0) begin
      apb_read(ADDR_STATUS, value);
      apb_read(ADDR_FRAME_ERRORS, value);
    end
    wait_stream_empty();
    apb_write(ADDR_STATUS, 32'h0);
    expect_register(ADDR_FRAME_ERRORS, 32'h1);
    apb_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("STATUS 0x%08x, EARLY_MARK and FRAME_ERR expected", value));
    end
    apb_write(ADDR_STATUS, 32'h1);
    apb_read(ADDR_STATUS, value);
    apb_write(ADDR_STATUS, 32'h2);
    apb_read(ADDR_STATUS, value);
    set_enable(1'b0);
    while (readout_queue.size() > 0) begin
      apb_read(ADDR_STATUS, value);
    end
    apb_read(ADDR_STATUS, value);

    // stream events in the cycle of a clearing write
    same_cycle_sweep();

    // the error count saturates
    apb_write(ADDR_FRAME_ERRORS, 32'h0);
    for (int i = 0; i < 65_540; i++) begin
      push_beat(64'(i), 1'b1, 3'(i), 1'b1);
    end
    wait_cycles(30_000);
    apb_read(ADDR_FRAME_ERRORS, value);
    wait_stream_empty();
    expect_register(ADDR_FRAME_ERRORS, 32'hFFFF);
    apb_write(ADDR_FRAME_ERRORS, 32'h0);
    expect_register(ADDR_FRAME_ERRORS, 32'h0);
  endtask

  // A core reset pulse that starts `delay` after now, run beside an access
  task automatic core_reset_after(real delay, real length_ns);
    #(delay);
    flush_stream_now();
    core_reset_pulse(length_ns);
  endtask

  function automatic void flush_stream_now();
    stream_flush = 1'b1;
  endfunction

  task automatic test_core_reset();
    logic [31:0] rdata;
    logic [31:0] cut_value;
    bit error;
    bit aborted;
    real delay;
    real fall_time;

    watchdog_ns = 250_000.0;
    calibrate();

    // in mid-traffic, with the input and a readout both active
    configure(2, 4'hF);
    set_enable(1'b1);
    out_ready_percent = 70;
    for (int s = 0; s < 12; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_RANDOM);
    end
    while (!(readout_started && readout_word > 20 && in_beat > 2)) begin
      @(posedge clk);
    end
    #(1.3);
    flush_stream_now();
    fall_time = $realtime;
    rst_n = 1'b0;
    @(posedge clk);
    // the input is offered all through the reset and the sweep
    for (int s = 0; s < 3; s++) begin
      queue_snapshot(s, 1'b1, PATTERN_RANDOM);
    end
    #(CORE_RESET_NS - ($realtime - fall_time));
    rst_n = 1'b1;
    apb_access(1'b0, ADDR_STATUS, '0, 1'b1, rdata, error, aborted);
    if (!error) begin
      fail("access in the first pclk cycle after rst_n ended without PSLVERR");
    end
    wait_init();
    wait_stream_empty();
    check_reset_values(1'b1);
    expect_register(ADDR_FRAME_ERRORS, 32'h0);

    // a minimum rst_n in each pclk cycle of a write and of a read
    for (int write = 1; write >= 0; write--) begin
      for (int k = 0; k < 8; k++) begin
        @(posedge pclk);
        delay = 20.0 * k + 2.0 + real'(random_below(1500)) / 100.0;
        fork
          apb_access(write == 1, write == 1 ? ADDR_INT_LEN : ADDR_CH_EN, 32'h0000_00AB, 1'b1,
                     rdata, error, aborted);
          core_reset_after(delay, CORE_RESET_NS);
        join
        apb_access(1'b0, ADDR_INT_LEN, '0, 1'b1, rdata, error, aborted);
        repeat (6) @(posedge pclk);
        expect_register(ADDR_INT_LEN, 32'h14);
        expect_register(ADDR_CH_EN, 32'hF);
      end
    end

    // rst_n falling just before a pclk edge while a write waits for the core
    for (int k = 1; k < 7; k++) begin
      @(posedge pclk);
      fork
        apb_access(1'b1, ADDR_CH_EN, 32'h3, 1'b1, rdata, error, aborted);
        core_reset_after(20.0 * k - 0.3, CORE_RESET_NS);
      join
      repeat (6) @(posedge pclk);
      expect_register(ADDR_CH_EN, 32'hF);
    end

    // A read that rst_n cuts may still end without PSLVERR, and then it
    // returns the register as the core read it before the reset.
    for (int k = 0; k < 28; k++) begin
      cut_value = 32'h1000 + 32'(k) * 32'h111;
      apb_write(ADDR_INT_LEN, cut_value);
      @(posedge pclk);
      delay = 5.0 * k + 1.0 + real'(random_below(400)) / 100.0;
      fork
        apb_access(1'b0, ADDR_INT_LEN, '0, 1'b1, rdata, error, aborted);
        core_reset_after(delay, CORE_RESET_NS);
      join
      if (!error && !aborted && rdata != cut_value) begin
        fail($sformatf("read of INT_LEN cut by rst_n %0.1f ns after its setup ended without PSLVERR and returned 0x%08x, not 0x%08x",
                       delay, rdata, cut_value));
      end
      repeat (6) @(posedge pclk);
      expect_register(ADDR_INT_LEN, 32'h14);
    end

    // normal operation afterwards
    wait_init();
    out_ready_percent = 100;
    configure(3, 4'h6);
    set_enable(1'b1);
    for (int s = 0; s < 6; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_RANDOM);
    end
    wait_quiet();
    set_enable(1'b0);
    wait_readouts();
  endtask

  task automatic test_apb_reset();
    logic [11:0] targets [5] = '{ADDR_INT_LEN, ADDR_CH_EN, ADDR_CTRL, ADDR_STATUS, ADDR_FRAME_ERRORS};
    logic [31:0] rdata;
    logic [31:0] data;
    bit error;
    bit aborted;
    real delay;
    int trial;

    watchdog_ns = 250_000.0;
    calibrate();
    configure(12, 4'hF);
    set_enable(1'b1);
    out_ready_percent = 80;
    for (int s = 0; s < 40; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_RANDOM);
    end
    wait_cycles(400);

    trial = 0;
    for (int k = 0; k < 8; k++) begin
      for (int t = 0; t < 5; t++) begin
        case (targets[t])
          ADDR_INT_LEN: data = 32'(12 + (trial % 3));
          ADDR_CH_EN: data = trial % 2 == 0 ? 32'hF : 32'hD;
          ADDR_CTRL: data = 32'h1;
          ADDR_STATUS: data = 32'h3;
          default: data = 32'h0;
        endcase
        hold_first_beats();
        @(posedge pclk);
        delay = 20.0 * k + 1.0 + real'(random_below(1800)) / 100.0;
        fork
          apb_access(1'b1, targets[t], data, 1'b1, rdata, error, aborted);
          begin
            #(delay);
            apb_reset_pulse(APB_RESET_NS);
            // an access in the first pclk cycle after presetn
            apb_access(1'b0, targets[t], '0, 1'b1, rdata, error, aborted);
            if (error || aborted) begin
              fail($sformatf("access in the first pclk cycle after presetn failed (offset 0x%03x)", targets[t]));
            end
          end
        join
        for (int r = 0; r < 5; r++) begin
          apb_read(targets[r], rdata);
        end
        release_first_beats();
        trial++;
        wait_cycles(20 + random_below(60));
      end
    end
    wait_stream_empty();
    set_enable(1'b0);
    wait_readouts();
  endtask

  task automatic test_both_resets();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit stop_background;
    real skew;
    real release_skew;

    watchdog_ns = 200_000.0;
    calibrate();
    stream_noise = 1'b1;
    stream_gap_percent = random_below(40);
    out_ready_percent = 50 + random_below(50);
    configure(1 + random_below(4), 4'(1 + random_below(15)));
    set_enable(1'b1);
    for (int s = 0; s < 30; s++) begin
      queue_snapshot(random_below(4), s == 0 || chance(10), random_pattern());
    end

    // random APB traffic until a random moment, then both resets at their minimum
    stop_background = 1'b0;
    fork
      begin
        while (!stop_background) begin
          case (random_below(4))
            0: apb_access(1'b0, 12'(4 * random_below(5)), '0, 1'b0, rdata, error, aborted);
            1: apb_access(1'b1, ADDR_STATUS, 32'(random_below(4)), 1'b0, rdata, error, aborted);
            2: apb_access(1'b1, ADDR_FRAME_ERRORS, 32'h0, 1'b0, rdata, error, aborted);
            default: apb_access(1'b0, ADDR_STATUS, '0, 1'b0, rdata, error, aborted);
          endcase
          repeat (random_below(5)) @(posedge pclk);
        end
      end
      begin
        #(2000.0 + real'(random_below(600_000)) / 100.0);
        skew = real'(random_below(6000)) / 100.0;
        stop_background = 1'b1;
        flush_stream_now();
        fork
          core_reset_pulse(CORE_RESET_NS);
          begin
            #(skew);
            apb_reset_pulse(APB_RESET_NS);
          end
        join
      end
    join
    apb_access(1'b0, ADDR_CTRL, '0, 1'b1, rdata, error, aborted);

    // normal operation afterwards
    stream_noise = 1'b0;
    wait_init();
    check_reset_values(1'b1);

    // both resets ending together, then an access at once
    // presetn must not make the APB side forget a core reset whose PSLVERR window is still open.
    for (int k = 0; k < 12; k++) begin
      @(posedge pclk);
      #(real'(random_below(2000)) / 100.0);
      release_skew = 2.5 * real'(k) - 10.0;
      fork
        core_reset_pulse(CORE_RESET_NS);
        begin
          #(CORE_RESET_NS - APB_RESET_NS + release_skew);
          apb_reset_pulse(APB_RESET_NS);
        end
      join
      apb_access(k % 2 == 0, k % 4 < 2 ? ADDR_INT_LEN : ADDR_CH_EN, 32'h0000_0009, 1'b1, rdata, error, aborted);
      repeat (6) @(posedge pclk);
      apb_read(ADDR_INT_LEN, rdata);
      apb_read(ADDR_CH_EN, rdata);
    end
    wait_init();

    configure(4, 4'hF);
    set_enable(1'b1);
    for (int s = 0; s < 8; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_SKY);
    end
    wait_quiet();
    set_enable(1'b0);
    wait_readouts();
  endtask

  task automatic test_model_case();
    logic [63:0] beats [128];
    logic [63:0] beats_check [128];
    logic [31:0] words [1024];
    logic [31:0] words_check [1024];
    int file;
    int id;
    bit missing;
    int mismatches;

    watchdog_ns = 60_000.0;
    missing = 1'b0;
    file = $fopen("tests/cases/model_snapshots.hex", "r");
    if (file == 0) begin
      missing = 1'b1;
    end else begin
      $fclose(file);
    end
    file = $fopen("tests/cases/model_frames.hex", "r");
    if (file == 0) begin
      missing = 1'b1;
    end else begin
      $fclose(file);
    end
    if (missing) begin
      fail("tests/cases/model_snapshots.hex or model_frames.hex is missing, the cross-check cannot run");
      return;
    end

    // Two fills with different patterns show any line that the files do not give.
    for (int i = 0; i < 128; i++) begin
      beats[i] = '0;
      beats_check[i] = '1;
    end
    for (int i = 0; i < 1024; i++) begin
      words[i] = '0;
      words_check[i] = '1;
    end
    $readmemh("tests/cases/model_snapshots.hex", beats);
    $readmemh("tests/cases/model_snapshots.hex", beats_check);
    $readmemh("tests/cases/model_frames.hex", words);
    $readmemh("tests/cases/model_frames.hex", words_check);
    for (int i = 0; i < 128; i++) begin
      if (beats[i] != beats_check[i]) missing = 1'b1;
    end
    for (int i = 0; i < 1024; i++) begin
      if (words[i] != words_check[i]) missing = 1'b1;
    end
    if (missing) begin
      fail("the reference model's files are shorter than 128 and 1024 lines");
      return;
    end

    configure(8, 4'hF);
    set_enable(1'b1);
    capture_words = 1'b1;
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 16; b++) begin
        push_beat(beats[16 * s + b], b == 15, b == 0 ? {s == 0, 2'(s % 4)} : 3'b0, b == 0);
      end
    end
    wait_stream_empty();

    // the bench's own arithmetic against the reference model
    id = open_record;
    mismatches = 0;
    for (int channel = 0; channel < 4; channel++) begin
      for (int word = 0; word < 256; word++) begin
        if (record_sum[id][channel][word] != longint'(words[256 * channel + word])) begin
          mismatches++;
          if (mismatches <= 5) begin
            fail($sformatf("bench arithmetic: channel %0d word %0d is 0x%08x, the reference model gives 0x%08x",
                           channel, word, record_sum[id][channel][word], words[256 * channel + word]));
          end
        end
      end
    end

    wait_readouts();
    set_enable(1'b0);
    if (captured_words.size() != 1024) begin
      fail($sformatf("%0d words read out, expected 1024", captured_words.size()));
    end else begin
      mismatches = 0;
      for (int i = 0; i < 1024; i++) begin
        if (captured_words[i] != words[i] || captured_users[i] != 2'(i / 256)) begin
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%0d output words differ from the reference model's frames", mismatches));
      end
    end
  endtask

  // Large sums in every accumulator SRAM of both sets. The first integration (set 0) saturates
  // beam (0, 0) with the peak pattern, 2^20 per snapshot, then adds beams in SRAMs 1 to 3. The
  // second (set 1, channel 3) steers a beam into each SRAM. The counts were set with the reference
  // model so that each of bits 16 to 28 is set in some word of every SRAM of each set, which the
  // end of the test checks.
  task automatic test_saturation();
    watchdog_ns = 3_500_000.0;
    configure(5000, 4'h1);
    set_enable(1'b1);
    for (int s = 0; s < 4100; s++) begin
      queue_snapshot(0, s == 0, PATTERN_PEAK);
    end
    for (int bank = 1; bank < 4; bank++) begin
      repeat (300) queue_snapshot(0, 1'b0, PATTERN_BEAM, 16, bank);
    end

    // second integration, latched when the first closes by count
    while (processed_starts.size() == 0) begin
      @(posedge clk);
    end
    configure(1600, 4'h8);
    for (int bank = 0; bank < 4; bank++) begin
      repeat (400) queue_snapshot(3, 1'b0, PATTERN_BEAM, 16, 17 * bank);
    end
    wait_stream_empty();
    wait_readouts();
    set_enable(1'b0);

    // reach of the sums
    if (readouts_done != 2 || frames_checked != 2) begin
      fail($sformatf("%0d readouts and %0d frames, expected 2 and 2", readouts_done, frames_checked));
    end
    if (saturated_words == 0) begin
      fail("bench: no word saturated");
    end
    for (int set = 0; set < 2; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_bits[set][bank][28:16] != '1) begin
          fail($sformatf("bench: the words of set %0d, SRAM %0d never set bits 0x%08x",
                         set, bank, ~bank_bits[set][bank] & 32'h1FFF_0000));
        end
      end
    end
  endtask

  // One pair of readouts, A of `length` snapshots and then B on the other set, with TREADY low in
  // the `stall` cycles from `stall_at` after A's first word. `on_due` names the rows whose A ends
  // before B is due, and `back_to_back` those whose port must stay valid from A into B.
  task automatic overlap_case(int index, int length, int stall_at, int stall, bit on_due, bit back_to_back);
    longint first_a;
    longint end_a;
    longint due_b;
    longint due_b_hi;
    longint first_b;
    int id_b;
    int done_before;
    longint ready_low [$];
    longint valid_low [$];
    int stall_seen;
    longint stall_first;
    longint stall_last;
    int idle;

    configure(length, 4'hF);
    set_enable(1'b1);
    for (int s = 0; s < 2 * length; s++) begin
      queue_snapshot(s % 4, s == 0, PATTERN_RANDOM);
    end

    // Follow both readouts from the negative edges. There the ports hold what the monitor sees at
    // the next edge, which is cycle `cyc`, and the monitor's state covers the cycles before it.
    first_a = -1;
    end_a = -1;
    first_b = -1;
    done_before = 0;
    while (first_b < 0) begin
      @(negedge clk);
      if (!m_axis_tready) begin
        ready_low.push_back(cyc);
      end
      if (!m_axis_tvalid) begin
        valid_low.push_back(cyc);
      end

      if (first_a < 0) begin
        if (readout_started) begin
          first_a = readout_first;
          done_before = readouts_done;
        end
      end else if (end_a < 0) begin
        if (readouts_done > done_before) begin
          end_a = previous_end;
        end
      end else if (readout_started) begin
        first_b = readout_first;
        id_b = readout_queue[0];
      end

      // out_ready_low is registered into TREADY, so it is set one cycle ahead
      if (stall > 0 && first_a >= 0) begin
        if (cyc == first_a + stall_at - 1) begin
          out_ready_low = 1'b1;
        end
        if (cyc == first_a + stall_at + stall - 1) begin
          out_ready_low = 1'b0;
        end
      end
    end
    out_ready_low = 1'b0;
    due_window(id_b, due_b, due_b_hi);
    if (due_b_hi != due_b) begin
      fail($sformatf("bench: readout_overlap case %0d, B is due in %0d..%0d, not in one cycle", index, due_b, due_b_hi));
    end

    // stall as driven
    stall_seen = 0;
    stall_first = -1;
    stall_last = -1;
    foreach (ready_low[i]) begin
      if (ready_low[i] >= first_a && ready_low[i] <= first_b) begin
        stall_seen++;
        stall_first = stall_first < 0 ? ready_low[i] : stall_first;
        stall_last = ready_low[i];
      end
    end
    if (stall_seen != stall || (stall > 0 && (stall_first != first_a + stall_at
                                              || stall_last != first_a + stall_at + stall - 1))) begin
      fail($sformatf("readout_overlap case %0d: stimulus missed, TREADY low in %0d cycles from %0d, expected %0d from %0d",
                     index, stall_seen, stall_seen == 0 ? -1 : stall_first - first_a, stall, stall_at));
    end

    // the start rule that the row is meant to reach
    if (on_due ? (end_a - due_b < -4 || end_a - due_b > -1) : end_a < due_b) begin
      fail($sformatf("readout_overlap case %0d: window not reached, A ended %0d cycles from B's due cycle",
                     index, end_a - due_b));
    end

    // start rules
    if (end_a < due_b) begin
      if (first_b != due_b) begin
        fail($sformatf("readout_overlap case %0d: A ended in %0d, before B was due in %0d, and B started in %0d",
                       index, end_a, due_b, first_b));
      end
    end else if (first_b < end_a + 1 || first_b > end_a + 4) begin
      fail($sformatf("readout_overlap case %0d: A ended in %0d, B was due in %0d and started in %0d, allowed %0d..%0d",
                     index, end_a, due_b, first_b, end_a + 1, end_a + 4));
    end

    // port between the last word of A and the first of B
    idle = 0;
    foreach (valid_low[i]) begin
      if (valid_low[i] > end_a && valid_low[i] < first_b) begin
        idle++;
      end
    end
    if (back_to_back && idle != 0) begin
      fail($sformatf("readout_overlap case %0d: m_axis_tvalid low in %0d cycles between A's last word and B's first",
                     index, idle));
    end
    note($sformatf("readout_overlap case %0d: A ends at +%0d, B is due at +%0d (A ends %0d from it), B starts at +%0d, %0d after A, m_axis_tvalid low in %0d cycles between them",
                   index, end_a - first_a, due_b - first_a, end_a - due_b, first_b - first_a, first_b - end_a, idle));

    wait_quiet();
    set_enable(1'b0);
    wait_readouts();
  endtask

  // The end of one readout against the due cycle of the next, on both sides of it
  task automatic test_readout_overlap();
    localparam int CASES = 14;
    int length [CASES] = '{8, 9, 9, 9, 9, 9, 9, 9, 9, 9, 7, 8, 9, 9};
    int stall_at [CASES] = '{0, 100, 100, 100, 100, 100, 100, 100, 100, 100, 0, 1023, 1023, 1023};
    int stall [CASES] = '{0, 125, 126, 127, 128, 129, 130, 131, 132, 133, 0, 20, 125, 126};
    bit on_due [CASES] = '{1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 1, 1};
    bit back_to_back [CASES] = '{1, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0};

    int readouts_before = readouts_done;
    int frames_before = frames_checked;

    // The run also follows the integration run, so its time and counts are
    // taken from where it starts
    watchdog_ns = $realtime / STEP + 300_000.0;
    calibrate();
    for (int i = 0; i < CASES; i++) begin
      overlap_case(i + 1, length[i], stall_at[i], stall[i], on_due[i], back_to_back[i]);
    end
    if (readouts_done - readouts_before != 1 + 2 * CASES || frames_checked - frames_before != 1 + 8 * CASES) begin
      fail($sformatf("%0d readouts and %0d frames, expected %0d and %0d", readouts_done - readouts_before,
                     frames_checked - frames_before, 1 + 2 * CASES, 1 + 8 * CASES));
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  task automatic end_run();
    if (readout_queue.size() != 0) begin
      fail($sformatf("%0d readouts still expected at the end of the run", readout_queue.size()));
    end
    if (deferred_starts.size() != 0) begin
      fail("readout start times unchecked, the latency was never measured");
    end
    note($sformatf("%0d readouts, %0d frames checked", readouts_done, frames_checked));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  always #1000 begin
    if (clocks_configured && $realtime > watchdog_ns * STEP) begin
      fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns * STEP));
      end_run();
    end
    if (error_count >= 20) begin
      end_run();
    end
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace_apb = $test$plusargs("trace_apb");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clock_period)) begin
      clock_period = 7.5;
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4) void'(random_word());

    // pclk edges stay clear of clk edges, at a phase that the seed picks
    pclk_offset = clock_period / 2.0 + 0.7 + 1.1 * real'(random_below(1000)) / 1000.0 + 2.5 * random_below(3);
    $display("NOTE test %s, seed %0d, clk %0.3f ns, pclk offset %0.3f ns", test_name, seed, clock_period, pclk_offset);
    clocks_configured = 1'b1;

    // both resets from the start
    #(1.0);
    armed = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(150.0);
    presetn = 1'b1;
    #(13.0);
    rst_n = 1'b1;
    wait_init();

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "framing": test_framing();
      "integration": begin
        test_integration();
        test_readout_overlap();
      end
      "enable": test_enable();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "model_case": test_model_case();
      "saturation": test_saturation();
      "readout_overlap": test_readout_overlap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
