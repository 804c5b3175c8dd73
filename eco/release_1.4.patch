--- a/rtl/pte_regs.sv
+++ b/rtl/pte_regs.sv
@@ -83,7 +83,8 @@
 );
 
   localparam int ESTIMATOR_ENTRIES = 24;
-  localparam logic [31:0] PARAMS = 32'((holdover_depth(CHANNELS) << 8) | CHANNELS);
+  localparam logic [7:0] REVISION = 8'h14;
+  localparam logic [31:0] PARAMS = {8'd0, REVISION, 16'((holdover_depth(CHANNELS) << 8) | CHANNELS)};
   localparam logic [31:0] IRQ_BITS = 32'h01FF_3F03;
 
   // Word offsets of the global registers
--- a/model/pte_model.py
+++ b/model/pte_model.py
@@ -22,6 +22,9 @@
 OKAY = 0
 SLVERR = 2
 
+# PARAMS bits 23:16, major and minor release
+REVISION = 0x14
+
 # IRQ_STATUS bits
 IRQ_VALID_FELL = 0
 IRQ_CONVERGED_ROSE = 1
@@ -727,7 +730,7 @@
         if address == 0x0000:
             return OKAY, 0x50544531
         if address == 0x0004:
-            return OKAY, self.channels_count | (self.holdover.depth << 8)
+            return OKAY, REVISION << 16 | wrap(self.holdover.depth << 8, 16) | self.channels_count
         if address in RW_REGISTERS:
             return OKAY, self.registers[address]
         fixed = {
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -220,7 +220,7 @@
 def test_register_map_responses():
     top = model.Pte()
     assert top.read(0, 0x0000) == (model.OKAY, 0x50544531)
-    assert top.read(0, 0x0004) == (model.OKAY, 0x10002)
+    assert top.read(0, 0x0004) == (model.OKAY, 0x00140002)
     assert top.write(0, 0x0000, 1) == model.SLVERR
     assert top.read(0, 0x002C) == (model.SLVERR, 0)
     assert top.read(0, 0x1000 + 16 * 24) == (model.SLVERR, 0)
@@ -234,6 +234,23 @@
     assert top.read(0, 0x021C) == (model.OKAY, None)
 
 
+def test_params_revision():
+    top = model.Pte()
+    assert top.read(0, 0x0004) == (model.OKAY, 0x00140002)
+    assert top.read(0, 0x0004)[1] >> 16 & 0xFF == model.REVISION == 0x14
+
+    # D = 128 and 85 fit bits 15:8 whole
+    assert model.Pte(4).read(0, 0x0004) == (model.OKAY, 0x00148004)
+    assert model.Pte(6).read(0, 0x0004) == (model.OKAY, 0x00145506)
+
+    # writes are refused and change nothing, before and after a core reset
+    for data in (0, 0xFFFFFFFF, 0x00010002):
+        assert top.write(0, 0x0004, data) == model.SLVERR
+        assert top.read(0, 0x0004) == (model.OKAY, 0x00140002)
+    top.reset_core()
+    assert top.read(0, 0x0004) == (model.OKAY, 0x00140002)
+
+
 # ------------------------------------------------------------------------
 # Record drop interrupt
 # ------------------------------------------------------------------------
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -42,6 +42,8 @@
 REGION_ALL = 0x3F
 REGION_IDLE = 0x38
 
+PARAMS = 0x0004
+
 SELECT_ESTIMATOR = 0x0
 SELECT_HOLDOVER = 0x2
 
@@ -1740,6 +1742,7 @@
     case.control_mark = 0
     case.reschedule_records(cut, release + 3 * TS)
     case.time = release
+    case.read(PARAMS)
     case.read(0x0000)
     for address in (0x0008, channel_register(0, 0x04), channel_register(1, 0x08), channel_register(1, 0x00)):
         case.read(address)
@@ -1769,13 +1772,20 @@
     # An access offered later in the pulse waits for the release.
     cuts = [(1, False, 0x0040, 0x1234), (1, True, channel_register(1, 0x04), 0x00C0FFEE),
             (2, False, 0x0060, 0x13), (2, True, 0x0084, 0xA5),
-            (1, False, 0x0000, None), (1, True, 0x0004, None),
+            (1, False, 0x0000, None), (1, True, PARAMS, None),
             (2, False, channel_register(0, 0x08), None), (2, True, 0x0044, None),
-            (3, False, 0x0048, 0x0077), (3, True, 0x0000, None)]
+            (3, False, 0x0048, 0x0077), (3, True, 0x0000, None),
+            (2, False, PARAMS, None), (1, False, PARAMS, 0xFFFFFFFF), (2, True, PARAMS, 0x00010002),
+            (3, False, PARAMS, None)]
     for number, (edge, late, address, data) in enumerate(cuts):
         case.reset_edge(edge, late, address, data, hold=12 + 3 * number)
         case.read(address, late=number % 2 == 1)
 
+    # writes of PARAMS are refused and change nothing
+    for data in (0x00000000, 0xFFFFFFFF, 0x00010002):
+        case.write(PARAMS, data)
+        case.read(PARAMS)
+
     # The same with records and line words running, the pin falling and
     # rising from 1 ps after a core_clk edge to 1 ps before the next
     case.write(0x0040, 0x2222)
@@ -1787,7 +1797,8 @@
               (2, False, 1, -1, 0x0044, None), (2, True, 1, 1, 0x0014, 0x00FF0000),
               (2, False, -1, -1, 0x0008, None), (2, True, -1, 1, 0x00A0, 0x0102),
               (1, False, 267, 800, channel_register(1, 0x0C), None), (2, True, 800, 267, 0x0048, 0x0055),
-              (3, False, -1, -1, 0x0040, None), (3, True, 1, 1, 0x0060, 0x0013)]
+              (3, False, -1, -1, 0x0040, None), (3, True, 1, 1, 0x0060, 0x0013),
+              (1, True, -1, 1, PARAMS, None), (3, True, 267, 800, PARAMS, None)]
     for number, (edge, late, fall, rise, address, data) in enumerate(points):
         case.reset_edge(edge, late, address, data, hold=10 + 2 * number, fall=fall, rise=rise)
         case.read(address, late=number % 2 == 0)
@@ -1817,6 +1828,7 @@
     case.ts_at(first + 200)
     case.emit("reset", argument=AXI_RESET, a=30, b=1, c=estimator_address(5, 1))
     case.time += 30 * CORE
+    case.read(PARAMS)
     case.read(0x0000)
     case.read(channel_register(0, 0x04))
     case.read(estimator_address(2, 0))
@@ -1842,7 +1854,8 @@
     points = [(1, False, 1, -1, 0x0054), (2, True, -1, 1, channel_register(0, 0x04)),
               (0, False, -1, -1, 0x0054), (0, True, 1, 1, channel_register(0, 0x04)),
               (1, True, 1, -1, channel_register(1, 0x00)), (2, False, -1, 1, 0x0000),
-              (0, False, 267, 800, 0x0054), (2, True, 800, 267, 0x0004)]
+              (0, False, 267, 800, 0x0054), (2, True, 800, 267, PARAMS),
+              (1, False, 1, 1, PARAMS), (0, True, -1, -1, PARAMS)]
     for number, (offer, late, fall, rise, address) in enumerate(points):
         hold = 6 + number
         case.emit("reset", argument=AXI_RESET | (int(late) << 8), a=pulse_timing(hold, fall, rise),
@@ -1877,6 +1890,8 @@
     release = case.time + hold * CORE + 700 * PS
     case.emit("reset", argument=TS_RESET, a=hold, b=0, c=0)
     case.reschedule_records(cut, release + 3 * TS)
+    case.time = release
+    case.read(PARAMS)
     case.ts_wait()
     case.drain()
     case.wait(200)
@@ -1897,6 +1912,8 @@
     hold = 10
     case.emit("reset", argument=TS_RESET, a=hold, b=0, c=0)
     case.reschedule_records(first + 20, case.time + hold * CORE + 5 * TS)
+    case.time += hold * CORE
+    case.read(PARAMS)
     case.ts_wait()
     case.end()
     return case
@@ -1936,6 +1953,7 @@
     maybe = replay(case, at_reset.copy(), pre)
     case.control_check(slack=len(maybe) + 6, choices=[emitted + maybe])
     case.time = release
+    case.read(PARAMS)
     case.read(0x0000)
     case.ts_wait()
     case.drain()
