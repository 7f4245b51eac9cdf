Release 2.1
===========

Release 2.1 is the power release of the 1.0 GHz grade. A clean checkout of commit e5f66e8 with an empty build folder ran ``make
signoff`` on 8 threads in 21.7 minutes. It rebuilt the layout of run 4 of run record Release 2.1 power recovery (``final.def``,
``final.spef``, ``final.v``, ``5_place.def`` and ``1_synth.v`` equal byte for byte; the GDS differs only in its date records,
compared record by record), gave SIGNOFF PASS with the record check comparing every figure with ``runs/signoff.csv``, and every
own check passed.

.. code-block:: text

   SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: every check passed and every bad input was refused
   DROPIN: PASS build/mdp/final.def matches tests/cases/abstract_release_1_1.txt: 213.84 x 106.92 um, 681 signal pins, 2 supply pins

On the same build ``make handoff`` wrote and checked every view in 10.5 minutes, and ``signoff run signoff/mdp.toml --release``
gave SIGNOFF PASS in 10.7 minutes, with ``release`` true in its report.

.. code-block:: text

   HANDOFF-LEF: PASS mdp 213.84 x 106.92 um, 683 of 683 ports, 0 extra pins, 0 without shapes, clock pin clk present
   HANDOFF-LIB: PASS mdp_ss, 681 of 681 ports, 0 extra pins, clock pin clk present, 2710 arcs (240 output, 556 setup, 555 hold arc sets)
   DROPIN: PASS build/mdp/handoff/mdp.lef matches tests/cases/abstract_release_1_1.txt: 213.84 x 106.92 um, 681 signal pins, 2 supply pins
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (report.json: release true)

The release figures: ``power_mw`` 50.305, setup +96.0 ps at SS, hold +11.0 ps at FF, the same as run 4.

After the release run, ``make check-models`` on the same build compared the models with flat timing and failed, as listed in
signoff/pending, on the ``disp_ld_pc`` hold arcs only:

.. code-block:: text

   HANDOFF-MODEL: FAIL ss mdp_ss.lib, 5404 arcs at 2 points, 200 failing at a tolerance of 1.0 ps, largest -9.52 ps at disp_ld_pc[29] hold rise
   HANDOFF-MODEL: FAIL tt mdp_tt.lib, 5404 arcs at 2 points, 224 failing at a tolerance of 1.0 ps, largest -6.03 ps at disp_ld_pc[29] hold rise
   HANDOFF-MODEL: FAIL ff mdp_ff.lib, 5404 arcs at 2 points, 224 failing at a tolerance of 1.0 ps, largest -5.86 ps at disp_ld_pc[19] hold rise

The checkout was then moved to commit 80a5325, which adds ``make power-sweep`` and changes documents only. No flow stage ran
again, and ``make power-sweep`` read 69.49 mW on the ``train_sweep`` run, as in the working build.

CI (``.ci/run``) passed in a fresh clone of commit e5f66e8 in 4 minutes 33 seconds: ``9 passed, 0 failed``.

Release 2.0 was rebuilt for this release in a clean checkout of its docs commit 6a8d390 (run record Release 2.1 power recovery):
SIGNOFF PASS with 29 checks, the record included, and every own check passed. Commit cfe7e56 itself was not rebuilt; 6a8d390
changes only documents after it.
