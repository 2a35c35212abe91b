# The slot copies take the present divider state, one core cycle late
s/^  assign divider_next = {half_next, quarter_next};$/  assign divider_next = {half_q, quarter_q};/
