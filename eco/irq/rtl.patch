--- a/rtl/pcc_core_regs.sv
+++ b/rtl/pcc_core_regs.sv
@@ -73,11 +73,15 @@
   logic [7:0]  flags_set_value;
   logic [7:5]  flags_clear_value;
   logic [3:0]  flags_pulse;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_set;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_enable;
+  logic [4:0]  irq_set;
   logic [3:0][1:0] ctl_err_previous;
   logic        cluster_error_rose;
+  logic [3:0]  ctl_done_previous;
+  logic [3:0]  ctl_waiting_previous;
+  logic        cluster_done_rose;
+  logic        cluster_waiting_rose;
 
   assign write_access = access && write;
 
@@ -133,10 +137,10 @@
         rdata = {23'd0, inject_armed, 1'b0, inject_check};
       end
       ADDR_IRQ_STATUS: begin
-        rdata = {29'd0, irq_status};
+        rdata = {27'd0, irq_status};
       end
       ADDR_IRQ_ENABLE: begin
-        rdata = {29'd0, irq_enable};
+        rdata = {27'd0, irq_enable};
       end
       default: begin
         err = 1'b1;
@@ -227,13 +231,27 @@
   end
 
   assign cluster_error_rose = (ctl_err & ~ctl_err_previous) != 8'h00;
-  assign irq_set = {cluster_error_rose, ecc_double_event, fanout_ended};
 
+  // completion and wait, as rises of the cluster status bits
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_status <= 3'd0;
+      ctl_done_previous <= 4'h0;
+      ctl_waiting_previous <= 4'h0;
+    end else begin
+      ctl_done_previous <= ctl_done;
+      ctl_waiting_previous <= ctl_waiting;
+    end
+  end
+
+  assign cluster_done_rose = (ctl_done & ~ctl_done_previous) != 4'h0;
+  assign cluster_waiting_rose = (ctl_waiting & ~ctl_waiting_previous) != 4'h0;
+  assign irq_set = {cluster_waiting_rose, cluster_done_rose, cluster_error_rose, ecc_double_event, fanout_ended};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq_status <= 5'd0;
     end else if (write_ok && (addr == ADDR_IRQ_STATUS)) begin
-      irq_status <= (irq_status & ~wdata[2:0]) | irq_set;
+      irq_status <= (irq_status & ~wdata[4:0]) | irq_set;
     end else begin
       irq_status <= irq_status | irq_set;
     end
@@ -241,7 +259,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n || (write_ok && (addr == ADDR_IRQ_ENABLE))) begin
-      irq_enable <= !rst_n ? 3'd0 : wdata[2:0];
+      irq_enable <= !rst_n ? 5'd0 : wdata[4:0];
     end
   end
 
@@ -249,7 +267,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= (irq_status & irq_enable) != 3'd0;
+      irq <= (irq_status & irq_enable) != 5'd0;
     end
   end
 
