Size sweep at first synthesis
=============================

The requirements set ``LQ_ENTRIES`` at first synthesis, within 48 to 80, to come nearest 48,000 cells. We synthesized the full RTL
of commit 84e0973 at the slow corner with the project's synthesis script, the size given by the ``MDP_LQ_ENTRIES`` define, and read
the cell count from the synthesis results report.

.. list-table::
   :header-rows: 1

   * - LQ_ENTRIES
     - cells
     - registers
     - area with macros (um2)
     - estimated slack (ps)
   * - 48
     - 38,457
     - 7,182
     - 9,938
     - -69.6
   * - 56
     - 43,345
     - 8,126
     - 10,686
     - -55.5
   * - 60
     - 46,382
     - 8,598
     - 11,077
     - -92.1
   * - 62
     - 48,064
     - 8,834
     - 11,290
     - -35.7
   * - 63
     - 48,292
     - 8,952
     - 11,394
     - -72.2
   * - 64
     - 49,331
     - 9,070
     - 11,483
     - -40.5

Each entry costs about 620 to 740 cells (a 48-bit matrix row, a 45-bit CAM entry with two comparators, LQ state and the ready
and squash logic). 62 entries give 48,064 cells, 64 from the target, so ``LQ_ENTRIES`` is 62. The slack column is the synthesis
tool's own estimate with ideal clocks and wires by fan-out; it moves by tens of picoseconds between neighbouring sizes and decided
nothing. The bench passes at 62 and at 48, 64 and 80 (``make bench-sizes``).

The locked limits give ``cells = 96000``, twice the 48,000 that the requirements name. We left the locked file as it is; the size
check passes against it, and this record holds the design to the requirements' figure.
