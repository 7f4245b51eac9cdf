First routed run
================

Commit 08bc009 took the placed design at 62 entries (core 209.52 x 104.76 um, sized by the floorplan from synthesis) through the
clock tree, hold repair, global and detailed routing, a patch stage on the routed database and the GDS merge (``make gds``, about
1.5 minutes on 8 threads). It was the first full ``signoff run`` of the block, in both modes at SS, TT and FF.

What decided the flow on the way:

- Clock tree. The builder put the SRAM clock pins on a tree of their own. Taking the 32 pins off before the build and hanging each
  on a buffer sized and placed to match its register leaf brought skew at SS from 71.9 to 62.2 ps (own clock check).
- Detailed routing. The first route left 451 violations at the SRAM pin edges: the 8.0 um channel puts those pins 4 nm off the M3
  tracks, and the router dropped vias from M5 onto them, shorting to the macros' own supply bars. An M5 blockage over each pin
  column brought this to 28; moving three south ports off a supply via stack brought it to 0.
- Patch stage. The first slack check failed on hold of -6.7 ps from ``scan_in[1]``, 7 hold buffers over the slew limit and 169
  ports driving logic without a buffer. Port buffers now go in before hold repair, and the patch stage repairs hold and slew on the
  routed database in up to two rounds.

Sign-off of the last layout of this run: 28 checks passed, frozen, antenna, rebuilt, levels and faults were not applicable, and
``record`` failed because runs/signoff.csv did not exist yet.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, SS, func
     - +56.9 ps
   * - hold, FF
     - +4.4 ps
   * - skew and insertion, SS (own check)
     - 62.2 ps, 225.7 ps
   * - skew and insertion, FF (own check)
     - 43.0 ps, 143.9 ps
   * - router violations, DRC beyond a stock block's rules
     - 0, 0
   * - standard-cell area (taps included, fill out)
     - 8,394 um2, with 4,494 um2 of macros
   * - hold-buffer share, SLVT share (own check)
     - 2.76%, 0.38%
   * - IR drop
     - 1.18%

An earlier layout of the same run read +58.0 ps of setup and only +1.8 ps of hold at FF. The flow's own two-corner sessions read the
SRAM write paths about 100 ps more optimistic than sign-off (147 against 57 ps); reading the SRAM view twice under one name was
one cause and was fixed, the rest is not explained, so setup at SS is judged by sign-off alone.

The cell area of this run set the frozen outline (runs/signoff_freeze.rst).
