Repair buffer chains
====================

Both release 3.0 layouts carry series of buffers and inverters that the router's repairs put in, where a fan-out tree would
serve the same loads. The longest, in the derivative, hangs 24 cells in a row on one of copy 2's select lines and takes 591 ps
of the 1,000 ps path from ``select_half`` to ``rotate_vector``. We listed every such series in both layouts and at every stage,
traced where and why they are built, and tried two flow changes on the derivative. The figures are from the layouts of the
run records "Release 3.0, the main line with train_off" and "Release 3.0, first full pass of the 80-entry derivative", which a
clean checkout of commit 41dc438 rebuilt byte for byte, and from their sign-off power tables.

Listing
-------

``make repair-chains`` (``scripts/repair_chains.tcl``) reads a DEF, or a ``.odb`` in the router, and takes the repair cells
by the names the router gives them (``rebuffer``, ``load_slew``, ``remap``, ``hold``, ``input``, ``output`` and the like,
with a number). Each buffer or inverter among them hangs on the one that drives it, so they form trees rooted at ordinary
logic, a register or a port. A series is a path of such cells from the root net to a load, and every tree with a path of more
than eight cells is listed with its driver, its loads, the registers it reaches, its area and its power. A tree with more
than four cells over the limit for each level is counted apart as a deep fan-out tree. The scan enable's is the only one,
with about a hundred cells a level. The share is of the logic cell area (standard cells with a signal pin), which equals
sign-off's cell area. The script stops with an error where it cannot read the layout or the power table, where the table
does not list exactly the layout's instances, or where it finds no repair cell. ``make repair-chains-bad`` runs it on the
floorplan, which holds none::

  CHAINS: FAIL no repair cells in build/mdp_lq80/2_floorplan.def
  repair-chains-bad: refused as expected

A missing DEF, a truncated DEF (the DEF reader's error) and the main line's power table given with the derivative's layout
(138,357 instances against 177,470) each stopped it as well.

Final layouts
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - main line, 62 entries
     - derivative, 80 entries
   * - repair cells, of them buffers or inverters
     - 10,995, 10,821
     - 14,316, 13,919
   * - chains over 8 cells
     - 3
     - 7
   * - cells in them
     - 68
     - 142
   * - their area, share of the logic cell area
     - 5.03 um2 of 8,669.9, 0.06%
     - 10.40 um2 of 10,853.8, 0.10%
   * - their power, sign-off's table (TT, workload)
     - 0.0187 mW of 50.86, 0.04%
     - 0.0362 mW of 53.09, 0.07%
   * - scan enable tree, depth
     - 13
     - 14
   * - its cells on series over 8, of the tree
     - 764 of 998
     - 1,562 of 1,602
   * - their area, share
     - 78.28 um2, 0.90%
     - 121.55 um2, 1.12%
   * - their power
     - 0.0023 mW
     - 0.0039 mW

.. list-table::
   :header-rows: 1

   * - level
     - length
     - cells
     - um2
     - uW
     - driver
     - reaches
   * - main
     - 16
     - 37
     - 1.78
     - 10.29
     - ``_057292_`` (AND4x1), a select line of copy 0
     - 31 bits of ``g_copy[0].u_predict.rotate_vector``
   * - main
     - 10
     - 22
     - 2.73
     - 8.36
     - ``g_copy[3].u_table.write_ones``, two hold cells ahead
     - the 256 write data pins of copy 3's macros
   * - main
     - 9
     - 9
     - 0.52
     - 0.00
     - ``_057297_`` (AND3x1), copy 0
     - 27 bits of copy 0's ``rotate_vector``
   * - derivative
     - 24
     - 47
     - 2.35
     - 0.03
     - ``remap11288`` (AND4x1), copy 2
     - 32 bits of copy 2's ``rotate_vector``
   * - derivative
     - 13
     - 17
     - 1.12
     - 8.42
     - ``remap11319`` (AND4x1), copy 0
     - 28 bits of copy 0's ``rotate_vector``
   * - derivative
     - 10
     - 28
     - 2.92
     - 8.67
     - copy 2's ``write_ones``, three hold cells ahead
     - copy 2's 256 write data pins
   * - derivative
     - 10
     - 16
     - 1.88
     - 6.14
     - copy 3's ``write_ones``, two hold cells ahead
     - copy 3's 256 write data pins
   * - derivative
     - 10
     - 16
     - 0.74
     - 6.77
     - ``_067373_`` (AND4x1), copy 3
     - 32 bits of copy 3's ``rotate_vector``
   * - derivative
     - 9
     - 9
     - 0.86
     - 2.39
     - copy 1's ``write_ones``, one hold cell ahead
     - copy 1's 256 write data pins
   * - derivative
     - 9
     - 9
     - 0.52
     - 3.81
     - ``_069585_`` (AND4x1), copy 0
     - 32 bits of copy 0's ``rotate_vector``

Copy 2's select series of 24 is idle in sign-off's workload and has only its leakage there. Sign-off's worst setup path of
the derivative (+88.2 ps at SS) runs through copy 3's ``write_ones`` series. The main line's (+78.1 ps) runs through copy 2's,
which has seven repair cells in a row and is not listed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - main: chains, cells, um2
     - main: scan enable tree, cells, um2
     - derivative: chains, cells, um2
     - derivative: scan enable tree, cells, um2
   * - placement
     - 15, 244, 32.97
     - 239, 21.96
     - 12, 239, 28.94
     - 835, 72.38
   * - clock tree
     - 3, 55, 3.24
     - 428, 45.10
     - 4, 89, 4.78
     - 1,458, 138.17
   * - hold
     - 3, 67, 4.97
     - 764, 84.13
     - 5, 98, 5.64
     - 1,562, 150.14
   * - global route
     - 3, 67, 4.97
     - 764, 78.28
     - 7, 142, 10.41
     - 1,562, 121.55
   * - patch and final
     - 3, 68, 5.03
     - 764, 78.28
     - 7, 142, 10.40
     - 1,562, 121.55

Placement builds the chains. Every one at that stage is made of ``rebuffer`` cells from the timing-driven global placement,
and all but two main line ones end on a ``rotate_vector``. The tree stage's setup repair (80 ps margin) rebuilds or shortens
most of them and changes the sizes of the rest, where nine BUFx12f on one of the derivative's copy 0 lines became HB1xp67
delay cells. Hold repair then puts delay cells ahead of the ``write_ones`` series, which takes three of the derivative's past
eight cells by global route. The scan enable's tree is built at placement and grown by the tree stage's setup repair, whose
worst endpoint at the start is a clock gate's scan enable pin (``scan_en`` has a 500 ps input budget). It adds no chain.

Cause
-----

Each copy decodes ``select_macro``, ``select_half`` and ``select_use`` into eight one-hot lines, and each line drives the
32-bit word mux in front of ``rotate_vector``, 62 to 64 gate pins, mostly in a strip along the macro band. Copy 2's line has
63 pins in a box of 26 by 5.4 um with its AND4 near the middle (x 126.6 um). The series of 24 starts there, runs 10 um west to
the end of the strip and comes back east along its whole length to x 142.4 um. The write data of a copy is one register,
``write_ones``, for the 256 write data pins of four macros, which lie in columns along the macros' edges.

Slew and load repair buffers such a row from one small gate by cutting it into consecutive pieces, each new buffer taking the
far part of the row, so the buffers end up in series along the strip. Nothing asks for speed on these paths at placement
(copy 2's read +305 ps there, timed on the stage's database), so nothing prefers a tree. Buffering before the cells are
spread is not the cause. With the placer's own buffering turned off (``global_placement -keep_resize_below_overflow 0``, a
probe, not a flow run), the plain ``repair_design`` after placement left six series of up to 17 ``load_slew`` cells on the
same lines, and placement missed setup by 29.5 ps.

Setup repair can rebuild a series into a tree, or clone the AND4, because rebuffering, buffer removal and gate cloning are all
on in the flow. It only works on paths under its margin, and copy 2's path read +145 ps after the tree against the 80 ps
margin. Its moves also act one driver at a time. A stage of a series drives its own loads and the next stage, so neither
rebuffering one stage nor taking out one buffer gains anything, and the series stays. The ``write_ones`` paths are the worst at
every stage and still end as series of 8 to 10. On global routes copy 2's path fell to +81.1 ps, the derivative's worst
endpoint at that stage, where repair aims at only 5 ps.

None of the repair options builds a tree where these paths have slack. ``-skip_pin_swap``, ``-skip_gate_cloning`` and
``-skip_buffer_removal`` only take moves away, ``-sequence`` chooses among the same moves, and ``repair_design -pre_placement``
keeps the placer's buffers and plans only the rest (try 1). The routed path, timed flat at SS on the final DEF and SPEF
with the flow's constraints::

  332.5 ^ g_copy[2].u_predict.select_half$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  362.1 v _069135_/Y (INVx1_ASAP7_75t_L)
  389.8 v remap11288/Y (AND4x1_ASAP7_75t_L)
  408.8 ^ rebuffer3260/Y (INVx1_ASAP7_75t_L)
          ... 22 more rebuffer cells, INVx1, INVx2, BUFx2 and one HB1xp67 ...
  980.8 v rebuffer3280/Y (INVx1_ASAP7_75t_L)
 1035.3 v _069787_/Y (AO332x1_ASAP7_75t_L)
 1074.9 v _069789_/Y (OR3x1_ASAP7_75t_L)
 1075.1 v g_copy[2].u_predict.rotate_vector[2]$_DFF_P_/D
   90.2   slack (MET)

Tries
-----

Both tries ran on the derivative from placement to global route, with the same 4 threads as the base run, which rebuilt the
main build's placement, tree and global route DEFs byte for byte.

1. ``repair_design -pre_placement`` in place of the plain ``repair_design`` after placement, so that every net's buffers are
   planned on the spread placement.
2. ``set_max_fanout 16`` at placement, so that each 64-pin line is split into groups of a quarter of its strip before slew
   repair.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - try 1
     - try 2
   * - repair cells after placement
     - 7,125
     - 7,247
     - 12,019
   * - chains over 8 at placement
     - 12 (239 cells)
     - 12 (239)
     - 9 (213)
   * - after the tree
     - 4 (89)
     - 3 (73)
     - 4 (113)
   * - at global route
     - 7 (142, 10.41 um2)
     - 3 (73, 3.95 um2)
     - 5 (122, 7.44 um2)
   * - longest at global route
     - 24, copy 2
     - 24, copy 2
     - 21, copy 2
   * - scan enable tree at global route
     - 1,562 cells, 121.55 um2
     - 1,413, 150.19
     - 1,972, 163.00
   * - setup at placement, after the tree (ps)
     - +47.7, +112.1
     - +48.5, +103.8
     - +44.5, +99.5
   * - hold stage, hold at FF / setup at SS (ps)
     - +5.1 / +96.9
     - +5.0 / +103.7
     - +5.3 / +93.5
   * - global route, setup / hold (ps)
     - +81.1 / +7.3
     - +61.1 / +7.0
     - +57.0 / +7.9
   * - design area at global route
     - 15,310 um2
     - 15,321 um2
     - 15,355 um2

The first try leaves the placer's buffers as they are and plans only what is left, so copy 2's series of 24 stays. The second
adds 4,894 buffers at placement and still strings 21 on copy 2's line. Both cost 20 to 24 ps of setup at global route, the
first on a matrix row's ``waiting`` register and the second on the ``rdy_vec[21]`` output, and both were dropped. The flow is
unchanged.

Decision
--------

The chains are 0.06% (main line) and 0.10% (derivative) of the logic cell area and under 0.1% of the power, far under the 1%
at which we fix rather than list them, and every path through them meets setup at sign-off. They are listed here. The scan
enable tree is 0.90% and 1.12%, but it is a fan-out tree for every scan flop, and most of its cells would stand in any tree.

If setup margin is ever short on these paths, the change belongs in the RTL: a ``write_ones`` copy for each macro, and the
select registers copied for each half of ``rotate_vector``, so that none of these nets reaches more than 64 pins.

Not checked
-----------

- The tries ran on the derivative only, and to global route only. The main line was not tried, since both were dropped.
- Power is sign-off's, at TT on its workload, and only for the final layouts. The stage listings carry no power.
- Repair cells are found by name. A cell that repair adds under another name, or that is put in by hand, is not counted.
- The registers a series reaches are those of its first cell's fan-out, side branches included.
- The router's own register copying was not tried, because the equivalence step of the placed netlist pairs registers one to
  one (the Tools page, Notes).
- In a probe on the derivative's tree-stage layout, ``remove_buffers`` on the 89 cells of its four chains took out the 38
  buffers and refused the 51 inverters. Repair then added one buffer, setup moved from +112.1 to +111.7 ps, and two chains of 37
  cells were left. Most buffers of a series are not needed for slew once the cells are spread, but the command leaves the
  inverters in series, so it is no flow step as it stands.
