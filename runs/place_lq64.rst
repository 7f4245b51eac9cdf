Trial placement at 64 entries
=============================

The first full RTL (commit 84e0973) went through synthesis, floorplan, scan swap, power grid, placement with chain stitching,
repair and detailed placement (``make place``) with the mission's clock from the first run.

- Synthesis: 49,331 cells, 9,070 registers, 11,483 um2 with the 4,494 um2 of macros.
- Floorplan: 213.84 x 106.92 um core, 2:1, from the area after the scan swap at 56%; the macro band is 197.76 um wide with 8 um
  channels, leaving a 16 um east end that keeps rows with taps.
- Placement: 54,490 cells, 1,868 taps, 16 chains of 566 to 568 flops, utilisation 55.8%.

Worst setup slack at the slow corner was +115.2 ps, with no failing endpoint, against the goal of no worse than -56 ps::

  Startpoint: u_lq_state.upper_state[50]
  Endpoint:   u_squash.squash_lq[4]
  arrival 936.5 ps, slack 115.2 ps (MET)

The longest paths are the oldest-match pick from the LQ head (about 30 logic levels) and the resolve-to-ready path (store-pipe
register to a matrix ready register, about 913 ps). A trial global route used 21.8% of the tracks with no overflow and gave
+93.9 ps. Hold at placement with ideal clocks was -9.3 ps on the port-input registers of the store pipes, left for hold repair
after the clock tree. Nothing needed fixing in the RTL for timing at this stage.

Not run here: clock tree, hold repair, routing.
