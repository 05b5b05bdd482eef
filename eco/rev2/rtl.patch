diff --git a/rtl/tse.sv b/rtl/tse.sv
index d6807de..459c8fd 100644
--- a/rtl/tse.sv
+++ b/rtl/tse.sv
@@ -61,7 +61,7 @@ module tse #(
   logic [30:0] cfg_threshold;
   logic [3:0]  cfg_echo_min;
   logic [3:0]  cfg_echo_max;
-  logic [15:0] cfg_spread;
+  logic [31:0] cfg_spread;
 
   // Memory window requests in the core domain
   logic        win_req;
@@ -216,7 +216,7 @@ module tse #(
   logic [30:0]       res_threshold;
   logic [3:0]        res_echo_min;
   logic [3:0]        res_echo_max;
-  logic [15:0]       res_spread;
+  logic [31:0]       res_spread;
   logic signed [39:0] res_acc_i [4];
   logic signed [39:0] res_acc_q [4];
 
@@ -278,7 +278,7 @@ module tse #(
   logic [30:0] smp_threshold;
   logic [3:0]  smp_echo_min;
   logic [3:0]  smp_echo_max;
-  logic [15:0] smp_spread;
+  logic [31:0] smp_spread;
 
   tse_angle u_angle (
     .clk            (clk),
diff --git a/rtl/tse_angle.sv b/rtl/tse_angle.sv
index 61a1423..936b894 100644
--- a/rtl/tse_angle.sv
+++ b/rtl/tse_angle.sv
@@ -11,7 +11,7 @@ module tse_angle (
   input  logic [30:0]        res_threshold,
   input  logic [3:0]         res_echo_min,
   input  logic [3:0]         res_echo_max,
-  input  logic [15:0]        res_spread,
+  input  logic [31:0]        res_spread,
   input  logic signed [39:0] res_acc_i [4],
   input  logic signed [39:0] res_acc_q [4],
   output logic               ang_valid,
@@ -29,7 +29,7 @@ module tse_angle (
   output logic [30:0]        smp_threshold,
   output logic [3:0]         smp_echo_min,
   output logic [3:0]         smp_echo_max,
-  output logic [15:0]        smp_spread,
+  output logic [31:0]        smp_spread,
   output logic               sat_event,
   output logic               ang_drop_event
 );
@@ -151,7 +151,7 @@ module tse_angle (
       smp_threshold <= 31'd0;
       smp_echo_min <= 4'd0;
       smp_echo_max <= 4'd0;
-      smp_spread <= 16'd0;
+      smp_spread <= 32'd0;
     end else if (res_valid && (state == IDLE)) begin
       smp_ping <= res_ping;
       smp_index <= res_index;
diff --git a/rtl/tse_apb.sv b/rtl/tse_apb.sv
index 34439c8..875c61d 100644
--- a/rtl/tse_apb.sv
+++ b/rtl/tse_apb.sv
@@ -23,7 +23,7 @@ module tse_apb #(
   output logic [30:0] cfg_threshold,
   output logic [3:0]  cfg_echo_min,
   output logic [3:0]  cfg_echo_max,
-  output logic [15:0] cfg_spread,
+  output logic [31:0] cfg_spread,
   output logic        win_req,
   output logic [1:0]  win_sel,
   output logic [8:0]  win_addr,
@@ -42,7 +42,7 @@ module tse_apb #(
   input  logic        record_event
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5453_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h5453_4502;
   localparam logic [8:0] MAX_LENGTH = 9'(112 * N_MAC);
 
   localparam logic [3:0] ADDR_ID = 4'h0;
@@ -72,7 +72,7 @@ module tse_apb #(
   logic [30:0] bank_threshold;
   logic [3:0]  bank_echo_min;
   logic [3:0]  bank_echo_max;
-  logic [15:0] bank_spread;
+  logic [31:0] bank_spread;
   logic        window_request;
   logic        window_acknowledge;
   logic        window_write;
@@ -297,7 +297,7 @@ module tse_apb #(
   logic [30:0] threshold;
   logic [3:0]  echo_min;
   logic [3:0]  echo_max;
-  logic [15:0] spread;
+  logic [31:0] spread;
   logic        reset_seen;
   logic        cfg_pending;
   logic        cfg_busy;
@@ -320,7 +320,7 @@ module tse_apb #(
       threshold <= 31'h7FFF_FFFF;
       echo_min <= 4'd1;
       echo_max <= 4'd15;
-      spread <= 16'hFFFF;
+      spread <= 32'h0000_FFFF;
     end else if (register_write) begin
       case (paddr[5:2])
         ADDR_REPLICA_LEN: replica_length <= pwdata[8:0];
@@ -330,7 +330,7 @@ module tse_apb #(
           echo_min <= pwdata[3:0];
           echo_max <= pwdata[11:8];
         end
-        ADDR_SPREAD: spread <= pwdata[15:0];
+        ADDR_SPREAD: spread <= pwdata;
         default: ;
       endcase
     end
@@ -359,7 +359,7 @@ module tse_apb #(
       ADDR_SHIFT: register_data = {27'd0, shift};
       ADDR_THRESHOLD: register_data = {1'b0, threshold};
       ADDR_ECHO: register_data = {20'd0, echo_max, 4'd0, echo_min};
-      ADDR_SPREAD: register_data = {16'd0, spread};
+      ADDR_SPREAD: register_data = spread;
       ADDR_CAPABILITY: register_data = {7'd0, MAX_LENGTH, 14'd0, 2'(N_MAC)};
       ADDR_OVERRUN: register_data = {16'd0, overrun_count};
       ADDR_SAT: register_data = {16'd0, sat_count};
@@ -398,6 +398,11 @@ module tse_apb #(
     end
   end
 
+  // Fall back to the alongship limit for an athwartship limit of zero
+  logic [15:0] athwart_limit;
+
+  assign athwart_limit = (spread[31:16] == 16'd0) ? spread[15:0] : spread[31:16];
+
   // The bank has no reset, so that an APB reset never changes it under a capture
   always_ff @(posedge pclk) begin
     if (cfg_send) begin
@@ -406,7 +411,7 @@ module tse_apb #(
       bank_threshold <= threshold;
       bank_echo_min <= echo_min;
       bank_echo_max <= echo_max;
-      bank_spread <= spread;
+      bank_spread <= {athwart_limit, spread[15:0]};
     end
   end
 
diff --git a/rtl/tse_cdc.sv b/rtl/tse_cdc.sv
index 6546190..2453adf 100644
--- a/rtl/tse_cdc.sv
+++ b/rtl/tse_cdc.sv
@@ -11,7 +11,7 @@ module tse_cdc (
   input  logic [30:0] bank_threshold,
   input  logic [3:0]  bank_echo_min,
   input  logic [3:0]  bank_echo_max,
-  input  logic [15:0] bank_spread,
+  input  logic [31:0] bank_spread,
   output logic        cfg_strobe,
   output logic        cfg_ready,
   output logic [8:0]  cfg_len,
@@ -19,7 +19,7 @@ module tse_cdc (
   output logic [30:0] cfg_threshold,
   output logic [3:0]  cfg_echo_min,
   output logic [3:0]  cfg_echo_max,
-  output logic [15:0] cfg_spread,
+  output logic [31:0] cfg_spread,
   input  logic        window_request,
   output logic        window_acknowledge,
   input  logic        window_write,
@@ -139,7 +139,7 @@ module tse_cdc (
       cfg_threshold <= 31'h7FFF_FFFF;
       cfg_echo_min <= 4'd1;
       cfg_echo_max <= 4'd15;
-      cfg_spread <= 16'hFFFF;
+      cfg_spread <= 32'hFFFF_FFFF;
     end else if (cfg_take) begin
       cfg_len <= bank_length;
       cfg_shift <= bank_shift;
diff --git a/rtl/tse_mf.sv b/rtl/tse_mf.sv
index 5b1ac2a..a8ba74c 100644
--- a/rtl/tse_mf.sv
+++ b/rtl/tse_mf.sv
@@ -16,7 +16,7 @@ module tse_mf #(
   input  logic [30:0]        cfg_threshold,
   input  logic [3:0]         cfg_echo_min,
   input  logic [3:0]         cfg_echo_max,
-  input  logic [15:0]        cfg_spread,
+  input  logic [31:0]        cfg_spread,
   input  logic               win_req,
   input  logic [1:0]         win_sel,
   input  logic [8:0]         win_addr,
@@ -41,7 +41,7 @@ module tse_mf #(
   output logic [30:0]        res_threshold,
   output logic [3:0]         res_echo_min,
   output logic [3:0]         res_echo_max,
-  output logic [15:0]        res_spread,
+  output logic [31:0]        res_spread,
   output logic signed [39:0] res_acc_i [4],
   output logic signed [39:0] res_acc_q [4]
 );
@@ -629,7 +629,7 @@ module tse_mf #(
       res_threshold <= 31'h7FFFFFFF;
       res_echo_min <= 4'd1;
       res_echo_max <= 4'd15;
-      res_spread <= 16'hFFFF;
+      res_spread <= 32'hFFFF_FFFF;
     end else begin
       pending <= cfg_strobe || (pending && !apply);
       if (apply) begin
diff --git a/rtl/tse_peak.sv b/rtl/tse_peak.sv
index 59ff07b..2b61bc4 100644
--- a/rtl/tse_peak.sv
+++ b/rtl/tse_peak.sv
@@ -14,7 +14,7 @@ module tse_peak (
   input  logic [30:0] smp_threshold,
   input  logic [3:0]  smp_echo_min,
   input  logic [3:0]  smp_echo_max,
-  input  logic [15:0] smp_spread,
+  input  logic [31:0] smp_spread,
   output logic        ring_enable,
   output logic        ring_write,
   output logic [8:0]  ring_addr,
@@ -115,6 +115,7 @@ module tse_peak (
   logic [3:0]         limit_min [PENDING-1];
   logic [3:0]         limit_max [PENDING-1];
   logic [15:0]        limit_spread [PENDING-1];
+  logic [15:0]        limit_athwart [PENDING-1];
   logic [5:0]         ping_age;
   logic [4:0]         ping_shift;
 
@@ -192,7 +193,7 @@ module tse_peak (
   assign echo_length = 4'd1 + {1'b0, walk_back} + {1'b0, walk_forward};
   assign along_spread = {along_high[15], along_high} - {along_low[15], along_low};
   assign athwart_spread = {athwart_high[15], athwart_high} - {athwart_low[15], athwart_low};
-  assign accept = (echo_length >= limit_min[limit_slot]) && (echo_length <= limit_max[limit_slot]) && (along_spread <= {1'b0, limit_spread[limit_slot]}) && (athwart_spread <= {1'b0, limit_spread[limit_slot]});
+  assign accept = (echo_length >= limit_min[limit_slot]) && (echo_length <= limit_max[limit_slot]) && (along_spread <= {1'b0, limit_spread[limit_slot]}) && (athwart_spread <= {1'b0, limit_athwart[limit_slot]});
 
   // Window start inside the ping; ping_age belongs to slot 1
   logic [5:0] peak_age;
@@ -352,7 +353,8 @@ module tse_peak (
       end
       limit_min[0] <= smp_echo_min;
       limit_max[0] <= smp_echo_max;
-      limit_spread[0] <= smp_spread;
+      limit_spread[0] <= smp_spread[15:0];
+      limit_athwart[0] <= smp_spread[31:16];
       for (int i = 1; i < PENDING; i++) begin
         history_index[i] <= history_index[i-1];
       end
@@ -360,6 +362,7 @@ module tse_peak (
         limit_min[i] <= limit_min[i-1];
         limit_max[i] <= limit_max[i-1];
         limit_spread[i] <= limit_spread[i-1];
+        limit_athwart[i] <= limit_athwart[i-1];
       end
     end
 
