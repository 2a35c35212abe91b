# The slot copies take the two divider bits swapped
s/^  assign divider_next = {half_next, quarter_next};$/  assign divider_next = {quarter_next, half_next};/
