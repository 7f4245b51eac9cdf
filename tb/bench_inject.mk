# Faults of the counter checks, added to the list in bench.mk.
BENCH_INJECT_RUNS += counter_model:csr squashes_off:csr squashes_write_lost:csr waits_write_lost:csr \
                     waits_wrap:csr waits_over:csr waits_missed:latency workload_waits:workload reset_kept:reset
