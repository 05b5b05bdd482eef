// Target estimator testbench

module tse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Registers
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0004;
  localparam logic [15:0] REG_REPLICA_LEN = 16'h0008;
  localparam logic [15:0] REG_SHIFT       = 16'h000C;
  localparam logic [15:0] REG_THRESHOLD   = 16'h0010;
  localparam logic [15:0] REG_ECHO        = 16'h0014;
  localparam logic [15:0] REG_SPREAD      = 16'h0018;
  localparam logic [15:0] REG_CAPABILITY  = 16'h001C;
  localparam logic [15:0] REG_OVERRUN     = 16'h0020;
  localparam logic [15:0] REG_SAT         = 16'h0024;
  localparam logic [15:0] REG_ANG_DROP    = 16'h0028;
  localparam logic [15:0] REG_TGT_DROP    = 16'h002C;
  localparam logic [15:0] REG_STALE       = 16'h0030;
  localparam logic [15:0] REG_RECORDS     = 16'h0034;

  // Memory windows
  localparam logic [15:0] WIN_REPLICA = 16'h1000;
  localparam logic [15:0] WIN_REFGAIN = 16'h2000;
  localparam logic [15:0] WIN_ALONG   = 16'h4000;
  localparam logic [15:0] WIN_ATHWART = 16'h6000;

  // Expected constants
  localparam logic [31:0] ID_VALUE = 32'h5453_4501;

  // Replica taps above the longest filter, free for traffic during a ping
  localparam logic [15:0] SPARE_TAP_A = 16'h1000 + 16'd4 * 16'd500;
  localparam logic [15:0] SPARE_TAP_B = 16'h1000 + 16'd4 * 16'd501;

  localparam int PERIOD = 480;
  localparam int PROG_DEPTH = 16384;
  localparam int ANG_DEPTH = 16384;
  localparam int REC_DEPTH = 2048;
  localparam int PING_CASE = 0;
  localparam int PING_QUIET = 1;

  // Angle beat of an all-zero sample: power code 0, both phases of 0 + j0
  localparam logic [63:0] QUIET_BEAT = 64'h0000_0000_4706_4706;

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

  // Run options
  string       test_name = "workload";
  int unsigned seed = 1;
  real         clk_period = 8.68;
  real         clk_skew = 1.085;
  real         pclk_period = 20.0;
  real         pclk_skew = 2.5;
  longint      watchdog_us = 6000;

  // Lane count of the build, for the expected CAPABILITY
  int unsigned n_mac = 1;
  logic [31:0] capability_value = 32'h0070_0001;

  // Clocks, with pclk started off the clk grid
  longint cycle = 0;
  longint pcycle = 0;
  real    last_clk_ns = 0.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    clk_skew = clk_period / 8.0;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      cycle = cycle + 1;
      last_clk_ns = $realtime;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    real period;
    if ($value$plusargs("pclk_ns=%f", period))
      pclk_period = period;
    pclk_skew = pclk_period / 8.0;
    #3.3;
    forever begin
      #(pclk_period / 2.0);
      pclk = 1'b1;
      pcycle = pcycle + 1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
    end
  end

  // Errors and verdict
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR at %0.2f ns, clk cycle %0d: %s", $realtime, cycle, message);
    else if (errors == 61)
      $display("ERROR: further errors are counted but not printed");
  endtask

  task automatic note(input string message);
    $display("tse_tb %0.1f us: %s", $realtime / 1000.0, message);
  endtask

  task automatic finish_bench();
    note($sformatf("record starts: %0d after a last beat with tgt_ready high throughout, smallest gap %0d clk cycles, %0d within 16 cycles; %0d under back-pressure",
                   boundaries_clear, smallest_gap, boundaries_close, boundaries_stalled));
    note($sformatf("%0d clk cycles, %0d errors", cycle, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #1;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    finish_bench();
  end

  // Reference case
  string       case_root = "tests/cases";
  string       case_name = "";
  int          prog_count = 0;
  int          ang_count = 0;
  int          rec_count = 0;
  int          sat_expected = 0;
  logic [31:0] sizes [0:3];
  logic [143:0] prog [0:PROG_DEPTH-1];
  logic [127:0] ang_exp [0:ANG_DEPTH-1];
  logic [63:0]  tgt_exp [0:REC_DEPTH*18-1];
  logic [3:0]   sat_flags [0:ANG_DEPTH-1];
  int          rec_map [longint];
  bit          rec_seen [0:REC_DEPTH-1];
  int          beat_steps [$];
  int          ping_start_beats [$];
  int          setup_writes = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    bit ok;
    int saturated;
    dir = {case_root, "/", name, "/"};
    case_name = name;
    ok = 1'b1;
    foreach (sizes[i])
      sizes[i] = '1;

    // Check the files
    if (!file_exists({dir, "sizes.hex"}) || !file_exists({dir, "program.hex"})
        || !file_exists({dir, "expect_ang.hex"}) || !file_exists({dir, "expect_tgt.hex"})
        || !file_exists({dir, "expect_sat.hex"})) begin
      fail($sformatf("case %s: a file of %s is missing", name, dir));
      finish_bench();
    end

    // Read sizes and bound them
    $readmemh({dir, "sizes.hex"}, sizes);
    prog_count = int'(sizes[0]);
    ang_count = int'(sizes[1]);
    rec_count = int'(sizes[2]);
    sat_expected = int'(sizes[3]);
    if (sizes[3] === '1 || prog_count < 1 || prog_count > PROG_DEPTH - 1 || ang_count > ANG_DEPTH - 1
        || rec_count > REC_DEPTH - 1 || ang_count < 0 || rec_count < 0) begin
      fail($sformatf("case %s: sizes out of range (%0d steps, %0d samples, %0d records)",
                     name, prog_count, ang_count, rec_count));
      finish_bench();
    end

    // Read the program and the expected streams
    foreach (prog[i])
      prog[i] = '1;
    foreach (ang_exp[i])
      ang_exp[i] = '1;
    for (int i = 0; i < rec_count * 18 + 1; i++)
      tgt_exp[i] = '1;
    foreach (sat_flags[i])
      sat_flags[i] = '1;
    $readmemh({dir, "program.hex"}, prog);
    if (ang_count > 0)
      $readmemh({dir, "expect_ang.hex"}, ang_exp);
    if (rec_count > 0)
      $readmemh({dir, "expect_tgt.hex"}, tgt_exp);
    if (ang_count > 0)
      $readmemh({dir, "expect_sat.hex"}, sat_flags);

    // Check the lengths against the sizes
    if (prog[prog_count - 1] === '1 || prog[prog_count] !== '1)
      ok = 1'b0;
    if (ang_count > 0 && (ang_exp[ang_count - 1] === '1 || ang_exp[ang_count] !== '1))
      ok = 1'b0;
    if (rec_count > 0 && (tgt_exp[rec_count * 18 - 1] === '1 || tgt_exp[rec_count * 18] !== '1))
      ok = 1'b0;
    if (prog[prog_count - 1][143:136] !== 8'h02)
      ok = 1'b0;
    if (ang_count > 0 && (sat_flags[ang_count - 1] === '1 || sat_flags[ang_count] !== '1))
      ok = 1'b0;
    saturated = 0;
    for (int k = 0; k < ang_count; k++) begin
      if (sat_flags[k] > 4'd1)
        ok = 1'b0;
      saturated += int'(sat_flags[k]);
    end
    if (saturated != sat_expected)
      ok = 1'b0;
    if (!ok) begin
      fail($sformatf("case %s: files do not match sizes.hex or the program has no end step", name));
      finish_bench();
    end

    // Index beats, pings and records
    beat_steps.delete();
    ping_start_beats.delete();
    setup_writes = 0;
    for (int step = 0; step < prog_count; step++) begin
      if (prog[step][143:136] == 8'h01) begin
        if (prog[step][128])
          ping_start_beats.push_back(beat_steps.size());
        beat_steps.push_back(step);
      end else if (prog[step][143:136] == 8'h00 && beat_steps.size() == 0) begin
        setup_writes++;
      end
    end
    rec_map.delete();
    for (int k = 0; k < rec_count; k++)
      rec_map[longint'(tgt_exp[k * 18][63:32])] = k;
    if (beat_steps.size() != ang_count)
      fail($sformatf("case %s: %0d sample beats in the program but %0d expected angle beats",
                     name, beat_steps.size(), ang_count));
    if (beat_steps.size() == 0 || ping_start_beats.size() == 0 || ping_start_beats[0] != 0)
      fail($sformatf("case %s: the first sample beat does not start a ping", name));
    note($sformatf("case %s: %0d steps, %0d setup writes, %0d beats in %0d pings, %0d records, SAT_COUNT %0d",
                   name, prog_count, setup_writes, beat_steps.size(), ping_start_beats.size(),
                   rec_count, sat_expected));
  endtask

  // APB master
  logic [31:0] apb_rdata;
  bit          apb_error;
  bit          apb_done;
  int          apb_waits;
  longint      apb_release_pcycle = 0;
  int          apb_accesses = 0;
  real         apb_setup_ns = 0.0;
  logic [31:0] shadow [int];
  bit          apb_busy = 1'b0;
  int          apb_waiting = 0;

  // Counter events and counter reads since the last reset
  typedef int int_queue_t [$];
  localparam int COUNTERS = 6;
  localparam int OVERRUN_COUNTER = 0;
  localparam int SAT_COUNTER = 1;
  localparam int ANG_DROP_COUNTER = 2;
  localparam int TGT_DROP_COUNTER = 3;
  localparam int STALE_COUNTER = 4;
  localparam int RECORD_COUNTER = 5;

  typedef struct {
    int  counter;
    real first_ns;
    real last_ns;
  } count_event_t;

  typedef struct {
    int          counter;
    logic [31:0] value;
    real         setup_ns;
  } counter_read_t;

  string         counter_names [COUNTERS] = '{"OVERRUN_COUNT", "SAT_COUNT", "ANG_DROP_COUNT",
                                             "TGT_DROP_COUNT", "STALE_COUNT", "RECORD_COUNT"};
  count_event_t  count_events [$];
  counter_read_t counter_reads [$];
  int            counter_checked_reads [COUNTERS];
  int            counter_moving_reads [COUNTERS];
  bit            counters_reading = 1'b0;

  function automatic bit is_counter(input logic [15:0] address);
    return address >= REG_OVERRUN && address <= REG_RECORDS && address[1:0] == 2'b00;
  endfunction

  function automatic logic [15:0] counter_address(input int counter);
    return REG_OVERRUN + 16'(4 * counter);
  endfunction

  // An event counts at one clk edge from first_ns to last_ns
  task automatic add_count_event(input int counter, input real first_ns, input real last_ns);
    count_event_t entry;
    entry.counter = counter;
    entry.first_ns = first_ns;
    entry.last_ns = last_ns;
    count_events.push_back(entry);
  endtask

  function automatic bit is_register(input logic [15:0] address);
    return address[15:12] == 4'h0 && address[11:2] <= 10'h00D;
  endfunction

  function automatic bit is_window(input logic [15:0] address);
    return (address >= WIN_REPLICA && address < WIN_REPLICA + 16'h0800)
        || (address >= WIN_REFGAIN && address < WIN_REFGAIN + 16'h0200)
        || (address >= WIN_ALONG && address < WIN_ALONG + 16'h1000)
        || (address >= WIN_ATHWART && address < WIN_ATHWART + 16'h1000);
  endfunction

  function automatic logic [31:0] shadow_or(input logic [15:0] address, input logic [31:0] otherwise);
    return shadow.exists(int'(address)) ? shadow[int'(address)] : otherwise;
  endfunction

  // Run one transfer; a falling presetn ends it as the master's own reset would
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input bit immediate);
    bit settled;

    // Take the bus from a counter reader that runs alongside
    if (apb_busy) begin
      apb_waiting++;
      while (apb_busy)
        wait (!apb_busy);
      apb_waiting--;
    end
    apb_busy = 1'b1;
    apb_done = 1'b0;
    apb_error = 1'b0;
    apb_rdata = '0;
    apb_waits = 0;
    if (!immediate) begin
      @(posedge pclk);
      #(pclk_skew);
    end
    settled = presetn && pcycle > apb_release_pcycle + 3;

    // Setup phase
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(posedge pclk);
    apb_setup_ns = $realtime;
    #(pclk_skew);

    // Access phase
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn)
        break;
      if (pready === 1'b1) begin
        apb_rdata = prdata;
        apb_error = pslverr;
        apb_done = 1'b1;
        @(posedge pclk);
        #(pclk_skew);
        break;
      end
      apb_waits++;
      if (apb_waits > 20000) begin
        fail($sformatf("APB access to 0x%04h got no pready in 20000 pclk cycles", address));
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_accesses++;
    apb_busy = 1'b0;

    // Log counter reads for the snapshot checks
    if (apb_done && !apb_error && !write && is_counter(address)) begin
      counter_read_t entry;
      entry.counter = int'((address - REG_OVERRUN) >> 2);
      entry.value = apb_rdata;
      entry.setup_ns = apb_setup_ns;
      counter_reads.push_back(entry);
    end

    // Register accesses take no wait state
    if (apb_done && settled && is_register(address) && apb_waits != 0)
      fail($sformatf("register access to 0x%04h took %0d wait states", address, apb_waits));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    apb_access(1'b0, address, 32'h0, 1'b0);
    value = apb_rdata;
    if (!apb_done)
      fail($sformatf("read of 0x%04h did not complete", address));
    else if (apb_error)
      fail($sformatf("read of 0x%04h ended with pslverr", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    apb_access(1'b1, address, value, 1'b0);
    if (!apb_done)
      fail($sformatf("write of 0x%04h did not complete", address));
    else if (apb_error)
      fail($sformatf("write of 0x%04h ended with pslverr", address));
    else
      shadow[int'(address)] = value;
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (apb_done && !apb_error && (value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, value, expected, mask));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
    #(pclk_skew);
  endtask

  // Counter lags from the interface specification: a record counts from the
  // second clk edge after the one at which its last beat moves, an overrun
  // from the third after the one that samples its beat
  localparam int RECORD_COUNT_LAG = 2;
  localparam int OVERRUN_COUNT_LAG = 3;

  // Hold of tgt_ready once beat 11 or 12 of a record has moved (by record parity)
  int          tgt_end_hold_cycles = 0;
  int          tgt_end_hold_left = 0;
  int          tgt_end_holds = 0;

  // Stream monitors
  int          ping_kinds [$];
  int          ang_ordinal = -1;
  int          case_pings_seen = 0;
  int          ang_case_ping = 0;
  int          ang_next_index = 0;
  int          ang_pos = 0;
  int          ang_missing = 0;
  int          quiet_missing = 0;
  int          ang_samples = 0;
  int          case_samples = 0;
  int          quiet_samples = 0;
  bit          pending_drop = 1'b0;
  bit          marker_pending = 1'b0;
  int          marker_index = 0;
  int          markers_seen = 0;
  int          markers_with_ping = 0;
  bit          quiet_gaps_allowed = 1'b0;
  int          quiet_gaps = 0;
  longint      count_offset = 0;
  longint      last_activity = 0;
  longint      sample_cycles [$];
  longint      record_cycles [$];
  int          records_received = 0;
  int          case_records = 0;
  longint      last_record_count = -1;
  real         record_counted_ns [$];
  real         case_beat_ns [$];
  bit          ang_dropped [0:ANG_DEPTH-1];
  logic [63:0] record_buffer [0:17];
  int          record_beat = 0;
  bit          ang_stalled = 1'b0;
  bit          tgt_stalled = 1'b0;
  logic [64:0] ang_held;
  logic [64:0] tgt_held;
  bit          core_checks = 1'b0;
  bit          tgt_offered = 1'b0;
  longint      last_beat_offered = -1;
  bit          boundary_stalled = 1'b0;
  int          boundaries_clear = 0;
  int          boundaries_close = 0;
  int          boundaries_stalled = 0;
  longint      smallest_gap = -1;
  bit          apb_checks = 1'b0;
  int          x_reports = 0;

  // Forget the expectations of the last run of the case
  task automatic restart_case();
    ping_kinds.delete();
    ang_ordinal = -1;
    case_pings_seen = 0;
    ang_case_ping = 0;
    ang_next_index = 0;
    ang_pos = 0;
    ang_missing = 0;
    quiet_missing = 0;
    ang_samples = 0;
    case_samples = 0;
    quiet_samples = 0;
    pending_drop = 1'b0;
    marker_pending = 1'b0;
    markers_seen = 0;
    markers_with_ping = 0;
    quiet_gaps = 0;
    count_offset = 0;
    sample_cycles.delete();
    record_cycles.delete();
    records_received = 0;
    case_records = 0;
    last_record_count = -1;
    record_counted_ns.delete();
    record_beat = 0;
    foreach (rec_seen[i])
      rec_seen[i] = 1'b0;
    case_beat_ns.delete();
    foreach (ang_dropped[i])
      ang_dropped[i] = 1'b0;
    count_events.delete();
    counter_reads.delete();
  endtask

  task automatic new_ping();
    // Samples of the last ping that never came
    if (ang_ordinal >= 0 && ang_ordinal < ping_kinds.size() && ping_kinds[ang_ordinal] == PING_CASE) begin
      while (ang_pos < ang_count && int'(ang_exp[ang_pos][127:96]) == ang_case_ping) begin
        ang_dropped[ang_pos] = 1'b1;
        ang_pos++;
        ang_missing++;
        pending_drop = 1'b1;
      end
    end
    ang_ordinal++;
    ang_next_index = 0;
    if (ang_ordinal < ping_kinds.size() && ping_kinds[ang_ordinal] == PING_CASE) begin
      if (case_pings_seen == 0)
        count_offset = ang_samples + quiet_missing;
      ang_case_ping = case_pings_seen;
      case_pings_seen++;
    end
  endtask

  task automatic angle_beat(input bit ping_flag, input logic [63:0] data);
    int index;
    int skipped;
    int found;
    bit dropped;

    // Gap marker
    if (data[63]) begin
      markers_seen++;
      if (data[62:18] != '0)
        fail($sformatf("gap marker 0x%016h has bits 62 to 18 set", data));
      if (marker_pending)
        fail("two gap markers in a row");
      if (ping_flag) begin
        markers_with_ping++;
        new_ping();
      end else if (ang_ordinal < 0) begin
        fail("first angle beat after reset has no ang_ping");
      end
      marker_pending = 1'b1;
      marker_index = int'(data[17:0]);
      return;
    end

    // Sample beat
    if (ping_flag) begin
      if (marker_pending)
        fail("ang_ping on the sample beat that follows a gap marker");
      new_ping();
    end else if (ang_ordinal < 0) begin
      fail($sformatf("first angle beat after reset has no ang_ping (0x%016h)", data));
      return;
    end
    index = marker_pending ? marker_index : ang_next_index;
    ang_samples++;
    sample_cycles.push_back(cycle);
    if (ang_ordinal >= ping_kinds.size()) begin
      fail($sformatf("angle beat of ping %0d, but only %0d pings were sent", ang_ordinal, ping_kinds.size()));
      marker_pending = 1'b0;
      return;
    end
    dropped = pending_drop;
    if (ping_kinds[ang_ordinal] == PING_QUIET) begin
      quiet_samples++;
      skipped = index - ang_next_index;
      if (skipped < 0)
        fail($sformatf("quiet ping %0d: index %0d after %0d", ang_ordinal, index, ang_next_index - 1));
      if (skipped > 0 && !marker_pending && quiet_gaps_allowed) begin
        quiet_gaps++;
      end else if (skipped > 0) begin
        quiet_missing += skipped;
        dropped = 1'b1;
      end
      if (data !== QUIET_BEAT)
        fail($sformatf("quiet ping %0d index %0d: ang_data 0x%016h, expected 0x%016h",
                       ang_ordinal, index, data, QUIET_BEAT));
    end else begin
      case_samples++;
      found = -1;
      for (int k = ang_pos; k < ang_count; k++) begin
        if (int'(ang_exp[k][127:96]) == ang_case_ping && int'(ang_exp[k][95:64]) == index) begin
          found = k;
          break;
        end
        if (int'(ang_exp[k][127:96]) > ang_case_ping)
          break;
      end
      if (found < 0) begin
        fail($sformatf("angle beat of ping %0d index %0d (0x%016h) is not among the expected beats",
                       ang_case_ping, index, data));
      end else begin
        skipped = found - ang_pos;
        ang_missing += skipped;
        for (int k = ang_pos; k < found; k++)
          ang_dropped[k] = 1'b1;
        if (skipped > 0)
          dropped = 1'b1;
        if (data !== ang_exp[found][63:0])
          fail($sformatf("ping %0d index %0d: ang_data 0x%016h, expected 0x%016h",
                         ang_case_ping, index, data, ang_exp[found][63:0]));
        ang_pos = found + 1;
      end
    end

    // A gap marker comes exactly before the first sample after a drop
    if (dropped && !marker_pending)
      fail($sformatf("no gap marker before ping %0d index %0d, which follows dropped samples",
                     ang_ordinal, index));
    if (!dropped && marker_pending)
      fail($sformatf("gap marker before ping %0d index %0d, but no sample was dropped",
                     ang_ordinal, index));
    ang_next_index = index + 1;
    marker_pending = 1'b0;
    pending_drop = 1'b0;
  endtask

  task automatic check_record();
    longint count;
    longint key;
    int k;
    int differing;
    count = longint'(record_buffer[0][63:32]);
    key = count - count_offset;
    records_received++;
    record_cycles.push_back(cycle);
    if (count <= last_record_count)
      fail($sformatf("record for sample count %0d after one for %0d", count, last_record_count));
    last_record_count = count;
    if (!rec_map.exists(key)) begin
      fail($sformatf("record for sample count %0d (case count %0d) is not expected; beat 0 0x%016h, beat 1 0x%016h",
                     count, key, record_buffer[0], record_buffer[1]));
      return;
    end
    k = rec_map[key];
    if (rec_seen[k])
      fail($sformatf("second record for sample count %0d", count));
    rec_seen[k] = 1'b1;
    case_records++;
    differing = 0;
    for (int b = 0; b < 18; b++) begin
      logic [63:0] expected;
      expected = tgt_exp[k * 18 + b];
      if (b == 0)
        expected[63:32] = 32'(longint'(expected[63:32]) + count_offset);
      if (record_buffer[b] !== expected) begin
        differing++;
        if (differing <= 3)
          fail($sformatf("record %0d (sample count %0d) beat %0d: 0x%016h, expected 0x%016h",
                         k, count, b, record_buffer[b], expected));
      end
    end
    if (differing > 3)
      fail($sformatf("record %0d (sample count %0d): %0d beats differ in all", k, count, differing));
  endtask

  task automatic target_beat(input bit last, input logic [63:0] data);
    record_buffer[record_beat] = data;
    if (last !== (record_beat == 17)) begin
      fail($sformatf("tgt_last is %0b on record beat %0d", last, record_beat));
      record_beat = 0;
      return;
    end
    if (last) begin
      check_record();
      record_beat = 0;
    end else begin
      record_beat++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      if (cycle > 2 && (ang_valid !== 1'b0 || tgt_valid !== 1'b0))
        fail($sformatf("ang_valid %b, tgt_valid %b while rst_n is low", ang_valid, tgt_valid));
      ang_stalled = 1'b0;
      tgt_stalled = 1'b0;
      record_beat = 0;
      last_beat_offered = -1;
      tgt_offered = 1'b0;
    end else begin
      // Outputs are known once reset has acted
      if (core_checks && $isunknown({ang_valid, ang_ping, ang_data, tgt_valid, tgt_last, tgt_data})) begin
        x_reports++;
        if (x_reports <= 5)
          fail($sformatf("X or Z on a stream output: ang %b %b %h, tgt %b %b %h",
                         ang_valid, ang_ping, ang_data, tgt_valid, tgt_last, tgt_data));
      end

      // Held beats stay put
      if (ang_stalled && (ang_valid !== 1'b1 || {ang_ping, ang_data} !== ang_held))
        fail($sformatf("angle beat changed while ang_ready was low: %b %b %h, held %h",
                       ang_valid, ang_ping, ang_data, ang_held));
      if (tgt_stalled && (tgt_valid !== 1'b1 || {tgt_last, tgt_data} !== tgt_held))
        fail($sformatf("target beat changed while tgt_ready was low: %b %b %h, held %h",
                       tgt_valid, tgt_last, tgt_data, tgt_held));
      ang_stalled = ang_valid === 1'b1 && ang_ready !== 1'b1;
      tgt_stalled = tgt_valid === 1'b1 && tgt_ready !== 1'b1;
      ang_held = {ang_ping, ang_data};
      tgt_held = {tgt_last, tgt_data};

      // Gap from a record's last beat to the next record's first, as each is first offered
      if (tgt_valid === 1'b1 && !tgt_offered) begin
        if (record_beat == 17) begin
          last_beat_offered = cycle;
          boundary_stalled = 1'b0;
        end else if (record_beat == 0 && last_beat_offered >= 0) begin
          if (boundary_stalled) begin
            boundaries_stalled++;
          end else begin
            boundaries_clear++;
            if (smallest_gap < 0 || cycle - last_beat_offered < smallest_gap)
              smallest_gap = cycle - last_beat_offered;
            if (cycle - last_beat_offered <= 16)
              boundaries_close++;
          end
          last_beat_offered = -1;
        end
      end
      if (last_beat_offered >= 0 && tgt_valid === 1'b1 && tgt_ready !== 1'b1)
        boundary_stalled = 1'b1;
      tgt_offered = tgt_valid === 1'b1 && tgt_ready !== 1'b1;

      // Transfers
      if (ang_valid === 1'b1 && ang_ready === 1'b1) begin
        last_activity = cycle;
        angle_beat(ang_ping, ang_data);
      end
      if (tgt_valid === 1'b1 && tgt_ready === 1'b1) begin
        last_activity = cycle;
        // The beat moves at the next clk edge, and the record counts from the second edge after that
        if (tgt_last === 1'b1) begin
          record_counted_ns.push_back(last_clk_ns + clk_period + real'(RECORD_COUNT_LAG) * clk_period);
          add_count_event(RECORD_COUNTER, record_counted_ns[$], record_counted_ns[$]);
        end
        target_beat(tgt_last, tgt_data);
        if (tgt_end_hold_cycles > 0 && record_beat == 12 + records_received % 2) begin
          tgt_end_hold_left = tgt_end_hold_cycles;
          tgt_end_holds++;
        end
      end
    end
  end

  // Valid drops at once when rst_n falls
  always @(negedge rst_n) begin
    if (cycle > 2) begin
      #0.5;
      if (ang_valid !== 1'b0 || tgt_valid !== 1'b0)
        fail("ang_valid or tgt_valid still high 0.5 ns after rst_n fell");
    end
  end

  // APB outputs and reset
  always @(negedge pclk) begin
    if (presetn !== 1'b1) begin
      if (pcycle > 1 && pready !== 1'b0)
        fail($sformatf("pready is %b while presetn is low", pready));
    end else if (apb_checks && $isunknown({prdata, pready, pslverr})) begin
      x_reports++;
      if (x_reports <= 5)
        fail($sformatf("X or Z on an APB output: prdata %h pready %b pslverr %b", prdata, pready, pslverr));
    end
  end

  // Ready drivers
  int ang_stall_pct = 0;
  int tgt_stall_pct = 0;
  bit ang_hold = 1'b0;
  bit tgt_hold = 1'b0;
  int ang_hold_from [$];
  int ang_hold_to [$];
  int tgt_hold_from [$];
  int tgt_hold_to [$];
  int case_beats_sent = 0;
  bit tgt_ready_before = 1'b1;
  bit tgt_last_hold = 1'b0;
  longint tgt_last_release = 0;
  real tgt_ready_rise_ns = 0.0;

  function automatic bit held(input int beats, input int from [$], input int to [$]);
    foreach (from[i])
      if (beats >= from[i] && beats < to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    #(clk_skew);
    if (ang_hold || held(case_beats_sent, ang_hold_from, ang_hold_to))
      ang_ready = 1'b0;
    else
      ang_ready = ang_stall_pct == 0 || $urandom_range(99) >= ang_stall_pct;
    if (tgt_end_hold_left > 0) begin
      tgt_end_hold_left--;
      tgt_ready = 1'b0;
    end else if (tgt_last_hold && tgt_valid === 1'b1 && tgt_last === 1'b1 && cycle + 1 < tgt_last_release) begin
      tgt_ready = 1'b0;
    end else if (tgt_hold || held(case_beats_sent, tgt_hold_from, tgt_hold_to))
      tgt_ready = 1'b0;
    else
      tgt_ready = tgt_stall_pct == 0 || $urandom_range(99) >= tgt_stall_pct;
    if (tgt_ready && !tgt_ready_before)
      tgt_ready_rise_ns = $realtime;
    tgt_ready_before = tgt_ready;
  end

  // Sample driver and program runner
  longint last_beat_edge = 0;
  bit     stop_program = 1'b0;
  int     resets_applied = 0;
  int     quiet_sent = 0;
  int     write_phase_step = -1;
  int     write_phase = 0;
  bit     extra_config_writes = 1'b0;

  task automatic align_clk();
    @(posedge clk);
    #(clk_skew);
  endtask

  // Return at a clk edge plus skew, so that a beat driven now is taken at edge >= e
  task automatic wait_edge(input longint e);
    align_clk();
    while (cycle < e - 1 && !stop_program)
      align_clk();
  endtask

  task automatic drive_beat(input bit ping, input logic [127:0] data);
    in_valid = 1'b1;
    in_ping = ping;
    in_data = data;
    align_clk();
    last_beat_edge = cycle;
    in_valid = 1'b0;
    in_ping = 1'b0;
    in_data = {4{$urandom()}};
  endtask

  task automatic wait_config_idle();
    for (int poll = 0; poll < 400; poll++) begin
      if (stop_program)
        return;
      apb_access(1'b0, REG_STATUS, 32'h0, 1'b0);
      if (apb_done && !apb_error && apb_rdata[2] == 1'b0)
        return;
    end
    fail("STATUS bit 2 (configuration transfer busy) still set after 400 polls");
  endtask

  task automatic program_write(input int step);
    logic [15:0] address;
    logic [31:0] data;
    int resets_before;
    address = prog[step][47:32];
    data = prog[step][31:0];
    resets_before = resets_applied;
    apb_access(1'b1, address, data, 1'b0);
    if (resets_applied != resets_before || stop_program)
      return;
    if (!apb_done)
      fail($sformatf("program step %0d: write of 0x%04h did not complete", step, address));
    else if (apb_error)
      fail($sformatf("program step %0d: write of 0x%04h ended with pslverr", step, address));
    else
      shadow[int'(address)] = data;
  endtask

  // Note the edge that took a case beat. A saturated sample counts after
  // that edge, and by the end of the next sample period, when the angle
  // unit has finished with it.
  task automatic case_beat_taken();
    case_beat_ns.push_back(last_clk_ns);
    if (sat_flags[case_beats_sent] == 4'd1)
      add_count_event(SAT_COUNTER, last_clk_ns + clk_period, last_clk_ns + real'(2 * PERIOD) * clk_period);
  endtask

  task automatic case_beat(input int step);
    if (last_beat_edge > 0)
      wait_edge(last_beat_edge + PERIOD);
    else
      align_clk();
    if (stop_program)
      return;
    if (prog[step][128])
      ping_kinds.push_back(PING_CASE);
    drive_beat(prog[step][128], prog[step][127:0]);
    case_beat_taken();
    case_beats_sent++;
  endtask

  // A write of SPREAD with its own value starts a full transfer and changes nothing
  task automatic same_value_write();
    logic [31:0] value;
    value = shadow_or(REG_SPREAD, 32'h0000_FFFF);
    reg_write(REG_SPREAD, value);
  endtask

  task automatic next_phase_wait();
    if (write_phase_step < 0 || last_beat_edge == 0)
      return;
    wait_edge(last_beat_edge + write_phase);
    write_phase = (write_phase + write_phase_step) % PERIOD;
  endtask

  // Run program steps first to last - 1, pacing beats as the case format says
  task automatic run_program(input int first, input int last);
    bit writes_pending;
    logic [7:0] kind;
    writes_pending = 1'b0;
    for (int step = first; step < last && step < prog_count; step++) begin
      if (stop_program)
        return;
      kind = prog[step][143:136];
      if (kind == 8'h00) begin
        if (!writes_pending)
          next_phase_wait();
        writes_pending = 1'b1;
        program_write(step);
      end else if (kind == 8'h01) begin
        if (!writes_pending && extra_config_writes && last_beat_edge > 0) begin
          next_phase_wait();
          same_value_write();
          writes_pending = 1'b1;
        end
        if (writes_pending)
          wait_config_idle();
        writes_pending = 1'b0;
        case_beat(step);
      end else if (kind == 8'h02) begin
        return;
      end else begin
        fail($sformatf("program step %0d has kind 0x%02h", step, kind));
        return;
      end
    end
  endtask

  task automatic send_quiet(input bit ping);
    if (last_beat_edge > 0)
      wait_edge(last_beat_edge + PERIOD);
    else
      align_clk();
    if (ping)
      ping_kinds.push_back(PING_QUIET);
    drive_beat(ping, '0);
    quiet_sent++;
  endtask

  // Resets
  task automatic core_reset_begin();
    stop_program = 1'b1;
    rst_n = 1'b0;
    resets_applied++;
    restart_case();
    case_beats_sent = 0;
    last_beat_edge = 0;
  endtask

  task automatic apb_reset_begin();
    presetn = 1'b0;
    resets_applied++;
    counter_reads.delete();
  endtask

  task automatic apb_reset_end();
    presetn = 1'b1;
    apb_release_pcycle = pcycle;
  endtask

  task automatic core_reset_pulse(input real low_ns);
    core_reset_begin();
    #(low_ns);
    rst_n = 1'b1;
    stop_program = 1'b0;
  endtask

  // Shortest reset in both clocks
  function automatic real reset_low_ns();
    return 10.0 * pclk_period > 200.0 ? 10.0 * pclk_period + pclk_skew : 200.0;
  endfunction

  // Wait for the core to leave reset and take its bank
  task automatic wait_core_ready();
    wait_pclk(8);
    for (int poll = 0; poll < 200; poll++) begin
      apb_access(1'b0, REG_STATUS, 32'h0, 1'b0);
      if (apb_done && !apb_error && apb_rdata[1] == 1'b1 && apb_rdata[2] == 1'b0)
        return;
    end
    fail($sformatf("STATUS 0x%08h: core not ready or transfer busy 200 polls after reset", apb_rdata));
  endtask

  // STATUS bit 0 is set after a core reset and cleared by writing 1
  task automatic clear_reset_seen(input bit expect_set);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (expect_set && value[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h: bit 0 not set after a reset", value));
    reg_write(REG_STATUS, 32'h1);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail($sformatf("STATUS 0x%08h: bit 0 still set after writing 1", value));
  endtask

  task automatic start_bench();
    in_data = '0;
    core_checks = 1'b0;
    apb_checks = 1'b0;
    restart_case();

    // A beat during reset is ignored
    #100.0;
    in_valid = 1'b1;
    in_ping = 1'b1;
    #(clk_period);
    in_valid = 1'b0;
    in_ping = 1'b0;

    // Release rst_n, then presetn, after at least 10 cycles of a slow pclk
    #(130.0 + real'($urandom_range(40)));
    if (reset_low_ns() > 200.0)
      #(reset_low_ns() - 200.0);
    @(posedge clk);
    #(clk_skew);
    rst_n = 1'b1;
    @(posedge pclk);
    #(pclk_skew);
    apb_reset_end();
    repeat (4) @(posedge clk);
    core_checks = 1'b1;
    wait_pclk(4);
    apb_checks = 1'b1;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns: out of reset",
                   test_name, seed, clk_period, pclk_period));
  endtask

  // Case checks
  function automatic int records_expected_missing();
    int missing;
    missing = 0;
    for (int k = 0; k < rec_count; k++)
      if (!rec_seen[k])
        missing++;
    return missing;
  endfunction

  // Wait until every expected output has come, or the streams have been quiet for a while
  task automatic drain(input bit expect_all);
    longint quiet_start;
    forever begin
      align_clk();
      if (expect_all && ang_pos >= case_beats_sent && case_samples >= case_beats_sent
          && records_expected_missing() == 0 && record_beat == 0)
        break;
      quiet_start = last_activity > last_beat_edge ? last_activity : last_beat_edge;
      if (cycle - quiet_start > 24 * PERIOD)
        break;
    end
    wait_pclk(24);
  endtask

  task automatic report_missing();
    int shown;
    if (case_samples + ang_missing != case_beats_sent || ang_pos != case_beats_sent)
      fail($sformatf("case %s: %0d of %0d angle sample beats received (%0d counted missing)",
                     case_name, case_samples, case_beats_sent, ang_missing));
    shown = 0;
    for (int k = 0; k < rec_count; k++) begin
      if (!rec_seen[k]) begin
        shown++;
        if (shown <= 5)
          fail($sformatf("case %s: no record for sample count %0d (record %0d)",
                         case_name, longint'(tgt_exp[k * 18][63:32]) + count_offset, k));
      end
    end
    if (shown > 5)
      fail($sformatf("case %s: %0d records missing in all", case_name, shown));
  endtask

  task automatic check_counter(input logic [15:0] address, input string name, input int expected);
    logic [31:0] value;
    if (expected < 0)
      return;
    reg_read(address, value);
    if (value !== 32'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic check_counters(input int overrun, input int sat, input int ang_drop,
                                input int tgt_drop, input int stale, input int records);
    check_counter(REG_OVERRUN, "OVERRUN_COUNT", overrun);
    check_counter(REG_SAT, "SAT_COUNT", sat);
    check_counter(REG_ANG_DROP, "ANG_DROP_COUNT", ang_drop);
    check_counter(REG_TGT_DROP, "TGT_DROP_COUNT", tgt_drop);
    check_counter(REG_STALE, "STALE_COUNT", stale);
    check_counter(REG_RECORDS, "RECORD_COUNT", records & 16'hFFFF);
  endtask

  // Load and run a whole case from a core reset, and check every output
  task automatic run_case_exact(input string label);
    int errors_before;
    errors_before = errors;
    run_program(0, prog_count);
    note($sformatf("%s: %0d beats sent, draining", label, case_beats_sent));
    drain(1'b1);
    report_missing();
    check_counters(0, sat_expected, 0, 0, 0, records_received);
    note($sformatf("%s: %0d angle beats and %0d of %0d records checked, %0d new errors",
                   label, case_samples, case_records, rec_count, errors - errors_before));
  endtask

  // Core reset and a fresh start of the case
  task automatic fresh_core(input real low_ns);
    core_reset_pulse(low_ns);
    wait_core_ready();
    clear_reset_seen(1'b1);
  endtask

  // One or two counters in every second read, the others in turn between them
  function automatic int_queue_t counter_order(input int first, input int second);
    int_queue_t order;
    int focus;
    focus = 0;
    for (int c = 0; c < COUNTERS; c++) begin
      if (c == first || c == second)
        continue;
      order.push_back(focus == 0 || second < 0 ? first : second);
      if (second >= 0)
        focus = 1 - focus;
      order.push_back(c);
    end
    return order;
  endfunction

  // Tests
  task automatic test_workload();
    longint worst;
    longint spacing;
    int first_record;
    int last_record;
    longint span;
    load_case("workload");
    start_bench();
    run_case_exact("workload");

    // Mean sample spacing after the first few samples; the latency of single samples varies
    worst = 0;
    for (int i = 5; i < sample_cycles.size(); i++) begin
      spacing = sample_cycles[i] - sample_cycles[i - 1];
      if (spacing > worst)
        worst = spacing;
    end
    if (sample_cycles.size() < 16) begin
      fail("workload: too few sample beats for a throughput figure");
      $display("FIGURE sample_cycles %0d", 99999);
    end else begin
      span = sample_cycles[sample_cycles.size() - 1] - sample_cycles[4];
      $display("FIGURE sample_cycles %0d",
               (2 * span + sample_cycles.size() - 5) / (2 * (sample_cycles.size() - 5)));
      note($sformatf("largest single sample spacing %0d clk cycles", worst));
    end

    // Mean record spacing while samples still arrive
    first_record = 1;
    last_record = -1;
    for (int i = 0; i < record_cycles.size(); i++)
      if (record_cycles[i] <= last_beat_edge)
        last_record = i;
    if (last_record - first_record < 2) begin
      fail($sformatf("workload: only %0d records during the sample stream", last_record + 1));
      $display("FIGURE record_cycles %0d", 99999);
    end else begin
      span = record_cycles[last_record] - record_cycles[first_record];
      $display("FIGURE record_cycles %0d",
               (span + (last_record - first_record) - 1) / (last_record - first_record));
    end
  endtask

  task automatic test_pings();
    load_case("pings");
    start_bench();
    ang_stall_pct = 20;
    tgt_stall_pct = 20;
    run_case_exact("pings");
  endtask

  // Random stalls, and a hold across the end of every record: with tgt_ready
  // low once beat 11 or 12 has moved, the output queue fills and the first
  // bin of the last beat waits, so the last bins are still in the correction
  // pipeline when the record closes, and must still come out whole.
  task automatic test_random();
    load_case("random");
    start_bench();
    ang_stall_pct = 30;
    tgt_stall_pct = 30;
    tgt_end_hold_cycles = 32;
    counters_reading = 1'b1;
    fork
      read_counters(counter_order(SAT_COUNTER, -1));
      begin
        run_case_exact("random");
        counters_reading = 1'b0;
      end
    join
    check_counter_reads("random");
    if (counter_moving_reads[SAT_COUNTER] < sat_expected)
      fail($sformatf("only %0d SAT_COUNT reads fell while the count could change", counter_moving_reads[SAT_COUNTER]));
    note($sformatf("random: tgt_ready held for %0d cycles near the end of %0d records", tgt_end_hold_cycles, tgt_end_holds));
    if (tgt_end_holds < rec_count)
      fail($sformatf("tgt_ready held near the end of only %0d of %0d records", tgt_end_holds, rec_count));
  endtask

  // Angle stream back-pressure across pings
  task automatic test_angle_backpressure();
    int pings;
    int first_len;
    int drops;
    int dropped_flags;
    load_case("pings");
    start_bench();
    pings = ping_start_beats.size();
    first_len = pings > 1 ? ping_start_beats[1] : beat_steps.size();

    // Hold inside the first ping, across the second ping's start, and up to the third's
    ang_hold_from.push_back(first_len / 3);
    ang_hold_to.push_back(first_len / 3 + 7);
    if (pings > 1) begin
      ang_hold_from.push_back(ping_start_beats[1] - 6);
      ang_hold_to.push_back(ping_start_beats[1] + 3);
    end
    if (pings > 2) begin
      ang_hold_from.push_back(ping_start_beats[2] - 8);
      ang_hold_to.push_back(ping_start_beats[2] + 1);
    end
    foreach (ang_hold_from[i])
      note($sformatf("ang_ready low from beat %0d to beat %0d", ang_hold_from[i], ang_hold_to[i]));
    tgt_stall_pct = 10;

    counters_reading = 1'b1;
    fork
      read_counters(counter_order(ANG_DROP_COUNTER, -1));
      begin
        run_program(0, prog_count);
        drain(1'b0);
        counters_reading = 1'b0;
      end
    join
    drops = ang_missing + (case_beats_sent - ang_pos);

    // A dropped sample counts after the edge that took its beat, and by the end of the next sample period
    for (int k = ang_pos; k < case_beats_sent; k++)
      ang_dropped[k] = 1'b1;
    dropped_flags = 0;
    for (int k = 0; k < case_beats_sent; k++) begin
      if (ang_dropped[k]) begin
        dropped_flags++;
        add_count_event(ANG_DROP_COUNTER, case_beat_ns[k] + clk_period, case_beat_ns[k] + real'(2 * PERIOD) * clk_period);
      end
    end
    if (dropped_flags != drops)
      fail($sformatf("%0d samples marked as dropped, %0d counted missing", dropped_flags, drops));
    note($sformatf("angle back-pressure: %0d of %0d samples arrived, %0d dropped, %0d markers (%0d with ang_ping)",
                   case_samples, case_beats_sent, drops, markers_seen, markers_with_ping));
    if (drops == 0)
      fail("angle back-pressure dropped no sample");
    if (markers_seen == 0)
      fail("angle back-pressure gave no gap marker");
    if (pings > 1 && markers_with_ping == 0)
      fail("no gap marker carried ang_ping, though a ping's first sample was dropped");
    for (int k = 0; k < rec_count; k++)
      if (!rec_seen[k])
        fail($sformatf("record %0d missing: the target stream must not lose records to angle drops", k));
    check_counters(0, sat_expected, drops, 0, 0, records_received);
    check_counter_reads("angle back-pressure");
    if (counter_moving_reads[ANG_DROP_COUNTER] < drops)
      fail($sformatf("only %0d ANG_DROP_COUNT reads fell while the count could change",
                     counter_moving_reads[ANG_DROP_COUNTER]));
  endtask

  // Target stream back-pressure until queued windows are overwritten
  int tail_beats = 360;
  real tail_start_ns = 0.0;

  task automatic test_target_backpressure();
    int beats;
    logic [31:0] tgt_drops;
    logic [31:0] stale;
    load_case("workload");
    start_bench();
    void'($value$plusargs("tail=%d", tail_beats));
    beats = beat_steps.size() + tail_beats;
    tgt_hold_from.push_back(4);
    tgt_hold_to.push_back(beats - 2);
    note($sformatf("tgt_ready low from beat 4 to beat %0d of %0d", beats - 2, beats));

    // The case, then a quiet ping long enough to overwrite every queued window
    counters_reading = 1'b1;
    fork
      read_counters(counter_order(TGT_DROP_COUNTER, STALE_COUNTER));
      begin
        run_program(0, prog_count);
        note($sformatf("case sent, %0d records so far; quiet ping of %0d beats", records_received, tail_beats));
        for (int i = 0; i < tail_beats; i++) begin
          send_quiet(i == 0);
          if (i == 0)
            tail_start_ns = last_clk_ns;
          case_beats_sent++;
        end
        case_beats_sent -= tail_beats;
        tgt_hold_to.delete();
        tgt_hold_from.delete();
        note("tgt_ready high, draining");
        drain(1'b0);
        counters_reading = 1'b0;
      end
    join

    reg_read(REG_TGT_DROP, tgt_drops);
    reg_read(REG_STALE, stale);
    note($sformatf("target back-pressure: %0d records, TGT_DROP_COUNT %0d, STALE_COUNT %0d, %0d targets in the case",
                   case_records, tgt_drops, stale, rec_count));
    if (records_received + int'(tgt_drops) + int'(stale) != rec_count)
      fail($sformatf("records %0d + TGT_DROP_COUNT %0d + STALE_COUNT %0d differ from the %0d accepted targets",
                     records_received, tgt_drops, stale, rec_count));
    if (stale == 0)
      fail("no target went stale under target back-pressure");
    if (tgt_drops == 0)
      fail("no target was dropped at a full queue");
    if (case_samples != beat_steps.size() || quiet_samples != tail_beats)
      fail($sformatf("%0d case and %0d quiet angle beats, expected %0d and %0d",
                     case_samples, quiet_samples, beat_steps.size(), tail_beats));
    check_counters(0, sat_expected, 0, -1, -1, records_received);

    // The spectrum unit takes no target while a record waits on tgt_ready, so
    // the targets that found the queue full are the last ones. Each counts
    // once its decision is due, by the end of the next sample period.
    for (int k = rec_count - int'(tgt_drops); k < rec_count; k++) begin
      real decided_ns;
      if (k < 0)
        continue;
      if (rec_seen[k])
        fail($sformatf("record %0d arrived, though the last %0d targets found the queue full", k, tgt_drops));
      decided_ns = decision_beat_ns(k, tail_start_ns);
      add_count_event(TGT_DROP_COUNTER, decided_ns + clk_period, decided_ns + real'(2 * PERIOD) * clk_period);
    end

    // The queued targets go stale once tgt_ready is high again. No bound is given for when each is taken.
    for (int k = 0; k < rec_count - int'(tgt_drops); k++)
      if (!rec_seen[k])
        add_count_event(STALE_COUNTER, tgt_ready_rise_ns, $realtime);
    check_counter_reads("target back-pressure");
    if (counter_moving_reads[TGT_DROP_COUNTER] < int'(tgt_drops) || counter_moving_reads[STALE_COUNTER] == 0)
      fail($sformatf("only %0d TGT_DROP_COUNT and %0d STALE_COUNT reads fell while the counts could change",
                     counter_moving_reads[TGT_DROP_COUNTER], counter_moving_reads[STALE_COUNTER]));
  endtask

  // Edge that took the beat after which target k is decided: sample n+7 of its ping, or the next ping's first
  function automatic real decision_beat_ns(input int k, input real after_case_ns);
    int peak;
    int ping;
    peak = int'(tgt_exp[k * 18][63:32]);
    ping = int'(ang_exp[peak][127:96]);
    if (peak + 7 < ang_count && int'(ang_exp[peak + 7][127:96]) == ping)
      return case_beat_ns[peak + 7];
    for (int q = peak + 1; q < ang_count; q++)
      if (int'(ang_exp[q][127:96]) != ping)
        return case_beat_ns[q];
    return after_case_ns;
  endfunction

  // Age of the status snapshot, as the interface specification gives it: a
  // counter read returns the counts of one clk edge more than 4 pclk cycles
  // and at most 8 pclk + 4 clk cycles before the pclk edge that ends its
  // setup phase. Given the times from which each event counts, the read must
  // lie between the counts at the two ends of that window.
  int snapshot_reads = 0;
  int snapshot_straddles = 0;

  task automatic check_snapshot_read(input string name, input logic [31:0] value, input real setup_ns,
                                     input real counted_ns [$], input string what);
    real newest;
    real oldest;
    int low;
    int high;
    newest = setup_ns - 4.0 * pclk_period;
    oldest = setup_ns - 8.0 * pclk_period - 4.0 * clk_period;
    low = 0;
    high = 0;
    foreach (counted_ns[i]) begin
      if (counted_ns[i] <= oldest - 0.001)
        low++;
      if (counted_ns[i] < newest + 0.001)
        high++;
    end
    snapshot_reads++;
    if (low != high)
      snapshot_straddles++;
    if (value > 32'(high) || value < 32'(low))
      fail($sformatf("%s: %s reads %0d with its setup phase ending at %0.2f ns; a snapshot from %0.2f to %0.2f ns holds %0d to %0d",
                     what, name, value, setup_ns, oldest, newest, low, high));
  endtask

  // Counts that a snapshot taken at a clk edge can hold, given the windows of the events
  localparam int EVENT_DEPTH = 4096;
  real event_first_ns [COUNTERS][EVENT_DEPTH];
  real event_last_ns [COUNTERS][EVENT_DEPTH];
  int  event_totals [COUNTERS];

  task automatic sort_count_events();
    int counter;
    for (int c = 0; c < COUNTERS; c++)
      event_totals[c] = 0;
    foreach (count_events[i]) begin
      counter = count_events[i].counter;
      if (event_totals[counter] == EVENT_DEPTH) begin
        fail($sformatf("more than %0d %s events", EVENT_DEPTH, counter_names[counter]));
        continue;
      end
      event_first_ns[counter][event_totals[counter]] = count_events[i].first_ns;
      event_last_ns[counter][event_totals[counter]] = count_events[i].last_ns;
      event_totals[counter]++;
    end
  endtask

  function automatic int count_low(input int counter, input real edge_ns);
    int count;
    count = 0;
    for (int i = 0; i < event_totals[counter]; i++)
      if (event_last_ns[counter][i] <= edge_ns + 0.001)
        count++;
    return count;
  endfunction

  function automatic int count_high(input int counter, input real edge_ns);
    int count;
    count = 0;
    for (int i = 0; i < event_totals[counter]; i++)
      if (event_first_ns[counter][i] <= edge_ns + 0.001)
        count++;
    return count;
  endfunction

  function automatic real clk_edge_ns(input longint edge_number);
    return (real'(edge_number) - 0.5) * clk_period;
  endfunction

  // Check the logged counter reads in order. Each read must fit a snapshot
  // taken at a clk edge in its age window. The APB side loads snapshots in
  // the order they were sent, more than 3 pclk + 3 clk cycles apart, and
  // holds all six counters of one. So the snapshot behind a read is either
  // that of the read before it or one sent over a round later, and a read of
  // one counter limits which edges the reads of the others can come from.
  task automatic check_counter_reads(input string label);
    real round_ns;
    real oldest;
    real newest;
    longint first_edge;
    longint last_edge;
    longint feasible [$];
    longint allowed [$];
    longint fitting [$];
    logic [31:0] last_value [COUNTERS];
    int previous;
    int low;
    int high;
    int misses;
    round_ns = 3.0 * pclk_period + 3.0 * clk_period;
    sort_count_events();
    misses = 0;
    previous = -1;
    foreach (counter_checked_reads[c]) begin
      counter_checked_reads[c] = 0;
      counter_moving_reads[c] = 0;
      last_value[c] = '0;
    end
    if ($realtime - clk_edge_ns(cycle) > clk_period || $realtime < clk_edge_ns(cycle))
      fail($sformatf("%s: clk edge %0d is not at %0.3f ns", label, cycle, clk_edge_ns(cycle)));

    foreach (counter_reads[r]) begin
      counter_read_t entry;
      bit in_order;
      entry = counter_reads[r];
      oldest = entry.setup_ns - 8.0 * pclk_period - 4.0 * clk_period;
      newest = entry.setup_ns - 4.0 * pclk_period;
      first_edge = longint'($ceil((oldest - 0.001) / clk_period + 0.5));
      last_edge = longint'($ceil((newest - 0.001) / clk_period + 0.5)) - 1;

      // Edges whose counts match the read
      fitting.delete();
      for (longint n = first_edge; n <= last_edge; n++) begin
        low = count_low(entry.counter, clk_edge_ns(n));
        high = count_high(entry.counter, clk_edge_ns(n));
        if (entry.value >= 32'(low) && entry.value <= 32'(high))
          fitting.push_back(n);
      end
      low = count_low(entry.counter, clk_edge_ns(first_edge));
      high = count_high(entry.counter, clk_edge_ns(last_edge));
      counter_checked_reads[entry.counter]++;
      if (low != high)
        counter_moving_reads[entry.counter]++;
      if (entry.value < last_value[entry.counter]) begin
        misses++;
        fail($sformatf("%s: %s reads %0d at %0.2f ns, after %0d", label, counter_names[entry.counter],
                       entry.value, entry.setup_ns, last_value[entry.counter]));
      end
      last_value[entry.counter] = entry.value;
      if (fitting.size() == 0) begin
        misses++;
        fail($sformatf("%s: %s reads %0d with its setup phase ending at %0.2f ns; a snapshot from %0.2f to %0.2f ns holds %0d to %0d",
                       label, counter_names[entry.counter], entry.value, entry.setup_ns, oldest, newest, low, high));
        feasible.delete();
        previous = -1;
        continue;
      end

      // Edges that also follow from the snapshot of the read before
      allowed.delete();
      foreach (fitting[i]) begin
        in_order = previous < 0;
        foreach (feasible[j])
          if (feasible[j] == fitting[i])
            in_order = 1'b1;
        if (previous >= 0 && clk_edge_ns(fitting[i]) > clk_edge_ns(feasible[0]) + round_ns + 0.001)
          in_order = 1'b1;
        if (in_order)
          allowed.push_back(fitting[i]);
      end
      if (allowed.size() == 0) begin
        misses++;
        fail($sformatf("%s: %s reads %0d at %0.2f ns (snapshot edges %0d to %0d), which no snapshot in order after the %s read of %0d at %0.2f ns (edges %0d to %0d) can hold",
                       label, counter_names[entry.counter], entry.value, entry.setup_ns, fitting[0], fitting[$],
                       counter_names[counter_reads[previous].counter], counter_reads[previous].value,
                       counter_reads[previous].setup_ns, feasible[0], feasible[$]));
        allowed = fitting;
      end
      feasible = allowed;
      previous = r;
    end
    note($sformatf("%s: %0d counter reads checked against the snapshot age and order, %0d misses", label,
                   counter_reads.size(), misses));
    for (int c = 0; c < COUNTERS; c++)
      if (counter_checked_reads[c] > 0)
        note($sformatf("  %s: %0d reads, %0d while its count could change, %0d events", counter_names[c],
                       counter_checked_reads[c], counter_moving_reads[c], count_high(c, $realtime)));
  endtask

  // Read the counters back to back in the given order until told to stop
  task automatic read_counters(input int order [$]);
    int next;
    next = 0;
    apb_access(1'b0, counter_address(order[0]), 32'h0, 1'b0);
    forever begin
      if (!apb_done || apb_error)
        fail($sformatf("%s read: done %0b pslverr %0b", counter_names[order[next]], apb_done, apb_error));
      if (!counters_reading)
        break;

      // Let a waiting access go first
      if (apb_waiting > 0)
        wait (apb_waiting == 0);
      next = (next + 1) % order.size();
      apb_access(1'b0, counter_address(order[next]), 32'h0, 1'b1);
    end
  endtask

  // Overruns one at a time: a regular beat, which the idle matched filter
  // takes at once, a second beat 2 cycles later that waits in the holding
  // register, and a third 4 to 8 cycles after the regular one that finds it
  // full. The filter is busy for at least 13 cycles at any replica length and
  // lane count, so the three beats meet it busy at every N_MAC. OVERRUN_COUNT
  // is read back to back from the second beat until 20 pclk cycles after the
  // third, and every read is checked against the snapshot's age. The next
  // regular beat comes two sample periods later, when the filter is idle again.
  real overrun_counted_ns [$];

  task automatic overrun_snapshots(input int events);
    bit reading;
    int reads;
    int straddles;
    reads = snapshot_reads;
    straddles = snapshot_straddles;
    overrun_counted_ns.delete();
    for (int i = 0; i < events; i++) begin
      longint regular;
      send_quiet(i == 0);
      regular = last_beat_edge;
      reading = 1'b1;
      fork
        begin
          wait_edge(regular + 2);
          drive_beat(1'b0, '0);
          wait_edge(regular + 4 + i % 5);
          drive_beat(1'b0, '0);
          overrun_counted_ns.push_back(last_clk_ns + real'(OVERRUN_COUNT_LAG) * clk_period);
          add_count_event(OVERRUN_COUNTER, overrun_counted_ns[$], overrun_counted_ns[$]);
          quiet_sent += 2;
          wait_pclk(20);
          reading = 1'b0;
        end
        begin
          wait_edge(regular + 2);
          apb_access(1'b0, REG_OVERRUN, 32'h0, 1'b0);
          forever begin
            if (!apb_done || apb_error)
              fail($sformatf("OVERRUN_COUNT read at overrun %0d: done %0b pslverr %0b", i + 1, apb_done, apb_error));
            else
              check_snapshot_read("OVERRUN_COUNT", apb_rdata, apb_setup_ns, overrun_counted_ns,
                                  $sformatf("overrun %0d", i + 1));
            if (!reading)
              break;
            apb_access(1'b0, REG_OVERRUN, 32'h0, 1'b1);
          end
        end
      join
      last_beat_edge = regular + PERIOD;
    end
    note($sformatf("overrun: %0d single overruns, %0d OVERRUN_COUNT reads checked against the snapshot age, %0d of them while a new count crossed",
                   events, snapshot_reads - reads, snapshot_straddles - straddles));
    if (snapshot_straddles - straddles < events)
      fail($sformatf("only %0d OVERRUN_COUNT reads fell while a new count crossed", snapshot_straddles - straddles));
  endtask

  // Input overrun in a quiet ping ahead of the case
  int burst_count = 4;

  task automatic test_overrun();
    logic [31:0] overruns;
    int bursts;
    int processed;
    load_case("short");
    start_bench();
    quiet_gaps_allowed = 1'b1;
    run_program(0, beat_steps[0]);
    wait_config_idle();
    overrun_snapshots(24);
    check_counter_reads("single overruns");

    // Bursts of extra beats a few cycles after a regular one
    void'($value$plusargs("bursts=%d", burst_count));
    bursts = 0;
    for (int i = 0; i < 40; i++) begin
      send_quiet(i == 0);
      if (i >= 2 && i % 3 == 2 && bursts < burst_count) begin
        longint regular;
        int gap;
        regular = last_beat_edge;
        gap = 1 + (i % 4);
        for (int extra = 0; extra < 2 + i % 2; extra++) begin
          repeat (gap - 1) align_clk();
          drive_beat(1'b0, '0);
          quiet_sent++;
        end
        last_beat_edge = regular;
        bursts++;
      end
    end
    if (!$test$plusargs("no_settle"))
      repeat (2 * PERIOD) align_clk();
    wait_pclk(24);
    reg_read(REG_OVERRUN, overruns);
    processed = quiet_samples;
    note($sformatf("overrun: %0d quiet beats sent in %0d bursts, %0d processed, OVERRUN_COUNT %0d",
                   quiet_sent, bursts, processed, overruns));
    if (int'(overruns) < bursts)
      fail($sformatf("OVERRUN_COUNT %0d, expected at least one per burst (%0d)", overruns, bursts));
    if (processed + int'(overruns) != quiet_sent)
      fail($sformatf("%0d quiet samples processed + OVERRUN_COUNT %0d differ from %0d beats sent",
                     processed, overruns, quiet_sent));
    if (quiet_gaps != 0)
      note($sformatf("%0d index gaps without a marker in the quiet ping", quiet_gaps));

    // The case itself is processed exactly
    run_program(beat_steps[0], prog_count);
    drain(1'b1);
    report_missing();
    if (count_offset != longint'(processed))
      fail($sformatf("case started at sample count %0d, expected %0d", count_offset, processed));
    check_counters(int'(overruns), sat_expected, 0, 0, 0, records_received);
    note($sformatf("overrun: case checked, %0d records", case_records));

    // Run the queue case, whose targets are still queued at its end, with
    // every last beat held over its last 30 beats. The queue then ends about
    // full. A hold from 40 beats before the end overfills it.
    fresh_core(reset_low_ns());
    load_case("queue");
    run_program(0, beat_steps[beat_steps.size() - 30]);
    tgt_last_release = 64'h7FFF_FFFF_FFFF_FFFF;
    tgt_last_hold = 1'b1;
    run_program(beat_steps[beat_steps.size() - 30], prog_count);
    note($sformatf("overrun: queue case sent, %0d of %0d records so far", records_received, rec_count));
    overruns_meet_records();
  endtask

  // Overruns counted at the same clk edge as a record. Each record's last
  // beat is held until an overrun is planned after the next regular beat, and
  // is then let go 2 edges before the overrun counts. RECORD_COUNT and
  // OVERRUN_COUNT are read back to back throughout. A snapshot taken at the
  // edge before both counts must show neither, so counters taken at edges
  // apart would show as a read pair that no one snapshot can hold.
  task automatic overruns_meet_records();
    int met;
    int waited;
    int seen;
    int_queue_t order;
    met = 0;
    quiet_gaps_allowed = 1'b1;
    order = '{RECORD_COUNTER, OVERRUN_COUNTER, RECORD_COUNTER, OVERRUN_COUNTER, SAT_COUNTER,
              RECORD_COUNTER, OVERRUN_COUNTER, ANG_DROP_COUNTER, RECORD_COUNTER, OVERRUN_COUNTER,
              TGT_DROP_COUNTER, RECORD_COUNTER, OVERRUN_COUNTER, STALE_COUNTER};
    counters_reading = 1'b1;
    fork
      read_counters(order);
      begin
        while (records_expected_missing() > 0) begin
          longint regular;

          // Wait for a held last beat
          waited = 0;
          while (!(tgt_valid === 1'b1 && tgt_last === 1'b1) && waited < 4 * PERIOD) begin
            align_clk();
            waited++;
          end
          if (waited >= 4 * PERIOD)
            break;

          // Regular, waiting and overrunning beat; the held beat moves 2 edges before the overrun counts
          regular = last_beat_edge + PERIOD > cycle + 2 ? last_beat_edge + PERIOD : cycle + 2;
          tgt_last_release = regular + 5;
          seen = records_received;
          wait_edge(regular);
          if (met == 0)
            ping_kinds.push_back(PING_QUIET);
          drive_beat(met == 0, '0);
          wait_edge(regular + 2);
          drive_beat(1'b0, '0);
          wait_edge(regular + 4);
          drive_beat(1'b0, '0);
          add_count_event(OVERRUN_COUNTER, last_clk_ns + real'(OVERRUN_COUNT_LAG) * clk_period,
                          last_clk_ns + real'(OVERRUN_COUNT_LAG) * clk_period);
          quiet_sent += 3;
          last_beat_edge = regular;
          met++;
          while (records_received == seen)
            align_clk();
          if (record_cycles[$] + 1 != tgt_last_release)
            fail($sformatf("last beat moved at clk edge %0d, planned for %0d", record_cycles[$] + 1, tgt_last_release));
          tgt_last_release = 64'h7FFF_FFFF_FFFF_FFFF;
        end
        tgt_last_hold = 1'b0;
        drain(1'b1);
        counters_reading = 1'b0;
      end
    join
    report_missing();
    check_counters(met, 0, 0, 0, 0, records_received);
    check_counter_reads("overruns and records");
    note($sformatf("overrun: %0d overruns counted at the same clk edge as a record", met));
    if (met < 8)
      fail($sformatf("only %0d records met an overrun", met));
  endtask

  // Configuration writes at every phase of the sample period
  task automatic test_config();
    load_case("config");
    start_bench();
    run_case_exact("config as written");

    fresh_core(200.0);
    write_phase_step = 53;
    write_phase = 7;
    extra_config_writes = 1'b1;
    run_case_exact("config at shifting phases");
    write_phase_step = -1;
    extra_config_writes = 1'b0;
  endtask

  // Register file and memory windows
  task automatic test_tables();
    logic [15:0] rw_regs [5];
    logic [31:0] rw_masks [5];
    logic [31:0] rw_resets [5];
    logic [15:0] unmapped [12];
    logic [31:0] value;
    int checked;
    int per_window [4];
    int written [4];
    int seen [4];

    load_case("tables");
    start_bench();

    // Reset values
    expect_reg(REG_ID, ID_VALUE, '1, "ID");
    expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFF9, "STATUS after reset");
    expect_reg(REG_CAPABILITY, capability_value, '1, "CAPABILITY");
    rw_regs = '{REG_REPLICA_LEN, REG_SHIFT, REG_THRESHOLD, REG_ECHO, REG_SPREAD};
    rw_masks = '{32'h0000_01FF, 32'h0000_001F, 32'h7FFF_FFFF, 32'h0000_0F0F, 32'h0000_FFFF};
    rw_resets = '{32'h0, 32'h0, 32'h7FFF_FFFF, 32'h0000_0F01, 32'h0000_FFFF};
    foreach (rw_regs[i])
      expect_reg(rw_regs[i], rw_resets[i], '1, "reset value");
    check_counters(0, 0, 0, 0, 0, 0);
    wait_core_ready();
    expect_reg(REG_STATUS, 32'h3, '1, "STATUS once the core is ready");

    // Writable bits and reserved bits
    foreach (rw_regs[i]) begin
      reg_write(rw_regs[i], 32'hFFFF_FFFF);
      expect_reg(rw_regs[i], rw_masks[i], '1, "all ones written");
      reg_write(rw_regs[i], 32'h0);
      expect_reg(rw_regs[i], 32'h0, '1, "zero written");
      reg_write(rw_regs[i], rw_resets[i]);
    end
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_write(REG_CAPABILITY, 32'h0);
    expect_reg(REG_CAPABILITY, capability_value, '1, "CAPABILITY after a write");
    reg_write(REG_RECORDS, 32'hFFFF);
    expect_reg(REG_RECORDS, 32'h0, '1, "RECORD_COUNT after a write");
    clear_reset_seen(1'b1);

    // Unmapped addresses
    unmapped = '{16'h0038, 16'h00FC, 16'h0800, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h2200, 16'h3000,
                 16'h3FFC, 16'h8000, 16'hA000, 16'hFFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, 1'b0);
      if (!apb_done || apb_error !== 1'b1 || apb_rdata !== 32'h0)
        fail($sformatf("read of unmapped 0x%04h: done %0b pslverr %0b data 0x%08h",
                       unmapped[i], apb_done, apb_error, apb_rdata));
      apb_access(1'b1, unmapped[i], 32'hDEAD_BEEF, 1'b0);
      if (!apb_done || apb_error !== 1'b1)
        fail($sformatf("write of unmapped 0x%04h: done %0b pslverr %0b", unmapped[i], apb_done, apb_error));
    end
    note("registers, reset values and unmapped addresses checked");

    // The case, then read back a spread of every window
    ang_stall_pct = 15;
    tgt_stall_pct = 15;
    run_case_exact("tables");
    // About 24 words of every window, spread over what the program wrote
    checked = 0;
    per_window = '{0, 0, 0, 0};
    written = '{0, 0, 0, 0};
    seen = '{0, 0, 0, 0};
    foreach (shadow[address])
      if (is_window(16'(address)))
        written[address[14:13]]++;
    foreach (shadow[address]) begin
      logic [15:0] a;
      a = 16'(address);
      if (is_window(a)) begin
        seen[a[14:13]]++;
        if (seen[a[14:13]] % (written[a[14:13]] / 24 + 1) == 0) begin
          reg_read(a, value);
          if (a[15:12] == 4'h1 ? value !== {8'h00, shadow[address][23:0]} : value !== shadow[address])
            fail($sformatf("window 0x%04h reads 0x%08h, written 0x%08h", a, value, shadow[address]));
          checked++;
          per_window[a[14:13]]++;
        end
      end
    end
    note($sformatf("%0d window words read back (replica %0d, refgain %0d, along %0d, athwart %0d)",
                   checked, per_window[0], per_window[1], per_window[2], per_window[3]));
    foreach (per_window[i])
      if (per_window[i] < 8 && per_window[i] < written[i])
        fail($sformatf("only %0d words of window %0d read back", per_window[i], i));
  endtask

  // Resets of each domain, alone and together
  task automatic first_cycle_accesses(input bit window_first, input bit core_in_reset);
    if (window_first) begin
      apb_access(1'b1, SPARE_TAP_A, 32'h00AB_CDEF, 1'b1);
      if (!apb_done)
        fail("window write in the first pclk cycle after reset did not complete");
      else if (apb_error !== 1'b1)
        fail($sformatf("window write in the first pclk cycle after a reset (core %0b) ended without pslverr (%0d wait states)",
                       core_in_reset, apb_waits));
      apb_access(1'b0, REG_ID, 32'h0, 1'b1);
    end else begin
      apb_access(1'b0, REG_ID, 32'h0, 1'b1);
    end
    if (!apb_done || apb_error || apb_rdata !== ID_VALUE)
      fail($sformatf("ID read after reset: done %0b pslverr %0b data 0x%08h", apb_done, apb_error, apb_rdata));
    if (!window_first) begin
      apb_access(1'b0, SPARE_TAP_A, 32'h0, 1'b1);
      if (!apb_done)
        fail("window read after reset did not complete");
      else if (apb_error !== 1'b1)
        fail($sformatf("window read right after a reset (core %0b) ended without pslverr (%0d wait states)",
                       core_in_reset, apb_waits));
    end
  endtask

  // Write and read back a register and a window word
  task automatic write_read_back(input string label);
    logic [31:0] echo;
    logic [31:0] tap;
    echo = {20'h0, 4'($urandom_range(8, 15)), 4'h0, 4'($urandom_range(1, 7))};
    tap = {8'h00, 24'($urandom())};
    reg_write(REG_ECHO, echo);
    expect_reg(REG_ECHO, echo, '1, {label, ": ECHO read-back"});
    apb_access(1'b1, SPARE_TAP_B, tap, 1'b0);
    if (!apb_done || apb_error)
      fail($sformatf("%s: window write done %0b pslverr %0b", label, apb_done, apb_error));
    apb_access(1'b0, SPARE_TAP_B, 32'h0, 1'b0);
    if (!apb_done || apb_error || apb_rdata !== tap)
      fail($sformatf("%s: window read-back done %0b pslverr %0b data 0x%08h, written 0x%08h",
                     label, apb_done, apb_error, apb_rdata, tap));
  endtask

  // Round a time up to whole clk cycles
  function automatic int clk_cycles(input real ns);
    return int'(ns / clk_period) + 1;
  endfunction

  // Reset one domain at every clk cycle of a configuration transfer or a window write
  task automatic reset_sweep(input bit core_domain, input bit window, input int span);
    logic [31:0] threshold;
    int completed;
    completed = 0;
    for (int offset = 0; offset <= span; offset++) begin
      threshold = {1'b0, 31'($urandom())};
      align_clk();
      fork
        begin
          if (window)
            apb_access(1'b1, SPARE_TAP_A, {8'h00, 24'($urandom())}, 1'b0);
          else
            apb_access(1'b1, REG_THRESHOLD, threshold, 1'b0);
        end
        begin
          repeat (offset) @(posedge clk);
          #(clk_skew + real'($urandom_range(60)) / 10.0);
          if (core_domain) begin
            core_reset_begin();
            #200.0;
            rst_n = 1'b1;
            stop_program = 1'b0;
          end else begin
            apb_reset_begin();
            #200.0;
            apb_reset_end();
          end
        end
      join
      if (apb_done && !apb_error)
        completed++;

      // The registers keep their values under a core reset and return to reset under presetn
      if (core_domain) begin
        wait_core_ready();
        if (!window && apb_done && !apb_error)
          expect_reg(REG_THRESHOLD, threshold, '1, "THRESHOLD after a core reset");
      end else begin
        wait_pclk(4);
        expect_reg(REG_THRESHOLD, 32'h7FFF_FFFF, '1, "THRESHOLD after presetn");
        wait_core_ready();
      end
      write_read_back($sformatf("%s reset at offset %0d of a %s", core_domain ? "core" : "APB", offset,
                                window ? "window write" : "configuration transfer"));
    end
    note($sformatf("%s reset swept over %0d cycles of a %s (%0d accesses completed before it)",
                   core_domain ? "core" : "APB", span + 1, window ? "window write" : "configuration transfer",
                   completed));
  endtask

  task automatic test_resets();
    real start_ns;
    int config_span;
    int window_span;
    longint duration;
    longint start_cycle;
    int stream_beats;

    load_case("short");
    start_bench();
    clear_reset_seen(1'b1);
    stream_beats = beat_steps.size() > 4 ? 3 : beat_steps.size() - 1;

    // Core reset during the sample stream
    run_program(0, beat_steps[stream_beats]);
    repeat (150) align_clk();
    note($sformatf("core reset after beat %0d, %0d angle beats checked", stream_beats, case_samples));
    #(real'($urandom_range(80)) / 10.0);
    core_reset_begin();
    #50.0;
    drive_beat(1'b1, {4{$urandom()}});
    expect_reg(REG_STATUS, 32'h1, 32'h3, "STATUS while the core is in reset");
    reg_write(REG_STATUS, 32'h1);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS bit 0 after writing 1 while the core is in reset");
    expect_reg(REG_THRESHOLD, shadow_or(REG_THRESHOLD, 32'h7FFF_FFFF), '1, "THRESHOLD while the core is in reset");
    apb_access(1'b0, SPARE_TAP_A, 32'h0, 1'b0);
    if (!apb_done || apb_error !== 1'b1)
      fail("window read while rst_n is low did not end with pslverr");
    drive_beat(1'b0, {4{$urandom()}});
    @(posedge pclk);
    #(pclk_skew);
    rst_n = 1'b1;
    stop_program = 1'b0;
    first_cycle_accesses(1'b0, 1'b1);
    wait_core_ready();
    clear_reset_seen(1'b1);
    check_counters(0, 0, 0, 0, 0, 0);

    // Reload; beats before the first ping are discarded without a count
    run_program(0, beat_steps[0]);
    wait_config_idle();
    send_quiet(1'b0);
    send_quiet(1'b0);
    last_beat_edge = 0;
    start_cycle = cycle;
    run_case_exact("replay after a core reset in the stream");
    duration = cycle - start_cycle;

    // Core reset during a window write of the setup
    fresh_core(200.0);
    run_program(0, setup_writes / 2);
    fork
      program_write(setup_writes / 2);
      begin
        wait_pclk(1);
        #(real'($urandom_range(100)) / 10.0);
        core_reset_begin();
        #200.0;
        @(posedge pclk);
        #(pclk_skew);
        rst_n = 1'b1;
        stop_program = 1'b0;
      end
    join
    note($sformatf("core reset during a setup write: done %0b pslverr %0b", apb_done, apb_error));
    first_cycle_accesses(1'b1, 1'b1);
    wait_core_ready();
    clear_reset_seen(1'b1);
    run_case_exact("replay after a core reset in a window write");

    // presetn alone during the stream: the core keeps its configuration for the ping
    fresh_core(200.0);
    run_program(0, beat_steps[stream_beats]);
    repeat (100) align_clk();
    note("presetn alone during the stream");
    start_ns = $realtime;
    apb_reset_begin();
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = REG_SHIFT;
    pwdata = 32'h0000_0007;
    wait_pclk(2);
    penable = 1'b1;
    wait_pclk(4);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    #(start_ns + 200.0 - $realtime + real'($urandom_range(100)) / 10.0);
    apb_reset_end();
    apb_access(1'b0, REG_STATUS, 32'h0, 1'b1);
    if (!apb_done || apb_error || apb_rdata[0] !== 1'b1 || apb_rdata[2] === 1'bx)
      fail($sformatf("STATUS read in the first cycle after presetn: done %0b pslverr %0b data 0x%08h",
                     apb_done, apb_error, apb_rdata));
    first_cycle_accesses(1'b1, 1'b0);
    expect_reg(REG_SHIFT, 32'h0, '1, "SHIFT after presetn (a write during presetn must not be taken)");
    expect_reg(REG_THRESHOLD, 32'h7FFF_FFFF, '1, "THRESHOLD after presetn");
    expect_reg(REG_ECHO, 32'h0000_0F01, '1, "ECHO after presetn");
    expect_reg(REG_REPLICA_LEN, 32'h0, '1, "REPLICA_LEN after presetn");

    // The rest of this ping still matches the model
    for (int b = stream_beats; b < beat_steps.size(); b++) begin
      if (b > 0 && prog[beat_steps[b]][128])
        break;
      case_beat(beat_steps[b]);
    end
    drain(1'b0);
    if (case_samples != case_beats_sent || ang_pos != case_beats_sent)
      fail($sformatf("presetn alone: %0d of %0d angle beats arrived", case_samples, case_beats_sent));
    note($sformatf("presetn alone: %0d angle beats and %0d records checked", case_samples, case_records));

    // Reset sweeps over a configuration transfer and a window write
    align_clk();
    start_ns = $realtime;
    reg_write(REG_THRESHOLD, 32'h1234_5678);
    wait_config_idle();
    config_span = clk_cycles($realtime - start_ns) + 6;
    start_ns = $realtime;
    apb_access(1'b1, SPARE_TAP_A, 32'h0012_3456, 1'b0);
    window_span = clk_cycles($realtime - start_ns) + 4;
    note($sformatf("configuration transfer spans %0d clk cycles, window write %0d", config_span, window_span));
    if (config_span > 120)
      config_span = 120;
    if (window_span > 120)
      window_span = 120;
    reset_sweep(1'b1, 1'b0, config_span);
    reset_sweep(1'b1, 1'b1, window_span);
    reset_sweep(1'b0, 1'b0, config_span);
    reset_sweep(1'b0, 1'b1, window_span);

    // Both resets at their minimum length from a random point of the case
    fresh_core(200.0);
    ang_stall_pct = 25;
    tgt_stall_pct = 25;
    fork
      run_program(0, prog_count);
      begin
        repeat (int'(($urandom() % 1000) * duration / 1000)) @(posedge clk);
        #(real'($urandom_range(86)) / 10.0);
        note("both resets");
        core_reset_begin();
        apb_reset_begin();
        #200.0;
        rst_n = 1'b1;
        apb_reset_end();
      end
    join
    first_cycle_accesses(1'b1, 1'b1);
    stop_program = 1'b0;
    wait_core_ready();
    clear_reset_seen(1'b1);
    expect_reg(REG_THRESHOLD, 32'h7FFF_FFFF, '1, "THRESHOLD after both resets");
    check_counters(0, 0, 0, 0, 0, 0);
    shadow.delete();
    run_case_exact("replay after both resets");
  endtask

  // Each record shows in RECORD_COUNT within 16 pclk cycles of its last beat
  bit record_watch = 1'b0;
  int record_count_checks = 0;

  task automatic watch_record_count();
    int seen;
    longint beat_pcycle;
    seen = records_received;
    while (record_watch) begin
      wait (records_received != seen || !record_watch);
      if (!record_watch)
        break;
      seen = records_received;
      beat_pcycle = pcycle;

      // Back-to-back reads while the new count crosses, setup phases ending at pclk edges 2, 4, ... 14
      apb_access(1'b0, REG_RECORDS, 32'h0, 1'b0);
      forever begin
        if (!apb_done || apb_error)
          fail($sformatf("RECORD_COUNT read after record %0d: done %0b pslverr %0b", seen, apb_done, apb_error));
        else
          check_snapshot_read("RECORD_COUNT", apb_rdata, apb_setup_ns, record_counted_ns, $sformatf("after record %0d", seen));
        if (pcycle + 1 > beat_pcycle + 14)
          break;
        apb_access(1'b0, REG_RECORDS, 32'h0, 1'b1);
      end

      // Take the setup phase at the 16th pclk edge after the beat
      while (pcycle < beat_pcycle + 15)
        wait_pclk(1);
      apb_access(1'b0, REG_RECORDS, 32'h0, 1'b1);
      if (!apb_done || apb_error || apb_rdata !== 32'(seen & 16'hFFFF))
        fail($sformatf("RECORD_COUNT 16 pclk cycles after record %0d: done %0b pslverr %0b data %0d",
                       seen, apb_done, apb_error, apb_rdata));
      else
        record_count_checks++;
      check_snapshot_read("RECORD_COUNT", apb_rdata, apb_setup_ns, record_counted_ns,
                          $sformatf("16 pclk cycles after record %0d", seen));
    end
  endtask

  // Queued targets across two ping starts, and echoes at the SPREAD limit
  task automatic test_queue();
    // Reset the core while candidates wait for their decision, once on each parity of the history
    load_case("queue");
    start_bench();
    run_program(0, beat_steps[19] + 1);
    repeat (400) align_clk();
    note("core reset while candidates wait for their decision, after beat 19");
    fresh_core(reset_low_ns());
    load_case("short");
    run_case_exact("short after a core reset");
    fresh_core(reset_low_ns());
    load_case("queue");
    run_program(0, beat_steps[20] + 1);
    repeat (400) align_clk();
    note("core reset while candidates wait for their decision, after beat 20");
    fresh_core(reset_low_ns());

    // Check every decision at the SPREAD limit
    load_case("spread");
    run_case_exact("spread after a core reset");

    // Check that windows clipped at a ping end stay clipped across the next ping start
    fresh_core(reset_low_ns());
    load_case("queue");
    run_program(0, beat_steps[0]);
    wait_config_idle();
    record_watch = 1'b1;
    fork
      watch_record_count();
      begin
        run_program(beat_steps[0], prog_count);
        note($sformatf("queue: %0d beats sent, draining", case_beats_sent));
        drain(1'b1);
        record_watch = 1'b0;
      end
    join
    report_missing();
    check_counters(0, sat_expected, 0, 0, 0, records_received);
    note($sformatf("queue: %0d angle beats and %0d of %0d records checked, RECORD_COUNT read %0d times",
                   case_samples, case_records, rec_count, record_count_checks));
    if (record_count_checks < rec_count)
      fail($sformatf("RECORD_COUNT checked after only %0d of %0d records", record_count_checks, rec_count));
    note($sformatf("queue: %0d RECORD_COUNT reads checked against the snapshot age, %0d of them while a new count crossed",
                   snapshot_reads, snapshot_straddles));
    if (snapshot_straddles < rec_count)
      fail($sformatf("only %0d RECORD_COUNT reads fell while a new count crossed", snapshot_straddles));
    check_counter_reads("queue");
  endtask

  // Ping beat k clk cycles after the completion of the configuration write at step + 1
  task automatic race_beat(input int step, input int lead);
    longint target;
    real done_ns;
    wait_edge(last_beat_edge + PERIOD);
    target = 0;
    fork
      program_write(step + 1);
      begin
        // The access completes at the pclk edge after pready is seen
        do
          @(negedge pclk);
        while (!(psel && penable && pready === 1'b1));
        done_ns = $realtime + pclk_period / 2.0;
        target = cycle + longint'($rtoi((done_ns - last_clk_ns) / clk_period)) + lead;
        wait_edge(target);
        ping_kinds.push_back(PING_CASE);
        drive_beat(1'b1, prog[step][127:0]);
        case_beat_taken();
        case_beats_sent++;
      end
    join
    if (last_beat_edge != target)
      fail($sformatf("race beat taken at clk cycle %0d, planned for %0d", last_beat_edge, target));
  endtask

  // Replica reads and same-value writes around every beat
  bit traffic_on = 1'b0;

  task automatic replica_traffic();
    int sent;
    int offset;
    int tap;
    int touches;
    int skipped;
    longint due;
    logic [15:0] address;
    sent = case_beats_sent;
    touches = 0;
    skipped = 0;
    while (traffic_on) begin
      wait (case_beats_sent != sent || !traffic_on);
      if (!traffic_on)
        break;
      sent = case_beats_sent;

      // Sweep from 30 clk cycles before the next beat to 20 after it, then over the tap reads
      if (sent < beat_steps.size() / 2)
        offset = -30 + sent % 51;
      else
        offset = 20 + sent * 53 % 420;
      due = last_beat_edge + PERIOD + offset;
      if (cycle >= due - 1) begin
        skipped++;
        continue;
      end
      wait_edge(due);
      tap = (sent * 37) % 112;
      address = WIN_REPLICA + 16'(4 * tap);
      if (sent % 2 == 1) begin
        apb_access(1'b1, address, shadow_or(address, 32'h0), 1'b0);
        if (!apb_done || apb_error)
          fail($sformatf("replica write of tap %0d near beat %0d: done %0b pslverr %0b", tap, sent, apb_done, apb_error));
      end else begin
        apb_access(1'b0, address, 32'h0, 1'b0);
        if (!apb_done || apb_error || apb_rdata !== {8'h00, shadow_or(address, 32'h0)[23:0]})
          fail($sformatf("replica read of tap %0d near beat %0d: done %0b pslverr %0b data 0x%08h",
                         tap, sent, apb_done, apb_error, apb_rdata));
      end
      touches++;
    end
    note($sformatf("replica traffic: %0d accesses around the beats, %0d offsets skipped", touches, skipped));
    if (touches < 100)
      fail($sformatf("only %0d replica accesses during the workload", touches));
  endtask

  // Counters read 0 after a core reset, never a count from before it
  task automatic counters_after_reset(input int resets);
    logic [31:0] value;
    int reads;
    reads = 0;
    quiet_gaps_allowed = 1'b1;
    for (int i = 0; i < resets; i++) begin
      // Overrun the input once
      wait_core_ready();
      send_quiet(1'b1);
      drive_beat(1'b0, '0);
      drive_beat(1'b0, '0);
      quiet_sent += 2;
      repeat (3 * PERIOD) align_clk();
      reg_read(REG_OVERRUN, value);
      if (value == 0)
        fail("OVERRUN_COUNT still 0 after a burst of beats");

      // Release rst_n at a new point of the pclk cycle, then read every second pclk cycle, on either edge parity
      core_reset_begin();
      #(reset_low_ns());
      @(posedge pclk);
      #(0.3 + real'(i % 12) * pclk_period / 12.0);
      rst_n = 1'b1;
      stop_program = 1'b0;
      if ((i / 3) % 2 == 1)
        wait_pclk(1);
      for (int r = 0; r < 10; r++) begin
        apb_access(1'b0, REG_OVERRUN, 32'h0, 1'b1);
        reads++;
        if (!apb_done || apb_error || apb_rdata !== 32'h0)
          fail($sformatf("OVERRUN_COUNT read %0d after core reset %0d: done %0b pslverr %0b data %0d",
                         r, i, apb_done, apb_error, apb_rdata));
      end
    end
    quiet_gaps_allowed = 1'b0;
    note($sformatf("%0d core resets, %0d counter reads right after them", resets, reads));
  endtask

  // Configuration writes racing a ping's first beat, and replica traffic
  task automatic test_race();
    int lead;
    int races;
    int segment;
    logic [15:0] address;

    // Race each write with the first beat of its ping, which it must not reach
    load_case("race");
    start_bench();
    lead = 1;
    races = 0;
    segment = 0;
    for (int step = beat_steps[0] + 1; step < prog_count - 1; step++) begin
      address = prog[step + 1][47:32];
      if (prog[step][143:136] == 8'h01 && prog[step][128] && prog[step + 1][143:136] == 8'h00
          && (address == REG_SHIFT || address == REG_REPLICA_LEN)) begin
        run_program(segment, step);
        race_beat(step, lead);
        note($sformatf("%s written to 0x%0h, ping beat %0d clk cycles after the write",
                       address == REG_SHIFT ? "SHIFT" : "REPLICA_LEN", prog[step + 1][31:0], lead));
        lead = lead % 3 + 1;
        races++;
        segment = step + 2;
        wait_config_idle();
      end
    end
    run_program(segment, prog_count);
    note($sformatf("race: %0d races, %0d beats sent, draining", races, case_beats_sent));
    drain(1'b1);
    report_missing();
    check_counters(0, sat_expected, 0, 0, 0, records_received);
    if (races < 6)
      fail($sformatf("race case has only %0d racing writes", races));
    note($sformatf("race: %0d angle beats checked", case_samples));

    // Sweep replica window accesses around the beats
    fresh_core(reset_low_ns());
    load_case("workload");
    run_program(0, beat_steps[0]);
    wait_config_idle();
    traffic_on = 1'b1;
    fork
      replica_traffic();
      begin
        run_program(beat_steps[0], prog_count);
        traffic_on = 1'b0;
      end
    join
    note($sformatf("workload with replica traffic: %0d beats sent, draining", case_beats_sent));
    drain(1'b1);
    report_missing();
    check_counters(0, sat_expected, 0, 0, 0, records_received);
    note($sformatf("workload with replica traffic: %0d angle beats and %0d of %0d records checked",
                   case_samples, case_records, rec_count));

    counters_after_reset(12);
  endtask

  // Scan mode with scan_en low. Both reset synchronizers are bypassed, so the
  // APB registers leave reset as presetn rises, and a register access whose
  // setup phase is sampled at the first pclk edge after that completes with
  // no wait state. The run uses the tester's 40 ns pclk, at which the core
  // takes a window access before the access phase's first pclk edge.
  task automatic test_scan_reset();
    logic [31:0] threshold;
    int quick;
    scan_mode = 1'b1;
    load_case("short");
    start_bench();
    quick = 0;
    for (int i = 0; i < 16; i++) begin
      wait_pclk(2);
      apb_reset_begin();
      #(reset_low_ns());

      // Release at i/16 of the pclk cycle and select at once
      @(posedge pclk);
      #(0.5 + real'(i) * (pclk_period - 1.0) / 16.0);
      apb_reset_end();
      apb_access(1'b0, i % 2 ? REG_ID : REG_THRESHOLD, 32'h0, 1'b1);
      if (!apb_done || apb_error || apb_rdata !== (i % 2 ? ID_VALUE : 32'h7FFF_FFFF) || apb_waits != 0)
        fail($sformatf("first access after presetn in scan mode: done %0b pslverr %0b data 0x%08h, %0d wait states",
                       apb_done, apb_error, apb_rdata, apb_waits));
      else
        quick++;

      // Write and read back at once
      threshold = {1'b0, 31'($urandom())};
      apb_access(1'b1, REG_THRESHOLD, threshold, 1'b1);
      if (!apb_done || apb_error || apb_waits != 0)
        fail($sformatf("THRESHOLD write after presetn in scan mode: done %0b pslverr %0b, %0d wait states",
                       apb_done, apb_error, apb_waits));
      apb_access(1'b0, REG_THRESHOLD, 32'h0, 1'b1);
      if (!apb_done || apb_error || apb_rdata !== threshold || apb_waits != 0)
        fail($sformatf("THRESHOLD read-back after presetn in scan mode: done %0b pslverr %0b data 0x%08h, %0d wait states",
                       apb_done, apb_error, apb_rdata, apb_waits));
    end
    note($sformatf("scan mode: %0d of 16 first accesses after presetn without a wait state", quick));

    // Run the case with the synchronizers bypassed
    wait_core_ready();
    clear_reset_seen(1'b1);
    run_case_exact("short in scan mode");
  endtask

  // Main
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("n_mac=%d", n_mac))
      capability_value = {7'd0, 9'(112 * n_mac), 14'd0, 2'(n_mac)};
    case (test_name)
      "workload", "pings", "angle_backpressure", "random": watchdog_us = 1500;
      "resets", "tables", "scan_reset": watchdog_us = 2500;
      default: watchdog_us = 4000;
    endcase
    void'($urandom(seed));
    case (test_name)
      "workload":          test_workload();
      "angle_backpressure": test_angle_backpressure();
      "target_backpressure": test_target_backpressure();
      "pings":             test_pings();
      "resets":            test_resets();
      "config":            test_config();
      "tables":            test_tables();
      "overrun":           test_overrun();
      "random":            test_random();
      "queue":             test_queue();
      "race":              test_race();
      "scan_reset":        test_scan_reset();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
