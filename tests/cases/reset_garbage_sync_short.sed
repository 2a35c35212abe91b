s/^    stage2_q <= stage1_q;$/    stage2_q <= stage1_q | data_in;/
