# The store pipes' hold budget is raised from 0 to 5 ps in the written functional SDC. The SDC check
# must see the store-pipe port paths and the worst hold slack move.
s/-min 0 \[get_ports stp_\*\]$/-min 5 [get_ports stp_*]/
