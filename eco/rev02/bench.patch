# ---------------------------------------------------------------
# bench.patch  Bench ID of revision 0x02 and its case folder
# ---------------------------------------------------------------

--- a/tb/peu_tb.sv
+++ b/tb/peu_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [15:0] ADDR_STATUS      = 16'h0004;
   localparam logic [15:0] ADDR_GROUPS_DONE = 16'h0010;
   localparam logic [15:0] ADDR_QUERY       = 16'h0100;
-  localparam logic [31:0] ID_VALUE         = 32'h5045_5501;
+  localparam logic [31:0] ID_VALUE         = 32'h5045_5502;
 
   localparam logic [1:0] TYPE_CODES   = 2'd0;
   localparam logic [1:0] TYPE_PRIOR   = 2'd1;
@@ -119,6 +119,7 @@
   // ===============================================================
 
   string       test_name     = "";
+  string       case_folder   = "tests/cases";
   string       case_path     = "";
   int          errors        = 0;
   longint      cycle         = 0;
@@ -1390,7 +1391,8 @@
     end
 
     if (test_name != "handshake_reset") begin
-      case_path = {"tests/cases/", test_name, ".vec"};
+      void'($value$plusargs("cases=%s", case_folder));
+      case_path = {case_folder, "/", test_name, ".vec"};
       read_case(case_path);
       if (settings.exists("out_ready_percent"))
         out_ready_percent = settings["out_ready_percent"];
