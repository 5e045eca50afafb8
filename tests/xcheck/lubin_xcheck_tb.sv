// Four-state check that no control output is unknown once reset has acted.
`timescale 1ns/1ps
module lubin_xcheck_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        ref_valid = 1'b0;
  logic [15:0] ref_i = '0;
  logic [15:0] ref_q = '0;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  logic        clean_valid;
  logic [15:0] clean_i;
  logic [15:0] clean_q;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  lubin_nlec dut (.*);

  always #0.4705 clk = ~clk;
  always #5.0 pclk = ~pclk;

  int unknown = 0;
  bit checking = 1'b0;
  bit skipped = 1'b0;

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    if (checking && $isunknown({clean_valid, scan_out})) begin
      unknown++;
      if (unknown <= 5)
        $display("unknown core output at %t: clean_valid %b scan_out %b", $time, clean_valid, scan_out);
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown({pready, pslverr})) begin
      unknown++;
      if (unknown <= 5)
        $display("unknown APB output at %t: pready %b pslverr %b", $time, pready, pslverr);
    end
  end

  // RESET, STRAY ACCESSES, A SHORT STREAM
  initial begin
    // +skip_reset leaves both resets high, which must show unknown outputs.
    if ($test$plusargs("skip_reset")) begin
      skipped = 1'b1;
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    repeat (6) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    checking = 1'b1;

    @(posedge pclk);
    psel <= 1'b1;
    paddr <= 12'h010;
    @(posedge pclk);
    penable <= 1'b1;
    while (pready !== 1'b1 && !skipped) @(posedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;

    repeat (300) @(posedge clk);
    for (int slot = 0; slot < (skipped ? 0 : 400); slot++) begin
      @(posedge clk);
      rx_valid <= 1'b1;
      ref_valid <= 1'b1;
      rx_i <= 16'(slot * 97);
      ref_i <= 16'(slot * 31);
      @(posedge clk);
      rx_valid <= 1'b0;
      ref_valid <= 1'b0;
      repeat (3) @(posedge clk);
    end
    repeat (600) @(posedge clk);

    if (unknown != 0)
      $error("%0d cycles with an unknown control output", unknown);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
