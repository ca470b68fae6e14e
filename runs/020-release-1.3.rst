Run 020: release 1.3
====================

Release 1.3's layout for release: layout D of run 019 with a stage after detailed routing that moves cells to a
higher threshold voltage where their slack allows (flow of commit 8eac1b6, final DEF ``24f37036...``). This record
gives the sign-off power of layout D, the new stage and what it bought, and the release run: ``make signoff`` for the
four releases, ``signoff run signoff/rename_unit_900_recovery.toml --release`` and ``make handoff``.

Layout D in sign-off
--------------------

Layout D of run 019 (flow of commit c69dc6d) was rebuilt in the working build folder with 8 threads, byte for byte
(final DEF ``a118d549...``). ``signoff run signoff/rename_unit_900_recovery.toml --only power -j 6`` on it read
35.848 mW against the goal of at most 35.8 mW, 0.048 mW over, where run 019 had expected about 35.84 mW from its
estimate. This is the third layout that missed the goal (C: 36.002 mW, the margins of run 019, D: 35.848 mW).

Where the power was left
------------------------

Layout D's standard cells take 16.36 mW: 8.71 mW switching, 7.60 mW internal, 0.05 mW leakage. Switching follows
wire and pin capacitance and the workload, and internal power is mostly the flops' (4.26 mW) and the clock tree's
(0.82 mW), which are RVT and LVT by the flow's choice. Power recovery had already sized down what it could. The
remaining lever was the threshold voltage of the logic. The plan had taken SLVT and LVT to cost leakage only, but the
kit's TT Liberty tables give lower internal energy at a higher threshold voltage too (means over each cell's tables:
SDFHx1 0.252, 0.296 and 0.405 for RVT, LVT and SLVT; BUFx2 0.267, 0.333 and 0.495; INVx1 0.054, 0.104 and 0.229;
NAND2xp5 0.054, 0.088 and 0.175). Layout D's final netlist had 7,019 LVT and 2,184 SLVT cells of 62,346, most of them
repair buffers and the logic on paths that setup repair had sped up.

The threshold-voltage stage
---------------------------

``flow/vt_swap.tcl`` runs on the routed database, on the router's layout extracted with the vias' resistance
(``flow/via_resistance.tcl``, as for the hand-off's SPEF). Each logic cell, in order of the setup slack through it,
moves to RVT (an SLVT cell to LVT if RVT fails) where every path through it keeps 10 ps at SS
(``vt_swap_setup_margin``), or 85 ps on the register files' paths and at the flops that start or end them, where its
hold slack at FF stays at 10 ps or no worse, and its output slew stays within 120 ps or no worse. The clock tree, the
clock gates, ties and spares stay. The cells keep footprint and pins, so no wire changes; the fillers are placed
again, since a gap takes its neighbours' threshold voltage.

On layout D it took 352 s with 8 threads and moved 4,498 of 7,808 candidates: 712 SLVT and 3,303 LVT cells to RVT
and 483 SLVT cells to LVT. The layout tool's worst setup at SS went from +16.4 to +9.6 ps, hold at FF stayed
+12.0 ps, and no slew, capacitance or fanout limit was broken. The worst path ended 0.4 ps under the stage's margin:
the stage reads each cell's slack when that cell moves, and later moves on the same paths can take a little more
(sign-off read +9.8 ps). The TT power of the workload on layout D's sign-off
parasitics and activity (``make recovery-power-estimate`` with ``POWER_PARASITICS=spef``) fell from 35.852 to
35.744 mW: logic 3.741 to 3.695 mW, setup-repair buffers 1.660 to 1.625 mW, slew repair buffers 1.450 to 1.427 mW,
leakage 45.7 to 26.0 uW. The release run's sign-off then read 35.741 mW.

Release run
-----------

A fresh clone of the repository with its own empty build folder and an empty ``HOME``, 8 threads for the layouts and
4 for each sign-off run. Releases 1.0, 1.1 and 1.2 were first built there at commit be6f317 (``make final eco-final
grade-final``), whose flows are those of commit 8eac1b6, and gave the final DEFs ``bc00754d...`` (1.0),
``8b8e0900...`` (1.1) and ``49fc3065...`` (1.2), equal to runs 016 and 018. At commit 8eac1b6 ``make signoff
THREADS=8`` found them current by content, rebuilt release 1.3 from the grade's netlist (final DEF ``24f37036...``), ran
the four sign-off runs side by side, each in its own folder, and then each release's checks one after another.

``make signoff`` ran twice. The first, at commit 8eac1b6, gave SIGNOFF PASS for releases 1.0 (29 checks), 1.1 (30)
and 1.2 (30), and SIGNOFF FAIL for release 1.3 on ``faults`` alone (29 passed): two of its faults planted a broken
chain in the routed database, which the floorplan and scan check had read before the new stage and now reads after
it, and sign-off's copy of the project lacked the new database, so the check failed without the fault. Every other
figure of that run equals the second's. The faults were moved to the new database (commit 0d6916b; 4 of 5 then
passed in a trial run in the working build folder, the fifth needing release 1.2's layout, which that folder lacked),
and the run was stopped in the checks of release 1.1.

The second, at commit 0d6916b, found every layout current and took 103 minutes::

   rename_unit: SIGNOFF PASS rename_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   rename_unit_eco: SIGNOFF PASS rename_unit_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   rename_unit_900: SIGNOFF PASS rename_unit_900: 30 passed; not applicable: antenna, rebuilt, levels, record
   rename_unit_900_recovery: SIGNOFF PASS rename_unit_900_recovery: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.3's sign-off run took 79 minutes beside the other three, and its figures::

   figures: ... synth_cells=52621 ... cell_area_um2=8763.8 wire_length_um=6.2513e+05 power_mw=35.741 period_ns=1.111
   setup_slack_ns=0.009836 hold_slack_ns=0.010992 timed_endpoints=49505 exceptions=1 excepted_endpoints=0

The project's checks that followed passed for every release: release 1.0's checks and final proof; release 1.1's;
release 1.2's checks, drop-in checks against release 1.1 and their cases, and final proof; and release 1.3's
floorplan and scan check, hold-cell count (1,966, limit 2,000), register-file paths (reads +95.2 ps, writes
+91.4 ps, at least 65), utilization (48.28% at the floorplan), Vt mix (SLVT 1.6%: 989 SLVT, 4,199 LVT and 57,158 RVT
of 62,346 cells), macros, removed layers and strap share (M6 9.6%, M7 17.1%), bench figures, scan shift (16 chains
of 561 and 562 flops, 8,985 flops with the 64 spares, every bit through), four-state reset on the RTL and the final
netlist, straps (all 50 shapes equal to release 1.2's), clock insertion (214.1, 162.8 and 134.2 ps at SS, TT and FF,
-3.7, -2.1 and -1.2 ps against release 1.2), and the final proof against release 1.1's RTL (eqcheck: EQUIVALENT).
Only ``make recovery-dropin-cases`` failed, at its first spare-map case: the map rejected the missing spare with
``FAIL spare_g05_xor2_0 is missing``, but make had turned every underscore of the expected text into a space. The case
runner now takes the expected text as a pattern (commit 3fcf39a), and ``make recovery-dropin-cases`` at that commit,
in the same clone, rejected all nine cases: the shifted strap, the late clock root at every corner, release 1.2's
4,885 hold cells, the four spare-map faults (missing, without dont_touch, an input off its tie, a flop behind a clock
gate) and release 1.2's register files at a floor of 90 ps. ``make signoff`` was not run a third time.

The four sign-off runs side by side used up to 48 GB of memory and 37 GB of swap (85 GB in all, at 15:46), on a
machine of 48 GB given 80 GB of swap for the run. The second run's ``--record`` rows were lost when the clone was
reset to the next commit, so ``runs/signoff.csv`` carries release 1.3's rows from the first run's ``--record``, whose
figures are the same.

``signoff run signoff/rename_unit_900_recovery.toml --release -j 8`` at commit cf33767, in the same clone after the
checks, on the same layout, 55 minutes::

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS rename_unit_900_recovery: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal the ``make signoff`` run's: setup +9.8, +164.3 and +242.8 ps at SS, TT and FF in mode ``func``,
hold +24.5, +21.0 and +11.0 ps, mode ``shift`` setup +4,344 ps at SS; power 35.741 mW (internal 7.526, switching
8.701, leakage 0.026 mW of cells, register files 19.587 mW); IR drop 2.61% (18.2 mV) on VDD and 2.74% (19.2 mV) on
VSS; cell area 8,763.8 um2 and 53.2% final utilization; 0 router violations, DRC and LVS passing; mutants 30 of 30
and 20 of 20 in control logic; lines 857 of 857, branches 263 of 263; the frozen ports, pins, pin order and outline
unchanged against release 1.2. Sign-off's port skew at SS is 43.1 ps (bar 55.6 ps), set by ``spare_g03_flop_0``, and
the clock slew 41.5 ps at TT (bar 60 ps). The worst setup path at SS runs from input ``decode_dst_valid[1]``, after its 445 ps budget, through its input
buffer and eight cells to ``g_input[1].u_input_queue.head_entry[15]``, a head entry of thread 1's input queue.

Hand-off
--------

``make handoff`` at commit cf33767, after the ``--release`` run, in the same clone (14 minutes), failed at the boundary
check at SS, and ``make -k handoff`` then built every other view and ran every other read-back (7 minutes)::

   FAIL east_out setup slack 80.5 ps on the model against 86.7 ps sign-off, -6.2 ps apart (bound 6.0 ps)
   FAIL boundary timing of rename_unit at SS
   PASS every pin of build/handoff/lef/rename_unit.lef equals build/handoff_1.2/lef/rename_unit.lef: name, direction, use, layers, shapes and order
   PASS abstract of rename_unit: no removed layer, 1936 pins match the netlist and lie on their edges
   PASS boundary timing of rename_unit at TT: the model with the stand-alone constraints lies within 6.0 ps of the block's own figures at every port
   PASS boundary timing of rename_unit at FF: the model with the stand-alone constraints lies within 6.0 ps of the block's own figures at every port
   PASS shift constraints of rename_unit at SS (and at TT and FF): the stand-alone constraints are within 3.0 ps of the project's
   PASS timing views of rename_unit at SS (and at TT and FF) read back

At SS, the model with the stand-alone constraints against the flat netlist and sign-off (ps)::

   group     check        model        flat   diff    sign-off   diff
   west_in   setup         14.6        13.2    1.4         9.8    4.8
   west_in   hold          25.3        27.9   -2.6        24.5    0.8
   east_out  setup         80.5        83.3   -2.8        86.7   -6.2
   fill_out  hold         113.2       111.0    2.2       114.4   -1.2

Port by port the model lies from 3.4 ps below to 2.3 ps above the flat netlist at SS, within the bound. The miss is
against sign-off: at ``dispatch_src_fp[5]``, the port that sets sign-off's worst output figure, the flat netlist on
the hand-off's parasitics reads 83.3 ps, 3.4 ps below sign-off's 86.7 ps. In release 1.2 sign-off's worst output lay
on the west edge, where flat timing and sign-off agreed within 0.1 ps (run 018), so the east outputs were never
compared with sign-off before. The model is 6.2 ps pessimistic there, on the safe side, but the check holds both
sides to 6 ps, and it stays as it is. The cause of the 3.4 ps was not found in this run: the hand-off's extraction
reads the same via resistances as before (its log lists them), and the netlist is sign-off's. ``make handoff-cases``
was not run. This miss is listed in the README.

Power by class
--------------

From sign-off's power tables (``scripts/power_by_class.py``), in mW at TT on the workload: release 1.2 (run 017),
release 1.3's first signed layout (run 019, layout C) and release 1.3.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - layout C
     - release 1.3
     - cells, release 1.2 and 1.3
   * - logic
     - 3.80
     - 3.87
     - 3.70
     - 43,408 and 43,336
   * - slew and capacitance repair buffers
     - 1.67
     - 1.69
     - 1.43
     - 1,501 and 1,349
   * - flops
     - 4.78
     - 4.82
     - 4.80
     - 8,921
   * - clock tree
     - 2.72
     - 2.88
     - 2.88
     - 321 and 325
   * - clock gates
     - 0.37
     - 0.35
     - 0.35
     - 390
   * - setup-repair buffers
     - 1.53
     - 1.43
     - 1.63
     - 2,473 and 3,051
   * - hold-repair buffers
     - 1.37
     - 0.38
     - 0.39
     - 4,885 and 1,966
   * - port buffers
     - 1.01
     - 0.93
     - 0.93
     - 1,857 and 1,858
   * - spares
     -
     - 0.07
     - 0.07
     - 448
   * - register files' own switching
     - 0.09
     - 0.10
     - 0.10
     - 14
   * - standard cells, with the register files' switching
     - 17.34
     - 16.51
     - 16.25
     -
   * - power at TT, with the estimates
     - 36.83
     - 36.00
     - 35.74
     -

Of release 1.3's 16.25 mW, 8.70 mW are switching (0.10 mW of it the register files'), 7.53 mW internal and
0.026 mW leakage (release 1.2: 0.056 mW). The setup-repair class grew in layout D (run 019: 1.52 to 1.71 mW at global
route), where recovery in the tree stage sized cells down ahead of setup repair at global route; its power and that
of the logic then fell in the threshold-voltage stage.

Hold cells by class
-------------------

From ``scripts/count_hold_cells.tcl`` on release 1.2's routed database (as measured for *Rename unit plan*, "Release
1.3") and on release 1.3's, cells by the driver before the chain and the load after it:

.. list-table::
   :header-rows: 1

   * - source
     - sink
     - release 1.2
     - release 1.3
   * - input buffer
     - flop D
     - 2,499
     - 1,068
   * - flop QN
     - next flop SI
     - 1,136
     - 78
   * - input port
     - its input buffer
     - 399
     - 110
   * - logic
     - flop D
     - 296
     - 244
   * - logic
     - logic
     - 158
     - 4
   * - input buffer
     - flop D and logic
     - 115
     - 156
   * - logic
     - register-file input
     - 100
     - 249
   * - flop QN
     - logic
     - 98
     - 27
   * - others
     -
     - 84
     - 30
   * - all
     -
     - 4,885
     - 1,966

Release 1.3's hold cells are 868 HB1xp67, 274 HB2xp67, 279 HB3xp67, 487 HB4xp67, 47 BUFx2 and 11 BUFx4, in 1,213
groups; 697 groups have one cell, 396 two, 119 three and one group a chain of seven. More cells sit ahead of the
register files' inputs than in release 1.2 (249 against 100). The clock now reaches the register files +2.5 to
+9.2 ps after the flops' mean, against -11.5 to +13.9 ps, which we take to be the cause; it was not traced path by
path.

Hold margin from global route to sign-off
-----------------------------------------

The last hold repair runs at global route with a margin of 10 ps. The worst FF hold was +11.6 ps at global route,
+12.0 ps after detailed routing on the router's extraction, +12.0 ps after the threshold-voltage stage (which slows
paths and keeps each cell's hold slack), and +11.0 ps in sign-off (+24.5, +21.0 and +11.0 ps at SS, TT and FF), so 0.6 ps of the margin was spent
from global route to sign-off (run 019, layout C: 1.4 ps; run 017: 3.9 ps). The margin stays at 10 ps: the
difference leaves room, but the savings came from cells (design review, P1).

Against the plan
----------------

The plan put release 1.3's savings in hold repair and in recovery sizing, and judged each lever at global route. Hold
repair and the re-stitch gave what it expected (4,885 to 1,966 cells, 1.37 to 0.39 mW), and the spare flops with the
tree that reaches them took back about 0.23 mW. Three layouts were signed or priced against the goal of 35.8 mW:
layout C at 36.002 mW (run 019), layout D with recovery in the tree stage at 35.848 mW, and layout D with the
threshold-voltage stage at 35.741 mW, which meets it by 0.059 mW. The threshold-voltage stage was judged after
detailed routing, on the router's extraction and on sign-off's TT parasitics of layout D, since it works on the routed
layout; its cells keep footprint and pins, so nothing is routed again. It gave slack to power: setup at SS in
sign-off fell from release 1.2's +46.9 ps to +9.8 ps, with the register files' paths still at +95.2 and +91.4 ps.

CI
--

``.ci/run`` on fresh clones with an empty environment: at commit 0d6916b, 6 passed, 0 failed in 913 s (while release
1.3's sign-off run shared the machine), and at commit cf33767, 6 passed, 0 failed in 762 s (beside ``make handoff``).

.. image:: 020-release-1.3.png

Release 1.3's final layout, drawn by ``flow/picture.tcl`` and reduced to 800 pixels: the 32 spare groups are the short
yellow rows in four bands, the fill pipe's cells green along the north and south edges.
