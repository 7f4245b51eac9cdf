Release 3.0, the main line with train_off
=========================================

Release 3.0 takes CTRL.train_off, release 2.3.1's metal-only ECO, into the main line's RTL, interface and bench (commit
5d6bbc0), and sums the squash counter ahead of the squash (commit cc9d9b1), a change that the 80-entry derivative asked for and
that both sizes share. The 62-entry block was rebuilt from synthesis in its frozen outline, with the release 1.1 pins and the
same grid, the spare cells placed afresh by the spare stage. Every run used 8 threads (own checks 4). Figures are from the
working build at commit fd8915e: ``make gds``, ``signoff run signoff/mdp.toml --record`` and ``make own-checks``.

What failed first
-----------------

The clock tree stage stopped on its pair rule:

.. code-block:: text

   CTS: the pair of g_copy\[1\].u_table.g_macro\[2\].u_sram.u_ram/wclk comes 15.8 ps from its target at best
   (231.8 ps against 216.0, BUFx12f_ASAP7_75t_L on clknet_leaf_5_clk, of 3 feeding nets)

The new netlist placed differently, and the nets free within reach of copy 1's second pair all lay at leaf depth, so a pair
leaf buffer on any of them came a buffer's delay late. Feeding nets up to five levels up were tried first and were worse
(31.4 ps off): the higher nets are the long trunk wires, and the first pairs used up the root net. The stage now also tries
each pair's gates on the feeding net straight, and takes that only where no buffer meets the 15 ps tolerance. Copy 1's second
pair hangs on ``clknet_leaf_5_clk`` at 216.2 ps; the other seven pairs keep their buffers (206.0 to 216.3 ps). The stage's
feeding-net list reused the buffer's net variable, which the new branch would have reconnected to, and now has a name of its
own.

Flow
----

.. code-block:: text

   PLACE: slow corner worst slack 40.1 ps, WNS 0.0 ps, TNS 0.0 ps
   CTS: slow corner worst slack 117.3 ps, WNS 0.0 ps, TNS 0.0 ps
   HOLD: fast corner worst hold slack 5.4 ps, TNS 0.0 ps; slow corner worst setup slack 70.0 ps, TNS 0.0 ps
   GROUTE: slow corner setup 71.7 ps (TNS 0.0), fast corner hold 8.0 ps (TNS 0.0)
   ROUTE: slow corner setup 19.9 ps (TNS 0.0), fast corner hold 4.6 ps (TNS 0.0)
   ECO: final, slow corner setup 67.3 ps (TNS 0.0), fast corner hold 11.9 ps (TNS 0.0)

The placed worst is the scan enable's input path to the matrix rows' scan-enable pins (+40.1 ps, release 2.3 +78.4 ps), which
the tree stage rebuilds; the first logic path is the oldest-match pick into ``squash_lq`` at +51.3 ps. Global routing left 27
gcell edges over the adjusted capacity, all with free tracks, and detailed routing ended with 0 violations.

Release 2.3 against release 3.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (release run, 9bc833a)
     - release 3.0 main line (fd8915e)
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed (record written by this run)
   * - setup, func, SS / TT / FF
     - +74.2 / +203.2 / +244.5 ps
     - +78.1 / +240.4 / +273.7 ps
   * - hold, func, SS / TT / FF
     - +27.9 / +17.6 / +11.4 ps
     - +28.7 / +19.7 / +11.5 ps (shift the same)
   * - setup, shift, SS
     - +450.3 ps
     - +451.9 ps
   * - worst setup path at SS
     - ``g_copy[2].u_table.write_ones`` to macro 3's write data
     - the same path
   * - power on the workload (TT)
     - 51.08 mW
     - 50.86 mW (estimate)
   * - cells after synthesis, registers
     - 49,527, 9,006
     - 48,612 (sign-off's count; 48,628 by synthesis), 9,007
   * - skew / insertion, SS
     - 62.1 / 229.1 ps
     - 67.1 / 256.5 ps (estimate), earliest an SRAM read clock of copy 2
   * - skew / insertion, TT
     - 44.1 / 168.6 ps
     - 54.7 / 195.5 ps
   * - skew / insertion, FF
     - 37.8 / 138.2 ps
     - 50.0 / 162.6 ps
   * - hold buffers, SLVT
     - 3.88%, 0.56%
     - 4.20%, 0.51% (4.25%, 0.51% with the spares left out of the base, as the check now counts)
   * - utilization
     - 57.92%, 57.47% without the spares
     - 57.81%, 57.36% without the 816 spares (103.6 um2)
   * - IR drop, worst rail
     - 0.83%
     - 0.63% (VSS, estimate)
   * - scan
     - 16 chains of 568 to 570
     - 16 chains of 568 to 570, 9,103 flops with the spare flops

Every own check passed and refused its bad input: scan through every chain, every SRAM clock pin in shift, four-state from reset
on RTL and netlist, the gate checks in all 12 runs on both netlists, the shares, the clock tree at three corners, the floorplan,
and the drop-in check of the final DEF against the release 1.1 abstract (``make own-checks``).

The tree is slower than release 2.3's by 27 ps of insertion at SS, and its skew is 5 ps larger, with 12.9 ps left to the
limit at SS. The earliest pin is now an SRAM read clock of copy 2's second pair, 189.3 ps, whose leaf buffer hangs on a net two levels
below the root (``clknet_2_1__f_clk``). The stage aimed it at 210.7 ps on placement parasitics, 5 ps from its target, and
the routed trunk wire brought it in earlier.
This is the largest skew since release 2.0 and is listed for the next release of the main line.

Hand-off views and hazards
--------------------------

``make handoff`` wrote and checked every view of this layout: the abstract against the routed DEF and the release 1.1
reference, the three timing models against the netlist, and the six constraint files against the project's own (all slacks
equal), each with its bad case refused. ``make check-models`` passes at SS, TT and FF (largest differences 0.65, 0.70 and
0.64 ps, all at a ``scan_out`` early fall). ``make hazards`` times each path class that the specification budgets for the size;
the worst is the oldest-match pick into ``squash_valid``, +86.2 ps at SS, and the SRAM read has +510.5 ps.

A clean checkout of commit 41dc438 with an empty build folder rebuilt this layout byte for byte (DEF and parasitics), and
``make signoff`` gave SIGNOFF PASS with 29 passed, the run record included, and every own check passing, in 36 minutes.
