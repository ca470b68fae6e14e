Run 012: the netlist with slot-named error injection, and retapping the register files
=====================================================================================

Error injection now names the history-buffer slot (commit 4590b1f), which changed the netlist. This run rebuilt it
in a clone of commit a11169d, with its own build folder, and timed each layout with ``signoff run --only
slack,electrical`` and ``make macro-paths`` on sign-off's SS parasitics. It decided three things.

Outline
-------

Synthesis gave the new netlist 52 um2 less cell area than the frozen one, although the change adds two flops and a
few gates. The floorplan, which derived the rows from each netlist, then shrank the die to 205.20 x 102.60 um
(21,054 um2), under the locked die-area goal. The outline is fixed at RTL freeze, so the flow now keeps the frozen
365 rows and prints what the netlist alone would take (commit a11169d)::

   FLOORPLAN this netlist at 48% would take 364 rows; the outline keeps the 365 rows fixed at RTL freeze
   FLOORPLAN die 205.740 x 102.870 um, core 201.420 x 98.550 um, cells 7780.4 um2 (8857 flops at scan area), macros 1693.9 um2, utilization 47.73%

Register-file clock
-------------------

On this netlist the tree came out differently. Moving each macro's buffer up the tree and sizing it, as in run 011,
left four checkpoint macros on one level-3 net that was 29 to 44 ps late at SS, because the next level up was a
whole long stage earlier (first layout below). A last step now takes, for each macro still more than 10 ps off,
the ungated net of the tree driven within 40 um of its buffer whose arrival plus the buffer's own delay comes
nearest the flops' mean (commit ed38ae9)::

   tap u_checkpoint_store.g_macro\[10\].u_regfile.u_macro   34.1 ps, moves to clknet_4_0__f_clk, expected    2.3 ps
   tap u_checkpoint_store.g_macro\[11\].u_regfile.u_macro   22.3 ps, moves to clknet_4_0__f_clk, expected    4.4 ps

The two macros that left the level-3 net also brought the four that stayed there to within 12 ps.

Clock gates
-----------

``make macro-paths`` now also lists the clock window of the 2,745 port registers. In the second layout the 25
configuration request registers behind one clock gate were 46 to 48 ps after the mean, outside the plan's 30 ps
(run 011's layout: -13.5 to +18.4 ps). The tree builder balances gated branches only coarsely. We tried retapping
clock gates too, in two ways, on the same placed database:

* All gates more than 10 ps off at once, within 40 um: many moved onto the same few nets, whose added load made
  them later still (the thread-1 map entries went from +54 to +61 ps on placement parasitics). Stopped at the clock
  tree.
* One group at a time, the furthest outside its bound first, each move measured and undone if it did not help
  (gates bound at 20 ps): the configuration gate went from +64 to +10 ps on placement parasitics, and the layout
  was routed (third layout below). The first stage of fill segment 6 found no better net within 30 um and stayed
  44 ps late, so the window was still missed, and hold at FF fell to +7.2 ps, below run 010's +7.3 ps.

Neither was kept. The release flow uses the macro retap alone (second layout), and the port-register window stands
as an open item in the README, with its figure.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's SS parasitics unless noted)
     - first layout: move up and size
     - second layout: and retap macros (kept)
     - third layout: and retap gates (not kept)
   * - register-file clock, from the flops' mean (ps)
     - +2.9 to +44.2
     - -3.0 to +13.9
     - -1.3 to +15.2
   * - register-file reads, writes, worst setup (ps)
     - +99.6, +82.0
     - +116.7, +103.6
     - +126.6, +103.5
   * - port registers, from the flops' mean (ps)
     - not measured
     - -23.3 to +47.8
     - -23.5 to +44.1
   * - setup WNS, all corners (ps)
     - +40.3
     - +19.8
     - +71.2
   * - hold WNS, all corners (ps)
     - +8.1
     - +8.9
     - +7.2
   * - global-route overflow (tracks), router violations
     - 155, 0
     - 136, 0
     - 171, 0

The second layout's worst setup path is the flush input ``flush_checkpoint[3]`` into ``flush_drop_q[1]``, whose
register is clocked 49 ps before the register that the port delays count from::

   Startpoint: flush_checkpoint[3] (input port clocked by core_clk)
   Endpoint: u_flush_control.flush_drop_q[1]$_SDFF_PP0_
                                           0.0198   slack (MET)

Not checked in this run: every check other than ``slack`` and ``electrical``, which the release run covers.

.. image:: 012-slot-injection-and-retap.png
