s/^  assign position_x = spot_reset_quarter ? head_scaled_x : rotated_x;$/  assign position_x = rotated_x;/
s/^  assign position_y = spot_reset_quarter ? head_scaled_y : rotated_y;$/  assign position_y = rotated_y;/
