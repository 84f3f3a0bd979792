--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -92,7 +92,7 @@
   localparam logic [14:0] ADDR_DROOP_LAST      = 15'h0023;
   localparam logic [14:0] ADDR_DROOP_MIN       = 15'h0024;
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam int COUNTERS = 7;
 
   typedef enum logic [2:0] {
@@ -119,9 +119,9 @@
 
   logic        ctrl_core_rst_q;
   logic [3:0]  ctrl_mac_rst_q;
-  logic [4:0]  irq_status_q;
-  logic [4:0]  irq_enable_q;
-  logic [4:0]  irq_events;
+  logic [5:0]  irq_status_q;
+  logic [5:0]  irq_enable_q;
+  logic [5:0]  irq_events;
   logic        irq_q;
   logic [3:0][31:0] default_fwd_q;
   logic [31:0] snap_ns_hi_q;
@@ -175,8 +175,8 @@
       ADDR_ID:              register_rdata = {16'hBE61, 8'(ARRAY_CELLS), REVISION};
       ADDR_CTRL:            register_rdata = {24'd0, ctrl_mac_rst_q, 3'd0, ctrl_core_rst_q};
       ADDR_STATUS:          register_rdata = {24'd0, mac_ready, 3'd0, dp_ready};
-      ADDR_IRQ_STATUS:      register_rdata = {27'd0, irq_status_q};
-      ADDR_IRQ_ENABLE:      register_rdata = {27'd0, irq_enable_q};
+      ADDR_IRQ_STATUS:      register_rdata = {26'd0, irq_status_q};
+      ADDR_IRQ_ENABLE:      register_rdata = {26'd0, irq_enable_q};
       ADDR_TIME_NS_LO:      register_rdata = time_now[63:32];
       ADDR_TIME_NS_HI:      register_rdata = snap_ns_hi_q;
       ADDR_TIME_FRAC:       register_rdata = snap_frac_q;
@@ -328,7 +328,7 @@
             ctrl_core_rst_q <= req_wdata[0];
             ctrl_mac_rst_q  <= req_wdata[7:4];
           end
-          ADDR_IRQ_ENABLE:      irq_enable_q <= req_wdata[4:0];
+          ADDR_IRQ_ENABLE:      irq_enable_q <= req_wdata[5:0];
           ADDR_TIME_SET_NS_LO:  set_ns_lo_q <= req_wdata;
           ADDR_TIME_SET_NS_HI:  set_ns_hi_q <= req_wdata;
           ADDR_TIME_SET_FRAC:   set_frac_q <= req_wdata;
@@ -398,7 +398,7 @@
   end
 
   // Interrupts
-  assign irq_events = {|ev_tx_underrun, |ev_tx_drop, |ev_rx_drop, droop_alarm, sync_in_event};
+  assign irq_events = {|ev_rx_bad, |ev_tx_underrun, |ev_tx_drop, |ev_rx_drop, droop_alarm, sync_in_event};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -406,7 +406,7 @@
       irq_q        <= 1'b0;
     end else begin
       if (local_write && req_addr == ADDR_IRQ_STATUS) begin
-        irq_status_q <= (irq_status_q & ~req_wdata[4:0]) | irq_events;
+        irq_status_q <= (irq_status_q & ~req_wdata[5:0]) | irq_events;
       end else begin
         irq_status_q <= irq_status_q | irq_events;
       end
