Run 008: M7 straps every 8.1 um
===============================

Run 007 left 24 mV at the checkpoint spine's outer macros, two thirds of it along the single M7 strap of
each net that crossed the spine. M7 straps are already 0.544 um, the widest that the layer's width
table allows, so the grid takes more of them. Two changes were made:

* M7 pairs every 8.1 um in place of 10.8 um. Two straps of each net now cross the spine, and there
  are 25 a net, which gives 50 feed points a net. The share of M7 tracks over standard cells rises
  from 12.4% to 17.6% (limit 20%).
* The M6 pairs are centred in the core height, which adds a pair at the north edge (share 8.6% to
  9.4%). The M7 straps then run up to y 100.8 um and reach over the north fill band.

A routed layout with this grid needs a full rebuild, so the effect was measured first on run 006's
routed design with its supply wiring replaced by the new grid, through the power grid stage's own
commands in a scratch script. The signal wires were left as they were, so only power and IR count in
this run. The rebuild of run 009 routes with the new grid.

.. code-block:: text

   PASS  power        3 of 3 items passed, 1222 s
         pass drop/VDD: 2.5351 % (at most 3), 17.7 mV at u_checkpoint_store.g_macro[5].u_regfile.u_macro (84.688, 90.144)
         pass drop/VSS: 2.5696 % (at most 3), 18 mV at u_checkpoint_store.g_macro[1].u_regfile.u_macro (78.608, 89.376)
         note: static, with ideal supplies: VDD at the 50 points of power.sources; VSS at the 50 points of power.sources
   figures: power_mw=36.104

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (VDD / VSS)
     - run 006, 10 points
     - run 007, 38 points
     - run 008, 50 points and new pitch
   * - worst drop (mV)
     - 41.5 / 43.2
     - 22.8 / 24.0
     - 17.7 / 18.0
   * - worst drop (% of 0.7 V)
     - 5.93 / 6.17
     - 3.26 / 3.43
     - 2.54 / 2.57
   * - along M7 at the worst macro (mV)
     -
     - 15.3 / 16.0
     - 12.4 / 13.1
   * - below M7 at the worst macro (mV)
     -
     - 7.6 / 8.0
     - 5.4 / 4.9
   * - worst drop at a standard cell (mV)
     - 35.4 / 36.2
     - 17.2 / 17.8
     - 12.2 / 12.1
   * - average drop (mV)
     - 17.8 / 17.9
     - 4.9 / 5.0
     - 3.7 / 3.8
   * - M6 and M7 strap share over cells
     - 8.6%, 12.4%
     - 8.6%, 12.4%
     - 9.4%, 17.6%

The margin is 3 mV on each rail. The macro figures are the specification's estimates, so the drop at
the spine is an estimate as well.

Open
----

* Below each macro one row's M2 rail has no via up over two strap pitches (PDN-0257, eight rails), so
  its cells take their supply along M1 and M2 from the neighbouring straps. Their drop stayed below the
  worst cell's in both runs.
* Wider M5 straps over the cells were not tried.

.. image:: 008-m7-pitch.png

The worst VSS drop in each 1 um square, run 007 above and run 008 below, on the scale of run 007's
picture.
