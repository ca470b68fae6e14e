Run 004: fillers of every threshold voltage
===========================================

The first run through the whole flow reached the detailed route stage and stopped at filler
placement:

.. code-block:: text

   global_route func_slow  setup     48.6 tns        0.0 hold    22.5 hold_tns      0.0
   global_route func_fast  setup    269.9 tns        0.0 hold    10.7 hold_tns      0.0
   [ERROR DPL-0050] No fillers found for RVTN.

Cause and fix
-------------

The rows hold cells of three threshold voltages, and a gap must take a filler of its neighbours'
implant. The filler list named only the LVT fillers and decaps. It now names the platform's
fillers and decaps in LVT, SLVT and RVT, and run 005 placed 74,846 fillers and routed with no
violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - run 005
   * - setup WNS, SS (ps)
     - +48.6 at global route
     - +56.0 routed, extracted
   * - hold WNS, FF (ps)
     - +10.7 at global route
     - +4.8 routed, extracted
   * - router violations
     - not routed
     - 0

.. image:: 004-fillers-by-flavour.png
