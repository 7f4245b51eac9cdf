# The write enable of macro 1 of copy 2 held at 1, which holds its write clock gate open and writes
# the macro in every cycle. The table is given its copy number so that one macro can be picked.
/^module mdp_table$/,/^($/s/^($/#(parameter int TABLE_COPY = 0) (/
s/mdp_table u_table (/mdp_table #(.TABLE_COPY(s)) u_table (/
s/\.write_enable  (write_enable\[m\]),/.write_enable  ((TABLE_COPY == 2 \&\& m == 1) || write_enable[m]),/
