Release 2.0 grade at 1,000 ps
=============================

The grade is the release 1.1 function implemented again from RTL at 1,000 ps, in the frozen outline with the pins and power grid
of release 1.1. Every run below used the merged RTL of commit 58aaaf6 and the 1,000 ps constraints of commit 41d9c98, on 8
threads. Sign-off figures are from ``signoff run signoff/mdp.toml``, own figures from ``make own-checks`` and ``make classes``.

Starting point
--------------

The release 1.1 layout (commit daf1a47, ``final.v`` and ``final.spef`` of a clean ``make signoff``) timed at 1,000 ps with the
sign-off corners and derates misses setup by 86.1 ps, all in the counters. Its SPEF is the flow's own extraction, which read the
counters' increment 35 ps slower at 1,111 ps than the sign-off extraction did (+24.2 against +59.6 ps).

.. code-block:: text

   CLASSES setup default below 0 ps: 29 endpoints in 2 classes
   u_counters -> u_counters                            10      -86.1      -376.9
   u_squash -> u_counters                              19      -42.0      -407.6
   CLASSES hold default worst 9.4 ps, total 0.0 ps, 20400 endpoints in the session

Synthesis of the merged RTL at 1,000 ps estimated +4 ps. The first placement, with pins from the pin placer, gave +36.8 ps.

Runs
----

1. Pins from the pin placer (58aaaf6 with the 1,000 ps constraints). Placement +36.8 ps, the tree +111.3 ps, hold repair at FF
   +5.2 ps. Global routing stopped:

   .. code-block:: text

      [WARNING GRT-0031] At least 2 pins in position (209.66um, 106.84um), layer M5, port csr_wdata[21].
      [ERROR GRT-0080] Invalid pin placement.

   The placer had also moved 574 of the 681 signal pins away from their release 1.1 places, which the drop-in forbids. Fix: the
   floorplan places every pin from a table written from the 1.1 layout (commit 9227fef).

2. Pins from release 1.1 (9227fef). Placement +79.6 ps, routed and patched +80.2 ps setup and +12.0 ps hold in the flow; sign-off
   +86.5 ps setup and +11.3 ps hold, and every check passed but two: ``structure`` (two allowances for ``csr_rdata[31:24]`` and
   ``csr_wdata[31:24]`` that the counters make void, since removed) and ``record``. The own clock check failed:

   .. code-block:: text

      FAIL skew SS: 86.8 ps (limit 80) over 8918 flop and 32 macro clock pins, earliest u_cam.g_row[44].addr[12]$_DFF_P_/CLK
      177.2 ps, latest g_copy[3].u_table.g_macro[2].u_sram.u_ram/wclk 264.0 ps; late arrivals alone spread 53.2 ps

   Every other SRAM pair arrived within 236.8 ps. The east pair of copy 3 hung on ``clknet_4_14``, the net that feeds register
   leaves, because the nets above it had their two pairs already. A pair's leaf drives 100 fF and a wire that the placement
   estimate undercounts (15 ps once routed), so the tree step predicted 211.1 ps for it. Fix: pair feeds start one level above
   the register leaves' input nets, and three pairs may share a net (commit 11abe08).

3. Closure (11abe08). The copy 3 pairs now hang on ``clknet_leaf_7`` and arrive at 238 to 246 ps.

   .. code-block:: text

      ROUTE: slow corner setup 36.8 ps (TNS 0.0), fast corner hold -2.1 ps (TNS -3.2)
      ECO: final, slow corner setup 62.0 ps (TNS 0.0), fast corner hold 7.6 ps (TNS 0.0)
      PASS skew SS: 67.6 ps (limit 80) ... latest g_copy[3].u_table.g_macro[2].u_sram.u_ram/wclk 246.4 ps
      SIGNOFF FAIL mdp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
      own-checks: every check passed and every bad input was refused

   The record check compares with ``runs/signoff.csv``, which held the release 1.0 figures until ``--record`` wrote the grade's.

Release 1.1 against the grade
-----------------------------

Sign-off figures of release 1.1 (commit daf1a47, its ECO configuration) and of the grade (run 3). Slacks are the worst of each
mode and corner, with the sign-off extraction, derates and uncertainty. Power and IR drop are estimates, since the SRAM view is
typical only.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 1,111 ps
     - release 2.0, 1,000 ps
   * - setup, func, SS / TT / FF
     - +59.6 / +331.8 / +370.3 ps
     - +68.7 / +212.4 / +250.3 ps
   * - hold, func, SS / TT / FF
     - +23.6 / +14.8 / +8.2 ps
     - +30.4 / +18.8 / +5.5 ps
   * - setup, shift, SS / TT / FF
     - +451.3 / +466.8 / +474.2 ps
     - +451.1 / +466.9 / +474.4 ps
   * - hold, shift, SS / TT / FF
     - +23.6 / +14.8 / +8.2 ps
     - +30.4 / +18.8 / +5.5 ps
   * - cells after synthesis, placed cells
     - 48,590, 57,794
     - 48,826, 58,976
   * - SLVT share (``make check-shares``)
     - 0.31%
     - 0.63%
   * - hold buffers (``make check-shares``)
     - 3.49%
     - 3.77%
   * - utilisation
     - 56.9%
     - 57.0%
   * - wire length
     - 531,599 um
     - 528,058 um
   * - power, workload at TT
     - 114.8 mW
     - 124.6 mW
   * - IR drop, worst rail
     - 1.11%
     - 1.20%
   * - skew / insertion, SS
     - 59.0 / 229.1 ps
     - 67.6 / 246.4 ps
   * - skew / insertion, TT
     - 46.9 / 174.2 ps
     - 54.2 / 188.2 ps
   * - skew / insertion, FF
     - 41.9 / 145.1 ps
     - 48.7 / 156.7 ps

The power came out as planned (124.5 mW expected). Hold at FF lost 2.7 ps against release 1.1. The worst hold path is now a
write-mask register of copy 0 into an SRAM of that copy, which carries the SRAM's 50 ps hold requirement.

Worst paths after closure
-------------------------

.. code-block:: text

   setup/func/SS  0.068671 ns, g_copy[2].u_table.write_ones$_DFF_P_/QN to g_copy[2].u_table.g_macro[1].u_sram.u_ram/wdata_in[1]
   output_setup/func/SS  0.13801 ns, u_matrix.g_row[0].ready$_DFF_P_/QN to rdy_vec[0]
   hold/func/FF   0.005511 ns, g_copy[0].u_table.write_mask[32]$_DFF_P_/QN to g_copy[0].u_table.g_macro[1].u_sram.u_ram/wmask_in[32]

``make classes`` on the same layout (flow extraction):

.. code-block:: text

   CLASSES setup default below 250 ps: 3797 endpoints in 41 classes
   g_copy[2].u_table -> sram                           48       62.3         0.0
   g_copy[0].u_table -> sram                           20       85.8         0.0
   g_copy[2].u_predict -> g_copy[2].u_predict           7      118.5         0.0
   mdp -> u_matrix                                   1000      126.5         0.0
   u_squash -> u_counters                              32      130.3         0.0
   u_cam -> u_squash                                    4      131.1         0.0

The write data of a copy is one register per field that drives 256 SRAM pins through a chain of 9 to 11 buffers. It has 62 ps to
spare, so the register per macro that would shorten it was not built.

Not run here: the hand-off views and ``make check-models`` of this layout are in the release record, and the sign-off runs above
were made in the working build, not in a clean checkout.
