Run 003: congestion over the checkpoint columns
================================================

Global routing of run 002's tree with the platform's capacity reduction (0.25 on M2 to M7) ended
with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              460927        141107           30.61%             4 /  0 / 501
   M4              505316        234968           46.50%             4 /  0 / 690
   M6              359649        192971           53.66%             3 /  0 / 2119
   Total          2850052       1188340           41.70%            11 /  3 / 3376
   [INFO GRT-9011] Tightest area (43.3, 88.9) (45.6, 91.2) um: 135% of what detailed routing can fill

Congestion map
--------------

The congestion report, summed over 10 um squares, puts 3,310 of the 3,376 overflowing tracks on
horizontal edges, and all of them in two bands of x: the outer west checkpoint column (x 40 to 46 um)
and the checkpoint spine (x 75 to 88 um). Rows are y in um, columns x in um.

.. list-table::
   :header-rows: 1

   * - y
     - x 20
     - x 30
     - x 40
     - x 50
     - x 70
     - x 80
   * - 90
     - 0
     - 48
     - 405
     - 0
     - 85
     - 36
   * - 60
     - 2
     - 51
     - 412
     - 1
     - 31
     - 6
   * - 40
     - 18
     - 26
     - 89
     - 4
     - 48
     - 24
   * - 0
     - 0
     - 28
     - 291
     - 0
     - 71
     - 8

Cause
-----

The register files obstruct M1 to M4, so a net that crosses a column does so on M6, the only
horizontal layer above them, or through the fill bands and the 25 um channel between the stacks.
The input queues and the configuration logic stand west of the outer column and feed stage R east
of it, so several hundred nets cross it. The 25% reduction is meant to keep room for pin access,
which M5 to M7 do not need here (the cells' pins are on M1 and the macros' on M4), and it took a
quarter of the one layer that these nets can use.

Fix
---

The reduction is 0.15 on M2 to M4 and none on M5 to M7. The antenna step also stopped this run:
``repair_antennas`` wants a diode cell (GRT-0073), and the kit has none and its LEF no antenna
rules, so the flow now only runs ``check_antennas``.

.. list-table::
   :header-rows: 1

   * - figure
     - 0.25 on M2 to M7
     - 0.15 on M2 to M4, 0 on M5 to M7
   * - overflow before repair (tracks)
     - 3,376
     - 72
   * - overflow after repair (tracks)
     - not run
     - 4 (run 004), 39 (run 006), all with free tracks
   * - router violations
     - not run
     - 0

Open
----

The crossing demand itself is unchanged. The router still reports 14% of the die above what it
can fill, up to 139% near (76.4, 69.5) um, and these nets pay for the detour around the stacks.
Moving the outer column's stacks against the west edge, or leaving the input queues east of it,
would take most of them off M6.

.. image:: 003-congestion-over-columns.png
