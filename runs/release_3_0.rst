Release 3.0, both products closed and released
==============================================

Release 3.0 ships the main line at 62 load-queue entries, with train_off in its RTL, and the derivative at 80 entries in a tile
of its own, both at 1,000 ps. The first layouts of both (run records Release 3.0, the main line with train_off, and Release
3.0, first full pass of the 80-entry derivative) left five open points. This record gives the cause of each, the change, and the
figures before and after, then the release run. Every run used 8 threads (own checks and views 4). The working builds are at
commit 87c92ba, with the flow at d5cd3db: ``make gds`` and ``make lq80-gds``, ``signoff run ... --record`` of each
configuration, ``make own-checks`` at each level, ``make handoff`` and ``make lq80-handoff`` with ``check-models``.

Input hold under the views' conditions
--------------------------------------

The derivative's first pass wrote its fast model in a session that read -1.0 ps of hold at FF. Flat timing of the final layout
with the functional constraints, read once with the port drivers and once without them, gave the same path in both:

.. code-block:: text

   Startpoint: disp_ld_lq[7] (input port clocked by clk)
   Endpoint: g_copy[0].u_predict.capture_lq[7]$_DFF_P_
     119.6  119.6   clock network delay (propagated)        (reference register)
     0.0  119.6 v disp_ld_lq[7] (in)                         (no driver)
    15.3  134.9 v hold12206/Y (HB1xp67_ASAP7_75t_L)
     9.7  144.6 v hold15152/Y (HB1xp67_ASAP7_75t_L)
    10.8  155.4 v hold15292/Y (HB1xp67_ASAP7_75t_L)
   141.7  141.7   clock network delay (propagated)        (capture register)
     8.0  149.7   clock uncertainty
     6.7  156.5   library hold time
                -1.0   slack (VIOLATED)

With ``BUFx2_ASAP7_75t_R`` driving the port, as sign-off's constraints have it, the port's own arc took 11.0 ps and the first
hold cell 5.2 ps more for the slower edge, and the path kept +13.6 ps. The capture register sits just under its pin above copy
0, its leaf at the north-west corner comes 22.1 ps after the reference register, and the data path is three hold cells. The hold
stage had met its 5 ps margin with the driver's help only.

The stages that repair hold now read the constraints with each data input's driver kept for setup only (``set_driving_cell
-max``), the clock port's driver kept for both. In a trial on the first pass's tree the derivative's least input hold at FF
without drivers went from -1.0 to +14.6 ps. ``make port-hold`` now times every input group at SS and FF with and without the
drivers and fails on a negative slack; ``make port-hold-bad`` is refused at a 40 ps hold uncertainty:

.. code-block:: text

   port-hold-bad: refused as expected: PORT-HOLD: FAIL fast views   csr_addr       worst hold    -5.6 ps at u_csr.address[0]$_DFF_P_/D

Main line clock skew
--------------------

The main line's first 3.0 layout had 67.1 ps of skew at SS against 62.1 ps in release 2.3. Its latest flop, ``u_matrix.g_row[36].row[1]``,
hangs on a leaf of ``clknet_2_2__f_clk``, which also carried the 40 um wires of three SRAM pairs from their feeding point up to
their channel mouths: that net's matrix leaves came out at 171.3 ps at SS against 154 to 164 ps for the other level-3 buffers.
Copy 1's second pair hung its gates straight on ``clknet_leaf_5_clk`` (the rule that the first 3.0 layout added) and delayed
its 1,990 flops by about 11 ps. The early end was an SRAM read clock of copy 2, within 1.2 ps of the earliest flop. At the hold
stage's estimate, the same tree without the pair feeds read 55.7 ps in place of 74.6 ps.

Each pair's leaf buffer now stands at the feeding net's pin nearest the pair, so the wire up to the band is the pair's own, and
the direct hang is gone. The stage's lines for the main line:

.. code-block:: text

   CTS: ... by clock_sram_buffer_3 (BUFx8_ASAP7_75t_L) on clknet_2_1__f_clk at (94.1, 47.1), arrival 203.5 ps
   CTS: ... by clock_sram_buffer_5 (BUFx8_ASAP7_75t_L) on clknet_2_1__f_clk at (94.4, 47.2), arrival 215.4 ps
   CTS: 76 register leaves, mean register clock arrival 211.0 ps, SRAM target 216.0 ps

Copy 1's second pair (``clock_sram_buffer_3``) lands 12.5 ps from its target, inside the 15 ps tolerance. About 12 ps of the
insertion stays above release 2.3's, because the tree builder now puts one more buffer level under the root.

Repair buffer chains and the other points
-----------------------------------------

The chains are traced in run record Repair buffer chains: built by slew repair at placement, 0.06% and 0.10% of the cell area
in the first layouts, and two flow tries cost setup without removing the longest. They stay, listed with their figures. The
size checks and the predict pipelines' placement change no layout: synthesis gives the same netlists byte for byte, and the
placement reading is in the specification (section Floorplan).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - main line, first 3.0 layout (fd8915e)
     - main line, released (87c92ba)
     - derivative, first pass (fd8915e)
     - derivative, released (87c92ba)
   * - sign-off
     - PASS, 28
     - PASS, 28 (record written)
     - PASS, 28
     - PASS, 28 (record written), locked die-area goal
   * - setup, func, SS
     - +78.1 ps
     - +72.6 ps
     - +88.2 ps
     - +87.2 ps
   * - hold, FF, both modes
     - +11.5 ps
     - +11.2 ps
     - +10.5 ps
     - +10.6 ps
   * - least input hold at FF, no driver / driver (``make port-hold``)
     - not measured / not measured
     - +20.6 / +24.2 ps
     - -1.0 (fast model session) / +12.7 ps
     - +20.8 / +20.4 ps
   * - hold in the fast model's session
     - +3.5 ps
     - +11.9 ps
     - -1.0 ps
     - +11.1 ps
   * - skew / insertion, SS
     - 67.1 / 256.5 ps
     - 56.8 / 240.1 ps
     - 57.0 / 249.3 ps
     - 53.7 / 244.9 ps
   * - skew / insertion, TT
     - 54.7 / 195.5 ps
     - 46.2 / 181.5 ps
     - 43.3 / 188.1 ps
     - 40.5 / 184.3 ps
   * - skew / insertion, FF
     - 50.0 / 162.6 ps
     - 41.6 / 149.9 ps
     - 38.7 / 156.1 ps
     - 35.4 / 152.0 ps
   * - power, workload, TT
     - 50.86 mW
     - 50.88 mW
     - 53.09 mW
     - 53.12 mW
   * - hold buffers, SLVT (without spares)
     - 4.25%, 0.51%
     - 4.23%, 0.95%
     - 3.91%, 0.70%
     - 4.17%, 0.75%
   * - utilisation
     - 57.81%
     - 57.84%
     - 55.62%
     - 55.79%
   * - IR drop, worst rail
     - 0.63%
     - 0.64%
     - 0.74%
     - 0.75%
   * - repair series over 8 cells
     - 3, 68 cells, 0.06%
     - 5, 85 cells, 0.08%
     - 7, 142 cells, 0.10%
     - 4, 70 cells, 0.04%
   * - timing models, largest difference SS / TT / FF
     - 0.65 / 0.70 / 0.64 ps
     - 0.86 / 0.72 / 0.65 ps
     - 0.77 / 0.74 / 0.64 ps
     - 0.73 / 0.92 / 0.79 ps
   * - worst hazard path, SS
     - +86.2 ps
     - +104.3 ps
     - +114.4 ps
     - +99.4 ps

Power, IR drop, skew and every figure that rests on the SRAM view are estimates, because the view is typical only. The
derivative's sign-off includes the die-area goal of its locked limits (27,716 um2, met exactly by the frozen outline).

The flow of the released layouts:

.. code-block:: text

   main line
   CTS: slow corner worst slack 117.2 ps, WNS 0.0 ps, TNS 0.0 ps
   HOLD: fast corner worst hold slack 5.2 ps, TNS 0.0 ps; slow corner worst setup slack 105.7 ps, TNS 0.0 ps
   HOLD: with the input drivers for hold too, fast corner worst hold slack 5.2 ps
   GROUTE: slow corner setup 99.6 ps (TNS 0.0), fast corner hold 7.3 ps (TNS 0.0)
   ECO: final, slow corner setup 67.0 ps (TNS 0.0), fast corner hold 11.9 ps (TNS 0.0)
   derivative
   CTS: slow corner worst slack 111.1 ps, WNS 0.0 ps, TNS 0.0 ps
   HOLD: fast corner worst hold slack 5.5 ps, TNS 0.0 ps; slow corner worst setup slack 108.5 ps, TNS 0.0 ps
   GROUTE: slow corner setup 89.8 ps (TNS 0.0), fast corner hold 7.5 ps (TNS 0.0)
   ECO: final, slow corner setup 84.5 ps (TNS 0.0), fast corner hold 11.1 ps (TNS 0.0)

Both routed with 0 router violations. From sign-off:

.. code-block:: text

   SIGNOFF PASS mdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdp_lq80: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   HANDOFF-MODEL: PASS tt mdp_tt.lib, 5620 arcs at 2 points, 0 failing at a tolerance of 1.0 ps, largest -0.92 ps at
   squash_lq[5] early fall at 40 ps, 20 fF

.. image:: layout_release_3_0.png
   :width: 600

.. image:: layout_lq80_release_3_0.png
   :width: 600

The main line (213.84 by 106.92 um) and the derivative (235.44 by 117.72 um), ``make picture`` and ``make lq80-picture`` at
commit 87c92ba, in the colours of the README.

Release run
-----------

A clean clone of commit 87c92ba with an empty build folder ran ``make signoff`` (both products, 82 minutes), then ``make handoff
check-models`` and ``make lq80-handoff lq80-check-models`` (25 minutes), then ``signoff run --release`` of each configuration
(11 and 12 minutes):

.. code-block:: text

   SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: every check passed and every bad input was refused
   SIGNOFF PASS mdp_lq80: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: every check passed and every bad input was refused
   signoff: both products signed off, and every own check passed
   DROPIN: PASS build/mdp/handoff/mdp.lef matches tests/cases/abstract_release_1_1.txt: 213.84 x 106.92 um, 681 signal pins
   check-models: every model arc within 1.0 ps of flat timing          (both products)
   release:  SIGNOFF PASS mdp: 29 passed
   release:  SIGNOFF PASS mdp_lq80: 29 passed

``final.def``, ``final.v`` and ``final.spef`` of both products were byte-identical to the working build's, so every figure
above stands for the release. With the record rows committed, the record check passed (29 passed against 28 in the working
runs, which wrote the rows). CI (``make ci``, 16 steps) passed in 9.4 minutes in a fresh clone with an empty home folder at
commit 092fede, which has the same code.

What was not run
----------------

- The sign-off command's own bench build was not tried with a size outside 48 to 80.
- No placement region for the predict pipelines was run; the reading of the paths decided against it.
- ``make power-sweep`` was not rerun for the released layouts. The SWEEP rules (420 cycles at 62 entries, 580 at 80) are
  worked out from the released layouts' workload power, and the main line's, at 380 cycles since release 2.1, had moved up
  with its power (specification, section Closure of release 3.0).
