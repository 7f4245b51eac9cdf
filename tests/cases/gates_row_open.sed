/\\u_matrix\.g_row\[11\]\.u_clock_gate\.u_icg /s/\.ENA([^)]*)/.ENA(1'b1)/
