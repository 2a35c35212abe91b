# Bank 1 takes the wrong half of the bank map for the next beat, so it
# counts as ready for its own beats without holding their entries
s/^    assign in_source = bank_of({source_beat\[3:0\], 2'b00}, source_beat\[8:4\])\[2\] == bank\[2\];$/    assign in_source = bank_of({source_beat[3:1], source_beat[0] ^ (bank == 1), 2'b00}, source_beat[8:4])[2] == bank[2];/
