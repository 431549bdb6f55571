diff -ruN a/rtl/sfb.sv b/rtl/sfb.sv
--- a/rtl/sfb.sv
+++ b/rtl/sfb.sv
@@ -28,6 +28,7 @@
   input  logic [15:0] reg_addr,
   input  logic [31:0] reg_wdata,
   output logic [31:0] reg_rdata,
+  output logic        reg_irq,
 
   // test
   input  logic        test_mode,
@@ -92,6 +93,8 @@
   // merge map
   logic        swap_request;
   logic        swap_pending;
+  logic        map_swapped;
+  logic        irq_level;
   logic        active_map;
   logic        standby_request;
   logic        standby_write;
@@ -196,6 +199,7 @@
     .reg_wdata  (reg_wdata),
     .reg_ack    (reg_ack),
     .reg_rdata  (reg_rdata),
+    .reg_irq    (reg_irq),
     .request    (request),
     .reg_alive  (reg_alive),
     .hold_addr  (hold_addr),
@@ -204,7 +208,8 @@
     .core_ack   (core_ack),
     .core_busy  (core_busy),
     .core_alive (core_alive),
-    .core_rdata (core_rdata)
+    .core_rdata (core_rdata),
+    .irq_level  (irq_level)
   );
 
   sfb_regport_core u_regport_core (
@@ -235,6 +240,7 @@
     .lost_blocks     (lost_blocks),
     .swap_request    (swap_request),
     .swap_pending    (swap_pending),
+    .map_swapped     (map_swapped),
     .active_map      (active_map),
     .standby_request (standby_request),
     .standby_write   (standby_write),
@@ -256,7 +262,8 @@
     .mbist_fail      (mbist_fail),
     .mbist_fail_bits (bist_fail),
     .port_idle       (port_idle),
-    .mbist_inject    (mbist_inject)
+    .mbist_inject    (mbist_inject),
+    .irq_level       (irq_level)
   );
 
   // input link and merge
@@ -309,6 +316,7 @@
     .swap_request         (swap_request),
     .active_map           (active_map),
     .swap_pending         (swap_pending),
+    .map_swapped          (map_swapped),
     .standby_request      (standby_request),
     .standby_write        (standby_write),
     .standby_addr         (standby_addr),
diff -ruN a/rtl/sfb_merge_gain.sv b/rtl/sfb_merge_gain.sv
--- a/rtl/sfb_merge_gain.sv
+++ b/rtl/sfb_merge_gain.sv
@@ -26,6 +26,7 @@
   input  logic             swap_request,
   output logic             active_map,
   output logic             swap_pending,
+  output logic             map_swapped,
 
   // register port access to the standby map
   input  logic             standby_request,
@@ -140,6 +141,8 @@
   assign swap_now     = sample_valid & sample_frame_start & swap_requested;
   assign sample_map   = active_map ^ swap_now;
   assign swap_pending = swap_requested | swap_draining;
+  // High in the cycle at whose end active_map changes, by any of the three branches below.
+  assign map_swapped  = swap_now | (stopped & (swap_requested | (swap_request & ~swap_pending)));
   assign old_readers  = (lookup_valid & (lookup_map != active_map)) | (carrier_valid & (carrier_map != active_map));
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/sfb_regport_core.sv b/rtl/sfb_regport_core.sv
--- a/rtl/sfb_regport_core.sv
+++ b/rtl/sfb_regport_core.sv
@@ -3,7 +3,9 @@
 // request, copies the holding registers, decides in one cycle whether it is refused, and
 // then performs the register or memory access. Memory reads return two cycles after the
 // access; the word from the upper band's memories passes one more register, and the
-// acknowledge rises once the read data holding register is loaded.
+// acknowledge rises once the read data holding register is loaded. A register access,
+// or a refused one, passes one settling cycle before its acknowledge, so that the
+// interrupt level has already left its register when the acknowledge does.
 
 module sfb_regport_core (
   input  logic        clk,
@@ -66,10 +68,14 @@
   input  logic        mbist_fail,
   input  logic [14:0] mbist_fail_bits,
   output logic        port_idle,
-  output logic [4:0]  mbist_inject
+  output logic [4:0]  mbist_inject,
+
+  // interrupt
+  input  logic        map_swapped,
+  output logic        irq_level
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5FB0_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5FB0_0002;
 
   localparam logic [3:0] ADDR_ID             = 4'h0;
   localparam logic [3:0] ADDR_CTRL           = 4'h1;
@@ -82,6 +88,8 @@
   localparam logic [3:0] ADDR_FRAMES         = 4'h8;
   localparam logic [3:0] ADDR_MBIST_FAIL     = 4'h9;
   localparam logic [3:0] ADDR_MBIST_INJECT   = 4'hA;
+  localparam logic [3:0] ADDR_EVENT          = 4'hB;
+  localparam logic [3:0] ADDR_IRQ_ENABLE     = 4'hC;
 
   localparam int SELECT_MOD0 = 0;
   localparam int SELECT_MOD1 = 1;
@@ -94,7 +102,8 @@
     PORT_WAIT,
     PORT_CAPTURE,
     PORT_MERGE,
-    PORT_ACKNOWLEDGE
+    PORT_ACKNOWLEDGE,
+    PORT_SETTLE
   } port_state_t;
 
   typedef enum logic [1:0] {
@@ -146,6 +155,12 @@
   logic [31:0] upper_q;
   logic        clear_seen;
   logic [1:0]  drain_count;
+  logic [3:0]  error_next;
+  logic [1:0]  event_bits;
+  logic [1:0]  event_set;
+  logic [1:0]  event_next;
+  logic [5:0]  irq_enable;
+  logic [5:0]  irq_enable_next;
 
   // The request synchronizer has no reset, so after a core reset it shows the true level
   // at once and the edge detector below, which resets to "high seen", ignores a request
@@ -186,7 +201,7 @@
   end
 
   // address decode
-  assign register_hit    = access_addr[15:4] == 12'h000 && access_addr[3:0] <= ADDR_MBIST_INJECT;
+  assign register_hit    = access_addr[15:4] == 12'h000 && access_addr[3:0] <= ADDR_IRQ_ENABLE;
   assign map_hit         = access_addr[15:8] == 8'h10;
   assign mod_hit         = access_addr[15:10] == 6'b0010_00;
   assign tap_hit         = access_addr[15:8] == 8'h30;
@@ -242,10 +257,13 @@
             port_state <= access_write ? PORT_ACKNOWLEDGE : PORT_WAIT;
             core_ack   <= access_write;
           end else begin
-            port_state <= PORT_ACKNOWLEDGE;
-            core_ack   <= 1'b1;
+            port_state <= PORT_SETTLE;
           end
         end
+        PORT_SETTLE: begin
+          port_state <= PORT_ACKNOWLEDGE;
+          core_ack   <= 1'b1;
+        end
         PORT_WAIT: begin
           port_state <= PORT_CAPTURE;
         end
@@ -325,6 +343,8 @@
       ADDR_FRAMES:         register_value = {16'd0, frames};
       ADDR_MBIST_FAIL:     register_value = {17'd0, mbist_fail_bits};
       ADDR_MBIST_INJECT:   register_value = {27'd0, mbist_inject};
+      ADDR_EVENT:          register_value = {30'd0, event_bits};
+      ADDR_IRQ_ENABLE:     register_value = {26'd0, irq_enable};
       default:             register_value = 32'd0;
     endcase
   end
@@ -376,13 +396,51 @@
   end
 
   // A bit set in the cycle of its clear stays set.
+  always_comb begin
+    if (register_write && access_addr[3:0] == ADDR_ERR) begin
+      error_next = (error_bits & ~access_wdata[3:0]) | error_set;
+    end else begin
+      error_next = error_bits | error_set;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_bits <= 4'd0;
-    end else if (register_write && access_addr[3:0] == ADDR_ERR) begin
-      error_bits <= (error_bits & ~access_wdata[3:0]) | error_set;
     end else begin
-      error_bits <= error_bits | error_set;
+      error_bits <= error_next;
+    end
+  end
+
+  // EVENT: swap_done when the standby map takes over, block_lost whenever LOST_BLOCKS
+  // would count; write 1 to clear, and a set in the cycle of its clear wins.
+  assign event_set = {|lost_blocks, map_swapped};
+
+  always_comb begin
+    if (register_write && access_addr[3:0] == ADDR_EVENT) begin
+      event_next = (event_bits & ~access_wdata[1:0]) | event_set;
+    end else begin
+      event_next = event_bits | event_set;
+    end
+    if (register_write && access_addr[3:0] == ADDR_IRQ_ENABLE) begin
+      irq_enable_next = access_wdata[5:0];
+    end else begin
+      irq_enable_next = irq_enable;
+    end
+  end
+
+  // The interrupt level is registered from the next values of the bits and enables, so
+  // that it changes in the same edge as they do, one cycle before a register access's
+  // acknowledge.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_bits <= 2'd0;
+      irq_enable <= 6'd0;
+      irq_level  <= 1'b0;
+    end else begin
+      event_bits <= event_next;
+      irq_enable <= irq_enable_next;
+      irq_level  <= |({event_next, error_next} & irq_enable_next);
     end
   end
 
diff -ruN a/rtl/sfb_regport_reg.sv b/rtl/sfb_regport_reg.sv
--- a/rtl/sfb_regport_reg.sv
+++ b/rtl/sfb_regport_reg.sv
@@ -3,6 +3,8 @@
 // when the core is out of reset and its busy and acknowledge levels are low. The core's
 // acknowledge raises reg_ack with the core's read data. If the core goes into reset
 // first, the request is dropped and raised again once the core is back.
+// The core's interrupt level crosses through its own synchronizer, whose second flop
+// drives reg_irq.
 
 module sfb_regport_reg (
   input  logic        reg_clk,
@@ -15,6 +17,7 @@
   input  logic [31:0] reg_wdata,
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
+  output logic        reg_irq,
 
   // crossing
   output logic        request,
@@ -25,7 +28,8 @@
   input  logic        core_ack,
   input  logic        core_busy,
   input  logic        core_alive,
-  input  logic [31:0] core_rdata
+  input  logic [31:0] core_rdata,
+  input  logic        irq_level
 );
 
   typedef enum logic [1:0] {
@@ -62,6 +66,13 @@
     .sync_out (core_alive_sync)
   );
 
+  sfb_sync2 u_irq_sync (
+    .clk      (reg_clk),
+    .rst_n    (reg_rst_n),
+    .async_in (irq_level),
+    .sync_out (reg_irq)
+  );
+
   assign core_free = core_alive_sync & ~core_ack_sync & ~core_busy_sync;
 
   always_ff @(posedge reg_clk or negedge reg_rst_n) begin
