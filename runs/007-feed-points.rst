Run 007: feed points at every strap crossing
============================================

Run 006 fed each rail at 10 points, one at each node of the 40 um grid on the nearest M7 strap. The
plan places a point wherever an M7 strap of the net crosses a line of that grid, so ``make
power-sources`` now writes one point for each such crossing. The M7 straps run north to south and the
grid has two east-west lines in the core (20 um either side of its centre), which gives 38 points a
net on this layout. Power and IR were run again on run 006's layout with the macro views of that
record (``signoff run signoff/rename_unit.toml --only power,ir -j 6``).

.. code-block:: text

   PASS  power        3 of 3 items passed, 1093 s
   OPEN  ir           0 of 2 items passed, 1326 s
           fail drop/VDD: 3.2621 % (at most 3), 22.8 mV at u_checkpoint_store.g_macro[5].u_regfile.u_macro (84.688, 90.144)
           fail drop/VSS: 3.4311 % (at most 3), 24 mV at u_checkpoint_store.g_macro[1].u_regfile.u_macro (78.608, 89.376)
           note: static, with ideal supplies: VDD at the 38 points of power.sources; VSS at the 38 points of power.sources

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (mV, VDD / VSS)
     - 10 points
     - 38 points
   * - worst drop
     - 41.5 / 43.2
     - 22.8 / 24.0
   * - worst drop at a standard cell
     - 35.4 / 36.2
     - 17.2 / 17.8
   * - average drop
     - 17.8 / 17.9
     - 4.9 / 5.0

Diagnosis
---------

The average fell to a quarter, so the single points had been the main cause. What is left sits on
the checkpoint spine's outer macros (top of the picture, lower panel). We summed the current times the
resistance along each M7 strap, from its feed point, out of ``ir/NET.current.csv``:

* Of the 24.0 mV on VSS at ``g_macro[1]``, 16.0 mV builds up along the one VSS strap on M7 that
  crosses the spine (x 80.46 um), over the 18 um from the feed line at y 71.84 um to the macro's
  middle. The other 8.0 mV lies below M7, in the M6 straps, the macro grid's M5 straps and the
  macro's M4 pins. VDD splits the same way (15.3 and 7.6 mV).
* The four spine macros above each feed line draw 4.8 mW on 12 um of width, about twelve times the
  power per area of the cell rows, and with a 10.8 um pitch one strap of each net serves them.
* The M7 straps stopped at y 91.8 um, their last via to M6, so the north fill band was fed over M5
  alone. Its cells had the worst drop of any cell (17.8 mV).

The standard cells alone would pass, so the fix is in the grid over the spine and along the north
edge, not in the points. Run 008 follows.

.. image:: 007-feed-points.png

The picture shows the worst VSS drop in each 1 um square, 10 points above and 38 below, from blue at
0 through green and yellow to red at 21 mV. The macros are white. It was drawn with
``flow/drop_map.py`` from sign-off's ``ir/VSS.voltage.csv``.
