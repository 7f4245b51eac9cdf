# Faults of the counter checks, added to the list in bench.mk.
BENCH_INJECT_RUNS += counter_model:csr squashes_off:csr squashes_write_lost:csr waits_write_lost:csr \
                     waits_wrap:csr waits_over:csr waits_missed:latency workload_waits:workload reset_kept:reset
# Faults of the CTRL.train_off checks.
BENCH_INJECT_RUNS += train_off_model:random train_off_early_model:csr sweep_held_model:train_sweep \
                     ctrl_bit2_model:csr train_off_reset_model:reset ctrl_bit2_read:csr ctrl_bit2_reset:reset \
                     train_off_lost:csr train_off_lost_sweep:train_sweep train_off_meeting:csr \
                     train_off_meeting_late:csr
