include = "signoff/mdp.limits.toml"
design = "build/mdp_train_off/src/design.json"

[files]
synth = "build/mdp_train_off/1_synth.v"
def = "build/mdp_train_off/final.def"
gds = "build/mdp_train_off/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdp_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/mdp_train_off/src/tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, spare flops included; the ECO wires one spare flop in its place on a chain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core's reset, asynchronous to the block, enters through the two-flop synchroniser u_reset_sync"

[[allow]]
what = "unread_input"
names = ["disp_st_sq[6]", "disp_st_sq[13]", "disp_st_sq[20]", "disp_st_sq[27]"]
reason = "a store is tracked by its SQ index alone (the unresolved set and the matrix columns); the wrap bit of a dispatched store's position carries nothing the block needs"

# The release 2.2 goals: the 1.0 GHz grade's period and the core tile's power on the workload.
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "power_mw"
max = 60.0

# The routed release 2.3 layout is the start. The ECO changes metal and vias alone, so ports, pins,
# outline, every cell with fill and taps, and the clock tree stay.
[frozen]
start = "build/mdp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# ECO TARGETS
# From the ECO plan (Portage-MDP specification, Release 2.3.1, metal-only ECO): 16 spare cells wired,
# none added, removed, moved or resized; about 30 nets whose pins change and the neighbours that the
# router rewires around them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
