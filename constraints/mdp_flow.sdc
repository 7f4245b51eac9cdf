# DRIVERS
# The block's own views leave this line out, because a timing model would count the driver into every arc
# and the chip's timing counts it again from the real driver. It comes first so that the mean clock
# arrival, which the port budgets count from, sees the clock port's driver.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/mdp_views.sdc
