s/running <= (running | quarter_end) \& ~clearing;/running <= running | quarter_end;/
