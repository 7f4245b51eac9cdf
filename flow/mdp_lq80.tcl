# DERIVATIVE AT 80 LOAD-QUEUE ENTRIES
# The 62-entry tile's pin table does not apply: the pins follow the floorplan's side rule.
unset frozen_pin_table

# Outline frozen with the derivative's RTL: 56% of its first routed design's cells, taps and macros
# (15,416 um2), at 2:1, rounded to a row count of 4 modulo 8. The first pass was sized from synthesis
# with the main line's growth of 13% from the scan swap to the routed layout, and came out the same.
set frozen_rows 436
set frozen_sites 4360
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
