diff -ru a/rtl/autonoe_pre.sv b/rtl/autonoe_pre.sv
--- a/rtl/autonoe_pre.sv
+++ b/rtl/autonoe_pre.sv
@@ -301,6 +301,7 @@
     .swap               (swap),
     .holding            (holding),
     .frozen_set         (frozen_set),
+    .tap_set            (tap_set),
     .overflow           (overflow),
     .capture_busy       (capture_busy),
     .sequencer_busy     (sequencer_busy),
diff -ru a/rtl/registers.sv b/rtl/registers.sv
--- a/rtl/registers.sv
+++ b/rtl/registers.sv
@@ -27,6 +27,7 @@
   input  logic            swap,
   input  logic            holding,
   input  logic            frozen_set,
+  input  logic            tap_set,
   input  logic [1:0][3:0] overflow,
   input  logic            capture_busy,
   input  logic            sequencer_busy,
@@ -41,6 +42,7 @@
 
   localparam int P      = TAPS_PER_PASS;
   localparam int PASSES = (64 + P - 1) / P;
+  localparam logic [3:0] REVISION = 4'd1;
 
   localparam logic [9:0] CONTROL_WORD    = 10'h000;
   localparam logic [9:0] CONFIG_WORD     = 10'h001;
@@ -130,6 +132,7 @@
   logic config_clk;
   logic irq_swap;
   logic irq_error;
+  logic irq_overflow;
 
   clock_gate u_config_gate (
     .clk         (clk),
@@ -143,6 +146,7 @@
       run       <= 1'b0;
       irq_swap  <= 1'b0;
       irq_error <= 1'b0;
+      irq_overflow <= 1'b0;
       delay     <= '0;
       count     <= '0;
       hold      <= 1'b1;
@@ -150,6 +154,7 @@
       run       <= command_write_data[0];
       irq_swap  <= command_write_data[1];
       irq_error <= command_write_data[2];
+      irq_overflow <= command_write_data[3];
     end else begin
       delay <= command_write_data[9:0];
       count <= command_write_data[27:16];
@@ -159,18 +164,21 @@
 
   // Update the status, a set winning over a clear in the same cycle
   logic        stream_error_flag;
+  logic        overflow_event;
   logic [15:0] swap_count;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       frozen_full       <= 1'b0;
       stream_error_flag <= 1'b0;
+      overflow_event    <= 1'b0;
       swap_count        <= '0;
       irq_level         <= 1'b0;
     end else begin
       frozen_full       <= swap || (frozen_full && !frozen_full_clear);
       stream_error_flag <= stream_error || (stream_error_flag && !(status_write && command_write_data[1]));
-      irq_level         <= (frozen_full && irq_swap) || (stream_error_flag && irq_error);
+      overflow_event    <= (swap && overflow[tap_set] != 4'd0) || (overflow_event && !(status_write && command_write_data[8]));
+      irq_level         <= (frozen_full && irq_swap) || (stream_error_flag && irq_error) || (overflow_event && irq_overflow);
       if (swap) begin
         swap_count <= swap_count + 16'd1;
       end
@@ -185,13 +193,13 @@
     if (command_write) begin
       register_value = '0;
     end else if (is_control) begin
-      register_value = {29'd0, irq_error, irq_swap, run};
+      register_value = {28'd0, irq_overflow, irq_error, irq_swap, run};
     end else if (is_config) begin
       register_value = {hold, 3'd0, count, 6'd0, delay};
     end else if (is_status) begin
-      register_value = {swap_count, 8'd0, overflow[frozen_set], holding, busy, stream_error_flag, frozen_full};
+      register_value = {swap_count, 7'd0, overflow_event, overflow[frozen_set], holding, busy, stream_error_flag, frozen_full};
     end else if (is_parameters) begin
-      register_value = {16'd0, 8'(PASSES), 4'd0, 4'(P)};
+      register_value = {12'd0, REVISION, 8'(PASSES), 4'd0, 4'(P)};
     end
   end
 
