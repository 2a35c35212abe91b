s/^\(      stream_bank\[stream\] = bank_of(stream_operation\[stream\]\.cell_x, stream_operation\[stream\]\.cell_y)\);$/\1\n          ^ {1'b0, stream_operation[stream].cell_y[2], 1'b0};/
