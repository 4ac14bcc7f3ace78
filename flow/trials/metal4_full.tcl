# Metal4 at its full capacity in global route
set layer_adjustments {Metal2 0.45 Metal3 0.45 Metal4 0.0 Metal5 0.15}
