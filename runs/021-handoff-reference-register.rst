Run 021: the hand-off's reference register and the scan chain report
=====================================================================

Release 1.3's hand-off had failed its boundary check at SS in the release run (run 020): the flat netlist on the
hand-off's parasitics read 3.4 ps less setup slack than sign-off at the east outputs, for no cause found then. This
run finds the cause, corrects the hand-off's timing sessions and builds release 1.3's views again with the scan chain
report among them. The layouts are those of run 020.

Build
-----

A new machine with an empty build folder, 8 threads for the layouts. At commit f4ad731 ``make recovery-final``
rebuilt release 1.3 from synthesis in 7.5 minutes (final DEF ``24f37036...``), ``make grade-final`` release 1.2 in
3 minutes more (``49fc3065...``), and ``make eco-final`` releases 1.0 and 1.1 in 6.5 minutes (``bc00754d...`` and
``8b8e0900...``), all equal to run 020's.

``signoff run signoff/rename_unit_900_recovery.toml -j 8``, alone on the machine but for the hand-off, on release
1.3's layout (working tree of f4ad731, changed only in documents and the hand-off's make rules), 30 minutes::

   PASS  slack        36 of 36 items passed, 252 s
   PASS  clocks       10 of 10 items passed, 1719 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 34 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=52621 ... cell_area_um2=8763.8 wire_length_um=6.2513e+05 power_mw=35.741 period_ns=1.111
   setup_slack_ns=0.009836 hold_slack_ns=0.010992 timed_endpoints=49505 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS rename_unit_900_recovery: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal run 020's, and its ``record`` check found them equal to the rows of ``runs/signoff.csv``.

Cause
-----

The two sides read the same parasitics: the hand-off's SPEF equals sign-off's ``parasitics/SS.spef`` line for line
but for the date. They differ in the register that the port delays count from. The signed constraints take it from
the sign-off helper, the register whose clock arrival (midway between early and late) lies nearest the mean over
the registers. The helper leaves the register files out of that mean only where it finds them as blocks among the
LEF masters. Sign-off's timing session reads the layout with its LEF, but the hand-off's stand-alone constraints and
read-back checks ran in the static timer on the netlist and Liberty alone, so the 14 register files' clock pins
counted in. At SS:

.. list-table::
   :header-rows: 1

   * - session
     - sinks
     - mean
     - register picked
     - its late arrival
   * - sign-off (openroad, layout with LEF)
     - 8,985
     - 238.512 ps
     - ``u_fill_pipe.g_segment[2].first_word[28]``
     - 260.8 ps
   * - hand-off before (sta, netlist)
     - 8,999
     - 238.527 ps
     - ``u_output_queue.tail_entry[61]``
     - 257.5 ps

Both registers lie at 238.51 and 238.53 ps, next to either mean, but their late arrivals are 3.4 ps apart, and every
maximum delay counts from the late arrival. The hand-off's flat timing of ``dispatch_src_fp[5]`` (83.3 ps) plus the
3.35 ps gives sign-off's 86.7 ps. An earlier hand-off had met the same offset in its shift check (commit 5c6fe56):
the layout tool's session, which reads the database and so leaves the register files out, picked a register 5.4 ps
from the static timer's in late arrival. The fix then was to write the stand-alone constraints in the static timer
too, which made the hand-off agree with itself but not with sign-off.

Fix
---

Commit 0be4158 reads the cells' and the register files' LEF first in the three hand-off sessions that read the signed
constraints: the stand-alone constraints, the flat read-back and the shift check, which now run in openroad. The
model is written in the layout tool from the routed database, as before. Flat timing of release 1.3 on the hand-off's
parasitics against sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - hand-off before
     - hand-off after
   * - setup, SS
     - +9.8
     - +13.2
     - +9.8
   * - setup, TT
     - +164.3
     - +162.0
     - +164.3
   * - setup, FF
     - +242.8
     - +242.5
     - +242.8
   * - hold, SS
     - +24.5
     - +27.9
     - +24.5
   * - hold, TT
     - +21.0
     - +19.2
     - +21.0
   * - hold, FF
     - +11.0
     - +11.0
     - +11.0
   * - east outputs, setup at SS
     - +86.7
     - +83.3
     - +86.7

Hand-off of release 1.3
-----------------------

``make handoff`` at commit 0be4158, from an empty hand-off folder, 4 threads, 14.5 minutes; the manifest names commit
0be4158, the database ``vt_swap.odb`` (``f12a6bd1...``) and the final DEF ``24f37036...``::

   PASS every pin of build/handoff/lef/rename_unit.lef equals build/handoff_1.2/lef/rename_unit.lef: name, direction, use, layers, shapes and order
   PASS no geometry on removed layers, strap share within its limit
   PASS abstract of rename_unit: no removed layer, 1936 pins match the netlist and lie on their edges
   func at SS: worst setup slack 9.8 ps, worst hold slack 24.5 ps
   func at TT: worst setup slack 164.3 ps, worst hold slack 21.0 ps
   func at FF: worst setup slack 242.8 ps, worst hold slack 11.0 ps
   PASS timing views of rename_unit at SS (and at TT and FF) read back
   PASS boundary timing of rename_unit at SS (and at TT and FF): the model with the stand-alone constraints lies within 6.0 ps of the block's own figures at every port
   PASS shift constraints of rename_unit at SS (and at TT and FF): the stand-alone constraints are within 3.0 ps of the project's

At SS, the model with the stand-alone constraints against the flat netlist and sign-off, in ps (sign-off's report
gives the worst figure of some groups only)::

   group     check        model        flat   diff    sign-off   diff
   west_in   setup         11.3         9.8    1.5         9.8    1.5
   west_in   hold          21.9        24.5   -2.6        24.5   -2.6
   east_out  setup         83.8        86.7   -2.9        86.7   -2.9
   fill_out  hold         116.6       114.4    2.2       114.4    2.2

Port by port the models lie from 3.4 ps below to 2.4 ps above the flat netlist at SS, TT and FF. The stand-alone
constraints count from sign-off's register (``# At SS the clock reaches u_fill_pipe.g_segment[2].first_word[28]``).
A run of the same commit on a hand-off folder built before the fix gave the same views but for the SPEF's date line.
``make handoff-cases`` then rejected all nine bad views (3.5 minutes): a removed layer, a pin off its edge, a fill bit
moved, a renamed Liberty pin, a missing net in the SPEF and in the model's parasitics, a port delay changed by 20 ps
in a stand-alone SDC of each mode, and a model 8 ps optimistic at one west input.

The views now hold the scan chain report (commit 6f98953), copied from the clock tree stage that ordered release
1.3's chains last::

   scan chains 16, flops 8985, lengths 561 562
   5ffcf410dbd02dadaa050a910a12c75100a7ddf9850d7b67edc74bba12d056c8  scan/scan_chains.rpt

The other releases' views below carry theirs: 8,857 flops in chains of 553 and 554 (release 1.0), 8,921 in chains of
553, 554, 559 and 561 (release 1.1) and 8,921 in chains of 557 and 558 (release 1.2), the lengths that the
integration notes give.

Other releases
--------------

The other releases' views were built with the corrected scripts at commit 0be4158, each in a folder of its own
(``make handoff HANDOFF_RELEASE=1.2 HANDOFF=build/handoff_1.2`` and so on, 4 threads, 14 to 16 minutes each), and each
release was signed once more for its boundary check to compare against (``signoff run ... -j 8``, one at a time):

.. list-table::
   :header-rows: 1

   * - release
     - sign-off
     - flat setup / hold at SS, TT, FF (ps)
     - flat against sign-off
     - model against flat, every port
   * - 1.2
     - SIGNOFF PASS, 31 checks, 30 minutes
     - +46.9 / +25.6, +186.1 / +17.4, +252.9 / +6.7
     - within 0.1 ps
     - -2.5 to +1.5 ps
   * - 1.1
     - SIGNOFF PASS, 31 checks, 21 minutes
     - +19.3 / +27.3, +181.2 / +17.6, +266.7 / +8.9
     - equal
     - -2.7 to +1.8 ps
   * - 1.0
     - SIGNOFF PASS, 30 checks, 31 minutes
     - +19.8 / +27.1, +180.8 / +17.4, +266.9 / +8.9
     - equal
     - -2.7 to +1.8 ps

Every sign-off figure equals its row in ``runs/signoff.csv`` (the ``record`` check passed for releases 1.1 and 1.2;
release 1.0's configuration has none). Every read-back check of the three passed, and the abstracts' pins equal those
of the release before. "Flat against sign-off" compares the worst setup and hold slack of each corner and each port
group that sign-off's report names; sign-off rounds release 1.2's worst setup at FF to 252.95 ps. The release 1.2
figures of the integration notes (models within 2.5 ps of the flat netlist) are unchanged by the fix, since the model
and the flat timing moved together; the release 1.1 table there now gives this run's figures, which differ from the
earlier ones by 0.1 ps at most.

Not run
-------

``make signoff`` for the four releases and ``signoff run ... --release`` were not run again, since no layout or
constraint changed, so the project's own checks and drop-in checks were not repeated on these builds. ``make
handoff-cases`` ran on release 1.3's views only. CI was not run in this session before landing.
