Release 3.0, first full pass of the 80-entry derivative
=======================================================

The derivative is the main line's RTL at ``LQ_ENTRIES`` = 80, built with ``make LEVEL=mdp_lq80`` from the main line's flow
scripts and its own numbers in ``flow/mdp_lq80.tcl`` (specification, section Release 3.0, the 80-entry derivative). This pass
took it from trial synthesis to GDS, through ``signoff run signoff/mdp_lq80.toml`` in both modes and every own check, at the
commits below. Every run used 8 threads (own checks 4).

.. list-table::
   :header-rows: 1

   * - step
     - commit
   * - RTL (train_off in the main line, counters change)
     - cc9d9b1
   * - flow (clock tree pair feed, spare windows at 68%)
     - fd8915e

Trial synthesis
---------------

Synthesis at 1,000 ps gave 61,157 cells and 11,153 registers (13,172.3 um2 with the macros), against the plan's estimate of about
62,000 cells and 9,000 + 18 x 125 = 11,250 flops, and well under the locked ceiling of 124,000. Its own estimate met the clock
with 2 ps to spare, the latest path running from the flush register to a matrix row's ready register. The main line at 62
entries gives 48,628 cells and 9,007 registers at the same commit, so the 18 entries cost 12,377 cells, or 688 a entry, as the
size sweep's 680 predicted.

Placement and the RTL change
----------------------------

The first placement at 235.44 x 117.72 um (436 rows, sized from synthesis with the main line's measured growth of 13%) met
1,000 ps at SS with scan flops, clock gates, OCV and uncertainty, but the worst path was new: the squash register into the
32-bit squash counter, +38.7 ps through 14 gates of the sum's carry.

.. code-block:: text

   u_counters.squashes[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  935.6  896.9   38.7 (MET)
   u_squash.squash_lq[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   940.7  877.1   63.6 (MET)
   u_matrix.g_row[57].ready$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 936.6  863.6   72.9 (MET)

Synthesis had folded the squash into the carry of the saturating sum, so the squash register sat at the head of the carry
chain instead of at a select beside the register. The counter now sums ahead of the squash,
which only selects (commit cc9d9b1, both sizes). Synthesis then gave 61,005 cells, and the placed worst became the oldest-match
pick over 80 entries into the squash register, +47.7 ps, 4.8% of the period. The CAM row flops' scan-enable paths follow at
+52.4 ps. Neither the resolve-to-ready path over 80 rows (+72.9 ps placed) nor the CAM fan-out needed an RTL change.

The spare stage stopped on the second run, which the counters change had moved:

.. code-block:: text

   SPARES: no window used at most 65% within 10 bins of 185779 35696; the least used free window is at 65%, and 34 windows
   under the limit are next to other clusters

The LQ state's second cluster has its centre among the matrix rows, whose region the placer fills to its density of 70%, and
the matrix's own clusters had taken the windows under 65% there. The derivative takes windows up to 68%, so that a window with
its cluster stays within 3 points of the placer's density. The stage's stop message now names the least used window and the
windows lost to crowding, which it did not before.

Tree, routing and sign-off
--------------------------

The tree met its pair targets without the change that the main line needed in this release (one pair hung on its leaf net
without a buffer), so the derivative keeps eight buffered pair leaves; the rerun with the new tree script gave a byte-identical
DEF. Global routing left 57 gcell edges over the adjusted capacity, all with free tracks (tightest area 107% of what detailed
routing can fill, at the LQ state), and detailed routing ended with 0 violations. The ECO stage's first round found the routed
setup at -5.3 ps and mended it in the second.

.. code-block:: text

   PLACE: slow corner worst slack 47.7 ps, WNS 0.0 ps, TNS 0.0 ps
   CTS: slow corner worst slack 112.1 ps, WNS 0.0 ps, TNS 0.0 ps
   HOLD: fast corner worst hold slack 5.1 ps, TNS 0.0 ps; slow corner worst setup slack 96.9 ps, TNS 0.0 ps
   GROUTE: slow corner setup 81.1 ps (TNS 0.0), fast corner hold 7.3 ps (TNS 0.0)
   ROUTE: slow corner setup -5.3 ps (TNS -66.8), fast corner hold 2.8 ps (TNS 0.0)
   ECO: final, slow corner setup 80.9 ps (TNS 0.0), fast corner hold 10.8 ps (TNS 0.0)

``signoff run signoff/mdp_lq80.toml`` passed 28 checks in both modes and failed only ``record``, for want of a row in
runs/signoff.csv. The next run, ``--record`` on the same layout (the outline freeze left the DEF byte-identical), gave
SIGNOFF PASS with 28 passed and the same figures, and wrote the row. Every own check passed on the layout and refused its bad input
(``make lq80-own-checks``): scan through all 16 chains of 704 to 706 flops, four-state from reset on RTL and netlist, the gate
checks in all 12 runs on both netlists, every SRAM clock pin in shift, the shares, the clock tree and the floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - plan or limit
     - first pass
   * - cells after synthesis, registers
     - about 62,000 (ceiling 124,000), about 11,250
     - 61,005, 11,153 (sign-off counts 60,989 cells)
   * - setup, func, SS / TT / FF
     - at least 0 at 1,000 ps
     - +88.2 / +209.6 / +250.2 ps (at TT and FF on the ``squash_valid`` output)
   * - hold, func, SS / TT / FF
     - at least 0
     - +29.7 / +18.5 / +10.5 ps (shift the same)
   * - setup, shift, SS
     - at least 0 at 10 ns
     - +451.0 ps
   * - worst setup path at SS
     - \-
     - ``g_copy[3].u_table.write_ones`` to its macro 1's write data, as in the main line
   * - power on the workload (TT)
     - at most 60 mW
     - 53.09 mW (estimate)
   * - skew / insertion, SS, TT, FF
     - at most 80 / 350 ps
     - 57.0 / 249.3, 43.3 / 188.1, 38.7 / 156.1 ps (estimates)
   * - hold buffers, SLVT
     - under 10% of cell area, at most 28% of cells
     - 3.86% (419.5 um2), 0.69%; 3.91% and 0.70% with the spares left out of the base, as the check now counts
   * - utilization
     - 56% at 2:1
     - 55.62%, 55.18% without the 969 spare cells (123.0 um2)
   * - IR drop, worst rail
     - at most 3%
     - 0.74% (VDD, estimate)
   * - spare cells
     - about 1.5% of the cells
     - 969 in 57 clusters (1.6%), 114 scan flops among them
   * - scan
     - full scan, 16 chains
     - 11,267 flops in 16 chains of 704 to 706

The outline derived from this run at 56% is the one it was built in (specification, section Release 3.0, the 80-entry
derivative), so the derivative's outline and RTL are frozen at these figures.

The bench at 80 entries passes its 12 runs with 4.000 loads a cycle and catches all 69 injected faults
(``make lq80-bench lq80-bench-inject``), and all 71 once the review had added two faults of the flush position rule. The workload's squash and wait counts (128 and 2,889) are the same as at 62 entries,
because its loads and stores and their addresses do not depend on the queue's size.

Weaknesses seen in this pass:

- Setup repair at placement strung 25 buffers and inverters (``rebuffer*``) on copy 2's half select into its 32 rotate
  registers, which the class report shows as a 29-stage path at +89.7 ps. It meets timing but costs area and power; the
  main line has the same kind of chains.
- The predict and table registers are placed toward the matrix, not under their copies as the floorplan plan draws them
  (copy 0's predict registers have a median x of about 131 um).
- 13 of the 57 spare clusters sit at the 68% window limit, so a little growth could stop the spare stage again.
- The outline has about 210 um2 of routed area to spare below and 355 um2 above before the row rule would give another
  outline.

After the review, ``make lq80-port-hold`` timed the worst flat hold of each input group: every group holds at SS and FF, the
least at FF being ``disp_ld_lq`` at +12.7 ps (``capture_lq[7]`` of copy 0) and ``stp_addr`` at +13.6 ps; the main line's least
is ``ret_ld_count`` at +19.9 ps. ``make lq80-hazards`` times each budgeted path class on this layout (specification, section
Release 3.0, the 80-entry derivative, Budgets): the worst is the oldest-match pick at +114.4 ps.

``make lq80-handoff`` then wrote and checked the views of this layout (the abstract with 708 signal pins, three models of
2,818 arcs, six constraint files, each check with its bad case refused), and ``make lq80-check-models`` passes at SS, TT and
FF (largest differences 0.77, 0.74 and 0.64 ps). The session that wrote the fast model reads -1.0 ps of hold at FF (main line
+3.5 ps), since the views' constraints leave the port driver out; sign-off reads +10.5 ps. It is listed for the release.

A clean checkout of commit 41dc438 with an empty build folder rebuilt this layout byte for byte, and ``make lq80-signoff``
gave SIGNOFF PASS with 29 passed (record and the die-area goal included) and every own check passing, in 46 minutes.

Not run in this pass: the drop-in checks (the derivative is not a drop-in for the 62-entry tile) and ``--release``.
