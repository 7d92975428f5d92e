--- a/rtl/dmt.v
+++ b/rtl/dmt.v
@@ -74,7 +74,16 @@
   wire        err_cap;
   wire        err_vertex;
 
-  dmt_ring u_ring (
+  // Only one lane is built, and CAPS reports LANES, so stop on any other value.
+  generate
+    if (LANES != 1) begin : lanes_not_built
+      $fatal(1, "dmt: LANES is %0d, but only one vertex lane is built", LANES);
+    end
+  endgenerate
+
+  dmt_ring #(
+    .LANES (LANES)
+  ) u_ring (
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_core_rst_n),
     .clk            (clk),
--- a/rtl/dmt_ring.v
+++ b/rtl/dmt_ring.v
@@ -1,6 +1,8 @@
 // Ring node and configuration registers
 
-module dmt_ring (
+module dmt_ring #(
+  parameter LANES = 1
+) (
   input         ring_clk,
   input         ring_rst_n,
   input         clk,
@@ -17,11 +19,16 @@
   input  [2:0]  err_set
 );
 
-  localparam [31:0] ID_VALUE = 32'h444D5401;
+  localparam [31:0] ID_VALUE = 32'h444D5402;
   localparam [31:0] TARGET_RESET = 32'h38800000;
+  localparam [3:0] LANE_COUNT = LANES;
+  localparam [3:0] MICROMAP_LEVELS = 4'd5;
+  localparam [7:0] WINDOW_SLOTS = 8'd64;
+  localparam [31:0] CAPS_VALUE = {16'd0, WINDOW_SLOTS, MICROMAP_LEVELS, LANE_COUNT};
   localparam [7:0] ADDR_ID = 8'h00;
   localparam [7:0] ADDR_TARGET = 8'h01;
   localparam [7:0] ADDR_STATUS = 8'h02;
+  localparam [7:0] ADDR_CAPS = 8'h03;
 
   // input register, with the position of the flit in its message
   reg        in_valid;
@@ -83,6 +90,7 @@
       ADDR_ID:     read_value = ID_VALUE;
       ADDR_TARGET: read_value = target;
       ADDR_STATUS: read_value = {28'd0, target_pending, status_seen};
+      ADDR_CAPS:   read_value = CAPS_VALUE;
       default:     read_value = 32'd0;
     endcase
   end
