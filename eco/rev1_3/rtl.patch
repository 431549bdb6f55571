diff -ruN a/rtl/sfb_regport_core.sv b/rtl/sfb_regport_core.sv
--- a/rtl/sfb_regport_core.sv
+++ b/rtl/sfb_regport_core.sv
@@ -75,7 +75,7 @@
   output logic        irq_level
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5FB0_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5FB0_0003;
 
   localparam logic [3:0] ADDR_ID             = 4'h0;
   localparam logic [3:0] ADDR_CTRL           = 4'h1;
@@ -156,11 +156,11 @@
   logic        clear_seen;
   logic [1:0]  drain_count;
   logic [3:0]  error_next;
-  logic [1:0]  event_bits;
-  logic [1:0]  event_set;
-  logic [1:0]  event_next;
-  logic [5:0]  irq_enable;
-  logic [5:0]  irq_enable_next;
+  logic [2:0]  event_bits;
+  logic [2:0]  event_set;
+  logic [2:0]  event_next;
+  logic [6:0]  irq_enable;
+  logic [6:0]  irq_enable_next;
 
   // The request synchronizer has no reset, so after a core reset it shows the true level
   // at once and the edge detector below, which resets to "high seen", ignores a request
@@ -343,8 +343,8 @@
       ADDR_FRAMES:         register_value = {16'd0, frames};
       ADDR_MBIST_FAIL:     register_value = {17'd0, mbist_fail_bits};
       ADDR_MBIST_INJECT:   register_value = {27'd0, mbist_inject};
-      ADDR_EVENT:          register_value = {30'd0, event_bits};
-      ADDR_IRQ_ENABLE:     register_value = {26'd0, irq_enable};
+      ADDR_EVENT:          register_value = {29'd0, event_bits};
+      ADDR_IRQ_ENABLE:     register_value = {25'd0, irq_enable};
       default:             register_value = 32'd0;
     endcase
   end
@@ -413,17 +413,19 @@
   end
 
   // EVENT: swap_done when the standby map takes over, block_lost whenever LOST_BLOCKS
-  // would count; write 1 to clear, and a set in the cycle of its clear wins.
-  assign event_set = {|lost_blocks, map_swapped};
+  // would count, input_drop whenever ORDER_DROPS would count (the registered order_drop
+  // pulse, also while the counter is saturated); write 1 to clear, and a set in the cycle
+  // of its clear wins.
+  assign event_set = {order_drop, |lost_blocks, map_swapped};
 
   always_comb begin
     if (register_write && access_addr[3:0] == ADDR_EVENT) begin
-      event_next = (event_bits & ~access_wdata[1:0]) | event_set;
+      event_next = (event_bits & ~access_wdata[2:0]) | event_set;
     end else begin
       event_next = event_bits | event_set;
     end
     if (register_write && access_addr[3:0] == ADDR_IRQ_ENABLE) begin
-      irq_enable_next = access_wdata[5:0];
+      irq_enable_next = access_wdata[6:0];
     end else begin
       irq_enable_next = irq_enable;
     end
@@ -431,16 +433,20 @@
 
   // The interrupt level is registered from the next values of the bits and enables, so
   // that it changes in the same edge as they do, one cycle before a register access's
-  // acknowledge.
+  // acknowledge. Revision 1.3's input_drop bit enters from the registered values of
+  // EVENT[2] and IRQ_ENABLE[6] instead, so that it reaches the level one clk cycle later
+  // than the other bits, in the same edge as the acknowledge of a write that sets or
+  // clears its term; the falling bound then rests on the acknowledge's extra reg_clk
+  // stage (doc/interface.rst, revision 1.3).
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      event_bits <= 2'd0;
-      irq_enable <= 6'd0;
+      event_bits <= 3'd0;
+      irq_enable <= 7'd0;
       irq_level  <= 1'b0;
     end else begin
       event_bits <= event_next;
       irq_enable <= irq_enable_next;
-      irq_level  <= |({event_next, error_next} & irq_enable_next);
+      irq_level  <= |({event_next[1:0], error_next} & irq_enable_next[5:0]) | (event_bits[2] & irq_enable[6]);
     end
   end
 
