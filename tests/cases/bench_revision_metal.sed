# METAL 1, a metal revision that the bench does not know
s/^\(  localparam logic \[7:0\] *REVISION_METAL = \)8'h00;$/\18'h01;/
