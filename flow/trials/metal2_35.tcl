# Metal2 gives up 0.35 and Metal3 0.40 of their tracks in global route
set layer_adjustments {Metal2 0.35 Metal3 0.40 Metal4 0.0 Metal5 0.15}
