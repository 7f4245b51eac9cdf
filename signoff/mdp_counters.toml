include = "signoff/mdp.limits.toml"
design = "build/mdp_counters/src/design.json"

[files]
synth = "build/mdp_counters/1_synth.v"
def = "build/mdp_counters/final.def"
gds = "build/mdp_counters/final.gds"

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
reason = "scan flops are swapped in after the floorplan, the chains are stitched after global placement, and the ECO stitches its new flops into them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core's reset, asynchronous to the block, enters through the two-flop synchroniser u_reset_sync"

[[allow]]
what = "unread_input"
names = ["disp_st_sq[6]", "disp_st_sq[13]", "disp_st_sq[20]", "disp_st_sq[27]"]
reason = "a store is tracked by its SQ index alone (the unresolved set and the matrix columns); the wrap bit of a dispatched store's position carries nothing the block needs"

# The routed release 1.0 layout is the start. Its ports, pins, outline, cell places and clock tree stay.
[frozen]
start = "build/mdp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_counters.*", "u_csr.read_data[24]*", "u_csr.read_data[25]*", "u_csr.read_data[26]*", "u_csr.read_data[27]*", "u_csr.read_data[28]*", "u_csr.read_data[29]*", "u_csr.read_data[30]*", "u_csr.read_data[31]*", "u_csr.write_data[24]*", "u_csr.write_data[25]*", "u_csr.write_data[26]*", "u_csr.write_data[27]*", "u_csr.write_data[28]*", "u_csr.write_data[29]*", "u_csr.write_data[30]*", "u_csr.write_data[31]*",
          "_064794_", "_064795_", "_064797_", "_064798_", "_064799_", "_064800_", "_064801_", "_064802_", "_064803_", "_064804_", "_064805_", "_064806_", "_064807_", "_064808_", "_064809_", "_064810_", "_064811_", "_064812_", "_064813_", "_064814_", "_064815_", "_064816_", "_064817_", "_064818_", "_064965_", "_088290_"]
reason = "the ECO adds 84 flops (the two counters, their row-write event register, bits 31 to 24 of the register port's write-data and read-data registers), which join existing register leaves of the clock tree; it removes the 1.0 read mux of csr_rdata[23:0] (22 AO32x1, two AO332x1 and one AND3x1), whose place the new read mux takes, and the tie cell that drove csr_rdata[31:24] (scripts/eco_cones.py lists them in reports/eco_cones.rpt)"

# ECO TARGETS
# From the ECO plan's estimates (Portage-MDP specification, Counters, ECO plan): about 605 cells of new
# logic and flops and about 125 repair, hold and scan-detour buffers; the 1.0 read mux and a tie cell
# removed; no 1.0 cell moved or resized; about 820 new nets and 1.0 nets whose pins change, and the
# neighbours that the router rewires around them. The plan first set 1,000 for the nets without those
# neighbours, which the first complete ECO run missed at 1,078 (run record Release 1.1 counters ECO).
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200
