# The clock-to-output arcs of squash_valid are moved to the falling clock edge in the slow model. The
# model check must see its clock-to-output half a period late.
/pin("squash_valid")/,/pin("/s/timing_type : rising_edge;/timing_type : falling_edge;/
