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
# At 80 entries the matrix and the LQ state fill their region to the placer's density. Under the main
# line's 65% the LQ state's second cluster, whose registers sit among the matrix rows, found no window
# within reach: the least used free window was just over 65%, and 34 windows under it lay next to the
# matrix's own clusters. At 68% a window with its cluster stays within 3 points of the placer's 70%.
set spare_max_use 0.68
