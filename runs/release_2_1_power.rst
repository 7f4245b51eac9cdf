Release 2.1 power recovery
==========================

Release 2.1 is the release 2.0 function at 1,000 ps with each SRAM clock pin behind its own clock gate (specification, section
Release 2.1, power recovery). Every run below used 8 threads. Release 2.0 figures come from ``make signoff`` in a clean checkout
of its docs commit 6a8d390 with an empty build folder, which gave SIGNOFF PASS with the recorded figures. Release 2.1 figures
come from the working build at commit f47bfa3 (RTL 9042226, layout scripts f67992f, patch stage f47bfa3): ``make gds``, then
``signoff run signoff/mdp.toml --record`` (SIGNOFF PASS, 28 checks) and ``make own-checks`` (every check passed and every bad
input was refused). The release run of the README rebuilt that layout in a clean checkout.

Cause
-----

The SRAM view charges 1.345 pJ on each rising and falling edge of ``rclk`` and ``wclk``, with no condition on ``ren_in`` or
``wen_in``. Both pins of all sixteen macros were tied to ``clk``, so each macro took 4 x 1.345 pJ every cycle.
``make power-groups`` on the release 2.0 run:

.. code-block:: text

   SRAM clock pins, rclk                           43.040   34.6%
   SRAM clock pins, wclk                           43.040   34.6%
   SRAM data pins                                   0.006    0.0%
   SRAM leakage                                     2.062    1.7%
   SRAM fixed (16 x the configured macro power)    24.000   19.3%

The workload's activity shows each copy reading its macro 0 in 99.8% of cycles and macros 1 to 3 never, and writing macros 1 to 3
in 2.1% of cycles and macro 0 in 4.3%. About 74 mW went on edges that neither read nor wrote.

Runs
----

1. Gates in the RTL and the tree built for them (working tree of commits 9042226 and f67992f). Placement +54.2 ps at SS, the
   tree +111.3 ps with the eight pairs 0.5 to 5.9 ps from their aim (192.4 ps), hold repair +5.7 ps at FF. Each pair's leaf
   moved up to a level-2 net, as the review expected:

   .. code-block:: text

      CTS: 32 SRAM clock gates taken off clk
      CTS: 91 register leaves, mean register clock arrival 187.4 ps, SRAM target 192.4 ps
      CTS: ... g_macro[2].u_sram.u_ram/wclk ... driven through their gates by clock_sram_buffer_7 (BUFx12f_ASAP7_75t_L) on
           clknet_2_2__f_clk, arrival 198.3 ps
      ROUTE: slow corner setup 18.6 ps (TNS 0.0), fast corner hold 4.6 ps (TNS 0.0)
      ECO: final, slow corner setup 17.8 ps (TNS 0.0), fast corner hold 11.9 ps (TNS 0.0)
      SIGNOFF FAIL mdp (not signed off): 28 passed; failed: record

   Power came out at 50.31 mW, within 0.2 mW of the plan. Only the record failed, since ``runs/signoff.csv`` held release 2.0.

2. The tree stage with its tolerance of 15 ps (commit f67992f). The changed settings file reran every stage from the
   floorplan, and the layout came out with the same figures at every stage. ``signoff run --record`` gave SIGNOFF PASS, and
   ``make own-checks`` passed. With the tolerance set to 1 ps in a copy, the stage stopped as it should:

   .. code-block:: text

      Error: cts.tcl, 203 CTS: the pair of g_copy\[1\].u_table.g_macro\[2\].u_sram.u_ram/wclk comes 1.2 ps from its target at best

3. Power on a sweep-heavy run. The workload keeps SWEEP at its reset value. To bound the figure (design review P2), sign-off's
   power and IR checks ran on the same layout with the ``train_sweep`` run of the locked bench as the workload (a configuration
   in the build folder that includes ``signoff/mdp.toml`` and sets ``[power] workload = "test=train_sweep,seed=1"``, run with
   ``--only power,ir``; ``make power-sweep`` now writes and runs it). That run sets SWEEP to 6 and then 20 cycles for part of
   its 4,056 ns:

   .. code-block:: text

      SRAM clock pins, rclk                            3.324    4.8%
      SRAM clock pins, wclk                           28.322   40.8%
      total                                           69.493
      ir_drop_pct 0.80

   A block whose software keeps SWEEP short therefore exceeds 60 mW, as the specification now states. The same run on the
   layout of run 4 read 69.49 mW again.

4. Patch stage aimed at a setup floor (commit f47bfa3). Runs 1 and 2 left setup at SS at +25.6 ps, against +68.7 ps in release
   2.0, on copy 1's shared write data (section Worst paths). The patch stage repaired setup only on a miss, and its first round
   ran only for five slew misses, so the chain stayed as routed. It now runs a round while setup is under 60 ps and aims repair
   at 65 ps. Only that stage and the final views changed:

   .. code-block:: text

      ECO: round 1, routed, slow corner setup 18.6 ps (TNS 0.0), fast corner hold 4.6 ps (TNS 0.0), 5 slew and load misses
      ECO: round 2, routed, slow corner setup 89.0 ps (TNS 0.0), fast corner hold 11.9 ps (TNS 0.0), 0 slew and load misses
      setup/func/SS 0.096022 ns (at least 0), g_copy[1].u_table.write_ones$_DFF_P_/QN to g_copy[1].u_table.g_macro[2].u_sram.u_ram/wdata_in[0]
      SIGNOFF PASS mdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   We judged the change first on a copy of the build with ``--only slack,electrical`` (+96.0 ps, both passing), then rebuilt the
   working build, recorded the figures and ran the own checks and the hand-off. Power, skew and hold did not move.

Release 2.0 against release 2.1
-------------------------------

Power at TT on the workload (6,019 ns), by group (``make power-groups``). Leakage is inside the groups.

.. list-table::
   :header-rows: 1

   * - group
     - release 2.0
     - release 2.1
   * - SRAM clock pins, ``rclk``
     - 43.04 mW
     - 10.74 mW
   * - SRAM clock pins, ``wclk``
     - 43.04 mW
     - 1.15 mW
   * - SRAM data pins
     - 0.01 mW
     - 0.01 mW
   * - SRAM leakage
     - 2.06 mW
     - 2.06 mW
   * - SRAM fixed, 1.5 mW each
     - 24.00 mW
     - 24.00 mW
   * - clock tree
     - 2.76 mW
     - 2.75 mW
   * - registers
     - 5.02 mW
     - 4.99 mW
   * - logic
     - 4.63 mW
     - 4.61 mW
   * - total (``power_mw``)
     - 124.55 mW
     - 50.31 mW
   * - leakage, all groups
     - 2.15 mW
     - 2.15 mW

The clock tree stayed at 2.75 mW, where the plan expected about 0.3 mW less. The tree builder made 91 register leaves on this
placement against 70 in release 2.0, and the gates' outputs, also clock nets, switch in every cycle that reads. We did not split
the tree's power further.

By unit, from ``power/instances.tsv`` (instances named after their unit; synthesis names most logic cells without one):

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.0
     - release 2.1
   * - SRAM macros (without the fixed 24 mW)
     - 88.15 mW
     - 13.95 mW
   * - logic, tree and repair cells without a unit name
     - 7.28 mW
     - 7.19 mW
   * - ``u_lq_state``
     - 1.59 mW
     - 1.59 mW
   * - ``g_copy[k].u_predict``, four copies
     - 0.98 mW
     - 0.96 mW
   * - ``u_cam``
     - 0.56 mW
     - 0.55 mW
   * - port and pipe registers
     - 0.55 mW
     - 0.54 mW
   * - ``u_matrix``
     - 0.54 mW
     - 0.53 mW
   * - ``g_copy[k].u_table``, four copies, with the 32 new gates
     - 0.40 mW
     - 0.47 mW
   * - ``u_sq_state``, ``u_csr``, ``u_counters``, ``u_squash``, ``u_sweep``, ``u_reset_sync``
     - 0.51 mW
     - 0.51 mW

Timing, clock and layout, sign-off and own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup, func, SS / TT / FF
     - +68.7 / +212.4 / +250.3 ps
     - +96.0 / +204.9 / +245.4 ps (+25.6 at SS before run 4)
   * - hold, func, SS / TT / FF
     - +30.4 / +18.8 / +5.5 ps
     - +29.0 / +18.5 / +11.0 ps
   * - setup, shift, SS / TT / FF
     - +451.1 / +466.9 / +474.4 ps
     - +450.9 / +466.4 / +473.9 ps
   * - hold, shift, SS / TT / FF
     - +30.4 / +18.8 / +5.5 ps
     - +29.0 / +18.5 / +11.0 ps
   * - skew / insertion, SS
     - 67.6 / 246.4 ps
     - 56.6 / 224.7 ps
   * - skew / insertion, TT
     - 54.2 / 188.2 ps
     - 45.2 / 168.7 ps
   * - skew / insertion, FF
     - 48.7 / 156.7 ps
     - 39.5 / 138.2 ps
   * - hold buffers
     - 3.77%
     - 3.65%
   * - SLVT share
     - 0.63% (371 of 58,976)
     - 0.69% (408 of 59,005)
   * - cells after synthesis, placed cells
     - 48,826, 58,976
     - 48,952, 59,005
   * - utilisation
     - 56.99%
     - 57.10%
   * - wire length
     - 528,058 um
     - 519,360 um
   * - IR drop, worst rail
     - 1.20%
     - 0.76%

Skew and insertion are estimates, since the SRAM view states no internal latency. The earliest pins at every corner are now
SRAM read clocks (168.1 ps at SS), the latest a matrix row flop.

Worst paths
-----------

Sign-off, at SS and FF (run 4):

.. code-block:: text

   setup/func/SS  0.096022 ns, g_copy[1].u_table.write_ones$_DFF_P_/QN to g_copy[1].u_table.g_macro[2].u_sram.u_ram/wdata_in[0]
   output_setup/func/SS  0.13387 ns, u_squash.squash_valid$_DFF_P_/QN to squash_valid
   hold/func/FF   0.011022 ns, load_pipe_mask[1]$_DFF_P_/QN to load_pipe_addr[33]$_DFF_P_/SI

``make classes`` (flow extraction), before and after run 4:

.. code-block:: text

   run 2:  g_copy[1].u_table -> sram                           49       18.2         0.0
           u_squash -> u_sweep                                 33      101.9         0.0
           g_copy[0].u_table -> sram                           35      104.0         0.0
   run 4:  g_copy[1].u_table -> sram                           40       89.6         0.0
           u_squash -> u_sweep                                 33      101.9         0.0
           g_copy[0].u_table -> sram                           35      104.0         0.0

One register per copy drives the 256 write data pins of its four macros, and repair builds a chain of buffers along them. In
run 2 copy 1's chain took 853 ps from the register to the far pin, 44 ps more than release 2.0's worst, while the macro pin's
clock stood 43.5 ps before the launching register's against 51 ps before in release 2.0. The other three copies kept over
100 ps. Each layout builds this chain differently, and the patch stage left it alone because it did not miss. Run 4's floor
made the stage rebuffer it. The register per macro that the specification keeps in reserve was not needed.

The gates' own paths, timed on the final DEF and SPEF in the flow's timer with the functional constraints: the read enables keep
+421.8 ps of setup at SS (from the registered flush, through the macro decode), and every gate enable keeps +57.4 ps of hold at
FF. The gate's clock input arrives about 54 ps ahead of its macro pin at SS. Hold at the SRAM address, data and mask pins is
+19.5 ps at FF in that timer. In sign-off the worst hold is now a scan path at +11.0 ps, so the SRAM pins keep more than that,
where a write-mask pin set release 2.0's +5.5 ps. The macro pins now come in before the registers' mean, which gives hold at
their inputs and takes setup from the write data.

Not run here: the bench with SWEEP held short on the workload's traffic, since the bench is locked (the ``train_sweep`` figure
above stands in); a clean checkout of this layout is the release run's.
