# The half reset flags of the rotation fix-up tied to zero: after a half reset
# that asserts after edge 0 the lanes use the lost register values
s/^  assign spot_reset_core = spot_reset_seen_q | ~half_reset_n;$/  assign spot_reset_core = 1'b0;/
s/^  assign spot_reset_quarter = spot_reset_seen_q | ~spot_reset_mark_q;$/  assign spot_reset_quarter = 1'b0;/
