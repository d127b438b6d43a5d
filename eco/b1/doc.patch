--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -384,7 +384,7 @@
    * - 0x000
      - ID
      - RO
-     - 0x44505401
+     - 0x44505402
      - constant
      - Block identifier.
    * - 0x004
@@ -392,7 +392,7 @@
      - RW
      - 0x00000003
      - ``cfg_rst_n``
-     - Port enables.
+     - Port enables and leaf hold.
    * - 0x008
      - STATUS
      - RO
@@ -485,8 +485,9 @@
 ID
 ~~
 
-The value 0x44505401 holds the characters "DPT" in bytes 3 to 1 and the
-version 1 in byte 0.
+The value 0x44505402 holds the characters "DPT" in bytes 3 to 1 and the
+version 2 in byte 0. Version 2 adds CONTROL.LEAF_HOLD to the map of version
+1 (0x44505401) and changes nothing else.
 
 CONTROL
 ~~~~~~~
@@ -512,7 +513,13 @@
      - 1
      - When 1, ``disp_tready`` may rise. When 0, ``disp_tready`` stays low
        and no beat is taken.
-   * - 31:2
+   * - 2
+     - LEAF_HOLD
+     - RW
+     - 0
+     - When 1, no new record is presented on ``leaf_valid``. When 0, records
+       leave as ``leaf_ready`` takes them.
+   * - 31:3
      -
      - RO
      - 0
@@ -522,6 +529,12 @@
 run to their end, and a triangle already started waits for its remaining
 beats.
 
+LEAF_HOLD stops the leaf port at a record boundary. A record already
+presented when the bit is set still leaves, and the records behind it wait in
+the leaf FIFO. Its use and the rules for the tester are given in the
+specification, section Leaf output. The flop of LEAF_HOLD is the one
+functional flop on no scan chain (specification, section Clocking).
+
 STATUS
 ~~~~~~
 
@@ -801,7 +814,8 @@
      - Unchanged.
    * - ``leaf_valid``
      - Low. Records in the leaf FIFO are discarded.
-     - Unchanged.
+     - Unchanged, except that LEAF_HOLD is cleared and held records leave
+       again.
    * - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``,
        ``csr_rvalid``
      - Unchanged. The registers can be read and written.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -467,6 +467,17 @@
 A record without a leaf has zero in bits 49:10. The records of one ray leave in
 the order of its steps. Records of different rays may interleave in any order.
 
+Software can stop the leaf port at a record boundary with CONTROL.LEAF_HOLD,
+for example while the tester is reconfigured. While the bit is 1, no new
+record enters the leaf output register. A record already presented on
+``leaf_valid`` stays until ``leaf_ready`` takes it, so ``leaf_valid`` never
+falls without a handshake. The other records wait in the leaf FIFO and hold
+back the engine just as ``leaf_ready`` held low does. The tester still
+answers every record that it took with its hits and retire, and it is still
+reset with the core. The bit is 0 after a register reset, and software
+written for version 1 of the register map writes 0 to it, so such software
+sees the leaf port of version 1.
+
 Hits and retire
 ~~~~~~~~~~~~~~~
 
@@ -550,8 +561,9 @@
 the loop, to send its record, and counts as a step. Counters wrap at 2^32.
 
 A write to CONTROL is applied at the ``cfg_clk`` edge at which ``csr_bvalid``
-rises. From the second core edge after it, no ray or beat is taken while
-RAY_EN or DISP_EN is 0.
+rises. From the next core edge no new leaf record is presented while
+LEAF_HOLD is 1, and from the core edge after that no ray or beat is taken
+while RAY_EN or DISP_EN is 0.
 
 Units
 -----
@@ -739,7 +751,11 @@
 16 scan chains are balanced to within one flop and ordered by placement. A
 lockup latch sits wherever a chain passes between ``core_clk`` and
 ``cfg_clk`` flops, and no chain ends on the first stage of a synchronizer.
-Every functional flop is scanned.
+Every functional flop is scanned except the one that holds CONTROL.LEAF_HOLD.
+That bit was added by a metal-only change on revision B's layout, which
+wired in one of the base's spare flops. Spare flops are plain flops on no
+chain, and this one takes its clock from the nearest leaf of the ``cfg_clk``
+tree.
 
 The reset synchronizers are described in the Resets chapter. The core
 domain's synchronizer runs on ``core_clk`` and the register domain's on
