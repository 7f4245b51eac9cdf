# One flop in the middle of a chain has its scan enable tied low, so that it loads D while the chain
# shifts. The scan check must see the chain corrupted behind it.
/\\u_csr\.sweep_interval\[5\]\$/,/;$/s/\.SE([^)]*)/.SE(1'b0)/
