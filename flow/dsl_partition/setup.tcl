# scan
set flow_free_ports {scan_en}
set scan_chains 4

# placement
set place_density 0.72

# repair
# Against sign-off the final setup read up to 59 ps pessimistic and never optimistic, and single nets
# up to 3% light in capacitance (run timing-correlation-1). Setup is repaired to the base's 0.3 ns, and
# slew and capacitance to 10% below their limits.
set slew_margin 10
set cap_margin 10
set setup_margin 0.3
set hold_margin 0.05

# antennas
set input_diodes 1

# routing
# Metal2 crowds first and slows the router most, so it is given the most room
set signal_layers Metal2-Metal4
set layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# fill, without decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
