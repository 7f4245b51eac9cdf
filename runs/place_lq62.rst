Placement at 62 entries
=======================

After the size sweep set ``LQ_ENTRIES`` to 62 (commit 2fb0dab), ``make place`` rebuilt every stage from synthesis.

- Synthesis: 48,064 cells, 8,834 registers, 11,290 um2 with macros.
- Floorplan: core 209.52 x 104.76 um (388 rows), 2:1, from 7,531 um2 of cells after the scan swap and 4,494 um2 of macros at
  56%; macro band 197.76 um wide, 8 um channels.
- Placement: 57% utilisation, 16 chains of 552 or 553 flops.

Slow-corner setup: worst slack +91.5 ps, WNS 0, TNS 0. The worst endpoints are the squash register (pick of the oldest match,
954 ps of arrival against 1,046 ps required), then the matrix ready registers (907 ps). Hold with ideal clocks: -9.2 ps on the
store-pipe and load-pipe port registers, before any hold repair.

The placed picture (layout_place_lq62.png, from ``make picture``) shows the plan's placement: the CAM south-west, the matrix
south-east, the LQ and SQ state in the centre and the predict pipelines in the rows under the macro band. The squash register sits
north of centre, between the CAM and the LQ state, and not by the south pins as the plan drew it; its output paths have slack.
