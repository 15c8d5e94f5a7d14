// Ladyfish-XENG correlator slice
module xeng #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [2:0]  s_axis_tuser,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BANKS = 4 / LANES;
  localparam int GROUP_BITS = $clog2(LANES);

  // Scan is stitched in layout
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  xeng_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  xeng_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Initialisation sweep
  logic       init_done;
  logic [7:0] init_addr;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_done <= 1'b0;
      init_addr <= '0;
    end else if (!init_done) begin
      init_done <= (init_addr == 8'd255);
      init_addr <= init_addr + 8'd1;
    end
  end

  // Registers
  logic        enable;
  logic        enable_next;
  logic [15:0] int_len;
  logic [3:0]  ch_en;
  logic        early_mark;
  logic        frame_error;
  logic        open;
  logic [1:0]  set_busy;

  xeng_regs u_regs (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .core_reset_pin_n (rst_n),
    .test_mode        (test_mode),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .early_mark       (early_mark),
    .frame_error      (frame_error),
    .init_done        (init_done),
    .open             (open),
    .set_busy         (set_busy),
    .enable           (enable),
    .enable_next      (enable_next),
    .int_len          (int_len),
    .ch_en            (ch_en)
  );

  // Ingress
  logic        row_valid;
  logic [2:0]  row_index;
  logic [63:0] row_x;
  logic [63:0] row_y;
  logic [3:0]  row_tag;
  logic        close_valid;
  logic        close_set;
  logic [3:0]  close_ch_en;

  xeng_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .init_done     (init_done),
    .enable        (enable),
    .enable_next   (enable_next),
    .int_len       (int_len),
    .ch_en         (ch_en),
    .set_busy      (set_busy),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .row_x         (row_x),
    .row_y         (row_y),
    .row_tag       (row_tag),
    .close_valid   (close_valid),
    .close_set     (close_set),
    .close_ch_en   (close_ch_en),
    .early_mark    (early_mark),
    .frame_error   (frame_error),
    .open          (open)
  );

  // Row engine
  logic        tw_valid;
  logic [2:0]  tw_row;
  logic [2:0]  tw_pair;
  logic [31:0] tw_even;
  logic [31:0] tw_odd;
  logic [3:0]  tw_tag;

  xeng_row_fft #(
    .LANES (LANES)
  ) u_row_fft (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .row_valid (row_valid),
    .row_index (row_index),
    .row_x     (row_x),
    .row_y     (row_y),
    .row_tag   (row_tag),
    .tw_valid  (tw_valid),
    .tw_row    (tw_row),
    .tw_pair   (tw_pair),
    .tw_even   (tw_even),
    .tw_odd    (tw_odd),
    .tw_tag    (tw_tag)
  );

  // Transpose
  logic        cr_valid;
  logic [3:0]  cr_kx;
  logic [1:0]  cr_pair;
  logic [31:0] cr_lo;
  logic [31:0] cr_hi;
  logic [3:0]  cr_tag;

  xeng_transpose #(
    .LANES (LANES)
  ) u_transpose (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .tw_valid  (tw_valid),
    .tw_row    (tw_row),
    .tw_pair   (tw_pair),
    .tw_even   (tw_even),
    .tw_odd    (tw_odd),
    .tw_tag    (tw_tag),
    .cr_valid  (cr_valid),
    .cr_kx     (cr_kx),
    .cr_pair   (cr_pair),
    .cr_lo     (cr_lo),
    .cr_hi     (cr_hi),
    .cr_tag    (cr_tag)
  );

  // Column engine
  logic                         cb_valid;
  logic [3:0]                   cb_kx;
  logic [3:0]                   cb_ky;
  logic [LANES-1:0][11:0]       cb_xr;
  logic [LANES-1:0][11:0]       cb_xi;
  logic [LANES-1:0][11:0]       cb_yr;
  logic [LANES-1:0][11:0]       cb_yi;
  logic [3:0]                   cb_tag;

  xeng_col_fft #(
    .LANES (LANES)
  ) u_col_fft (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .cr_valid  (cr_valid),
    .cr_kx     (cr_kx),
    .cr_pair   (cr_pair),
    .cr_lo     (cr_lo),
    .cr_hi     (cr_hi),
    .cr_tag    (cr_tag),
    .cb_valid  (cb_valid),
    .cb_kx     (cb_kx),
    .cb_ky     (cb_ky),
    .cb_xr     (cb_xr),
    .cb_xi     (cb_xi),
    .cb_yr     (cb_yr),
    .cb_yi     (cb_yi),
    .cb_tag    (cb_tag)
  );

  // Power and accumulator lanes
  logic [1:0][3:0][31:0]             acc_q;
  logic [LANES-1:0][1:0][BANKS-1:0]  lane_read_en;
  logic [LANES-1:0][7:0]             lane_read_addr;
  logic [LANES-1:0][1:0][BANKS-1:0][31:0] lane_read_data;
  logic [LANES-1:0][1:0][BANKS-1:0]  lane_write_en;
  logic [LANES-1:0][7:0]             lane_write_addr;
  logic [LANES-1:0][31:0]            lane_write_data;
  logic [LANES-1:0]                  lane_done_valid;
  logic [LANES-1:0]                  lane_done_set;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        pw_valid;
    logic [3:0]  pw_kx;
    logic [3:0]  pw_ky;
    logic [21:0] pw_power;
    logic [3:0]  pw_tag;

    // cb_ky is a multiple of LANES, so the lane number fills its low bits
    xeng_power u_power (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .in_valid  (cb_valid),
      .in_kx     (cb_kx),
      .in_ky     ({cb_ky[3:GROUP_BITS], GROUP_BITS'(l)}),
      .in_xr     (cb_xr[l]),
      .in_xi     (cb_xi[l]),
      .in_yr     (cb_yr[l]),
      .in_yi     (cb_yi[l]),
      .in_tag    (cb_tag),
      .pw_valid  (pw_valid),
      .pw_kx     (pw_kx),
      .pw_ky     (pw_ky),
      .pw_power  (pw_power),
      .pw_tag    (pw_tag)
    );

    xeng_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .pw_valid   (pw_valid),
      .pw_kx      (pw_kx),
      .pw_ky      (pw_ky),
      .pw_power   (pw_power),
      .pw_tag     (pw_tag),
      .read_en    (lane_read_en[l]),
      .read_addr  (lane_read_addr[l]),
      .read_data  (lane_read_data[l]),
      .write_en   (lane_write_en[l]),
      .write_addr (lane_write_addr[l]),
      .write_data (lane_write_data[l]),
      .done_valid (lane_done_valid[l]),
      .done_set   (lane_done_set[l])
    );
  end

  // Readout
  logic        readout_read_en;
  logic        readout_read_set;
  logic [1:0]  readout_read_bank;
  logic [7:0]  readout_read_addr;
  logic        readout_clear_en;
  logic        readout_clear_set;
  logic [1:0]  readout_clear_bank;
  logic [7:0]  readout_clear_addr;

  xeng_readout u_readout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .close_valid   (close_valid),
    .close_set     (close_set),
    .close_ch_en   (close_ch_en),
    .enter_valid   (row_valid & (row_index == 3'd0)),
    .enter_set     (row_tag[3]),
    .done_valid    (lane_done_valid[0]),
    .done_set      (lane_done_set[0]),
    .set_busy      (set_busy),
    .read_en       (readout_read_en),
    .read_set      (readout_read_set),
    .read_bank     (readout_read_bank),
    .read_addr     (readout_read_addr),
    .acc_data      (acc_q),
    .clear_en      (readout_clear_en),
    .clear_set     (readout_clear_set),
    .clear_bank    (readout_clear_bank),
    .clear_addr    (readout_clear_addr),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // Accumulator SRAM ports
  // SRAM b of each set belongs to lane b % LANES. The readout only touches the
  // closed set and the lanes only the integrating one, so the two never meet
  // on a port.
  logic [1:0][3:0]       acc_a_en;
  logic [1:0][3:0][7:0]  acc_a_addr;
  logic [1:0][3:0][31:0] acc_a_rdata;
  logic [1:0][3:0]       acc_b_en;
  logic [1:0][3:0][7:0]  acc_b_addr;
  logic [1:0][3:0][31:0] acc_b_wdata;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      localparam int LANE = b % LANES;
      localparam int SUB = b / LANES;

      logic readout_read;
      logic readout_clear;
      logic lane_write;

      assign readout_read  = readout_read_en & (readout_read_set == s) & (readout_read_bank == b);
      assign readout_clear = readout_clear_en & (readout_clear_set == s) & (readout_clear_bank == b);
      assign lane_write    = lane_write_en[LANE][s][SUB];

      assign acc_a_en[s][b]   = lane_read_en[LANE][s][SUB] | readout_read;
      assign acc_a_addr[s][b] = readout_read ? readout_read_addr : lane_read_addr[LANE];

      assign acc_b_en[s][b]    = ~init_done | readout_clear | lane_write;
      assign acc_b_addr[s][b]  = ~init_done ? init_addr :
                                 readout_clear ? readout_clear_addr : lane_write_addr[LANE];
      assign acc_b_wdata[s][b] = lane_write ? lane_write_data[LANE] : 32'd0;

      assign lane_read_data[LANE][s][SUB] = acc_q[s][b];
    end
  end

  // SRAM output registers
  // Each SRAM's registers load only at the end of the cycle after a read of
  // that SRAM. The lanes and the readout use the word in the next cycle
  // alone, so holding it at other times changes nothing that they see.
  for (genvar s = 0; s < 2; s++) begin : g_output_set
    for (genvar b = 0; b < 4; b++) begin : g_output_bank
      logic read_done;
      logic clk_output;

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          read_done <= 1'b0;
        end else begin
          read_done <= acc_a_en[s][b];
        end
      end

      xeng_clock_gate u_gate (.clk(clk), .enable(read_done), .test_mode(test_mode), .gclk(clk_output));

      always_ff @(posedge clk_output or negedge core_rst_n) begin
        if (!core_rst_n) begin
          acc_q[s][b] <= '0;
        end else begin
          acc_q[s][b] <= acc_a_rdata[s][b];
        end
      end
    end
  end

  // Accumulator SRAMs
  xeng_sram_2p u_acc_s0_l0 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (acc_a_en[0][0]),
    .a_we      (1'b0),
    .a_addr    (acc_a_addr[0][0]),
    .a_wdata   (32'd0),
    .a_rdata   (acc_a_rdata[0][0]),
    .b_en      (acc_b_en[0][0]),
    .b_we      (1'b1),
    .b_addr    (acc_b_addr[0][0]),
    .b_wdata   (acc_b_wdata[0][0]),
    .b_rdata   ()
  );

  xeng_sram_2p u_acc_s0_l1 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (acc_a_en[0][1]),
    .a_we      (1'b0),
    .a_addr    (acc_a_addr[0][1]),
    .a_wdata   (32'd0),
    .a_rdata   (acc_a_rdata[0][1]),
    .b_en      (acc_b_en[0][1]),
    .b_we      (1'b1),
    .b_addr    (acc_b_addr[0][1]),
    .b_wdata   (acc_b_wdata[0][1]),
    .b_rdata   ()
  );

  xeng_sram_2p u_acc_s0_l2 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (acc_a_en[0][2]),
    .a_we      (1'b0),
    .a_addr    (acc_a_addr[0][2]),
    .a_wdata   (32'd0),
    .a_rdata   (acc_a_rdata[0][2]),
    .b_en      (acc_b_en[0][2]),
    .b_we      (1'b1),
    .b_addr    (acc_b_addr[0][2]),
    .b_wdata   (acc_b_wdata[0][2]),
    .b_rdata   ()
  );

  xeng_sram_2p u_acc_s0_l3 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (acc_a_en[0][3]),
    .a_we      (1'b0),
    .a_addr    (acc_a_addr[0][3]),
    .a_wdata   (32'd0),
    .a_rdata   (acc_a_rdata[0][3]),
    .b_en      (acc_b_en[0][3]),
    .b_we      (1'b1),
    .b_addr    (acc_b_addr[0][3]),
    .b_wdata   (acc_b_wdata[0][3]),
    .b_rdata   ()
  );

  xeng_sram_2p u_acc_s1_l0 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (acc_a_en[1][0]),
    .a_we      (1'b0),
    .a_addr    (acc_a_addr[1][0]),
    .a_wdata   (32'd0),
    .a_rdata   (acc_a_rdata[1][0]),
    .b_en      (acc_b_en[1][0]),
    .b_we      (1'b1),
    .b_addr    (acc_b_addr[1][0]),
    .b_wdata   (acc_b_wdata[1][0]),
    .b_rdata   ()
  );

  xeng_sram_2p u_acc_s1_l1 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (acc_a_en[1][1]),
    .a_we      (1'b0),
    .a_addr    (acc_a_addr[1][1]),
    .a_wdata   (32'd0),
    .a_rdata   (acc_a_rdata[1][1]),
    .b_en      (acc_b_en[1][1]),
    .b_we      (1'b1),
    .b_addr    (acc_b_addr[1][1]),
    .b_wdata   (acc_b_wdata[1][1]),
    .b_rdata   ()
  );

  xeng_sram_2p u_acc_s1_l2 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (acc_a_en[1][2]),
    .a_we      (1'b0),
    .a_addr    (acc_a_addr[1][2]),
    .a_wdata   (32'd0),
    .a_rdata   (acc_a_rdata[1][2]),
    .b_en      (acc_b_en[1][2]),
    .b_we      (1'b1),
    .b_addr    (acc_b_addr[1][2]),
    .b_wdata   (acc_b_wdata[1][2]),
    .b_rdata   ()
  );

  xeng_sram_2p u_acc_s1_l3 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (acc_a_en[1][3]),
    .a_we      (1'b0),
    .a_addr    (acc_a_addr[1][3]),
    .a_wdata   (32'd0),
    .a_rdata   (acc_a_rdata[1][3]),
    .b_en      (acc_b_en[1][3]),
    .b_we      (1'b1),
    .b_addr    (acc_b_addr[1][3]),
    .b_wdata   (acc_b_wdata[1][3]),
    .b_rdata   ()
  );

endmodule
