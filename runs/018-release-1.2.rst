Run 018: release 1.2
====================

The release run was made as a new user would make it: a fresh clone of commit 9262f6a with an empty build folder. The build came first, on its own, while run 017's sign-off was still using the machine:
``make THREADS=8 final eco-final grade-final`` with an empty environment rebuilt all three layouts in 26 minutes
(02:33 to 02:59). The clone was then brought to commit 6ff7cab, which adds only the grade's recorded figures, and
``make signoff THREADS=8`` with an empty ``HOME`` found every layout current by content and went straight to sign-off
(03:26 to 07:06, 220 minutes): release 1.0 (58 minutes) with its checks and final proof (11 minutes), release 1.1
(67 minutes) with its checks and proof (5 minutes), and the grade (69 minutes) with its checks, drop-in checks and
their bad cases, and proof (10 minutes). It exited with status 0, and ``runs/signoff.csv`` was left unchanged: every
recorded figure of the three releases came out as before. A CI run (20 minutes) shared the machine during release
1.0's sign-off.

The final DEFs are those of runs 016 and 017, byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - final DEF, SHA-256
   * - 1.0
     - ``bc00754db734946ca777a838206a14cec7b19fc850ef24411e452ca99423dc2f``
   * - 1.1
     - ``8b8e090087b90bef0ba7e3bd306833b7606a08e88923bfd2ab2787eb332a141e``
   * - 1.2
     - ``49fc3065d453946e30675a949a980d84c41dd9e6be5172edc488ed49ac0b219d``

Run 016's record gave no checksum. The reference for releases 1.0 and 1.1 is the pair that ``make signoff THREADS=8``
gave on a fresh clone of e10dbf0, the last commit of release 1.1, in the review of that release; this run's equal
them, so the grade's flow, its settings and constraints, and the reworked layout rules of the Makefile left releases
1.0 and 1.1 as released. A clone of commit d712ba4 built with ``make THREADS=8 final eco-final`` had given the same
two checksums before this run, and the grade's equals run 017's.

Sign-off
--------

``make signoff``::

   SIGNOFF PASS rename_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS scan shift: 16 chains, lengths 553 554, 8857 flops, every bit through
   XPROP PASS 73 cycles after reset, no control output unknown
   Verdict: EQUIVALENT (exit 0): ... (make equivalence-final)
   SIGNOFF PASS rename_unit_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS floorplan and scan targets (placed)
   Verdict: EQUIVALENT (exit 0): ... (make eco-equivalence-final)
   PASS  frozen       4 of 4 items passed, 392 s
   PASS  slack        36 of 36 items passed, 523 s
   PASS  ir           2 of 2 items passed, 1988 s
   PASS  clocks       10 of 10 items passed, 4112 s
   PASS  faults       5 of 5 items passed, 23 s
   figures: ... synth_cells=52621 ... power_mw=36.826 period_ns=1.111 setup_slack_ns=0.046892 hold_slack_ns=0.006683 ...
   SIGNOFF PASS rename_unit_900: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS scan shift: 16 chains, lengths 557 558, 8921 flops, every bit through
   PASS M7 straps of build/grade/final/rename_unit.def: all 50 shapes of VDD, VSS as in build/eco/final/rename_unit.def
   PASS insertion at SS: mean 217.8 ps against 219.9 ps, -2.1 ps, bound 10 ps
   PASS insertion at TT: mean 164.9 ps against 165.5 ps, -0.6 ps, bound 10 ps
   PASS insertion at FF: mean 135.4 ps against 135.4 ps, +0.0 ps, bound 10 ps
   PASS strap_shifted rejected: FAIL M7 straps of build/grade/dropin/cases/strap_shifted.def: 2 shapes differ ...
   PASS clock_root_buffer rejected at every corner
   Verdict: EQUIVALENT (exit 0): ... (make grade-equivalence-final)

Every figure of the three sign-off runs equals runs 016 and 017. The grade's ``faults`` check caught all five bad
inputs of its own checks, the strap fault among them.

The clone was then brought to commit 177e161, which adds documents, the hand-off scripts and the tools' procedure
for the hand-off's timer. That procedure is an input of the ECO's stages, so ``make eco-final`` ran them again (2
minutes) and gave the same final DEF. ``signoff run signoff/rename_unit_900.toml --release`` and ``make handoff``
then started side by side on this build at 07:10.

``signoff run signoff/rename_unit_900.toml --release`` at commit 177e161, 64 minutes (07:10 to 08:14)::

   PASS  frozen       4 of 4 items passed, 362 s
   PASS  slack        36 of 36 items passed, 486 s
   PASS  clocks       10 of 10 items passed, 3697 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 27 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rename_unit_900: 31 passed; not applicable: antenna, rebuilt, levels

Hand-off
--------

The first ``make handoff`` stopped with "No rule to make target build/handoff/check/boundary_SS.log": make had read
the grade's sign-off report as a prerequisite of the boundary checks when it started, and the ``--release`` run,
which empties its folder first, removed it a moment later. ``make handoff-cases`` then ran and rejected all nine bad
views. ``make handoff`` was run again at 07:44 (10 minutes) and passed, and once more after the ``--release`` run had
written its report, so that the boundary checks also compare with sign-off's port figures::

   PASS every pin of build/handoff/lef/rename_unit.lef equals build/handoff_1.1/lef/rename_unit.lef: name, direction, use, layers, shapes and order
   PASS abstract of rename_unit: no removed layer, 1936 pins match the netlist and lie on their edges
   PASS boundary timing of rename_unit at SS: the model with the stand-alone constraints lies within 6.0 ps of the block's own figures at every port
   PASS shift constraints of rename_unit at SS: the stand-alone constraints are within 3.0 ps of the project's

At SS, the model with the stand-alone constraints against the flat netlist and sign-off (ps)::

   group     check        model        flat   diff    sign-off   diff
   west_in   setup         60.2        59.3    0.9           -      -
   west_in   hold          24.2        25.6   -1.4        25.6   -1.4
   west_out  setup        148.6       150.6   -2.0       150.5   -1.9
   east_in   setup         51.4        50.6    0.8           -      -
   east_out  setup        165.7       167.6   -1.9           -      -
   fill_out  setup        387.5       389.3   -1.8           -      -

Port by port, the model lies from 2.5 ps below to 1.5 ps above the flat netlist at every corner, against 17.2 ps
below and 5.8 ps above for the models handed over with release 1.1 (run 016). The clock reports give the flops' mean
arrival as 217.8, 164.9 and 135.4 ps at SS, TT and FF, as the insertion check does. The manifest names commit 177e161
and the grade's final DEF (``49fc3065...``).

Not rerun: the first make handoff's failure is a race between two runs on one build, and the rule was left as it is;
a hand-off made after sign-off, as here, does not meet it.

.. image:: 017-grade-900.png

The routed layout of release 1.2, the same as run 017's.

Not run in this record: ``--release`` on releases 1.0 and 1.1 (runs 013 and 016 made it on the same layouts), and
``make handoff`` of releases 1.0 and 1.1 (release 1.1's abstract was built for the pin comparison).
