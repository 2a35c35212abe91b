REVISION_METAL 0x80 for the metal rehearsal on release 3.2 (REVISION reads 0x03020080)

diff -Naur a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -54,9 +54,9 @@
 
   localparam logic [31:0] BLOCK_ID = 32'h4E5A_4431;
 
-  // Release 3.2, metal revision 0
+  // Release 3.2, metal rehearsal 0x80
   localparam logic [15:0] REVISION_BASE = 16'h0302;
-  localparam logic [7:0]  REVISION_METAL = 8'h00;
+  localparam logic [7:0]  REVISION_METAL = 8'h80;
 
   // Metal field
   logic [7:0] revision_metal;
