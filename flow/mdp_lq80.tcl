# DERIVATIVE AT 80 LOAD-QUEUE ENTRIES
# The 62-entry tile's pin table and frozen outline do not apply: the pins follow the floorplan's side
# rule and the core is sized from synthesis until the derivative's RTL freeze.
unset frozen_pin_table frozen_rows frozen_sites

# Growth from the scan-swapped synthesis to the routed layout, with the tree, hold buffers, repair and
# spares, as measured on the main line at release 2.3 (7,699 to 8,694 um2 of cells). The first outline
# then comes out at the derived one if the derivative grows alike.
set repair_allowance 0.13

# SPARE CELLS
# The release 2.3 rule, with the shared clusters scaled by the synthesized cells (61,157 against
# 49,527), so that the reserve stays near 1.5% of the cells. The unit floors stay.
set spare_clusters 49
