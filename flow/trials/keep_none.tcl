# None of the timing-driven placement's own repairs kept; the repair after the placement buffers the nets as placed
set place_keep_resize_below_overflow 0.0
