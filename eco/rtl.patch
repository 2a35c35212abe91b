Bank map M274: bank bit 1 also takes cell_y[2] (release 2.1 ECO)

--- a/rtl/nzara_pkg.sv
+++ b/rtl/nzara_pkg.sv
@@ -33,7 +33,7 @@
   function automatic logic [2:0] bank_of(input logic [5:0] cell_x, input logic [4:0] cell_y);
     logic [2:0] bank;
     bank[2] = cell_x[2] ^ cell_y[1];
-    bank[1] = cell_x[1] ^ cell_y[0] ^ cell_y[1];
+    bank[1] = cell_x[1] ^ cell_y[0] ^ cell_y[1] ^ cell_y[2];
     bank[0] = cell_x[0] ^ cell_y[2];
     return bank;
   endfunction
