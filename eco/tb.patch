diff -ruN a/tb/autonoe_pre_tb.sv b/tb/autonoe_pre_tb.sv
--- a/tb/autonoe_pre_tb.sv
+++ b/tb/autonoe_pre_tb.sv
@@ -18,6 +18,8 @@
   localparam logic [31:0] RUN_BIT = 32'h1;
   localparam logic [31:0] IRQ_SWAP_BIT = 32'h2;
   localparam logic [31:0] IRQ_ERROR_BIT = 32'h4;
+  localparam logic [31:0] IRQ_OVERFLOW_BIT = 32'h8;
+  localparam logic [31:0] OVERFLOW_EVENT_BIT = 32'h100;
 
   localparam int UNKNOWN = 2;
   localparam int AUTO = -1;
@@ -33,7 +35,9 @@
   localparam int RUN = 4;
   localparam int BUSY = 5;
   localparam int HOLDING = 6;
-  localparam int TERMS = 7;
+  localparam int OE = 7;
+  localparam int EN_OVERFLOW = 8;
+  localparam int TERMS = 9;
 
   // Ports
   logic         clk = 0;
@@ -188,7 +192,8 @@
       term_value[term] = value;
       term_since[term] = $realtime;
     end
-    expected = or3(and3(term_value[FF], term_value[EN_SWAP]), and3(term_value[SE], term_value[EN_ERROR]));
+    expected = or3(or3(and3(term_value[FF], term_value[EN_SWAP]), and3(term_value[SE], term_value[EN_ERROR])),
+                   and3(term_value[OE], term_value[EN_OVERFLOW]));
     if (expected != irq_expect) begin
       irq_expect = expected;
       irq_since = $realtime;
@@ -207,8 +212,8 @@
       set_term(term, value);
   endfunction
 
-  // Build configuration, six taps a pass
-  localparam logic [31:0] PARAMETERS_VALUE = 32'h0000_0B06;
+  // Build configuration, six taps a pass, revision 1
+  localparam logic [31:0] PARAMETERS_VALUE = 32'h0001_0B06;
   localparam int PASSES = 11;
   localparam int BURST_CYCLES = 64 * PASSES;
 
@@ -325,6 +330,8 @@
   bit      se_clear_active = 0;
   realtime se_clear_start = 0;
   bit      ff_clear_active = 0;
+  bit      event_clear_active = 0;
+  bit      event_window = 0;
   int      stream_errors = 0;
 
   function automatic bit pin_low(longint edge_number);
@@ -619,6 +626,8 @@
         set_term(EN_SWAP, UNKNOWN);
       if (term_value[EN_ERROR] != int'(data[2]))
         set_term(EN_ERROR, UNKNOWN);
+      if (term_value[EN_OVERFLOW] != int'(data[3]))
+        set_term(EN_OVERFLOW, UNKNOWN);
       if (term_value[RUN] != int'(data[0])) begin
         set_term(RUN, UNKNOWN);
         series_candidate_start = grant_ids.size();
@@ -634,6 +643,10 @@
         se_clear_start = $realtime;
         set_term(SE, UNKNOWN);
       end
+      if (data[8]) begin
+        event_clear_active = 1;
+        set_term(OE, UNKNOWN);
+      end
     end else if (address == CONFIG) begin
       config_known = 0;
     end
@@ -646,6 +659,7 @@
     if (write && address == STATUS) begin
       ff_clear_active = 0;
       se_clear_active = 0;
+      event_clear_active = 0;
     end
     if (lost) begin
       config_known = 1;
@@ -656,9 +670,11 @@
         if (error) begin
           for (int term = EN_SWAP; term <= RUN; term++)
             set_term(term, saved_terms[term]);
+          set_term(EN_OVERFLOW, saved_terms[EN_OVERFLOW]);
         end else begin
           set_term(EN_SWAP, data[1]);
           set_term(EN_ERROR, data[2]);
+          set_term(EN_OVERFLOW, data[3]);
           if (saved_terms[RUN] != 1 && data[0]) begin
             set_term(RUN, 1);
             set_term(BUSY, 1);
@@ -705,6 +721,13 @@
             set_term(SE, UNKNOWN);
           end
         end
+        // Keep the event flag unknown while an overflowing swap may come
+        if (data[8]) begin
+          if (error)
+            set_term(OE, saved_terms[OE]);
+          else if (!event_window)
+            set_term(OE, 0);
+        end
       end
       return;
     end
@@ -730,7 +753,8 @@
     check_field("CONTROL.RUN", RUN, value[0], start);
     check_field("CONTROL.IRQ_SWAP", EN_SWAP, value[1], start);
     check_field("CONTROL.IRQ_ERROR", EN_ERROR, value[2], start);
-    if (value[31:3] !== 0)
+    check_field("CONTROL.IRQ_OVERFLOW", EN_OVERFLOW, value[3], start);
+    if (value[31:4] !== 0)
       fail($sformatf("CONTROL reserved bits read 0x%08h", value));
   endfunction
 
@@ -750,12 +774,13 @@
     check_field("STATUS.STREAM_ERROR", SE, value[1], start);
     check_field("STATUS.BUSY", BUSY, value[2], start);
     check_field("STATUS.HOLDING", HOLDING, value[3], start);
+    check_field("STATUS.OVERFLOW_EVENT", OE, value[8], start);
     if (term_over(BUSY, start) == 0 && value[3])
       fail("STATUS.HOLDING set while the block is idle");
     if (value[7:4] !== expected_overflow(count))
       fail($sformatf("STATUS.OVERFLOW is 0x%h at swap %0d, expected 0x%h", value[7:4], count,
                      expected_overflow(count)));
-    if (value[15:8] !== 0)
+    if (value[15:9] !== 0)
       fail($sformatf("STATUS reserved bits read 0x%08h", value));
     if (count < swap_seen)
       fail($sformatf("STATUS.SWAP_COUNT went back from %0d to %0d", swap_seen, count));
@@ -771,6 +796,8 @@
       ff_watch = count - series_base[series_base.size() - 1] + 1;
     if (value[0] && !ff_clear_active)
       set_term(FF, 1);
+    if (value[8] && !event_clear_active)
+      set_term(OE, 1);
     if (!value[2] && term_value[RUN] == 0 && term_value[BUSY] == UNKNOWN) begin
       set_term(BUSY, 0);
       set_term(HOLDING, 0);
@@ -1044,6 +1071,10 @@
     set_term(BUSY, 0);
     set_term(HOLDING, 0);
     set_term(FF, 0);
+    set_term(EN_OVERFLOW, 0);
+    event_window = 0;
+    set_term(OE, 0);
+    overflow_by_swap.delete();
     if (!se_settle_armed && term_value[SE] == UNKNOWN)
       set_term(SE, 0);
     config_value = CONFIG_RESET;
@@ -1481,7 +1512,7 @@
     if (stream_errors == errors_before)
       fail("the equalizer sent no beat after the reset");
     expect_bits(status, 32'hFFFF_00FF, 32'h2, "after a core reset with beats arriving");
-    write_reg(CONTROL, RUN_BIT | IRQ_SWAP_BIT | IRQ_ERROR_BIT, 0);
+    write_reg(CONTROL, RUN_BIT | IRQ_SWAP_BIT | IRQ_ERROR_BIT | IRQ_OVERFLOW_BIT, 0);
     if (clk_edge > reset_last_low + 500)
       fail("RUN was set too late to test the quiet time after the reset");
     read_reg(CONFIG, value, 0);
@@ -1534,7 +1565,7 @@
     clear_status(32'h3);
     set_traffic(0, 0, 0, 0, TOGETHER);
     queue_pool(40, 9);
-    start_run(IRQ_SWAP_BIT);
+    start_run(IRQ_SWAP_BIT | IRQ_OVERFLOW_BIT);
     wait_swap(1, 4000, status);
     pclk_cycles(6);
     if (irq !== 1)
@@ -1553,8 +1584,11 @@
     read_status(status);
     if (int'(status[31:16]) <= swaps_before || grant_ids.size() <= grants_before)
       fail("bursts did not go on during the APB reset");
-    expect_bits(status, 32'h0000_000D, 32'h0000_0005, "after the APB reset");
+    expect_bits(status, 32'h0000_010D, 32'h0000_0005, "after the APB reset");
     read_reg(CONFIG, value, 0);
+    read_reg(CONTROL, value, 0);
+    if (value !== (RUN_BIT | IRQ_SWAP_BIT | IRQ_OVERFLOW_BIT))
+      fail($sformatf("CONTROL reads 0x%08h after the APB reset", value));
     pclk_cycles(6);
     if (irq !== 1)
       fail("irq did not return after the APB reset");
@@ -1675,6 +1709,8 @@
     read_reg(CONFIG, value, 0);
     write_reg(CONTROL, 32'hFFFF_FFF6, 0);
     read_reg(CONTROL, value, 0);
+    write_reg(CONTROL, 32'hFFFF_FFFE, 0);
+    read_reg(CONTROL, value, 0);
     write_reg(CONTROL, 32'h0, 0);
     write_reg(STATUS, 32'h0, 0);
     write_reg(STATUS, 32'hFFFF_FFFC, 0);
@@ -1771,6 +1807,10 @@
     pclk_cycles(6);
     if (irq !== 0)
       fail("irq high with IRQ_SWAP clear and no stream error");
+    write_reg(CONTROL, RUN_BIT | IRQ_OVERFLOW_BIT, 0);
+    pclk_cycles(6);
+    if (irq !== 0)
+      fail("irq high with IRQ_OVERFLOW alone set and no overflow event");
     write_reg(CONTROL, RUN_BIT | IRQ_SWAP_BIT, 0);
     pclk_cycles(6);
     clear_status(32'h1);
@@ -1792,7 +1832,7 @@
     read_status(value);
     if (stopping)
       expect_bits(value, 32'h4, 32'h4, "while the granted burst is still captured");
-    access(1, CONTROL, RUN_BIT | IRQ_SWAP_BIT, UNKNOWN, 0, value, error);
+    access(1, CONTROL, RUN_BIT | IRQ_ERROR_BIT | IRQ_OVERFLOW_BIT, UNKNOWN, 0, value, error);
     run_refused = error;
     run_edge = clk_edge;
     if (burst_open && !error)
@@ -1805,6 +1845,8 @@
       fail("CONFIG was written while a stop was in progress");
     stopping = stopping && burst_open;
     read_reg(CONTROL, value, 0);
+    if (run_refused && value !== IRQ_SWAP_BIT)
+      fail($sformatf("CONTROL reads 0x%08h after a refused write, expected 0x%08h", value, IRQ_SWAP_BIT));
     read_reg(CONFIG, value, 0);
     if (!stopping)
       fail("the capture ended before the writes of the stop");
@@ -2180,9 +2222,312 @@
     end while (!status[3]);
   endtask
 
+  // Preload the active set for one more accumulation of a record, once the
+  // record's first burst is written back. The record is written into the
+  // set that is active now, and its flags become those of the next swap.
+  task automatic preload_overflow(int accumulation);
+    int record = overflow_record(accumulation);
+    int writes = int'(overflow_cases[record + 4]);
+    int next = swap_seen + 1;
+    logic active = 1'(swap_seen % 2);
+    equalizer.pending.push_back(int'(overflow_cases[record]));
+    wait_written(grant_ids.size() + 1, 4000);
+    @(negedge clk);
+    for (int w = 0; w < writes; w++) begin
+      int slot = record + 5 + 3 * w;
+      backdoor_write(int'(overflow_cases[slot][9:8]), {active, overflow_cases[slot][5:0]},
+                     {overflow_cases[slot + 1], overflow_cases[slot + 2]});
+    end
+    while (overflow_by_swap.size() <= next)
+      overflow_by_swap.push_back(4'h0);
+    overflow_by_swap[next] = overflow_cases[record + 3][3:0];
+    $display("[%0.1f ns] record %0d again: %0d backdoor writes into set %0d for swap %0d", $realtime,
+             accumulation, writes, active, next);
+  endtask
+
+  function automatic int second_burst(int accumulation);
+    return int'(overflow_cases[overflow_record(accumulation) + 1]);
+  endfunction
+
+  function automatic logic [31:0] event_field(bit flag);
+    return 32'(flag) << 8;
+  endfunction
+
+  // Leave the event flag unknown while an overflowing swap may come, and
+  // take it from the STATUS read that the test has checked after the swap
+  function automatic void open_event_window();
+    event_window = 1;
+    set_term(OE, UNKNOWN);
+  endfunction
+
+  function automatic void close_event_window(logic [31:0] status);
+    event_window = 0;
+    set_term(OE, int'(status[8]));
+  endfunction
+
+  // Number the clk edge that first samples a level set at moment, as
+  // clk_edge counts it. The clock generator puts rising edge n at
+  // n periods plus the low time. sure is clear when an edge is within a
+  // picosecond of moment, where the order of the two edges is not defined.
+  function automatic longint edge_after(realtime moment, output bit sure);
+    longint period_ps = longint'(int'(period_ns * 1000.0));
+    longint low_ps = period_ps - period_ps / 2;
+    longint since = longint'(moment * 1000.0) - low_ps;
+    longint phase = since % period_ps;
+    sure = phase > 1 && phase < period_ps - 1;
+    return since / period_ps + 2;
+  endfunction
+
+  // Time a write against the second burst of a record. Both are timed from
+  // one apb_pclk edge: the write starts write_cycles later, and the burst is
+  // queued shift clk cycles later. The distance runs from the burst's grant
+  // to the clk edge that first samples the write's request.
+  task automatic write_against_burst(int accumulation, int shift, int write_cycles, logic [11:0] address,
+                                     logic [31:0] data, output int distance, output bit sure);
+    int grants = grant_ids.size() + 1;
+    longint sampled_edge;
+    @(posedge apb_pclk);
+    fork
+      begin
+        #(clk_period * (shift + 0.25));
+        equalizer.pending.push_back(second_burst(accumulation));
+      end
+      begin
+        pclk_cycles(write_cycles);
+        write_reg(address, data, 0);
+      end
+      begin
+        pclk_cycles(write_cycles);
+        do
+          @(posedge apb_pclk);
+        while (!(apb_psel && !apb_penable));
+        @(posedge apb_pclk);
+        sampled_edge = edge_after($realtime, sure);
+      end
+    join
+    wait_grants(grants, 100);
+    distance = int'(sampled_edge - grant_edges[grants - 1]);
+  endtask
+
+  // Place an overflowing swap against a STATUS write of 0x101. The trial
+  // gives the write's distance from the grant and whether both flags ended
+  // set.
+  task automatic swap_against_clear(int accumulation, int shift, int write_cycles, output int distance,
+                                    output bit sure, output bit ended_set);
+    logic [31:0] status;
+    int next = swap_seen + 1;
+    preload_overflow(accumulation);
+    open_event_window();
+    write_against_burst(accumulation, shift, write_cycles, STATUS, 32'h101, distance, sure);
+    wait_swap(next, 4000, status);
+    if (status[0] !== status[8])
+      fail($sformatf("FROZEN_FULL %b and OVERFLOW_EVENT %b after a STATUS write of 0x101 sampled %0d cycles after the grant",
+                     status[0], status[8], distance));
+    expect_bits(status, 32'hFFFF_00FC, swap_field(next) | 32'(overflow_by_swap[next]) << 4 | 32'h4,
+                "after a swap against a STATUS write");
+    ended_set = status[0];
+    if (sure)
+      $display("[%0.1f ns] STATUS write sampled %0d cycles after the grant, both flags %0d", $realtime,
+               distance, ended_set);
+    else
+      $display("[%0.1f ns] STATUS write sampled at a clk edge %0d cycles after the grant, both flags %0d",
+               $realtime, distance, ended_set);
+    close_event_window(status);
+    clear_status(32'h101);
+  endtask
+
+  // Estimated distance from the grant to a write that meets the swap, in
+  // clk cycles, and the reach of the apb_pclk cycles that time the write
+  localparam int MEETING_GUESS = 807;
+  localparam int MEETING_REACH = 60;
+  localparam int MEETING_TRIALS = 14;
+
+  // Swap timing that the sweep found: the distance of the write that met
+  // the swap (-1 if none did), the distance at a shift of 0, the write's
+  // apb_pclk cycles, and the record of the last swap
+  typedef struct {
+    int meeting;
+    int reach;
+    int write_cycles;
+    int record;
+  } swap_timing_t;
+
+  // Step the write against the swap until one write lands in the swap's
+  // cycle: the distances of writes that ended with both flags set and of
+  // writes that ended with both clear must close to one cycle apart
+  task automatic sweep_swap_against_clear(output swap_timing_t timing);
+    int write_cycles = int'($ceil((MEETING_GUESS + MEETING_REACH) * clk_period / PCLK_PERIOD));
+    int reach = int'((write_cycles + 2) * PCLK_PERIOD / clk_period);
+    int below = -1;
+    int above = 1 << 30;
+    int target = MEETING_GUESS;
+    int step = 1;
+    int trials = 0;
+    timing.meeting = -1;
+    timing.write_cycles = write_cycles;
+    while (above - below > 1 && trials < MEETING_TRIALS) begin
+      int shift = reach - target;
+      int distance;
+      bit sure;
+      bit ended_set;
+      if (shift < 0)
+        shift = 0;
+      swap_against_clear(1 + trials % 4, shift, write_cycles, distance, sure, ended_set);
+      timing.record = 1 + trials % 4;
+      trials++;
+      reach = distance + shift;
+      timing.reach = reach;
+      if (sure && ended_set && distance > below)
+        below = distance;
+      if (sure && !ended_set && distance < above)
+        above = distance;
+      if (below >= above) begin
+        fail($sformatf("a write sampled %0d cycles after the grant ended set, one at %0d clear", below, above));
+        return;
+      end
+      if (below >= 0 && above < 1 << 30) begin
+        target = (below + above + 1) / 2;
+      end else if (below >= 0) begin
+        target = below + step;
+        step *= 2;
+      end else if (above < 1 << 30) begin
+        target = above - step;
+        step *= 2;
+      end
+    end
+    if (above - below != 1) begin
+      fail($sformatf("no STATUS write met the swap in %0d trials: set up to %0d, clear from %0d", trials,
+                     below, above));
+    end else begin
+      timing.meeting = below;
+      $display("[%0.1f ns] a write sampled %0d cycles after the grant met the swap in its cycle, %0d trials",
+               $realtime, below, trials);
+    end
+  endtask
+
+  // Pick a record that overflows with flags other than these
+  function automatic int record_unlike(logic [3:0] flags);
+    for (int a = 1; a <= 4; a++) begin
+      logic [3:0] record_flags = overflow_cases[overflow_record(a) + 3][3:0];
+      if (record_flags != 4'h0 && record_flags != flags)
+        return a;
+    end
+    fail($sformatf("no overflow record has flags other than 0x%h", flags));
+    return 1;
+  endfunction
+
+  // Clear RUN during the last pass of an overflowing accumulation, so that
+  // its last bank write comes after the stop. The last pass ends 17 cycles
+  // before the last bank write, which comes at least a cycle before the
+  // swap, so a write that leads the swap's cycle by 24 to 64 cycles lands in
+  // the last pass even if the swap follows the last write a few cycles late.
+  localparam int STOP_LEAD = 40;
+  localparam int STOP_LEAD_MIN = 24;
+  localparam int STOP_LEAD_MAX = 64;
+
+  task automatic stop_in_last_pass(swap_timing_t timing, output logic [3:0] dropped_flags);
+    logic [31:0] status;
+    logic [3:0] frozen_flags = overflow_by_swap[swap_seen];
+    int swaps = swap_seen;
+    int accumulation = record_unlike(frozen_flags);
+    int distance;
+    int lead;
+    bit sure;
+    dropped_flags = overflow_cases[overflow_record(accumulation) + 3][3:0];
+    if (timing.meeting < 0) begin
+      fail("no swap cycle to place the stop against");
+      return;
+    end
+
+    // Stop STOP_LEAD cycles before the swap's cycle, by the sweep's reach
+    preload_overflow(accumulation);
+    write_against_burst(accumulation, timing.reach - timing.meeting + STOP_LEAD, timing.write_cycles, CONTROL,
+                        IRQ_OVERFLOW_BIT, distance, sure);
+    lead = timing.meeting - distance;
+    $display("[%0.1f ns] stop in the last pass: RUN cleared by a write sampled %0d cycles after the grant, %0d before the swap's cycle at %0d%s",
+             $realtime, distance, lead, timing.meeting, sure ? "" : " (at a clk edge)");
+    if (lead < STOP_LEAD_MIN || lead > STOP_LEAD_MAX)
+      fail($sformatf("the RUN-clearing write led the swap's cycle by %0d cycles, outside the last pass (%0d to %0d)",
+                     lead, STOP_LEAD_MIN, STOP_LEAD_MAX));
+
+    // The dropped accumulation changes no field, and the frozen set stays
+    wait_idle(400);
+    read_status(status);
+    expect_bits(status, 32'hFFFF_01FF, swap_field(swaps) | 32'(frozen_flags) << 4,
+                "after an overflowing accumulation that ended after the stop");
+    pclk_cycles(4);
+    if (irq !== 0)
+      fail("irq high after an overflowing accumulation that ended after the stop");
+    for (int bank = 0; bank < 4; bank++)
+      for (int i = 0; i < 16; i++)
+        read_overflow_word(timing.record, bank * 128 + sample_taps[i]);
+    $display("[%0.1f ns] record %0d dropped after the stop: swap count %0d, STATUS.OVERFLOW 0x%h, OVERFLOW_EVENT %0d",
+             $realtime, accumulation, status[31:16], status[7:4], status[8]);
+  endtask
+
+  // Cut a STATUS write of 0x101 with an APB reset alone. The reset pin falls
+  // half a cycle after the bridge raises its request and takes effect two
+  // cycles after it, long after the core has taken the request and before
+  // the response. FROZEN_FULL, whose clear is release 1.5's, shows that the
+  // write reached the core.
+  task automatic cut_status_write();
+    logic [31:0] status;
+    logic [31:0] value;
+    bit error;
+    int swaps = swap_seen;
+    int answered;
+    int completed;
+
+    // Time an uncut STATUS write that clears nothing
+    write_reg(STATUS, 32'h0, 0);
+    answered = int'((last_access_finish - last_access_start) / PCLK_PERIOD);
+
+    completed = checked_access;
+    fork
+      access(1, STATUS, 32'h101, AUTO, 0, value, error);
+      begin
+        do
+          @(posedge apb_pclk);
+        while (!(apb_psel && !apb_penable));
+        @(posedge apb_pclk);
+        apb_reset(3);
+      end
+    join
+    $display("[%0.1f ns] STATUS write cut by an APB reset: pin low 1.5 cycles after the setup phase, in effect at cycle 3, uncut response at cycle %0d",
+             $realtime, answered);
+    if (checked_access != completed || !error)
+      fail("the APB reset did not cut the STATUS write");
+    if (answered <= 3)
+      fail($sformatf("an uncut STATUS write ended at cycle %0d, before the reset would take effect", answered));
+
+    // Read in the first cycle after the reset, then watch irq
+    read_status(status);
+    if (status[0] && status[8])
+      fail("FROZEN_FULL and OVERFLOW_EVENT still set: the cut STATUS write did not reach the core");
+    else if (status[8])
+      fail("OVERFLOW_EVENT still set after a cut STATUS write that cleared FROZEN_FULL");
+    expect_bits(status, 32'hFFFF_01FF, swap_field(swaps) | 32'(overflow_by_swap[swaps]) << 4,
+                "in the first cycle after an APB reset that cut a STATUS write");
+    set_term(FF, 0);
+    set_term(OE, 0);
+    pclk_cycles(4);
+    if (irq !== 0)
+      fail("irq high after an APB reset cut the STATUS write that cleared OVERFLOW_EVENT");
+  endtask
+
   task automatic test_overflow();
     logic [31:0] status;
     logic [31:0] setting;
+    logic [31:0] value;
+    logic [31:0] release_bits;
+    bit error;
+    bit overflow_event = 0;
+    bit overflow_enabled = 0;
+    int grants_before;
+    int swaps;
+    int again;
+    logic [3:0] dropped_flags;
+    swap_timing_t timing;
     int accumulations;
     int handle = $fopen("tests/cases/overflow.hex", "r");
     if (handle == 0) begin
@@ -2220,22 +2565,43 @@
       end
       $display("[%0.1f ns] accumulation %0d: %0d backdoor writes into set %0d", $realtime, a, writes,
                overflow_cases[record + 2][0]);
+      if (a == 1)
+        open_event_window();
       equalizer.pending.push_back(int'(overflow_cases[record + 1]));
 
-      // The flags move with the swap, which waits for FROZEN_FULL after the first
+      // The flags move with the swap, which waits for FROZEN_FULL after the
+      // first. The event flag moves with the swap too, never while it is held.
+      // The second and sixth held swaps are let run by a write of 0x101,
+      // which clears both flags in the swap's own cycle.
       if (a == 1) begin
         wait_swap(1, 4000, status);
       end else begin
         wait_holding(4000, status);
-        expect_bits(status, 32'hFFFF_00FF, swap_field(a - 1) | 32'(overflow_by_swap[a - 1]) << 4 | 32'hD,
-                    "with the swap held");
-        clear_status(32'h1);
+        expect_bits(status, 32'hFFFF_01FF, swap_field(a - 1) | 32'(overflow_by_swap[a - 1]) << 4
+                    | event_field(overflow_event) | 32'hD, "with the swap held");
+        if (a == 3) begin
+          clear_status(OVERFLOW_EVENT_BIT);
+          overflow_event = 0;
+          read_status(status);
+          expect_bits(status, 32'hFFFF_01FF, swap_field(a - 1) | 32'(overflow_by_swap[a - 1]) << 4 | 32'hD,
+                      "after clearing OVERFLOW_EVENT with the swap held");
+        end
+        release_bits = a == 2 || a == 6 ? 32'h101 : 32'h1;
+        if (release_bits[8])
+          overflow_event = 0;
+        open_event_window();
+        clear_status(release_bits);
         read_status(status);
       end
-      expect_bits(status, 32'hFFFF_00FF, swap_field(a) | 32'(overflow_by_swap[a]) << 4 | 32'h5,
-                  "after the swap");
-      if (irq !== 0)
+      overflow_event = overflow_event || overflow_by_swap[a] != 0;
+      expect_bits(status, 32'hFFFF_01FF, swap_field(a) | 32'(overflow_by_swap[a]) << 4
+                  | event_field(overflow_event) | 32'h5, "after the swap");
+      close_event_window(status);
+      pclk_cycles(3);
+      if (!overflow_enabled && irq !== 0)
         fail("irq high with overflow flags set and only IRQ_ERROR enabled");
+      if (overflow_enabled && irq !== overflow_event)
+        fail($sformatf("irq is %b with IRQ_OVERFLOW set and OVERFLOW_EVENT %0d", irq, overflow_event));
 
       // Read back every preloaded word and the usual sample of taps
       for (int w = 0; w < writes; w++) begin
@@ -2248,9 +2614,138 @@
         for (int i = 0; i < 16; i++)
           read_overflow_word(a, bank * 128 + sample_taps[i]);
       $display("[%0.1f ns] accumulation %0d checked, STATUS.OVERFLOW 0x%h", $realtime, a, status[7:4]);
+
+      // Enable the overflow interrupt after the first swap, and clear the
+      // event flag alone after the first and the fifth
+      if (a == 1) begin
+        write_reg(CONTROL, RUN_BIT | IRQ_ERROR_BIT | IRQ_OVERFLOW_BIT, 0);
+        overflow_enabled = 1;
+        read_reg(CONTROL, value, 0);
+        if (value !== (RUN_BIT | IRQ_ERROR_BIT | IRQ_OVERFLOW_BIT))
+          fail($sformatf("CONTROL reads 0x%08h after IRQ_OVERFLOW was set", value));
+        if (irq !== 1)
+          fail("irq low with OVERFLOW_EVENT and IRQ_OVERFLOW set");
+      end
+      if (a == 1 || a == 5) begin
+        clear_status(OVERFLOW_EVENT_BIT);
+        overflow_event = 0;
+        read_status(status);
+        expect_bits(status, 32'hFFFF_01FF, swap_field(a) | 32'(overflow_by_swap[a]) << 4 | 32'h5,
+                    "after clearing OVERFLOW_EVENT");
+        if (irq !== 0)
+          fail("irq high after OVERFLOW_EVENT was cleared");
+      end
     end
-    clear_status(32'h1);
-    stop_run(0);
+
+    // Hold an overflowed accumulation behind FROZEN_FULL and stop: the
+    // dropped swap leaves the event flag clear
+    preload_overflow(1);
+    equalizer.pending.push_back(second_burst(1));
+    wait_holding(4000, status);
+    expect_bits(status, 32'hFFFF_01FF, swap_field(accumulations) | 32'hD, "with an overflowed accumulation held");
+    stop_run(IRQ_OVERFLOW_BIT);
+    read_status(status);
+    expect_bits(status, 32'hFFFF_01FF, swap_field(accumulations) | 32'h1,
+                "after a stop that dropped an overflowed swap");
+
+    // Sweep a STATUS write of 0x101 over the cycle of an overflowing swap.
+    // FROZEN_FULL has the same rule and the same swap edge, so both flags
+    // must end equal at every distance.
+    clear_status(32'h101);
+    start_run(IRQ_OVERFLOW_BIT);
+    sweep_swap_against_clear(timing);
+
+    // Stop in the last pass of an overflowing accumulation: its last bank
+    // write comes after RUN clears, so it makes no swap and sets no flag
+    stop_in_last_pass(timing, dropped_flags);
+    start_run(IRQ_OVERFLOW_BIT);
+
+    // Set the event flag once more, with the overflow interrupt alone
+    // enabled. The record's flags differ from the dropped one's, which the
+    // new accumulation must clear in the set it shares with it.
+    swaps = swap_seen + 1;
+    again = record_unlike(dropped_flags);
+    preload_overflow(again);
+    open_event_window();
+    equalizer.pending.push_back(second_burst(again));
+    wait_swap(swaps, 4000, status);
+    expect_bits(status, 32'hFFFF_01FF, swap_field(swaps) | 32'(overflow_by_swap[swaps]) << 4 | 32'h105,
+                "after the last overflowing swap");
+    close_event_window(status);
+    pclk_cycles(3);
+    if (irq !== 1)
+      fail("irq low with OVERFLOW_EVENT and IRQ_OVERFLOW set");
+
+    // Reset the APB side alone in mid-traffic: both new bits are kept, irq
+    // returns, and a read in the first cycle after the reset sees them
+    grants_before = grant_ids.size();
+    queue_pool(8, 5);
+    wait_grants(grants_before + 1, 3000);
+    fork
+      access(0, STATUS, '0, AUTO, 0, value, error);
+      begin
+        pclk_cycles(2);
+        apb_reset(150);
+      end
+    join
+    read_status(status);
+    if (irq !== 1)
+      fail("irq did not return after the APB reset with OVERFLOW_EVENT and IRQ_OVERFLOW set");
+    expect_bits(status, 32'hFFFF_01F1, swap_field(swaps) | 32'(overflow_by_swap[swaps]) << 4 | 32'h101,
+                "in the first cycle after the APB reset");
+    read_reg(CONTROL, value, 0);
+    if (value !== (RUN_BIT | IRQ_OVERFLOW_BIT))
+      fail($sformatf("CONTROL reads 0x%08h after the APB reset", value));
+    if (grant_ids.size() <= grants_before + 1)
+      fail("bursts did not go on during the APB reset");
+
+    // Stop with a swap held: the event flag stays set
+    wait_holding(6000, status);
+    stop_run(IRQ_OVERFLOW_BIT);
+    read_status(status);
+    expect_bits(status, 32'hFFFF_01FF, swap_field(swaps) | 32'(overflow_by_swap[swaps]) << 4 | 32'h101,
+                "after a stop that dropped a held swap");
+    pclk_cycles(6);
+    if (irq !== 1)
+      fail("irq low with OVERFLOW_EVENT and IRQ_OVERFLOW set while idle");
+
+    // Cut a STATUS write that clears the flag with an APB reset alone
+    cut_status_write();
+
+    // Set the flag again for the core reset, with the stopped run's bursts
+    // dropped from the equalizer's queue
+    equalizer.pending.delete();
+    start_run(IRQ_OVERFLOW_BIT);
+    swaps = swap_seen + 1;
+    preload_overflow(again);
+    open_event_window();
+    equalizer.pending.push_back(second_burst(again));
+    wait_swap(swaps, 4000, status);
+    expect_bits(status, 32'hFFFF_01FF, swap_field(swaps) | 32'(overflow_by_swap[swaps]) << 4 | 32'h105,
+                "after the overflowing swap before the core reset");
+    close_event_window(status);
+
+    // Reset the core alone during a burst: both new bits clear, and a write
+    // that the reset refuses sets neither
+    queue_pool(2, 3);
+    wait_sending(20, 3000);
+    core_reset(20);
+    after_core_reset();
+    access(0, STATUS, '0, AUTO, 0, value, error);
+    if (!error)
+      expect_bits(value, 32'hFFFF_01FD, 32'h0, "in the first cycle after a core reset");
+    access(1, CONTROL, IRQ_OVERFLOW_BIT, AUTO, 0, value, error);
+    $display("[%0.1f ns] CONTROL write right after the core reset %s", $realtime,
+             error ? "was refused" : "was executed");
+    pclk_cycles(9);
+    read_reg(CONTROL, value, 0);
+    if (value !== (error ? 32'h0 : IRQ_OVERFLOW_BIT))
+      fail($sformatf("CONTROL reads 0x%08h after a %s write", value, error ? "refused" : "completed"));
+    read_status(status);
+    expect_bits(status, 32'hFFFF_01FD, 32'h0, "after a core reset");
+    equalizer.enabled = 0;
+    equalizer.pending.delete();
+    wait_equalizer_idle(2000);
   endtask
 
   // Select the test and give the verdict
