include = "signoff/mdp_lq80.limits.toml"
design = "build/mdp_lq80/design.json"

[files]
synth = "build/mdp_lq80/1_synth.v"
def = "build/mdp_lq80/final.def"
gds = "build/mdp_lq80/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdp_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core's reset, asynchronous to the block, enters through the two-flop synchroniser u_reset_sync"

[[allow]]
what = "unread_input"
names = ["disp_st_sq[6]", "disp_st_sq[13]", "disp_st_sq[20]", "disp_st_sq[27]"]
reason = "a store is tracked by its SQ index alone (the unresolved set and the matrix columns); the wrap bit of a dispatched store's position carries nothing the block needs"

# The derivative is built for the 1.0 GHz grade from its start. The locked clock entry bounds the period
# at 1.111 ns, so this goal holds the layout to the grade's 1,000 ps, as for the main line.
[[goal]]
figure = "period_ns"
max = 1.0

# The core tile's power on the workload at the typical corner, the SRAMs' fixed share included.
[[goal]]
figure = "power_mw"
max = 60.0
