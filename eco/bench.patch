--- a/tests/dmt_tb.sv
+++ b/tests/dmt_tb.sv
@@ -12,6 +12,8 @@
   localparam bit [7:0] ADDRESS_ID = 8'h00;
   localparam bit [7:0] ADDRESS_TARGET = 8'h01;
   localparam bit [7:0] ADDRESS_STATUS = 8'h02;
+  localparam bit [7:0] ADDRESS_CAPS = 8'h03;
+  localparam bit [31:0] CAPS_VALUE = 32'h0000_4051;
   localparam int L4_TRIANGLE_CYCLES = 153;
   localparam int CREDIT_TO_ISSUE = 2;
   localparam int LANE_LATENCY = 11;
@@ -631,6 +633,31 @@
     progress($sformatf("TARGET set to %08h", value));
   endtask
 
+  task automatic read_constants(string when);
+    bit [31:0] id;
+    bit [31:0] caps;
+    ring_read(ADDRESS_ID, id);
+    ring_read(ADDRESS_CAPS, caps);
+    progress($sformatf("ID %08h and CAPS %08h read %s", id, caps, when));
+  endtask
+
+  // Read a register with the header entering in the first ring cycle after a ring reset, with flits
+  // offered up to the last edge of the reset
+  task automatic read_first_after_ring_reset(bit [7:0] address);
+    Message message;
+    wait_ring_idle();
+    ring_reset_assert(1);
+    wait_ring_cycles(4);
+    message = ring.send(ring_header(address, 0), ring.ring_random.next());
+    ring_reset_release();
+    wait_message(message);
+    if (message.header_cycle != ring.start_cycle)
+      fail($sformatf("read of %s entered in ring cycle %0d, not in the first ring cycle after the reset, %0d",
+                     ring.register_name(address), message.header_cycle, ring.start_cycle));
+    progress($sformatf("read in the first ring cycle after the reset: %s %08h", ring.register_name(address),
+                       message.answer));
+  endtask
+
   task automatic wait_ring_idle();
     longint limit;
     limit = ring_cycle + 2000;
@@ -1032,6 +1059,7 @@
         ring_read(ADDRESS_TARGET, value);
         ring_write(ADDRESS_TARGET, TARGET_DEFAULT);
         ring_read(ADDRESS_STATUS, value);
+        read_constants("during the core reset");
       end
       wait_cycles(80);
     join
@@ -1040,6 +1068,7 @@
     wait_cycles(8);
     core_reset_release(1);
     primitive_setup.pulse_in_reset = 0;
+    read_constants("right after the core reset");
     wait_done("workload after core reset");
     check_pass(pass);
     check_throughput(pass, "workload after core reset");
@@ -1085,6 +1114,10 @@
     wait_done("mixed through a ring reset");
     check_pass(pass);
 
+    // ID and CAPS in the first ring cycle after a ring reset
+    read_first_after_ring_reset(ADDRESS_ID);
+    read_first_after_ring_reset(ADDRESS_CAPS);
+
     // a written TARGET returns to its default in a ring reset
     ring.gap_percent = 30;
     set_target(TARGET_ALT);
@@ -1129,8 +1162,14 @@
     ring.gap_percent = 30;
     ring_read(ADDRESS_ID, value);
     ring_read(ADDRESS_TARGET, value);
-    ring_read(8'h03, value);
+    ring_read(ADDRESS_CAPS, value);
+    ring_read(8'h04, value);
     ring_read(8'hFF, value);
+
+    // CAPS is read-only
+    ring_write(ADDRESS_CAPS, ~CAPS_VALUE);
+    ring_read(ADDRESS_CAPS, value);
+    progress($sformatf("CAPS read %08h after a write of %08h", value, ~CAPS_VALUE));
     check_status();
   endtask
 
--- a/tests/tb_ring_agent.sv
+++ b/tests/tb_ring_agent.sv
@@ -11,11 +11,13 @@
   import tb_pkg::*;
 
   localparam longint HOPS = 3;
-  localparam bit [31:0] ID_VALUE = 32'h444D_5401;
+  localparam bit [31:0] ID_VALUE = 32'h444D_5402;
+  localparam bit [31:0] CAPS_VALUE = 32'h0000_4051;
   localparam bit [31:0] TARGET_DEFAULT = 32'h3880_0000;
   localparam bit [7:0] ADDRESS_ID = 8'h00;
   localparam bit [7:0] ADDRESS_TARGET = 8'h01;
   localparam bit [7:0] ADDRESS_STATUS = 8'h02;
+  localparam bit [7:0] ADDRESS_CAPS = 8'h03;
 
   localparam int EXACT = 0;
   localparam int READ_LOW = 1;
@@ -98,10 +100,21 @@
     case (address)
       ADDRESS_ID: return ID_VALUE;
       ADDRESS_TARGET: return target;
+      ADDRESS_CAPS: return CAPS_VALUE;
       default: return 0;
     endcase
   endfunction
 
+  function automatic string register_name(bit [7:0] address);
+    case (address)
+      ADDRESS_ID: return "ID";
+      ADDRESS_TARGET: return "TARGET";
+      ADDRESS_STATUS: return "STATUS";
+      ADDRESS_CAPS: return "CAPS";
+      default: return "unused";
+    endcase
+  endfunction
+
   // Check STATUS, which may only gain error bits that the sets can raise until a core reset. Bit 3 may
   // be set only for a while after a TARGET write or a reset, judged at the ring cycle in which the node
   // read the register.
@@ -170,8 +183,8 @@
     if (address == ADDRESS_STATUS) begin
       check_status(message.answer, message.header_cycle + 2);
     end else if (message.answer != message.expected) begin
-      fail($sformatf("ring read of address %02h returned %08h, expected %08h", address, message.answer,
-                     message.expected));
+      fail($sformatf("ring read of %s (address %02h) returned %08h, expected %08h", register_name(address),
+                     address, message.answer, message.expected));
     end
   endfunction
 
