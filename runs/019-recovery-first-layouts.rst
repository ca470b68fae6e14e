Run 019: release 1.3, first layouts
===================================

Release 1.3 was laid out with the flow of commit 4f33a2f: the grade's netlist and constraints, the kit's hold buffers
freed for hold repair alone, 32 spare groups placed after global placement, the chains ordered again by clock leaf
once the tree is built, and power recovery at global route outside the register files' paths (``power_recovery``
100, margin 15 ps). Every layout here was built with 8 threads unless the table says otherwise; the layout tool
gives the same result for the same thread count, and another result for another count.

The first layout was not equivalent
-----------------------------------

The first layout's final netlist failed the final proof at ``fill_out[0]``. The placed netlist with the spares was
equivalent, and the netlist written right after the re-stitch was not, so the fault was in ``flow/scan_restitch.tcl``:
it found each chain's end by walking back from ``scan_out`` to the last flop, through a buffer that also drove logic,
and moved that buffer's input to the new last flop. The walk now stops at the first net with other loads, and an
inverter left behind on the old flop gets a copy on the new chain's end (``scan_out_inverter_<k>``, three chains), so
every chain keeps its polarity. The netlist after the re-stitch was then equivalent, as was every final netlist
below.

Attempts at global route
------------------------

Each row is one layout, judged at global route with ``make recovery-power-estimate``: TT power of release 1.2's
sign-off workload on the layout's estimated parasitics, in mW, and the hold cells of ``scripts/count_hold_cells.tcl``.
On release 1.2 the estimate reads 3.7% over sign-off, and on layout C 3.5%. The rows for margins of 5 ps and a clock slew
of 80 ps were built before the re-stitch was mended.

.. list-table::
   :header-rows: 1

   * - layout
     - change against C
     - estimate (mW)
     - clock tree (mW)
     - setup buffers (mW)
     - hold cells
     - setup at SS (ps, tool)
   * - release 1.2
     - none of release 1.3's
     - 17.99
     - 2.89
     - 1.63
     - 4,885
     - +28.8
   * - A (hold buffers, no re-stitch, no spares)
     - 
     - 17.09
     - 2.88
     - 1.60
     - 3,523
     - +30.3
   * - C (commit 4f33a2f)
     - 
     - 17.09
     - 3.05
     - 1.52
     - 1,962
     - +48.6
   * - recovery margin 5 ps (4 threads)
     - ``power_recovery_margin`` 5
     - 17.03
     - 3.05
     - 1.63
     - 1,823
     - -0.9
   * - setup and recovery margins 5 ps (6 threads)
     - ``setup_margin`` 5
     - 17.09
     - 3.05
     - 1.55
     - 1,929
     - +13.7
   * - clock slew 80 ps (4 threads)
     - ``clock_max_slew`` 80
     - 17.46
     - 3.62 (625 buffers)
     - 1.64
     - 1,527
     - +13.9
   * - no BUFx12f in the tree
     - ``clock_buffers`` without it
     - 17.61
     - 3.60 (634 buffers)
     - 1.68
     - 2,259
     - +22.3
   * - leaves of 32 sinks (6 threads)
     - ``-sink_clustering_size 32``
     - 17.02
     - 3.05
     - 1.65
     - 2,460
     - +25.5
   * - workload at the ports
     - placement and repair priced by 2,048 cycles of the workload as a VCD of the ports
     - 17.31
     - 3.17
     - 1.46
     - 2,980
     - +24.4
   * - D (commit c69dc6d)
     - recovery also at the tree, 5 ps outside the register files, 85 ps on them
     - 16.92
     - 3.05
     - 1.71
     - 1,966
     - +13.2

Hold repair took most of the gain, from 1.39 to 0.27 mW and from 4,885 to 1,962 cells, with the spares and the
re-stitch in. The re-stitch took the leaf-crossing hops from 3,888 to 566 of 8,969 and the hold cells on QN-to-SI
hops from 1,136 to 77, but made the scan wire 36% longer (16,678 to 22,749 um from flop to flop), which the flops'
QN nets drive in mode ``func``. The tree's power rose by 0.16 mW against release 1.2 with the 64 spare flops, which
it reaches at 32 scattered points, and it grew worse with every change to its buffers or slew. The workload at the
ports made placement and repair hold inputs back, and hold repair then needed 1,000 cells more. A rule of double spacing on every clock net, judged after detailed routing on an extraction of
the router's layout, took 0.04 mW from the tree. Layout D is the only one whose estimate moved by more than the
spread between runs of equal settings (about 0.1 mW by class).

Sign-off of layout C
--------------------

``signoff run signoff/rename_unit_900_recovery.toml -j 8 --record`` on layout C (final DEF ``a91c8a07...``), 64
minutes::

   PASS  frozen       4 of 4 items passed, 385 s
   PASS  slack        36 of 36 items passed, 445 s
   PASS  power        3 of 3 items passed, 2337 s
   PASS  ir           2 of 2 items passed, 2484 s
   PASS  clocks       10 of 10 items passed, 3167 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 36.002 (at most 35.8)
   PASS  faults       5 of 5 items passed, 29 s
   figures: ... cell_area_um2=8757 ... power_mw=36.002 period_ns=1.111 setup_slack_ns=0.067877 hold_slack_ns=0.010813 ...
   SIGNOFF FAIL rename_unit_900_recovery (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record

Power by class, from sign-off's power table (``scripts/power_by_class.py``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 (mW)
     - layout C (mW)
     - cells, release 1.2 and C
   * - logic
     - 3.80
     - 3.87
     - 43,408 and 43,393
   * - slew and capacitance repair buffers
     - 1.67
     - 1.69
     - 1,501 and 1,428
   * - flops
     - 4.78
     - 4.82
     - 8,921
   * - clock tree
     - 2.72
     - 2.88
     - 321 and 325
   * - clock gates
     - 0.37
     - 0.35
     - 390
   * - setup-repair buffers
     - 1.53
     - 1.43
     - 2,473 and 2,465
   * - hold-repair buffers
     - 1.37
     - 0.38
     - 4,885 and 1,962
   * - port buffers
     - 1.01
     - 0.93
     - 1,857 and 1,858
   * - spares
     - 
     - 0.07
     - 448
   * - register files' own switching
     - 0.09
     - 0.10
     - 14
   * - standard cells, with the register files' switching
     - 17.34
     - 16.51
     - 
   * - power at TT, with the estimates
     - 36.83
     - 36.00
     - 

The goal of 35.8 mW leaves 16.31 mW, so layout C misses by 0.20 mW. Its other figures: setup +67.9 ps at SS (flush
input to ``flush_drop_q``), hold +10.8 ps at FF, cell area 8,757.0 um2, IR 2.61% on VDD and 2.75% on VSS, SLVT 5.9%,
insertion 213.8, 162.6 and 134.0 ps at SS, TT and FF (-4.0, -2.3 and -1.4 ps against release 1.2), the register files
+102.5 ps on reads and +114.3 ps on writes, port registers -14.7 to +29.8 ps of the flops' mean, gated flops' mean
+0.5 ps and ungated -2.6 ps. Sign-off's port skew is 46.0 ps (bar 55.6 ps), set by ``spare_g03_flop_0``: the tree
puts spare flops of two or three groups on one leaf that spans up to 50 um, so a spare flop is the latest sink.

Hold margin
-----------

The worst FF hold was +12.2 ps at global route, +11.9 ps after detailed routing on the router's extraction and
+10.8 ps in sign-off, so 1.4 ps of the 10 ps margin was spent on the way (run 017: 3.9 ps). We kept the margin: the
layout with a margin of 6 ps had 1,950 hold cells against 1,966 and read no lower power, since most fixes need far
more than the margin.

Against the plan
----------------

Sign-off read layout C 19 ps better at SS than the layout tool at global route (+67.9 against +48.6 ps), so layout
D lets recovery take slack down to 5 ps in the tool, and down to 85 ps on the register files' paths, in the clock
tree stage and at global route. Layout D goes to the release run (run 020).

.. image:: 019-recovery-first-layouts.png

Layout C, drawn by ``flow/picture.tcl`` and reduced to 800 pixels: the 32 spare groups are the short highlighted
rows in four bands, the fill pipe's cells green along the north and south edges.
