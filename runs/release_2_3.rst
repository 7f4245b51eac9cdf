Releases 2.3 and 2.3.1
======================

Release 2.3 is the release 2.2 function and layout targets with 816 spare cells in the base layers (specification, section
Release 2.3, spare cells). Release 2.3.1 adds CTRL.train_off as a metal-only ECO on 16 of them (section Release 2.3.1,
metal-only ECO). Every run used 8 threads. The figures below come from the working build at commit bfdfdbd: ``make gds``,
``signoff run signoff/mdp.toml``, ``make own-checks``, ``make eco-gds``, ``signoff run signoff/mdp_train_off.toml`` and
``make eco-own-checks``. The release run at the end of this record rebuilt both in a clean checkout of commit 9bc833a, byte for
byte.

Spare cells
-----------

The spare stage runs between global placement and scan stitching. Its first runs failed in four ways before the layout that was
signed off:

- The spare flops' clock pins were left open, so placement stopped on 94 unclocked flops (``PLACE: 327 unconstrained
  endpoints, such as spare_cam_0_flop_0/CLK``). A clock pin has the signal type CLOCK, which the stage skipped.
- Tie cell and tie net had one name, which the written Verilog cannot hold, and sign-off's netlist readers stopped on it
  (``Cannot add cell `\spare_cam_0_tie' because a signal with the same name was already created``). The cell is now
  ``spare_<unit>_<k>_tielo``.
- The tie nets were marked do-not-touch, and the routers left all 47 without wires (``parasitics: 47 of 61062 loaded nets have
  no or partial parasitics``). Only the cells are marked now.
- Free space was judged by the emptiest window near a cluster's centre, which put clusters at the units' edges and outside
  them, and three clusters on one spot. The nearest window at most 65% used then kept them inside their units, but a cluster
  with no such window fell back to one over a macro (``spare_sweep_0 at (177.4, 77.5) um, window 100% used``, design review E3).
  A window touching a macro, a blockage or the core's edge is now never taken; every cluster of the signed-off layout sits in a
  window at most 65% used.

.. code-block:: text

   SPARES: spare_csr_0 at (207.1, 94.6) um, window 57% used, 17 cells
   SPARES: spare_squash_0 at (96.1, 62.3) um, window 64% used, 17 cells
   SPARES: 816 cells in 48 clusters, 103.6 um2
   PLACE: slow corner worst slack 78.4 ps, WNS 0.0 ps, TNS 0.0 ps

The placed slack at SS, with scan, clock gates, OCV and uncertainty, is +78.4 ps (release 2.2 +86.1 ps). The equivalence step
on the placed netlist pairs registers one to one and gave no answer with the 96 spare flops, which have no partner in the RTL
(``unmatched-registers``). The copy written for it now leaves the spares out and closes each chain over them (EQUIVALENT).

Release 2.2 against release 2.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (release run, e9709fd)
     - release 2.3 (bfdfdbd)
   * - setup, func, SS / TT / FF
     - +75.2 / +231.4 / +262.4 ps
     - +74.2 / +203.2 / +244.5 ps
   * - hold, func, SS / TT / FF
     - +27.5 / +18.5 / +11.4 ps
     - +27.9 / +17.6 / +11.4 ps
   * - setup, shift, SS / TT / FF
     - +450.3 / +465.7 / +473.3 ps
     - +450.3 / +466.0 / +473.6 ps
   * - power on the workload (TT)
     - 50.86 mW
     - 51.08 mW
   * - of which clock tree, registers, logic
     - 2.77, 5.11, 4.92 mW
     - 2.84, 5.24, 4.95 mW
   * - spare cells (``make power-groups``)
     - -
     - 0.120 mW, all in the 96 flops' clock pins; leakage 0.9 uW
   * - skew / insertion, SS
     - 55.8 / 229.5 ps
     - 62.1 / 229.1 ps
   * - skew / insertion, TT
     - 43.2 / 173.9 ps
     - 44.1 / 168.6 ps
   * - skew / insertion, FF
     - 38.2 / 144.1 ps
     - 37.8 / 138.2 ps
   * - cells after synthesis, registers
     - 49,527, 9,006
     - 49,527 and 816 spares, 9,006 and 96 spare flops
   * - hold buffers, SLVT
     - 3.76%, 0.44%
     - 3.88%, 0.56%
   * - utilization
     - 57.38%
     - 57.92%, 57.47% without the spares (103.6 um2)
   * - IR drop, worst rail
     - 0.77%
     - 0.83%
   * - scan
     - 16 chains of 562 to 564
     - 16 chains of 568 to 570, spare flops included

The worst setup path at SS is in both layouts a table copy's ``write_ones`` register to its macros' write data (+75.2 ps to
macro 0 of copy 2 in release 2.2, +74.2 ps to macro 3 in release 2.3). The worst hold at FF is on scan links (+11.4 ps), at the
flow's margin. The latest clock pin at SS moved from an SRAM write clock to a CAM row flop, and the earliest is a CAM row flop in
both. The spares cost 0.22 mW in all, against under 0.2 mW in the plan: 0.12 mW in the spare flops' clock pins and the rest in
the tree that reaches them.

Sign-off of release 2.3: SIGNOFF PASS, 29 passed. ``make own-checks`` passes, with the new ``make check-shift-gates`` (16 macros,
32 clock pins, 600 shift cycles from reset and from three random states, 0 missed edges; its bad netlist, one SRAM write gate's
test enable tied low, is refused).

The ECO
-------

The first trial of the ECO stage moved every input on the ``squash_hit[0]`` register's output to the gated net, among them
``hold11865``, the hold buffer that leads to the next flop's SI. The scan chain would then have shifted the gated value. The
stage now keeps an SI pin, and a buffer that leads only to SI pins, on the register's own net. Design review E4 then gave the
stage a reach of 30 um, inverters from joined NAND2 or NOR2 cells, no reset net that reaches a port, and a stop on any
router violation or timing miss.

.. code-block:: text

   ECO: 16 spare cells used, 0 cells added, removed, moved or resized
   ECO: 28 nets to route again
   ECO: 0 router violations
   ECO: train_off flop D             setup 573.5 ps at SS, hold 45.1 ps at FF
   ECO: read_data[2] D               setup 198.9 ps at SS, hold 72.1 ps at FF
   ECO: training through train_off   setup 144.8 ps at SS, hold 168.2 ps at FF
   ECO: training through squash_hit  setup 144.8 ps at SS, hold 82.0 ps at FF

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - release 2.3.1 (sign-off of the ECO layout)
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - spare cells used
     - 16
     - 16
   * - nets routed again
     - 28 changed, 60 at most with the router's neighbours
     - 29
   * - layers that differ (``make check-masks``)
     - within M1 to M7 and V1 to V6
     - M2 to M7 and V1 to V6 (12 of 49 layers); M1, M8, M9, V7, V8 and every base layer unchanged
   * - new paths, setup at SS / hold at FF
     - +145 / +45 ps at worst
     - +144.8 / +45.1 ps (the stage's extraction); sign-off's worst paths are elsewhere
   * - setup SS, hold FF, power
     - release 2.3's
     - +74.2 ps, +11.4 ps, 51.08 mW

The workload keeps train_off at 0, and the gated hits carry the same values, so its power is release 2.3's to the microwatt.
Sign-off of the ECO configuration passes every check with the frozen items (ports, pins, pin order, outline, base layers, clock
tree: 0 changes each) and the goals. Its first run failed only on ``record``, which had no row for the configuration yet.

Its mutant check left one survivor of the 30 general mutants, 7: bit 30 of one slot's write data of matrix row 39 stuck at 0.
Release 2.3's bench caught it in ``csr``, whose traffic the ECO's bench patch had changed. The ``arrays`` run now walks every row
bit from every slot under force_wait (one held store at each SQ index, 62 loads from one slot behind it). Made by hand for each
of the four slots, the mutant fails ``arrays`` and at least one other run. ``arrays`` grew from 12,883 to 29,975 cycles, and all
twelve runs take 2.8 s.

What was not checked
--------------------

- The spare flops' capture of their tie's 0 is predicted by the scan check like any other flop's; no test uses a spare gate
  before an ECO wires it.
- The ECO's new paths were timed by the stage and by sign-off, not simulated at gate level with delays.
- Spare cells serve no function until wired, against the requirement that every cell serves it (design review E2).

Release run
-----------

A clean checkout of commit 9bc833a with an empty build folder, 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make signoff`` (71 minutes)
     - release 2.3: ``SIGNOFF PASS mdp: 29 passed`` (record compared, 18 of 18), ``own-checks: every check passed and every
       bad input was refused``; release 2.3.1: ``SIGNOFF PASS mdp_train_off: 30 passed`` (frozen 6 of 6, goals 9 of 9, record
       18 of 18, mutants 30 of 30 and 20 of 20), its own checks with ``check-masks: PASS`` (M2 to M7 and V1 to V6) and
       ``check-masks-bad`` refused
   * - ``final.def``, ``final.spef`` of both layouts
     - identical byte for byte to the working build's; the GDS differ only in their header's date (``make check-masks``
       between the two: no layer differs)
   * - ``make handoff``, ``make check-models`` (10 and 3 minutes)
     - every view built and checked; every model arc within 1 ps of flat timing at SS, TT and FF (largest 0.64, 0.77 and 0.73
       ps)
   * - ``make eco-handoff``, the ECO's ``check-models``
     - the same views and checks for release 2.3.1
   * - ``signoff run signoff/mdp.toml --release``
     - SIGNOFF PASS, 29 passed, release true
   * - ``signoff run signoff/mdp_train_off.toml --release``
     - SIGNOFF PASS, 30 passed, release true

CI (``.ci/run`` in a fresh clone with an empty HOME) passed in 8.5 minutes at commit bfdfdbd, with the ECO copy's bench,
coverage and mutants among its ten steps.
