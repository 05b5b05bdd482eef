// Reset testbench of tse

module tse_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Registers and windows
  localparam logic [15:0] STATUS        = 16'h0004;
  localparam logic [15:0] REPLICA_LEN   = 16'h0008;
  localparam logic [15:0] SHIFT         = 16'h000C;
  localparam logic [15:0] THRESHOLD     = 16'h0010;
  localparam logic [15:0] ECHO          = 16'h0014;
  localparam logic [15:0] SPREAD        = 16'h0018;
  localparam logic [15:0] OVERRUN_COUNT = 16'h0020;
  localparam logic [15:0] REPLICA       = 16'h1000;

  localparam int  TAPS = 8;
  localparam int  SAMPLE_CYCLES = 480;
  localparam real RESET_NS = 200.0;
  localparam int  LAST_OFFSET = 400;
  localparam int  PRESETN_PULSES = 12;
  localparam real WATCHDOG_US = 2500.0;

  // Samples of the angle sweep
  // As the first sample of a ping each meets only the last replica tap. The
  // large one gives phase products near 2^46, so the CORDIC normalizes for
  // about 25 cycles, while the probe's products need only a few shifts.
  localparam logic [31:0]  LARGE_TAP  = 32'h007F_F000;
  localparam logic [127:0] LARGE_BEAT = {32'h0000_7FFF, 32'h0000_7FFF, 32'h7FFF_0000, 32'h7FFF_0000};
  localparam logic [31:0]  PROBE_TAP  = 32'h0004_0000;
  localparam logic [127:0] PROBE_BEAT = {32'h0200_0B00, 32'hFB00_0A00, 32'h0800_FA00, 32'h0C00_0400};

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ping = 1'b0;
  logic [127:0] in_data = '0;
  logic         ang_valid;
  logic         ang_ping;
  logic [63:0]  ang_data;
  logic         ang_ready = 1'b1;
  logic         tgt_valid;
  logic         tgt_last;
  logic [63:0]  tgt_data;
  logic         tgt_ready = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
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

  // Options
  string test = "";
  real   clk_period = 8.68;
  real   clk_skew = 1.085;
  real   pclk_period = 20.0;
  real   pclk_skew = 2.5;

  // Clocks
  longint clk_edges = 0;
  longint pclk_edges = 0;
  real    clk_edge_ns = 0.0;

  initial begin
    real period;
    period = 0.0;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    clk_skew = clk_period / 8.0;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      clk_edges++;
      clk_edge_ns = $realtime;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // Start pclk off the clk grid
  initial begin
    #5.1;
    forever begin
      #(pclk_period / 2.0);
      pclk = 1'b1;
      pclk_edges++;
      #(pclk_period / 2.0);
      pclk = 1'b0;
    end
  end

  // Progress and verdict
  int errors = 0;

  task automatic note(input string text);
    $display("tse_reset_tb %0.3f us: %s", $realtime / 1000.0, text);
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
  endtask

  task automatic finish_run();
    note($sformatf("test %s: %0d clk cycles, %0d errors", test, clk_edges, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test, WATCHDOG_US));
    finish_run();
  end

  task automatic clk_step();
    @(posedge clk);
    #(clk_skew);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(pclk_skew);
  endtask

  // APB master
  bit          access_done = 1'b0;
  bit          access_error = 1'b0;
  logic [31:0] access_data = '0;

  // Run one transfer, starting just after a pclk edge
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    access_done = 1'b0;
    access_error = 1'b0;
    access_data = '0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    pclk_step();

    penable = 1'b1;
    for (int waits = 0; waits < 2000 && !access_done; waits++) begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        access_done = 1'b1;
        access_error = pslverr;
        access_data = prdata;
      end
      pclk_step();
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    pclk_step();
    apb_transfer(1'b1, address, value);
    if (!access_done || access_error)
      fail($sformatf("write of 0x%08h to 0x%04h: done %0b pslverr %0b", value, address, access_done, access_error));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    pclk_step();
    apb_transfer(1'b0, address, 32'h0);
    value = access_data;
    if (!access_done || access_error)
      fail($sformatf("read of 0x%04h: done %0b pslverr %0b", address, access_done, access_error));
  endtask

  // Wait until the core is ready and holds the APB side's bank
  task automatic wait_core_ready();
    logic [31:0] status;
    status = '0;
    for (int poll = 0; poll < 100; poll++) begin
      read_register(STATUS, status);
      if (status[1] && !status[2])
        return;
    end
    fail($sformatf("STATUS 0x%08h: core not ready or transfer busy after 100 reads", status));
    finish_run();
  endtask

  task automatic configure();
    write_register(REPLICA_LEN, TAPS);
    write_register(SHIFT, 32'd4);
    write_register(THRESHOLD, 32'h7FFF_FFFF);
    write_register(ECHO, 32'h0000_0F01);
    write_register(SPREAD, 32'h0000_FFFF);
    wait_core_ready();
  endtask

  task automatic load_replica(input logic [31:0] last_tap);
    for (int tap = 0; tap < TAPS; tap++)
      write_register(REPLICA + 16'(4 * tap), tap == TAPS - 1 ? last_tap : 32'h0);
  endtask

  // Sample input
  longint beat_edge = 0;

  task automatic send_beat(input bit ping, input logic [127:0] data);
    clk_step();
    in_valid = 1'b1;
    in_ping = ping;
    in_data = data;
    clk_step();
    beat_edge = clk_edges;
    in_valid = 1'b0;
    in_ping = 1'b0;
    in_data = '0;
  endtask

  task automatic wait_clk_edge(input longint edge_number);
    while (clk_edges < edge_number)
      clk_step();
  endtask

  // Take the next angle beat as {ang_ping, ang_data}
  task automatic take_angle_beat(input int limit, output bit found, output logic [64:0] beat);
    found = 1'b0;
    beat = '0;
    for (int cycle = 0; cycle < limit && !found; cycle++) begin
      @(negedge clk);
      if (ang_valid === 1'b1 && ang_ready === 1'b1) begin
        found = 1'b1;
        beat = {ang_ping, ang_data};
      end
    end
    clk_step();
  endtask

  // Pulse rst_n from just after a clk edge
  task automatic core_reset();
    rst_n = 1'b0;
    ang_ready = 1'b1;
    #(RESET_NS);
    clk_step();
    rst_n = 1'b1;
  endtask

  // Probe sample from a fresh core
  task automatic probe_after_reset(output bit found, output logic [64:0] beat);
    wait_core_ready();
    load_replica(PROBE_TAP);
    send_beat(1'b1, PROBE_BEAT);
    take_angle_beat(2 * SAMPLE_CYCLES, found, beat);
  endtask

  // Core reset at each clk cycle of a large sample's processing
  // The angle unit runs on a gated clock that stops while it is idle and in
  // reset, so each of its registers must still start the next sample afresh.
  task automatic angle_reset();
    logic [64:0] reference;
    logic [64:0] beat;
    bit          found;
    bit          offered;
    bit          miss;
    int          offset;
    int          changed;
    int          run_start;
    int          run_end;
    string       runs;

    configure();
    clk_step();
    core_reset();
    probe_after_reset(found, reference);
    if (!found || reference[64] !== 1'b1 || reference[63] !== 1'b0) begin
      fail($sformatf("probe after a clean core reset: found %0b ang_ping %0b ang_data 0x%016h, expected a sample beat with ang_ping",
                     found, reference[64], reference[63:0]));
      return;
    end
    note($sformatf("probe after a clean core reset: ang_data 0x%016h", reference[63:0]));

    offered = 1'b0;
    changed = 0;
    run_start = -1;
    runs = "";
    for (offset = 0; offset <= LAST_OFFSET && !offered; offset++) begin
      // Start the large sample as a new ping
      write_register(REPLICA + 16'(4 * (TAPS - 1)), LARGE_TAP);
      wait_clk_edge(beat_edge + SAMPLE_CYCLES - 2);
      ang_ready = 1'b0;
      send_beat(1'b1, LARGE_BEAT);

      // Reset the core offset cycles after its beat
      repeat (offset) clk_step();
      offered = ang_valid === 1'b1;
      core_reset();

      // Compare the next sample with the reference
      probe_after_reset(found, beat);
      miss = !found || beat !== reference;
      if (miss) begin
        changed++;
        fail($sformatf("probe after a core reset %0d clk cycles after the large beat: found %0b ang_ping %0b ang_data 0x%016h, expected 0x%016h",
                       offset, found, beat[64], beat[63:0], reference[63:0]));
      end

      // Gather the offsets that changed it into ranges
      if (miss && run_start < 0)
        run_start = offset;
      if (run_start >= 0 && (!miss || offered)) begin
        run_end = miss ? offset : offset - 1;
        runs = {runs, $sformatf(" %0d", run_start), run_end > run_start ? $sformatf("-%0d", run_end) : ""};
        run_start = -1;
      end
      if (offset % 20 == 0)
        note($sformatf("core reset %0d clk cycles after the large beat done", offset));
    end

    if (!offered)
      fail($sformatf("the large sample's angle beat was not offered within %0d clk cycles of its beat", LAST_OFFSET));
    note($sformatf("core reset at each of %0d clk cycles from the large beat to its angle beat: %0d changed the next angle beat%s",
                   offset, changed, runs == "" ? "" : {", at", runs}));
  endtask

  // OVERRUN_COUNT around the first snapshot after presetn alone
  // The core keeps its counts through presetn, and the APB side reads 0
  // until it loads the first snapshot at the seventh pclk edge after
  // presetn rises. Each pulse reads with setup phases ending at every second
  // edge, from the fourth or the fifth after the rise to the fifteenth.
  task automatic counters_presetn();
    logic [31:0] count;
    logic [31:0] expected;
    longint      release_edge;
    real         phase_ns;
    int          reads;

    configure();
    send_beat(1'b1, '0);
    send_beat(1'b0, '0);
    send_beat(1'b0, '0);
    send_beat(1'b0, '0);
    repeat (20) pclk_step();
    read_register(OVERRUN_COUNT, count);
    if (count == 0) begin
      fail("OVERRUN_COUNT still 0 after four beats two clk cycles apart");
      return;
    end
    note($sformatf("OVERRUN_COUNT %0d after four beats two clk cycles apart", count));

    reads = 0;
    for (int pulse = 0; pulse < PRESETN_PULSES; pulse++) begin
      // Pulse presetn, then read at the chosen edges
      repeat (pulse + 1) clk_step();
      pclk_step();
      presetn = 1'b0;
      #(RESET_NS);
      pclk_step();
      presetn = 1'b1;
      release_edge = pclk_edges;
      phase_ns = $realtime - clk_edge_ns;
      for (int edge_number = 4 + pulse % 2; edge_number <= 15; edge_number += 2) begin
        while (pclk_edges < release_edge + edge_number - 1)
          pclk_step();
        apb_transfer(1'b0, OVERRUN_COUNT, 32'h0);
        expected = edge_number <= 7 ? 32'h0 : count;
        reads++;
        if (!access_done || access_error || access_data !== expected)
          fail($sformatf("OVERRUN_COUNT read with its setup phase ending at pclk edge %0d after presetn rose: done %0b pslverr %0b data %0d, expected %0d",
                         edge_number, access_done, access_error, access_data, expected));
      end
      note($sformatf("presetn pulse %0d, risen %0.2f ns after a clk edge: reads from pclk edge %0d to 15 done",
                     pulse, phase_ns, 4 + pulse % 2));
      wait_core_ready();
    end
    note($sformatf("%0d presetn pulses with OVERRUN_COUNT at %0d, %0d reads", PRESETN_PULSES, count, reads));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));

    // Release the core, then the APB side
    #(RESET_NS + 30.0);
    clk_step();
    rst_n = 1'b1;
    pclk_step();
    presetn = 1'b1;
    note($sformatf("test %s, clk %0.3f ns, pclk %0.1f ns: out of reset", test, clk_period, pclk_period));
    wait_core_ready();

    case (test)
      "angle_reset": angle_reset();
      "counters_presetn": counters_presetn();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
