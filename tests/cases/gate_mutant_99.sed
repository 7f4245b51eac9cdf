# Mutant 99 of sign-off's draw: the read enable of macro 2 of copy 3 held at 1. The table is given its
# copy number so that the one macro of the draw can be picked.
/^module mdp_table$/,/^($/s/^($/#(parameter int TABLE_COPY = 0) (/
s/mdp_table u_table (/mdp_table #(.TABLE_COPY(s)) u_table (/
s/\.read_enable   (read_enable && read_macro == 2'(m)),/.read_enable   ((TABLE_COPY == 3 \&\& m == 2) || (read_enable \&\& read_macro == 2'(m))),/
