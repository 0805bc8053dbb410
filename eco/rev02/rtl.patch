# ---------------------------------------------------------------
# rtl.patch  Combine operation 3 and revision 0x02 in the RTL
# ---------------------------------------------------------------

--- a/rtl/peu_combine.sv
+++ b/rtl/peu_combine.sv
@@ -58,6 +58,8 @@
   input  logic [1:0][63:0]       macro_read_data
 );
 
+  localparam logic [1:0] OP_AND_NOT = 2'd3;
+
   logic checks_armed;
 
   peu_check_arm u_check_arm (
@@ -235,9 +237,10 @@
 
   always_comb begin
     case (info_op[row8_bank])
-      OP_AND:  combined = prior_bit && result;
-      OP_OR:   combined = prior_bit || result;
-      default: combined = result;
+      OP_AND:     combined = prior_bit && result;
+      OP_OR:      combined = prior_bit || result;
+      OP_AND_NOT: combined = prior_bit && !result;
+      default:    combined = result;
     endcase
   end
 
--- a/rtl/peu_revision.sv
+++ b/rtl/peu_revision.sv
@@ -3,7 +3,7 @@
 // ---------------------------------------------------------------
 
 module peu_revision #(
-  parameter logic [7:0] REVISION = 8'h01
+  parameter logic [7:0] REVISION = 8'h02
 ) (
   output logic [7:0] revision
 );
