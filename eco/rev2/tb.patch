diff --git a/tb/tse_tb.sv b/tb/tse_tb.sv
index 7b2fe92..0fcbaec 100644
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
@@ -931,14 +935,33 @@ module tse_tb;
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
   task automatic program_write(input int step);
     logic [15:0] address;
     logic [31:0] data;
     int resets_before;
+    bit immediate;
     address = prog[step][47:32];
     data = prog[step][31:0];
+    if (hold_setup_spread && address == REG_SPREAD && step < beat_steps[0])
+      return;
     resets_before = resets_applied;
-    apb_access(1'b1, address, data, 1'b0);
+    immediate = 1'b0;
+    if (spread_in_transfer && address == REG_SPREAD) begin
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
@@ -1843,8 +1866,21 @@ module tse_tb;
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
   // Configuration writes at every phase of the sample period
   task automatic test_config();
+    int transfer;
     load_case("config");
     start_bench();
     run_case_exact("config as written");
@@ -1856,6 +1892,27 @@ module tse_tb;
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
   endtask
 
   // Register file and memory windows
@@ -1864,6 +1921,7 @@ module tse_tb;
     logic [31:0] rw_masks [5];
     logic [31:0] rw_resets [5];
     logic [15:0] unmapped [12];
+    logic [31:0] spread_patterns [4] = '{32'h1234_ABCD, 32'hEDCB_5432, 32'hFFFF_0000, 32'h0001_0000};
     logic [31:0] value;
     int checked;
     int per_window [4];
@@ -1878,7 +1936,7 @@ module tse_tb;
     expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFF9, "STATUS after reset");
     expect_reg(REG_CAPABILITY, capability_value, '1, "CAPABILITY");
     rw_regs = '{REG_REPLICA_LEN, REG_SHIFT, REG_THRESHOLD, REG_ECHO, REG_SPREAD};
-    rw_masks = '{32'h0000_01FF, 32'h0000_001F, 32'h7FFF_FFFF, 32'h0000_0F0F, 32'h0000_FFFF};
+    rw_masks = '{32'h0000_01FF, 32'h0000_001F, 32'h7FFF_FFFF, 32'h0000_0F0F, 32'hFFFF_FFFF};
     rw_resets = '{32'h0, 32'h0, 32'h7FFF_FFFF, 32'h0000_0F01, 32'h0000_FFFF};
     foreach (rw_regs[i])
       expect_reg(rw_regs[i], rw_resets[i], '1, "reset value");
@@ -1894,6 +1952,12 @@ module tse_tb;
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
@@ -2201,6 +2265,57 @@ module tse_tb;
     check_counters(0, 0, 0, 0, 0, 0);
     shadow.delete();
     run_case_exact("replay after both resets");
+
+    // Write SPREAD as each reset ends
+    limits_after_reset(1'b1);
+    limits_after_reset(1'b0);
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
@@ -2524,7 +2639,8 @@ module tse_tb;
       capability_value = {7'd0, 9'(112 * n_mac), 14'd0, 2'(n_mac)};
     case (test_name)
       "workload", "pings", "angle_backpressure", "random": watchdog_us = 1500;
-      "resets", "tables", "scan_reset": watchdog_us = 2500;
+      "tables", "scan_reset": watchdog_us = 2500;
+      "resets", "config": watchdog_us = 6000;
       default: watchdog_us = 4000;
     endcase
     void'($urandom(seed));
