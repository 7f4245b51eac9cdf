Sign-off at RTL freeze
======================

With the bench passing, coverage at 100% of lines and branches and the mutants at their bars, the RTL was frozen and the outline
derived from the first routed run: 12,888 um2 of cells, taps and macros at 56% and 2:1, rounded to 396 rows by 3,960 sites, gives
213.84 x 106.92 um (commit 51cbc3c). The flow then rebuilt from the floorplan.

The first route on the wider die left 23 end-of-line and spacing faults on M4 at the north edge::

  violation type: Lef58EolKeepOut
      srcs: net:_009603_ net:disp_ld_lq[0]
      bbox = (41.0200, 106.8480) - (41.0270, 106.8480) on Layer M4

All five ports involved sat over an SRAM's column of pins (x = 41.08, 107.24, 139.96, 156.68, 164.68 um), where the port's wire
meets the pins' line ends at the die edge. The pin placer now excludes each column (plus 0.5 um) from the north edge, and a port
moved off the supply grid is no longer allowed onto a neighbour (the first try of that move stacked two pins). The route was then
clean.

``signoff run signoff/mdp.toml --record`` on that layout::

  PASS  slack        36 of 36 items passed, 129 s
  PASS  clocks       10 of 10 items passed, 552 s
  PASS  drc          3 of 3 items passed
        note: 43520 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 452 s
  SIGNOFF PASS mdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup, SS, func / shift
     - +101.5 ps / +451.3 ps
     - sign-off
   * - worst setup path
     - ``g_copy[0].u_table.write_ones`` to the write data of an SRAM of copy 0, 1,139 ps arrival
     - sign-off
   * - hold, FF, func and shift
     - +1.0 ps, on the store-pipe port registers (``stp_addr[3]``)
     - sign-off
   * - clock skew, latency, clock-pin slew
     - 37.5 ps, 196.4 ps, 30.5 ps (registers only, as sign-off counts them)
     - sign-off
   * - skew and insertion over flops and SRAM clock pins, SS / FF
     - 72.6 / 47.0 ps, 241.8 / 149.9 ps
     - ``make check-clock``
   * - router violations, DRC beyond a stock block's rules
     - 0, 0
     - sign-off
   * - cell area, placed cells, utilisation
     - 8,314 um2, 56,069, 56.3%
     - sign-off
   * - hold buffers, SLVT
     - 2.65% of cell area, 0.34% of cells
     - ``make check-shares``
   * - IR drop
     - 1.11% (7.8 mV)
     - sign-off
   * - power (workload, TT)
     - 114.7 mW, of which 103.5 mW in the SRAMs
     - sign-off, an estimate (typical-only SRAM view)
   * - scan, four-state reset check
     - 16 chains shift and capture; no unknown control output
     - ``make check-scan``, ``make check-xprop``

Each own check also refused its bad input (``make check-faults``). Hold at FF has only 1.0 ps of margin on port-input registers,
which arrive at 0 ps minimum input delay; that is thin and is the first thing to watch after any change. Paths that touch
``fakeregfile_128x64`` rest on its typical-only view with the 10% derate and are estimates. The power figure takes the macros from
their Liberty and the 1.5 mW each that the limits give.

Rerun after the constraints were split for the hand-off views (commit a4352bd): the layout rebuilt unchanged, and
``make signoff`` gave::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own-checks: every check passed and every bad input was refused
