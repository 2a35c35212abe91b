# The hold decision takes the readout as ended one core edge early, so a
# close at the edge that takes the last beat is no longer held
s/^  assign held_close = close_event & (switch_wait | pending | (mode != IDLE));$/  assign held_close = close_event \& (switch_wait | pending | ((mode != IDLE) \& ~readout_done));/
