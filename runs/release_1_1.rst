Release 1.1
===========

Release 1.1 is commit daf1a47. In a clean checkout with an empty build folder, ``make signoff`` rebuilt the 1.0 layout
(``final.def`` and ``final.spef`` equal byte for byte to those of release 1.0; the GDS differs only in its date records) and gave
SIGNOFF PASS for ``signoff/mdp.toml`` (29 passed) with every own check passing, then built the ECO on it (``final.def`` and
``final.spef`` equal byte for byte to the ECO layout of run record Release 1.1 counters ECO) and gave SIGNOFF PASS for
``signoff/mdp_counters.toml`` (30 passed, frozen, goals and record included) with every own check and the floorplan check on the
ECO layout passing. ``signoff run signoff/mdp_counters.toml --release`` on that build gave SIGNOFF PASS with release true. The
whole ``make signoff`` took 45.6 minutes.

.. code-block:: text

   SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdp_counters: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: every check passed and every bad input was refused
   check_floorplan: all checks passed

``make eco-handoff`` was run on the same ECO layout in the working build (commit 4c92255 layout, equal byte for byte), not in the
clean checkout. CI (``.ci/run``) passed in a fresh clone in 5 minutes 40 seconds. Not run: ``make check-models`` on the ECO's
timing models (it fails on the 1.0 models, README open items).
