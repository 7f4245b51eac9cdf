Portage-MDP specification
=========================

Portage-MDP is the memory dependence predictor and load-wait matrix of one application core. For each dispatched load it predicts
which older stores the load must wait for, holds those waits in a matrix of load-queue rows by store-queue columns, and tells the
load issue queue which loads may issue. It also detects loads that executed before an older overlapping store resolved, asks the ROB
to squash them, and trains the prediction from each squash. It is one flat block in ASAP7 at 1,000 ps (1.0 GHz, release 2.0; releases 1.0 and 1.1 ran at 1,111 ps), built around
sixteen ``fakeregfile_128x64`` two-port SRAMs. The ports, registers and the cycle-exact behaviour seen at them are in the interface
note (Portage-MDP interface); this document gives the structure, the pipelines, the clocking and the floorplan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - load queue positions (``LQ_ENTRIES``)
     - 62, set at first synthesis to come nearest 48,000 cells (48 to 80 accepted)
   * - store queue positions
     - 48
   * - dispatch width
     - four loads and four stores per cycle
   * - load pipes, store pipes
     - three, two
   * - prediction table
     - 1,024 entries of 32-bit store-distance vectors, one copy per load dispatch slot
   * - macros
     - four per copy, sixteen in all; entry bits [9:8] pick the macro, [7:1] the word, [0] the half word
   * - load-wait matrix
     - ``LQ_ENTRIES`` rows by 48 columns
   * - address CAM
     - ``LQ_ENTRIES`` entries of PA[39:3] (37 bits) and an 8-bit byte mask

The four table copies always hold the same data: every training write and every sweep step writes all four. One copy per dispatch
slot gives each slot its own read port, so four loads are predicted every cycle without a bubble.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``mdp_wait_matrix``
     - rows, four row-write ports, column clears, row clock gates, ready register
   * - ``mdp_cam``
     - load addresses and masks, three write ports, two search ports, load-pipe bypass, age compare, row clock gates
   * - ``mdp_squash``
     - oldest match from the LQ head over both pipes, distances, squash register
   * - ``mdp_lq_state``, ``mdp_sq_state``
     - heads, valid, pending, unresolved set, clear masks, flush ranges, pipeline kill
   * - ``mdp_predict``
     - one per slot: hash, read address, macro and half select, rotator
   * - ``mdp_table``
     - one per copy: four SRAM wrappers, read select, write decode
   * - ``mdp_train``, ``mdp_sweep``, ``mdp_csr``
     - training write, sweep sequencer, register port
   * - ``mdp_sram``, ``mdp_clock_gate``, ``mdp_reset_sync``
     - wrappers for the macro, the ICG cell and the reset synchroniser
   * - ``mdp``
     - top

Pipelines
---------

Every port input is registered first and applied one cycle later, at the same depth for every kind of event. Cycle D is the dispatch
cycle on the port, N the store-resolve cycle, L the load-pipe cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - dispatch (each slot)
     - store resolve
     - load pipe
   * - 0
     - register the PC, LQ and SQ positions
     - register
     - register
   * - 1
     - hash the PC to 10 bits; SRAM read (one macro of the copy); valid and pending set
     - column clear, next ready; CAM search with bypass from the load-pipe registers; match register
     - CAM write
   * - 2
     - SRAM data, macro and half select, register
     - ready at the port; drop freed loads, pick the oldest match, read its table index, register squash
     -
   * - 3
     - rotate by the load's SQ index, register
     - ``squash_valid`` at the port; form the training write
     -
   * - 4
     - mask and write the row; pending clears
     - training write into one macro of every copy
     -
   * - 5
     - row in the matrix, ready at the port if zero
     -
     -

The squash register is the only register whose input looks at a port in the same cycle: the oldest-match pick is qualified by the
unregistered flush range of that cycle. Without it, a flush on the port in N+2 would act only in N+3, when the squash for the freed
load is already out (design review S1).

A freed load drops out of every stage: the four dispatch stages, the load-pipe register, the match vectors and the squash pick. A
dispatch group in the same port cycle as a flush is discarded (design review S2).

Models
------

The ordering rules were model-checked in Murphi before the ordering RTL was written (``make model``, outside CI). What the models
cover, their sizes, what they leave out and what they found are in model/README.rst.

Clocking, reset and modes
-------------------------

There is one clock, ``clk``, entering at the south centre, with no asynchronous domain. Modes are functional (``func``, 1,000 ps)
and scan shift (``shift``, 10 ns, ``scan_en`` held 1). Every flop is a scan flop. ASAP7 scan flops have no asynchronous reset, so
``rst_n`` passes a two-flop synchroniser and then resets every control flop synchronously. Data flops whose every use is qualified by
a reset control flop (matrix row bits, CAM addresses, table indices) have no reset.

Every matrix row and every CAM row has an ICG with ``scan_en`` on its test enable. Since release 2.1 every SRAM clock pin (rclk,
wclk) has an ICG of its own, enabled by that port's ``ren_in`` or ``wen_in`` and with ``scan_en`` on its test enable, and the
macro pins behind the gates are balanced with the flops (section Release 2.1, power recovery). The macro's timing model refers its clock-to-output and its checks to the pin and
states no internal latency, so its internal latency is 0 ps and pin arrival is what the 80 ps skew limit counts (design review S3).
SRAM input hold (50 ps) is met by delay cells. The write address, data and mask of a copy come from one register set shared by its
four macros, so a delay goes in once per net, not once per pin.

Clock gating rules
~~~~~~~~~~~~~~~~~~

A gate opens at an edge when its gated clock carries that rising edge, which is the case exactly when its enable is 1 at the
edge. Cycle C ends at the edge that the rules name. An event on the port in cycle C-1 is applied in cycle C, as every port
input is registered first. In functional mode (``scan_en`` 0) each gate opens at the edge that ends cycle C exactly in the cases
below and stays closed in every other cycle. In shift mode ``scan_en`` opens every gate at every edge.

.. list-table::
   :header-rows: 1

   * - gate (instances)
     - opens at the end of cycle C exactly when
   * - matrix row r (``u_matrix.g_row[r].u_clock_gate``)
     - row r is written in C, or at least one column is cleared in C while row r is waiting at the start of C
   * - CAM row r (``u_cam.g_row[r].u_clock_gate``)
     - a load-pipe access to LQ index r is applied in C and the flush applied in C does not free it
   * - SRAM read clock of copy s, macro m (``g_copy[s].u_table.g_macro[m].u_sram.u_read_gate``)
     - a load of slot s is applied in C (dispatched in C-1 with ``disp_ready`` high and no ``ret_flush``), and bits [9:8] of its
       table entry are m
   * - SRAM write clock of copy s, macro m (``g_copy[s].u_table.g_macro[m].u_sram.u_write_gate``)
     - the table writes in C: a training write whose entry bits [9:8] are m, or a sweep step, which writes every macro of every
       copy and is deferred by a training write

The terms of the table:

- Row r is written in C when C is the D+4 of a load dispatched into LQ index r in cycle D, unless a flush on the port in D, D+1
  or D+2 freed it (in D every flush discards the whole group). A flush on the port in D+3 does not stop the write.
- A column is cleared in C for each store resolve applied in C (on a store pipe in C-1), for each store retire applied in C
  (counted in ``ret_st_count`` in C-1), and, with a flush applied in C, for every column whose occupant position, counted from the
  SQ head, lies at or after ``ret_flush_sq``, whether a store is there or not.
- Row r is waiting at the start of C when, after cycle C-1, LQ index r holds a live load whose row has been written and still has
  a set bit.
- A training write and a sweep step are made at the write edges of the interface note (Portage-MDP interface, Training and Sweep).
- The macro's ``ren_in`` and ``wen_in`` equal the enables of its read and write gates in every cycle.

The rules hold from edge A+3 of a reset (cycles as in the interface note, Portage-MDP interface, Reset) on, so a check of them
is armed at that edge. Before the first reset the flops hold whatever power-up or a scan shift left, so a gate may open on
state that no port traffic made. Functional traffic after a shift therefore needs a reset of the minimum length first, as it
does for every other register. The first cycle of an internal reset (A+2) still applies what was captured at edge A+1, so its
gates follow the table. The reset clears every capture and pipeline register at edge A+2, so the inputs of cycle A+2 are
discarded although ``disp_ready`` is still 1, and a squash on the port in A+2 does not train. Every row, CAM and read gate
therefore stays closed from edge A+3 to the events accepted from T+3, and every write gate until the initial sweep pass writes
its first word at edge T+3. Note that a matrix row gate may open on a clear that
misses every set bit of its waiting row, and that a read gate opens also with CTRL.enable low or during the initial pass, when
the vector read is discarded.

The flow's own constraints leave ``scan_en`` free, so that shift paths through the row gates are timed and repaired at 1,000 ps.
Only the sign-off shift mode holds ``scan_en`` at 1.

The shift-mode rule is checked on the final netlist. ``make check-scan`` covers the row gates, since a row flop behind a closed
gate would break its chain. No flop sits behind an SRAM gate, so ``make check-shift-gates`` holds ``scan_en`` at 1 for 600 cycles,
once after a reset and once from each of three random states, and requires every clock pin of every ``fakeregfile_128x64``
instance to rise exactly once at every clock edge. It also fails when the netlist holds other than 16 macros, and
``make check-shift-gates-bad`` shows it refusing a netlist with one write gate's test enable tied low. The simulation has no
delays, so it shows that the gates open, not that the opened clocks meet timing in shift, which sign-off's shift mode covers.

The block is flat: there is no hierarchy to time across, so flat timing is the block's own timing.

Timing budgets
--------------

The period is 1,000 ps; less 35 ps of setup uncertainty, 965 ps remain, and the 5% derate leaves about 919 ps of nominal
delay. Port budgets count from the mean clock arrival at the registers. The neighbours' delays are given in picoseconds and do not
scale with our clock, so every port path has 111 ps less than at 1,111 ps.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - note
   * - input ``ldp_``, ``stp_`` to first register
     - 465 ps
     - 965 - 500; wire from the west edge, no logic
   * - input ``disp_``, ``ret_`` to first register
     - 520 ps
     - 965 - 445; the flush-range qualification of the squash register (the PC hash until release 2.1)
   * - input ``csr_`` to first register
     - 575 ps
     - 965 - 390; ``csr_wdata[31:24]`` enter inside the channel of copy 0, about 225 um from the register port
   * - ``disp_ready`` register to port
     - 520 ps
     - 965 - 445
   * - ``csr_ack``, ``csr_rdata`` register to port
     - 575 ps
     - 965 - 390
   * - ``rdy_vec`` register to port
     - 410 ps
     - 965 - 555, from the east end of each row
   * - ``squash_`` register to port
     - 355 ps
     - 965 - 610, register placed by the south pins
   * - store register to ready register
     - 919 ps
     - longest planned path: column decode, fan-out to every row, 48-input OR
   * - SRAM read to vector register
     - about 680 ps
     - 919 ps less the clock-to-output of 218 ps with the 10% derate of a typical-only view, then 4:1 and 2:1 select

The budgets are nominal and count no clock spread between launch and capture, which takes up to 60 ps at SS where the two
registers hang on branches that split near the root. Measured slacks are from propagated clocks and include it.
Size
----

Synthesis at the slow corner gave 38,457 cells at 48 entries, 48,064 at 62 and 49,331 at 64, about 680 cells per entry (a
48-bit matrix row, a 45-bit CAM entry with two comparators, the LQ state and its share of the ready and squash logic). 62 entries
come nearest the 48,000 cells of the requirements (run record Size sweep at first synthesis). With scan, the clock tree and repair, the
first routed design holds 8,394 um2 of standard cells (taps included, fill and decap left out) and 4,494 um2 of macros.
The derivative at 80 entries is built from the same RTL with the size set by define (section Release 3.0, the 80-entry
derivative).

The RTL is frozen. Its last logic change is commit 2fb0dab (the size), and the freeze was declared with the outline at commit
51cbc3c. Commit 984d52d added assertions on the row clock gates and the macro read enables, which leave the netlist unchanged.
Later RTL changes need a reason from a report, a review or a failing test. The release 1.1 counters, first built as an ECO
with their RTL as patches, entered the main line for release 2.0 at commit 58aaaf6, as the patches stood at commit daf1a47.
Release 3.0 changes the RTL twice, at both sizes: CTRL.train_off enters from the release 2.3.1 patches (commit 5d6bbc0), and
the squash counter sums ahead of the squash, which fixed the derivative's worst placed path (commit cc9d9b1). The derivative's
RTL is frozen with its outline at these commits.

Floorplan
---------

The outline is a 2:1 rectangle at 56% utilisation, frozen with the RTL at 396 rows by 3,960 sites. The first routed design (run
record First routed run) held 12,888 um2 of cells, taps and macros, which at 56% needs 23,014 um2, or 397.3 rows at 2:1. The
row rule of ``flow/floorplan.tcl`` takes the next row count of 4 modulo 8 at or above that, so that a macro flush with the north
edge keeps its M4 pins on track, and the next whole site at or above twice the height, so a derived outline is never above
56%. It gives 404 rows. The frozen outline is the smaller one, and it is kept, since the main line is a drop-in for the release
1.1 tile. The main line fits it with the cell choice of section Release 3.0.2.

.. list-table::
   :header-rows: 1

   * - die and core
     - width
     - height
     - area
     - utilisation of the signed-off layout
   * - frozen outline
     - 213.84 um
     - 106.92 um
     - 22,864 um2
     - 53.74% (53.29% without the spare cells)

The core is the whole die. Utilisation counts standard cells, taps, spare cells and macros over the die, as the sign-off
command's ``utilisation_pct`` does, and must be at most 56.0%. The floorplan check holds the placed and the routed layout to
that, and ``make check-shares`` the routed one. The macro band needs 197.76 um; the 16.08 um left at its east end is wide
enough for rows with taps, so the rows reach the north edge there.

- North band: the sixteen macros flush with the north edge, as eight mirrored pairs. A macro's pins are all on its left edge, so in
  each pair the west macro is mirrored and the pin edges face a shared channel of 6 to 8 um; backs abut between pairs. Copy s takes
  pairs 2s and 2s+1, slot 0 at the west. The channels and any end gap under 14 um carry a hard placement blockage, because their
  short rows get no taps. The SRAM drivers and their delay cells sit in the rows below the band.
- Under the band: the front of each predict pipeline, under its copy. Dispatch pins of slot s sit above copy s and route over
  the macros on M5 to M7. The back of the four pipelines sits between the LQ state and the matrix, as described below.
- South-west: the CAM, next to the load and store pipe pins; the squash select under it toward the south pins.
- South-east: the matrix, ready registers at the east end of each row facing the ``rdy_`` pins.
- Centre: LQ and SQ state, training, sweep and registers.
- Power: M8 and M9 mesh with via stacks to the M1 rails and to the macros' M4 pins; signals route on M1 to M7. Each SRAM has its
  own pair of M7 straps, and the rails climb to the core's M7 straps by via stacks.
- North ports are kept off the SRAMs' pin columns, and M5 is blocked over each column, so the macro pins are reached on M4 from
  the channel.

The placer splits each predict pipeline in two, and we leave it unguided. The front is held under its copy by the dispatch
pins and the macros. ``capture_pc`` takes the dispatch pins above the copy, and its hash drives the macros' read address as
well as the LQ state, which keeps each load's hash. ``rotate_vector`` takes the copy's four 64-bit read words under
``select_macro``, ``select_half`` and ``select_use``. These are 67 of the 181 registers of a copy at 80 entries (177 at 62). The
back carries the load's queue position (``lq``, ``sq`` and ``valid`` of the select, rotate and write stages) and the rotated
row (``write_columns``), and none of it connects to the copy. It feeds the flush compare, the LQ state and the row data and row
decode of every matrix row, so the backs of all four copies are placed together between the LQ state and the matrix. The
captured queue position and the mode bits (``select_use``, ``select_force``) lie between front and back. Copy 0's registers
thus have a median x of 131.5 um at 80 entries (116.2 um at 62), 107 um east of the centre of its macros.

.. list-table:: Median x of each copy's registers, 80 entries (62 entries in parentheses)
   :header-rows: 1

   * - registers, count per copy at 80 entries
     - copy 0
     - copy 1
     - copy 2
     - copy 3
   * - the copy's macros
     - 0.0 to 49.4 um
     - 49.4 to 98.9 um
     - 98.9 to 148.3 um
     - 148.3 to 197.8 um
   * - ``capture_pc`` (32)
     - 40.1 (38.9)
     - 61.7 (88.9)
     - 111.3 (109.9)
     - 159.6 (160.0)
   * - ``select_macro``, ``select_half`` (3)
     - 36.3 (34.6)
     - 80.4 (79.5)
     - 126.2 (115.6)
     - 173.8 (163.6)
   * - ``rotate_vector`` (32)
     - 40.2 (33.1)
     - 89.6 (83.9)
     - 136.3 (132.0)
     - 171.3 (165.1)
   * - ``select_`` ``lq``, ``sq``, ``valid`` (16)
     - 132.2 (119.7)
     - 133.7 (119.3)
     - 136.9 (121.9)
     - 139.0 (124.0)
   * - ``rotate_`` ``lq``, ``sq``, ``valid``, ``force`` (17)
     - 137.2 (122.9)
     - 139.5 (123.5)
     - 139.4 (125.9)
     - 141.3 (126.4)
   * - ``write_columns`` (48)
     - 142.1 (128.1)
     - 147.7 (134.9)
     - 151.9 (141.2)
     - 162.7 (150.6)
   * - ``write_index``, ``write_sq``, ``write_valid`` (15)
     - 143.4 (128.4)
     - 143.9 (134.0)
     - 144.5 (135.8)
     - 158.5 (131.5)

The distance from the west copies to the matrix must lie on some stage of the pipeline, and the placer puts it on the rotator,
from ``rotate_vector`` to ``write_columns``. For copy 0 at 80 entries that path has 130.9 um of wire and +475.4 ps of slack
(116.2 um and +487.3 ps at 62). Copy 3's rotator has 31.2 um and +576.5 ps, so a micron of this wire costs about 1 ps at SS.
The tightest path out of the back is the row write control into the rows' waiting and ready registers, at +124.3 ps with 160.6
um of wire for copy 0 (+133.6 ps and 111.0 um at 62). The rotated rows reach the matrix with +273.9 to +323.7 ps. A placement
region under each copy would move the back 85 to 95 um west for copy 0 and 35 to 50 um for copy 1. The wire would leave the
rotator for the row write and the flush compare, so the stretch would move to the paths with the least slack and not get
shorter. At about 1 ps per um, copy 0's row write control would keep an estimated 30 to 40 ps.

Wire is the sum of the driver-to-load distances along a path. The figures are medians and worst setup paths at SS with the
routed parasitics, measured by ``scripts/predict_placement.tcl`` on the release 3.0 layouts of both sizes, built by the flow at
commit c6d8645 (RTL at cc9d9b1). No placement with a region was run.

Clock tree
----------

The 32 SRAM clock gates are taken off the clock before the tree is built. The tree then serves the flops and the 124 row clock
gates (62 matrix rows and 62 CAM rows), with every gated branch listed to the builder. The macros of a pair face each other across
their channel, so their four clock pins and the four gates in front of them lie within 8 um. Each pair then gets one leaf buffer,
driving its four gates, fed from a register tree net one to three levels above the input net of a nearby register leaf, and
sized so that the macro pins, behind their gates, arrive 5 ps after the registers' mean arrival. The buffer stands at the
feeding net's pin nearest the pair, so the wire up to the channel's mouth belongs to the pair's own net and loads no register
branch (from release 3.0; section Closure of release 3.0). The stage
stops if a pair's best choice misses that target by more than 15 ps. In release 2.0 the leaf drove the four macro pins (100 fF)
directly, and a pair fed from a register leaf's own input net came 28 ps after the latest flop in the first grade layout (run
record Release 2.0 grade at 1,000 ps). At most three pairs share a feeding net, because a net
that fed twenty SRAM buffers once slowed every register below it by 15 ps.

Skew is counted over every flop and SRAM clock pin, as the latest late arrival less the earliest early one, with the constraints'
derates. A macro pin adds its internal latency, read from the ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of its
timing model. The ASAP7 SRAM view states none, so 0 ps is taken and the skew figure is an estimate that rests on it.

.. list-table::
   :header-rows: 1

   * - corner
     - skew (limit 80 ps)
     - insertion (limit 350 ps)
     - pins that set the skew
   * - SS
     - 67.6 ps
     - 246.4 ps
     - earliest a CAM row flop, latest an SRAM write clock of copy 3
   * - TT
     - 54.2 ps
     - 188.2 ps
     - earliest a matrix row flop, latest the same SRAM write clock
   * - FF
     - 48.7 ps
     - 156.7 ps
     - earliest a matrix row flop, latest the same SRAM write clock

These are ``make check-clock`` figures of the release 2.0 layout at commit 11abe08 (run record Release 2.0 grade at 1,000 ps).
Release 1.0 had 59.0, 46.7 and 41.8 ps at commit 62ef56a. A macro view stating less than 12 ps of internal latency would still
meet the limit at every corner. The constraints set no slew limit on clock
paths, so no clock-slew measurement of our own is needed; the sign-off command holds clock pins to 60 ps at the typical corner.

Power
-----

Each SRAM is taken at 1.5 mW. Static IR drop must stay within 3% per rail. The figures below are those of release 1.0 at 1,111
ps; the grade's power and drop are in the section Release 2.0, the 1.0 GHz grade.

Each rail carries the whole current of the block, in on VDD and back on VSS. The logic figure is the workload test at TT in the
release 1.0 sign-off run (``make signoff`` at commit 62ef56a), made up of the clock tree (2.50 mW), the registers (4.40 mW) and the
combinational cells (4.14 mW). It is an estimate. Sign-off names its power and drop figures so, because the SRAM's view is
typical only, and its activity comes from a simulation without cell delays, which leaves glitch power out.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current at 0.70 V (TT)
   * - sixteen SRAMs at 1.5 mW
     - 24.0 mW
     - 34.3 mA, 2.14 mA per SRAM
   * - logic, workload test at TT
     - 11.0 mW
     - 15.8 mA
   * - each rail
     - 35.0 mW
     - 50.1 mA

The grid is a mesh of M8 and M9 straps over M7 straps and the M1 and M2 rails, with the same pitch and the same centres on every
strap layer. VDD and VSS alternate every half pitch, VSS first at a quarter pitch from the west and south edges. Signals keep to
M1 to M7, so M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per rail
     - straps (VDD, VSS)
     - centres
   * - M9
     - vertical
     - 1.6 um
     - 8 um
     - 26, 27, full height
     - VSS x = 2 + 8k, VDD x = 6 + 8k
   * - M8
     - horizontal
     - 1.6 um
     - 8 um
     - 13, 14, full width
     - VSS y = 2 + 8k, VDD y = 6 + 8k
   * - M7, logic
     - vertical
     - 0.544 um
     - 8 um
     - as M9, over the logic, the channels and the east end of the band
     - as M9
   * - M7, SRAMs
     - vertical
     - 0.544 um
     - one pair per SRAM
     - 16, 16
     - VSS 1.5 um and VDD 5.5 um east of the macro's west edge
   * - M1, M2
     - horizontal
     - 0.018 um
     - every row
     - 198, 199 on each layer
     - on the cell rails

The SRAM's supply pins are 45 M4 bars per rail across the macro, 0.096 um wide and 0.768 um apart, with VDD and VSS alternating.
Each SRAM's pair of M7 straps crosses 44 bars of each rail, and the mesh's M8 straps cross the pair above. A core strap could land
on a macro's edge and miss its bars, which is why the SRAMs have straps of their own.

.. list-table::
   :header-rows: 1

   * - connection
     - cuts per level
     - stacks (VDD, VSS)
   * - M1 rail to M2 rail
     - V1 along the whole rail
     - one array per rail
   * - M2 rail to a logic M7 strap
     - V2 2, V3 2, V4 2, V5 1, V6 2
     - 3,559, 3,748
   * - SRAM M4 bar to its M7 strap
     - V4 7, V5 1, V6 7
     - 704, 704 (44 per SRAM)
   * - M7 to M8
     - V7 14 x 5
     - 327, 353
   * - M8 to M9
     - V8 14 x 14
     - 338, 378 (every crossing)

An SRAM's 2.14 mA thus shares 44 stacks per rail, about 49 uA each. The stacks to the logic straps are limited to two columns so
that they take few of the vertical signal tracks. M8 meets only M7 and M9, because a full M8 strap would cut every rail under it
off from M9. Settings are in ``flow/config.tcl`` and ``flow/pdn.tcl``. Counts and positions are read from the routed
layout of the frozen outline.

Sign-off solves the static drop of each rail with ideal supplies on the 26 VDD and 27 VSS M9 straps, which are the block's supply
pins. It loads each SRAM with the power that its Liberty view gives on the workload (4.97 mW) plus the 1.5 mW, and the logic as
above, 114.6 mW in all (163.7 mA per rail). Every instance therefore carries at least its share of the 35.0 mW load, so the drop
under that load is no larger at any node than the drop measured.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - limit
     - where
     - run
   * - VDD
     - 6.36 mV, 0.91%
     - 3%, 21 mV
     - ``g_copy[3].u_table.g_macro[1]``, (168.86, 89.98) um
     - ``make signoff`` at 62ef56a, an estimate
   * - VSS
     - 7.78 mV, 1.11%
     - 3%, 21 mV
     - ``g_copy[3].u_table.g_macro[1]``, (168.86, 90.36) um
     - ``make signoff`` at 62ef56a, an estimate

The drop measured leaves more than 60% of the limit on either rail for the tile's own grid above M9, which the sign-off does not
include.

Release 2.0, the 1.0 GHz grade
------------------------------

Release 2.0 is the release 1.1 function at 1,000 ps for the core's next speed bin, in the same tile. It is implemented again from
the RTL, which now carries the counters, in the frozen outline with the pins, layers and power grid of release 1.1, so that the
tile changes no route. Every other target of the requirements stays as it is: SS at 0.63 V and 100 C with 5% OCV, 35 ps of setup
and 8 ps of hold uncertainty, hold also at FF, port budgets in absolute picoseconds, scan shift at 100 MHz, skew at most 80 ps and
insertion at most 350 ps over flops and SRAM clock pins, hold buffers under 10% of cell area, SLVT at most 28% of cells, routing on
M1 to M7 with power on M8 and M9, 3% IR drop, and the cycle counts at the ports (four loads a cycle, ready by N+2, a wait row within
five cycles of dispatch).

Drop-in
~~~~~~~

The pin placer, given the merged netlist, moved 574 of the 681 signal pins and put two north pins on one spot. The floorplan
therefore places every signal pin from a table written from the release 1.1 layout (``flow/frozen_pins.txt``, by
``scripts/frozen_pins.py``), at the same layer, size and centre. The power grid is built by the same script as in release 1.1,
so its straps and supply pins fall on the same tracks. ``make check-dropin-def`` and ``make check-dropin`` compare the placed or
final DEF and the hand-off abstract with a reference written from the 1.1 abstract (size, every signal pin in order, every
supply shape), and refuse a copy with the clock pin one track east.

Starting point
~~~~~~~~~~~~~~

We timed the release 1.1 layout at 1,000 ps (commit daf1a47, its final netlist and SPEF from a clean ``make signoff``, the
sign-off corners and derates) and grouped the endpoints with ``scripts/timing_classes.tcl``, start unit to end unit. We also
synthesized and placed the merged RTL at 1,000 ps, with scan, clock gates, OCV and uncertainty in.

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - failing endpoints
     - hold at FF
   * - release 1.1 layout timed at 1,000 ps
     - -86.1 ps (TNS -784.5 ps)
     - 29, in 2 classes
     - +9.4 ps
   * - merged RTL, synthesis estimate at 1,000 ps
     - +4 ps
     - none
     - not timed
   * - merged RTL, placed at 1,000 ps
     - +79.6 ps (release 1.1 pins)
     - none
     - not timed before the tree

Classes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 layout at 1,000 ps
     - grade at placement
     - cause
     - fix
   * - ``u_counters`` to ``u_counters``
     - 10 failing, worst -86.1 ps (``waits[0]`` to ``waits[31]``)
     - over +100 ps
     - the increment that the ECO copied in with every 1.0 cell locked: 22 stages sized for 1,111 ps
     - synthesis and placement of the merged RTL at 1,000 ps (sizing and placement); no RTL change
   * - ``u_squash`` to ``u_counters``
     - 19 failing, worst -42.0 ps
     - over +100 ps
     - ``squash_valid`` reaches the SQUASHES increment over 142 um, since the ECO placed the counters in free sites
     - as above: the placer puts the counters beside the register port and the squash register
   * - table copy to SRAM (``write_ones``)
     - +29.3 ps
     - over +100 ps; +62.3 ps once routed
     - one register per copy drives 256 SRAM data pins through a chain of 9 to 11 buffers
     - repair at 1,000 ps from placement on; a register per macro (an RTL change) stays in reserve
   * - ``u_lq_state`` to ``u_squash``
     - over +50 ps
     - +96.2 ps
     - the oldest-match pick from the LQ head (25 stages)
     - none needed
   * - ``scan_en`` to the row gates and flops
     - not timed (shift mode)
     - +79.6 ps
     - the flow's constraints leave ``scan_en`` free, so shift paths are timed at 1,000 ps
     - none: sign-off times shift at 10 ns

No class needs an RTL change, so the RTL stays as release 1.1 signed it off, and the bench judges it unchanged. The grade
synthesizes the main line's RTL, which is the release 1.0 RTL with the release 1.1 patches applied as they stood at commit
daf1a47: the files are equal to the patched copy that release 1.1 signed off, and the bench equals the locked copy. Releases 1.0
and 1.1 rebuild from their own commits.

The paths that the design review of the grade named, in the routed grade at SS with propagated clocks (commit 11abe08). The
class report (``make classes``) keeps one path for each endpoint, its worst, so the flush path into the squash register, which is
not the worst at its endpoint, was read with ``report_checks -from`` the ``ret_flush`` ports on the same netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - path
     - class
     - worst slack
   * - ``ret_flush_lq`` on the port to the squash register (same-cycle flush qualification)
     - ``ret`` to ``u_squash``, not the worst at its endpoints
     - +210.7 ps
   * - oldest-match pick
     - ``u_lq_state`` and ``u_cam`` to ``u_squash``
     - +132.8 ps, +131.1 ps
   * - store resolve, retire and flush clears to the ready register
     - port registers and ``u_sq_state`` to ``u_matrix``
     - +126.5 ps, +131.3 ps
   * - ready register to ``rdy_vec``, squash register to ``squash_``
     - ``u_matrix`` to ``rdy``, ``u_squash`` to ``squash``
     - +136.0 ps, +147.6 ps
   * - ``csr_`` inputs (``csr_wdata[31:24]`` included) to the register port
     - ``csr`` to ``u_csr``
     - +303.5 ps
   * - SRAM read to the vector register
     - ``sram`` to ``g_copy[k].u_predict``
     - +509.6 ps
   * - write data of a copy to its SRAMs (hold delay cells included)
     - ``g_copy[k].u_table`` to ``sram``
     - +62.3 ps, the worst of the block

The flow's own constraints time ``scan_en`` at 1,000 ps. That class is the worst at placement (+79.6 ps) and is repaired there
like any other; after the tree it no longer sets the worst slack (+121.6 ps at the tree, +62.0 ps after the patch stage, both in
other classes). A flow slack from it is not a functional miss, since sign-off times shift at 10 ns.

The routed grade holds 8,534.6 um2 of cells and 4,494.3 um2 of macros in the frozen outline, 57.0% against 56.6% for release 1.0,
and its hold buffers are 3.77% of the cell area (``make check-shares``).

Vt and power
~~~~~~~~~~~~

Synthesis maps to LVT first and takes SLVT only for late paths. The first grade layout has 463 SLVT cells of 59,364, 0.78%,
against 0.31% for release 1.1 and the limit of 28%. We expect under 2% after closure; the routed grade has 0.63%
(``make check-shares``, commit 11abe08).

Power rises with the clock where it is dynamic. The SRAMs' Liberty power on the workload (4.97 mW each at 1,111 ps) and the logic
(11.0 mW) scale by 1.111, and the 1.5 mW that the requirements assume per SRAM stays as it is, so we expect about 124.5 mW in the
sign-off figure against 114.6 mW for release 1.1, and an IR drop of about 1.2% against 1.1%. The routed grade reads 124.6 mW and
1.20% in sign-off (commit 11abe08). Both are estimates, since the SRAM's view is typical only.

Release 2.1, power recovery
---------------------------

Release 2.1 is the release 2.0 function at 1,000 ps in the same outline, with the same pins and power grid, and with sign-off's
power on the workload brought from 124.6 mW to 60 mW or less. The core tile carries twelve of these blocks, so this figure is the
one the tile is judged on. Every other target of release 2.0 stays as it is, and the locked bench judges the ports cycle for
cycle.

Power report of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read sign-off's power of release 2.0 as a clean checkout of its docs commit (6a8d390) builds it with ``make signoff``, per
instance from ``power/instances.tsv`` and per pin from the workload's activity. The figures equal the release record.

.. list-table::
   :header-rows: 1

   * - group
     - power
     - what sets it
   * - SRAM clock pins, ``rclk``
     - 43.04 mW
     - 16 pins, 1.345 pJ on each rising and each falling edge, every cycle
   * - SRAM clock pins, ``wclk``
     - 43.04 mW
     - the same
   * - SRAM data pins
     - 0.01 mW
     - 0.013 pJ a transition on address, enable, data and mask pins, and the read data's loads
   * - SRAM leakage
     - 2.06 mW
     - 128.9 uW a macro
   * - the requirements' 1.5 mW a SRAM
     - 24.00 mW
     - added by sign-off to each macro; it stays
   * - clock tree
     - 2.76 mW
     - buffers and the 124 row gates, with 32 SRAM clock pins of 25 fF each on its leaves
   * - registers
     - 5.02 mW
     - 8,918 flops, mostly the clock pin's internal energy
   * - logic
     - 4.63 mW
     -
   * - total
     - 124.55 mW
     - cell leakage (0.09 mW) is inside the groups above

The SRAM view charges its clock pins' energy with no condition on ``ren_in`` or ``wen_in``, and ``mdp_sram`` tied both macro
clocks of all sixteen macros to ``clk``. Every macro therefore took 5.38 mW whatever it did. On the workload (6,019 ns) each copy
reads its macro 0 in 99.8% of cycles and its macros 1 to 3 never, because the workload's PCs all hash into entries 0 to 255.
Macros 1 to 3 write in 2.1% of cycles (the sweep pass after reset), and macro 0 in 4.3% (the sweep and training). So 86.1 mW, 69%
of the block, was spent on clock edges, and about 74 mW of it on edges that neither read nor wrote.

Levers
~~~~~~

1. **SRAM clock gates.** Each macro clock pin gets its own ICG (the ``mdp_clock_gate`` wrapper), enabled by the pin's own
   enable: ``rclk`` by the macro's read enable, ``wclk`` by its write enable, with ``scan_en`` on the test enable as for the row
   gates. A copy reads one macro a cycle at most, so the read clocks take 4 x 2.69 mW x 99.8% = 10.74 mW on the workload, and never
   more than 10.76 mW on any workload. The write clocks take 2.69 mW times each macro's write share, 1.15 mW on the workload.
   The 32 macro pins (25 fF each) leave the free-running tree for 32 ICG clock inputs (2.3 fF each), about 0.3 mW less, and the
   gates themselves add about 0.03 mW (the 124 row gates take 0.10 mW). Expected saving 74.5 mW, so about 50 mW in all.
2. **Register groups that load unchanged data.** ``u_lq_state.entry_hash`` (620 flops, 0.76 mW) and ``entry_sq`` (434 flops,
   0.55 mW) take a new value in 1.3% and 3.3% of cycles, and each copy's ``write_mask`` (256 flops, 0.34 mW) in 3.0%, yet all
   are clocked every cycle through a hold mux. A gate per LQ entry and per copy would save about 1.4 mW. This lever is held in
   reserve and is taken only if the layout with lever 1 misses 60 mW, because it adds 66 gated leaves for the tree to balance for
   2% of the target.

Nothing else in the report is large enough to change the outcome: the matrix and CAM rows are already gated (0.10 uW a flop
against 0.56 uW for an ungated one), and the logic's 4.6 mW follows the workload's own traffic.

Expected figures after lever 1 on the workload at TT: SRAMs 38.0 mW (24.0 fixed, 11.9 on clock pins, 2.1 leakage), clock tree
about 2.5 mW, registers 5.0 mW, logic 4.6 mW, about 50 mW in all. The IR drop falls with it, to about 0.5%.

The figure rests on the workload's traffic and on the sweep interval it runs with. The write clocks take 43.04 mW while a sweep
pass runs, since a pass writes all sixteen macros every cycle, and training writes one macro of every copy (10.76 mW in that
cycle). With SWEEP set to I cycles, a pass runs 128 cycles in every 128 + I, so the block stays within 60 mW on otherwise equal
traffic only while I is at least about 380 cycles. At I = 1 it would reach about 92 mW, which is also the bound on any traffic,
since a copy never reads more than one macro a cycle. The IR drop limit holds at that bound, as release 2.0 met it at 124.6 mW
(design review P2). The reset value of SWEEP, 1,000,000 cycles, puts a pass in 0.013% of cycles.

Release 2.0 statements that change with lever 1 (design review P3): the SRAM clock pins are gated (section Clocking, reset and
modes), the tree's SRAM leaves drive gates (section Clock tree), the power and IR figures (sections Power and Release 2.0, the
1.0 GHz grade), the integration notes' power figure, and the macro model's read data after a cycle without a read (a stale word
in place of X, which nothing selects).

Costs of lever 1
~~~~~~~~~~~~~~~~

- Timing: the read gate's enable is the macro's ``ren_in``, formed in cycle D+1 from the capture registers (``capture_valid``,
  the registered flush and two hash bits), about six stages. The write gate's enable is the copy's ``write_enable`` register.
  The gate checks its enable against its own clock input, one gate delay ahead of the macro pin. ICGx5 driving a macro pin (25 fF
  and a short wire) takes about 53 ps at SS and 29 ps at FF, and its own setup at ENA is about 50 ps at SS, so the enable has
  about 850 ps against a path of under 200 ps (design review P1). No functional path changes.
- Hold: the macro pins keep their aim at the registers' mean arrival plus 5 ps, since the tree picks each pair's leaf from the
  arrival at the macro pins behind the gates. Hold at the data and mask pins then moves only by how the gate's delay differs
  from a buffer's between SS and FF, a few picoseconds, which the hold stage repairs with its 5 ps margin. Release 2.0's worst hold,
  +5.5 ps at FF, is a write-mask register into an SRAM and is watched first.
- Skew and insertion: each macro pin gains one gate on its path. The leaf now drives four gate inputs (about 9 fF) in place of
  four macro pins (100 fF), which saves about 28 ps of the gate's 53 ps, and the leaf's feed moves up about one tree level to
  take the rest. Where the leaf choice cannot absorb it, the pins land late and the skew grows by the miss, so the tree stage
  stops when a pair misses its aim by more than 15 ps (design review P1). Skew is still counted over every flop and the 32 macro
  pins, each read behind its gate. Insertion at the macro pins stays near the registers' mean, under 250 ps of 350 ps.
- Area: 32 ICGx5 of 0.32 um2, about 10 um2, 0.1% of the cell area. The outline is frozen and stays.
- Scan: in shift mode ``scan_en`` opens every gate, so the macros are clocked every cycle as in release 2.0, with enables from
  shifting registers. The tables' words are not kept through shift. After a reset the sweep pass clears them, as before.
- Function: no output changes in any cycle. A macro whose read clock did not run keeps its last word on ``rdata_out``, where
  release 2.0's returned X after an edge without ``ren_in``. The predict pipeline picks the word by the registered macro number and
  zeroes the vector unless that macro read (``select_use``), so neither value reaches a register.

Layout of the gates
~~~~~~~~~~~~~~~~~~~

The four gates of a pair are placed after global placement at the mouth of the pair's channel, in the rows just under the macro
band, so that each gated net is a few microns of wire to its pin. Before the tree is built their clock inputs are taken off
``clk``, and afterwards each pair's four gates hang on one leaf buffer, fed from a register tree net one to three levels above
a nearby register leaf's input net. Up to the first layout of release 3.0 that buffer stood at the channel's mouth. Net and buffer size are chosen so that the arrival at the four macro pins,
through the gates, comes closest to the registers' mean plus 5 ps. The row gates keep the tree builder's own branches.

Result
~~~~~~

The routed release 2.1 layout reads 50.3 mW on the workload in sign-off (commit f47bfa3, run record Release 2.1 power recovery):
SRAM clock pins 11.9 mW (10.7 read, 1.1 write), the fixed 24.0 mW, SRAM leakage 2.1 mW, clock tree 2.8 mW, registers 5.0 mW and
logic 4.6 mW. Lever 1 alone met the target, so lever 2 was not built. The clock tree did not fall by the expected 0.3 mW. Setup
at SS is +96.0 ps, on copy 1's shared write data, once the patch stage aimed its repair at 60 ps (+25.6 ps before). Hold at FF
is +11.0 ps, skew 56.6 ps and insertion 224.7 ps at SS, and the IR drop 0.76%. All are estimates where they rest on the SRAM view.

Release 2.2, gate checks and input capture
------------------------------------------

Release 2.2 is the release 2.1 function at 1,000 ps in the same outline, with the same pins and power grid and every target of
release 2.1. It closes two open items of the hand-off at their causes.

Gate checks in the bench
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check has left four control mutants as survivors since release 1.0: a matrix row's ``waiting`` term held at 1
(90) or reset to 1 (94), a row gate's enable held at 1 (102) and a macro read enable held at 1 (99). None changes an output, and
the RTL assertions that catch them are left out of the mutant runs. The gating rules are now requirements of this specification
(section Clock gating rules), and the bench judges them at the pins of the ``ICGx5_ASAP7_75t_L`` cells and the
``fakeregfile_128x64`` macros. The RTL, the mutated designs that sign-off writes and every netlist contain these cells under the
same instance paths (``u_matrix.g_row[r].u_clock_gate.u_icg`` in the RTL hierarchy, ``\u_matrix.g_row[r].u_clock_gate.u_icg``
as one flat name in a netlist). The project's models of the two cells report every opening (a rising edge on ``GCLK``, and for
a macro the ``ren_in`` and ``wen_in`` levels at its clock edges) to the bench, each finding its gate and index from its own
instance path, and the bench compares them in every cycle with the openings that the reference model predicts from the port
traffic. A run fails when a gate opens outside its rule, when a required opening is missing, or when the cells that report are
not exactly two row gates per LQ entry (124 at 62 entries), 32 SRAM gates and 16 macros. The checks need no name inside
``dut`` and no RTL assertion. Sign-off's design check counts a ``bind`` as reaching inside the design, so the reports come from
the cell models and not from checkers bound to them.

Sign-off's netlist runs turn every standard cell into logic, so no clock gate reports there. The bench then judges the SRAM
gates at the macro pins alone and says in its log that the row gates go unchecked. ``make check-gates`` runs the twelve runs on
the synthesized and the final netlist with the project's clock gate model and requires every gate's reports. The flow lists every ICG cell as
do-not-use, so repair never gives a gate another master and the netlists hold the same cells.

We expect 90, 99 and 102 to fail the new checks in every run that clears a column or dispatches a load. 94 sets ``waiting`` to 1
only in reset cycles and in the first cycle after a reset, and no column is cleared in any of them (section Clock gating rules),
so its gate never opens outside the rule and no pin of any instance changes. It is expected to stay a survivor that no bench
check can see.

The workload's PCs hashed into entries 0 to 255, so every copy read only its macro 0 (run record Release 2.1 power recovery). The
workload now spreads its PCs over all four macros of every copy and keeps its aliasing at every store distance. The read clock
power does not depend on which macro reads, so we expect the power within a few tenths of a milliwatt of release 2.1's.

Input capture
~~~~~~~~~~~~~

``make check-models`` fails only on the ``disp_ld_pc`` hold arcs, which are up to 9.52 ps smaller in the timing models than in
flat timing at SS and 5.86 ps at FF (release 2.1). Those paths run from the port through the PC hash, which synthesis maps to
``FAx1`` full adders, into the hash capture register. Flat timing takes the earlier path through the adder's ``CON`` output to its
``SN`` output, and the router's model writer leaves that path out. The hash therefore moves behind the port register, so that no
input passes a multi-output cell before its first register.

- Cycle D: ``disp_ld_pc`` is registered raw, 32 bits per slot, beside ``disp_ld_lq`` and ``disp_ld_sq``. The register holds the
  whole PC, because every bit enters the hash. The 40 hash capture flops become 128 PC flops, 88 more in all.
- Cycle D+1: the hash is formed from the registered PC, two XOR levels, and drives what the hash register drove before: the read
  word (bits [7:1]) to the four macros' ``raddr_in``, the read enable of the selected macro (bits [9:8] with ``capture_valid`` and
  the registered flush) to the read gate's ``ENA`` and ``ren_in``, the macro and half select registers of D+2, and ``load_hash``,
  which the LQ state stores as the load's table index for training. Nothing else reads the hash.
- Every port behaves cycle for cycle as before: the read is still made in D+1 and the row is still in the matrix in D+5.

Expected slack at SS (release 2.1 layout, flat timing of its final netlist and parasitics): the read gate's ``ENA`` has +421.8 ps,
the macros' ``raddr_in`` +550.7 ps and the LQ state's ``entry_hash`` registers +252.8 ps. Two XOR levels with their fan-out add
about 60 to 80 ps, which leaves about +340, +470 and +170 ps. The hash register's path to the macro pins was not the worst path of
release 2.1 and the new ones stay off it.

Hold at the new port registers is judged with the minimum delay of 0 ps that the interface gives at every port, like every
other captured input, and the hold stage repairs it. The 128 PC inputs lose the two to three adder and XOR cells that stood in front of
their first register, so they need hold buffers like ``disp_ld_lq`` and ``disp_ld_sq``. In release 2.1 the hold buffers are 3.65%
of the cell area, and 128 more, of about 0.1 um2 each, add about 0.15 points.

The first stage of the other inputs, read from the release 2.1 synthesis netlist by following each input bit to its first
register: ``disp_ld_valid``, ``disp_st_valid``, ``ldp_valid``, ``stp_valid``, ``ret_ld_count``, ``ret_st_count`` and ``csr_req``
pass one to four simple gates (the acceptance and reset terms), and ``ret_flush`` and ``ret_flush_lq`` pass the flush-range
compare into the squash register (XNOR2 and simple gates, design review S1). No other input passes an adder cell, and the models
agree with flat timing on all of them.

Costs: 88 scan flops (32 um2 at 0.3645 um2 each) and about 13 um2 of hold buffers, about 0.2 points of
utilisation, which the frozen outline takes. The scan chains grow by five or six flops each.

Release 2.3, spare cells
------------------------

Release 2.3 is the release 2.2 function and layout targets with a reserve of spare cells in the base layers, so that a small
late change to the function can be made in the metal and via layers alone. Release 2.3.1 uses it for a first such change, the
CTRL bit ``train_off`` (section Release 2.3.1, metal-only ECO).

Mix
~~~

The mix follows the changes that this block is most likely to need late: a register bit with its write and read-back path, a
new qualifier on an enable (training, sweep, a row write), an inverted or swapped select, and a compare bit. A register bit
takes a scan flop and a two-way select with reset, which is an AOI22 or OAI22 with an inverter and a NOR2. An address decode or
a qualifier takes NAND2 and NOR2, and AOI21 and OAI21 fold a qualifier into an existing term. An XOR2 serves a compare or a
polarity change. A BUFx4f can drive a new net of 100 um or more, since a rewired net may cross a unit. Every cluster holds the
same mix, with one tie cell:

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - in 48 clusters
   * - ``INVx1``
     - 3
     - 144
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 3
     - 96, 144
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 48 each
   * - ``XOR2x1``
     - 1
     - 48
   * - ``BUFx4f``
     - 1
     - 48
   * - ``SDFHx1`` (scan flop)
     - 2
     - 96
   * - ``TIELOx1``
     - 1
     - 48
   * - all
     - 17 (2.16 um2)
     - 816 (103.6 um2)

All cells are LVT, as most of the logic is. The count is 1.6% of the 49,527 cells of synthesis (sign-off of release 2.3) and
0.45% of the core area.

The requirements ask that every cell serves the function. Spare cells serve none until an ECO wires them, so release 2.3 departs
from that rule on purpose and says so (design review E2). They are named and counted apart in every report, and no size target
counts them.

Clusters and places
~~~~~~~~~~~~~~~~~~~

A unit is found by the names of its registers, which synthesis keeps, and gets a share of 40 clusters in proportion to its
registers, rounded, and at least one. The units where a late change is most likely get more: two for each table copy's predict
pipeline and write path, and three for the register port with the counters, since one register bit with its write and read-back
takes most of a cluster (design review E5). This gives 48 clusters:

.. list-table::
   :header-rows: 1

   * - unit (register names)
     - registers
     - clusters
   * - matrix (``u_matrix``)
     - 3,100
     - 14
   * - CAM with the load and store pipe registers
     - 3,241
     - 14
   * - LQ state with the flush and retire registers
     - 1,268
     - 6
   * - SQ state with the store index registers
     - 130
     - 1
   * - predict pipeline and table write path, each of four copies
     - 253
     - 2 each
   * - register port and counters (``u_csr``, ``u_counters``)
     - 164
     - 3
   * - squash (``u_squash``)
     - 55
     - 1
   * - sweep, with the reset synchronizer
     - 36
     - 1

The clusters are placed by a stage of their own (``flow/spares.tcl``), between global placement and scan stitching. Each unit's
clusters start from its registers' places by k-means, and a cluster goes to the nearest window of about 6.5 by 6.5 um that is at
most 65% used after global placement, so that legalization can take its 5% of a window. A window that touches a macro, a
blockage or the core's edge is never taken, and clusters keep a window apart. Where no window within 11 um qualifies, the reach
doubles once, and a cluster that still finds none stops the stage (design review E3). Every
input of a spare gate and the D pin of a spare flop go to the cluster's ``TIELOx1``, and outputs stay open. The gates and ties are
do-not-touch, so repair, sizing and the patch stage leave them as placed. Their nets stay free, because the routers skip a
do-not-touch net.

Names are ``spare_<unit>_<cluster>_<cell>_<k>`` (``spare_csr_0_nor2_1``), the tie ``spare_<unit>_<cluster>_tielo`` and its net
``spare_<unit>_<cluster>_tie``, so that every report can tell spare cells from functional ones: ``make power-groups`` gives them
a row of their own, the layout picture draws them in magenta, and ``make check-shares`` gives the utilization with and without
them.

Clock and scan
~~~~~~~~~~~~~~

A spare flop's clock pin joins ``clk`` before the tree is built, and its ``SE`` joins the scan enable, so the tree builder puts it
on a register leaf like any other flop, and the stitching puts it into the chain that passes it. An ECO that uses a spare flop
then changes no clock cell, no leaf and no chain order. The flops are left free of do-not-touch, because the tree builder stops on
a flop that it may not touch. In shift a spare flop shifts like every other flop, and in capture it takes the 0 of its tie.

Costs
~~~~~

- Area: 103.6 um2, 0.45 points of utilization in the frozen outline.
- Clock: 96 more clock pins on the register leaves, 1% of the 9,006 registers, so about 1% of the clock power of the tree and
  registers, which we expect below 0.2 mW.
- Leakage: 816 small LVT cells, under 2% of the cells' leakage.
- Hand-off: 96 more flops on the 16 chains change the chain lengths and which chains present the complement at ``scan_out``;
  the integration notes give the new table (design review E6). Pins, abstract, power grid and timing arcs do not change.
- Timing: the spares take free space only, so we expect the placed and routed slack within the run-to-run spread of release 2.2.

Release 2.3.1, metal-only ECO
-----------------------------

CTRL gains bit 2, ``train_off``, reset 0. While it is 1, a squash trains no copy of the table, and prediction, the sweep, both
counters and the squash port go on as before. The interface's register table, its section Training and its table of same-cycle
events state it, through the ECO's patch of the interface specification. A squash on the port in cycle T trains only if
CTRL.train_off is 0 in T. A CTRL write captured in cycle C takes effect for squashes from C+2, as CTRL.enable does.

RTL
~~~

The change is a patch of the release 2.3 RTL, applied to a copy by the build:

- ``mdp_csr``: the CTRL register widens to three bits, with ``ctrl_train_off`` reset to 0, written from ``write_data[2]`` and read
  back as bit 2 of ``read_data``.
- ``mdp_train``: each store pipe's ``squash_hit`` is masked by ``ctrl_train_off`` before the distance bits are formed, so that a
  squash under train_off leaves no bit to write, and ``train_valid`` stays low. The sweep's hold follows ``train_valid``, so no
  sweep step waits.
- ``mdp``: connects the two.

Release 3.0 takes this change into the main line's RTL (commit 5d6bbc0), so the build no longer patches a copy. The ECO's
patches, stage scripts and mask check left the main line with it, and release 2.3.1 rebuilds from its own commit.

Mapping onto spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

Scan flops have only ``QN``, so every register is read through its complement. The CTRL write strobe is rebuilt from the request,
write and address registers, since synthesis merged the old strobe into the logic of CTRL's two bits. The reset is taken from the
leaf of the reset buffer tree nearest the new flop, never a net that also reaches a port. The ECO stage (``flow/eco_spares.tcl``)
finds the registers by name and takes the nearest free spare of each kind within 30 um of the registers that its logic joins
(about 20 ps of wire at SS). An inverter may be a NAND2 or NOR2 with joined inputs. With no spare within reach, a new path
missing timing or a router violation, the stage stops, since the change then needs new cells in the base layers (design review
E4). This table is what it chose on the release 2.3 layout:

.. list-table::
   :header-rows: 1

   * - function
     - logic
     - spare cell
   * - ``ctrl_train_off``
     - the register
     - ``spare_csr_0_flop_0`` (``SDFHx1``)
   * - not CTRL selected
     - NAND2 of the address bits' complements
     - ``spare_csr_0_nand2_0``
   * - CTRL read or written
     - NOR2 of request's complement and the above
     - ``spare_csr_0_nor2_0``, inverted by ``spare_csr_0_inv_0``
   * - CTRL written
     - NOR2 of that inverse and write's complement
     - ``spare_csr_0_nor2_1``, inverted by ``spare_csr_0_inv_1``
   * - next value
     - AOI22 selecting the complements of ``write_data[2]`` and ``train_off``
     - ``spare_csr_0_aoi22_0``, inverted by ``spare_csr_0_inv_2``
   * - D of the register
     - NOR2 with the reset
     - ``spare_csr_0_nor2_2``
   * - ``read_data[2]`` D
     - AOI21 of (CTRL read and D) with the old D, inverted
     - ``spare_csr_0_aoi21_0``, ``spare_sweep_0_inv_2``
   * - ``train_off`` at the training logic
     - INV of the register's ``QN``
     - ``spare_squash_0_inv_0``
   * - each store pipe's hit, masked
     - NOR2 of the hit's complement and ``train_off``, inverted, taking the hit's training loads
     - ``spare_squash_0_nor2_0``, ``spare_squash_0_inv_1`` (pipe 0), ``spare_squash_0_nor2_1``, ``spare_squash_0_inv_2`` (pipe 1)

That is 16 of 816 spares, 15 gates and one flop. The register port's first cluster holds three inverters, so the read-back
inverter comes from the sweep's cluster, about 25 um away. The hits' scan path stays on the register's own output: an
``SI`` pin, or a hold buffer that leads only to ``SI`` pins, keeps its net.

New paths
~~~~~~~~~

Expected slack, from a trial of the ECO stage on the release 2.3 layout of the working tree (the layout that its sign-off then
read), with the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - request, write, address and ``write_data[2]`` registers, reset and ``train_off`` itself to ``train_off``'s D
     - +574 ps
     - +45 ps
   * - to ``read_data[2]``'s D
     - +199 ps
     - +72 ps
   * - ``squash_hit`` through the masks to the table write registers of every copy
     - +145 ps
     - +82 ps
   * - ``train_off`` across the block (about 125 um) to the same registers
     - +145 ps
     - +168 ps

Layers and counts
~~~~~~~~~~~~~~~~~

The change may use the signal metals M1 to M7 and the vias V1 to V6 (the router works from M2 up, and reaches cell pins on M1
through V1). Every other layer, the cells' own layers, the power mesh on M8 and M9 and the vias V7 and V8 included, must stay as
it is. The ECO's sign-off configuration keeps ports, pins, pin order, outline, base layers and the clock tree from the release 2.3
layout, and its goals are 0 cells added, removed, moved and resized. 28 nets gain or lose a pin: 15 new nets, and 13 nets of
the start (the ``QN`` nets of seven registers and of the spare flop, the old D of ``read_data[2]``, one reset leaf and three tie
nets). The router rewires neighbours to clear its own violations, about one for
every two changed nets in release 1.1, so the goal for nets routed again is 60. ``make check-masks`` compares the two GDS layer by
layer and fails on a difference outside the layers above.

Counters (release 1.1)
----------------------

Release 1.1 adds the SQUASHES and WAITS counters at register addresses 2 and 3 (Portage-MDP interface, section Counters). The
request came after release 1.0 was signed off, so the change is made as a functional ECO on the routed 1.0 layout. The 1.0 RTL and
flow stay as they are, and the RTL and bench changes are patches that the build applies to a copy.

RTL
~~~

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``mdp_counters`` (new)
     - the two counters, with write, saturation and reset, and the registered row-write events
   * - ``mdp_wait_matrix``
     - new output ``row_set``: per slot, a row write whose row has a set bit, taken from the zero test that the row write
       already uses
   * - ``mdp_csr``
     - write data and read data widen to 32 bits; write strobes for addresses 2 and 3; the read mux takes both counters
   * - ``mdp``
     - connects ``squash_valid`` and ``row_set`` to the counters, and the counters to the register port

A row write in cycle W sets its slot's bit in a 4-bit event register at edge W. WAITS adds the bit count of that register (0 to 4)
at edge W+1, and SQUASHES adds ``squash_valid`` at the edge that ends its cycle. The event register keeps the 48-bit zero test of
the row off the counter's 32-bit adder, since that test already sits at the end of the row-write path. Each counter's next value
is the written value while a write is performed, otherwise the saturated sum: all ones when the sum carries out of bit 31.
The sum adds the events to the three low bits and increments the upper 29 bits by their carry through a prefix AND, since a plain
add was mapped to a ripple of 30 gates that missed setup by 89 ps in the ECO (run record Release 1.1 counters ECO). A read
returns the counter register, and a write returns the written value, so the 32-bit adders stay off the read path.

New flops: 64 counter bits, 4 event bits, and bits 31 to 24 of the write-data and read-data registers (16), 84 in all.

ECO plan
~~~~~~~~

Synthesis of the patched copy gives the new netlist. Registers keep their names through synthesis and layout, so the ECO compares
the two netlists register by register. Every new register, and every old register whose next-state function changed, takes its
fan-in cone from the new netlist. The cone stops at nets of the routed 1.0 netlist with the same function (found by simulating both
netlists from the same register, port and macro values, and proved afterwards by the equivalence steps). Cells of the 1.0 layout
that then drive nothing are removed. The routed 1.0 database is read, and the new cells are placed in free sites near their
sources and loads with every 1.0 cell locked. New flops join the nearest register leaf of the clock tree and five or six of them
join each scan chain, where the chain passes closest. Only nets whose pins change are routed again. Timing and hold are then
repaired as in the patch stage of the flow, with every 1.0 cell locked and kept from sizing, so that repair only adds buffers.
A 1.0 cell that moves or changes master fails the stage.

- Clock: a new flop joins the nearest register leaf that has taken fewer than four new flops. A leaf buffer of the tree slows
  by about 0.45 ps per fF at SS, so four SDFH clock pins (1.8 fF) and their wire move a leaf by a few picoseconds, where 84
  flops on one leaf would move it by over 25 ps and push its slew at TT past 60 ps (design review C1).
- Scan: 8,834 + 84 flops make six chains of 558 and ten of 557. The two 553-flop chains and the four shortest others take five
  or six as needed, and the new flops, sorted west to east, go to the chains in the same order. The chains are vertical strips
  and the new flops sit together, so most groups reach their chain over 100 to 200 um of new scan wire, about 3.6 mm in all
  (design review C4). A chain of odd length presents the complement of the shifted data at ``scan_out``.

Estimates, from the 1.0 netlist's cell sizes and the same synthesis of the counter logic, which are the bases of the ECO's goals in
its sign-off configuration:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - basis
   * - flops added
     - 84
     - the RTL above
   * - cells added
     - 800 at most
     - two 32-bit saturating counters with write mux and the event count (about 350 cells), a 32-bit read mux in place of
       the 1.0 mux for 24 bits (about 170), 84 flops, and about 125 repair and hold buffers, for the eight new port inputs
       (225 um each), the new scan links and the counters' inputs (design review C3)
   * - cells removed
     - 80 at most
     - the 1.0 read mux that the new one replaces, and the tie cell of ``csr_rdata[31:24]``; the port buffers of
       ``csr_rdata[31:24]`` stay and take the new read-data flops
   * - cells moved, cells resized
     - 0
     - every 1.0 cell is locked and kept from sizing through placement and repair (design review C5)
   * - nets routed again
     - 1,200 at most
     - about 700 new nets and 120 old nets whose pins change (sources of the cones, clock leaves, scan stitches, port nets),
       and the neighbours that the router rewires while it routes them, about one for every two changed nets. The first
       estimate, 1,000, left the neighbours out; the first complete ECO run changed 716 nets and rewired 337 neighbours, 1,078
       in all (run record Release 1.1 counters ECO)

The new paths at SS are the event register from the row write's zero test (the row write path plus one gate), the counter's
next value (about 16 levels, near 780 ps without wires against about 1,020 ps), the read mux from a counter to the read-data
register (90 to 120 um), and the two new port paths (design review C2). ``csr_wdata[31:24]`` enter at x 9.0 to 9.7 um on the
north edge, inside the channel of copy 0 where no cell can be placed, about 225 um from the register port, within a 686 ps
budget after the 390 ps of the port (575 ps at 1,000 ps). ``csr_rdata[31:24]`` leave at x 138.1 to 139.4 um, about 100 um from it.

Release 1.0 statements that change with the ECO (design review C6): the sign-off configuration allows ``csr_rdata[31:24]``
as constant outputs and ``csr_wdata[31:24]`` as unread inputs, which the ECO's configuration drops; the integration notes'
flop count, chain table and ``scan_out`` polarity; the timing models, which gain arcs on ``csr_wdata[31:24]`` and
``csr_rdata[31:24]``. In release 1.0 ``csr_rdata[31:24]`` come from a tie cell through their port buffers, not from a flop.

Release 3.0, the 80-entry derivative
------------------------------------

The derivative is the main line's function, CTRL.train_off included, at ``LQ_ENTRIES`` = 80, the top of the accepted range, for a
core with a larger load queue. It is built from the same RTL and flow scripts with ``make LEVEL=mdp_lq80``, in build/mdp_lq80,
and its own numbers are set in ``flow/mdp_lq80.tcl``. The size comes from the define ``MDP_LQ_ENTRIES`` alone. The top's
parameter ``LQ_ENTRIES`` mirrors it for the port widths and must not be overridden, since the units take the package's value,
and the RTL does not check that the define lies in the accepted range of 48 to 80. Every target of the main line at 1,000 ps holds for it, with the goals of
its own sign-off configuration (period 1.0 ns, at most 60 mW on the workload). It has its own outline, pins, power grid,
abstract and timing models, so it is not a drop-in for the 62-entry tile, and a core that takes it needs a tile planned for
it. The views of the first pass are built and checked by ``make lq80-handoff`` and ``make lq80-check-models``, and are not
released yet.

Figures below are from run record Release 3.0 derivative first pass (RTL at cc9d9b1, flow at fd8915e), read from that pass's
layout and its sign-off run (``signoff run signoff/mdp_lq80.toml``), unless another run is named. Commit cc9d9b1 changes the
counters at both sizes. The squash count is summed ahead of the squash register, which then only selects, and the derivative's
worst placed path rose from +38.7 ps to +47.7 ps.

Size at 80 entries
~~~~~~~~~~~~~~~~~~

Cells and registers by unit of the synthesized netlists at cc9d9b1, from ``make unit-cells`` and ``make lq80-unit-cells``.
Registers are counted by name. Every other cell goes to the unit that holds most of the registers that it feeds, and a cell that
feeds only output ports goes to the row of port buffers. Clock gates count with their units and the macros with the tables.
``mdp_train`` has no register of its own, so its logic is counted with the table copies' write registers.

.. list-table::
   :header-rows: 1

   * - unit
     - 62 entries: cells, registers
     - 80 entries: cells, registers
   * - matrix (``u_matrix``)
     - 18,392, 3,100
     - 23,255, 4,000
   * - CAM (``u_cam``)
     - 17,242, 2,976
     - 22,228, 3,840
   * - LQ state (``u_lq_state``)
     - 5,250, 1,246
     - 7,454, 1,607
   * - squash (``u_squash``)
     - 1,549, 55
     - 2,219, 56
   * - SQ state (``u_sq_state``)
     - 465, 102
     - 460, 102
   * - predict pipelines, four copies (``g_copy[k].u_predict``)
     - 2,419, 708
     - 2,458, 724
   * - tables, four copies (``g_copy[k].u_table``)
     - 673, 304
     - 676, 304
   * - register port, counters, sweep, reset synchronizer
     - 848, 201
     - 849, 201
   * - top-level pipe and capture registers
     - 333, 315
     - 337, 319
   * - logic shared equally by two or more units
     - 1,339
     - 932
   * - port buffers
     - 118
     - 137
   * - total
     - 48,628, 9,007
     - 61,005, 11,153

The shared row holds logic that feeds as many registers of one unit as of another. Most of it lies between the LQ state and the
squash pick (about 1,020 cells at 62 entries and 640 at 80) and in the training write, which feeds the four copies alike
(about 250), so the LQ state and squash rows are best read together with it. The 18 entries add 12,377 cells, 688 an entry, as
the size sweep's 680 predicted (section Size), and 2,146 registers, 119 an entry. The matrix, the CAM, the LQ state and the
squash pick, with the logic that they share, take all but 61 of the added cells. The total is 1.6% under the estimate of about
62,000 cells and 49% of the ceiling of 124,000 in the derivative's locked limits. Sign-off counts 60,989 synthesized cells (the
macros left out) and 60,871 with buffers and ties aside. Synthesis before cc9d9b1 gave 61,157 cells.

Outline
~~~~~~~

The outline follows the main line's rule: a 2:1 rectangle at 56% utilization of the first routed run, with a row count of 4
modulo 8 and whole sites, rounded up as ``flow/floorplan.tcl`` does. We counted every standard cell of the routed DEF except fill
and decap, by its LEF size: 74,703 logic, clock, hold and repair cells (10,730.9 um2), 2,327 taps (67.9 um2) and 969 spares
(123.0 um2), 10,921.7 um2 in all. With the 4,494.3 um2 of macros that is 15,416.0 um2, which at 56% needs 27,528.6 um2. At 2:1
the height is 117.32 um or 434.5 rows, which the row rule takes up to 436, and the width follows as 4,360 sites.

.. list-table::
   :header-rows: 1

   * - die and core
     - width
     - height
     - area
     - rows, sites
     - utilization of the first routed run
   * - derived outline
     - 235.44 um
     - 117.72 um
     - 27,716 um2
     - 436, 4,360
     - 55.6%, 55.2% without the spares

The derived outline is exactly the one that the first pass was built in, which the floorplan sized from the scan-swapped
synthesis (9,572.6 um2) with 13% growth. The routed cells and taps without spares came to 12.8% over that. Any routed area from
about 10,710 to 11,275 um2 gives the same 436 rows, so the outline stands with about 210 um2 to spare below and 355 um2 above. The
utilization figures match sign-off's ``utilisation_pct`` (55.62%) and ``make lq80-check-shares``. The outline is frozen with the
derivative's RTL, and its die area of 27,716 um2 is a goal of its sign-off configuration until it joins the derivative's locked
limits.

Floorplan
~~~~~~~~~

The macro band is the main line's (section Floorplan): the sixteen macros (8.36 by 33.6 um) flush with the north edge as eight
mirrored pairs, the west macro of each pair turned R180 and the east one flipped MX, copy s in pairs 2s and 2s+1 with slot 0 at
the west. The channel is capped at 8 um (the pitch rule alone would give 12.672 um at this width), so the wider die keeps the band
at 197.76 um with 8.0 um channels, as in the main line, where the cap also sets it. The macro pins are reached on M4 from the
channel, so the channel need not sit on the M5 pitch. The 37.68 um left at the east end is wide enough for rows with taps and is not blocked, and the register port and
counters are placed there. Keep-outs are a hard placement blockage in each of the eight channels, a 1 um halo around each macro
and an M5 blockage over each macro's pin column. The units keep the main line's sides: CAM south-west, matrix south-east, LQ
and SQ state in the centre. The predict pipelines are split as in the main line (section Floorplan).

Pins are placed by the floorplan's side rule, not from the release 1.1 table, which belongs to the main line. The sides and
layers are the main line's. Every port whose width follows ``LQ_ENTRIES`` or ``LQ_POS`` (8 bits at 80 entries, 7 at 62)
grows:

.. list-table::
   :header-rows: 1

   * - edge, layer
     - ports
     - pins at 62 (release 1.1 table)
     - pins at 80 (side rule)
   * - north, M5
     - ``disp_`` (``disp_ld_lq`` 4 x 8, was 4 x 7) over their copies, ``csr_``, ``disp_ready``
     - 290
     - 294
   * - west, M4
     - ``ldp_`` (``ldp_lq`` 3 x 8, was 3 x 7), ``stp_``
     - 265
     - 268
   * - east, M4
     - ``rdy_vec`` (80, was 62)
     - 62
     - 80
   * - south, M5
     - ``clk``, ``rst_n``, ``ret_`` (``ret_flush_lq`` 8, was 7), ``squash_`` (``squash_lq`` 8, was 7), ``scan_``
     - 64
     - 66

That is 708 signal pins against 681. The ``rdy_vec`` pins run down the east edge in LQ order from bit 0 at y = 82.14 um to
bit 79 at y = 1.98 um, 1.014 um apart on average (1.008 or 1.056 um on the track grid, against 1.137 um in the main line).
Global routing moved four north pins off the supply via stacks (``csr_rdata[19]``, ``csr_rdata[28]``, ``csr_wdata[4]`` and
``csr_wdata[5]``, by 0.14 to 0.24 um), so the abstract must be written from the final layout, not from the floorplan.

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid has the main line's layers, widths, pitch and centres (section Power) over the larger die: 29 VDD and 30 VSS
straps on M9, 14 and 15 on M8, a pair of M7 straps on each SRAM, and rails on 436 rows. Sign-off's static drop is 0.74% on VDD
(5.20 mV, at a clock leaf buffer near the east end of the band) and 0.46% on VSS (3.25 mV), against 3%. Both are estimates,
because the SRAM view is typical only.

The tree has the main line's structure (section Clock tree): the 32 SRAM clock gates come off ``clk`` first, the tree serves
the flops and the 160 row gates, and the 32 SRAM clock pins sit in 8 pairs, each pair's four gates on one leaf buffer at its
channel's mouth. The tree stage put the registers' mean arrival at 215.9 ps at SS, aimed the pairs at 220.9 ps and landed them
between 220.5 and 222.7 ps. The main line's release 2.3 had 62.1 ps of skew and 229.1 ps of insertion at SS. Measured by
``make lq80-check-clock`` over every flop and SRAM clock pin, the derivative has:

.. list-table::
   :header-rows: 1

   * - corner
     - skew (limit 80 ps)
     - insertion (limit 350 ps)
     - SRAM pins, late arrival
   * - SS
     - 57.0 ps
     - 249.3 ps
     - 230.7 to 239.5 ps
   * - TT
     - 43.3 ps
     - 188.1 ps
     - up to 179.3 ps
   * - FF
     - 38.7 ps
     - 156.1 ps
     - up to 146.0 ps

The SRAM view states no internal latency, so 0 ps is taken and the skew is an estimate. A view stating up to 32 ps would still
meet 80 ps at every corner. Sign-off puts the mean clock arrival at the port registers at 220.9, 166.5 and 136.8 ps, their
spread at 9.7 ps at SS (limit 50 ps) and the worst clock slew at TT at 31.2 ps (limit 60 ps).

Budgets
~~~~~~~

The hazards of 80 entries against the budgets of section Timing budgets (1,000 ps, 965 ps after uncertainty, about 919 ps of
nominal delay after the 5% derate). Each slack is the worst setup path at SS between the registers or ports that start and end
the hazard, on the routed layout with its parasitics, propagated clocks and the functional constraints (``make hazards`` and
``make lq80-hazards``, at commit fd8915e). The check fails on a hazard with no timed path or a negative slack, and refuses the
layout under a 600 ps clock (``make hazards-bad``).

.. list-table::
   :header-rows: 1

   * - hazard
     - from, to
     - budget
     - 62 entries
     - 80 entries
   * - resolve to ready, any row
     - store pipe registers, every row's ready register
     - 919 ps
     - +102.8 ps (row 59)
     - +128.4 ps (row 52)
   * - resolve to ready, first and last row
     - the same, row 0 and row ``LQ_ENTRIES`` - 1
     - 919 ps
     - +137.6, +132.3 ps
     - +139.9, +152.0 ps
   * - CAM search, both store addresses to every entry
     - store address and mask registers, every entry's match register
     - 919 ps
     - +130.3 ps
     - +145.7 ps
   * - oldest-match pick across the wrap
     - every entry's match register, the squash register
     - 919 ps
     - +86.2 ps
     - +114.4 ps
   * - flush range into the squash register
     - ``ret_flush*`` ports, the squash register
     - 520 ps
     - +128.7 ps
     - +177.8 ps
   * - dispatch to row, any row and the last row
     - the predict pipelines' write registers, the matrix row registers
     - 919 ps
     - +160.3, +217.5 ps
     - +150.2, +167.6 ps
   * - SRAM read to the vector register
     - the macros' read clocks, the rotate registers
     - about 680 ps
     - +510.5 ps
     - +518.1 ps

No hazard grew worse with 18 more entries. The wider die put the matrix and the CAM further apart, and the placer spread
both, so the oldest-match pick and the flush path gained. The worst path of the block is neither: it is a table copy's shared
write data to its SRAMs, as in the main line, at +88.2 ps in sign-off. A path inside copy 2's predict pipeline comes close
(``select_half`` to ``rotate_vector[1]``, +89.7 ps in ``make lq80-classes``): setup repair at placement strung 25 buffers and
inverters (``rebuffer*``) on the half select into 32 registers. It meets timing, and the chain is left for the derivative's
closure.

Spare cells, hold and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spares follow the release 2.3 rule (section Release 2.3, spare cells) with two departures. The 40 shared clusters are
scaled to 49 by the synthesized cells (61,157 against release 2.3's 49,527, and 61,005 gives the same), so that the reserve
stays near the main line's 1.6% of the cells; the rule as written would give 49 clusters in all, 833 cells or 1.37%. The
unit floors stay. The matrix gets 18
clusters (4,000 registers), the CAM with the pipe registers 18 (4,108), the LQ state with the flush and retire registers 7
(1,630), each copy 2, the register port with the counters 3, and the SQ state, the squash and the sweep 1 each. That makes 57
clusters of 17 cells, 969 cells and 123.0 um2, 1.6% of the cells. The second departure is the window limit, 68% in place of
65%. At 80 entries the placer fills the matrix and the LQ state to its 70% density, and under 65% the LQ state's second
cluster, whose registers lie among the matrix rows, found no window within reach. At 68% a window with its cluster stays within
3 points of the placer's density. In the first pass 28 of the 57 clusters sit in windows over 65%, 13 of them at 68%.

Hold buffers are 3.91% of the cell area and SLVT cells 0.70% of the cells, both counted without the spares (419.5 um2 of
10,730.9 um2 and 521 of 74,703 cells, limits 10% and 28%, ``make lq80-check-shares``). Hold at FF is +10.5 ps in sign-off and +10.8 ps in the class report, on a table copy's write-mask scan
links, and the matrix's own class (self-loops and scan links) keeps +12.4 ps. Sign-off's power on the workload at TT is
53.09 mW against 60 mW, of which 38.05 mW is in the macros, 3.16 mW in the clock tree, 5.90 mW in the registers and 5.97 mW in
the logic. The main line's release 2.3 had 51.08 mW.

The SWEEP rule of section Release 2.1 tightens at 80 entries. A sweep pass clocks all 32 macro clock pins, 43.04 mW while it
runs (16 x 2.69 mW), and the workload leaves 60 - (53.09 - 0.9) = 7.81 mW for it, the 0.9 mW being the workload's own first
pass. 43.04 x 128 / (128 + I) stays within 7.81 mW only while I is about 580 cycles or more, against 380 in the main line, and
at I = 1 the block would reach about 95 mW. Sign-off's power on the sweep-heavy ``train_sweep`` run, which holds SWEEP at 6 and
then 20 cycles for part of its time, is 71.1 mW with a drop of 0.74% on VDD and 0.64% on VSS (``make lq80-power-sweep``). A
core that takes the derivative must keep SWEEP at 580 cycles or more to stay within 60 mW.
The power and every figure that rests on the SRAM view are estimates, because that view is typical only.

Closure of release 3.0
----------------------

The first layouts of both products left five open points. Each is fixed at its cause or listed with its figure below. The figures come
from the working builds of both products at commit 87c92ba (flow at d5cd3db) and their sign-off runs (``make signoff-level`` of
each level), unless another run is named.

Input hold under the views' conditions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing views are written from the constraints without their port drivers (integration notes, section Timing models), so a
tile that drives an input from a strong cell next to the edge reaches the block as early as the views state. In the derivative's
first pass the session that wrote the fast model read -1.0 ps of hold at FF. The path runs from ``disp_ld_lq[7]`` on the north
edge through three hold cells into ``g_copy[0].u_predict.capture_lq[7]``, which sits just under its pin above copy 0. Its clock
leaf at the north-west corner arrives 22.1 ps after the register that the port budgets count from (141.7 against 119.6 ps), and
the data path is the hold cells alone. Sign-off's constraints drive the port from ``BUFx2_ASAP7_75t_R``, whose delay and slew
added 11.8 ps, so the hold stage's 5 ps margin had been met with the driver's help (+10.8 ps with it).

The stages that repair hold (hold, global route and the patch stage) now read the constraints with each data input's driver
kept for setup only. Hold is thus repaired for ideal inputs, and setup still sees the driver. The clock port keeps its driver for
both, since it moves every clock pin alike. An ideal input arrives earlier than a driven one, so this bounds both conditions. On
the derivative's first-pass layout it read 1.9 ps below the ideal case on the path above, because the clock driver's delay is
derated early at the reference register and late at the capture register. ``make port-hold`` times every input group at SS and
FF under both conditions and fails on a negative slack.

.. list-table:: Least input hold at FF (ps), worst group in brackets
   :header-rows: 1

   * - layout
     - views' conditions (no driver)
     - sign-off's conditions
   * - derivative, first pass
     - -1.0 (``disp_ld_lq``)
     - +12.7
   * - derivative, closed
     - +20.8 (``ldp_lq``)
     - +20.4 (``ldp_lq``)
   * - main line, closed
     - +20.6 (``disp_st_sq``)
     - +24.2 (``ret_flush_sq``)

The session that writes each fast model now reads +11.1 ps of hold at FF for the derivative, on an internal path. The models
therefore ask the tile for no hold time beyond the interface's minimum input delay of 0 ps.

Main line clock skew
~~~~~~~~~~~~~~~~~~~~

Skew at SS rose from 62.1 ps (release 2.3) to 67.1 ps with train_off in the RTL, and insertion from 229.1 to 256.5 ps. Each SRAM
pair's leaf buffer stood at its channel's mouth, so the 40 um wire from the feeding net up to the band hung on a register tree
net. Three such wires hung on ``clknet_2_2__f_clk`` and made its matrix row leaves the latest of the block (171.3 ps at SS against
154 to 164 ps for the other level-3 buffers). One pair, with no buffer within the 15 ps tolerance, hung its four gates straight
on ``clknet_leaf_5_clk`` and delayed its 1,990 flops by about 11 ps. Taking the pair feeds off the tree at the hold stage's
estimate brought the skew from 74.6 to 55.7 ps. The early end was not at fault: the earliest SRAM pin sat within 1.2 ps of the
earliest flop.

The leaf buffer now stands at the feeding net's pin nearest the pair, so the wire to the band is the pair's own, and the direct
hang is gone. Every pair of both products meets the tolerance with a buffer, the closest at 12.5 ps. About 12 ps of the insertion
stays above release 2.3, because the tree builder now puts one more buffer level under the root.

.. list-table:: Skew / insertion over every flop and SRAM clock pin (ps, ``make check-clock``, estimates)
   :header-rows: 1

   * - layout
     - SS
     - TT
     - FF
   * - main line, release 2.3
     - 62.1 / 229.1
     - 44.1 / 168.6
     - 37.8 / 138.2
   * - main line, 3.0 first layout
     - 67.1 / 256.5
     - 54.7 / 195.5
     - 50.0 / 162.6
   * - main line, closed
     - 56.8 / 240.1
     - 46.2 / 181.5
     - 41.6 / 149.9
   * - derivative, first pass
     - 57.0 / 249.3
     - 43.3 / 188.1
     - 38.7 / 156.1
   * - derivative, closed
     - 53.7 / 244.9
     - 40.5 / 184.3
     - 35.4 / 152.0

Repair buffer chains
~~~~~~~~~~~~~~~~~~~~

Slew repair at placement strings buffers along a row of loads, in place of a tree, and later setup repair leaves the series
alone while its path keeps more than its margin. The rotate select lines (each drives 62 to 64 pins in a strip along the band)
and the ``write_ones`` write data (256 SRAM pins) carry them. ``make repair-chains`` lists every series of more than eight
repair cells (run record Repair buffer chains). In the first layouts they came to 68 cells and 0.06% of the cell area in the main
line and 142 cells and 0.10% in the derivative, 0.02 and 0.04 mW. Two flow changes (the placer's own buffering kept, and a fan-out
limit of 16) cost 20 to 24 ps of setup at global route and left the longest series, so the series stay, listed with their
figures, under the 1% at which a fix would pay. In the closed layouts they are 85 cells (5 series, the longest 16, 0.08%) in the
main line and 70 cells (4 series, the longest 12, 0.04%) in the derivative, 0.02 and 0.03 mW. The scan enable's tree is counted
apart (0.64% and 1.17% of the cell area), since a tree that reaches every flop needs most of its cells. An RTL change (a
``write_ones`` copy per macro, the select registers copied per half of ``rotate_vector``) would remove the series, and is not
made.

SWEEP rule
~~~~~~~~~~

The rule of section Release 2.1 (SWEEP of about 380 cycles or more) was worked out for about 50 mW on the workload. With the
arithmetic of the derivative's section Spare cells, hold and power, the main line's 50.88 mW leaves 60 - (50.88 - 0.9) = 10.02
mW for sweep passes, and 43.04 x 128 / (128 + I) stays within it while I is about 420 cycles or more. The main line's rule is
therefore 420 cycles from release 3.0; it had moved up with the power since release 2.2 (50.9 mW). The derivative's 53.12 mW
keeps its rule at 580 cycles.

Size checks
~~~~~~~~~~~

The top ``mdp`` stops elaboration with ``$fatal`` on a size outside 48 to 80 and on a top parameter ``LQ_ENTRIES`` that differs
from the package. No logic changes: synthesis gives the same netlist at 62 and 80 entries as before, byte for byte.
``make size-checks`` has every reader of the RTL (the simulator, Verilator, Yosys, synthesis and the equivalence reference) take
62 and 80 and refuse 47, 81 and a top parameter of 64, each on its own message.

Predict pipelines
~~~~~~~~~~~~~~~~~

The placement of the predict pipelines is described in section Floorplan: the front of each pipeline stays under its copy, the
back between the LQ state and the matrix, and a region under each copy is not used. The same reading found that the matrix's row
registers are not placed in LQ order from north to south, and that the ready registers sit a median of 64 um from their
``rdy_vec`` pins at 80 entries (60.5 um at 62, largest 140 um), not at the east end of each row as section Floorplan plans.
Both are left to the placer. The ``rdy_vec`` outputs keep +146.8 ps of setup at SS in the derivative and +182.2 ps in the main
line against their 555 ps budget (sign-off).

Release 3.0.1, bench evidence and the measured SWEEP rules
----------------------------------------------------------

Release 3.0.1 keeps the RTL and both layouts of release 3.0: the synthesized netlists and the final DEFs of both products are
byte for byte those of commit 87c92ba. A rebuild of release 3.0 from a clean checkout signed off both products, but its
sign-off reports differed from the README in three places, and two of them pointed at the bench. The release changes the
bench, its notes, a proof, the power measurement and the documents.

Coverage at 80 entries
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's line coverage reads 100% of lines and branches at 62 entries (421 of 421, 119 of 119) and 97.5% of lines (464 of
476) and 95.5% of branches (126 of 132) at 80. Every item left is the wrap-bit arm of a queue position function of the
package: ``lq_at_or_after``, ``sq_advance``, ``sq_at_or_after``, ``sq_younger``, ``sq_distance`` and ``sq_window``. The bench
reaches them. The counting is the cause:

- Each of those arms is an ``if`` whose body ends in ``return``. In the simulator's coverage build the arm becomes a jump to
  the end of the function, and its counter is registered but never incremented: the generated code of the 80-entry build has
  no increment for any of the seven ``if`` arms of the package and 2 to 320 for each ``else`` arm.
- The runs' own counts show the arms taken. Summed over the twelve runs at 80 entries (coverage data of sign-off's run of
  release 3.0), ``lq_at_or_after`` is entered 9,164,393 times and leaves by its ``else`` arm 4,290,570 times, so the wrap-bit
  arm ran 4,873,823 times. The same difference gives 1,631 SQ head wraps in ``sq_advance``, 2,212,621 in ``sq_at_or_after``,
  13,812 in ``sq_younger``, 69,571 folded distances in ``sq_distance`` and 196,786 in ``sq_window``.
- At 62 entries the same build gives the package's functions no coverage points at all, so the 100% there leaves those lines
  out. The package's 27 points (13 line blocks and 14 branch arms) are the whole difference between the two sizes' coverage
  data. They appear at 80 entries only with the simulator's unique X options that sign-off uses.

The bench now shows the cases itself. Every run counts, from the ports, the LQ and SQ head wraps, flushes, searches and
squashes across the SQ wrap, every store distance of a squash in one pass and across the wrap, and wait windows across the
wrap or over a full SQ. It fails on a case that its list requires and does not reach (Testbench, Wrap reach). Both run lists
reach every case at both sizes, and the ``alias`` run reaches all 47 distances in one pass and all 48 across the wrap at 62 and
at 80 entries. ``make bench-inject`` shows the check refusing three faults, and CI runs it at both sizes.

Mutant 2 of sign-off's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 2 inverts ``load_sq[SQ_INDEX] != store_sq[SQ_INDEX]`` in the equal-index term of ``sq_distance``. Sign-off's own proof
decided it as equivalent in some runs (30 of 30 caught, 1 proved equivalent, in the release 3.0 runs) and left it undecided,
and so surviving, in others (29 of 30). The change swaps the distance between 0 and 48 when the two SQ indices are equal, and
moves nothing else. Training writes a vector bit for distances 1 to 32 only, and ``squash_distance`` has no reader other than
the training write (``u_train`` in ``mdp``), so no output can change. ``make proof-distance`` proves this with SBY
(k-induction, z3): for every value of the squash registers, the training write of the RTL and of the changed function agree
in valid, entry and bits, while a cover shows that the distance itself differs. ``make proof-distance-bad`` runs the same proof
on a change that drops the fold of negative differences, which moves distances 1 to 32 across the wrap, and the proof ends in a
counterexample. Both run in CI and in the own checks of ``make signoff``.

Measured SWEEP rules
~~~~~~~~~~~~~~~~~~~~

The SWEEP rules of release 3.0 (420 cycles or more at 62 entries, 580 at 80) were worked out from the workload's power. They
are now measured on the released layouts with sign-off's power and drop checks (``make power-sweep-rule``). The bench's
``workload`` run writes SWEEP before its traffic starts (``+sweep=N``) and prints the first and the last start of a sweep pass
after cycle 1,000. The power window runs between the two, over whole sweep periods of 128 + N cycles, so it reads the steady
rate at that SWEEP. A window over the whole run holds a whole number of passes in 6,019 cycles and reads high or low by up to
one pass: at SWEEP 580 it held nine passes (19.1% of the cycles against 18.1% steady) and read 60.21 mW.

.. list-table::
   :header-rows: 1

   * - product
     - SWEEP, cycles
     - window
     - power at TT
     - worst drop
   * - main line, 62 entries
     - 380
     - 9 periods, 4,572 ns
     - 60.38 mW
     - 0.64%
   * - main line, 62 entries
     - 420
     - 8 periods, 4,384 ns
     - 59.58 mW
     - 0.64%
   * - derivative, 80 entries
     - 580
     - 6 periods, 4,248 ns
     - 59.53 mW
     - 0.75%
   * - derivative, 80 entries
     - 640
     - 5 periods, 3,840 ns
     - 58.92 mW
     - 0.75%

Both rules hold as stated: the main line reads 59.58 mW at SWEEP 420 and the derivative 59.53 mW at 580. From the two
points of each product, the block draws 43.3 mW (main line) and 43.4 mW (derivative) more while a pass runs, as the 43.04 mW
of section Release 2.1 gave. 60 mW is then crossed at about 398 cycles in the main line and 540 in the derivative, so each
rule keeps 0.4 to 0.5 mW of margin. The release 2.1 rule of 380
cycles does not hold for the main line (60.38 mW). The figures are estimates, as every figure that rests on the SRAM view.

Release 3.0.2, the main line within 56%
---------------------------------------

Release 3.0.2 keeps the RTL, the bench and the derivative's layout of release 3.0.1 and lays out the main line again in its
frozen outline. Cells, taps, spare cells and macros must fill at most 56.0% of the die (the locked goal ``utilisation_pct``),
and with the cell choice of release 3.0.1 the main line filled 57.84%. The outline stays, since the block is a drop-in for the
release 1.1 tile, so the cells had to take less room. The figures below come from the working build at commit 35aec4f and its
sign-off run, and release 3.0.1's from its layout rebuilt at commit 7dd2f25, whose RTL and flow are those of release 3.0.1. The clean run of commit 12a438a rebuilt the new layout
byte for byte (README, section Release 3.0.2).

Cell choice
~~~~~~~~~~~

The kit's platform bars the smallest drive strength of each function, the cells named xp and x1p, to ease congestion. Under
that bar synthesis builds the CAM's compare and match logic and the matrix rows' next state from x1 AND-OR gates (AO32x1,
AO332x1, AO221x1, OA332x1 and OA331x1 made 2,675 um2 of the 6,975 um2 of standard cells). The main line frees the xp and x1p
cells in synthesis and in every repair step (``flow/mdp.tcl``), and synthesis then writes the same logic in inverting xp gates
(OAI22xp33, OAI322xp33, AOI22xp33, OAI221xp5, NOR2xp33), most of them about a third smaller than the x1 gate with the same
inputs (AOI22xp33 is 0.087 um2, AO22x1 0.131 um2). The derivative keeps the bar, since its outline was derived from its own
layout under it and it meets 56% there (55.79%).

.. list-table:: Main line, release 3.0.1 against release 3.0.2
   :header-rows: 1

   * - figure
     - kit's bar on xp and x1p
     - xp and x1p freed
   * - synthesized area without macros (synthesis report)
     - 6,975 um2, 48,628 cells
     - 6,108 um2, 49,279 cells
   * - cell area after global placement and its timing-driven repair
     - 8,129 um2
     - 7,262 um2
   * - hold buffers, share of the cell area without spares
     - 362.3 um2, 4.23%
     - 273.2 um2, 3.58%
   * - cells, taps, spares and macros over the die
     - 13,224.7 um2, 57.84%
     - 12,287.5 um2, 53.74%
   * - the same without the 816 spare cells
     - 57.39%
     - 53.29%

With the smaller cells the placer's usual density of 0.70 packs each unit into less room, and the CAM's spare clusters then
found no window under 65% used (section Release 2.3, spare cells). The main line places at 0.62, which keeps such windows in
every unit and leaves the placed cells at under half of the free rows (52.14% of the die after placement). Global routing
demand is 28.2% of the tracks (27.8% before), no layer is short, and detailed routing ends with no violation.

Timing and the other targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The xp gates are weaker, and repair sizes the ones that need it. Worst setup at SS is +92.6 ps, on the shared write data of
copy 1 into an SRAM, against +72.6 ps before. Worst hold at FF is +5.0 ps in both modes, on a scan hop between two matrix row
flops (``u_matrix.g_row[5].row[23]`` to ``u_matrix.g_row[21].row[8]``), where the hold stage's margin is 5 ps. Before it was
+11.2 ps. Power on the workload at TT is 50.14 mW (50.88 mW before), and the worst IR drop 0.55% (0.64%). The SLVT share is
0.72% of the cells. The figures of the clock tree, the timing models, the hazard paths and the SWEEP rule on this layout are in
the integration notes (section Release 3.0.2) and the README. The power and every figure that rests on the SRAM view are
estimates, because that view is typical only.
