Run 011: an outline twice as wide as tall, and the register files at the flops' clock
=====================================================================================

Two changes went into one layout. The die, which the abstract gives chip integration, is now exactly twice as wide
as it is tall, where before only the core was (die 203.58 x 103.95 um, 1.958 to 1). And the register files are now
clocked at the flops' mean arrival, where run 010 clocked them 62 to 95 ps late at SS. The netlist is the frozen
one of run 010 (RTL of 854d73b). The flow ran from synthesis to GDS at ``THREADS=8`` on the tree of commit 7da75f0,
and the whole sign-off run (``make signoff THREADS=8``) ran in a clone of that commit with a copy of the build, so
that its layout is the same.

Outline
-------

The floorplan now solves for the core height that gives a 2:1 die with the margin of 2.16 um on every side, and
rounds it to whole rows (*Rename unit plan*, "Outline"). The floorplan check holds the die's aspect and the margins.
It was run on the old outline, rebuilt from commit 9bb1eca, and rejected it::

   utilization 47.99% (floorplan), core 199.26 x 99.63 um
   die 203.580 x 103.950 um, aspect 0.5106
   FAIL die 203.580 x 103.950 um is not exactly twice as wide as tall

and it passes the new one::

   FLOORPLAN die 205.740 x 102.870 um, core 201.420 x 98.550 um, cells 7832.6 um2 (8855 flops at scan area), macros 1693.9 um2, utilization 47.99%
   die 205.740 x 102.870 um, aspect 0.5000
   PASS floorplan and scan targets (floorplan)

``make test-checks`` now plants the old die on the new layout (case ``old_outline``) and sees the check fail. The
core is 2.16 um wider and 1.08 um lower than before. The M7 straps keep their pitch of 8.1 um and their 25 pairs,
since the extra width holds no further pair, so the last pair now stands 3.4 um from the east edge of the core
instead of 1.2 um. The feed points keep their x and move 0.54 um south with the centre of the core. The strap share
reads M6 9.6% and M7 17.1% (9.3% and 17.3% before).

Register-file clock
-------------------

Each macro's clock buffer used to hang on a leaf buffer's input net, one level above the flops. Because it drives
50 fF over a longer wire than a leaf buffer does, the macros still came a stage late. The clock-tree step now moves
each buffer's input one level up the tree while its macro is more than half a stage late, then tries the larger
clock buffers on any still more than 10 ps late and keeps the best. ``build/flow/cts/macro_clock.rpt`` shows both
rounds on placement parasitics::

   round 0 u_checkpoint_store.g_macro\[9\].u_regfile.u_macro   86.5 ps after the flops' mean  277.2, moves to clknet_4_7__f_clk
   round 1 u_checkpoint_store.g_macro\[9\].u_regfile.u_macro   31.7 ps after the flops' mean  281.4, stays
   size u_checkpoint_store.g_macro\[9\].u_regfile.u_macro BUFx12f_ASAP7_75t_L    16.2 ps
   final u_checkpoint_store.g_macro\[9\].u_regfile.u_macro   16.2 ps after the flops' mean  281.9, BUFx12f_ASAP7_75t_L on clknet_4_7__f_clk

Moving up alone left the macros at -4.4 to +31.7 ps, and a first sizing step that only tried the next size
(BUFx8) made every macro later, because the larger input loads the shared net. The step therefore tries every
larger size. On sign-off's SS parasitics (``make macro-paths``) the 14 macros reach their clock from 10.8 ps before
to 13.8 ps after the flops' mean of 270.2 ps::

   macro                                                    rclk     wclk read_setup read_hold write_setup write_hold
   u_checkpoint_store.g_macro[4].u_regfile.u_macro          +7.2     +7.2     109.2     187.3      75.9     130.5
   u_history_buffer.g_half[1].u_regfile.u_macro            -10.8    -10.8      98.7     213.8     417.9     123.9
   worst setup slack: reads 89.4 ps, writes 75.9 ps

The write paths lose what the reads gain, but both stay above the 65 ps that the design review asks of paths
through a register file. After timing repair at the clock tree the worst setup path of the flow was a write into
checkpoint macro 9 (+13.1 ps on placement parasitics, against +28.3 ps with the first step alone), and after routing
it was +23.0 ps in the flow and +58.0 ps in sign-off, on a flush input as in run 010.

Sign-off
--------

The whole sign-off run passed 23 checks and failed four. The timing audit of mode ``func``, which feeds ``sdc``,
``exceptions``, ``constrained`` and ``clocks``, was stopped at its time-out of 60 minutes while two testbench helpers'
mutant runs and another flow shared the cores::

   ERROR sdc          0 of 1 items passed, 5087 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL rename_unit (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions

Run 010's audit ended close to the same time-out on a machine without other jobs, so the configuration now sets
``patience = 5`` (commit 72fade9). ``faults`` was not applicable, because the fault entries landed after 7da75f0.
The ``die_area_um2`` goal passed at 21,164 um2. ``make checks`` passed: utilization, SLVT 4.7%, macros, layers and
strap share, bench figures, scan shift through 16 chains of 553 and 554 flops, and the four-state reset.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 011
   * - die, core (um)
     - 203.58 x 103.95, 199.26 x 99.63
     - 205.74 x 102.87, 201.42 x 98.55
   * - register-file clock, from the flops' mean at SS (ps)
     - +62 to +95
     - -10.8 to +13.8
   * - register-file reads, writes, worst setup at SS (ps)
     - +88.3, +68.6
     - +89.4, +75.9
   * - setup WNS, func, SS / TT / FF (ps)
     - +41.7 / +179.6 / +256.0
     - +58.0 / +195.7 / +267.1
   * - hold WNS, func, SS / TT / FF (ps)
     - +32.6 / +19.7 / +7.3
     - +11.7 / +13.3 / +7.4
   * - global-route overflow (tracks), router violations
     - 21, 0
     - 55, 0
   * - static drop VDD / VSS
     - 2.49% / 2.60%
     - 2.46% / 2.63% (17.2 / 18.4 mV)
   * - power at TT, cell area
     - 35.7 mW, 9,049.6 um2
     - 35.3 mW, 8,894.3 um2
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - 23 passed, 4 stopped at the audit's time-out

Hold at SS fell from +32.6 to +11.7 ps on a decode input into the input queue, which the change did not touch, and
hold at FF, the margin that binds, stayed at +7.4 ps. Not checked in this run: the fault entries and the four
audit checks, which the next whole run covers.

.. image:: 011-outline-and-macro-clock.png
