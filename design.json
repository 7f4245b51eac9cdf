{
 "top": "mdp",
 "files": [
  "rtl/mdp_pkg.sv",
  "rtl/mdp_sram.sv",
  "rtl/mdp_clock_gate.sv",
  "rtl/mdp_reset_sync.sv",
  "rtl/mdp_csr.sv",
  "rtl/mdp_counters.sv",
  "rtl/mdp_sweep.sv",
  "rtl/mdp_predict.sv",
  "rtl/mdp_table.sv",
  "rtl/mdp_train.sv",
  "rtl/mdp_wait_matrix.sv",
  "rtl/mdp_cam.sv",
  "rtl/mdp_squash.sv",
  "rtl/mdp_lq_state.sv",
  "rtl/mdp_sq_state.sv",
  "rtl/mdp.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "mdp_tb",
  "files": [
   "tb/mdp_gates.sv",
   "tb/models/fakeregfile_128x64.sv",
   "tb/models/ICGx5_ASAP7_75t_L.sv",
   "tb/mdp_ref.sv",
   "tb/mdp_driver.sv",
   "tb/mdp_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=alias +seed=1",
   "+test=latency +seed=1",
   "+test=reset +seed=1",
   "+test=flush +seed=1",
   "+test=csr +seed=1",
   "+test=train_sweep +seed=1",
   "+test=retire +seed=1",
   "+test=ordering +seed=1",
   "+test=arrays +seed=1",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/mdp_ref.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.tcl",
  "sdc": [
   "constraints/mdp_flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_loads_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
