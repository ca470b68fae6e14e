Run 013: release 1.0
====================

The release run was made as a new user would make it: a fresh clone of commit 0b6d325, an empty build
folder, an empty ``HOME``, and ``make signoff THREADS=8``. The flow took 8 minutes
from synthesis to GDS (14:01 to 14:09), the whole sign-off run with ``--record`` 66 minutes, and ``make checks``
5 minutes more. The clone was then brought to commit d60f9c4, which adds only documents and the hand-off scripts,
and ``signoff run signoff/rename_unit.toml --release`` ran on the same build in 49 minutes (15:24 to 16:13),
while ``make handoff`` ran beside it.

The layout equals the second layout of run 012: the flow's stage reports, the register files' clock report and the
final DEF up to the writer's ordering of group members are the same, as the flow repeats at a pinned thread count.

Sign-off
--------

``make signoff``::

   PASS  equiv        6 of 6 items passed, 549 s
   PASS  mutants      2 of 2 items passed, 1704 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  clocks       10 of 10 items passed, 3642 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       15 of 15 items passed, 414 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_uops_per_cycle=4 bench_rename_latency_cycles=2 bench_restore_latency_cycles=3 synth_cells=51158 die_area_um2=21164 core_area_um2=19850 cell_area_um2=8949.2 wire_length_um=6.4154e+05 power_mw=34.657 period_ns=1.176 setup_slack_ns=0.019766 hold_slack_ns=0.008899 timed_endpoints=48993 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS rename_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS scan shift: 16 chains, lengths 553 554, 8857 flops, every bit through
   XPROP PASS 73 cycles after reset, no control output unknown

The timing audit of mode ``func`` took 49 minutes on a machine without other jobs, within the time-out of 100
minutes that ``patience = 5`` gives (run 011 was stopped at 60). The ``faults`` check caught all 15 bad inputs of the
project's own checks.

``signoff run --release``::

   PASS  exceptions   3 of 3 items passed, 2774 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       15 of 15 items passed, 108 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rename_unit: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make handoff`` failed at first, in the read-back of the stand-alone constraints, and passed after two fixes to the
hand-off scripts:

* The stand-alone delays counted from the flops' mean arrival, while the signed constraints count from the register
  that the sign-off helper picks near the mean. On this layout, whose flops spread over 68 ps at SS, that register
  lay 3.3 ps (late) and 4.3 ps (early) from the mean, so the shift read-back, which times one netlist under both
  constraint sets, failed its 3 ps bound in every port group, and the model read-back failed at SS::

     FAIL west_in setup slack 26.9 ps on the model against 34.6 ps flat, -7.7 ps apart (bound 6.0 ps)
     FAIL west_in setup slack 4406.7 ps on the stand-alone against 4403.4 ps project, 3.3 ps apart (bound 3.0 ps)

  The delays now count from the helper's own register (commit 20ff2b4).
* The layout tool's timer and the plain timer then picked different registers, 5.4 ps apart in late arrival, so
  the shift read-back still failed at SS. The shift constraints are now written in the timer that reads them back
  (commit 5c6fe56), and a comment in the written files was corrected (97403d0).

After the fixes, at commit 97403d0 on the same build::

   PASS no geometry on removed layers, strap share within its limit
   PASS abstract of rename_unit: no removed layer, 1936 pins match the netlist and lie on their edges
   PASS timing views of rename_unit at SS read back
   PASS timing views of rename_unit at TT read back
   PASS timing views of rename_unit at FF read back
   PASS boundary timing of rename_unit at SS: the model with the stand-alone constraints is within 6.0 ps of the block's own figures
   PASS boundary timing of rename_unit at TT: the model with the stand-alone constraints is within 6.0 ps of the block's own figures
   PASS boundary timing of rename_unit at FF: the model with the stand-alone constraints is within 6.0 ps of the block's own figures
   PASS shift constraints of rename_unit at SS: the stand-alone constraints are within 3.0 ps of the project's
   PASS shift constraints of rename_unit at TT: the stand-alone constraints are within 3.0 ps of the project's
   PASS shift constraints of rename_unit at FF: the stand-alone constraints are within 3.0 ps of the project's

The model's boundary slacks at SS against the flat timing and sign-off's port figures (``check/boundary_SS.log``)::

   group     check        model        flat   diff    sign-off   diff
   west_in   setup         29.0        34.6   -5.6           -      -
   east_in   setup         23.6        21.7    1.9        19.8    3.8
   east_out  setup        145.4       148.5   -3.1       150.4   -5.0
   fill_out  hold         103.0       102.4    0.6       104.4   -1.4

``make handoff-cases`` rejected all eight bad views, among them a stand-alone delay moved by 20 ps in each mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 013
   * - die, core (um)
     - 203.58 x 103.95, 199.26 x 99.63
     - 205.74 x 102.87, 201.42 x 98.55
   * - cells after synthesis, utilization at the floorplan
     - 52,301, 47.99%
     - 51,158, 47.73%
   * - setup WNS, func, SS / TT / FF (ps)
     - +41.7 / +179.6 / +256.0
     - +19.8 / +180.8 / +266.9
   * - hold WNS, func, SS / TT / FF (ps)
     - +32.6 / +19.7 / +7.3
     - +27.1 / +17.4 / +8.9
   * - setup and hold WNS, shift (ps)
     - +4,374 and +7.3
     - +4,327 and +8.9
   * - register files from the flops' mean at SS, reads and writes (ps)
     - +62 to +95, +88.3 and +68.6
     - -3.0 to +13.9, +116.7 and +103.6
   * - port registers from the flops' mean at SS (ps)
     - -15.6 to +27.3
     - -23.3 to +47.8
   * - static drop VDD / VSS
     - 2.49% / 2.60%
     - 2.46% / 2.66% (17.2 / 18.6 mV)
   * - power at TT, cell area
     - 35.7 mW, 9,049.6 um2
     - 34.7 mW, 8,949.2 um2
   * - global-route overflow (tracks), router violations
     - 21, 0
     - 136, 0
   * - mutants, default draw; lines and branches
     - 30 of 30; 838 of 838, 256 of 259
     - 30 of 30; 841 of 841, 260 of 260
   * - sign-off
     - SIGNOFF PASS, 28 checks, faults not applicable
     - SIGNOFF PASS, 29 checks, 15 faults caught

The worst setup path is the flush input ``flush_checkpoint[3]`` into ``flush_drop_q[1]``, whose register is clocked
49 ps before the register that the port delays count from. The port registers miss the plan's window of 30 ps by
17.8 ps on the configuration request registers (run 012 record), and that miss stands in the README's open items.
Not checked by this run: the ``--seed 2`` mutant draw (run by hand on the testbench of faedaf4, 29 of 30), and CI,
which ran on its own clone (README).

.. image:: 013-release.png
