Portage-MDP integration
=======================

Portage-MDP is placed once in each core tile, twelve times on the chip. It is a flat hard block of 213.84 by 106.92 um in ASAP7,
closed at 1,000 ps in releases 2.0 to 3.0.2 (1,111 ps in releases 1.0 and 1.1), with sixteen ``fakeregfile_128x64`` SRAMs in a band
along its north edge. Release 3.0 also comes as an 80-entry derivative of the same RTL, a block of 235.44 by 117.72 um for a core
with a larger load queue, which needs a tile of its own. The ports and their cycle behaviour are in the interface note
(Portage-MDP interface), and the structure of the block is in the specification (Portage-MDP specification).

The section Release 2.0 below says what the 1.0 GHz grade changes for the tile, the section Release 2.1 what its power release
changes, the section Release 2.2 what the input capture and the gate checks change, and the section Releases 2.3 and 2.3.1 what
the spare cells and the metal-only ECO change. The section Release 3.0 gives the main line of release 3.0, the section The
80-entry tile what a tile needs that takes the derivative, and the section Release 3.0.2 the main line's current layout and
views. The sections between here and them describe the release 1.0 layout, and
hold for the later releases of the main line where those sections do not say otherwise.

The layout described here is the one rebuilt at commit 62ef56a, with one clock leaf per SRAM pair and the hold patch (run record
Hold margin and clock skew on the frozen outline). Every figure names the run that made it, and all of them read that layout:

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - sign-off, commit 62ef56a
     - ``signoff run signoff/mdp.toml`` within ``make signoff``, sign-off command 1.6d, verdict PASS
   * - clock report, commit 62ef56a
     - ``mdp_clock.rpt``, written by the project's clock check (``make check-clock``), which ``make signoff`` and
       ``make handoff`` both run
   * - scan check, commit 62ef56a
     - ``make check-scan`` within ``make signoff``
   * - make handoff, commit 52fdfa0
     - the views in ``build/mdp/handoff/`` and their checks, ``make check-models`` included

The release run (README, section Release 1.0) ran ``make signoff`` and ``make handoff`` in a clean checkout of commit 52fdfa0. It
rebuilt the same ``final.def`` and ``final.spef`` byte for byte and gave the same figures and the same clock report.

The SRAM has a typical view only, so the figures that rest on it are estimates. The section Views lists them.

Abstract
--------

The abstract (``mdp.lef``) is a ``CLASS BLOCK`` macro named ``mdp`` with its origin at the south-west corner. Each signal pin is
one shape on the edge of the outline, 0.024 by 0.084 um on M5 along the north and south edges and 0.084 by 0.024 um on M4 along
the east and west edges. Positions are pin centres in um, x from the west edge and y from the south edge (make handoff, commit
52fdfa0).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - side
     - position (um)
     - pins
   * - dispatch, slot s
     - slot s bits of ``disp_ld_valid``, ``disp_ld_pc``, ``disp_ld_lq``, ``disp_ld_sq``, ``disp_st_valid``, ``disp_st_sq``
     - north
     - slot 0 at x 8.940 to 40.524, slot 1 at 58.380 to 89.964, slot 2 at 107.820 to 138.828, slot 3 at 157.260 to 188.556
     - 4 x 55
   * - dispatch ready
     - ``disp_ready``
     - north
     - x 84.780
     - 1
   * - register port
     - ``csr_*``
     - north
     - x 138.060 to 185.100, and ``csr_wdata[31:24]`` (unread) at x 9.036 to 9.708
     - 69
   * - load pipes
     - ``ldp_*``
     - west
     - y 8.076 to 48.684
     - 159
   * - store pipes
     - ``stp_*``
     - west
     - y 6.828 to 54.636
     - 106
   * - ready vector
     - ``rdy_vec[61:0]``
     - east
     - y 71.340 (bit 0) down to 1.980 (bit 61), in bit order, 1.104 or 1.152 apart
     - 62
   * - clock, reset
     - ``clk``, ``rst_n``
     - south
     - x 106.908, 107.100
     - 2
   * - retire and flush
     - ``ret_*``
     - south
     - x 97.356 to 148.332
     - 21
   * - squash
     - ``squash_valid``, ``squash_lq``
     - south
     - x 83.340 to 98.796
     - 8
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``scan_en`` at x 102.924, ``scan_in`` in both corners, ``scan_out`` at x 139.404 to 140.844 (section Scan)
     - 33

The dispatch pins of slot s sit above table copy s. Apart from ``rdy_vec``, the pin placer chose the order of the bits, so the
tile must take each position from the abstract.

The abstract obstructs the whole outline on M1 to M9 and on the six Vt implant layers, so tile signals must route around the
block. The block itself keeps its signals and clock on M1 to M7 (no wire on M8 or M9 in sign-off, commit 62ef56a), and M8 and M9
carry only the power mesh. Routing over the block between the straps would need an abstract whose M8 and M9 obstructions follow
them.

Power
-----

VDD and VSS enter on M9. The abstract gives each supply as pins on its full-height M9 straps, 1.6 um wide (make handoff, commit
52fdfa0):

====  ======  ============================
net   straps  centres (um)
====  ======  ============================
VSS   27      x = 2 + 8k, 2 to 210
VDD   26      x = 6 + 8k, 6 to 206
====  ======  ============================

The abstract also lists short pieces of M8, M7, M2 and M1 where those layers meet the outline, and the tile connects to none of
them. The tile's M9 straps must continue the block's across its north and south edges with the same width, pitch and phase, so
the block's origin must lie on the tile's M9 grid. The grid below M9 and the current per rail are derived in the specification
(Portage-MDP specification, section Power).

Sign-off loads each SRAM with the power of its Liberty view on the workload test plus 1.5 mW, and the logic with the same test at
TT. That comes to 114.6 mW at 0.70 V, of which 103.5 mW is in the SRAMs. The analysis holds the M9 straps at the ideal supply, so
the drop below is the block's own, and the tile's drop down to M9 adds to it.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop (limit 3%)
     - where
   * - VDD
     - 6.36 mV, 0.91%
     - ``g_copy[3].u_table.g_macro[1]``, (168.86, 89.98) um
   * - VSS
     - 7.78 mV, 1.11%
     - ``g_copy[3].u_table.g_macro[1]``, (168.86, 90.36) um

Power and drop are from sign-off, commit 62ef56a, and are estimates.

Clock
-----

``clk`` enters on M5 at the middle of the south edge. There is one clock and no asynchronous domain. The mean register arrival
below is the point from which the port budgets count.

The clock check times all flop clock pins and the 32 SRAM clock pins (rclk, wclk) under the functional constraints, port driver
included. Skew is the latest late arrival less the earliest early one, and insertion is the latest late arrival. The SRAM view
states no internal clock latency, so the check takes 0 ps for it, and the skew figures are estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - skew, insertion (limits 80, 350)
     - earliest pin
     - latest pin
     - SRAM clock pins
     - flop groups (group means)
     - model clock-tree path, min / max
     - mean register arrival
   * - SS
     - 59.0, 228.4
     - flop ``g_copy[3].u_predict.capture_hash[4]``, 169.4
     - flop ``g_copy[3].u_table.write_mask[14]``, 228.4
     - 173.3 to 226.5
     - 169.4 to 228.4 (206.9 to 222.9)
     - 165.7 / 202.0
     - 197.6
   * - TT
     - 46.7, 174.0
     - flop ``u_matrix.g_row[4].row[7]``, 127.3
     - ``g_copy[1].u_table.g_macro[0]`` wclk, 174.0
     - 131.5 to 174.0
     - 127.3 to 173.9 (155.5 to 168.5)
     - 127.4 / 157.5
     - 149.7
   * - FF
     - 41.8, 144.9
     - flop ``u_matrix.g_row[4].row[7]``, 103.2
     - ``g_copy[1].u_table.g_macro[0]`` wclk, 144.9
     - 107.4 to 144.9
     - 103.2 to 143.8 (126.8 to 138.1)
     - 104.9 / 133.2
     - 123.1

All figures are in ps. Skew, insertion, pins and ranges are from the clock report, commit 62ef56a. Its ranges run from the earliest
early to the latest late arrival, over the SRAM pins and over the 15 flop groups, with the range of the group means in brackets.
The mean register arrival is ``clock_arrival_clk_func_*`` of sign-off, commit 62ef56a. The clock-tree path arcs are those of
``mdp_ss.lib``, ``mdp_tt.lib`` and ``mdp_ff.lib`` on ``clk`` at 20 ps of input transition, rising, from make handoff, commit
52fdfa0. The models are written without the port driver and the other columns with it. Per-pin and per-group arrivals are in
``mdp_clock.rpt``.

Sign-off, commit 62ef56a, also holds each of the 569 port registers to within 55.55 ps of the mean arrival. The furthest,
``g_copy[0].u_predict.capture_lq[1]``, is 13.6, 12.5 and 11.8 ps late at SS, TT and FF. Clock slew is 30.8 ps at TT, against a
limit of 60 ps.

Reset
-----

``rst_n`` is active low and asynchronous to the block. It enters on M5 at x = 107.100 um, next to ``clk``, and is sampled only by
the two-flop synchroniser ``u_reset_sync``, after which every flop resets synchronously. The constraints bound its wire to the
first stage at 500 ps (``set_max_delay -ignore_clock_latency``) and give it no hold check. That path is the worst setup path of the
shift mode, +451.3 ps at SS (sign-off, commit 62ef56a).

``rst_n`` must be low for at least four rising edges. ``disp_ready`` goes to 0 in the third cycle after the first edge that samples
``rst_n`` low and returns to 1 in the third cycle after the first edge that samples it high. The ports ignore their inputs until
then. The exact cycles are in Portage-MDP interface, section Reset.

The core can reset the block alone. The block then drops all its loads, rows, addresses, unresolved stores, registers and
pipeline stages, so the core must restart its load and store queues empty at position ``{0, 0}``. The prediction tables are not
reset. The first sweep pass clears them, and predictions read zero until it ends (Portage-MDP interface, section Sweep).

Port timing
-----------

Each budget is a delay outside the block, counted from the mean register arrival of the section Clock. Inputs are registered
first and all outputs are driven by flip-flops. The minimum delay is 0 ps at all ports, so hold is checked with data that
changes at the mean arrival. The block keeps 1,076 ps less the budget (Portage-MDP specification, section Timing budgets).
Outputs are loaded with 5 fF, and the constraints drive all inputs from ``BUFx2_ASAP7_75t_R``.

================================  ===================================================  =======  ========
interface                         ports                                                dir      budget
================================  ===================================================  =======  ========
dispatch                          ``disp_ld_*``, ``disp_st_*``                         in       445 ps
dispatch ready                    ``disp_ready``                                       out      445 ps
register port                     ``csr_req``, ``csr_write``, ``csr_addr``,            in       390 ps
                                  ``csr_wdata``
register port                     ``csr_ack``, ``csr_rdata``                           out      390 ps
load and store pipes              ``ldp_*``, ``stp_*``                                 in       500 ps
retire and flush                  ``ret_*``                                            in       445 ps
ready vector                      ``rdy_vec``                                          out      555 ps
squash                            ``squash_valid``, ``squash_lq``                      out      610 ps
scan, functional mode             ``scan_en``, ``scan_in``, ``scan_out``               in, out  500 ps
all ports, shift mode (10 ns)     all                                                  in, out  2,000 ps
================================  ===================================================  =======  ========

Sign-off, commit 62ef56a, meets all budgets in both modes at SS, TT and FF. The least output margins are +258.9 ps of setup at SS
(``rdy_vec[2]``) and +40.1 ps of hold at FF (``scan_out[4]``). The worst hold of the whole block, +10.4 ps at FF, is on an internal
path into an SRAM write mask, so no input port has less.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

- There are six files, ``mdp_func_ss.sdc`` to ``mdp_shift_ff.sdc``, one a mode and corner, because the register nearest the mean
  clock arrival differs between corners. Each file names that register's clock pin as the ``-reference_pin`` of each port delay
  (``u_matrix.g_row[22].row[23]`` in ``mdp_func_ss.sdc``).
- The project's constraints are written out in full, and the sign-off command's procedure that finds the mean arrival is
  replaced by the reference pin that it returned, so the files source nothing. They load in a plain timer with ``mdp.v``,
  ``mdp.spef`` and the kit's libraries, and need no outside file.
- They keep the port driver, the 5 fF loads, the 5% derate, the SRAM's 10% derate and ``scan_en`` held at 0 (functional) or 1
  (shift).
- ``make check-handoff-sdc`` times each file against the project's constraints on the same netlist, parasitics and
  libraries. All six pass, with a largest difference of 0.000 ps over 2,728 values (tolerance 0.1 ps). ``make
  check-handoff-sdc-bad`` refuses a file whose ``stp_*`` hold budget was raised from 0 to 5 ps (make handoff, commit
  52fdfa0).

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with one corner loaded. It is made from the flow's constraints without the port
driver, because a model would count the driver into every arc and the chip's timing adds the real one. Setup and hold arcs include
the block's derates. Clock-to-output arcs are written without the 5% derate, so the chip must apply its own OCV derate to them.
All three models read the one extracted SPEF, so they differ in their libraries, not in their parasitics.

==============  ==============  ==================  ===================================
model           corner          ``minimum_period``  worst setup, hold in its session
==============  ==============  ==================  ===================================
``mdp_ss.lib``  0.63 V, 100 C   963.1 ps            +148.2 ps, +13.9 ps
``mdp_tt.lib``  0.70 V, 25 C    697.5 ps            +315.3 ps, +12.2 ps
``mdp_ff.lib``  0.77 V, 0 C     564.4 ps            +366.4 ps, +8.2 ps
==============  ==============  ==================  ===================================

``make check-models`` compares the port arcs of each model with flat timing of the routed design at the same corner, with no
input slew and 5 fF and again with 40 ps and 20 fF, to a tolerance of 1 ps. It fails at all three corners, on 50, 216 and 236 of
5,276 arc values at SS, TT and FF, and on two groups of arcs only (make handoff, commit 52fdfa0):

- The ``disp_ld_pc`` hold arcs are smaller than flat timing, by up to 5.96 ps at FF (``disp_ld_pc[45]``). The models are
  optimistic there.
- The ``ret_flush_lq`` setup arcs are larger, by up to 8.04 ps at SS (``ret_flush_lq[2]``). The models are pessimistic there.

In flat timing at FF every ``disp_ld_pc`` path keeps 23.2 ps or more of hold slack against the interface budget. When the chip
times the block with the models, it must therefore either keep ``disp_ld_pc`` to the interface's hold budget (minimum 0 ps) or
allow 6 ps of extra hold margin on those ports. Flat timing with ``mdp.v`` and ``mdp.spef`` has no such difference. The cause lies
in the router's model writer (Tools, section Notes), and the difference stays listed among the project's open items.

Scan
----

Every flop is a scan flop (``SDFH``), 8,834 in all, on 16 chains. Each chain runs from ``scan_in[i]`` through the SI pins of its
flops to ``scan_out[i]``, each flop's QN feeding the next SI. ``scan_en`` is active high and also drives the test enable of the row
clock gates, so all rows are clocked while it is 1. The shift mode holds it at 1 and runs at 10 ns with 2 ns at each port.
Sign-off, commit 62ef56a, passes the shift mode at all three corners, with +451.3 ps of setup at SS (on the reset path), +7,658.7
ps at ``scan_out[1]`` and the same +10.4 ps of hold at FF as the functional mode.

The flops are cut into 16 vertical strips of equal count, and the strips go to the chains in the west-to-east order of their
``scan_in`` pins. Each chain runs north up the west half of its strip and back south down the east half, so it starts and ends
near the south edge. The two synchroniser stages are the last two flops of chain 1. Chains 1 and 9 have an odd number of flops
and present the complement of the shifted data at ``scan_out``.

=====  ===============  ================  =====  ==================
chain  ``scan_in`` x    ``scan_out`` x    flops  x of its flops
=====  ===============  ================  =====  ==================
0      0.780            140.652           552    0.1 to 16.6
10     0.876            140.748           552    16.6 to 31.2
11     0.972            139.596           552    30.8 to 43.4
12     1.068            140.268           552    43.1 to 57.6
13     1.164            139.692           552    57.2 to 69.7
14     1.260            140.460           552    69.3 to 81.1
15     1.356            139.788           552    80.9 to 92.8
1      1.452            139.884           553    92.4 to 112.2
2      1.548            140.364           552    108.0 to 123.5
3      1.644            139.500           552    123.4 to 135.6
4      1.740            140.076           552    135.3 to 147.2
5      1.836            140.556           552    147.0 to 158.7
6      212.364          139.980           552    158.2 to 169.3
7      212.460          139.404           552    169.1 to 179.7
8      212.556          140.844           552    179.2 to 189.6
9      212.652          140.172           553    189.3 to 205.5
=====  ===============  ================  =====  ==================

Positions are in um. Chain lengths are from the scan check, commit 62ef56a, which shifts and captures each chain on ``final.v``.
The flop extents are read from the placement in ``final.def`` of the same layout, and the pin positions from ``mdp.lef`` (make
handoff, commit 52fdfa0).

Views
-----

All views are in ``build/mdp/handoff/`` and comes from the routed layout that ``make gds`` built. ``make handoff`` never rebuilds
that layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - checked by
     - estimates
   * - abstract
     - ``mdp.lef``
     - ``make handoff``, every occupied layer obstructed in full
     - ``make check-handoff`` against ``final.def``: outline, 683 of 683 ports, none without shapes, ``clk`` present,
       obstruction layers. The check does not compare pin positions. A one-off comparison of ``mdp.lef`` with ``final.def``,
       outside the flow, found all 681 signal pins on the same layer and at the same place.
     - none
   * - timing models
     - ``mdp_ss.lib``, ``mdp_tt.lib``, ``mdp_ff.lib``
     - ``make handoff``, one session a corner
     - ``make check-handoff`` against ``mdp.v``: 681 of 681 ports, ``clk`` present, 2,646 arcs in each. ``make
       check-handoff-bad`` refuses a model with a renamed clock pin. ``make check-models`` fails (section Port timing), and
       ``make check-models-bad`` refuses a model whose ``squash_valid`` clock-to-output arcs were moved to the falling
       edge.
     - arcs that start or end at an SRAM, ``minimum_period``
   * - constraints
     - ``mdp_func_ss.sdc`` to ``mdp_shift_ff.sdc``
     - ``make handoff-sdc``, within ``make handoff``, from the project's constraints, sourcing nothing
     - ``make check-handoff-sdc`` and ``make check-handoff-sdc-bad``. Sign-off times the layout with the project's
       functional and shift constraints.
     - none
   * - clock report
     - ``mdp_clock.rpt``
     - ``make check-clock``, within ``make handoff``
     - the same check, against the limits of 80 ps of skew and 350 ps of insertion
     - skew and SRAM pin arrivals
   * - netlist
     - ``mdp.v``
     - copy of ``final.v``
     - byte comparison in ``make check-handoff``, sign-off equivalence and gate-level simulation
     - none
   * - parasitics
     - ``mdp.spef``
     - copy of ``final.spef``, one extraction with the kit's rules
     - byte comparison in ``make check-handoff``
     - none
   * - layout
     - ``mdp.gds``
     - copy of ``final.gds``, which merges ``final.def`` with the kit's cell layouts
     - byte comparison in ``make check-handoff``, sign-off DRC and LVS
     - none

Sign-off, commit 62ef56a, also runs two equivalence checks, against the synthesized netlist and against the RTL. Both prove 104
outputs, 8,834 registers and 2,336 SRAM inputs equal, with ``scan_en`` at 0 and without the ``scan_out`` ports. Sign-off also runs
the bench on the synthesized and the final netlists.

The GDS holds no layout for ``fakeregfile_128x64``, so the chip's merge must supply it. Sign-off took the SRAM as a black box with
its LEF pins. Its DRC ran 258 rules on 49 of the die's 242 windows and found nothing beyond 43,776 markers in 14 rules that stock
blocks also break, which it does not judge. The kit has no LVS deck, so the LVS check traces metal and vias to the cells' pins (0
shorts, 0 of 59,122 nets open) and extracts no device.

These figures rest on the typical-only SRAM view, derated by 10% in the constraints, and are estimates:

- the model arcs that start or end at an SRAM, and each model's ``minimum_period``
- the worst setup path of the block, +154.3 ps at SS from ``g_copy[3].u_table.write_ones`` to the write data of
  ``g_copy[3].u_table.g_macro[0]`` (sign-off, commit 62ef56a), and its worst hold path, which also ends at an SRAM
  (section Port timing)
- the power and the IR drop of the section Power
- the skew and the SRAM pin arrivals of the section Clock, because the view states no internal clock latency

The port budgets, the mean register arrival and the timing of paths between ports and flops do not depend on the SRAM view.

Release 1.1
-----------

Release 1.1 is the same block with the SQUASHES and WAITS counters (Portage-MDP interface, Counters), made as an ECO on the
routed layout of release 1.0 (run record Release 1.1 counters ECO). At its commit, daf1a47, its views are in
``build/mdp_counters/handoff/`` and come from ``make eco-handoff``, which writes and checks the same views as ``make handoff``.
For the core tile:

- Outline, pins and abstract: unchanged. Every port keeps its shape, layer and place, which the ECO's sign-off holds
  (``[frozen]`` ports, pins, pin order and outline). ``make eco-handoff`` checks the new ``mdp.lef`` against the ECO's
  ``final.def`` (683 of 683 ports) and it obstructs the same layers.
- ``csr_wdata[31:24]`` are now read, and ``csr_rdata[31:24]`` are now driven by the read-data register through the same port
  buffers, so every output is driven by a flip-flop. The ports keep the 390 ps budgets of the register port. In release 1.0
  ``csr_rdata[31:24]`` came from a tie cell.
- Timing models: 2,710 arcs in each model against 2,646, the new ones being the setup and hold arcs of ``csr_wdata[31:24]``
  and the clock-to-output arcs of ``csr_rdata[31:24]``. Worst setup and hold in the sessions that wrote them: +24.2 and
  +15.4 ps at SS, +310.1 and +8.4 ps at TT, +353.3 and +5.4 ps at FF. The difference from flat timing described under
  Timing models applies to these models too; ``make check-models`` was not run on them, and ``make check-models-bad``
  refuses a model with a moved arc as for release 1.0.
- Clock: 8,918 flops; the 84 new flops sit on ungated register leaves. Skew and insertion at SS, TT and FF are 59.0 / 229.1 ps,
  46.9 / 174.2 ps and 41.9 / 145.1 ps (``mdp_clock.rpt``, ``make eco-own-checks``, estimates as for release 1.0).
- Scan: the new flops join all 16 chains, five or six each, so chains 1 and 5 to 9 hold 558 flops and the others 557. Chains of
  557 flops present the complement of the shifted data at ``scan_out``, chains of 558 the data itself. ``make eco-own-checks``
  shifts and captures through every chain of the ECO netlist.
- Sign-off of the ECO layout: ``signoff run signoff/mdp_counters.toml`` (README, Release 1.1), with +59.6 ps of setup at SS and
  +8.2 ps of hold at FF.

Release 2.0
-----------

Release 2.0 is the 1.0 GHz grade: the release 1.1 function, counters included, implemented again from the RTL at 1,000 ps
(run record Release 2.0 grade at 1,000 ps). Its views come from ``make handoff`` in ``build/mdp/handoff/``, as for release 1.0.
For the core tile:

- Outline, pins and abstract: unchanged. Every signal pin keeps the layer, size and place of release 1.1, and the supply pins are
  the same M7 and M9 shapes. ``make check-dropin`` compares the new ``mdp.lef`` with a reference written from the release 1.1
  abstract (size, 681 signal pins in order, every supply shape) and passes; it refuses a copy with ``clk`` one track east. No
  route of the tile changes.
- Clock: ``clk`` at 1,000 ps. Skew and insertion over flops and SRAM clock pins are 67.6 / 246.4 ps at SS, 54.2 / 188.2 ps at TT
  and 48.7 / 156.7 ps at FF (``mdp_clock.rpt``, estimates as for release 1.0). The mean register arrival that the port budgets
  count from is 207.3 ps at SS, 156.4 ps at TT and 128.1 ps at FF (sign-off).
- Port budgets: unchanged in picoseconds, as the interface gives them. The block's internal share of each port path is 111 ps
  shorter.
- Power: 124.6 mW on the workload at TT, against 114.8 mW for release 1.1, of which 112.1 mW in the SRAMs (their Liberty power
  and the 1.5 mW each that the specification assumes), 2.8 mW in the clock tree and 2.1 mW of leakage. The worst IR drop is 1.20%
  of the rail. Both are estimates, since the SRAM view is typical only.
- Timing models: the same 2,710 arcs as release 1.1. Each model's ``minimum_period`` is 938.0 ps at SS, 677.3 ps at TT and
  543.8 ps at FF. The worst setup and hold in the sessions that wrote them are +62.0 and +3.4 ps at SS, +196.1 and +3.4 ps at TT,
  and +233.4 and +1.3 ps at FF; sign-off reads +68.7 ps of setup at SS and +5.5 ps of hold at FF on the same layout.
  ``make check-models`` still fails, on 186, 224 and 224 of 5,404 arc values at SS, TT and FF, and only on the ``disp_ld_pc``
  hold arcs, which are up to 10.22 ps smaller than flat timing at SS and 6.70 ps at FF. Their paths run through full adders of
  the PC hash, and the model writer leaves out the adders' path through their carry output, which flat timing takes (Tools,
  section Notes). Every other arc agrees with flat timing within 1 ps, since the models of release 2.0 are written with the
  timer set to take each input of a gate alone, as sign-off's timer does; in release 1.0 the ``ret_flush_lq`` setup arcs were
  up to 8 ps larger. In flat timing every ``disp_ld_pc`` path keeps 52.5 ps or more of hold slack at SS and 21.4 ps at FF, so
  the rule of the section Timing models stands: keep ``disp_ld_pc`` to the interface's hold budget, or allow 11 ps of extra
  hold margin on those ports.
- Scan: 8,918 flops on 16 chains; chains 2, 3, 6, 9, 12 and 15 hold 558 flops and present the shifted data at ``scan_out``, the
  other ten hold 557 and present its complement. ``make check-scan`` shifts and captures through every chain of the final
  netlist.

Release 2.1
-----------

Release 2.1 is the power release of the 1.0 GHz grade: the release 2.0 function at 1,000 ps, with each SRAM clock pin behind a
clock gate of its own that opens only in a cycle in which that port reads or writes (run record Release 2.1 power recovery). Its
views come from ``make handoff`` in ``build/mdp/handoff/``, as before. For the core tile:

- Power: 50.3 mW on the workload at TT, against 124.6 mW for release 2.0. Of it, 38.0 mW is in the SRAMs: 24.0 mW is the 1.5 mW
  each that the specification assumes, 10.7 mW their read clocks, 1.1 mW their write clocks and 2.1 mW their leakage. The clock
  tree takes 2.8 mW, the registers 5.0 mW and the logic 4.6 mW. The worst IR drop is 0.76% of the rail. These figures are
  estimates, since the SRAM view is typical only, and they rest on the workload's traffic: four loads a cycle, all into one
  macro of each copy, 128 squashes in 6,019 cycles, and SWEEP at its reset value of 1,000,000 cycles.
- Power and the sweep: a sweep pass clocks the write ports of all sixteen SRAMs in each of its 128 cycles, 43.0 mW while it
  runs. With SWEEP set to I cycles, the workload's traffic stays within 60 mW only while I is 380 cycles or more. The bench's
  ``train_sweep`` run, which holds SWEEP at 6 and then 20 cycles for part of its time, reads 69.5 mW in sign-off's power check on
  the same layout. No traffic can take the block past about 92 mW, since a copy reads at most one SRAM a cycle. A tile budget
  for twelve blocks should either use that bound or require SWEEP of 380 cycles or more.
- Outline, pins, abstract and power grid: unchanged. ``make check-dropin`` compares the new ``mdp.lef`` with the release 1.1
  reference and passes, and refuses a copy with ``clk`` one track east. No route of the tile changes.
- Timing models: the same 2,710 arcs of the same form as release 2.0, no arc added or removed. Each model's ``minimum_period``
  is 911.0 ps at SS, 655.6 ps at TT and 533.6 ps at FF. The worst setup and hold in the sessions that wrote them are +89.0 and
  +10.4 ps at SS, +183.3 and +8.0 ps at TT, and +240.2 and +2.7 ps at FF; sign-off reads +96.0 ps of setup at SS and +11.0 ps of
  hold at FF. ``make check-models`` fails as in release 2.0, only on the ``disp_ld_pc`` hold arcs (200, 224 and 224 of 5,404
  values at SS, TT and FF), which are up to 9.52 ps smaller than flat timing at SS and 5.86 ps at FF. In flat timing of the
  final layout every ``disp_ld_pc`` path keeps 45.5 ps or more of hold slack at SS and 15.0 ps at FF, so the rule of the section
  Release 2.0 stands: keep ``disp_ld_pc`` to the interface's hold budget, or allow 11 ps of extra hold margin on those ports.
- Clock: ``clk`` at 1,000 ps. Skew and insertion over flops and SRAM clock pins, each SRAM pin read behind its gate, are
  56.6 / 224.7 ps at SS, 45.2 / 168.7 ps at TT and 39.5 / 138.2 ps at FF (``mdp_clock.rpt``, estimates as before). The earliest
  pins are now SRAM read clocks, the latest a matrix row flop.
- Port budgets: unchanged in picoseconds.
- Scan: 8,918 flops on 16 chains. Chains 1, 3, 6, 9, 12 and 15 now hold 558 flops and present the shifted data at
  ``scan_out``, the other ten hold 557 and present its complement (in release 2.0 chain 2 held 558 and chain 1 held 557).
  ``make check-scan`` shifts and captures through every chain of the final netlist. In shift mode ``scan_en`` opens every SRAM clock gate, so the SRAMs are
  clocked every cycle as in release 2.0, and the tables' contents are not kept through a scan test. A reset after the test
  starts the sweep pass, which clears them.

Release 2.2
-----------

Release 2.2 is the release 2.1 function at 1,000 ps, with ``disp_ld_pc`` registered at the port and the table hash formed
behind that register, and with the bench judging every clock gate at its pins (run record Release 2.2). Its views come from
``make handoff`` in ``build/mdp/handoff/``, as before. For the core tile:

- Ports and function: unchanged cycle for cycle, as the bench judges it. ``disp_ld_pc`` now goes from the port to its capture
  register (``g_copy[s].u_predict.capture_pc``) through buffers only, like ``disp_ld_lq`` and ``disp_ld_sq``. Port budgets are
  unchanged in picoseconds.
- Timing models: the same 2,710 arcs of the same form, no arc added or removed. ``make check-models`` now passes at SS, TT and FF:
  every arc of each model agrees with flat timing of the routed block within 1 ps (largest 0.67, 0.72 and 0.69 ps, none on
  ``disp_ld_pc``). The rule of releases 2.0 and 2.1, 11 ps of extra hold margin on ``disp_ld_pc`` when the chip times the block
  with the models, is withdrawn. Each model's ``minimum_period`` is 933.1 ps at SS, 660.8 ps at TT and 526.2 ps at FF. The worst
  setup and hold in the sessions that wrote them are +66.9 and +5.1 ps at SS, +208.7 and +4.2 ps at TT, and +244.8 and +2.5 ps
  at FF; sign-off reads +75.2 ps of setup at SS and +11.4 ps of hold at FF. In flat timing the ``disp_ld_pc`` paths keep 48.9 ps
  of hold at SS and 14.8 ps at FF (``make port-hold``).
- Power: 50.9 mW on the workload at TT, against 50.3 mW for release 2.1. The workload's loads now read all four SRAMs of each
  copy, so the SRAM address pins switch (0.11 mW), and the 88 new registers and the hash add 0.4 mW. The rule on SWEEP of the
  section Release 2.1 stands: the ``train_sweep`` run reads 69.7 mW (``make power-sweep``; 69.5 mW in release 2.1). The figures are estimates, since the SRAM view is typical only.
- Clock: ``clk`` at 1,000 ps. Skew and insertion over flops and SRAM clock pins are 55.8 / 229.5 ps at SS, 43.2 / 173.9 ps at TT
  and 38.2 / 144.1 ps at FF (``mdp_clock.rpt``, estimates as before). The mean register arrival that the port budgets count from
  is 202.1 ps at SS, 152.9 ps at TT and 125.6 ps at FF (sign-off).
- Outline, pins, abstract and power grid: unchanged. ``make check-dropin`` compares the new ``mdp.lef`` with the release 1.1
  reference and passes. No route of the tile changes.
- Scan: 9,006 flops on 16 chains of 562 to 564 flops. Chains 0, 1, 4 and 14 present the shifted data at ``scan_out``, the other
  twelve its complement. ``make check-scan`` shifts and captures through every chain of the final netlist.

Releases 2.3 and 2.3.1
----------------------

Release 2.3 is the release 2.2 function with 816 spare cells in the base layers, and release 2.3.1 the metal-only ECO on it
that adds CTRL bit 2, ``train_off`` (run record Releases 2.3 and 2.3.1). The views of release 2.3 come from ``make handoff`` in
``build/mdp/handoff/``, those of release 2.3.1 from ``make eco-handoff`` in ``build/mdp_train_off/handoff/``. For the core tile:

- Outline, pins, abstract and power grid: unchanged in both. ``make check-dropin`` compares each ``mdp.lef`` with the release
  1.1 reference and passes, and release 2.3.1's sign-off holds ports, pins, pin order and outline to release 2.3's. No route of
  the tile changes.
- Function: release 2.3 is release 2.2 cycle for cycle. Release 2.3.1 adds ``train_off`` (CTRL bit 2, reset 0): a squash on the
  port while it is 1 trains no copy of the table, and a CTRL write captured in C applies to squashes from C+2. Every port and
  every other register behave as before, and ``train_off`` reads back as written. Software that writes CTRL with bit 2 set
  (which read 0 up to release 2.3) now stops training, so CTRL writes must keep bit 2 at 0 unless training is to stop.
- Timing models: the same 2,710 arcs of the same form in both releases, no arc added or removed, since the new bit lies behind
  the register port's registers. Port budgets are unchanged in picoseconds. ``make check-models`` passes at SS, TT and FF on
  release 2.3 (largest 0.64, 0.77 and 0.73 ps). Each model's ``minimum_period`` is 935.2 ps at SS, 682.4 ps at TT and 563.0 ps
  at FF; the worst setup and hold in the sessions that wrote them are +64.8 and +6.0 ps at SS, +186.1 and +5.3 ps at TT, and
  +231.4 and +2.2 ps at FF, where sign-off reads +74.2 ps of setup at SS and +11.4 ps of hold at FF. The models of release
  2.3.1 (``make eco-handoff``, ``make eco-models``) pass the same check with the same largest differences, and their
  ``minimum_period`` and session slacks lie within 0.6 ps of release 2.3's.
- Power: 51.1 mW on the workload at TT in both (50.9 mW in release 2.2). The spares add 0.12 mW, all of it in the 96 spare
  flops' clock pins, and the tree that reaches them about 0.1 mW more. The rule on SWEEP of the section Release 2.1 stands.
  The figures are estimates, since the SRAM view is typical only.
- Clock: ``clk`` at 1,000 ps. Skew and insertion over flops and SRAM clock pins are 62.1 / 229.1 ps at SS, 44.1 / 168.6 ps at TT
  and 37.8 / 138.2 ps at FF (``mdp_clock.rpt``, estimates as before). Release 2.3.1 changes no clock cell, leaf or sink.
- Scan: 9,102 flops on 16 chains, the 96 spare flops among them. Chains 0, 1, 4 and 14 hold 568 or 570 flops and present the
  shifted data at ``scan_out``; the other twelve hold 569 and present its complement. Release 2.3.1 keeps every chain's order;
  its ``train_off`` flop is a link of chain 9. ``make check-scan`` shifts and captures through every chain of each final
  netlist, and ``make check-shift-gates`` sees every SRAM clock gate open at every edge in shift.

Release 3.0
-----------

Release 3.0 is the release 2.3.1 function at 1,000 ps with ``train_off`` in the RTL, and comes as two products of one RTL
(Portage-MDP specification, section Release 3.0, the 80-entry derivative). This section covers the main line at 62 entries, which
keeps the release 1.1 tile. The 80-entry derivative needs a tile of its own (section The 80-entry tile). The main line's views
come from ``make handoff`` in ``build/mdp/handoff/``, as before. All figures read the working build at commit 87c92ba, with the
flow at d5cd3db, which carries the hold and clock tree changes described in Portage-MDP specification, section Closure of release
3.0. They come from three runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - sign-off, commit 87c92ba
     - ``signoff run signoff/mdp.toml``, sign-off command 1.6d, verdict PASS with 28 checks passed
   * - make handoff, commit 87c92ba
     - the views in ``build/mdp/handoff/`` and their checks, ``make check-models`` and ``make check-dropin`` included
   * - own checks, commit 87c92ba
     - ``make own-checks`` on the same layout: scan, shift gates, clock, shares, input hold (``make port-hold``) and the
       drop-in check of ``final.def``

The release run rebuilt this layout from a clean checkout of commit 87c92ba with an empty build folder, byte for byte (DEF,
netlist and parasitics), and its views passed the same checks with the same figures (README, section Release 3.0). For the core
tile:

- Function: that of release 2.3.1. ``train_off`` (CTRL bit 2, reset 0) is now part of the RTL (commit 5d6bbc0) and no longer a
  metal-only ECO, so the rule of release 2.3.1 holds: CTRL writes must keep bit 2 at 0 unless training is to stop. The squash
  counter now sums ahead of the squash register (commit cc9d9b1), which shortens a path of the derivative. The ports are
  unchanged, and the bench passes on the RTL and on the synthesized and final netlists in sign-off, commit 87c92ba. The interface
  now also states that a flush position must lie at or after the head as it stands after the same cycle's retire (Portage-MDP
  interface, section Rules for the core).
- Outline, pins, abstract and power grid: unchanged. ``make check-dropin`` compares the new ``mdp.lef`` with the release 1.1
  reference (size, 681 signal pins in order, every supply shape) and passes, and refuses a copy with ``clk`` one track east (make
  handoff, commit 87c92ba). The own checks hold ``final.def`` to the same reference. No route of the tile changes.
- Timing models: the same 2,710 arcs of the same form, no arc added or removed. ``make check-models`` passes at SS, TT and FF,
  every arc of each model within 1 ps of flat timing of the routed block (largest 0.86, 0.72 and 0.65 ps over 5,404 values). Each
  model's ``minimum_period`` is 933.0 ps at SS, 669.0 ps at TT and 540.3 ps at FF (estimates, as before). The worst setup and hold
  in the sessions that wrote them are +67.0 and +29.6 ps at SS, +215.1 and +19.9 ps at TT, and +257.7 and +11.9 ps at FF, where
  sign-off reads +72.6 ps of setup at SS, on a path into an SRAM's write data, and +11.2 ps of hold at FF (make handoff and
  sign-off, commit 87c92ba).
- Input hold: the models are written for inputs with an ideal edge, without the constraints' port driver, and the stages that
  repair hold now repair for that case. The least input hold at FF is +20.6 ps without the driver and +24.2 ps with it (table
  below). The tile therefore needs no hold time at any input beyond the interface's minimum input delay of 0 ps, whether it drives
  a port from a strong cell at the edge or through a driver like ``BUFx2_ASAP7_75t_R``.
- Power: 50.88 mW on the workload at TT (51.1 mW in release 2.3), of which 38.05 mW is in the SRAMs, 2.61 mW in the clock tree,
  5.26 mW in the registers and 4.95 mW in the logic. The worst IR drop is 0.64% of the rail on VSS and 0.59% on VDD (sign-off,
  commit 87c92ba). These figures are estimates, since the SRAM view is typical only.
- Power and the sweep: the rule of the section Release 2.1 tightens to SWEEP of 420 cycles or more. The 380 cycles given
  there were worked out for about 50 mW on the workload, and at 50.88 mW sweep passes have 60 - (50.88 - 0.9) = 10.0 mW left
  (Portage-MDP specification, section Closure of release 3.0). A tile budget should require SWEEP of 420 cycles or more, or use
  the bound of about 92 mW. The ``train_sweep`` power run was not repeated on this layout.
- Clock: ``clk`` at 1,000 ps. Skew and insertion over flops and SRAM clock pins are 56.8 / 240.1 ps at SS, 46.2 / 181.5 ps at TT
  and 41.6 / 149.9 ps at FF (``mdp_clock.rpt``, make handoff, commit 87c92ba, estimates as before), against 62.1 / 229.1 ps at SS
  in release 2.3. At every corner the earliest pin is the read clock of ``g_copy[1].u_table.g_macro[3]`` and the latest the matrix
  row flop ``u_matrix.g_row[36].row[1]``. The mean register arrival that the port budgets count from is 211.9 ps at SS, 158.7 ps
  at TT and 129.5 ps at FF, and all 672 port registers lie within 8.3 ps of it, against a limit of 50 ps (sign-off, commit
  87c92ba).
- Port budgets: unchanged in picoseconds. Sign-off meets every budget in both modes at SS, TT and FF, with least output margins of
  +182.3 ps of setup at SS (``rdy_vec[4]``) and +43.8 ps of hold at FF (``scan_out[3]``). The six hand-off constraint files keep
  their form, with new reference pins (``u_matrix.g_row[23].row[7]`` in ``mdp_func_ss.sdc``), and ``make check-handoff-sdc``
  passes all six with a largest difference of 0.000 ps over 2,728 values.
- Scan: 9,103 flops on 16 chains, the 96 spare flops among them. Chains 0 and 2 hold 568 flops and chain 1 holds 570, and these
  three present the shifted data at ``scan_out``. The other thirteen hold 569 and present its complement (in release 2.3 chains 0,
  1, 4 and 14 presented the data). ``make check-scan`` shifts and captures through every chain of the final netlist, and
  ``make check-shift-gates`` sees every SRAM clock gate open at every edge in shift (own checks, commit 87c92ba).

.. list-table:: Least input hold at FF, main line (ps, ``make port-hold``, own checks, commit 87c92ba)
   :header-rows: 1

   * - interface
     - ports
     - without port driver (views)
     - with ``BUFx2_ASAP7_75t_R`` (sign-off)
   * - dispatch
     - ``disp_*``
     - +20.6 (``disp_st_sq``)
     - +28.5 (``disp_st_sq``)
   * - register port
     - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - +23.9 (``csr_write``)
     - +33.2 (``csr_write``)
   * - load pipes
     - ``ldp_*``
     - +26.5 (``ldp_mask``)
     - +26.1 (``ldp_mask``)
   * - store pipes
     - ``stp_*``
     - +23.7 (``stp_sq``)
     - +26.9 (``stp_addr``)
   * - retire and flush
     - ``ret_*``
     - +24.4 (``ret_flush_sq``)
     - +24.2 (``ret_flush_sq``)

Each figure is the worst hold path from the ports of the interface, with the port that sets it in brackets. The check leaves out
``clk``, ``rst_n``, which has no hold check, and ``scan_en`` and ``scan_in``, whose hold arcs are in the models and in sign-off's
timing.

The 80-entry tile
-----------------

The derivative is the release 3.0 function at ``LQ_ENTRIES`` = 80, for a core with a larger load queue. It is built from the same
RTL with ``make LEVEL=mdp_lq80`` (Portage-MDP specification, section Release 3.0, the 80-entry derivative), and its ports behave
as the interface describes them at 80 entries.

It is not a drop-in for the 62-entry tile. The outline is 235.44 by 117.72 um in place of 213.84 by 106.92 um, there are 708
signal pins in place of 681, and all but ten ``scan_in`` pins stand at other places. ``rdy_vec`` is 80 bits wide, and every LQ
position field (``disp_ld_lq``, ``ldp_lq``, ``ret_flush_lq``, ``squash_lq``) is 8 bits wide in place of 7. A core that takes the
derivative needs a tile planned for it. The drop-in checks hold only the main line to the release 1.1 tile, so they are not run on
the derivative.

Its views come from ``make lq80-handoff`` in ``build/mdp_lq80/handoff/``, the same set of files as the main line's. The abstract
is named ``mdp`` like the main line's, so a chip that holds both products must rename one of them. All figures read the working
build at commit 87c92ba, with the flow at d5cd3db, and come from three runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - sign-off, commit 87c92ba
     - ``signoff run signoff/mdp_lq80.toml``, sign-off command 1.6d, verdict PASS with 28 checks passed, the locked die-area
       goal of 27,716 um2 included
   * - make lq80-handoff, commit 87c92ba
     - the views in ``build/mdp_lq80/handoff/`` and their checks, ``make lq80-check-models`` included
   * - own checks, commit 87c92ba
     - ``make lq80-own-checks`` on the same layout: scan, shift gates, clock, shares and input hold (``make port-hold``)

The release run rebuilt this layout from a clean checkout of commit 87c92ba byte for byte, and its views passed the same checks
with the same figures. The SRAM has a typical view only, so the
figures that rest on it are estimates, as for the main line (section Views).

Outline and pins
~~~~~~~~~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 235.44 by 117.72 um with its origin at the south-west corner. Each signal pin is one
shape on the edge of the outline, 0.024 by 0.084 um on M5 along the north and south edges and 0.084 by 0.024 um on M4 along the
east and west edges, as in the main line. Positions are pin centres in um, x from the west edge and y from the south edge (make
lq80-handoff, commit 87c92ba).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - side
     - position (um)
     - pins
   * - dispatch, slot s
     - slot s bits of ``disp_ld_valid``, ``disp_ld_pc``, ``disp_ld_lq``, ``disp_ld_sq``, ``disp_st_valid``, ``disp_st_sq``
     - north
     - slot 0 at x 8.940 to 40.524, slot 1 at 58.380 to 89.964, slot 2 at 107.820 to 139.404, slot 3 at 157.260 to 188.844
     - 4 x 56
   * - dispatch ready
     - ``disp_ready``
     - north
     - x 114.156
     - 1
   * - register port
     - ``csr_*``
     - north
     - x 199.596 to 217.260
     - 69
   * - load pipes
     - ``ldp_*``
     - west
     - y 9.228 to 35.916
     - 162
   * - store pipes
     - ``stp_*``
     - west
     - y 19.500 to 67.308
     - 106
   * - ready vector
     - ``rdy_vec[79:0]``
     - east
     - y 82.140 (bit 0) down to 1.980 (bit 79), in bit order, 1.008 or 1.056 apart
     - 80
   * - clock, reset
     - ``clk``, ``rst_n``
     - south
     - x 117.708, 117.900
     - 2
   * - retire and flush
     - ``ret_*``
     - south
     - x 118.764 to 156.012
     - 22
   * - squash
     - ``squash_valid``, ``squash_lq``
     - south
     - x 107.628 to 120.780
     - 9
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``scan_en`` at x 116.076, ``scan_in`` in both corners, ``scan_out`` at x 125.580 to 127.020 (section Scan below)
     - 33

That is 294 pins on the north edge, 268 on the west, 80 on the east and 66 on the south. The macro band keeps the main line's
place at the west end of the north edge, so the dispatch pins of slot s again sit above table copy s, and the register port now
stands east of the band. The load and store pipe pins share y 19.5 to 35.9 um. Apart from ``rdy_vec``, the pin placer chose the
order of the bits, so the tile must take each position from the abstract.

The abstract obstructs the whole outline on M1 to M9 and on the six Vt implant layers, as the main line's does. The block's
signals and clock use M2 to M7, and M8 and M9 carry only the power mesh (sign-off, commit 87c92ba, no wire on M8 or M9).

Power pins and grid
~~~~~~~~~~~~~~~~~~~

VDD and VSS enter on M9. The abstract gives each supply as pins on its full-height M9 straps, 1.6 um wide, on the main line's
pitch and phase (make lq80-handoff, commit 87c92ba):

====  ======  ============================
net   straps  centres (um)
====  ======  ============================
VSS   30      x = 2 + 8k, 2 to 234
VDD   29      x = 6 + 8k, 6 to 230
====  ======  ============================

The short pieces of M8, M7, M2 and M1 that the abstract lists where those layers meet the outline take no connection from the
tile, as in the main line. The tile's M9 straps must continue the block's across its north and south edges with the same width,
pitch and phase, so the block's origin must lie on the tile's M9 grid. A tile grid laid out for the main line fits the derivative
too.

Port budgets and input hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are the main line's in picoseconds (section Port timing), counted from this block's own mean register arrival
(section Clock below), with the same 5 fF loads, ``BUFx2_ASAP7_75t_R`` input driver and 0 ps minimum delay. Sign-off, commit
87c92ba, meets every budget in both modes at SS, TT and FF. The least output margins are +146.9 ps of setup at SS (``rdy_vec[4]``)
and +39.3 ps of hold at FF (``csr_rdata[11]``).

Inputs are held as in the main line. The models are written for inputs with an ideal edge, and the hold stages repair for that
case, so the tile needs no hold time at any input beyond the interface's minimum input delay of 0 ps, with or without a driver at
the port.

.. list-table:: Least input hold at FF, derivative (ps, ``make port-hold``, own checks, commit 87c92ba)
   :header-rows: 1

   * - interface
     - ports
     - without port driver (views)
     - with ``BUFx2_ASAP7_75t_R`` (sign-off)
   * - dispatch
     - ``disp_*``
     - +23.1 (``disp_st_sq``)
     - +30.3 (``disp_st_sq``)
   * - register port
     - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - +29.5 (``csr_wdata``)
     - +29.5 (``csr_wdata``)
   * - load pipes
     - ``ldp_*``
     - +20.8 (``ldp_lq``)
     - +20.4 (``ldp_lq``)
   * - store pipes
     - ``stp_*``
     - +23.5 (``stp_addr``)
     - +23.1 (``stp_addr``)
   * - retire and flush
     - ``ret_*``
     - +27.2 (``ret_st_count``)
     - +27.1 (``ret_st_count``)

The least is on ``ldp_lq`` in both cases, and there the driven case reads 0.4 ps less than the ideal one. The specification
explains that effect (section Input hold under the views' conditions). The check leaves out ``clk``, ``rst_n``, ``scan_en`` and
``scan_in``, as in the main line.

Clock
~~~~~

``clk`` enters on M5 at x = 117.708 um on the south edge, with ``rst_n`` next to it, and the reset behaves as in the main line
(section Reset). The clock check times all 11,267 flop clock pins and the 32 SRAM clock pins under the functional constraints. The
SRAM view states no internal clock latency, so the skew figures are estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - skew, insertion (limits 80, 350)
     - earliest pin
     - latest pin
     - mean register arrival
   * - SS
     - 53.7, 244.9
     - flop ``u_csr.sweep_interval[7]``, 191.2
     - flop ``u_cam.g_row[49].addr[30]``, 244.9
     - 218.4
   * - TT
     - 40.5, 184.3
     - flop ``u_csr.sweep_interval[7]``, 143.8
     - flop ``u_cam.g_row[10].addr[7]``, 184.3
     - 164.8
   * - FF
     - 35.4, 152.0
     - ``g_copy[3].u_table.g_macro[0]`` wclk, 116.7
     - flop ``u_cam.g_row[75].addr[34]``, 152.0
     - 135.4

All figures are in ps. Skew, insertion and pins are from ``mdp_clock.rpt`` (make lq80-handoff, commit 87c92ba), which also lists
the arrival at every SRAM clock pin and over each flop group. The mean register arrival is ``clock_arrival_clk_func_*`` of
sign-off, commit 87c92ba, which also holds all 700 port registers to within 7.6 ps of it (limit 50 ps) and reads 30.9 ps of clock
slew at TT (limit 60 ps).

Timing models
~~~~~~~~~~~~~

The models are written as the main line's (section Timing models), one session a corner without the port driver, and each holds
2,818 arcs, 108 more than the main line's for the 27 added pins. ``make lq80-check-models`` passes at SS, TT and FF: every arc
agrees with flat timing of the routed block within 1 ps (largest 0.73, 0.92 and 0.79 ps over 5,620 values, all on
``squash_lq[5]``). ``make check-models-bad``, within ``make lq80-handoff``, refuses a model with a moved ``squash_valid`` arc.

=======  ==================  =============  ============
corner   ``minimum_period``  session setup  session hold
=======  ==================  =============  ============
SS       915.5 ps            +84.5 ps       +28.7 ps
TT       648.2 ps            +194.2 ps      +18.6 ps
FF       512.5 ps            +241.7 ps      +11.1 ps
=======  ==================  =============  ============

The session figures are the worst setup and hold in the session that wrote each model (make lq80-handoff, commit 87c92ba).
Sign-off reads +87.2 ps of setup at SS and +10.6 ps of hold at FF on the same layout. Its worst setup path ends at an SRAM's write
data, and the arcs that start or end at an SRAM and each ``minimum_period`` rest on the SRAM view, so these are estimates.
``make check-handoff`` finds all 708 ports and ``clk`` in each model, and 710 of 710 ports in the abstract. The copies of
``final.v``, ``final.spef`` and ``final.gds`` are byte for byte their sources.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

There are six files, ``mdp_func_ss.sdc`` to ``mdp_shift_ff.sdc``, written as the main line's (section Hand-off constraints) with
the derivative's own reference pins:

=====  ======  ==========================================
mode   corner  ``-reference_pin`` (a register's clock pin)
=====  ======  ==========================================
func   SS      ``u_lq_state.entry_sq[62]``
func   TT      ``u_matrix.g_row[78].row[39]``
func   FF      ``u_cam.g_row[76].addr[32]``
shift  SS      ``u_lq_state.entry_hash[514]``
shift  TT      ``u_lq_state.entry_sq[120]``
shift  FF      ``g_copy[1].u_table.write_enable[2]``
=====  ======  ==========================================

``make check-handoff-sdc`` times each file against the project's constraints on the same netlist, parasitics and libraries. All
six pass, with a largest difference of 0.000 ps over 2,836 values (tolerance 0.1 ps), and ``make check-handoff-sdc-bad`` refuses a
file whose ``stp_*`` hold budget was raised by 5 ps (make lq80-handoff, commit 87c92ba).

Power
~~~~~

Power on the workload at TT is 53.12 mW against the 60 mW limit, of which 38.05 mW is in the SRAMs, 3.18 mW in the clock tree,
5.89 mW in the registers and 6.00 mW in the logic. The analysis holds the M9 straps at the ideal supply.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop (limit 3%)
     - where
   * - VDD
     - 5.23 mV, 0.75%
     - clock leaf buffer ``clkbuf_leaf_108_clk``, (199.48, 91.53) um
   * - VSS
     - 3.11 mV, 0.44%
     - clock leaf buffer ``clkbuf_leaf_1_clk``, (22.03, 31.32) um

Power and drop are from sign-off, commit 87c92ba, and are estimates, since the SRAM view is typical only.

A core that takes the derivative must keep SWEEP at 580 cycles or more to stay within 60 mW (Portage-MDP specification, section
Spare cells, hold and power). A sweep pass takes 43.04 mW while it runs, and the workload leaves about 7.8 mW for it, against
about 10 mW in the main line. The ``train_sweep`` run, which holds SWEEP at 6 and then 20 cycles for part of its time, read 71.1
mW (``make lq80-power-sweep``). That run read the first-pass layout of the derivative and was not repeated on this one. At a SWEEP
of 1 cycle the block would reach about 95 mW, so a tile budget for twelve blocks should either use that bound or require SWEEP of
580 cycles or more.

Spare cells
~~~~~~~~~~~

The derivative holds 57 clusters of the release 2.3 mix, 17 cells each and 969 cells in all (123.0 um2), with 114 spare flops
among them:

=====================================================  ========
unit                                                   clusters
=====================================================  ========
matrix                                                 18
CAM with the load and store pipe registers             18
LQ state with the flush and retire registers           7
predict pipeline and table write path, each copy       2 (8 in all)
register port and counters                             3
SQ state                                               1
squash                                                 1
sweep                                                  1
=====================================================  ========

The counts are those of the specification (section Spare cells, hold and power) and of the cell names in ``final.def``, which
follow ``spare_<unit>_<cluster>_<cell>_<k>`` with units ``matrix``, ``cam``, ``lq``, ``copy0`` to ``copy3``, ``csr``, ``sq``,
``squash`` and ``sweep`` (``final.def`` of the layout signed off at commit 87c92ba). Each cluster's tie cell,
``spare_<unit>_<cluster>_tielo``, is placed among its cells, so the placements of the 57 tie cells in ``final.def`` locate the
clusters.

Scan
~~~~

Every flop is a scan flop, 11,267 in all, the spare flops included, on 16 chains. The chains are stitched as in the main line
(section Scan), but ten ``scan_in`` pins stand in the south-west corner and six in the south-east. Chain 9 holds an odd number of
flops and presents the complement of the shifted data at ``scan_out``. The other fifteen present the data itself.

=====  ===============  ================  =====
chain  ``scan_in`` x    ``scan_out`` x    flops
=====  ===============  ================  =====
0      0.780            126.924           704
10     0.876            127.020           704
11     0.972            125.580           704
12     1.068            126.732           704
13     1.164            126.156           704
14     1.260            126.636           704
15     1.356            125.964           704
1      1.452            126.060           706
2      1.548            126.252           704
3      1.644            125.868           704
4      234.156          125.772           704
5      234.252          125.676           704
6      234.348          126.828           704
7      234.444          126.348           704
8      234.540          126.540           704
9      234.636          126.444           705
=====  ===============  ================  =====

Positions are in um, from ``mdp.lef`` (make lq80-handoff, commit 87c92ba). Chain lengths are from ``make check-scan``, which
shifts and captures each chain on ``final.v``, and ``make check-shift-gates`` sees every SRAM clock gate open at every edge in
shift (own checks, commit 87c92ba).

What differs from the 62-entry tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Outline 235.44 by 117.72 um (27,716 um2) against 213.84 by 106.92 um (22,864 um2).
- 708 signal pins against 681: ``rdy_vec`` has 80 bits and every LQ position field 8. Only ten ``scan_in`` pins in the south-west
  corner keep their place, and the register port stands east of the macro band.
- 29 VDD and 30 VSS straps on M9 against 26 and 27, on the same pitch and phase.
- Mean register arrival 218.4, 164.8 and 135.4 ps at SS, TT and FF, against 211.9, 158.7 and 129.5 ps. The port budgets count from
  it and are the same in picoseconds.
- Timing models of 2,818 arcs against 2,710, with ``minimum_period`` 915.5, 648.2 and 512.5 ps against 933.0, 669.0 and 540.3 ps.
- Power 53.12 mW on the workload against 50.88 mW, and SWEEP of 580 cycles or more.
- 57 spare clusters (969 cells) against 48 (816 cells).
- Chains of 704 to 706 flops against 568 to 570, with only chain 9 presenting the complement at ``scan_out``.
- The abstract has the same macro name, ``mdp``, as the main line's.

Release 3.0.1
-------------

Release 3.0.1 changes the bench, its notes and the records. The RTL, both layouts and every view are those of release 3.0
(commit 87c92ba), so the abstracts, timing models, constraints and clock reports above stand.

The SWEEP rules of both products are now measured on the released layouts with sign-off's power check, on the workload with
SWEEP written before its traffic and a window over whole sweep periods (Portage-MDP specification, section Release 3.0.1,
bench evidence and the measured SWEEP rules; ``make power-sweep-rule``):

=========================  ======  =========  =====
product                    SWEEP   power, TT  drop
=========================  ======  =========  =====
main line, 62 entries      380     60.38 mW   0.64%
main line, 62 entries      420     59.58 mW   0.64%
derivative, 80 entries     580     59.53 mW   0.75%
derivative, 80 entries     640     58.92 mW   0.75%
=========================  ======  =========  =====

A tile budget of 60 mW for one block should therefore require SWEEP of 420 cycles or more for the main line and 580 or more for
the derivative. The measured crossings lie at about 398 and 540 cycles, and the rules keep 0.4 to 0.5 mW of margin on the
workload's traffic. Any traffic stays within about 92 mW (main line) and 95 mW (derivative) at SWEEP of 1 cycle, as before.
These figures are estimates, since the SRAM view is typical only.

Release 3.0.2
-------------

Release 3.0.2 lays the main line out again in the same tile, so that its cells, taps, spare cells and macros fill at most 56% of
the outline (Portage-MDP specification, section Release 3.0.2, the main line within 56%). It fills 53.74%, and 53.29% without
the spare cells. The RTL, the function and the derivative's layout and views are those of release 3.0.1. The main line's views
are new, from ``make handoff`` on the working build at commit 35aec4f, whose layout the clean run of commit 12a438a rebuilt
byte for byte (README, section Release 3.0.2). The figures below come from that build: sign-off (``signoff run
signoff/mdp.toml``, PASS with 28 checks passed), ``make handoff`` with ``make check-models``, and the own checks.

- Outline, pins, abstract and power grid: unchanged. ``make check-dropin`` passes on the new ``mdp.lef`` and ``make
  check-dropin-def`` on the final DEF, each with its bad case refused. No route of the tile changes.
- Timing models: the same 2,710 arcs. ``make check-models`` passes at SS, TT and FF, every arc within 1 ps of flat timing
  (largest 0.61, 0.83 and 0.68 ps over 5,404 values). ``minimum_period`` is 916.7 ps at SS, 649.6 ps at TT and 521.4 ps at FF.
  The sessions that wrote the models read setup and hold of +83.4 and +20.2 ps at SS, +202.9 and +10.1 ps at TT, and +244.1 and
  +5.0 ps at FF. Sign-off reads +92.6 ps of setup at SS and +5.0 ps of hold at FF.
- Input hold: the least input hold at FF is +10.0 ps without the port driver and +10.1 ps with it, both at ``ldp_lq`` (table
  below). The tile needs no hold time at any input beyond the interface's minimum input delay of 0 ps.
- Power: 50.14 mW on the workload at TT, of which 38.05 mW is in the SRAMs, 2.81 mW in the clock tree, 5.23 mW in the registers
  and 4.04 mW in the logic. The worst IR drop is 0.55% of the rail on VSS and 0.53% on VDD. These are estimates, since the SRAM
  view is typical only. The SWEEP rule stays 420 cycles or more (table below).
- Clock: skew and insertion over flops and SRAM clock pins are 51.5 / 221.8 ps at SS, 40.8 / 168.6 ps at TT and 35.6 / 139.2 ps
  at FF (``mdp_clock.rpt``, estimates). At every corner the earliest pin is an SRAM clock pin of copy 3 and the latest the
  flop ``g_copy[2].u_table.write_mask[47]``. The mean register arrival that the port budgets count from is 197.1 ps at SS, 149.7 ps
  at TT and 123.2 ps at FF, and all 673 port registers lie within 6.7 ps of it (limit 50 ps).
- Port budgets: unchanged. The least output margins are +146.5 ps of setup at SS (``rdy_vec[52]``) and +40.5 ps of hold at FF
  (``scan_out[3]``). The hand-off constraint files name new reference pins (``u_lq_state.entry_sq[119]`` in
  ``mdp_func_ss.sdc``), and ``make check-handoff-sdc`` passes all six with a largest difference of 0.000 ps over 2,728 values.
- Scan: 9,103 flops on 16 chains, as before. Chains 0 and 2 hold 568 flops and chain 1 holds 570, and these three present the
  shifted data at ``scan_out``. The other thirteen hold 569 and present its complement.

.. list-table:: Least input hold at FF, main line (ps, ``make port-hold``, working build, commit 35aec4f)
   :header-rows: 1

   * - interface
     - ports
     - without port driver (views)
     - with ``BUFx2_ASAP7_75t_R`` (sign-off)
   * - dispatch
     - ``disp_*``
     - +11.6 (``disp_ld_pc``)
     - +20.1 (``disp_ld_sq``)
   * - register port
     - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - +10.8 (``csr_wdata``)
     - +17.4 (``csr_wdata``)
   * - load pipes
     - ``ldp_*``
     - +10.0 (``ldp_lq``)
     - +10.1 (``ldp_lq``)
   * - store pipes
     - ``stp_*``
     - +16.9 (``stp_addr``)
     - +17.3 (``stp_addr``)
   * - retire and flush
     - ``ret_*``
     - +14.7 (``ret_ld_count``)
     - +15.1 (``ret_ld_count``)

The SWEEP rule of the main line, measured on this layout as in release 3.0.1 (``make power-sweep-rule``, working build, commit
35aec4f; estimates):

=========================  ======  =========  =====
product                    SWEEP   power, TT  drop
=========================  ======  =========  =====
main line, 62 entries      380     59.64 mW   0.55%
main line, 62 entries      420     58.85 mW   0.55%
=========================  ======  =========  =====

The rule of 420 cycles or more stays, now with 1.15 mW of margin on the workload's traffic. From the two points the 60 mW crossing
lies at about 364 cycles.
