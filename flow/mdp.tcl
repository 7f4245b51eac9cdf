# MAIN LINE AT 62 LOAD-QUEUE ENTRIES
# Cells, taps, spares and macros may fill at most 56% of the frozen outline, the release 1.1 tile's.
# The main line frees the kit's smallest drive strengths for that. Synthesis then maps the AND-OR
# logic of the CAM and the matrix onto xp gates and takes 867 um2 less, and the routed layout fills
# 53.7% of the outline where it needs 57.8% without them. Global routing demand stays at 28% of the
# tracks, and the tightest gcell at 98% of what detailed routing can fill.
foreach pattern $small_drives {
    set dont_use [lsearch -all -inline -not -exact $dont_use $pattern]
}

# The smaller cells pack each unit more tightly at the placer's usual density of 0.70, and the CAM's
# spare clusters then find no window under 65% used. At 0.62 every unit keeps such windows, and the
# placed cells still fill under half of the free rows.
set place_density 0.62
