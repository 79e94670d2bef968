# REGISTER ARRAYS
# Small register arrays are mapped to one flop per element here, before
# synthesis can share and widen them as memories. Widened words took the
# names of other elements (live_tap[1][0] held the RTL's live_tap[4][0]),
# and the sign-off's RTL match pairs registers by name.
memory_collect
memory_map

# STATE ENCODING
# No register is re-encoded as a state machine. Synthesis took the neighbor
# store's r1_source, a registered seven-value enumeration, for a state
# machine and recoded it one-hot as r1_source[1] to [6], so that the
# sign-off's RTL match, which pairs registers by name, found it and the 62
# entry bits it selects different from the RTL (placed database of run P9).
setattr -set fsm_encoding {"none"} w:*
