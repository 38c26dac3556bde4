diff --git a/design.json b/design.json
index 172d876..edd426a 100644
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
@@ -11,9 +11,9 @@
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "bench": {
     "top": "sarod_tb",
-    "files": ["tb/*.sv"],
+    "files": ["build/eco1/src/tb/*.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/eco1/src/tests/cases"],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
@@ -25,11 +25,12 @@
       "+test=freeze +seed=7",
       "+test=stress +seed=8",
       "+test=ports +seed=9",
-      "+test=scan +seed=10"
+      "+test=scan +seed=10",
+      "+test=limits +seed=11"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/sarod_model.py",
+  "model": "build/eco1/src/model/sarod_model.py",
   "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
diff --git a/model/sarod_model.py b/model/sarod_model.py
index 9418be8..9488baf 100644
--- a/model/sarod_model.py
+++ b/model/sarod_model.py
@@ -31,6 +31,9 @@ PRETRIGGER_MAX = 8
 
 SERVO_RESET = 0x8000
 PHASE_RESET = 0x80
+LIMITS_RESET = 0xFF00
+UPDATE_DELAY = 2            # cycles from the peak to the accumulator write
+LOAD_DELAY = 1              # cycles from the SERVO_LOAD write to the load
 
 # SPI WINDOWS
 TEMPLATE_BASE = 0x1000
@@ -215,28 +218,90 @@ def servo_error(peak_index, target):
     return signed((peak_index % 16) - field(target, 4), ERROR_BITS)
 
 
-def servo_step(state, peak_index, valid, enable, kp, ki, target):
+def code_limits(limits):
+    code_min = field(limits, 8)
+    code_max = max(field(limits >> 8, 8), code_min)
+    return code_min << 8, code_max << 8 | 0xFF
+
+
+def hold(acc, limits):
+    low, high = code_limits(limits)
+    return min(max(acc, low), high)
+
+
+def servo_step(state, peak_index, valid, enable, kp, ki, target, limits=LIMITS_RESET):
+    # Every bunch writes the accumulator, held to the limits, so a bunch
+    # that does not update still brings the code inside them.
     acc, error_prev = state
     if not (valid and enable):
-        return state
+        return hold(acc, limits), error_prev
     error = servo_error(peak_index, target)
     acc = acc + field(kp, 8) * (error - error_prev) + field(ki, 8) * error
-    acc = min(max(acc, 0), (1 << ACC_BITS) - 1)
-    return acc, error
+    return hold(acc, limits), error
 
 
 def servo_reset():
     return SERVO_RESET, 0
 
 
-def servo_load(phase_init):
-    return field(phase_init, 8) << 8, 0
+def servo_load(phase_init, limits=LIMITS_RESET):
+    return hold(field(phase_init, 8) << 8, limits), 0
 
 
 def phase_code(state):
     return state[0] >> 8
 
 
+# SERVO TIMELINE
+# Register writes, SERVO_LOAD commands and peaks by core cycle. A write
+# taken in cycle c acts from the edge that ends c, so a step or load on
+# that edge still sees the old value. Gains and target are taken in the
+# peak's cycle, the limits at the accumulator write UPDATE_DELAY cycles
+# later. A load waits while a bunch is in flight and then acts on the next
+# edge.
+
+Registers = namedtuple("Registers", "control servo phase_init limits")
+
+
+def reset_registers():
+    return Registers(control=0, servo=0, phase_init=PHASE_RESET, limits=LIMITS_RESET)
+
+
+def servo_timeline(writes, loads, peaks, registers=None, state=None, cycles=None):
+    # writes: {cycle: (name, value)}, loads: cycles of the SERVO_LOAD
+    # writes, peaks: {cycle: (peak_index, valid)}. Returns the accumulator
+    # after each edge that writes it, as (cycle, kind, state).
+    registers = registers or reset_registers()
+    state = state or servo_reset()
+    if set(writes) & set(loads):
+        raise ValueError("the core takes one register access per cycle")
+    last = max(list(writes) + list(loads) + list(peaks) + [0]) + UPDATE_DELAY + 4
+    cycles = cycles or last
+    requests = {cycle + LOAD_DELAY for cycle in loads}
+    bunches = {}
+    pending_load = False
+    events = []
+    for cycle in range(cycles):
+        if cycle in peaks:
+            peak_index, valid = peaks[cycle]
+            servo = registers.servo
+            bunches[cycle + UPDATE_DELAY] = (peak_index, valid, registers.control >> 1 & 1,
+                                             servo & 0xFF, servo >> 8 & 0xFF, servo >> 16 & 0xF)
+        in_flight = any(cycle <= due <= cycle + UPDATE_DELAY for due in bunches)
+        pending_load |= cycle in requests
+        if cycle in bunches:
+            state = servo_step(state, *bunches.pop(cycle), limits=registers.limits)
+            events.append((cycle, "bunch", state))
+        elif pending_load and not in_flight:
+            state = servo_load(registers.phase_init, registers.limits)
+            pending_load = False
+            events.append((cycle, "load", state))
+        if cycle in writes:
+            name, value = writes[cycle]
+            registers = registers._replace(**{name: value})
+    return events
+
+
 # MEMORY IMAGES
 
 def template_index(macro, set_index, group, tap):
diff --git a/model/test_model.py b/model/test_model.py
index 34f57d0..5aaf568 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -160,6 +160,114 @@ def test_servo_clamps():
     assert model.servo_load(0x12) == (0x1200, 0)
 
 
+# PHASE CODE LIMITS
+
+def test_limits_at_reset_match_the_old_clamp():
+    assert model.code_limits(model.LIMITS_RESET) == (0, 65535)
+    rng = random.Random(11)
+    for _ in range(500):
+        state = (rng.randint(0, 65535), rng.randint(-8, 7))
+        args = (rng.randint(0, 63), rng.random() < 0.8, 1, rng.randint(0, 255), rng.randint(0, 255), rng.randint(0, 15))
+        assert model.servo_step(state, *args) == model.servo_step(state, *args, limits=model.LIMITS_RESET)
+    assert model.servo_step((100, 0), 13, True, True, 0, 255, 5, 0xFF00) == (0, -8)
+
+
+def test_limits_hold_the_accumulator():
+    limits = 0xC040
+    assert model.code_limits(limits) == (0x4000, 0xC0FF)
+    assert model.servo_step((0x4100, 0), 13, True, True, 0, 255, 5, limits) == (0x4000, -8)
+    assert model.servo_step((0xC000, 0), 12, True, True, 0, 255, 5, limits) == (0xC0FF, 7)
+    assert model.servo_step((0x8000, 0), 12, True, True, 0, 255, 5, limits) == (0x8000 + 7 * 255, 7)
+    assert model.servo_step((0xC0FF, 7), 12, True, True, 0, 255, 5, limits) == (0xC0FF, 7)
+
+
+def test_limits_move_a_bunch_that_does_not_update():
+    limits = 0xC060
+    assert model.servo_step((0x4012, 3), 13, False, True, 10, 20, 5, limits) == (0x6000, 3)
+    assert model.servo_step((0xD0AA, 3), 13, True, False, 10, 20, 5, limits) == (0xC0FF, 3)
+    assert model.servo_step((0x7123, 3), 13, False, True, 10, 20, 5, limits) == (0x7123, 3)
+
+
+def test_code_min_above_code_max():
+    limits = 0x30A0
+    assert model.code_limits(limits) == (0xA000, 0xA0FF)
+    assert model.servo_step((0x2000, 0), 12, True, True, 0, 255, 5, limits) == (0xA000, 7)
+    assert model.servo_step((0xFFFF, 0), 13, True, True, 0, 255, 5, limits) == (0xA0FF, -8)
+    assert model.servo_step((0xA080, 0), 6, True, True, 0, 10, 5, limits) == (0xA08A, 1)
+    assert model.servo_load(0x10, limits) == (0xA000, 0)
+    assert model.servo_load(0xF0, limits) == (0xA0FF, 0)
+    assert model.code_limits(0x4040) == (0x4000, 0x40FF)
+
+
+def test_load_outside_the_limits():
+    assert model.servo_load(0xE0, 0xC040) == (0xC0FF, 0)
+    assert model.servo_load(0x10, 0xC040) == (0x4000, 0)
+    assert model.servo_load(0x40, 0xC040) == (0x4000, 0)
+    assert model.servo_load(0xC0, 0xC040) == (0xC000, 0)
+    assert model.servo_load(0x12) == (0x1200, 0)
+
+
+def test_limit_written_outside_waits_for_a_bunch():
+    start = model.reset_registers()._replace(control=0)
+    events = model.servo_timeline({10: ("limits", 0xFF90)}, [], {40: (13, True)}, start, (0x8000, 0))
+    assert events == [(42, "bunch", (0x9000, 0))]
+    events = model.servo_timeline({10: ("limits", 0xFF90)}, [30], {}, start, (0x8000, 0))
+    assert events == [(31, "load", (0x9000, 0))]
+
+
+def test_limits_sampled_at_the_accumulator_write():
+    start = model.reset_registers()._replace(control=2, servo=0x05FF00)
+    peak = 50
+    # Taken in the cycle before the write edge: used by this bunch
+    events = model.servo_timeline({peak + 1: ("limits", 0xA090)}, [], {peak: (12, True)}, start, (0x8000, 0))
+    assert events == [(peak + 2, "bunch", (0x9000, 7))]
+    # Taken in the cycle that the write edge ends: not used, acts from the next bunch
+    writes = {peak + 2: ("limits", 0xA090)}
+    peaks = {peak: (12, True), peak + 250: (5, False)}
+    events = model.servo_timeline(writes, [], peaks, start, (0x8000, 0))
+    assert events == [(peak + 2, "bunch", (0x8000 + 7 * 255, 7)), (peak + 252, "bunch", (0x9000, 7))]
+
+
+def test_gains_sampled_at_the_peak_limits_later():
+    start = model.reset_registers()._replace(control=2, servo=0x05FF00)
+    peak = 50
+    writes = {peak: ("servo", 0x050100)}
+    events = model.servo_timeline(writes, [], {peak: (12, True)}, start, (0x8000, 0))
+    assert events == [(peak + 2, "bunch", (0x8000 + 7 * 255, 7))]
+    writes = {peak - 1: ("servo", 0x050100)}
+    events = model.servo_timeline(writes, [], {peak: (12, True)}, start, (0x8000, 0))
+    assert events == [(peak + 2, "bunch", (0x8007, 7))]
+
+
+def test_limits_and_load_on_one_edge():
+    start = model.reset_registers()._replace(phase_init=0x20)
+    # The load acts one cycle after its command. A limits write taken in
+    # that cycle lands on the same edge and is not used by the load.
+    events = model.servo_timeline({11: ("limits", 0xFF40)}, [10], {}, start)
+    assert events == [(11, "load", (0x2000, 0))]
+    events = model.servo_timeline({9: ("limits", 0xFF40)}, [10], {}, start)
+    assert events == [(11, "load", (0x4000, 0))]
+    try:
+        model.servo_timeline({10: ("limits", 0xFF40)}, [10], {}, start)
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a write and a load in one cycle were accepted")
+
+
+def test_load_meeting_an_update_takes_the_limits_of_its_own_edge():
+    start = model.reset_registers()._replace(control=2, servo=0x05FF00, phase_init=0x20)
+    peak = 50
+    # The load waits for the bunch and acts on the edge after it. A limits
+    # write in the bunch's edge cycle is then already in force for the load.
+    writes = {peak + 2: ("limits", 0xFF40)}
+    events = model.servo_timeline(writes, [peak], {peak: (12, True)}, start, (0x8000, 0))
+    assert events == [(peak + 2, "bunch", (0x8000 + 7 * 255, 7)), (peak + 3, "load", (0x4000, 0))]
+    writes = {peak + 3: ("limits", 0xFF40)}
+    events = model.servo_timeline(writes, [peak], {peak: (12, True)}, start, (0x8000, 0))
+    assert events == [(peak + 2, "bunch", (0x8000 + 7 * 255, 7)), (peak + 3, "load", (0x2000, 0))]
+
+
 # MEMORY IMAGES AND ADDRESSES
 
 def test_template_image():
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
diff --git a/tb/README.rst b/tb/README.rst
index eaf43c9..bfc8a94 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -159,9 +159,17 @@ Runs
      - Test mode entered while a record is sent, capture and then 2,304
        cycles of shift at 25 MHz (see Test mode), and bunches after a reset.
      - 0.3
+   * - limits
+     - ``+test=limits +seed=11``
+     - ``PHASE_LIMITS`` written in the first frame after reset, loads below
+       ``CODE_MIN`` and above ``CODE_MAX``, the case drift held on both
+       limits with writes in traffic, a write stepped across a bunch's
+       accumulator write, writes to every read-only register and beside
+       ``PHASE_LIMITS``, and a reset in traffic (see Phase code limits).
+     - 3.5
 
 CPU times are from one pass of Verilator at one thread on a machine shared
-with other jobs, 21.0 s for the ten runs. Writing ``test_mode`` and
+with other jobs, 21.0 s for the first ten runs and 3.5 s for limits. Writing ``test_mode`` and
 ``scan_en`` at all, which only the scan run does, costs every run about 15%
 against a bench that leaves them at 0, because the simulator can no longer
 fold them away.
@@ -229,6 +237,59 @@ not covered up by zeros or by X in four states. Each model also reports a
 ``BENCH FAIL`` for an access on the clock edge before or after an
 ``A_BIST_EN`` change, which the datasheet forbids.
 
+Phase code limits
+~~~~~~~~~~~~~~~~~
+
+The bench holds its own servo to ``PHASE_LIMITS`` as the interface
+specification gives it, and in every run compares each strobe's code with
+it. A write of the limits waits in a queue until a bunch is known to have
+taken it. A write is in force within 7 core cycles of its bit 47 (taken
+within 6, written at the end of the next), and
+the accumulator is written one or two core cycles before ``phase_strobe``
+rises at its pin. Where the two spans overlap, the bench takes whichever
+of the old and new limits gives the strobe's code.
+
+The limits run checks, in order:
+
+- A write in the first frame after the reset release reads back with bits
+  31 to 16 dropped and leaves ``PHASE`` at 0x80.
+- ``SERVO_LOAD`` of 0x20 below ``CODE_MIN`` 0x50 and of the case's 0xE0
+  above ``CODE_MAX`` 0xB0 give 0x5000 and 0xB0FF in ``PHASE``, while
+  ``phase_code`` stays 0x80.
+- A resync with both ADC clocks stopped must still show
+  ``STATUS.RESYNC_BUSY`` 40 cycles later, and clear it once the clocks run.
+- The 57 sustained case bunches, with the writes of ``limits.hex`` each
+  released 40 cycles after the strobe of the bunch before the one that must
+  take it. The code holds at ``CODE_MAX`` through the up drift, leaves it
+  when the drift turns, and holds at ``CODE_MIN`` through the down drift.
+  Before bunch 9 (empty) and bunch 40 (updating) the new limits exclude the
+  code, and ``PHASE`` read right after the write must still show the old
+  code. 0x30A0 holds the code at 0xA0, and 0xFF00 releases it. The bench's
+  accumulator must equal the case file's after every bunch, besides the
+  code check at each strobe.
+- A sweep of a write of ``CODE_MIN`` 0xA0 against a bunch's edge. Each step
+  loads 0x80 under wide limits and releases the write one cycle later
+  against its bunch than the step before, from 12 cycles before the strobe
+  to one after it. A step takes the new limits when its strobe shows 0xA0.
+  The steps that take it must all come before those that don't, both must
+  occur, and the bunch after the last step must take it. The steps outside
+  the overlap of the two spans are checked exactly by the servo queue. The
+  sweep and three bunches after it run with ``SERVO`` 0x53C4B, because the
+  case's ``KP`` of 0xB4 leaves bit 7 of the gain and bits 1 and 0 of the
+  proportional term constant.
+- The inverse of its value written to each of the 12 read-only registers,
+  which must read back unchanged, then ``SCRATCH`` and ``PHASE_LIMITS``
+  each written and the other read, and writes to 0x15, 0x16, 0x1F, 0x34
+  and 0x94, which must read 0 and leave both registers as they were.
+- ``rst_n`` while a bunch is in flight, with ``PHASE_LIMITS`` at 0xFFFF,
+  then 0xFF00 in the first frame after the release and every register at
+  its reset value.
+
+In the sweep the write is taken up to 5 cycles before the strobe and not
+from 4 on. The bench cannot place that change more exactly, because the
+specification bounds the SPI write's path into the core only to within 6
+cycles.
+
 Windows compared with the stream
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -342,8 +403,23 @@ read from the RTL, and no run catches them:
   the peak stage has taken them in the ``group_done`` cycle, and the next
   run's first tap restarts every total before it is read again.
 
+The release 1.2 draw, held to ``reg_file``, ``phase_servo``,
+``sarod_core`` and the pad ring, catches 27 of 30 and 18 of 20 control
+mutants. Its survivors:
+
+- ``count_max`` in ``reg_file`` with its all-ones test of the high half
+  stuck at 0, stuck at 1 or inverted, and the constant of the high half's
+  increment inverted. Each shows only after 65,535 events of one counter.
+- ``proportional[1]`` in ``phase_servo`` stuck at 0. It moves the
+  accumulator by 2, and the low byte of the accumulator reaches a pin or
+  ``PHASE`` only through a carry into the code.
+
 Not covered by any run:
 
+- a ``PHASE_LIMITS`` write on the edge of a ``SERVO_LOAD``. The load acts one
+  core cycle after its own write, and two frames are at least 48 SCK periods
+  apart, so only the reference model's tests cover it
+
 - counters stopping at their maximum, and ``CLEAR_COUNTS`` meeting a counted
   event in the same cycle
 - an ``ALIGN_STATUS`` offset outside -3 to 3, which one resync cannot
diff --git a/tb/adc_port.sv b/tb/adc_port.sv
index dff4844..4a765ee 100644
--- a/tb/adc_port.sv
+++ b/tb/adc_port.sv
@@ -37,7 +37,7 @@ module adc_port #(
   int delay = 0;
   bit running = 0;
 
-  initial $readmemh("tests/cases/adc_stream.hex", stream);
+  initial $readmemh("build/eco1/src/tests/cases/adc_stream.hex", stream);
 
   function automatic logic [11:0] electrode(longint at, int which);
     longint index = at % length;
diff --git a/tb/sarod_tb.sv b/tb/sarod_tb.sv
index 43eb3a5..c61bb54 100644
--- a/tb/sarod_tb.sv
+++ b/tb/sarod_tb.sv
@@ -24,16 +24,21 @@ module sarod_tb;
   localparam logic [14:0] REG_POINTERS      = 15'h11;
   localparam logic [14:0] REG_BIST_RESULT   = 15'h12;
   localparam logic [14:0] REG_SCRATCH       = 15'h13;
-  localparam int          REGISTERS         = 20;
+  localparam logic [14:0] REG_PHASE_LIMITS  = 15'h14;
+  localparam int          REGISTERS         = 21;
 
   localparam logic [14:0] TEMPLATE_BASE = 15'h1000;
   localparam logic [14:0] FIT_BASE      = 15'h2000;
   localparam logic [14:0] RING_BASE     = 15'h4000;
   localparam logic [14:0] RESULT_BASE   = 15'h6000;
 
-  localparam logic [14:0] UNMAPPED [0:9] = '{15'h0014, 15'h003F, 15'h00FF, 15'h0100, 15'h0FFF,
+  localparam logic [14:0] UNMAPPED [0:9] = '{15'h0015, 15'h003F, 15'h00FF, 15'h0100, 15'h0FFF,
                                              15'h1400, 15'h1FFF, 15'h2400, 15'h3000, 15'h7FFF};
 
+  localparam logic [14:0] READ_ONLY [0:11] = '{15'h0000, 15'h0003, 15'h0009, 15'h000A, 15'h000B, 15'h000C,
+                                               15'h000D, 15'h000E, 15'h000F, 15'h0010, 15'h0011, 15'h0012};
+  localparam logic [14:0] BESIDE_LIMITS [0:4] = '{15'h0015, 15'h0016, 15'h001F, 15'h0034, 15'h0094};
+
   localparam logic [31:0] CHIP_ID     = 32'h5342504D;
   localparam int          BIST_CYCLES = 10252;
 
@@ -64,6 +69,7 @@ module sarod_tb;
   localparam int TAPS            = 16;
   localparam int CASE_PRETRIGGER = 6;
   localparam int TIMES           = 8192;
+  localparam int LIMITS_WRITES   = 5;
 
   // PINS
   logic       core_clk  = 1'b0;
@@ -136,6 +142,7 @@ module sarod_tb;
   logic [63:0] fit         [0:511];
   logic [63:0] expect_rows [0:TRIGGERS_MAX*2*OFFSETS*6-1];
   logic [63:0] ring_rows   [0:TRIGGERS_MAX*OFFSETS*TAPS*4-1];
+  logic [15:0] limits_rows [0:2*(LIMITS_WRITES+TRIGGERS_MAX)-1];
   int          stream_length;
   int          case_triggers;
   int          sustained;
@@ -208,6 +215,25 @@ module sarod_tb;
   bit          last_valid;
   logic [33:0] last_peaks [$];
   bit          monitors_on = 0;
+  int          strobe_count = 0;
+
+  // PHASE CODE LIMITS
+  // A PHASE_LIMITS write waits here until a bunch is known to have taken
+  // it. A write is in force within LIMITS_LANDING core cycles of its bit 47,
+  // and the accumulator is written one or two core cycles before
+  // phase_strobe rises at its pin. Where the two spans meet, the bench
+  // accepts the code of either the old or the new limits.
+  localparam int LIMITS_LANDING = 7;
+
+  typedef struct {
+    real         first;  // rising SCK edge of bit 47
+    real         last;   // latest core edge that can take the write
+    logic [15:0] value;
+  } limits_write_t;
+
+  limits_write_t limits_queue [$];
+  logic [15:0]   limits_in_force;
+  bit            limits_traffic = 0;
 
   // BUNCHES IN FLIGHT
   typedef struct {
@@ -262,6 +288,9 @@ module sarod_tb;
     for (int r = 0; r < REGISTERS; r++) shadow[r] = 0;
     shadow[REG_PRETRIGGER] = 32'h4;
     shadow[REG_PHASE_INIT] = 32'h80;
+    shadow[REG_PHASE_LIMITS] = 32'hFF00;
+    limits_queue.delete();
+    limits_in_force = 16'hFF00;
     bunch_number    = 0;
     bunch_count     = 0;
     overrun_count   = 0;
@@ -353,6 +382,7 @@ module sarod_tb;
       if (phase_strobe === 1'b1) begin
         if (strobe_before) fail("phase_strobe seen on two phase_clk edges running");
         strobes.push_back('{at: strobe_rise, code: phase_code});
+        strobe_count++;
         held_code = phase_code;
         strobe_before = 1;
       end else begin
@@ -502,11 +532,15 @@ module sarod_tb;
       fail($sformatf("record carries bunch number %0d, expected %0d", word1[63:56], bunch_number[7:0]));
 
     // Servo, from the bench's registers and the record's peak and validity
-    servo_update(int'(word0[61:56]), word0[63]);
+    servo_update(int'(word0[61:56]), word0[63], strobe.at, strobe.code);
     checks++;
     if (strobe.code !== servo_acc[15:8])
       fail($sformatf("bunch %0d (p* %0d, valid %0d): phase_code 0x%h at its strobe, expected 0x%h",
                      bunch_number, word0[61:56], word0[63], strobe.code, servo_acc[15:8]));
+    if (limits_traffic && records_checked && matched[2] && bunch.k < sustained && bunch.origin == 0 &&
+        limits_rows[2 * (LIMITS_WRITES + bunch.k)] == 16'(bunch.k))
+      expect_equal($sformatf("accumulator after bunch %0d against the limits case", bunch.k), 64'(servo_acc),
+                   64'(limits_rows[2 * (LIMITS_WRITES + bunch.k) + 1]));
     last_peak_index = int'(word0[61:56]);
     last_valid = word0[63];
     last_peaks.delete();
@@ -539,14 +573,50 @@ module sarod_tb;
     bunch_count++;
   endfunction
 
-  function automatic void servo_update(int peak_index, bit valid);
-    int error;
-    int next;
-    if (!(valid && shadow[REG_CONTROL][1])) return;
-    error = ((peak_index % 16) - int'(shadow[REG_SERVO][19:16])) & 15;
-    if (error >= 8) error -= 16;
-    next = servo_acc + int'(shadow[REG_SERVO][7:0]) * (error - servo_error) + int'(shadow[REG_SERVO][15:8]) * error;
-    servo_acc = next < 0 ? 0 : next > 65535 ? 65535 : next;
+  function automatic int hold_acc(int acc, logic [15:0] limits);
+    int low;
+    int high;
+    low = int'(limits[7:0]) << 8;
+    high = (limits[15:8] < limits[7:0] ? int'(limits[7:0]) : int'(limits[15:8])) << 8 | 255;
+    return acc < low ? low : acc > high ? high : acc;
+  endfunction
+
+  function automatic void servo_next(int peak_index, bit valid, logic [15:0] limits, output int acc, output int error);
+    acc = servo_acc;
+    error = servo_error;
+    if (valid && shadow[REG_CONTROL][1]) begin
+      error = ((peak_index % 16) - int'(shadow[REG_SERVO][19:16])) & 15;
+      if (error >= 8) error -= 16;
+      acc = servo_acc + int'(shadow[REG_SERVO][7:0]) * (error - servo_error) + int'(shadow[REG_SERVO][15:8]) * error;
+    end
+    acc = hold_acc(acc, limits);
+  endfunction
+
+  function automatic void servo_update(int peak_index, bit valid, real strobe_at, logic [7:0] code);
+    limits_write_t taken;
+    real           edge_first;
+    real           edge_last;
+    int            acc;
+    int            error;
+    int            acc_new;
+    int            error_new;
+    edge_first = strobe_at - 2.0 * period - 0.01;
+    edge_last = strobe_at - period + 0.01;
+    while (limits_queue.size() != 0 && limits_queue[0].last < edge_first) begin
+      taken = limits_queue.pop_front();
+      limits_in_force = taken.value;
+    end
+    servo_next(peak_index, valid, limits_in_force, acc, error);
+    if (limits_queue.size() != 0 && limits_queue[0].first < edge_last) begin
+      servo_next(peak_index, valid, limits_queue[0].value, acc_new, error_new);
+      if (code === 8'(acc_new >> 8) && code !== 8'(acc >> 8)) begin
+        taken = limits_queue.pop_front();
+        limits_in_force = taken.value;
+        acc = acc_new;
+        error = error_new;
+      end
+    end
+    servo_acc = acc;
     servo_error = error;
   endfunction
 
@@ -560,6 +630,7 @@ module sarod_tb;
       REG_PHASE_INIT: return 32'hFF;
       REG_ALIGN:      return 32'h7F;
       REG_SCRATCH:    return 32'hFFFF_FFFF;
+      REG_PHASE_LIMITS: return 32'hFFFF;
       default:        return 32'h0;
     endcase
   endfunction
@@ -567,9 +638,18 @@ module sarod_tb;
   task automatic reg_write(logic [14:0] address, logic [31:0] data);
     u_spi.write(address, data);
     if (address < REGISTERS && writable(address) != 0) shadow[address] = data & writable(address);
+    if (address == REG_PHASE_LIMITS)
+      limits_queue.push_back('{first: u_spi.last_edge, last: u_spi.last_edge + real'(LIMITS_LANDING) * period,
+                               value: data[15:0]});
     if (address == REG_COMMAND) begin
+      // Loads come only with no bunch in flight, so every earlier limits
+      // write is in force.
       if (data & SERVO_LOAD) begin
-        servo_acc = int'(shadow[REG_PHASE_INIT][7:0]) << 8;
+        while (limits_queue.size() != 0) begin
+          limits_in_force = limits_queue[0].value;
+          limits_queue.pop_front();
+        end
+        servo_acc = hold_acc(int'(shadow[REG_PHASE_INIT][7:0]) << 8, limits_in_force);
         servo_error = 0;
       end
       if (data & CLEAR_COUNTS) begin
@@ -720,6 +800,7 @@ module sarod_tb;
     check_reg(REG_POINTERS, 32'h0, "POINTERS at reset");
     check_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT at reset");
     check_reg(REG_SCRATCH, 32'h0, "SCRATCH at reset");
+    check_reg(REG_PHASE_LIMITS, 32'hFF00, "PHASE_LIMITS at reset");
     expect_equal("phase_code after reset", phase_code, 8'h80);
   endtask
 
@@ -1375,6 +1456,7 @@ module sarod_tb;
     for (int r = 0; r < REGISTERS; r++)
       if (writable(15'(r)) != 0) check_reg(15'(r), (32'h5A5A_5A5A + 32'(r)) & writable(15'(r)), "pattern write");
     reg_write(REG_CONTROL, 32'h0);
+    reg_write(REG_PHASE_LIMITS, 32'hFF00);
 
     // Read-only registers ignore writes, unmapped addresses read 0
     u_spi.write(REG_ID, 32'h0);
@@ -1518,8 +1600,8 @@ module sarod_tb;
   task automatic run_stress();
     int windows [4];
 
-    $readmemh("tests/cases/fit_stress.hex", fit);
-    $readmemh("tests/cases/expect_stress.hex", expect_rows);
+    $readmemh("build/eco1/src/tests/cases/fit_stress.hex", fit);
+    $readmemh("build/eco1/src/tests/cases/expect_stress.hex", expect_rows);
     index_expectations("expect_stress.hex");
     chip_reset(8);
     program_case_registers();
@@ -2007,15 +2089,202 @@ module sarod_tb;
     name_new_windows();
   endtask
 
+  // PHASE CODE LIMITS
+  // The case drift with PHASE_LIMITS narrowed, as the limits case gives it:
+  // the code runs onto CODE_MAX and then CODE_MIN and stays there, limits
+  // are written while the code lies outside them (before an empty bunch and
+  // before an updating one), CODE_MIN goes above CODE_MAX, and the reset
+  // value releases the code. Each write is released LIMITS_RELEASE cycles
+  // after the strobe of the bunch before the one that must take it, far
+  // from any accumulator write.
+  localparam int LIMITS_RELEASE = 40;
+
+  task automatic limits_write_between(int strobe_index, logic [31:0] value);
+    wait (strobe_count >= strobe_index - 3);
+    held_write(REG_PHASE_LIMITS, value);
+    wait (strobe_count >= strobe_index);
+    expect_true($sformatf("bench late for the limits write 0x%h", value[15:0]),
+                $realtime - strobe_rise < real'(LIMITS_RELEASE) * period);
+    if (strobe_rise + real'(LIMITS_RELEASE) * period > $realtime)
+      #(strobe_rise + real'(LIMITS_RELEASE) * period - $realtime);
+    release_frame();
+    check_reg(REG_PHASE, {24'h0, held_code}, $sformatf("PHASE right after the limits write 0x%h", value[15:0]), 32'hFF);
+    check_reg(REG_PHASE_LIMITS, value & 32'hFFFF, "PHASE_LIMITS in traffic");
+  endtask
+
+  // LIMITS WRITE MEETING A BUNCH'S EDGE
+  // Each step loads 0x80 with wide limits and releases a write of CODE_MIN
+  // 0xA0 one cycle later against its bunch than the step before. A bunch
+  // moves the accumulator by less than 0x2000, so the strobe shows 0xA0
+  // exactly when the bunch took the new limits. The first step releases the
+  // write long after the strobe and measures the trigger to strobe time.
+  // The case's KP is a multiple of 4 with bit 7 set, so the sweep runs with
+  // an odd KP below 0x80 to reach those bits of the gain products.
+  localparam int          SWEEP_STEPS = 14;
+  localparam int          SWEEP_EARLY = 12;  // cycles before the strobe of the first step
+  localparam logic [31:0] SWEEP_SERVO = 32'h5_3C4B;
+
+  task automatic limits_sweep();
+    int     k;
+    longint origin;
+    real    rise;
+    real    release_at;
+    int     strobe_after;
+    int     ahead [$];
+    bit     taken [$];
+    int     new_steps;
+
+    reg_write(REG_PHASE_INIT, 32'h80);
+    reg_write(REG_SERVO, SWEEP_SERVO);
+    strobe_after = 400;
+    for (int step = 0; step <= SWEEP_STEPS; step++) begin
+      reg_write(REG_PHASE_LIMITS, 32'hFF00);
+      reg_write(REG_COMMAND, SERVO_LOAD);
+      held_write(REG_PHASE_LIMITS, 32'hFFA0);
+      next_trigger(60, k, origin);
+      fork
+        fire(k, origin, TAKEN);
+      join_none
+      @(posedge trigger);
+      rise = $realtime;
+      #(real'(step == 0 ? strobe_after : strobe_after - SWEEP_EARLY + step - 1) * period);
+      release_at = $realtime;
+      release_frame();
+      wait_drain();
+      if (step == 0) begin
+        expect_true("a limits write released after the strobe was taken by its bunch", held_code != 8'hA0);
+        strobe_after = int'((strobe_rise - rise) / period);
+      end else begin
+        ahead.push_back(int'($floor((strobe_rise - release_at) / period + 0.5)));
+        taken.push_back(held_code == 8'hA0);
+        $display("limits write %0d cycles before the strobe: new limits %0s", ahead[$],
+                 taken[$] ? "taken" : "not taken");
+      end
+    end
+
+    // Taken while early enough, then never again
+    foreach (ahead[i])
+      foreach (ahead[j])
+        if (ahead[i] > ahead[j] && !taken[i] && taken[j])
+          fail($sformatf("a limits write %0d cycles before the strobe was not taken, one %0d cycles before was",
+                         ahead[i], ahead[j]));
+    new_steps = 0;
+    foreach (taken[i]) new_steps += int'(taken[i]);
+    expect_true("no step of the sweep took the new limits", new_steps != 0);
+    expect_true("every step of the sweep took the new limits", new_steps != taken.size());
+
+    // The write that missed its bunch acts from the next one
+    fire_run(1);
+    wait_drain();
+    expect_true($sformatf("code 0x%h of the bunch after a limits write that missed its predecessor, below 0xA0", held_code),
+                held_code >= 8'hA0);
+    reg_write(REG_PHASE_LIMITS, 32'hFF00);
+    fire_run(3);
+    wait_drain();
+  endtask
+
+  task automatic run_limits();
+    logic [31:0] value;
+    int          first_strobe;
+    bit          done;
+
+    // Limits in the first frame after the reset release
+    chip_reset(8, 0);
+    #(2.0 * period);
+    reg_write(REG_PHASE_LIMITS, {16'hFFFF, limits_rows[1]});
+    check_reg(REG_PHASE_LIMITS, {16'h0, limits_rows[1]}, "PHASE_LIMITS written in the first frame after reset");
+    check_reg(REG_PHASE, 32'h80, "PHASE after the first limits write");
+
+    // Loads held to the limits
+    reg_write(REG_PHASE_INIT, 32'h20);
+    reg_write(REG_COMMAND, SERVO_LOAD);
+    check_reg(REG_PHASE, 32'(servo_acc >> 8), "PHASE after SERVO_LOAD below CODE_MIN", 32'hFF);
+    expect_equal("load below CODE_MIN", 64'(servo_acc), 64'({limits_rows[1][7:0], 8'h00}));
+    program_case_registers();
+    check_reg(REG_PHASE, 32'(servo_acc >> 8), "PHASE after SERVO_LOAD above CODE_MAX", 32'hFF);
+    expect_equal("load above CODE_MAX", 64'(servo_acc), 64'({limits_rows[1][15:8], 8'hFF}));
+    expect_equal("phase_code after loads, before any strobe", phase_code, 8'h80);
+
+    // Case drift with limits written in traffic
+    load_set_quietly(0);
+
+    // Resync with both ADC clocks stopped, busy until the ports restart
+    u_adc_a.running = 0;
+    u_adc_b.running = 0;
+    reg_write(REG_COMMAND, ADC_RESYNC);
+    cycles(40);
+    check_reg(REG_STATUS, 32'(1 << RESYNC_BUSY), "STATUS.RESYNC_BUSY after a resync with both ADC clocks stopped",
+              32'(1 << RESYNC_BUSY));
+    u_adc_a.running = 1;
+    u_adc_b.running = 1;
+    wait_status(RESYNC_BUSY, 0, 400, "resync once the ADC clocks run again");
+    reg_write(REG_CONTROL, ENABLE | SERVO_ENABLE);
+    begin_stream();
+    limits_traffic = 1;
+    first_strobe = strobe_count;
+    done = 0;
+    fork
+      begin
+        for (int k = 0; k < sustained; k++) fire(k, 0, TAKEN);
+        done = 1;
+      end
+    join_none
+    for (int i = 1; i < LIMITS_WRITES; i++)
+      limits_write_between(first_strobe + int'(limits_rows[2 * i]), {16'h0, limits_rows[2 * i + 1]});
+    wait (done);
+    wait_drain();
+    limits_traffic = 0;
+    check_counters("after the limits drift");
+    check_last_bunch("after the limits drift");
+
+    limits_sweep();
+    check_last_bunch("after the limits sweep");
+
+    // Read-only registers keep their value under a write of its inverse
+    foreach (READ_ONLY[i]) begin
+      reg_read(READ_ONLY[i], value);
+      u_spi.write(READ_ONLY[i], ~value);
+      check_reg(READ_ONLY[i], value, "read-only register after a write of its inverse");
+    end
+
+    // SCRATCH, PHASE_LIMITS and the unmapped addresses beside them
+    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
+    reg_write(REG_PHASE_LIMITS, 32'h0);
+    check_reg(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH after a PHASE_LIMITS write");
+    check_reg(REG_PHASE_LIMITS, 32'h0, "PHASE_LIMITS after writes of it and SCRATCH");
+    reg_write(REG_PHASE_LIMITS, 32'hFFFF_FFFF);
+    reg_write(REG_SCRATCH, 32'h0);
+    check_reg(REG_PHASE_LIMITS, 32'hFFFF, "PHASE_LIMITS after a SCRATCH write");
+    foreach (BESIDE_LIMITS[i]) begin
+      u_spi.write(BESIDE_LIMITS[i], 32'h1234_5678);
+      check_reg(BESIDE_LIMITS[i], 32'h0, "unmapped address beside PHASE_LIMITS");
+    end
+    check_reg(REG_PHASE_LIMITS, 32'hFFFF, "PHASE_LIMITS after writes beside it");
+    check_reg(REG_SCRATCH, 32'h0, "SCRATCH after writes beside PHASE_LIMITS");
+    check_last_bunch("after the register writes");
+
+    // Chip reset while a bunch is in flight clears the limits
+    fork
+      fire_run(1);
+    join_none
+    wait (pending.size() != 0);
+    cycles(60);
+    chip_reset(4, 0);
+    #(2.0 * period);
+    check_reg(REG_PHASE_LIMITS, 32'hFF00, "PHASE_LIMITS in the first frame after a reset in traffic");
+    check_registers_at_reset();
+  endtask
+
   // CASE FILES
   task automatic load_cases();
-    $readmemh("tests/cases/params.hex", params);
-    $readmemh("tests/cases/triggers.hex", trigger_at);
-    $readmemh("tests/cases/accept.hex", accept);
-    $readmemh("tests/cases/templates.hex", templates);
-    $readmemh("tests/cases/fit.hex", fit);
-    $readmemh("tests/cases/expect.hex", expect_rows);
-    $readmemh("tests/cases/ring.hex", ring_rows);
+    $readmemh("build/eco1/src/tests/cases/params.hex", params);
+    $readmemh("build/eco1/src/tests/cases/triggers.hex", trigger_at);
+    $readmemh("build/eco1/src/tests/cases/accept.hex", accept);
+    $readmemh("build/eco1/src/tests/cases/templates.hex", templates);
+    $readmemh("build/eco1/src/tests/cases/fit.hex", fit);
+    $readmemh("build/eco1/src/tests/cases/expect.hex", expect_rows);
+    $readmemh("build/eco1/src/tests/cases/ring.hex", ring_rows);
+    $readmemh("build/eco1/src/tests/cases/limits.hex", limits_rows);
     case_threshold  = params[1];
     case_servo      = params[2] & 32'hFF | (params[3] & 32'hFF) << 8 | (params[4] & 32'hF) << 16;
     case_phase_init = params[5][7:0];
@@ -2107,6 +2376,7 @@ module sarod_tb;
       "stress":    run_stress();
       "ports":     run_ports();
       "scan":      run_scan();
+      "limits":    run_limits();
       default:     fail($sformatf("no run named %s", test));
     endcase
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index f94a2e2..b69d620 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -105,6 +105,44 @@ The generator requires, for each offset from -1 to 1, that at least a
 quarter of the sustained bunches have such a term in set 0 and that both
 limits of ``sat14`` occur, and prints both counts.
 
+Phase code limits
+-----------------
+
+``limits.hex`` runs the sustained triggers through the servo with
+``PHASE_LIMITS`` changed between bunches, at set 0 and offset 0, starting
+from a load of ``PHASE_INIT`` held to the first limits. Each write is taken
+from the bunch that the file names:
+
+.. list-table::
+   :header-rows: 1
+
+   * - First bunch
+     - ``PHASE_LIMITS``
+     - What it shows
+   * - 0
+     - 0xB050
+     - the load of 0xE0 held at ``CODE_MAX``
+   * - 9
+     - 0x9850
+     - the code at 0xAD, outside, brought to 0x98 by an empty bunch
+   * - 40
+     - 0x9868
+     - the code on ``CODE_MIN`` 0x50, outside, brought to 0x68 by an
+       updating bunch
+   * - 44
+     - 0x30A0
+     - ``CODE_MIN`` above ``CODE_MAX``, the code held at 0xA0
+   * - 48
+     - 0xFF00
+     - the reset value, which releases the code
+
+The generator requires that every write of the table holds the codes of its
+bunches, that each write after the first finds the code outside and
+brings it onto a limit, that bunch 9 is invalid, and that each limit of the
+first three writes holds the code for at least three bunches in a row. It
+also requires ``CODE_MAX`` to be reached before ``CODE_MIN`` and the code
+to fall below 0xA0 after the release.
+
 Formats
 -------
 
@@ -144,6 +182,9 @@ given.
    * - ``ring.hex``
      - ``TRIGGERS`` x 80
      - ``k d t word``
+   * - ``limits.hex``
+     - 5 + ``SUSTAINED``
+     - ``k value``
 
 ``adc_stream.hex``. Line n is the 48-bit sample n with ``x_0`` in bits 11
 to 0, ``x_1`` in 23 to 12, ``x_2`` in 35 to 24 and ``x_3`` in 47 to 36, each
@@ -158,6 +199,10 @@ the ADC pins. The window of trigger k starts at sample
 ``triggers[k] - PRETRIGGER + d``, where the offset d is -1, 0 or 1 because
 the interface specification leaves the start known to within one sample.
 
+``limits.hex``. The first five lines give each ``PHASE_LIMITS`` write as
+the first bunch k that takes it and the 16-bit register value. Line 5 + k
+then holds k and the 16-bit ``acc`` after sustained bunch k.
+
 ``accept.hex``. Line k is 1 if trigger k must be accepted and 0 if it must
 be dropped and counted in ``OVERRUN_COUNT``.
 
diff --git a/tests/cases/limits.hex b/tests/cases/limits.hex
new file mode 100644
index 0000000..437e583
--- /dev/null
+++ b/tests/cases/limits.hex
@@ -0,0 +1,62 @@
+0000 b050
+0009 9850
+0028 9868
+002c 30a0
+0030 ff00
+0000 b0ff
+0001 b0ff
+0002 b0ff
+0003 b0ff
+0004 b0ff
+0005 b0ff
+0006 b0ff
+0007 b0ff
+0008 ad7b
+0009 98ff
+000a 98ff
+000b 93c8
+000c 98ff
+000d 98ff
+000e 98ff
+000f 962f
+0010 98ff
+0011 98ff
+0012 98ff
+0013 98ff
+0014 98ff
+0015 98ff
+0016 98ff
+0017 98ff
+0018 867b
+0019 7e83
+001a 768b
+001b 6e93
+001c 669b
+001d 5ea3
+001e 56ab
+001f 5000
+0020 5000
+0021 5000
+0022 5000
+0023 5000
+0024 5000
+0025 5000
+0026 5000
+0027 5000
+0028 6800
+0029 6800
+002a 6800
+002b 6800
+002c a000
+002d a000
+002e a000
+002f a000
+0030 9808
+0031 9010
+0032 8818
+0033 8020
+0034 7828
+0035 7030
+0036 6838
+0037 6040
+0038 5848
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 53431c1..d61cd26 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -15,7 +15,7 @@ import sarod_model as model  # noqa: E402
 
 CASES = os.path.join(HERE, "cases")
 FILES = ("adc_stream.hex", "triggers.hex", "accept.hex", "templates.hex", "fit.hex",
-         "params.hex", "expect.hex", "ring.hex", "fit_stress.hex", "expect_stress.hex")
+         "params.hex", "expect.hex", "ring.hex", "fit_stress.hex", "expect_stress.hex", "limits.hex")
 
 SEED = 4117
 OFFSETS = range(-2, 3)
@@ -50,6 +50,14 @@ CONSTANT_LIMIT = (1 << (model.CONSTANT_BITS - 1)) - 1
 CARRY_BIT = 7               # the low product bit whose carry the search puts across bit 16
 CARRY_SEARCH = 8192         # steps of the search for one term
 
+# PHASE CODE LIMITS
+# PHASE_LIMITS over the sustained bunches at set 0 and offset 0, as (first
+# bunch that takes it, value). The first is written before the servo load.
+# Bunch 9 is empty and bunch 40 drifts down, so both bring a code that lies
+# outside the new limits inside them. 0x30A0 has CODE_MIN above CODE_MAX.
+LIMITS_WRITES = ((0, 0xB050), (9, 0x9850), (40, 0x9868), (44, 0x30A0), (48, 0xFF00))
+LIMITS_HOLD = 3             # bunches on each limit, at least
+
 # SCHEDULE
 RANDOM_SECTION = 16
 SPECIALS = {3: "clip", 5: "weak", 7: "spike", 9: "empty", 11: "near", 13: "marginal", 14: "dead"}
@@ -293,6 +301,58 @@ def servo_track(bunches, results, s, d):
     return codes
 
 
+def limits_track(bunches, results, sustained):
+    limits = dict(LIMITS_WRITES)
+    state = model.servo_load(PHASE_INIT, limits[0])
+    track = []
+    for k in range(sustained):
+        register = max(first for first in limits if first <= k)
+        result = results[k][0, 0]
+        before = state[0]
+        state = model.servo_step(state, result.peak_index, result.valid, 1, KP, KI, TARGET, limits[register])
+        track.append((k, limits[register], before, state[0], result.valid))
+    return track
+
+
+def check_limits(track):
+    def runs_at(code):
+        best = length = 0
+        for _, _, _, acc, _ in track:
+            length = length + 1 if acc >> 8 == code else 0
+            best = max(best, length)
+        return best
+
+    writes = dict(LIMITS_WRITES)
+    for first, value in LIMITS_WRITES:
+        low, high = model.code_limits(value)
+        held = [acc for k, limits, _, acc, _ in track if limits == value]
+        require(all(low <= acc <= high for acc in held), "limits", hex(value), "not held")
+        if first == 0 or value == model.LIMITS_RESET:
+            continue
+        _, _, before, after, valid = track[first]
+        require(not low <= before <= high, "code", hex(before >> 8), "already inside", hex(value))
+        require(after in (low, high), "bunch", first, "did not come to a limit of", hex(value))
+    require(not track[9][4], "bunch 9 is not invalid")
+    for value in (0xB050, 0x9850, 0x9868):
+        low, high = model.code_limits(value)
+        for code in {low >> 8, high >> 8}:
+            require(runs_at(code) >= LIMITS_HOLD, "code", hex(code), "held fewer than", LIMITS_HOLD, "bunches")
+    low, high = model.code_limits(0x30A0)
+    require(low >> 8 == high >> 8 == 0xA0 and runs_at(0xA0) >= LIMITS_HOLD, "CODE_MIN above CODE_MAX not held")
+    release = max(writes)
+    require(track[release][3] >> 8 < 0xA0 and track[-1][3] >> 8 < track[release][3] >> 8,
+            "the code is not released after the reset limits")
+    maximum = [k for k, limits, _, acc, _ in track if acc == model.code_limits(limits)[1]]
+    minimum = [k for k, limits, _, acc, _ in track if acc == model.code_limits(limits)[0]]
+    require(maximum and minimum and max(maximum) < min(minimum), "CODE_MAX is not reached before CODE_MIN")
+
+
+def limits_lines(track):
+    lines = [f"{first:04x} {value:04x}" for first, value in LIMITS_WRITES]
+    lines += [f"{k:04x} {acc:04x}" for k, _, _, acc, _ in track]
+    return lines
+
+
 # STRESS CONSTANTS
 # A second fit image drives the fit into sat14 at both limits and puts the
 # low bits of its products just under a multiple of 65536, where a wrong
@@ -440,6 +500,10 @@ def write_cases(folder):
 
     write_lines(folder, "expect.hex", expect_lines(results))
 
+    track = limits_track(bunches, results, sustained)
+    check_limits(track)
+    write_lines(folder, "limits.hex", limits_lines(track))
+
     ring = []
     for k, bunch in enumerate(bunches):
         for d in OFFSETS:
