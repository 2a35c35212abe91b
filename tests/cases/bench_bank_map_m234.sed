# Bank map M234 of releases 1.0 and 2.0: bank bit 1 without cell_y[2]
s/^    bank\[1\] = cell_x\[1\] ^ cell_y\[0\] ^ cell_y\[1\] ^ cell_y\[2\];$/    bank[1] = cell_x[1] ^ cell_y[0] ^ cell_y[1];/
