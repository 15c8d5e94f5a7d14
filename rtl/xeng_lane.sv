// Accumulator lane. A beam from its power unit is read through port A of its
// SRAM in the cycle it arrives. The SRAM word is registered one cycle later,
// the bottom of the sum after that, the saturated sum after that, and the sum
// is written through port B in the fourth cycle after the read. The lane
// also marks the write slot of each snapshot's last beam, written or not, for
// the readout's due count.
module xeng_lane #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pw_valid,
  input  logic [3:0]  pw_kx,
  input  logic [3:0]  pw_ky,
  input  logic [21:0] pw_power,
  input  logic [3:0]  pw_tag,

  output logic [1:0][4/LANES-1:0]       read_en,
  output logic [7:0]                    read_addr,
  input  logic [1:0][4/LANES-1:0][31:0] read_data,
  output logic [1:0][4/LANES-1:0]       write_en,
  output logic [7:0]                    write_addr,
  output logic [31:0]                   write_data,

  output logic        done_valid,
  output logic        done_set
);

  localparam int BANKS = 4 / LANES;
  localparam int GROUP_BITS = $clog2(LANES);

  // Beam decode
  logic       beam_write;
  logic       beam_set;
  logic       beam_bank;
  logic       beam_last;
  logic [7:0] beam_addr;

  assign beam_write = pw_valid & pw_tag[0];
  assign beam_set   = pw_tag[3];
  assign beam_bank  = (BANKS == 2) ? pw_ky[1] : 1'b0;
  assign beam_last  = pw_valid & (pw_kx == 4'd15) & (&pw_ky[3:GROUP_BITS]);
  assign beam_addr  = {pw_tag[2:1], pw_kx, pw_ky[3:2]};

  // Read
  // SRAM b of set s is entry s * BANKS + b of the flattened port arrays
  logic [1:0] beam_sram;

  assign beam_sram = (BANKS == 2) ? {beam_set, beam_bank} : {1'b0, beam_set};
  assign read_en   = (2 * BANKS)'(beam_write) << beam_sram;

  assign read_addr = beam_addr;

  // Read slot to SRAM output register
  logic        write_1;
  logic        last_1;
  logic        set_1;
  logic        bank_1;
  logic [7:0]  addr_1;
  logic [21:0] power_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_1 <= 1'b0;
      last_1  <= 1'b0;
      set_1   <= 1'b0;
      bank_1  <= 1'b0;
      addr_1  <= '0;
      power_1 <= '0;
    end else begin
      write_1 <= beam_write;
      last_1  <= beam_last;
      set_1   <= beam_set;
      bank_1  <= beam_bank;
      addr_1  <= beam_addr;
      power_1 <= pw_power;
    end
  end

  // SRAM output register to sum
  logic        write_2;
  logic        last_2;
  logic        set_2;
  logic        bank_2;
  logic [7:0]  addr_2;
  logic [21:0] power_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_2 <= 1'b0;
      last_2  <= 1'b0;
      set_2   <= 1'b0;
      bank_2  <= 1'b0;
      addr_2  <= '0;
      power_2 <= '0;
    end else begin
      write_2 <= write_1;
      last_2  <= last_1;
      set_2   <= set_1;
      bank_2  <= bank_1;
      addr_2  <= addr_1;
      power_2 <= power_1;
    end
  end

  // Bottom 11 bits of the sum
  // The add is split over two stages, so each carries at most an 11-bit
  // carry chain. The top 10 bits and their increment wait for the carry.
  logic [1:0]            sram_2;
  logic [2*BANKS*32-1:0] read_flat;
  logic [31:0]           old_sum;
  logic [11:0]           bottom_sum;

  assign sram_2     = (BANKS == 2) ? {set_2, bank_2} : {1'b0, set_2};
  assign read_flat  = read_data;
  assign old_sum    = read_flat[sram_2 * 32 +: 32];
  assign bottom_sum = {1'b0, old_sum[10:0]} + {1'b0, power_2[10:0]};

  logic        write_3;
  logic        last_3;
  logic        set_3;
  logic        bank_3;
  logic [7:0]  addr_3;
  logic [11:0] bottom_3;
  logic [10:0] middle_3;
  logic [10:0] middle_power_3;
  logic [9:0]  top_3;
  logic [9:0]  top_next_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_3        <= 1'b0;
      last_3         <= 1'b0;
      set_3          <= 1'b0;
      bank_3         <= 1'b0;
      addr_3         <= '0;
      bottom_3       <= '0;
      middle_3       <= '0;
      middle_power_3 <= '0;
      top_3          <= '0;
      top_next_3     <= '0;
    end else begin
      write_3        <= write_2;
      last_3         <= last_2;
      set_3          <= set_2;
      bank_3         <= bank_2;
      addr_3         <= addr_2;
      bottom_3       <= bottom_sum;
      middle_3       <= old_sum[21:11];
      middle_power_3 <= power_2[21:11];
      top_3          <= old_sum[31:22];
      top_next_3     <= old_sum[31:22] + 10'd1;
    end
  end

  // Middle 11 bits and saturation
  logic [11:0] middle_sum;
  logic [31:0] new_sum;

  assign middle_sum = {1'b0, middle_3} + {1'b0, middle_power_3} + {11'd0, bottom_3[11]};

  always_comb begin
    if (!middle_sum[11]) begin
      new_sum = {top_3, middle_sum[10:0], bottom_3[10:0]};
    end else if (top_next_3 == 10'd0) begin
      new_sum = 32'hFFFF_FFFF;
    end else begin
      new_sum = {top_next_3, middle_sum[10:0], bottom_3[10:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en   <= '0;
      write_addr <= '0;
      write_data <= '0;
      done_valid <= 1'b0;
      done_set   <= 1'b0;
    end else begin
      write_en   <= (2 * BANKS)'(write_3) << ((BANKS == 2) ? {set_3, bank_3} : {1'b0, set_3});
      write_addr <= addr_3;
      write_data <= new_sum;
      done_valid <= last_3;
      done_set   <= set_3;
    end
  end

endmodule
