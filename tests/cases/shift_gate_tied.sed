# The write clock gate of copy 2, macro 1 has its test enable tied low, so that in shift mode it opens only
# when the table writes. The shift gate check must see that macro's wclk miss edges.
/g_copy\[2\]\.u_table\.g_macro\[1\]\.u_sram\.u_write_gate\.u_icg /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
