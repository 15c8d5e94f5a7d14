// Accumulator lane. A beam from its power unit is read through port A of its
// SRAM in the cycle it arrives, the SRAM word is registered one cycle later,
// the saturated sum is registered after that, and the sum is written through
// port B in the third cycle after the read. The lane also marks the write slot
// of each snapshot's last beam, written or not, for the readout's due count.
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
  always_comb begin
    read_en = '0;
    read_en[beam_set][beam_bank] = beam_write;
  end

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

  // Saturating add
  logic [31:0] old_sum;
  logic [32:0] new_sum;

  assign old_sum = read_data[set_2][bank_2];
  assign new_sum = {1'b0, old_sum} + {11'd0, power_2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en   <= '0;
      write_addr <= '0;
      write_data <= '0;
      done_valid <= 1'b0;
      done_set   <= 1'b0;
    end else begin
      write_en                 <= '0;
      write_en[set_2][bank_2]  <= write_2;
      write_addr               <= addr_2;
      write_data               <= new_sum[32] ? 32'hFFFF_FFFF : new_sum[31:0];
      done_valid               <= last_2;
      done_set                 <= set_2;
    end
  end

endmodule
