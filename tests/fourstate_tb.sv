// Four-state check: no control output is unknown once each reset has acted
`timescale 1ns/1ps
module fourstate_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [2:0]  s_axis_tuser = '0;
  logic        m_axis_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;

  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  integer      unknown = 0;
  integer      samples = 0;

  always #3.75 clk = ~clk;
  always #10.3 pclk = ~pclk;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Core-side controls
  always @(negedge clk) begin
    if (rst_n) begin
      samples = samples + 1;
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out}) === 1'bx) begin
        if (unknown < 10)
          $display("UNKNOWN core control at %0t: tready=%b tvalid=%b tlast=%b tuser=%b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
        unknown = unknown + 1;
      end
    end
  end

  // APB-side controls
  always @(negedge pclk) begin
    if (presetn) begin
      if ((^{apb_pready, apb_pslverr}) === 1'bx) begin
        if (unknown < 10)
          $display("UNKNOWN APB control at %0t: pready=%b pslverr=%b", $time, apb_pready, apb_pslverr);
        unknown = unknown + 1;
      end
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pwrite <= 1'b1;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1)
      @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Resets released apart, then one enabled snapshot
  initial begin
    #100 presetn = 1'b1;
    #137 rst_n = 1'b1;
    repeat (300) @(posedge clk);
    apb_write(12'h000, 32'd1);
    apb_write(12'h004, 32'd1);
    @(posedge clk);
    for (int beat = 0; beat < 16; beat++) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= {8{8'h1f}};
      s_axis_tuser <= 3'b100;
      s_axis_tlast <= (beat == 15);
      @(posedge clk);
      while (s_axis_tready !== 1'b1)
        @(posedge clk);
    end
    s_axis_tvalid <= 1'b0;
    repeat (700) @(posedge clk);
    $display("FOURSTATE samples=%0d unknown=%0d", samples, unknown);
    if (samples == 0 || unknown != 0)
      $display("FOURSTATE FAIL");
    else
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
