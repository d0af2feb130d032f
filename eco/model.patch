diff -ruN a/model/autonoe_pre.py b/model/autonoe_pre.py
--- a/model/autonoe_pre.py
+++ b/model/autonoe_pre.py
@@ -32,7 +32,8 @@
 
 CONFIG_RESET = 0x80000000
 CONFIG_MASK = 0x8FFF03FF
-CONTROL_MASK = 0x7
+CONTROL_MASK = 0xF
+REVISION = 1
 
 # widths of the arithmetic table
 WIDTH_REAL_PRODUCT = 10
@@ -342,7 +343,7 @@
 
     def __init__(self, taps_per_pass=TAPS_PER_PASS):
         passes = -(-TAPS // taps_per_pass)
-        self.parameters = passes << 8 | taps_per_pass
+        self.parameters = REVISION << 16 | passes << 8 | taps_per_pass
         self.banks = [[[(0, 0)] * TAPS for _ in range(PAIRS)] for _ in range(2)]
         self.reset_core()
 
@@ -350,9 +351,11 @@
         self.run = False
         self.irq_swap = False
         self.irq_error = False
+        self.irq_overflow = False
         self.config = CONFIG_RESET
         self.frozen_full = False
         self.stream_error = False
+        self.overflow_event = False
         self.swap_count = 0
         self.overflow = [[False] * PAIRS for _ in range(2)]
         self.active_set = 0
@@ -391,14 +394,17 @@
         value |= int(self.busy) << 2 | int(self.holding) << 3
         for bank in range(PAIRS):
             value |= int(self.overflow[self.frozen_set][bank]) << (4 + bank)
+        value |= int(self.overflow_event) << 8
         return value | (self.swap_count & 0xFFFF) << 16
 
     def control(self):
-        return int(self.run) | int(self.irq_swap) << 1 | int(self.irq_error) << 2
+        return (int(self.run) | int(self.irq_swap) << 1 | int(self.irq_error) << 2
+                | int(self.irq_overflow) << 3)
 
     @property
     def irq(self):
-        return (self.frozen_full and self.irq_swap) or (self.stream_error and self.irq_error)
+        return ((self.frozen_full and self.irq_swap) or (self.stream_error and self.irq_error)
+                or (self.overflow_event and self.irq_overflow))
 
     @property
     def request(self):
@@ -431,6 +437,7 @@
                 return None, True
             self.irq_swap = bool(data & 2)
             self.irq_error = bool(data & 4)
+            self.irq_overflow = bool(data & 8)
             if start and not self.run:
                 self.run = True
                 self.bursts_done = 0
@@ -443,6 +450,10 @@
             self.config = data & CONFIG_MASK
             return None, False
         if address == STATUS:
+            # Clear the event flag first, so that a held swap that the same
+            # write lets run sets it again
+            if data & 0x100:
+                self.overflow_event = False
             if data & 1:
                 self.frozen_full = False
                 if self.swap_due:
@@ -520,6 +531,8 @@
         self.active_set = 1 - self.active_set
         self.frozen_full = True
         self.swap_count = (self.swap_count + 1) & 0xFFFF
+        if any(self.overflow[self.frozen_set]):
+            self.overflow_event = True
 
     def frozen_taps(self):
         return self.banks[self.frozen_set]
@@ -697,17 +710,62 @@
     check.expect("flags cleared by the next accumulation in that set",
                  block.status() >> 16 == 3 and (block.status() >> 4) & 0xF == 0)
 
+    print("overflow event and interrupt")
+
+    # Run one two-burst accumulation, clamping a tap of bank 2 when asked
+    def accumulate(clamp):
+        block.grant(sample_beats, decision_stream(codes, 0))
+        block.process()
+        if clamp:
+            block.backdoor_write(2, rising, (high, 0))
+        block.grant(sample_beats, decision_stream(codes, 0))
+        block.process()
+
+    block.reset_core()
+    block.write(CONFIG, CONFIG_RESET | 1 << 16)
+    block.write(CONTROL, 0b101)
+    accumulate(True)
+    check.expect("a swap with overflow sets the event", block.status() & 0x1F1 == 0x141)
+    check.expect("no irq without IRQ_OVERFLOW", not block.irq)
+    block.write(CONTROL, 0b1001)
+    check.expect("IRQ_OVERFLOW reads back", block.read(CONTROL) == (0b1001, False))
+    check.expect("irq from the event", block.irq)
+    block.write(STATUS, 0x100)
+    check.expect("bit 8 clears the event alone", block.status() & 0x1F1 == 0x041 and not block.irq)
+    accumulate(True)
+    check.expect("a held swap leaves the event clear", block.holding and not block.status() & 0x100)
+    block.write(STATUS, 0x101)
+    check.expect("0x101 runs the held swap, which sets both flags again",
+                 block.status() & 0x1F1 == 0x141 and block.status() >> 16 == 2)
+    accumulate(False)
+    block.write(STATUS, 1)
+    check.expect("a swap without overflow keeps the event",
+                 block.status() & 0x1F1 == 0x101 and block.status() >> 16 == 3)
+    block.write(STATUS, 0x101)
+    accumulate(False)
+    check.expect("a swap without overflow leaves the event clear",
+                 block.status() & 0x1F1 == 0x001 and block.status() >> 16 == 4)
+    accumulate(True)
+    check.expect("an overflowed accumulation waits to swap", block.holding)
+    block.write(CONTROL, 0b1000)
+    check.expect("a stop that drops the held swap leaves the event",
+                 block.status() & 0xFFFF01F9 == 0x40001)
+    check.expect("the stop's CONTROL write keeps only IRQ_OVERFLOW", block.read(CONTROL) == (0b1000, False))
+    block.reset_core()
+    check.expect("core reset clears the event and IRQ_OVERFLOW",
+                 block.status() == 0 and block.read(CONTROL) == (0, False))
+
     print("registers")
     block.reset_core()
     check.expect("CONFIG reset", block.read(CONFIG) == (CONFIG_RESET, False))
     check.expect("CONFIG reserved bits", block.write(CONFIG, WORD_MASK_32) == (None, False)
                  and block.read(CONFIG)[0] == CONFIG_MASK)
-    check.expect("PARAMETERS as built", block.read(PARAMETERS) == (0x0B06, False))
-    check.expect("PARAMETERS at four taps a pass", AutonoePre(4).read(PARAMETERS) == (0x1004, False))
+    check.expect("PARAMETERS as built", block.read(PARAMETERS) == (0x10B06, False))
+    check.expect("PARAMETERS at four taps a pass", AutonoePre(4).read(PARAMETERS) == (0x11004, False))
     check.expect("unmapped read", block.read(0x010)[1])
     check.expect("tap write refused", block.write(0x804, 0)[1])
     check.expect("PARAMETERS write ignored", block.write(PARAMETERS, 0) == (None, False)
-                 and block.read(PARAMETERS)[0] == 0x0B06)
+                 and block.read(PARAMETERS)[0] == 0x10B06)
     block.write(CONTROL, 1)
     check.expect("CONFIG write while busy refused", block.write(CONFIG, 0)[1]
                  and block.read(CONFIG)[0] == CONFIG_MASK)
