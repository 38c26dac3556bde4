diff --git a/design.json b/design.json
index 172d876..c939379 100644
--- a/design.json
+++ b/design.json
@@ -1,6 +1,6 @@
 {
   "top": "sarod_chip",
-  "files": ["rtl/*.sv"],
+  "files": ["build/eco1/src/rtl/*.sv"],
   "inc": [],
   "clocks": [
     {"port": "core_clk", "period_ns": 10, "target_ns": 10},
@@ -11,7 +11,7 @@
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "bench": {
     "top": "sarod_tb",
-    "files": ["tb/*.sv"],
+    "files": ["build/eco1/src/tb/*.sv"],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
diff --git a/rtl/phase_servo.sv b/rtl/phase_servo.sv
index ed2f2c6..81881bc 100644
--- a/rtl/phase_servo.sv
+++ b/rtl/phase_servo.sv
@@ -13,6 +13,8 @@ module phase_servo (
   input  logic        servo_enable,
   input  logic        servo_load,
   input  logic [7:0]  phase_init,
+  input  logic [7:0]  code_min,
+  input  logic [7:0]  code_max,
   output logic        code_valid,       // one pulse per processed bunch
   output logic [7:0]  phase_code,
   output logic        bunch_valid,      // last bunch
@@ -83,18 +85,27 @@ module phase_servo (
     end
   end
 
-  // STAGE 3: SATURATION
+  // STAGE 3: LIMITS
   // A load that arrives while an update is in flight waits for it, so the
   // load always acts after that bunch's update, which its strobe shows.
+  // Every bunch's code and every load are held between CODE_MIN * 256 and
+  // CODE_MAX * 256 + 255. A CODE_MAX below CODE_MIN acts as CODE_MIN.
   logic [15:0]        acc;
   logic signed [17:0] sum;
-  logic [15:0]        clamped;
+  logic signed [17:0] candidate;
+  logic [15:0]        limit_low;
+  logic [15:0]        limit_high;
+  logic [15:0]        limited;
   logic               load_pending;
   logic               load_now;
 
   assign sum = signed'({2'b00, acc}) + 18'(proportional) + 18'(integral);
-  assign clamped = sum[17] ? 16'h0000 : (sum[16] ? 16'hFFFF : sum[15:0]);
   assign load_now = (servo_load | load_pending) & ~(peak_done | error_valid | gain_valid);
+  assign limit_low = {code_min, 8'h00};
+  assign limit_high = (code_max < code_min) ? {code_min, 8'hFF} : {code_max, 8'hFF};
+  assign candidate = load_now ? signed'({2'b00, phase_init, 8'h00}) : (update ? sum : signed'({2'b00, acc}));
+  assign limited = (candidate < signed'({2'b00, limit_low})) ? limit_low :
+                   ((candidate > signed'({2'b00, limit_high})) ? limit_high : candidate[15:0]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -106,11 +117,13 @@ module phase_servo (
       code_valid <= gain_valid;
       load_pending <= (servo_load | load_pending) & ~load_now;
       if (load_now) begin
-        acc <= {phase_init, 8'h00};
+        acc <= limited;
         error_prev <= '0;
-      end else if (gain_valid & update) begin
-        acc <= clamped;
-        error_prev <= error;
+      end else if (gain_valid) begin
+        acc <= limited;
+        if (update) begin
+          error_prev <= error;
+        end
       end
     end
   end
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 1ccc8ab..8b64dbf 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -19,6 +19,8 @@ module reg_file (
   output logic [7:0]  ki,
   output logic [3:0]  target,
   output logic [7:0]  phase_init,
+  output logic [7:0]  code_min,
+  output logic [7:0]  code_max,
   output logic [1:0]  delay_a,
   output logic [1:0]  delay_b,
   output logic [2:0]  ab_phase,
@@ -73,6 +75,7 @@ module reg_file (
   localparam logic [4:0] ADDR_POINTERS     = 5'h11;
   localparam logic [4:0] ADDR_BIST_RESULT  = 5'h12;
   localparam logic [4:0] ADDR_SCRATCH      = 5'h13;
+  localparam logic [4:0] ADDR_PHASE_LIMITS = 5'h14;
 
   localparam logic [31:0] ID_VALUE = 32'h5342_504D;
 
@@ -156,6 +159,17 @@ module reg_file (
     end
   end
 
+  // The phase code limits: CODE_MIN in the low byte, CODE_MAX in the high one.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      code_min <= 8'h00;
+      code_max <= 8'hFF;
+    end else if (write & (index == ADDR_PHASE_LIMITS)) begin
+      code_min <= cmd_wdata[7:0];
+      code_max <= cmd_wdata[15:8];
+    end
+  end
+
   // Values over 8 act as 8, while the register reads back what was written.
   assign pretrigger = (pretrigger_raw > 4'd8) ? 4'd8 : pretrigger_raw;
 
@@ -247,6 +261,7 @@ module reg_file (
       ADDR_POINTERS:     read_value = {16'd0, ring_window, result_slot};
       ADDR_BIST_RESULT:  read_value = {24'd0, bist_result};
       ADDR_SCRATCH:      read_value = scratch;
+      ADDR_PHASE_LIMITS: read_value = {16'd0, code_max, code_min};
       default:           read_value = 32'd0;
     endcase
   end
diff --git a/rtl/sarod_core.sv b/rtl/sarod_core.sv
index 71cb90a..f333595 100644
--- a/rtl/sarod_core.sv
+++ b/rtl/sarod_core.sv
@@ -278,6 +278,8 @@ module sarod_core #(
   logic        servo_enable;
   logic        servo_load;
   logic [7:0]  phase_init;
+  logic [7:0]  code_min;
+  logic [7:0]  code_max;
   logic        code_valid;
   logic [7:0]  servo_code;
   logic        bunch_valid;
@@ -299,6 +301,8 @@ module sarod_core #(
     .servo_enable    (servo_enable),
     .servo_load      (servo_load),
     .phase_init      (phase_init),
+    .code_min        (code_min),
+    .code_max        (code_max),
     .code_valid      (code_valid),
     .phase_code      (servo_code),
     .bunch_valid     (bunch_valid),
@@ -466,6 +470,8 @@ module sarod_core #(
     .ki                (ki),
     .target            (target),
     .phase_init        (phase_init),
+    .code_min          (code_min),
+    .code_max          (code_max),
     .delay_a           (delay_a),
     .delay_b           (delay_b),
     .ab_phase          (ab_phase),
