Run 006: first sign-off run
===========================

The whole flow ran from synthesis to GDS with ``make final``, and sign-off ran on its layout
(``signoff run signoff/rename_unit.toml -j 8``, 69 minutes). The RTL was still being changed, so
synthesis ran again at the start of this run, and again after it.

.. code-block:: text

   detail_route func_slow  setup     34.4 tns        0.0 hold    13.9 hold_tns      0.0
   detail_route func_fast  setup    273.8 tns        0.0 hold     7.8 hold_tns      0.0
   router violations 0
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 23.207 % (at most 3), 162 mV at u_checkpoint_store.g_macro[1].u_regfile.u_macro
   SIGNOFF FAIL rename_unit (not signed off): 23 passed; failed: mutants, gatesim, rtl, structure, ir, record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup WNS, func, SS / TT / FF (ps)
     - +34.4 at SS
     - +52.7 / +197.6 / +270.8
   * - hold WNS, func, SS / TT / FF (ps)
     - +7.8 at FF
     - +16.0 / +15.0 / +7.6
   * - setup and hold WNS, shift (ps)
     - +4,342 and +7.8
     - +4,347 and +7.6
   * - port registers from the mean arrival, SS / TT / FF (ps)
     - 17.5 at SS on global routes
     - 36.6 / 20.4 / 15.4
   * - clock slew at TT (ps)
     -
     - 41.2
   * - router violations, DRC, LVS
     - 0
     - 0, pass, pass
   * - cells, utilization
     - 66,388 placed
     - 55.3%
   * - power at TT, static drop
     -
     - 101.9 mW, 24.4%

Every timing, layout and deck check passed. The misses are these:

* ``ir``: 24.4% of drop against 3%. Of the 101.9 mW, 84.4 mW is the register files: the kit's
  Liberty gives each one 4.7 mW of its own (1.345 energy units on each clock pin at every edge),
  and sign-off adds the specification's 1.2 or 2.0 mW on top. The specification's figure is meant
  to be the macro's whole power, so sign-off now reads views of the macros without their own power
  (``make macro-views``). A run of ``power`` and ``ir`` alone on the same layout with those views
  gave 36.2 mW and 5.9% (41.5 mV) on VDD, 6.2% on VSS, still worst at the spine's top macros,
  which stand between the feed points. The average drop, 17.9 mV, is itself near the 21 mV limit,
  so the grid or the feed points must change as well.
* ``structure``: 39 bits each of ``config_resp_data`` and ``config_req_data`` are constant or
  unread. The interface defines them as zero or unused, and they are now listed under
  ``[[allow]]``.
* ``rtl``: the RTL changed after this layout's synthesis (the allocation registers were renamed),
  so the netlist no longer pairs with it. A rebuild from the settled RTL answers this.
* ``mutants`` and ``gatesim``: the testbench run ``test=caps`` stalls on the RTL as Yosys reads
  it, and ``test=back_to_back`` flags a parity error on the synthesized netlist from one random
  start. Both belong to the RTL and its testbench.
* ``record``: ``runs/signoff.csv`` has no row yet; a whole run on the settled RTL writes it with
  ``--record``.

The project's own checks (``make checks``) all passed: utilization 47.95% at the floorplan, SLVT
2.7% of the cells, macros in R0 or MY, no geometry on a removed layer with straps at 8.6% of M6
and 12.4% of M7, bench figures 4 uops per cycle, 2 and 3 cycles, scan shift through all 16 chains,
and no unknown control output after reset in RTL and netlist.

Open
----

* The plan holds port registers to 30 ps of the mean arrival; sign-off's bar for ASAP7 is the
  larger of 5% of the period and 30 ps (58.8 ps), which passed, but at SS one register
  (``u_int_free_list.pick[0][5]``) is 36.6 ps late. The tree was built to a skew of 30 ps and
  repair and legalization moved it.
* The register files reach their clock about 70 ps after the flops (run 002).
* Gate-level simulation, mutants and the RTL match were not judged on a design in which RTL and
  layout agree.
* IR drop needs a change of grid or feed points. The plan's words allow a feed point wherever an
  M7 strap of the net crosses a line of the 40 um grid (38 points a net here, against 10 at the
  grid's nodes), and the straps have room up to the 20% share (8.6% of M6, 12.4% of M7 now). A run
  of ``power`` and ``ir`` with the 38 points was tried and did not run, because the testbench did
  not build at that moment; it is unmeasured.

.. image:: 006-first-signoff.png
