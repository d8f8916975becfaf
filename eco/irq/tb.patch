--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -2900,6 +2900,404 @@
     halt_clusters(4'h4);
   endtask
 
+  // interrupt trials. Each trial starts both of its APB writes from a pclk edge
+  // at one phase of clk, so every edge of the handshake falls in the same clk
+  // cycle from trial to trial. A write then lands a fixed number of cycles
+  // after the trial's reference, and irq edges are judged in cycles from it.
+  localparam int IRQ_LONG = 240;
+
+  real             clk_rise_ns = 0.0;
+  bit              irq_last = 1'b0;
+  int              irq_edges = 0;
+  longint unsigned irq_edge_cycle [0:7];
+  bit              irq_edge_level [0:7];
+  longint unsigned irq_reference;
+  longint          irq_landing;
+  logic [31:0]     irq_read_data;
+
+  always @(posedge clk) begin
+    clk_rise_ns = $realtime;
+    if (irq !== irq_last) begin
+      if (irq_edges < 8) begin
+        irq_edge_cycle[irq_edges] = cycle;
+        irq_edge_level[irq_edges] = irq;
+      end
+      irq_edges = irq_edges + 1;
+    end
+    irq_last = irq;
+  end
+
+  function automatic longint irq_edge(int i);
+    return longint'(irq_edge_cycle[i]) - longint'(irq_reference);
+  endfunction
+
+  task automatic wait_cycle(input longint unsigned target);
+    while (cycle < target)
+      @(posedge clk);
+  endtask
+
+  // a CLUSTER_CTRL write, then one more access, from a pclk edge at the trial phase
+  task automatic irq_pair(input logic [3:0] start_mask, input logic [11:0] addr, input logic [31:0] data,
+                          input bit write = 1'b1);
+    logic [31:0] rdata;
+    real phase;
+    int edges;
+    bit err;
+    bit completed;
+    while (apb_busy)
+      @(posedge pclk);
+    edges = 0;
+    do begin
+      @(posedge pclk);
+      phase = $realtime - clk_rise_ns;
+      edges++;
+    end while ((phase < 0.32 * clk_period_ns || phase >= 0.36 * clk_period_ns) && edges < 400);
+    check(edges < 400, "no pclk edge at the trial phase");
+    irq_reference = cycle;
+    irq_edges = 0;
+    for (int c = 0; c < 4; c++)
+      if (start_mask[c])
+        cluster_quiet[c] = 1'b0;
+    apb_xfer_at(1'b1, R_CLUSTER_CTRL, {28'h0, start_mask}, 1'b1, rdata, err, completed);
+    check(completed && !err, $sformatf("trial start write %0h (done %0d, pslverr %0d)", start_mask, completed, err));
+    apb_xfer(write, addr, data, irq_read_data, err, completed);
+    check(completed && !err, $sformatf("trial access to %03h (done %0d, pslverr %0d)", addr, completed, err));
+  endtask
+
+  // delay words, then a halt, or a wait on flag 7 and a halt
+  function automatic void irq_program(int delay, bit with_wait);
+    prog_begin();
+    emit(u_ctrl(C_LOOPA, delay / 2));
+    emit_idle(1);
+    emit(u_idle() | (uword_t'(1) << 126));
+    emit_idle(delay % 2);
+    if (with_wait)
+      emit(u_ctrl(C_WAIT, 7));
+    emit(u_ctrl(C_HALT, 0));
+  endfunction
+
+  task automatic wait_done(input int c);
+    logic [7:0] status;
+    wait_status(c, 8'h0F, 8'h0C, 2000, status);
+  endtask
+
+  task automatic wait_waiting(input int c);
+    logic [7:0] status;
+    wait_status(c, 8'h0F, 8'h03, 2000, status);
+  endtask
+
+  // flag 7 lets a waiting cluster go on to its halt, and is cleared again
+  task automatic release_wait(input int c);
+    apb_write(R_FLAGS + 12'(4 * c), 32'h80);
+    wait_done(c);
+    apb_write(R_FLAGS + 12'(4 * c), 32'h8000);
+  endtask
+
+  task automatic expect_irq(input bit level, input string what);
+    repeat (3)
+      @(posedge clk);
+    check(irq == level, $sformatf("%s: irq %0d, expected %0d", what, irq, level));
+  endtask
+
+  // one irq edge, in the cycle that the landing trial gave
+  task automatic expect_landing_edge(input bit level, input string what);
+    wait_cycle(irq_reference + longint'(irq_landing) + 16);
+    check(irq_edges == 1 && irq_edge_level[0] == level && irq_edge(0) == irq_landing,
+          $sformatf("%s: %0d irq edges, first to %0d at %0d, expected one to %0d at %0d", what, irq_edges,
+                    irq_edge_level[0], irq_edges > 0 ? irq_edge(0) : -1, level, irq_landing));
+  endtask
+
+  // done and waiting rises, masking and clearing on cluster c
+  task automatic irq_rises(input int c);
+    string name;
+    name = $sformatf("cluster %0d", c);
+    apb_write(R_IRQ_ENABLE, 32'h0);
+    apb_write(R_IRQ_STATUS, 32'h1F);
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h0, {name, ": IRQ_STATUS cleared"});
+
+    // done rise while masked
+    irq_program(8, 1'b0);
+    load_prog(c);
+    irq_edges = 0;
+    start_clusters(4'(1 << c));
+    wait_done(c);
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h08, {name, ": done rise sets IRQ_STATUS[3] alone"});
+    check(!irq && irq_edges == 0, $sformatf("%s: irq rose %0d times with IRQ_ENABLE at 0", name, irq_edges));
+
+    // enable and disable
+    irq_pair(4'h0, R_IRQ_ENABLE, 32'h08);
+    expect_landing_edge(1'b1, {name, ": irq after IRQ_ENABLE[3] is set"});
+    apb_expect(R_IRQ_ENABLE, 32'h1F, 32'h08, {name, ": IRQ_ENABLE reads back"});
+    irq_pair(4'h0, R_IRQ_ENABLE, 32'h00);
+    expect_landing_edge(1'b0, {name, ": irq after IRQ_ENABLE[3] is cleared"});
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h08, {name, ": IRQ_STATUS kept while masked"});
+    apb_write(R_IRQ_ENABLE, 32'h08);
+    expect_irq(1'b1, {name, ": irq enabled again"});
+
+    // write of zero, then clear while done stays high
+    irq_edges = 0;
+    apb_write(R_IRQ_STATUS, 32'h17);
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h08, {name, ": write of zero to IRQ_STATUS[3]"});
+    check(irq && irq_edges == 0, $sformatf("%s: irq %0d with %0d edges after a write of zero", name, irq, irq_edges));
+    irq_pair(4'h0, R_IRQ_STATUS, 32'h08);
+    expect_landing_edge(1'b0, {name, ": irq after IRQ_STATUS[3] is cleared"});
+    repeat (64)
+      @(posedge clk);
+    apb_expect(R_CLUSTER_STAT, 32'hFF << (8 * c), 32'h0C << (8 * c), {name, ": still done"});
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h00, {name, ": done held high sets nothing after a clear"});
+    check(!irq && irq_edges == 1, $sformatf("%s: irq %0d with %0d edges while done stays high", name, irq, irq_edges));
+
+    // waiting rise while masked
+    irq_program(8, 1'b1);
+    load_prog(c);
+    irq_edges = 0;
+    start_clusters(4'(1 << c));
+    wait_waiting(c);
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h10, {name, ": waiting rise sets IRQ_STATUS[4] alone"});
+    check(!irq && irq_edges == 0, $sformatf("%s: irq rose %0d times with IRQ_ENABLE[4] at 0", name, irq_edges));
+    irq_pair(4'h0, R_IRQ_ENABLE, 32'h18);
+    expect_landing_edge(1'b1, {name, ": irq after IRQ_ENABLE[4] is set"});
+    apb_expect(R_IRQ_ENABLE, 32'h1F, 32'h18, {name, ": IRQ_ENABLE reads back"});
+
+    // clear while waiting stays high
+    irq_pair(4'h0, R_IRQ_STATUS, 32'h10);
+    expect_landing_edge(1'b0, {name, ": irq after IRQ_STATUS[4] is cleared"});
+    repeat (64)
+      @(posedge clk);
+    apb_expect(R_CLUSTER_STAT, 32'hFF << (8 * c), 32'h03 << (8 * c), {name, ": still waiting"});
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h00, {name, ": waiting held high sets nothing after a clear"});
+    check(!irq && irq_edges == 1, $sformatf("%s: irq %0d with %0d edges while waiting stays high", name, irq, irq_edges));
+
+    // the wait ends in a done
+    release_wait(c);
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h08, {name, ": done after the wait"});
+    expect_irq(1'b1, {name, ": irq from the done after the wait"});
+  endtask
+
+  // a rise in the cycle in which the write of one lands. The calibration trial
+  // gives the landing and the rise of a long program; the delay is then set so
+  // that the rise meets the landing, and one cycle before and after it.
+  task automatic irq_same_cycle(input int c, input bit waiting);
+    logic [31:0] mask;
+    logic [31:0] data;
+    string name;
+    longint rise;
+    int aligned;
+    bit set_before;
+    mask = waiting ? 32'h10 : 32'h08;
+    name = $sformatf("cluster %0d done", c);
+    if (waiting)
+      name = $sformatf("cluster %0d waiting", c);
+    apb_write(R_IRQ_ENABLE, mask);
+    apb_read(R_IRQ_STATUS, data);
+    set_before = (data & mask) != 0;
+
+    // calibration
+    irq_program(IRQ_LONG, waiting);
+    load_prog(c);
+    irq_pair(4'(1 << c), R_IRQ_STATUS, mask);
+    if (waiting)
+      wait_waiting(c);
+    else
+      wait_done(c);
+    repeat (8)
+      @(posedge clk);
+    rise = -1;
+    if (set_before) begin
+      check(irq_edges == 2 && !irq_edge_level[0] && irq_edge(0) == irq_landing && irq_edge_level[1],
+            $sformatf("%s: calibration gave %0d irq edges, first at %0d, expected a fall at %0d and a rise", name,
+                      irq_edges, irq_edges > 0 ? irq_edge(0) : -1, irq_landing));
+      if (irq_edges == 2)
+        rise = irq_edge(1);
+    end else begin
+      check(irq_edges == 1 && irq_edge_level[0], $sformatf("%s: calibration gave %0d irq edges, expected a rise",
+                                                           name, irq_edges));
+      if (irq_edges == 1)
+        rise = irq_edge(0);
+    end
+    aligned = IRQ_LONG - int'(rise - irq_landing);
+    check(rise > irq_landing && aligned >= 3, $sformatf("%s: rise at %0d, landing at %0d", name, rise, irq_landing));
+    if (waiting)
+      release_wait(c);
+    if (rise <= irq_landing || aligned < 3)
+      return;
+    note($sformatf("%s: irq rises at %0d with a delay of %0d and falls at %0d, so a delay of %0d meets the clear",
+                   name, rise, IRQ_LONG, irq_landing, aligned));
+
+    // rise one cycle after, in, and one cycle before the landing
+    for (int step = 1; step >= -1; step--) begin
+      string what;
+      what = {name, " rise in the cycle of the clear"};
+      if (step > 0)
+        what = {name, " rise one cycle after the clear"};
+      else if (step < 0)
+        what = {name, " rise one cycle before the clear"};
+      irq_program(aligned + step, waiting);
+      load_prog(c);
+      irq_pair(4'(1 << c), R_IRQ_STATUS, mask);
+      if (waiting)
+        wait_waiting(c);
+      else
+        wait_done(c);
+      wait_cycle(irq_reference + longint'(irq_landing) + 16);
+      case (step)
+        1: check(irq_edges == 2 && !irq_edge_level[0] && irq_edge(0) == irq_landing && irq_edge_level[1] &&
+                 irq_edge(1) == irq_landing + 1,
+                 $sformatf("%s: %0d irq edges at %0d and %0d, expected a fall at %0d and a rise one cycle later", what,
+                           irq_edges, irq_edge(0), irq_edge(1), irq_landing));
+        0: check(irq_edges == 0 && irq, $sformatf("%s: %0d irq edges, first at %0d, expected irq to stay high", what,
+                                                  irq_edges, irq_edges > 0 ? irq_edge(0) : -1));
+        default: check(irq_edges == 1 && !irq_edge_level[0] && irq_edge(0) == irq_landing,
+                       $sformatf("%s: %0d irq edges, first at %0d, expected one fall at %0d", what, irq_edges,
+                                 irq_edges > 0 ? irq_edge(0) : -1, irq_landing));
+      endcase
+      apb_expect(R_IRQ_STATUS, mask, step >= 0 ? mask : 32'h0, what);
+      if (waiting)
+        release_wait(c);
+    end
+
+    // A CLUSTER_STATUS read in the landing cycle shows the bit only when it
+    // rose by then, which ties the irq edge to the rise itself.
+    for (int step = 0; step <= 1; step++) begin
+      logic [7:0] status;
+      irq_program(aligned + step, waiting);
+      load_prog(c);
+      irq_pair(4'(1 << c), R_CLUSTER_STAT, '0, 1'b0);
+      status = irq_read_data[8*c +: 8];
+      if (waiting)
+        wait_waiting(c);
+      else
+        wait_done(c);
+      wait_cycle(irq_reference + longint'(irq_landing) + 16);
+      check(status[waiting ? 1 : 3] == (step == 0),
+            $sformatf("%s: CLUSTER_STATUS read with the rise %0d cycles after the landing reads %02h", name, step,
+                      status));
+      check(irq_edges == 1 && irq_edge_level[0] && irq_edge(0) == irq_landing + step,
+            $sformatf("%s: %0d irq edges, first at %0d, expected a rise at %0d", name, irq_edges,
+                      irq_edges > 0 ? irq_edge(0) : -1, irq_landing + step));
+      apb_write(R_IRQ_STATUS, mask);
+      if (waiting)
+        release_wait(c);
+    end
+  endtask
+
+  // core reset while cluster c waits and the next one is done
+  task automatic irq_core_reset(input int c);
+    logic [31:0] data;
+    logic [31:0] mask;
+    string name;
+    bit err;
+    bit completed;
+    int d;
+    d = (c + 1) % 4;
+    name = $sformatf("core reset with cluster %0d waiting and %0d done", c, d);
+    mask = (32'h0A << (8 * c)) | (32'h0A << (8 * d));
+    irq_program(4, 1'b1);
+    load_prog(c);
+    irq_program(4, 1'b0);
+    load_prog(d);
+    apb_write(R_IRQ_ENABLE, 32'h1F);
+    start_clusters(4'(1 << c) | 4'(1 << d));
+    wait_waiting(c);
+    wait_done(d);
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h18, {name, ": IRQ_STATUS before the reset"});
+    expect_irq(1'b1, {name, ": irq before the reset"});
+
+    // reset, and a read at once after it
+    #(clk_period_ns / 3.0);
+    core_reset_pulse(4);
+    irq_edges = 0;
+    apb_xfer(1'b0, R_IRQ_ENABLE, '0, data, err, completed);
+    check(completed && (err || data[4:0] == 0),
+          $sformatf("%s: first IRQ_ENABLE read reads %02h (done %0d, pslverr %0d)", name, data[4:0], completed, err));
+    wait_core_visible();
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h0, {name, ": IRQ_STATUS"});
+    apb_expect(R_IRQ_ENABLE, 32'h1F, 32'h0, {name, ": IRQ_ENABLE"});
+    apb_expect(R_CLUSTER_STAT, mask, 32'h0, {name, ": neither waiting nor done"});
+    apb_write(R_IRQ_ENABLE, 32'h18);
+    repeat (32)
+      @(posedge clk);
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h0, {name, ": no rise recorded from the reset"});
+    check(!irq && irq_edges == 0, $sformatf("%s: irq %0d with %0d edges after enabling", name, irq, irq_edges));
+
+    // rises after the reset
+    start_clusters(4'(1 << c));
+    wait_waiting(c);
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h10, {name, ": waiting rise after the reset"});
+    expect_irq(1'b1, {name, ": irq from the waiting rise after the reset"});
+    start_clusters(4'(1 << d));
+    wait_done(d);
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h18, {name, ": done rise after the reset"});
+    release_wait(c);
+  endtask
+
+  task automatic test_irq();
+    bit rose_in_reset;
+    watchdog_ns = 300000.0;
+    cam_mode = CAM_SPARSE;
+    check_reset_values();
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS after reset");
+    apb_expect(R_IRQ_ENABLE, 32'h1F, 32'h0, "IRQ_ENABLE after reset");
+
+    // enable read-back
+    irq_edges = 0;
+    for (int i = 0; i < 5; i++) begin
+      apb_write(R_IRQ_ENABLE, 32'(1 << i));
+      apb_expect(R_IRQ_ENABLE, 32'h1F, 32'(1 << i), $sformatf("IRQ_ENABLE[%0d] alone", i));
+    end
+    apb_write(R_IRQ_ENABLE, 32'h1F);
+    apb_expect(R_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE all set");
+    apb_write(R_IRQ_ENABLE, 32'h0A);
+    apb_expect(R_IRQ_ENABLE, 32'h1F, 32'h0A, "IRQ_ENABLE 0A");
+    apb_write(R_IRQ_ENABLE, 32'h0);
+    check(!irq && irq_edges == 0, "irq stays low while only IRQ_ENABLE changes");
+
+    // landing of the second write of a trial
+    irq_program(4, 1'b0);
+    load_prog(0);
+    start_clusters(4'h1);
+    wait_done(0);
+    apb_write(R_IRQ_ENABLE, 32'h08);
+    expect_irq(1'b1, "irq from the first done");
+    irq_pair(4'h0, R_IRQ_STATUS, 32'h08);
+    wait_cycle(irq_reference + 400);
+    check(irq_edges == 1 && !irq_edge_level[0], $sformatf("landing trial gave %0d irq edges", irq_edges));
+    irq_landing = irq_edge(0);
+    if (irq_edges != 1)
+      return;
+    note($sformatf("the second write of a trial drops irq %0d cycles after the reference", irq_landing));
+
+    for (int c = 0; c < 4; c++) begin
+      irq_rises(c);
+      irq_same_cycle(c, 1'b0);
+      irq_same_cycle(c, 1'b1);
+    end
+
+    // APB reset while a done rises
+    apb_write(R_IRQ_STATUS, 32'h1F);
+    apb_write(R_IRQ_ENABLE, 32'h08);
+    irq_program(40, 1'b0);
+    load_prog(2);
+    start_clusters(4'h4);
+    irq_edges = 0;
+    @(posedge pclk);
+    presetn <= 1'b0;
+    repeat (8)
+      @(posedge pclk);
+    rose_in_reset = (irq_edges == 1 && irq_edge_level[0]);
+    presetn <= 1'b1;
+    repeat (4)
+      @(posedge pclk);
+    check(rose_in_reset, $sformatf("done rise during an APB reset: %0d irq edges while presetn was low", irq_edges));
+    check(irq && irq_edges == 1, "irq held through the end of the APB reset");
+    apb_expect(R_IRQ_STATUS, 32'h1F, 32'h08, "IRQ_STATUS after an APB reset");
+    apb_expect(R_IRQ_ENABLE, 32'h1F, 32'h08, "IRQ_ENABLE after an APB reset");
+    cluster_quiet[2] = 1'b1;
+
+    for (int c = 0; c < 4; c++)
+      irq_core_reset(c);
+  endtask
+
   // reset, then the run named by +test
   int seed;
   int test_go = 0;
@@ -2939,6 +3337,7 @@
       "sweep": test_go = 9;
       "sched": test_go = 10;
       "thru": test_go = 11;
+      "irq": test_go = 12;
       default: begin
         check(1'b0, $sformatf("unknown test %s", test_name));
         finish_run();
@@ -3013,4 +3412,10 @@
     finish_run();
   end
 
+  always begin
+    wait (test_go == 12);
+    test_irq();
+    finish_run();
+  end
+
 endmodule
