--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -23,13 +23,14 @@
     "LANE_LOW_OF_TAG": 0x12, "EXPECT_SAME_LANE": 0x13, "EXPECT_NOT_STARTED": 0x14, "WAIT_DONE": 0x15,
     "WATCHDOG": 0x16, "EXPECT_OTHER_LANE": 0x17, "WAIT_FILLS": 0x18, "AXI_HOLD": 0x19, "EXPECT_CREDITLESS": 0x1A, "EXPECT_ACCEPTED": 0x1B,
     "EXPECT_LATENCY": 0x1C, "TEST_MODE": 0x1D, "EXPECT_READY_EDGE": 0x1E, "WAIT_ACLK": 0x1F,
-    "EXPECT_READY_FALL": 0x20, "MARK_BEATS": 0x21, "EXPECT_CREDIT_DELAYS": 0x22,
+    "EXPECT_READY_FALL": 0x20, "MARK_BEATS": 0x21, "EXPECT_CREDIT_DELAYS": 0x22, "AXI_READ_BESIDE": 0x23,
 }
 
 REG_ID = 0x000
 REG_STATUS = 0x004
 REG_CONTROL = 0x008
-ID_VALUE = 0x444D4D01
+ID_VALUE = 0x444D4D02
+STATUS_ERRORS = 0x40
 OKAY = 0
 SLVERR = 2
 
@@ -49,6 +50,20 @@
 READY_FALL_EDGE = 4
 COUNTER_CLEAR_EDGE = 4
 
+# an orphan beat 1 on the north port in cycle f, with the fill buffer empty, is checked in cycle
+# f + 2, and its registered event is counted at the edge that ends cycle f + 3, four edges after the
+# one that drove the beat
+ORPHAN_COUNT_EDGE = 4
+
+# AXI read flags: the count may be one more, and STATUS[6] must agree with the counters as last read
+READ_EITHER = 1 << 12
+READ_SUMMARY = 1 << 13
+
+
+def taken_edge(aclk_offset):
+    """Edges from a command, aclk_offset edges after an s_axi_aclk edge, to the edge that takes its access."""
+    return 2 + aclk_offset % 2
+
 
 def reg_format(k):
     return 0x040 + 4 * k
@@ -198,11 +213,19 @@
         if wait:
             self.command("WAIT_AXI")
 
-    def axi_read(self, addr, expect, mask=0xFFFFFFFF, resp=OKAY, wait=True, stall=0):
-        self.command("AXI_READ", addr, expect, mask, resp | (stall << 16))
+    def axi_read(self, addr, expect, mask=0xFFFFFFFF, resp=OKAY, wait=True, stall=0, flags=0):
+        self.command("AXI_READ", addr, expect, mask, resp | (stall << 16) | flags)
         if wait:
             self.command("WAIT_AXI")
 
+    def read_beside(self, addr, expect, mask=0xFFFFFFFF, delay=0, flags=0):
+        """A read presented with the next write, delay s_axi_aclk cycles after it."""
+        self.command("AXI_READ_BESIDE", addr, expect, mask, delay | flags)
+
+    def summary(self, mask=STATUS_ERRORS, wait=True, stall=0):
+        value = STATUS_ERRORS if any(self.errors) else 0
+        self.axi_read(REG_STATUS, value, mask, wait=wait, stall=stall)
+
     def check_errors(self, bench_counted=False):
         """bench_counted adds the forced fill beats that the bench saw with and without credit."""
         for k in range(8):
@@ -213,6 +236,9 @@
                 flags = 1 << 9
             self.command("AXI_READ", reg_errors(k), min(self.errors[k], 0xFFFF), 0xFFFFFFFF, OKAY | flags)
             self.command("WAIT_AXI")
+        self.axi_read(REG_STATUS, 0, 0, flags=READ_SUMMARY)
+        if not bench_counted:
+            self.summary()
 
     def set_format(self, k, widths):
         self.axi_write(reg_format(k), dm.pack_widths(widths))
@@ -664,6 +690,7 @@
     # identification, reset values and responses
     case.axi_read(REG_ID, ID_VALUE)
     case.axi_read(REG_STATUS, 0, 0x3F)
+    case.axi_read(REG_STATUS, 0)
     case.axi_read(REG_CONTROL, 0)
     for k in range(16):
         case.axi_read(reg_format(k), dm.RESET_FORMAT)
@@ -731,10 +758,118 @@
     case.axi_write(REG_CONTROL, 1)
     case.check_errors()
     case.axi_read(REG_CONTROL, 0)
+    error_summary(case)
     case.finish()
     return case
 
 
+def error_summary(case):
+    rng = case.rng
+    widths = dm.unpack_widths(dm.RESET_FORMAT)
+    low = (1 << 512) - 1
+    junk = rng.getrandbits(512)
+    orphan_slots = iter(range(80, 128))
+
+    def orphan():
+        case.fill_beat(next(orphan_slots), 1, junk)
+        case.errors[dm.ERROR_ORPHAN_BEAT] += 1
+
+    # each class of event alone, from a clear, counted once and then twice; the creditless beat is
+    # the third of three beats in consecutive cycles
+    for slot in range(64, 68):
+        case.fill(slot, case.block(widths))
+    case.wait_fills()
+    case.set_format(12, [15, 15, 15, 15, 15])
+
+    def creditless():
+        block = case.block(widths)
+        case.fill_beat(68, 0, block & low, force=True)
+        case.fill_beat(68, 1, block >> 512, force=True)
+        case.fill_beat(69, 0, junk, force=True)
+        case.slots[68] = block
+        case.errors[dm.ERROR_FILL_CREDIT] += 1
+
+    causes = [
+        (dm.ERROR_MALFORMED, lambda: case.request(slot=64, fmt=12, level=4)),
+        (dm.ERROR_LEVEL, lambda: case.request(slot=65, level=6)),
+        (dm.ERROR_PRODUCE_EDGE, lambda: case.request(slot=66, level=3, produce=1, produce_edge=3)),
+        (dm.ERROR_CONSUME_EDGE, lambda: case.request(slot=67, level=3, consume=1, consume_edge=3)),
+        (dm.ERROR_FILL_CREDIT, creditless),
+        (dm.ERROR_ORPHAN_BEAT, orphan),
+        (dm.ERROR_MISMATCH, lambda: case.request(slot=64, level=2, consume=1, consume_edge=1)),
+        (dm.ERROR_EMPTY_SLOT, lambda: case.request(slot=70, level=0)),
+    ]
+    for k, cause in causes:
+        case.axi_write(REG_CONTROL, 1)
+        case.axi_read(REG_STATUS, 0)
+        for count in (1, 2):
+            cause()
+            case.wait_idle()
+            assert case.errors == [count if n == k else 0 for n in range(8)], (k, case.errors)
+            case.axi_read(REG_STATUS, STATUS_ERRORS)
+            case.check_errors()
+    case.axi_write(REG_CONTROL, 1)
+    case.axi_read(REG_STATUS, 0)
+
+    # reads whose address is taken d edges after the edge that counts an orphan beat; at d = -1
+    # and 0 the read may or may not see it
+    for register, value in ((reg_errors(dm.ERROR_ORPHAN_BEAT), 1), (REG_STATUS, STATUS_ERRORS)):
+        for beat, wait in ((0, 0), (1, 0), (0, 1), (1, 2), (0, 3), (1, 4)):
+            d = wait + taken_edge(beat + wait) - ORPHAN_COUNT_EDGE
+            case.axi_write(REG_CONTROL, 1)
+            case.command("WAIT_ACLK")
+            case.wait(beat)
+            orphan()
+            case.wait(wait)
+            if d < -1:
+                case.axi_read(register, 0, wait=False)
+            elif d > 0:
+                case.axi_read(register, value, wait=False)
+            elif register == REG_STATUS:
+                case.axi_read(register, 0, ~STATUS_ERRORS & 0xFFFFFFFF, wait=False)
+            else:
+                case.axi_read(register, 0, flags=READ_EITHER, wait=False)
+            case.command("WAIT_AXI")
+            case.wait_fills()
+            case.axi_read(REG_STATUS, STATUS_ERRORS)
+
+    # an orphan counted d edges after the edge that takes a clear: the clear acts in the core cycle
+    # after that edge and keeps the events counted at its end (d = 1)
+    for first, beat, wait in (("beat", 0, 3), ("beat", 1, 2), ("beat", 0, 1), ("beat", 1, 0),
+                              ("clear", 0, 0), ("clear", 1, 0)):
+        orphan()
+        case.wait_fills()
+        case.command("WAIT_ACLK")
+        if first == "beat":
+            case.wait(beat)
+            orphan()
+            case.wait(wait)
+            case.axi_write(REG_CONTROL, 1, wait=False)
+            d = ORPHAN_COUNT_EDGE - wait - taken_edge(beat + wait)
+        else:
+            case.axi_write(REG_CONTROL, 1, wait=False)
+            case.wait(beat)
+            orphan()
+            d = beat + ORPHAN_COUNT_EDGE - taken_edge(0)
+        case.errors = [0] * 8
+        case.errors[dm.ERROR_ORPHAN_BEAT] = 1 if d >= 1 else 0
+        case.command("WAIT_AXI")
+        case.wait_fills()
+        case.check_errors()
+        case.axi_read(REG_STATUS, STATUS_ERRORS if d >= 1 else 0)
+
+    # reads beside a clear: the read whose address is taken with the write still sees the counts,
+    # and the next one sees them cleared
+    for register, value in ((reg_errors(dm.ERROR_ORPHAN_BEAT), 1), (REG_STATUS, STATUS_ERRORS)):
+        for delay in (0, 1, 2):
+            case.axi_write(REG_CONTROL, 1)
+            orphan()
+            case.wait_fills()
+            case.read_beside(register, value if delay == 0 else 0, delay=delay)
+            case.axi_write(REG_CONTROL, 1)
+            case.axi_read(REG_STATUS, 0)
+
+
 def formats():
     case = Case("formats", 808)
     case.start()
@@ -830,6 +965,7 @@
         case.core_reset_model()
         case.wait(10)
         case.axi_read(REG_STATUS, 0x20, 0x20)
+        case.axi_read(REG_STATUS, 0x20, 0x60)
         case.command("AXI_HOLD")
         case.request(slot=3, fmt=2, level=5)
         case.axi_read(reg_format(2), case.table[2], wait=False)
@@ -869,13 +1005,25 @@
     case.request(slot=2, fmt=2, level=4)
     case.wait_idle()
 
-    # back to functional mode through an ordinary core reset
+    case.request(slot=100, fmt=0, level=0)
+    case.wait_idle()
+    case.summary()
+
+    # back to functional mode through an ordinary core reset, with the error summary read during
+    # the reset and in the first cycle after it
     case.command("TEST_MODE", 0)
     case.command("CORE_RESET_ON")
     case.core_reset_model()
     case.wait(12)
+    case.axi_read(REG_STATUS, 0x20, 0x60)
+    case.command("AXI_HOLD")
+    case.summary(wait=False)
     case.command("CORE_RESET_OFF")
+    case.command("WAIT_AXI")
     case.command("EXPECT_READY_EDGE", READY_EDGE)
+    case.request(slot=101, fmt=0, level=0)
+    case.wait_idle()
+    case.summary()
     case.fill(3, case.block(dm.unpack_widths(case.table[3])))
     case.wait_fills()
     case.request(slot=3, fmt=3, level=2)
@@ -920,25 +1068,41 @@
     case.start(watchdog=300000)
     junk = case.rng.getrandbits(512)
 
-    # orphan beats 1 at the credit rate, with counter reads on the way
-    case.fill_beat(50, 1, junk, repeat=65535)
+    # orphan beats 1 at the credit rate: the count stops at each power of two, where the error
+    # summary must see its one bit, and then runs on to saturation with counter reads on the way
+    sent = 0
+    for bit in range(16):
+        chunk = (1 << bit) - sent
+        case.fill_beat(50, 1, junk, repeat=chunk)
+        sent = 1 << bit
+        case.errors[dm.ERROR_ORPHAN_BEAT] = sent
+        case.wait(2 * chunk)
+        case.wait_fills()
+        case.axi_read(reg_errors(dm.ERROR_ORPHAN_BEAT), sent)
+        case.axi_read(REG_STATUS, STATUS_ERRORS)
+    case.fill_beat(50, 1, junk, repeat=65535 - sent)
     case.fill_beat(51, 1, junk, repeat=40)
-    case.errors[dm.ERROR_ORPHAN_BEAT] += 65575
-    for n in range(80):
+    case.errors[dm.ERROR_ORPHAN_BEAT] += 65575 - sent
+    for n in range(40):
         case.wait(1600)
         case.command("AXI_READ", reg_errors(dm.ERROR_ORPHAN_BEAT), 0, 0xFFFFFFFF, OKAY | (1 << 10) | ((n == 0) << 11))
         case.command("WAIT_AXI")
+        if n % 10 == 0:
+            case.summary()
     case.wait_fills()
     case.check_errors()
 
     # cleared, then counted again from zero
     case.axi_write(REG_CONTROL, 1)
+    case.axi_read(REG_STATUS, 0)
+    case.check_errors()
     case.fill_beat(52, 1, junk, repeat=3000)
     case.errors[dm.ERROR_ORPHAN_BEAT] += 3000
     for n in range(4):
         case.wait(300)
         case.command("AXI_READ", reg_errors(dm.ERROR_ORPHAN_BEAT), 0, 0xFFFFFFFF, OKAY | (1 << 10) | ((n == 0) << 11))
         case.command("WAIT_AXI")
+        case.summary()
     case.wait_fills()
     case.request(slot=50, level=2)
     case.finish()
@@ -1035,15 +1199,21 @@
         5: (1, "reset", 3, "read"),
         6: ("reset", 4, "read"),
     }
-    for k, sequence in steps.items():
+    reads = [(k, sequence, reg_errors(dm.ERROR_EMPTY_SLOT)) for k, sequence in steps.items()]
+    reads += [(k, sequence, REG_STATUS) for k, sequence in steps.items()]
+    for k, sequence, register in reads:
         for n in range(k % 3 + 1):
             case.request(slot=90 + n, level=0)
         case.wait_idle()
         count = case.errors[dm.ERROR_EMPTY_SLOT] if k <= COUNTER_CLEAR_EDGE else 0
+        mask = 0xFFFFFFFF
+        if register == REG_STATUS:
+            count = STATUS_ERRORS if count else 0
+            mask = STATUS_ERRORS
         case.command("WAIT_ACLK")
         for item in sequence:
             if item == "read":
-                case.axi_read(reg_errors(dm.ERROR_EMPTY_SLOT), count, wait=False, stall=12 if k == 0 else 0)
+                case.axi_read(register, count, mask, wait=False, stall=12 if k == 0 else 0)
             elif item == "reset":
                 case.command("CORE_RESET_ON")
                 case.core_reset_model()
