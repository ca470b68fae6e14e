Runs
====

Each row is one run of the flow on the whole design. Timing is the flow's own at the last stage
reached: setup at SS and hold at FF, with ideal clocks up to detailed placement and the built tree
after it, on estimated wires up to the clock tree, global routes at global route and extracted
wires once routed. Overflow is in tracks after the last global route, DRC is the router's count,
and area is the standard-cell and macro area with its utilization. Run 006 gives sign-off's own
figures, on extracted parasitics at SS and FF. Runs 002 to 006 ran on the
working tree after commit 4a56328, with the clock tree, routing and finishing scripts of this
record and the RTL as it stood at the time of each run. Runs 007 and 008 read power and IR alone on
run 006's layout, run 008 with its supply wiring replaced by the new grid. Runs 009 and 010 rebuilt the whole
design from an empty build folder. Run 011 ran the flow from synthesis in the working build folder and its
sign-off in a clone of the same commit. Run 012 gives the kept tree (ed38ae9), timed by sign-off's slack and
electrical checks only. Run 013, the release run, rebuilt the design from an empty build folder in a fresh clone.
Runs 014 to 016 are the ECO of release 1.1 on release 1.0's routed database (run 016 rebuilt both releases from an
empty build folder in a fresh clone): overflow counts the gcell edges that
the incremental global route's congestion report lists, run 014's timing is the route stage's own and runs 015 and 016 give
sign-off's. Run 017 is the first layout of the 900 MHz grade (release 1.2), made by the
flow from synthesis in the working build folder, with sign-off's figures at 1,111 ps. Run 018, the release run of
release 1.2, rebuilt all three releases from an empty build folder in a fresh clone; its row gives the grade's
figures. Run 019 gives sign-off's figures for release 1.3's first signed layout, made in the working build folder.
Run 020, the release run of release 1.3, rebuilt all four releases in a fresh clone with an empty build folder; its
row gives release 1.3's sign-off figures. Run 021 rebuilt the four layouts byte for byte in an empty build folder
and signed release 1.3's once more, with its hand-off; its row gives that sign-off run's figures.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 001
     - 4a56328
     - detailed placement
     - +65.7
     - 0
     - +16.6
     -
     -
     - 10,110 (51%)
   * - 002
     - 4a56328 and flow
     - clock tree, stopped before repair
     - -423.8
     - -403,813
     - -500.7
     -
     -
     -
   * - 003
     - 4a56328 and flow
     - global route, stopped
     - +8.3 (tree)
     - 0
     - +9.3 (tree)
     - 3,376
     -
     - 10,590 (54%)
   * - 004
     - 4a56328 and flow
     - global route, stopped at fillers
     - +48.6
     - 0
     - +10.7
     - 4
     -
     -
   * - 005
     - 4a56328 and flow
     - detailed route
     - +56.0
     - 0
     - +4.8
     - 4
     - 0
     -
   * - 006
     - 4a56328 and flow
     - sign-off
     - +52.7
     - 0
     - +7.6
     - 39
     - 0
     - 10,820 (55%)

   * - 007
     - 668b5bb and flow
     - power and IR on run 006
     -
     -
     -
     -
     -
     -
   * - 008
     - 668b5bb and flow
     - power and IR on run 006, new grid
     -
     -
     -
     -
     -
     -
   * - 009
     - 849fada
     - sign-off
     - +67.8
     - 0
     - +8.3
     - 85
     - 0
     - 10,852 (55%)
   * - 010
     - 423b199
     - sign-off, SIGNOFF PASS
     - +41.7
     - 0
     - +7.3
     - 21
     - 0
     - 10,744 (54%)
   * - 011
     - 7da75f0
     - sign-off, four audit checks stopped at the time-out
     - +58.0
     - 0
     - +7.4
     - 55
     - 0
     - 10,686 (54%)
   * - 012
     - a11169d, ed38ae9
     - slack and electrical on three trees
     - +19.8
     - 0
     - +8.9
     - 136
     - 0
     - 10,741 (54%)
   * - 013
     - 0b6d325, d60f9c4
     - release: sign-off, SIGNOFF PASS with --release
     - +19.8
     - 0
     - +8.9
     - 136
     - 0
     - 10,741 (54%)
   * - 014
     - 9d356fe and ECO scripts
     - ECO of release 1.1, routed; frozen check fails (288 cells removed)
     - +24.7
     - 0
     - +8.9
     - not recorded
     - 0
     - not recorded
   * - 015
     - dc56b43
     - ECO of release 1.1, routed; sign-off by groups
     - +19.3
     - 0
     - +8.9
     - 2
     - 0
     - 10,794 (54%)
   * - 016
     - 60a78b2, 37dcfd9
     - release 1.0 and 1.1: sign-off of both, SIGNOFF PASS with --release on 1.1
     - +19.3
     - 0
     - +8.9
     - 2
     - 0
     - 10,794 (54%)
   * - 017
     - d712ba4
     - 900 MHz grade, routed; SIGNOFF PASS at 1,111 ps
     - +46.9
     - 0
     - +6.7
     - 27
     - 0
     - 10,755 (54%)
   * - 018
     - 9262f6a, 6ff7cab, 177e161
     - release 1.2: all three releases rebuilt and signed, SIGNOFF PASS for each
     - +46.9
     - 0
     - +6.7
     - 27
     - 0
     - 10,755 (54%)
   * - 019
     - 4f33a2f
     - release 1.3, layout C: sign-off, SIGNOFF FAIL on the power goal alone (36.00 mW)
     - +67.9
     - 0
     - +10.8
     - 111
     - 0
     - 10,549 (53%)
   * - 020
     - 8eac1b6, 0d6916b
     - release 1.3: layout D with the threshold-voltage stage, all four releases rebuilt and signed (SIGNOFF PASS for each, and with ``--release``; hand-off boundary check missed by 0.2 ps)
     - +9.8
     - 0
     - +11.0
     - 9
     - 0
     - 10,556 (53%)
   * - 021
     - f4ad731, 0be4158
     - release 1.3's layout of run 020 rebuilt and signed again (SIGNOFF PASS); hand-off's timing sessions corrected, ``make handoff`` passed
     - +9.8
     - 0
     - +11.0
     - 9
     - 0
     - 10,556 (53%)

Records of the runs that decided something:

* *Run 002: register file clock pins on the register tree*
* *Run 003: congestion over the checkpoint columns*
* *Run 004: fillers of every threshold voltage*
* *Run 006: first sign-off run*
* *Run 007: feed points at every strap crossing*
* *Run 008: M7 straps every 8.1 um*
* *Run 009: sign-off on the settled RTL*
* *Run 010: sign-off after the second review*
* *Run 011: an outline twice as wide as tall, and the register files at the flops' clock*
* *Run 012: the netlist with slot-named error injection, and retapping the register files*
* *Run 013: release 1.0*
* *Run 014: first ECO of release 1.1, cones copied down to equal nets*
* *Run 015: the rectified patch*
* *Run 016: release 1.1*
* *Run 017: the 900 MHz grade, first layout*
* *Run 018: release 1.2*
* *Run 019: release 1.3, first layouts*
* *Run 020: release 1.3*
* *Run 021: the hand-off's reference register and the scan chain report*
