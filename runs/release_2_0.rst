Release 2.0
===========

Release 2.0 is the 1.0 GHz grade. A clean checkout of commit 76a5733 with an empty build folder ran ``make signoff`` on 8
threads in 25.9 minutes: it rebuilt the layout of the closure run (``final.def``, ``final.spef``, ``final.v`` and ``1_synth.v``
equal byte for byte to those of run record Release 2.0 grade at 1,000 ps; the GDS differs only in its date records), gave SIGNOFF
PASS with the record check comparing every figure with ``runs/signoff.csv``, and every own check passed.

.. code-block:: text

   SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: every check passed and every bad input was refused
   DROPIN: PASS build/mdp/final.def matches tests/cases/abstract_release_1_1.txt: 213.84 x 106.92 um, 681 signal pins, 2 supply pins

The checkout was then moved to commit cfe7e56, whose changes touch only the hand-off's model sessions, the tool layer and
documents. No flow stage ran again, since their inputs were unchanged in content. There ``make handoff`` wrote and checked every
view, ``make check-models`` compared the models with flat timing, and ``signoff run signoff/mdp.toml --release`` ran on the same
build. ``make handoff`` and ``make check-models`` took 14.8 minutes and the release sign-off 12.0.

.. code-block:: text

   HANDOFF-LEF: PASS mdp 213.84 x 106.92 um, 683 of 683 ports, 0 extra pins, 0 without shapes, clock pin clk present
   HANDOFF-LIB: PASS mdp_ss, 681 of 681 ports, 0 extra pins, clock pin clk present, 2710 arcs (240 output, 556 setup, 555 hold arc sets)
   check-handoff-sdc: every written SDC times as the project's own constraints
   DROPIN: PASS build/mdp/handoff/mdp.lef matches tests/cases/abstract_release_1_1.txt: 213.84 x 106.92 um, 681 signal pins, 2 supply pins
   check-dropin-bad: refused as expected:  layout: pin clk INPUT SIGNAL M5 106.944 0 106.968 0.084
   HANDOFF-MODEL: FAIL ss mdp_ss.lib, 5404 arcs at 2 points, 186 failing at a tolerance of 1.0 ps, largest -10.22 ps at disp_ld_pc[29] hold rise
   HANDOFF-MODEL: FAIL tt mdp_tt.lib, 5404 arcs at 2 points, 224 failing at a tolerance of 1.0 ps, largest -6.86 ps at disp_ld_pc[29] hold rise
   HANDOFF-MODEL: FAIL ff mdp_ff.lib, 5404 arcs at 2 points, 224 failing at a tolerance of 1.0 ps, largest -6.70 ps at disp_ld_pc[63] hold fall
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (report.json: release true)

CI (``.ci/run``) passed in a fresh clone of commit cfe7e56 in 4 minutes 44 seconds: ``9 passed, 0 failed``.

Release 1.1 was rebuilt the same way, in a clean checkout of commit daf1a47. The 1.0 layout and the ECO layout came out equal
byte for byte to those of its release run (``final.def``). Both sign-off configurations failed the lock check alone, because the
lock now holds the release 1.1 bench while that commit keeps it as a patch, so ``make signoff`` stopped after the first verdict.
The own checks and the ECO's sign-off and own checks were then run by hand on the same build:

.. code-block:: text

   SIGNOFF FAIL mdp (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  lock  fail files: 3 of 6 locked files are missing or changed: tb/mdp_driver.sv, tb/mdp_ref.sv, tb/mdp_tb.sv
   own-checks: every check passed and every bad input was refused
   SIGNOFF FAIL mdp_counters (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults
   own-checks: every check passed and every bad input was refused     (make eco-own-checks)
   check_floorplan: all checks passed

Release 1.0 (commit 52fdfa0) was not rebuilt. The 1.0 layout that the release 1.1 rebuild makes is equal byte for byte to it
(run record Release 1.1), and its lock check fails the same way, since its ``tb/`` is the same 1.0 bench.

What the release run did not cover: ``make check-models`` fails as listed in signoff/pending (the ``disp_ld_pc`` hold arcs); the
SRAM-based figures are estimates. The bench runs in Verilator in sign-off and CI; its twelve runs also passed in the in-house
simulator (``make bench-poppy``, working build at commit cfe7e56), which is not part of the release run.
