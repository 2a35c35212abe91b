# METAL 1 on base 3.3 (0x03030001), a metal revision that the bench does not know
/^  localparam logic \[15:0\] *REVISION_BASE = 16'h0303;$/,/REVISION_METAL/s/^\(  localparam logic \[7:0\] *REVISION_METAL = \)8'h00;$/\18'h01;/
