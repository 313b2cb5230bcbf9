set scan_chains 4
set signal_layers Metal2-Metal4
