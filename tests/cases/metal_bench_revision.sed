# METAL 0x81 in the metal rehearsal's RTL, a value that its bench does not expect
s/^\(  localparam logic \[7:0\] *REVISION_METAL = \)8'h80;$/\18'h81;/
