diff --git a/tb/tse_tb.sv b/tb/tse_tb.sv
index 7b2fe92..922b061 100644
--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -28,7 +28,7 @@ module tse_tb;
   localparam logic [15:0] WIN_ATHWART = 16'h6000;
 
   // Expected constants
-  localparam logic [31:0] ID_VALUE = 32'h5453_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5453_4502;
 
   // Replica taps above the longest filter, free for traffic during a ping
   localparam logic [15:0] SPARE_TAP_A = 16'h1000 + 16'd4 * 16'd500;
@@ -202,6 +202,7 @@ module tse_tb;
   int          beat_steps [$];
   int          ping_start_beats [$];
   int          setup_writes = 0;
+  logic [31:0] setup_spread = 32'h0000_FFFF;
 
   function automatic bit file_exists(input string path);
     int fd;
@@ -288,6 +289,7 @@ module tse_tb;
     beat_steps.delete();
     ping_start_beats.delete();
     setup_writes = 0;
+    setup_spread = 32'h0000_FFFF;
     for (int step = 0; step < prog_count; step++) begin
       if (prog[step][143:136] == 8'h01) begin
         if (prog[step][128])
@@ -295,6 +297,8 @@ module tse_tb;
         beat_steps.push_back(step);
       end else if (prog[step][143:136] == 8'h00 && beat_steps.size() == 0) begin
         setup_writes++;
+        if (prog[step][47:32] == REG_SPREAD)
+          setup_spread = prog[step][31:0];
       end
     end
     rec_map.delete();
@@ -931,14 +935,75 @@ module tse_tb;
     fail("STATUS bit 2 (configuration transfer busy) still set after 400 polls");
   endtask
 
+  // Options for the SPREAD writes of a program: leave out the setup one,
+  // which the test then makes itself, or place each a few pclk cycles after
+  // a THRESHOLD write of the same value, inside the transfer that it starts
+  bit hold_setup_spread = 1'b0;
+  bit spread_in_transfer = 1'b0;
+  int transfer_offset = 0;
+  int transfer_writes = 0;
+
+  // Bank checks over single pclk cycles of a transfer. Every SPREAD write
+  // after the first beat goes a set number of cycles after a THRESHOLD write,
+  // and the value that the program writes after the next beat is loaded into
+  // the core first, so a write that misses its bank turns the decision.
+  // That later write is then made just before the beat, and must miss it.
+  bit hold_setup_config = 1'b0;
+  bit bank_sweep = 1'b0;
+  int bank_span = 1;
+  int bank_new_offset = 0;
+  int bank_old_offset = 0;
+  int bank_lead = 1;
+  int bank_new_writes [64];
+  int bank_old_writes [64];
+  bit transfer_busy [64];
+
+  function automatic bit is_spread_write(input int step);
+    return step >= 0 && step < prog_count && prog[step][143:136] == 8'h00 && prog[step][47:32] == REG_SPREAD;
+  endfunction
+
+  // Step of the SPREAD write right after the next beat, or -1
+  function automatic int spread_after_beat(input int step);
+    int beat;
+    beat = step + 1;
+    while (beat < prog_count && prog[beat][143:136] != 8'h01)
+      beat++;
+    return is_spread_write(beat + 1) ? beat + 1 : -1;
+  endfunction
+
   task automatic program_write(input int step);
     logic [15:0] address;
     logic [31:0] data;
     int resets_before;
+    int later;
+    bit immediate;
     address = prog[step][47:32];
     data = prog[step][31:0];
+    if (hold_setup_spread && address == REG_SPREAD && step < beat_steps[0])
+      return;
+    if (hold_setup_config && address >= REG_REPLICA_LEN && address <= REG_ECHO && step < beat_steps[0])
+      return;
     resets_before = resets_applied;
-    apb_access(1'b1, address, data, 1'b0);
+    immediate = 1'b0;
+    if (bank_sweep && address == REG_SPREAD && step > beat_steps[0]) begin
+      later = spread_after_beat(step);
+      if (later >= 0) begin
+        reg_write(REG_SPREAD, prog[later][31:0]);
+        wait_config_idle();
+      end
+      reg_write(REG_THRESHOLD, shadow_or(REG_THRESHOLD, 32'h7FFF_FFFF));
+      repeat (bank_new_offset) wait_pclk(1);
+      bank_new_writes[bank_new_offset]++;
+      bank_new_offset = (bank_new_offset + 1) % bank_span;
+      immediate = 1'b1;
+    end else if (spread_in_transfer && address == REG_SPREAD) begin
+      reg_write(REG_THRESHOLD, shadow_or(REG_THRESHOLD, 32'h7FFF_FFFF));
+      repeat (transfer_offset) wait_pclk(1);
+      transfer_offset = (transfer_offset + 1) % 8;
+      transfer_writes++;
+      immediate = 1'b1;
+    end
+    apb_access(1'b1, address, data, immediate);
     if (resets_applied != resets_before || stop_program)
       return;
     if (!apb_done)
@@ -947,6 +1012,54 @@ module tse_tb;
       fail($sformatf("program step %0d: write of 0x%04h ended with pslverr", step, address));
     else
       shadow[int'(address)] = data;
+
+    // Check that the write owes a transfer
+    if (bank_sweep && immediate && apb_done && !apb_error) begin
+      apb_access(1'b0, REG_STATUS, 32'h0, 1'b1);
+      if (!apb_done || apb_error || apb_rdata[2] !== 1'b1)
+        fail($sformatf("program step %0d: STATUS 0x%08h right after a SPREAD write, bit 2 must be set",
+                       step, apb_rdata));
+    end
+  endtask
+
+  // Write SPREAD a set number of pclk cycles after a THRESHOLD write, and take
+  // the beat of beat_step 1 to 3 clk cycles after that write completes. The
+  // bank then reaches the core after the beat, so the beat sees the old limits.
+  task automatic bank_race(input int beat_step, input int write_step);
+    longint target;
+    real done_ns;
+    wait_edge(last_beat_edge + PERIOD);
+    target = 0;
+    fork
+      begin
+        reg_write(REG_THRESHOLD, shadow_or(REG_THRESHOLD, 32'h7FFF_FFFF));
+        repeat (bank_old_offset) wait_pclk(1);
+        apb_access(1'b1, REG_SPREAD, prog[write_step][31:0], 1'b1);
+        if (!apb_done || apb_error)
+          fail($sformatf("program step %0d: SPREAD write before a beat: done %0b pslverr %0b",
+                         write_step, apb_done, apb_error));
+        else
+          shadow[int'(REG_SPREAD)] = prog[write_step][31:0];
+      end
+      begin
+        do
+          @(negedge pclk);
+        while (!(psel && penable && pready === 1'b1 && pwrite && paddr == REG_SPREAD));
+        done_ns = $realtime + pclk_period / 2.0;
+        target = cycle + longint'($rtoi((done_ns - last_clk_ns) / clk_period)) + bank_lead;
+        wait_edge(target);
+        if (prog[beat_step][128])
+          ping_kinds.push_back(PING_CASE);
+        drive_beat(prog[beat_step][128], prog[beat_step][127:0]);
+        case_beat_taken();
+        case_beats_sent++;
+      end
+    join
+    if (last_beat_edge != target)
+      fail($sformatf("beat after a SPREAD write taken at clk cycle %0d, planned for %0d", last_beat_edge, target));
+    bank_old_writes[bank_old_offset]++;
+    bank_old_offset = (bank_old_offset + 1) % bank_span;
+    bank_lead = bank_lead % 3 + 1;
   endtask
 
   // Note the edge that took a case beat. A saturated sample counts after
@@ -1009,7 +1122,12 @@ module tse_tb;
         if (writes_pending)
           wait_config_idle();
         writes_pending = 1'b0;
-        case_beat(step);
+        if (bank_sweep && step > beat_steps[0] && is_spread_write(step - 1) && is_spread_write(step + 1)) begin
+          bank_race(step, step + 1);
+          step++;
+        end else begin
+          case_beat(step);
+        end
       end else if (kind == 8'h02) begin
         return;
       end else begin
@@ -1266,6 +1384,11 @@ module tse_tb;
     ang_stall_pct = 20;
     tgt_stall_pct = 20;
     run_case_exact("pings");
+
+    // Limits at wrapped spreads, under the same stalls
+    fresh_core(reset_low_ns());
+    load_case("edges3");
+    run_case_exact("edges3");
   endtask
 
   // Random stalls, and a hold across the end of every record: with tgt_ready
@@ -1292,6 +1415,11 @@ module tse_tb;
     note($sformatf("random: tgt_ready held for %0d cycles near the end of %0d records", tgt_end_hold_cycles, tgt_end_holds));
     if (tgt_end_holds < rec_count)
       fail($sformatf("tgt_ready held near the end of only %0d of %0d records", tgt_end_holds, rec_count));
+
+    // Limits at wrapped spreads, under the same stalls
+    fresh_core(reset_low_ns());
+    load_case("edges2");
+    run_case_exact("edges2");
   endtask
 
   // Angle stream back-pressure across pings
@@ -1843,8 +1971,75 @@ module tse_tb;
       fail($sformatf("only %0d records met an overrun", met));
   endtask
 
+  // Transfer length in pclk cycles after a THRESHOLD write, by back-to-back STATUS reads
+  task automatic measure_transfer(output int cycles);
+    int polls;
+    reg_write(REG_THRESHOLD, shadow_or(REG_THRESHOLD, 32'h7FFF_FFFF));
+    polls = 0;
+    do begin
+      apb_access(1'b0, REG_STATUS, 32'h0, 1'b1);
+      polls++;
+    end while (apb_done && !apb_error && apb_rdata[2] && polls < 100);
+    cycles = 2 * polls;
+  endtask
+
+  // Transfer length in single pclk cycles: the first offset after a THRESHOLD
+  // write at which a STATUS read finds bit 2 clear, at four clk phases
+  task automatic measure_transfer_cycles(output int cycles);
+    bit busy;
+    cycles = -1;
+    for (int offset = 0; offset < 40 && cycles < 0; offset++) begin
+      busy = 1'b0;
+      for (int trial = 0; trial < 4; trial++) begin
+        wait_config_idle();
+        repeat (trial) align_clk();
+        reg_write(REG_THRESHOLD, shadow_or(REG_THRESHOLD, 32'h7FFF_FFFF));
+        repeat (offset) wait_pclk(1);
+        apb_access(1'b0, REG_STATUS, 32'h0, 1'b1);
+        if (!apb_done || apb_error)
+          fail($sformatf("STATUS read %0d pclk cycles after a THRESHOLD write did not complete", offset));
+        busy |= apb_rdata[2];
+      end
+      transfer_busy[offset] = busy;
+      if (!busy)
+        cycles = offset;
+    end
+    if (cycles < 1)
+      fail($sformatf("configuration transfer of %0d pclk cycles", cycles));
+    wait_config_idle();
+  endtask
+
+  // Run a case with every SPREAD write after its first beat at each pclk
+  // cycle of a transfer, and the first cycle after it
+  task automatic run_bank_sweep(input string label, input int transfer);
+    string counts;
+    bank_span = transfer + 1;
+    bank_new_offset = 0;
+    bank_old_offset = 0;
+    foreach (bank_new_writes[k]) begin
+      bank_new_writes[k] = 0;
+      bank_old_writes[k] = 0;
+    end
+    bank_sweep = 1'b1;
+    run_case_exact(label);
+    bank_sweep = 1'b0;
+
+    // Check that every offset was reached both ways
+    counts = "";
+    for (int k = 0; k < bank_span; k++) begin
+      counts = {counts, $sformatf(" %0d:%0d/%0d%s", k, bank_new_writes[k], bank_old_writes[k],
+                                  transfer_busy[k] ? "" : " (after)")};
+      if (bank_new_writes[k] == 0 || bank_old_writes[k] == 0)
+        fail($sformatf("%s: offset %0d has %0d writes for the next bank and %0d raced with a beat",
+                       label, k, bank_new_writes[k], bank_old_writes[k]));
+    end
+    note($sformatf("%s: SPREAD writes by pclk offset after THRESHOLD, next bank/raced:%s", label, counts));
+  endtask
+
   // Configuration writes at every phase of the sample period
   task automatic test_config();
+    int transfer;
+    int cycles;
     load_case("config");
     start_bench();
     run_case_exact("config as written");
@@ -1856,6 +2051,36 @@ module tse_tb;
     run_case_exact("config at shifting phases");
     write_phase_step = -1;
     extra_config_writes = 1'b0;
+
+    // Run the two SPREAD limits, with each SPREAD write at a new phase
+    fresh_core(200.0);
+    load_case("limits");
+    write_phase_step = 53;
+    write_phase = 11;
+    run_case_exact("limits at shifting phases");
+    write_phase_step = -1;
+
+    // Place every SPREAD write 0 to 7 pclk cycles after a THRESHOLD write
+    fresh_core(200.0);
+    measure_transfer(transfer);
+    note($sformatf("a THRESHOLD write keeps STATUS bit 2 set for at most %0d pclk cycles after it completes", transfer));
+    spread_in_transfer = 1'b1;
+    transfer_offset = 0;
+    transfer_writes = 0;
+    run_case_exact("limits with SPREAD written during transfers");
+    spread_in_transfer = 1'b0;
+    note($sformatf("%0d SPREAD writes 0 to 7 pclk cycles after a THRESHOLD write", transfer_writes));
+    if (transfer_writes < 16)
+      fail($sformatf("only %0d SPREAD writes were placed after a THRESHOLD write", transfer_writes));
+
+    // Place SPREAD writes at each pclk cycle of a transfer
+    fresh_core(200.0);
+    measure_transfer_cycles(cycles);
+    note($sformatf("a STATUS read %0d pclk cycles after a THRESHOLD write is the first to find bit 2 clear", cycles));
+    run_bank_sweep("limits with SPREAD at each cycle of a transfer", cycles);
+    fresh_core(200.0);
+    load_case("edges1");
+    run_bank_sweep("edges1 with SPREAD at each cycle of a transfer", cycles);
   endtask
 
   // Register file and memory windows
@@ -1864,6 +2089,7 @@ module tse_tb;
     logic [31:0] rw_masks [5];
     logic [31:0] rw_resets [5];
     logic [15:0] unmapped [12];
+    logic [31:0] spread_patterns [4] = '{32'h1234_ABCD, 32'hEDCB_5432, 32'hFFFF_0000, 32'h0001_0000};
     logic [31:0] value;
     int checked;
     int per_window [4];
@@ -1878,7 +2104,7 @@ module tse_tb;
     expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFF9, "STATUS after reset");
     expect_reg(REG_CAPABILITY, capability_value, '1, "CAPABILITY");
     rw_regs = '{REG_REPLICA_LEN, REG_SHIFT, REG_THRESHOLD, REG_ECHO, REG_SPREAD};
-    rw_masks = '{32'h0000_01FF, 32'h0000_001F, 32'h7FFF_FFFF, 32'h0000_0F0F, 32'h0000_FFFF};
+    rw_masks = '{32'h0000_01FF, 32'h0000_001F, 32'h7FFF_FFFF, 32'h0000_0F0F, 32'hFFFF_FFFF};
     rw_resets = '{32'h0, 32'h0, 32'h7FFF_FFFF, 32'h0000_0F01, 32'h0000_FFFF};
     foreach (rw_regs[i])
       expect_reg(rw_regs[i], rw_resets[i], '1, "reset value");
@@ -1894,6 +2120,12 @@ module tse_tb;
       expect_reg(rw_regs[i], 32'h0, '1, "zero written");
       reg_write(rw_regs[i], rw_resets[i]);
     end
+    // Check that SPREAD holds both limits apart
+    foreach (spread_patterns[i]) begin
+      reg_write(REG_SPREAD, spread_patterns[i]);
+      expect_reg(REG_SPREAD, spread_patterns[i], '1, "SPREAD read-back");
+    end
+    reg_write(REG_SPREAD, 32'h0000_FFFF);
     reg_write(REG_ID, 32'h0);
     expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
     reg_write(REG_CAPABILITY, 32'h0);
@@ -2201,6 +2433,153 @@ module tse_tb;
     check_counters(0, 0, 0, 0, 0, 0);
     shadow.delete();
     run_case_exact("replay after both resets");
+
+    // Write SPREAD as each reset ends
+    limits_after_reset(1'b1);
+    limits_after_reset(1'b0);
+
+    // Write SPREAD at each cycle of the transfer after each reset
+    limits_reset_sweep(0);
+    limits_reset_sweep(1);
+    limits_reset_sweep(2);
+  endtask
+
+  // Assert rst_n (kind 0), presetn (1) or both (2) for the shortest time, and
+  // release at a pclk edge
+  task automatic reset_and_release(input int kind);
+    if (kind != 1)
+      core_reset_begin();
+    if (kind != 0)
+      apb_reset_begin();
+    #(reset_low_ns());
+    @(posedge pclk);
+    #(pclk_skew);
+    if (kind != 1) begin
+      rst_n = 1'b1;
+      stop_program = 1'b0;
+    end
+    if (kind != 0)
+      apb_reset_end();
+  endtask
+
+  // Write the setup SPREAD value of the limits_reset case at each pclk cycle
+  // of the transfer that follows a reset, then run the case. Under rst_n
+  // alone the other registers keep the case's values and only the windows
+  // are reloaded, so the transfer after the reset must carry the write, and a
+  // lost write leaves limits of 1 that reject the accepted echo. Under
+  // presetn the registers restart at their reset values, whose limits accept
+  // the echo that the setup value rejects.
+  task automatic limits_reset_sweep(input int kind);
+    string label;
+    int span;
+    bit busy;
+    label = kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "rst_n and presetn";
+    load_case("limits_reset");
+
+    // Measure the transfer after the reset in single pclk cycles
+    span = -1;
+    for (int offset = 0; offset < 40 && span < 0; offset++) begin
+      busy = 1'b0;
+      for (int trial = 0; trial < 2; trial++) begin
+        repeat (trial) align_clk();
+        reset_and_release(kind);
+        repeat (offset) wait_pclk(1);
+        apb_access(1'b0, REG_STATUS, 32'h0, 1'b1);
+        if (!apb_done || apb_error)
+          fail($sformatf("STATUS read %0d pclk cycles after %s did not complete", offset, label));
+        busy |= apb_rdata[2];
+        wait_core_ready();
+      end
+      if (!busy)
+        span = offset;
+    end
+    note($sformatf("a STATUS read %0d pclk cycles after %s is the first to find bit 2 clear", span, label));
+    if (span < 1)
+      fail($sformatf("transfer after %s of %0d pclk cycles", label, span));
+
+    for (int offset = 0; offset <= span; offset++) begin
+      // Load the case's registers and limits of 1, or start the monitors afresh
+      if (kind == 0) begin
+        wait_core_ready();
+        for (int step = 0; step < beat_steps[0]; step++)
+          if (prog[step][47:32] >= REG_REPLICA_LEN && prog[step][47:32] <= REG_ECHO)
+            reg_write(prog[step][47:32], prog[step][31:0]);
+        reg_write(REG_SPREAD, 32'h0001_0001);
+        wait_config_idle();
+      end else if (kind == 1) begin
+        fresh_core(reset_low_ns());
+        reg_write(REG_SPREAD, 32'h0001_0001);
+        wait_config_idle();
+      end
+
+      // Reset, and write SPREAD offset cycles after the release
+      reset_and_release(kind);
+      repeat (offset) wait_pclk(1);
+      apb_access(1'b1, REG_SPREAD, setup_spread, 1'b1);
+      if (!apb_done || apb_error)
+        fail($sformatf("SPREAD write %0d pclk cycles after %s: done %0b pslverr %0b", offset, label, apb_done, apb_error));
+      if (kind != 0)
+        shadow.delete();
+      shadow[int'(REG_SPREAD)] = setup_spread;
+      wait_core_ready();
+      clear_reset_seen(1'b1);
+      expect_reg(REG_SPREAD, setup_spread, '1, $sformatf("SPREAD after its write %0d pclk cycles after %s", offset, label));
+
+      // Run the case on the written limits
+      hold_setup_spread = 1'b1;
+      hold_setup_config = kind == 0;
+      run_case_exact($sformatf("limits_reset with SPREAD written %0d pclk cycles after %s", offset, label));
+      hold_setup_spread = 1'b0;
+      hold_setup_config = 1'b0;
+    end
+    note($sformatf("SPREAD written at each of %0d pclk cycles after %s", span + 1, label));
+  endtask
+
+  // Write the setup SPREAD value of the limits case in the first pclk cycle
+  // after a reset ends, and run the case without its own SPREAD write. The
+  // value before the reset accepts every echo of the first ping, which the
+  // setup value does not.
+  task automatic limits_after_reset(input bit core_domain);
+    string label;
+    label = core_domain ? "rst_n" : "presetn";
+    load_case("limits");
+    if (core_domain) begin
+      reg_write(REG_SPREAD, 32'h0000_FFFF);
+      wait_config_idle();
+      core_reset_begin();
+    end else begin
+      // Check the reset value of both limits first
+      fresh_core(reset_low_ns());
+      reg_write(REG_SPREAD, 32'h1357_9BDF);
+      apb_reset_begin();
+      #(reset_low_ns());
+      apb_reset_end();
+      wait_pclk(4);
+      expect_reg(REG_SPREAD, 32'h0000_FFFF, '1, "SPREAD after presetn");
+      wait_core_ready();
+      apb_reset_begin();
+    end
+    #(reset_low_ns());
+    @(posedge pclk);
+    #(pclk_skew);
+    if (core_domain) begin
+      rst_n = 1'b1;
+      stop_program = 1'b0;
+    end else begin
+      apb_reset_end();
+    end
+    apb_access(1'b1, REG_SPREAD, setup_spread, 1'b1);
+    if (!apb_done || apb_error)
+      fail($sformatf("SPREAD write in the first pclk cycle after %s: done %0b pslverr %0b", label, apb_done, apb_error));
+    else
+      shadow[int'(REG_SPREAD)] = setup_spread;
+    note($sformatf("SPREAD 0x%08h written in the first pclk cycle after %s, %0d wait states", setup_spread, label, apb_waits));
+    wait_core_ready();
+    clear_reset_seen(1'b1);
+    expect_reg(REG_SPREAD, setup_spread, '1, {"SPREAD after its write at the end of ", label});
+    hold_setup_spread = 1'b1;
+    run_case_exact({"limits after a SPREAD write at the end of ", label});
+    hold_setup_spread = 1'b0;
   endtask
 
   // Each record shows in RECORD_COUNT within 16 pclk cycles of its last beat
@@ -2523,8 +2902,11 @@ module tse_tb;
     if ($value$plusargs("n_mac=%d", n_mac))
       capability_value = {7'd0, 9'(112 * n_mac), 14'd0, 2'(n_mac)};
     case (test_name)
-      "workload", "pings", "angle_backpressure", "random": watchdog_us = 1500;
-      "resets", "tables", "scan_reset": watchdog_us = 2500;
+      "workload", "angle_backpressure": watchdog_us = 1500;
+      "tables", "scan_reset": watchdog_us = 2500;
+      "pings", "random": watchdog_us = 3000;
+      "config": watchdog_us = 12000;
+      "resets": watchdog_us = 20000;
       default: watchdog_us = 4000;
     endcase
     void'($urandom(seed));
