include = "signoff/mdp.limits.toml"
design = "design.json"

[files]
synth = "build/mdp/1_synth.v"
def = "build/mdp/final.def"
gds = "build/mdp/final.gds"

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
what = "constant_output"
names = ["csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "no register has bits 31 to 24, which read zero as the interface note says"

[[allow]]
what = "unread_input"
names = ["csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register has bits 31 to 24, so writes ignore them"

[[allow]]
what = "unread_input"
names = ["disp_st_sq[6]", "disp_st_sq[13]", "disp_st_sq[20]", "disp_st_sq[27]"]
reason = "a store is tracked by its SQ index alone (the unresolved set and the matrix columns); the wrap bit of a dispatched store's position carries nothing the block needs"
