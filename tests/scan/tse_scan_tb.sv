// Scan shift testbench

module tse_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 65536;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ping = 1'b0;
  logic [127:0] in_data = '0;
  logic         ang_valid;
  logic         ang_ping;
  logic [63:0]  ang_data;
  logic         ang_ready = 1'b0;
  logic         tgt_valid;
  logic         tgt_last;
  logic [63:0]  tgt_data;
  logic         tgt_ready = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tse dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ping   (in_ping),
    .in_data   (in_data),
    .ang_valid (ang_valid),
    .ang_ping  (ang_ping),
    .ang_data  (ang_data),
    .ang_ready (ang_ready),
    .tgt_valid (tgt_valid),
    .tgt_last  (tgt_last),
    .tgt_data  (tgt_data),
    .tgt_ready (tgt_ready),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic [7:0] pattern [0:DEPTH-1];
  string      pattern_file;
  int         cycles = 0;
  real        period = 40.0;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles < 1 || cycles > DEPTH) begin
      $display("SCAN FAIL: give +pattern=FILE and +cycles=N (1 to %0d)", DEPTH);
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period));
    foreach (pattern[i])
      pattern[i] = 'x;
    $readmemh(pattern_file, pattern);
    if ($isunknown(pattern[cycles - 1])) begin
      $display("SCAN FAIL: %s holds fewer than %0d lines", pattern_file, cycles);
      $finish;
    end
    $display("scan: %0d shift cycles at %0.1f ns on both clocks", cycles, period);

    // Sample scan_out in the low phase, then drive the next bit
    for (int t = 0; t < cycles; t++) begin
      #(period / 4.0);
      $display("SCAN %0d %b", t, scan_out);
      scan_in = pattern[t];
      #(period / 4.0);
      clk = 1'b1;
      pclk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      pclk = 1'b0;
      if (t % 1000 == 999)
        $display("scan: %0d cycles shifted", t + 1);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
