# REGISTER ARRAYS
# Small register arrays are mapped to one flop per element here, before
# synthesis can share and widen them as memories. Widened words took the
# names of other elements (live_tap[1][0] held the RTL's live_tap[4][0]),
# and the sign-off's RTL match pairs registers by name.
memory_collect
memory_map
