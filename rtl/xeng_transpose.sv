// Transpose through two SRAM banks, written by row pairs on port A and read by column pairs on
// port B. Grid point (row r, bin kx) lives in bank r[0] ^ kx[0] at {0, buffer, r, kx[3:1]}, so the
// two words of a row pair or of a column pair always sit in different banks. Reads of a snapshot
// start one step after the first write of its row 7, and column kx, pair i is read (4 kx + i)
// steps later. Each bank output is registered, swapped by kx[0] and registered again, so cr_*
// follows the SRAM read edge by two cycles.
module xeng_transpose #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        tw_valid,
  input  logic [2:0]  tw_row,
  input  logic [2:0]  tw_pair,
  input  logic [31:0] tw_even,
  input  logic [31:0] tw_odd,
  input  logic [3:0]  tw_tag,

  output logic        cr_valid,
  output logic [3:0]  cr_kx,
  output logic [1:0]  cr_pair,
  output logic [31:0] cr_lo,
  output logic [31:0] cr_hi,
  output logic [3:0]  cr_tag
);

  localparam int STEP = 4 / LANES;

  // Write side
  // Both bins of a pair share the address, and the row parity picks the bank of the even bin.
  logic        write_buffer;
  logic        snapshot_start;
  logic        snapshot_end;
  logic [7:0]  write_addr;
  logic [31:0] write_data [2];

  assign snapshot_start = tw_valid & (tw_row == 3'd7) & (tw_pair == 3'd0);
  assign snapshot_end   = tw_valid & (tw_row == 3'd7) & (tw_pair == 3'd7);
  assign write_addr     = {1'b0, write_buffer, tw_row, tw_pair};
  assign write_data[0]  = tw_row[0] ? tw_odd : tw_even;
  assign write_data[1]  = tw_row[0] ? tw_even : tw_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
    end else if (snapshot_end) begin
      write_buffer <= ~write_buffer;
    end
  end

  // Read sequence
  logic       clk_read;
  logic       read_first;
  logic       read_request;
  logic       read_valid;
  logic       read_more;
  logic [5:0] read_index;
  logic       read_buffer;
  logic [3:0] read_tag;
  logic       read_busy;

  if (STEP == 1) begin : g_full_rate
    assign read_first = snapshot_start;
    assign read_request = read_first | (read_valid & read_more);
    assign read_busy  = snapshot_start | read_valid | read_more;
  end else begin : g_half_rate
    // The first read waits one cycle after the start, and later reads skip every other cycle.
    logic start_wait;
    logic read_gap;

    always_ff @(posedge clk_read or negedge rst_n) begin
      if (!rst_n) begin
        start_wait <= 1'b0;
        read_gap   <= 1'b0;
      end else begin
        start_wait <= snapshot_start;
        read_gap   <= read_valid;
      end
    end

    assign read_first = start_wait;
    assign read_request = read_first | (read_gap & read_more);
    assign read_busy  = snapshot_start | start_wait | read_valid | read_gap | read_more;
  end

  xeng_clock_gate u_gate_read (.clk(clk), .enable(read_busy), .test_mode(test_mode), .gclk(clk_read));

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_more   <= 1'b0;
      read_index  <= 6'd0;
      read_buffer <= 1'b0;
      read_tag    <= 4'd0;
    end else begin
      read_valid <= read_request;
      if (read_request) begin
        read_index <= read_first ? 6'd0 : read_index + 6'd1;
        read_more  <= read_first | (read_index != 6'd62);
      end
      if (snapshot_start) begin
        read_buffer <= write_buffer;
        read_tag    <= tw_tag;
      end
    end
  end

  // Bank b reads row 2i + (b ^ kx[0]) of column kx.
  logic [7:0] read_addr [2];

  assign read_addr[0] = {1'b0, read_buffer, read_index[1:0], read_index[2], read_index[5:3]};
  assign read_addr[1] = {1'b0, read_buffer, read_index[1:0], ~read_index[2], read_index[5:3]};

  // Banks
  logic [31:0] bank_rdata [2];

  xeng_sram_2p u_tbank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (tw_valid),
    .a_we      (1'b1),
    .a_addr    (write_addr),
    .a_wdata   (write_data[0]),
    .a_rdata   (),
    .b_en      (read_valid),
    .b_we      (1'b0),
    .b_addr    (read_addr[0]),
    .b_wdata   (32'd0),
    .b_rdata   (bank_rdata[0])
  );

  xeng_sram_2p u_tbank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (tw_valid),
    .a_we      (1'b1),
    .a_addr    (write_addr),
    .a_wdata   (write_data[1]),
    .a_rdata   (),
    .b_en      (read_valid),
    .b_we      (1'b0),
    .b_addr    (read_addr[1]),
    .b_wdata   (32'd0),
    .b_rdata   (bank_rdata[1])
  );

  // Read pipeline
  logic        clk_flow;
  logic        clk_bank;
  logic        clk_steer;
  logic        data_valid;
  logic        bank_valid;
  logic [5:0]  data_index;
  logic [5:0]  bank_index;
  logic [3:0]  data_tag;
  logic [3:0]  bank_tag;
  logic [31:0] bank_q [2];

  xeng_clock_gate u_gate_flow (.clk(clk), .enable(read_valid | data_valid | bank_valid | cr_valid),
                               .test_mode(test_mode), .gclk(clk_flow));
  xeng_clock_gate u_gate_bank (.clk(clk), .enable(data_valid), .test_mode(test_mode), .gclk(clk_bank));
  xeng_clock_gate u_gate_steer (.clk(clk), .enable(bank_valid), .test_mode(test_mode), .gclk(clk_steer));

  always_ff @(posedge clk_flow or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      bank_valid <= 1'b0;
      cr_valid   <= 1'b0;
      data_index <= '0;
      data_tag   <= '0;
    end else begin
      data_valid <= read_valid;
      data_index <= read_index;
      data_tag   <= read_tag;
      bank_valid <= data_valid;
      cr_valid   <= bank_valid;
    end
  end

  // SRAM outputs go straight into registers.
  always_ff @(posedge clk_bank or negedge rst_n) begin
    if (!rst_n) begin
      bank_q[0]  <= '0;
      bank_q[1]  <= '0;
      bank_index <= '0;
      bank_tag   <= '0;
    end else begin
      bank_q[0]  <= bank_rdata[0];
      bank_q[1]  <= bank_rdata[1];
      bank_index <= data_index;
      bank_tag   <= data_tag;
    end
  end

  always_ff @(posedge clk_steer or negedge rst_n) begin
    if (!rst_n) begin
      cr_lo   <= '0;
      cr_hi   <= '0;
      cr_kx   <= '0;
      cr_pair <= '0;
      cr_tag  <= '0;
    end else begin
      cr_lo   <= bank_index[2] ? bank_q[1] : bank_q[0];
      cr_hi   <= bank_index[2] ? bank_q[0] : bank_q[1];
      cr_kx   <= bank_index[5:2];
      cr_pair <= bank_index[1:0];
      cr_tag  <= bank_tag;
    end
  end

endmodule
