Hold margin and clock skew on the frozen outline
================================================

The layout signed off at RTL freeze passed with little room in two places: +1.0 ps of hold at FF on the store-pipe port
registers (``stp_addr[3]``), although the hold repair aims at 5 ps, and 72.6 ps of skew over flops and SRAM clock pins at SS
against the specification's 80 ps. The RTL and the outline stayed frozen. Only the clock tree, route and patch stages changed.

Hold
----

The patch stage reported +5.5 ps at FF on the routed design, while sign-off read +1.0 ps on the same layout. Timing the routed
database in one session with both corners showed where the difference came from::

  annotated straight from extraction   slow setup 239.8 ps   fast hold -23.3 ps
  same extraction written to SPEF and read back
                                       slow setup  96.0 ps   fast hold   0.98 ps
  one corner a session, as sign-off    slow setup  96.2 ps   fast hold   1.23 ps

Extraction annotated straight into a session with two corners gives neither corner the right wires. The patch stage therefore
repaired hold misses that were not there (-23.3 ps), judged its result by the same wrong view (+5.5 ps), and stopped. The
route and patch stages now write the SPEF and read it back before timing. The patch stage's hold pass then starts from the
real +0.9 ps at FF (``u_cam.g_row[49].addr[10]``, a scan path), aims at 10 ps past it, and ends when hold at FF is at least the
flow's 5 ps margin. After one round with 2,698 nets routed again it reads +12.1 ps, and sign-off reads +10.4 ps in both modes
(``g_copy[3].u_table.write_mask[54]`` to an SRAM's write mask). The rest of the loss from the hold stage's 5.5 ps to 0.9 ps is
the difference between placement-estimated and extracted wires, which the patch stage now takes up.

Clock tree
----------

At SS the latest arrival (241.8 ps) was on registers of ``g_copy[0].u_predict`` below the level-3 clock net
``clknet_3_0_0_clk``, and the earliest (169.2 ps) on ``g_copy[3].u_predict.write_columns``. That one net drove 20 of the 32 SRAM
leaf buffers: each SRAM clock pin had a buffer of its own, and most of them had moved one level up to that net, which then
carried 52.5 fF and fanout 24. Every register below it came 15 ps late. The SRAM pins themselves (200 to 233 ps) set neither
extreme.

The tree stage now gives each facing SRAM pair one leaf buffer at its channel's mouth for its four clock pins (100 fF), fed
from a register tree net up to two levels above a nearby leaf, with at most two pairs on one net, and sized so that the pair
arrives 5 ps after the registers' mean (see below). The trials, each a full flow to GDS with the same placement:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup SS (ps)
     - hold FF (ps)
     - skew SS / TT / FF (ps)
     - finding
   * - 1
     - one leaf per pair, one pair per net, leaf input nets only
     - +79.5
     - +10.4
     - 83.6 / - / 52.6
     - the last pair found only a level-4 net and arrived 45 ps late; skew fails
   * - 2
     - feeds up to two levels up, two pairs per net, BUFx24 allowed
     - +81.0
     - +6.4
     - 55.1 / - / 37.7
     - two SRAM pairs set the earliest arrival at SS, 3.3 ps ahead of the registers
   * - 3
     - pairs aimed 10 ps after the registers' mean
     - +44.0
     - +11.8
     - 55.6 / 44.1 / 38.9
     - flops set every extreme; the SRAM inputs needed 10 ps more hold, and the delay cell on ``write_ones`` cost setup
   * - 4
     - pairs aimed 5 ps after the mean
     - +66.2
     - +12.1
     - 60.1 / 48.4 / 43.4
     - worst setup on the ``write_ones`` buffer chain, which repair after the tree (10 ps margin) left alone
   * - 5
     - repair after the tree aimed at 80 ps of margin
     - +148.2
     - +12.1
     - 59.0 / 46.7 / 41.8
     - kept

Setup and hold are the patch stage's figures (SPEF read back). The worst setup path in every trial is the write data of one
copy's macros, driven by the single register ``write_ones`` through a chain of eight buffers that timing-driven placement built
for its 256 SRAM pins. The chain's delay moves by 40 ps with the tree. With the repair after the tree aimed at 80 ps, it is
rebuilt and the path has 154 ps of slack at sign-off.

Result
------

``make signoff`` in a fresh clone at commit 62ef56a, with an empty build folder, then ``signoff run signoff/mdp.toml --record``
on the same layout::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  setup/func/SS  0.15433 ns, g_copy[3].u_table.write_ones$_DFF_P_/QN to g_copy[3].u_table.g_macro[0].u_sram.u_ram/wdata_in[0]
  hold/func/FF   0.010387 ns, g_copy[3].u_table.write_mask[54]$_DFF_P_/QN to g_copy[3].u_table.g_macro[2].u_sram.u_ram/wmask_in[54]
  hold/shift/FF  0.010387 ns, the same path

and ``make check-clock`` (pins from the clock report)::

  SS  earliest flop g_copy[3].u_predict.capture_hash[4]$_DFF_P_/CLK 169.4, latest flop g_copy[3].u_table.write_mask[14]$_DFF_P_/CLK 228.4
  TT  earliest flop u_matrix.g_row[4].row[7]$_DFF_P_/CLK 127.3, latest macro g_copy[1].u_table.g_macro[0].u_sram.u_ram/wclk 174.0
  FF  earliest flop u_matrix.g_row[4].row[7]$_DFF_P_/CLK 103.2, latest macro g_copy[1].u_table.g_macro[0].u_sram.u_ram/wclk 144.9

.. list-table::
   :header-rows: 1

   * - figure
     - at RTL freeze (a4352bd)
     - after (62ef56a)
   * - setup, SS, func
     - +101.5 ps
     - +154.3 ps
   * - hold, FF, func and shift
     - +1.0 ps
     - +10.4 ps
   * - skew over flops and SRAM clock pins, SS / TT / FF
     - 72.6 / - / 47.0 ps
     - 59.0 / 46.7 / 41.8 ps
   * - insertion, SS / TT / FF
     - 241.8 / - / 149.9 ps
     - 228.4 / 174.0 / 144.9 ps
   * - hold buffers, share of cell area
     - 2.65%
     - 3.49%
   * - SLVT cells
     - 0.34%
     - 0.30%
   * - utilisation
     - 56.3%
     - 56.6%

At TT and FF one SRAM pair (``g_copy[1]``, macros 0 and 1) sets the latest arrival, 0.1 ps and 1.1 ps after the latest
register, so it lies on the edge of the register window rather than inside it. The skew figures rest on the SRAM view's
internal clock latency, which the ASAP7 view does not state. The clock check takes 0 ps for it, so they are estimates. A macro
view that states less than 21 ps (80 ps less the skew at SS, the tightest corner) would still pass the limit, and the check reads such a value from the view's
clock tree path arcs and fails when the view cannot be read.
