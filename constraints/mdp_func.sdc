source constraints/mdp_flow.sdc

# MODE
# Functional mode holds the scan enable low, so the shift paths into SI and the row gates' SE pins are
# timed only in the shift mode.
set_case_analysis 0 [get_ports scan_en]
