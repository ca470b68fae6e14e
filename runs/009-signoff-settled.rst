Run 009: sign-off on the settled RTL
====================================

The design was rebuilt from an empty build folder with ``make signoff THREADS=8`` on the tree of commit
849fada: the settled RTL of 296acb5, the testbench of 33d4ff6 and the grid of run 008. The flow took
17 minutes to GDS. Sign-off then ran on the new layout with ``--record``, with no row in
``signoff/pending``.

.. code-block:: text

   detail_route func_slow  setup     44.6 tns        0.0 hold    21.3 hold_tns      0.0
   detail_route func_fast  setup    275.7 tns        0.0 hold     8.5 hold_tns      0.0
   router violations 0
   strap share M6 9.3% of tracks over standard cells (limit 20%)
   strap share M7 17.3% of tracks over standard cells (limit 20%)
   feed points VDD 50
   PASS  ir           2 of 2 items passed, 1539 s
   PASS  mutants      2 of 2 items passed, 1600 s
   PASS  rtl          7 of 7 items passed, 1776 s

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 009
   * - setup WNS, func, SS / TT / FF (ps)
     - +52.7 / +197.6 / +270.8
     - +67.8 / +211.0 / +280.8
   * - hold WNS, func, SS / TT / FF (ps)
     - +16.0 / +15.0 / +7.6
     - +23.3 / +16.9 / +8.3
   * - setup and hold WNS, shift, SS (ps)
     - +4,347 and +7.6
     - +4,362 and +8.3 (FF)
   * - static drop VDD / VSS (mV)
     - 162 / 171
     - 17.2 / 18.0 (2.46% / 2.58%)
   * - power at TT (mW)
     - 101.9
     - 35.4
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cell area, utilization
     - 10,820 um2, 55%
     - 10,852 um2, 55%

The new outline is 203.58 x 103.95 um (core 199.26 x 99.63 um, 47.98% at the floorplan). Every check
that reported up to here passed: lock, placement, size, design, grid, structure, crossings, bench,
lvs, equiv, coverage, macros, parasitics, electrical, power, slack, corners, gatesim, routing, drc, ir,
mutants and rtl. The drop stays at the checkpoint spine's outer macros (``g_macro[5]`` on VDD,
``g_macro[1]`` on VSS), 3 mV inside the limit, and the worst standard cell sees 12.4 mV.

Open
----

* The timing audit (sdc, constrained, exceptions, clocks), goals and record had not reported when the
  run was stopped with the session that started it, so ``runs/signoff.csv`` was not written. In run 006 the
  audit took about 48 minutes and passed on the same constraints.

Second whole run on the same layout
-----------------------------------

``make signoff THREADS=8`` was run again on this layout at commit 2d2cfcb, with nothing to rebuild. It took 53
minutes and ended with every check passed except the record::

    PASS  exceptions   3 of 3 items passed, 3203 s
    PASS  clocks       10 of 10 items passed, 3204 s
    PASS  constrained  19 of 19 items passed, 3204 s
    PASS  sdc          20 of 20 items passed, 3208 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rename_unit:record: remove the row
    SIGNOFF FAIL rename_unit (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record fails only because ``signoff/pending`` still held the row for the missing record. The run's
layout checks and its timing audit stand for this layout. Its function checks (bench, mutants, coverage, rtl)
do not count, since the RTL and testbench were being changed in the working tree while they ran, for the
second review of the plan. That change moved the design on, so the next whole run is on new RTL (run 010).
* The macro power is the specification's estimate, so the drop at the spine is an estimate.

.. image:: 009-signoff-settled.png

The worst drop in each 1 um square, VDD above and VSS below, from blue at 0 to red at 21 mV.
