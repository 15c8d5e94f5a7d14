// Scan shift through every chain of a netlist, test mode, 25 MHz
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = 1400;
  localparam int WINDOW = 700;

  logic             clk = 1'b0;
  logic [7:0]       scan_in = '0;
  wire  [7:0]       scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int               expected [CHAINS];
  logic [31:0]      lfsr = 32'hACE1_2468;
  int               errors = 0;

  always #20 clk = ~clk;

  xeng dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (clk),
    .presetn       (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (3'd0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths as the stitcher reported them
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;

      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      expected[chain] = length;
    end
  end

  // Drive a new pseudo-random bit per chain just after each edge, and
  // sample the outputs just before the next one
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      sent[cycle] = scan_in;
      @(negedge clk);
      seen[cycle] = scan_out;
    end

    // Output in cycle t is the input of cycle t - length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bad;

      bad = 0;
      for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - expected[chain]][chain]) begin
          bad++;
        end
      end
      $display("chain %0d: length %0d, %0d of %0d bits wrong", chain, expected[chain], bad, WINDOW);
      errors += bad;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
