--- a/tb/dpt_tb.sv
+++ b/tb/dpt_tb.sv
@@ -21,8 +21,9 @@
   localparam logic [11:0] RESTARTS_ADDR = 12'h03C;
   localparam logic [11:0] COUNTER_CLEAR_ADDR = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h4450_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4450_5402;
   localparam logic [31:0] CONTROL_DEFAULT = 32'h0000_0003;
+  localparam logic [31:0] LEAF_HOLD = 32'h0000_0004;
 
   // ERROR bits
   localparam int BEAT_SLOT = 0;
@@ -280,7 +281,8 @@
 
   task automatic load_case();
     int ray;
-    case_dir = {"tests/cases/", test};
+    // Cases of the patched copy. The hold run reuses the stall case.
+    case_dir = {"build/eco/b1/tests/cases/", test == "leaf_hold" ? "stall" : test};
     $readmemh({case_dir, "/counts.hex"}, counts);
     beat_total = int'(counts[0]);
     ray_total = int'(counts[1]);
@@ -692,6 +694,43 @@
     end
   end
 
+  // LEAF_HOLD monitor. Once a write that sets the bit has completed, only
+  // the record presented at that moment may still leave, and no other
+  // record is presented until the bit is cleared.
+  bit hold_check = 1'b0;
+  bit hold_armed = 1'b0;
+  bit hold_failed = 1'b0;
+  int hold_budget = 0;
+  int hold_windows = 0;
+  int hold_presented = 0;
+  logic [63:0] hold_record;
+
+  always @(posedge clk) begin
+    if (!hold_check || rst_n !== 1'b1) begin
+      hold_armed = 1'b0;
+    end
+    else begin
+      if (!hold_armed) begin
+        hold_armed = 1'b1;
+        hold_failed = 1'b0;
+        hold_budget = leaf_valid === 1'b1 ? 1 : 0;
+        hold_record = leaf_data;
+        hold_windows++;
+        hold_presented += hold_budget;
+      end
+      if (leaf_valid === 1'b1 && leaf_ready === 1'b1 && hold_budget > 0) begin
+        hold_budget--;
+        if (leaf_data !== hold_record)
+          fail($sformatf("%s left while LEAF_HOLD was set, in place of the presented %s", record_text(leaf_data),
+                         record_text(hold_record)));
+      end
+      else if (leaf_valid === 1'b1 && hold_budget == 0 && !hold_failed) begin
+        hold_failed = 1'b1;
+        fail($sformatf("%s was presented while LEAF_HOLD was set", record_text(leaf_data)));
+      end
+    end
+  end
+
   // Register helpers
   task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
     csr.read(addr, value);
@@ -1271,9 +1310,9 @@
     csr.write(CONTROL_ADDR, 32'h0, 4'b1110);
     expect_register(CONTROL_ADDR, CONTROL_DEFAULT, "CONTROL after a write without byte 0");
     csr.write(CONTROL_ADDR, 32'hFFFF_FFFC, 4'b0001);
-    expect_register(CONTROL_ADDR, 32'h0, "CONTROL after a write of byte 0");
+    expect_register(CONTROL_ADDR, LEAF_HOLD, "CONTROL after a write of byte 0");
     csr.write(CONTROL_ADDR, 32'hFFFF_FFFF);
-    expect_register(CONTROL_ADDR, CONTROL_DEFAULT, "CONTROL after writing ones");
+    expect_register(CONTROL_ADDR, CONTROL_DEFAULT | LEAF_HOLD, "CONTROL after writing ones");
 
     // DISP_EN off holds the stream
     csr.write(CONTROL_ADDR, 32'h1);
@@ -1356,6 +1395,149 @@
     expect_register(SLOT_STATE_ADDR, phase_word(2, 6), "SLOT_STATE after COUNTER_CLEAR");
   endtask
 
+  // The monitor is armed once the write has completed, and has sampled the
+  // port when this returns
+  task automatic set_leaf_hold();
+    csr.write(CONTROL_ADDR, CONTROL_DEFAULT | LEAF_HOLD);
+    if (csr.lost)
+      fail("write of LEAF_HOLD lost");
+    hold_check = 1'b1;
+    @(posedge clk);
+    #0.1;
+  endtask
+
+  task automatic clear_leaf_hold();
+    hold_check = 1'b0;
+    csr.write(CONTROL_ADDR, CONTROL_DEFAULT);
+  endtask
+
+  task automatic wait_accepted(int count, int limit = 4000);
+    longint start;
+    start = cycle;
+    while (rays_accepted < count && cycle - start < longint'(limit))
+      @(posedge clk);
+    if (rays_accepted < count)
+      fail($sformatf("%0d of %0d rays taken", rays_accepted, count));
+  endtask
+
+  // Steps stop while the leaf FIFO is full
+  task automatic expect_engine_held(string name);
+    logic [31:0] first;
+    logic [31:0] last;
+    read_register(STEPS_ADDR, first);
+    wait_cycles(100);
+    read_register(STEPS_ADDR, last);
+    if (last != first)
+      fail($sformatf("%0d steps issued in 100 cycles %s", last - first, name));
+  endtask
+
+  // Leaf link hold: version 1 writes, a presented record, a full FIFO,
+  // traffic and a register reset
+  task automatic test_leaf_hold();
+    logic [31:0] value;
+    int first;
+    int seen;
+    expect_register(ID_ADDR, ID_VALUE, "ID");
+    expect_register(CONTROL_ADDR, CONTROL_DEFAULT, "CONTROL");
+    run_phase(0);
+    first = ray_begin(1);
+
+    // Writes of version 1 software leave bit 2 at 0, so records keep flowing
+    tester.ready_percent = 70;
+    fork
+      send_rays(first, first + 20);
+    join_none
+    wait_accepted(6);
+    csr.write(CONTROL_ADDR, 32'h0);
+    expect_register(CONTROL_ADDR, 32'h0, "CONTROL after a version 1 stop");
+    seen = records_seen;
+    wait_quiet();
+    if (records_seen == seen)
+      fail("no record left after a version 1 write of 0 to CONTROL");
+    csr.write(CONTROL_ADDR, CONTROL_DEFAULT);
+    expect_register(CONTROL_ADDR, CONTROL_DEFAULT, "CONTROL after a version 1 restart");
+    csr.write(CONTROL_ADDR, 32'h1);
+    wait_accepted(20);
+    csr.write(CONTROL_ADDR, CONTROL_DEFAULT);
+    wait_quiet();
+
+    // Set with a record presented and the FIFO full, cleared and set again
+    tester.ready_percent = 100;
+    tester.stall = 1'b1;
+    fork
+      send_rays(first + 20, first + 40);
+    join_none
+    wait_cycles(500);
+    if (leaf_valid !== 1'b1)
+      fail("no record presented after 500 cycles of stall");
+    expect_engine_held("with leaf_ready low");
+    seen = records_seen;
+    set_leaf_hold();
+    expect_register(CONTROL_ADDR, CONTROL_DEFAULT | LEAF_HOLD, "CONTROL with LEAF_HOLD");
+    wait_cycles(100);
+    clear_leaf_hold();
+    wait_cycles(50);
+    set_leaf_hold();
+    if (hold_budget != 1)
+      fail("no record presented when LEAF_HOLD was set again");
+    tester.stall = 1'b0;
+    wait_cycles(300);
+    if (hold_budget != 0)
+      fail("the record presented when LEAF_HOLD was set did not leave");
+    if (records_seen != seen + 1)
+      fail($sformatf("%0d records left under LEAF_HOLD, expected the presented one", records_seen - seen));
+    expect_engine_held("under LEAF_HOLD");
+    clear_leaf_hold();
+    wait_accepted(40);
+    wait_quiet();
+    check_phase(1);
+
+    // Set and cleared during traffic, every other time with leaf_ready held
+    // low over the write so that a record is presented
+    first = ray_begin(2);
+    tester.ready_percent = 50;
+    fork
+      send_rays(first, first + 30);
+    join_none
+    for (int window = 0; window < 8; window++) begin
+      wait_cycles(10 + $urandom_range(40));
+      tester.stall = window % 2 == 1;
+      set_leaf_hold();
+      tester.stall = 1'b0;
+      wait_cycles(20 + $urandom_range(80));
+      clear_leaf_hold();
+    end
+    wait_accepted(70);
+    tester.ready_percent = 100;
+
+    // A register reset clears the bit and the link runs again
+    fork
+      send_rays(first + 30, first + 40);
+    join_none
+    wait_accepted(72);
+    tester.stall = 1'b1;
+    set_leaf_hold();
+    tester.stall = 1'b0;
+    wait_cycles(100);
+    hold_check = 1'b0;
+    seen = records_seen;
+    drop_register_reset();
+    wait_cycles(40);
+    raise_register_reset();
+    read_register(CONTROL_ADDR, value);
+    if (value !== CONTROL_DEFAULT)
+      fail($sformatf("CONTROL read 0x%08h after the register reset, expected its default", value));
+    wait_accepted(80);
+    wait_quiet();
+    if (records_seen == seen)
+      fail("no record left after the register reset cleared LEAF_HOLD");
+    check_phase(2);
+    check_all_ended(0, ray_total);
+    expect_counters(sum_phases(0, 2, 2), sum_phases(0, 2, 3), ray_total, sum_phases(0, 2, 4));
+    expect_register(ID_ADDR, ID_VALUE, "ID at the end");
+    $display("%0d LEAF_HOLD windows, %0d with a record presented", hold_windows, hold_presented);
+  endtask
+
   // Main
   initial begin
     int seed;
@@ -1391,6 +1573,7 @@
       "errors": test_errors();
       "levels": test_levels();
       "csr": test_csr();
+      "leaf_hold": test_leaf_hold();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
--- a/tb/unit/engine_tb.sv
+++ b/tb/unit/engine_tb.sv
@@ -74,6 +74,7 @@
         .leaf_valid             (leaf_valid),
         .leaf_ready             (leaf_ready),
         .leaf_data              (leaf_data),
+        .leaf_hold              (1'b0),
         .resident_release_valid (resident_release_valid),
         .resident_release_slot  (resident_release_slot),
         .err_hit_idle           (err_hit_idle),
