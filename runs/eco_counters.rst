Release 1.1 counters ECO
========================

The SQUASHES and WAITS counters (Portage-MDP interface, Counters) were added to the routed release 1.0 layout as a functional
ECO (``make eco-gds``, ``flow/eco_counters.tcl``). The figures below are from the sign-off run of the ECO configuration
(``signoff run signoff/mdp_counters.toml``) on the layout built at commit 4c92255, and the 1.0 figures from the release 1.0
run (commit 52fdfa0). The ECO stage takes about 6 minutes on 8 threads.

.. image:: layout_eco_counters.png
   :width: 600

The ECO's 556 cells in red over the 1.0 layout in grey (``make eco-picture``). The counters, the event register and the new
register-port bits sit in the free rows under the macro band in the north-east, next to the register port. Their place is the
weighted mean of the pins they connect to, legalized with every 1.0 cell locked.

What changed
------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - result
   * - cells added
     - 800 at most
     - 556: 490 from the patch (84 SDFH flops, 406 gates), 66 repair, hold and slew buffers
   * - cells removed
     - 80 at most
     - 26: the 1.0 read mux of ``csr_rdata[23:0]`` (22 AO32x1, two AO332x1, one AND3x1) and the tie cell of
       ``csr_rdata[31:24]``; its eight port buffers stay and take the new read-data flops
   * - cells resized, cells moved
     - 0
     - 0, 0
   * - nets rerouted
     - 1,200 at most (first 1,000)
     - 1,078: 559 new nets, 157 1.0 nets whose pins changed, and 337 neighbours that the router rewired; 26 nets went with the
       removed cells
   * - cut points
     -
     - 83 nets of the new netlist taken from the 1.0 layout, each proved equal by SAT; one candidate refused

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.0
     - ECO
   * - setup, func, SS
     - +154.3 ps
     - +59.6 ps (``u_counters.waits[0]`` to ``u_counters.waits[31]``)
   * - setup, shift, SS
     - +451.3 ps
     - +451.3 ps (the reset path, unchanged)
   * - hold, func and shift, FF
     - +10.4 ps
     - +8.2 ps (``u_matrix.g_row[52].row[15]`` to ``u_matrix.g_row[25].ready``, a 1.0 path)
   * - hold, func, SS / TT
     - -
     - +23.6 / +14.8 ps
   * - skew, SS / TT / FF (``make check-clock``)
     - 59.0 / 46.7 / 41.8 ps
     - 59.0 / 46.9 / 41.9 ps
   * - insertion, SS / TT / FF
     - 228.4 / 174.0 / 144.9 ps
     - 229.1 / 174.2 / 145.1 ps
   * - hold buffers, SLVT (``make check-shares``)
     - 3.49%, 0.30%
     - 3.49%, 0.31%
   * - utilization
     - 56.6%
     - 56.9%
   * - power, IR drop (estimates)
     - 114.6 mW, 1.11%
     - 114.8 mW, 1.11%
   * - scan chains
     - 14 of 552 and 2 of 553 flops
     - 10 of 557 and 6 of 558 flops

The worst setup paths at SS are all in the counters: ``u_counters.waits[0]`` to ``waits[31]`` (+59.6 ps) and
``u_squash.squash_valid`` to ``u_counters.squashes[13]`` (+87.9 ps), each through the full adders of the three low bits, the
carry prefix of the upper bits and the write mux. Sign-off's worst hold at FF is a 1.0 path of the matrix; the 1.0 layout measured +10.4 ps there,
and the ECO's hold repair reaches it only on the nets that the ECO touched.

How it was done
---------------

Synthesis of the patched RTL gives 48,590 cells against 48,064. ``scripts/eco_cones.py`` simulates the routed 1.0 netlist and
the new one from the same register, port and macro values (7,168 patterns in groups of seven densities), finds the 24 registers
and eight outputs whose next value changed and the 84 new registers, and copies their cones from the new netlist. A cone stops
at a 1.0 net with the same values only when a SAT proof of the two cones (Yosys, cut at the same registers, ports and macro pins)
shows them equal. The patched netlist is simulated once more against the new one.

The ECO stage reads ``build/mdp/final.odb``, removes fill, locks every 1.0 cell and holds every 1.0 net that the patch does not
touch from repair. It applies the patch, places the new cells, joins each new flop to an ungated register leaf of the tree (at
most six a leaf, the leaf nearest the mean arrival with 1 ps charged a um) and to the net of the scan enable at the nearest 1.0
flop, stitches five or six flops into each chain, repairs slew, load and setup on placement estimates, routes the changed nets,
and then repairs in rounds on extracted wires. It fails when a 1.0 cell has moved or changed master.

.. code-block:: text

   ECO: patch adds 490 cells (84 flops), 26 nets left empty and removed
   ECO: 69 register leaves, mean arrival at SS 214.7 ps
   ECO: round 1, routed, slow corner setup 2.2 ps (TNS 0.0), fast corner hold -15.1 ps (TNS -15.1), 4 slew and load misses
   ECO: round 2, routed, slow corner setup 24.2 ps (TNS 0.0), fast corner hold 9.4 ps (TNS 0.0), 0 slew and load misses
   ECO: 556 cells added, 0 cells of the start moved, 0 resized

What failed on the way
----------------------

- The scan enable of the new flops on the port's own net gave it 1.4 ns of slew, and every shift path of the block failed
  (TNS -367 ns). The new flops now take the enable from a leaf of its buffer tree.
- Repair before the first route, on wires estimated from global routes, read the whole 1.0 design 519 ps short of setup and
  added 700 buffers; once routed and extracted it had +136 ps. Repair then moved 69 unlocked 1.0 cells by one site. Since
  then only the touched nets are repaired before the route, and 1.0 cells stay locked throughout.
- The counters written as plain adds were mapped to a ripple of 30 gates and missed setup by 89 ps after two rounds. The RTL
  patch now sums the three low bits and increments the upper 29 by a prefix AND.
- Matching nets by simulated values alone took a wide AND of the CAM's match flops for another signal. Sign-off's
  equivalence failed on 95 registers and the four-state reset check read ``csr_rdata[0]`` unknown. Every cut now has a SAT
  proof, which refused that candidate.
- New flops joined leaves behind the matrix's row clock gates, which arrive late: sign-off's equivalence failed on 53 registers.
  Gated leaves are now excluded.
- Choosing the latest leaf within reach made the new flops the latest of the block (skew 83.7 ps at SS); choosing by arrival
  with a small distance charge sent two flops 79 um from their leaf (skew 79.4 ps, clock slew 64.7 ps at TT against 60). The
  present choice gives 59.0 ps.
- Nets rerouted: 1,078 against the plan's first estimate of 1,000, which left out the neighbours that the router rewires. The
  estimate and the goal were revised to 1,200 with that term (Portage-MDP specification, Counters, ECO plan).

Not checked: the timing models of the ECO layout against flat timing fail as for release 1.0 (README, open items).
