Release 1.0
===========

The release was built from a clean checkout of commit 52fdfa0 with an empty build folder: ``make signoff``, then ``make handoff``,
then ``signoff run signoff/mdp.toml --release`` and ``make check-models``. The flow rebuilt the layout of the closure run
(commit 62ef56a) byte for byte (``final.def``, ``final.spef`` and the clock report are identical).

``make signoff`` (about 25 minutes on 8 threads, with CI running beside it)::

  SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  check_shares: all figures within limits
  check_clock: skew and insertion within limits at every corner
  check-faults: every check refused its bad input
  own-checks: every check passed and every bad input was refused

``make handoff`` (about 10 minutes)::

  HANDOFF-LEF: PASS mdp 213.84 x 106.92 um, 683 of 683 ports, 0 extra pins, 0 without shapes, clock pin clk present
  HANDOFF-LIB: PASS mdp_ss, 681 of 681 ports, 0 extra pins, clock pin clk present, 2646 arcs
  check-handoff-sdc: every written SDC times as the project's own constraints
  check-handoff-sdc-bad: refused as expected: HANDOFF-SDC-CHECK: FAIL func ff stp_addr[0]/min_rise: project 30.558, hand-off 35.557
  check-models-bad: refused as expected: HANDOFF-ARCS: FAIL ss squash_valid late rise at 0 ps, 5 fF: flat 359.70, model 915.34

``signoff run signoff/mdp.toml --release`` (report ``release: true``)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       16 of 16 items passed
  figures: bench_loads_per_cycle=4 synth_cells=48048 die_area_um2=22864 core_area_um2=22864 cell_area_um2=8391.9
           wire_length_um=5.1625e+05 power_mw=114.59 period_ns=1.111 setup_slack_ns=0.15433 hold_slack_ns=0.010387
  SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make check-models`` fails, as it did on the closure layout::

  HANDOFF-MODEL: FAIL ss mdp_ss.lib, 5276 arcs at 2 points, 50 failing at a tolerance of 1.0 ps, largest +8.04 ps at ret_flush_lq[2] setup fall
  HANDOFF-MODEL: FAIL tt mdp_tt.lib, 5276 arcs at 2 points, 216 failing at a tolerance of 1.0 ps, largest +5.79 ps at ret_flush_lq[2] setup fall
  HANDOFF-MODEL: FAIL ff mdp_ff.lib, 5276 arcs at 2 points, 236 failing at a tolerance of 1.0 ps, largest -5.96 ps at disp_ld_pc[45] hold rise

Only the ``disp_ld_pc`` hold arcs (optimistic) and the ``ret_flush_lq`` setup arcs (pessimistic) fail. The difference comes from
the router's model writer and stays listed in signoff/pending. The integration notes give the rule for the chip's timing.

Not checked by this run: the sign-off DRC deck ran on 49 of the die's 242 windows (its own sampling), the SRAM has no layout and
no LVS deck exists for the kit (metal and vias traced to the cells' pins), and power, IR drop, SRAM timing and skew rest on the
typical-only SRAM view, so they are estimates. The in-house simulator ran the twelve bench runs on the RTL with the assertions
outside this run; the bench in sign-off runs in Verilator.
