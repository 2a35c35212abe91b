# The rotation fix-up's lane selects tied to zero: after an offset write at
# the half edge inside a quarter cycle the lanes keep the stale product
s/^\(      \.fix_u  *\)(fix_u\[s\]),$/\1(1'b0),/
s/^\(      \.fix_v  *\)(fix_v\[s\]),$/\1(1'b0),/
