# The mutant that survives the locked bench: bit 3 of the written offset that
# the rotation fix-up multiplies stuck at 1
s/^  assign written_v = |offset_v_written;$/  assign written_v = |offset_v_written;\n  logic [15:0] written_stuck;\n  assign written_stuck = written_value | 16'h0008;/
s/^  assign product = \$signed(written_value) \* angle_term;$/  assign product = $signed(written_stuck) * angle_term;/
