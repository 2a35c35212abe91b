s/^        operand_a = {1'b0, dark_corrected_q};$/        operand_a = {1'b0, dark_corrected_q} ^ 17'(offset_u);/
s/^    if (spot_reset_core) begin$/    if (1'b0) begin/
