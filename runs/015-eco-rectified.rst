Run 015: the rectified patch
============================

The ECO stages of commit dc56b43 in the working build folder, on the same release 1.0 database as run 014, and
sign-off's checks of the ECO configuration run by groups with ``--only`` on the result (commits dc56b43 to 60a78b2,
which change the configuration's exceptions, goals and faults and the project's checks, not the layout). No whole
sign-off run was made here; run 016 is the release run.

Patch
-----

.. list-table::
   :header-rows: 1

   * - patch
     - cells
     - new nets
     - registers
     - old gates swept
   * - whole cones
     - 1,375
     - 1,594
     - 64
     - 411
   * - down to proved-equal nets (run 014)
     - 495
     - 559
     - 64
     - 288
   * - with rectification
     - 238
     - 302
     - 64
     - 11

Rectification fixed 25 nets with 49 correction cells and 6 copied address-decode cells, each proved by SAT. The patch's
self-check applied it to release 1.0's netlist and compared 21,130 register, gate and macro inputs and outputs with
the patched synthesis over 49,152 patterns, and proved the 196 that the patch touches.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - patch
     - 101 s
     - 238 cells, 64 registers, 34 reconnects
   * - netlist
     - 2 s
     - 302 cells added, 11 swept
   * - place
     - 3 s
     - 64 scan flops; new cells moved 4.4 um on average from their first places, 27 um at most
   * - repair
     - 57 s
     - 77 cells added, 66 new cells resized, no start cell touched
   * - route
     - 23 s
     - 514 nets routed again, 0 router violations, 0 antenna violations

Sign-off on the ECO's layout (the frozen check with the exceptions, and its figures)::

   PASS  frozen       7 of 7 items passed, 318 s
         note: placement: frozen.except allows 11 changes
         note: clock_tree: frozen.except allows 64 changes
   figures: cells_added=379 cells_removed=11 cells_resized=0 cells_moved=0 nets_rerouted=612

.. list-table::
   :header-rows: 1

   * - sign-off slack (ps)
     - release 1.0 (run 013)
     - ECO
   * - setup SS / TT / FF
     - +19.8 / +180.8 / +266.9
     - +19.3 / +181.2 / +266.7
   * - hold SS / TT / FF
     - +27.1 / +17.4 / +8.9
     - +27.3 / +17.6 / +8.9

The 34 changed response registers kept their D pins' timing within a few ps. The latest clock arrival rose from 314 to
324 ps at SS at a new flop, since each leaf took up to 12 new flops. Eight new flops per leaf instead left FF hold at
+3.4 ps in a trial, so 12 were kept.

The other groups passed as well: placement, grid, structure, LVS, crossings, macros, routing, power, electrical,
lock, design, size and equiv, and the four faults of the ECO's own checks. The project's checks on the ECO (``make
eco-checks``) failed first on the chain balance (lengths 553 to 561 against a spread of 1) and passed once the ECO's
spread of 8 was allowed (plan, "Release 1.1"). ``make eco-equivalence-final`` proved the ECO's final netlist equal to
the patched RTL.

.. image:: 015-eco-rectified.png

The layout after the ECO, with the 379 new cells in green. The patch's correction cells sit by the configuration
response queue, and the new counters east of it.
