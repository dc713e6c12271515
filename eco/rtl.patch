diff -ru a/rtl/pce_matcher.sv b/rtl/pce_matcher.sv
--- a/rtl/pce_matcher.sv
+++ b/rtl/pce_matcher.sv
@@ -295,7 +295,8 @@
 
   assign seq_match = s2_seq == expected;
   assign accept    = is_stamp & f2 & ~own_flag & seq_match;
-  assign seq_drop  = is_stamp & (~f2 | (~own_flag & ~seq_match));
+  // A stamp that consumes a restart request is dropped without a count.
+  assign seq_drop  = is_stamp & ~restart & (~f2 | (~own_flag & ~seq_match));
   assign dup_drop  = is_stamp & f2 & own_flag;
 
   always_comb begin
diff -ru a/rtl/pce_regs.sv b/rtl/pce_regs.sv
--- a/rtl/pce_regs.sv
+++ b/rtl/pce_regs.sv
@@ -42,7 +42,8 @@
   input  logic [7:0]   events
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5043_0000 + 32'(RATE_WIDTH);
+  localparam logic [7:0]  REVISION = 8'd1;  // metal revision, ID bits [15:8]
+  localparam logic [31:0] ID_VALUE = 32'h5043_0000 + {16'd0, REVISION, 8'd0} + 32'(RATE_WIDTH);
 
   typedef enum logic [2:0] {
     IDLE,
