# Registers of release 1.0 whose next state the release 1.1 change alters (* is the only wildcard)

# Ring capture of bits 71:68
u_ring.shift_register[68]
u_ring.shift_register[69]
u_ring.shift_register[70]
u_ring.shift_register[71]

# Tap update rounding, now by the step of the word under update
u_engine.rounded_quotient*
u_engine.rounded_bit*

# Tap store: the engine's done clears taps_complete (the slow first read of a later burst)
u_tap_store.taps_complete
