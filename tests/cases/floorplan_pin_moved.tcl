# One dispatch pin of slot 0 is moved to the south edge; the floorplan check must refuse the layout.
place_pin -pin_name {disp_ld_pc[0]} -layer M5 -location {50.0 0.0} -force_to_die_boundary
