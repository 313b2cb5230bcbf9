set scan_chains 4
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.995 Metal3 0.1 Metal4 0.995 Metal5 0.05}
