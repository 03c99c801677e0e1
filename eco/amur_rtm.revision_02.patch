--- a/rtl/rtm_revision.sv
+++ b/rtl/rtm_revision.sv
@@ -1,5 +1,5 @@
 module rtm_revision #(
-  parameter logic [7:0] REVISION = 8'h01
+  parameter logic [7:0] REVISION = 8'h02
 ) (
   output logic [7:0] revision
 );
