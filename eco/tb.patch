Bench and comparison with release 2.1 expect REVISION 0x03020080 for the metal rehearsal on release 3.2

diff -Naur a/tb/nzara_tb_pkg.sv b/tb/nzara_tb_pkg.sv
--- a/tb/nzara_tb_pkg.sv
+++ b/tb/nzara_tb_pkg.sv
@@ -26,7 +26,7 @@
   localparam bit [11:0] ADDR_SPOT_BASE = 12'h100;
   localparam int SPOT_STRIDE = 'h20;
   localparam bit [31:0] ID_VALUE = 32'h4E5A4431;
-  localparam bit [31:0] REVISION_VALUE = 32'h03020000;
+  localparam bit [31:0] REVISION_VALUE = 32'h03020080;
 
   // Queue head to bank write without contention, in core cycles
   localparam int HEAD_LATENCY_BUDGET = 6;
diff -Naur a/tests/release21_diff_tb.sv b/tests/release21_diff_tb.sv
--- a/tests/release21_diff_tb.sv
+++ b/tests/release21_diff_tb.sv
@@ -8,7 +8,7 @@
 //
 // Every output port of the two tops is compared after every rising core
 // edge. They may differ only in axi_rdata while it holds the answer to a read
-// of REVISION (0x03C), which must be 0x03020000 in the current design and 0
+// of REVISION (0x03C), which must be 0x03020080 in the current design and 0
 // in release 2.1. Inputs follow the interface document's timing and the
 // release copy's outputs steer the handshakes.
 //
@@ -41,7 +41,7 @@
   localparam int FIELD_OFFSET_V = 4;
 
   // REVISION of the current design; release 2.1 reads 0 there
-  localparam logic [31:0] REVISION_VALUE = 32'h0302_0000;
+  localparam logic [31:0] REVISION_VALUE = 32'h0302_0080;
 
   // Kinds of write, for the counts
   localparam int KIND_DELAY = 0;
