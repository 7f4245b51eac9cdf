Release 2.2
===========

Release 2.2 is the release 2.1 function at 1,000 ps in the same outline, with the same pins and power grid. It closes the two
open items of the hand-off at their causes (specification, section Release 2.2, gate checks and input capture): the bench now
judges the clock gating rules at the pins of the gate cells and macros, and the PC is registered at the port ahead of its hash.
Every run used 8 threads. The figures of the layout come from the working build at commit a79aecc (RTL c6fa0a5): ``make gds``,
``signoff run signoff/mdp.toml --record`` (SIGNOFF PASS, 28 checks), ``make own-checks``, ``make handoff`` and ``make
check-models``. The release run at the end of this record rebuilt it in a clean checkout.

Gate checks and the four survivors
----------------------------------

Up to release 2.1 sign-off's mutant check left 90, 94, 99 and 102 as survivors. None changes an output, and the RTL assertions
that catch them are left out of the mutant runs.

1. Checkers bound to the cell types (``bind ICGx5_ASAP7_75t_L`` and ``bind fakeregfile_128x64`` in the bench), as the plan
   first said. The mutant check caught all four, but sign-off's design check refused the bench:

   .. code-block:: text

      fail bench/inside: 2 places where the bench reaches inside the design: tb/mdp_tb.sv:154 bind ICGx5_ASAP7_75t_L,
           tb/mdp_tb.sv:155 bind fakeregfile_128x64

   Its netlist runs failed too, 0 of 24: they turn every standard cell into logic, so no clock gate was found and the census
   failed in cycle 1.

2. The project's models of the two cells report to the bench (commit a79aecc). The models are compiled into every bench build,
   so the bench binds nothing. In sign-off's netlist runs no clock gate reports; the bench then judges the SRAM gates at the
   macro pins and says in its log that the row gates go unchecked there. ``make check-gates`` runs the twelve runs on the final
   netlist with the project's clock gate model and requires every gate. A third way, naming the gate model under ``[sim]
   models``, made sign-off's netlist runs keep the gates in a configuration outside the project, but sign-off reserves that key
   for delay lines, oscillators and the project's own cells, so we did not take it.

Sign-off's mutant check, same draw and seed, release 2.1 against release 2.2:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - release 2.1
     - release 2.2
   * - 90
     - ``~zero_next`` held at 1 in ``waiting`` of matrix row 11
     - survived
     - caught by ``latency``
   * - 94
     - the reset value of ``waiting`` of row 9 held at 1
     - survived
     - caught by ``latency``
   * - 98
     - ``valid_next & ~pending_next`` held at 1 in ``waiting`` of row 12
     - proved equivalent
     - caught by ``latency``
   * - 99
     - read enable of macro 2 of copy 3 held at 1
     - survived
     - caught by ``latency``
   * - 102
     - enable of the gate of matrix row 11 held at 1
     - survived
     - caught by ``latency``
   * - all, control
     -
     - 30 of 30, 16 of 20
     - 30 of 30, 20 of 20

Mutant 94 as its description reads (the reset value alone) changes no pin: ``waiting`` is then 1 only in reset cycles and the
first cycle after, when no column is cleared. ``make bench-gates-bad`` makes it by hand and it passes all twelve runs, which the
target lists as expected. Sign-off's own mutant 94 ORs a 1 onto the flop's input in its flat design, so ``waiting`` is 1 in every
cycle, and the gate check sees that. ``make bench-gates-bad``:

.. code-block:: text

   gate_mutant_90: caught by 11 of 12 runs: ... (all but ordering)
     gate check: matrix row gate 11 opened outside its rule (load live, row written, 0 bits set)
   gate_mutant_94: expected survivor, passes 12 of 12 runs: its waiting bit is 1 only in reset cycles and the first cycle after, ...
   gate_mutant_94_held: caught by 12 of 12 runs
   gate_mutant_99: caught by 12 of 12 runs
     gate check: read gate of copy 3 macro 2 opened outside its rule
   gate_mutant_102: caught by 12 of 12 runs
   gate_write_held: caught by 12 of 12 runs
     gate check: write gate of copy 2 macro 1 opened outside its rule

``make bench-inject`` shows each of the 14 new checks fail once on a wrong report, and ``make check-faults`` shows ``make
check-gates`` refuse the final netlist with the enable of row 11's gate tied high (``gate check: matrix row gate 11 opened
outside its rule``, from cycle 5 on). ``make check-gates`` on the final netlist passed all twelve runs in 3.5 minutes. After the
release run it was extended to the synthesized netlist as well (the commit after this record's release run); on the same build both
netlists pass all twelve runs, 24 of 24, in 8.8 minutes.

The workload's PCs read all four macros of every copy (1,501 or 1,502 reads each, against 6,006 of macro 0 before), with the
same figures: 4.000 loads a cycle, 128 squashes, 2,889 waits. The twelve runs take 2.3 s in ``make bench`` (1.7 s before).

Input capture and the timing models
-----------------------------------

The PC is registered raw at the port, and the hash is formed in D+1 (commit c6fa0a5), 88 flops more. ``make check-models`` then
passed at every corner on the first layout, so no other attempt was needed:

.. list-table::
   :header-rows: 1

   * - corner
     - release 2.1
     - release 2.2
   * - SS
     - FAIL, 200 of 5,404 arc values, largest -9.52 ps (``disp_ld_pc[29]`` hold)
     - PASS, largest +0.67 ps (``scan_out[10]`` clock to output)
   * - TT
     - FAIL, 224 of 5,404, largest -6.03 ps (``disp_ld_pc[29]`` hold)
     - PASS, largest -0.72 ps (``squash_valid`` clock to output)
   * - FF
     - FAIL, 224 of 5,404, largest -5.86 ps (``disp_ld_pc[19]`` hold)
     - PASS, largest -0.69 ps (``squash_lq[1]`` clock to output)

The worst hold of the ``disp_ld_pc`` paths in flat timing of the final layout (``make port-hold``): release 2.1 45.5 ps at SS and
15.0 ps at FF, release 2.2 48.9 ps at SS and 14.8 ps at FF (``g_copy[1].u_predict.capture_pc[4]``), now against the port
register itself. The D+1 paths that the plan named, from a flat query of the final layout at SS (``report_checks`` to the pins
with the functional constraints):

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 2.1
     - expected
     - release 2.2
   * - read gate ``ENA``
     - +421.8 ps
     - about +340 ps
     - +411.6 ps
   * - macro ``raddr_in``
     - +550.7 ps
     - about +470 ps
     - +451.0 ps
   * - ``u_lq_state.entry_hash``
     - +252.8 ps
     - about +170 ps
     - +219.5 ps

None is near the worst path. Synthesis maps the hash to an ``XOR2`` and an ``FAx1`` sum, two cells, where we allowed two XOR
levels.

Layout
------

Rebuilt from the RTL with the release 2.1 scripts. The flow stages at SS and FF:

.. code-block:: text

   PLACE: slow corner worst slack 86.1 ps, WNS 0.0 ps, TNS 0.0 ps
   CTS: slow corner worst slack 110.9 ps, WNS 0.0 ps, TNS 0.0 ps
   HOLD: fast corner worst hold slack 5.8 ps, TNS 0.0 ps; slow corner worst setup slack 102.6 ps, TNS 0.0 ps
   GROUTE: slow corner setup 81.2 ps (TNS 0.0), fast corner hold 8.9 ps (TNS 0.0)
   ROUTE: slow corner setup 34.4 ps (TNS 0.0), fast corner hold 4.4 ps (TNS 0.0)
   ECO: round 2, routed, slow corner setup 66.9 ps (TNS 0.0), fast corner hold 11.9 ps (TNS 0.0), 0 slew and load misses

Placed timing at SS, with scan, clock gates, OCV and uncertainty, was already met (+86.1 ps) before the first route.
``make dropin-place``, ``make check-dropin-def`` and ``make check-dropin`` match the release 1.1 reference on the placed and
final DEF and on the hand-off LEF.

Release 2.1 against release 2.2
-------------------------------

Power at TT on the workload (6,019 ns), by group (``make power-groups``):

.. list-table::
   :header-rows: 1

   * - group
     - release 2.1
     - release 2.2
   * - SRAM clock pins, ``rclk`` / ``wclk``
     - 10.74 / 1.15 mW
     - 10.74 / 1.15 mW
   * - SRAM data pins
     - 0.01 mW
     - 0.11 mW
   * - SRAM leakage, fixed 1.5 mW each
     - 2.06, 24.00 mW
     - 2.06, 24.00 mW
   * - clock tree
     - 2.75 mW
     - 2.77 mW
   * - registers
     - 4.99 mW
     - 5.11 mW
   * - logic
     - 4.61 mW
     - 4.92 mW
   * - total (``power_mw``)
     - 50.31 mW
     - 50.86 mW

The read clocks did not change, since a copy still reads one macro a cycle. The SRAM address pins and the hash logic now switch
with the spread PCs, and the 88 new flops take their clock power. On the sweep-heavy ``train_sweep`` run (``make
power-sweep``) the block reads 69.68 mW, against 69.49 mW in release 2.1, so the rule on SWEEP stands.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup, func, SS / TT / FF
     - +96.0 / +204.9 / +245.4 ps
     - +75.2 / +231.4 / +262.4 ps
   * - hold, func, SS / TT / FF
     - +29.0 / +18.5 / +11.0 ps
     - +27.5 / +18.5 / +11.4 ps
   * - setup, shift, SS / TT / FF
     - +450.9 / +466.4 / +473.9 ps
     - +450.3 / +465.7 / +473.3 ps
   * - hold, shift, SS / TT / FF
     - +29.0 / +18.5 / +11.0 ps
     - +27.5 / +18.5 / +11.4 ps
   * - skew / insertion, SS
     - 56.6 / 224.7 ps
     - 55.8 / 229.5 ps
   * - skew / insertion, TT
     - 45.2 / 168.7 ps
     - 43.2 / 173.9 ps
   * - skew / insertion, FF
     - 39.5 / 138.2 ps
     - 38.2 / 144.1 ps
   * - hold buffers, SLVT
     - 3.65%, 0.69%
     - 3.76%, 0.44%
   * - cells (synthesis, sign-off), registers
     - 48,952, 8,918
     - 49,527 and 49,435, 9,006
   * - utilisation
     - 57.1%
     - 57.4%
   * - IR drop, worst rail
     - 0.76%
     - 0.77%
   * - ``make check-models``
     - FAIL at SS, TT and FF
     - PASS at SS, TT and FF

Worst paths (sign-off): setup at SS from ``g_copy[2].u_table.write_ones`` to ``g_copy[2].u_table.g_macro[0].u_sram.u_ram/
wdata_in[7]`` (+75.2 ps), the shared write data of one copy, as in release 2.1 on copy 1. Hold at FF from
``u_lq_state.entry_hash[446]`` to the scan input of ``entry_hash[441]`` (+11.4 ps), a scan path, which sign-off times in both
modes. The hold at FF of the input ports is 14.8 ps or more (``make port-hold``).

Not checked: the row gates in sign-off's netlist runs, which model the gate cells as logic (``make check-gates`` covers both
netlists outside sign-off), and the shift-mode rule of the SRAM gates, since every bench run holds ``scan_en`` at 0 and the macros are on no scan chain
(``make check-scan`` sees the row gates open in shift, since their flops are on the chains).

Release run
-----------

Release 2.2 is commit e9709fd. A clean checkout of it with an empty build folder ran ``make signoff`` on 8 threads in 34.1
minutes (21.7 for release 2.1; ``make check-gates`` and its bad netlist add about 7). It rebuilt the layout of the working
build (``final.def``, ``final.spef``, ``final.v``, ``5_place.def`` and ``1_synth.v`` equal byte for byte; the GDS differs only
in its date records, and ``strmcmp`` finds no difference), gave SIGNOFF PASS with the record check comparing every figure with
``runs/signoff.csv``, and every own check passed.

.. code-block:: text

   SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-gates: every gate of build/mdp/final.v opens as its rule says in all 12 runs
   check-faults: check-gates refused its bad input: ... cycle 4: gate check: matrix row gate 11 opened outside its rule
   own-checks: every check passed and every bad input was refused

On the same build ``make handoff`` wrote and checked every view in 10.8 minutes, ``make check-models`` passed at every corner,
and ``signoff run signoff/mdp.toml --release`` gave SIGNOFF PASS in 12.1 minutes, with ``release`` true in its report:

.. code-block:: text

   HANDOFF-LIB: PASS mdp_ss, 681 of 681 ports, 0 extra pins, clock pin clk present, 2710 arcs (240 output, 556 setup, 555 hold arc sets)
   DROPIN: PASS build/mdp/handoff/mdp.lef matches tests/cases/abstract_release_1_1.txt: 213.84 x 106.92 um, 681 signal pins, 2 supply pins
   HANDOFF-MODEL: PASS ss mdp_ss.lib, 5404 arcs at 2 points, 0 failing at a tolerance of 1.0 ps, largest +0.67 ps at scan_out[10] late fall
   HANDOFF-MODEL: PASS tt mdp_tt.lib, 5404 arcs at 2 points, 0 failing at a tolerance of 1.0 ps, largest -0.72 ps at squash_valid early fall
   HANDOFF-MODEL: PASS ff mdp_ff.lib, 5404 arcs at 2 points, 0 failing at a tolerance of 1.0 ps, largest -0.69 ps at squash_lq[1] early fall
   SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (report.json: release true)

The release figures: ``power_mw`` 50.862, setup +75.2 ps at SS, hold +11.4 ps at FF, as in the working build.

CI (``.ci/run``) passed in a fresh clone of commit e9709fd in 4 minutes 37 seconds: ``9 passed, 0 failed``. Release 2.1's
checkout (commit e5f66e8) passes today's lock check (``signoff lock``: LOCK PASS), since the lock now holds the limits alone;
its layout was not rebuilt again for this release.
