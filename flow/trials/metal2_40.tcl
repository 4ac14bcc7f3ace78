# Metal2 gives up 0.40 of its tracks in global route
set layer_adjustments {Metal2 0.40 Metal3 0.45 Metal4 0.0 Metal5 0.15}
