Rename unit integration notes
=============================

The rename unit is one hardened block, ``rename_unit``, placed once per core. It is built on ASAP7 with the metal
stack cut to M7. Releases 1.2 and 1.3 run at 900 MHz (1,111 ps), and releases 1.0 and 1.1 at 850 MHz (1,176 ps). Decode and configuration enter on the west edge, dispatch leaves and
commit, flush and releases enter on the east edge, and the 600-bit L2-to-L1 fill bus passes through from north to
south. The ports are specified in *Rename unit
interface*, and the structure in *Rename unit plan*.

Release 1.3
-----------

Release 1.3 is the grade's power-recovered layout, with spare cells for metal-only changes. It has release 1.2's
function, clock and constraints, and a layout of its own made to drop into release 1.2's place, so nothing changes
for the chip:

* Outline, pins, pin layers and pin order are release 1.2's (sign-off's ``frozen`` check against release 1.2's final
  DEF, and ``make handoff`` compares the abstract's pins with release 1.2's).
* The M7 supply straps are release 1.2's shape for shape (``make recovery-check-straps``: all 50 shapes of ``VDD``
  and ``VSS``).
* The mean clock insertion at the flops stays within 10 ps of release 1.2's: 214.1, 162.8 and 134.2 ps at SS, TT and FF on the
  released layout's sign-off parasitics (run 020), against 217.8, 164.9 and 135.4 ps (``make
  recovery-check-insertion``).
* The clock, the port budgets and mode ``shift`` are unchanged, and the scan chains keep their ports. The spare
  flops are in the chains, which are ordered anew (see Scan).
* The timing models lie within 3.4 ps of the flat netlist at every timed port and corner (-3.4 to +2.4 ps). The flat
  netlist on the handed-over parasitics reads sign-off's worst setup and hold slack at every corner, and sign-off's
  slack at each port group that its report names (``make handoff``, run 021).
* Power at TT on the workload is 35.741 mW (run 020), against 36.826 mW for release 1.2, with the register files at
  the specification's estimates, and the static IR drop 2.61% on VDD and 2.74% on VSS (release 1.2: 2.64% and 2.85%). The standard cells take 16.25 mW, of which 4.80 mW
  are the flops and 2.88 mW the clock tree.
* Cells of the logic were moved to a higher threshold voltage after routing, in the same footprints. The Vt mix is
  1.6% SLVT (release 1.2: 4.4%); the clock gates and the clock tree keep their threshold voltages, so the tree's
  delays are the built tree's.

Spare cells
~~~~~~~~~~~

The layout carries 32 spare groups on an 8 by 4 grid over the core, 448 cells in all. Each group has two NAND2x1,
two NOR2x1, two INVx1, an AOI22x1, an OAI22x1, an XOR2x1, a BUFx2, two SDFHx1 scan flops and two TIELOx1, all RVT.
The spare map (``spares/spare_map.csv`` among the views, written by ``flow/write_spare_map.tcl``) gives for each
cell its group, function, master, instance, location, the nets that tie its inputs, and for the flops the clock, scan
enable and scan input nets. Six groups sit off their grid points, next to the register files that cover them.

* The gates' inputs are tied low and their outputs are open. Gates and ties are dont_touch.
* The spare flops are clocked from the register tree like the other ungated flops, their SE is on the
  ``scan_enable`` tree and their D is tied low. They are in the scan chains, so a flop brought into use is clocked and
  tested already.

A metal-only change uses them as follows: the change is written as a netlist patch on the routed database, each new
gate takes a spare of its function from the nearest group, its inputs are taken off the group's tie net and joined to
the nets of the change, and its output drives the new net. A new register takes a spare flop and moves its D from the
tie net to the new logic. Only the nets whose pins changed may be routed again, so that the cells and the base layers
stay as they are. No such change has been made on release 1.3 yet. The threshold-voltage stage gave the slack of
the logic to power, so the layout keeps +9.8 ps of setup at SS in sign-off (run 020): a change on a path near that
figure needs its timing read before it is made, and may take an RVT cell back to LVT in the same footprint.

Release 1.2
-----------

Release 1.2 is the 900 MHz grade of release 1.1, for the chip's faster bin. It has release 1.1's function and a
layout of its own, made to drop into release 1.1's place, so that only the clock changes above it:

* Outline, pins, pin layers and pin order are release 1.1's. Sign-off's ``frozen`` check holds ports, pins, pin
  order and outline against release 1.1's final DEF, and ``make handoff`` compares the abstract's pins with release
  1.1's.
* The M7 supply straps, where the package's redistribution layer lands, are release 1.1's shape for shape (``make
  grade-check-straps``: all 50 shapes of ``VDD`` and ``VSS``). The grid below them is made by the same script in the
  same outline.
* The mean clock insertion at the flops is within 10 ps of release 1.1's at every corner, so the top's tree needs no
  change (``make grade-check-insertion``, on the sign-off parasitics of run 017):

  .. list-table::
     :header-rows: 1

     * - corner
       - release 1.2, mean (min to max)
       - release 1.1, mean
       - difference
     * - SS
       - 217.8 ps (199.0 to 246.6)
       - 219.9 ps
       - -2.1 ps
     * - TT
       - 164.9 ps (152.9 to 185.2)
       - 165.5 ps
       - -0.6 ps
     * - FF
       - 135.4 ps (123.3 to 152.5)
       - 135.4 ps
       - 0.0 ps

* The clock is ``core_clk`` at 1,111 ps in mode ``func``, with the constraints of
  ``constraints/rename_unit_900_func.sdc``. Every port budget keeps its share of the cycle (see Port budgets), and
  mode ``shift`` is unchanged.
* Power at TT on the workload rises from 34.74 to 36.83 mW, with the register files at the specification's figures
  scaled to the clock (1.271 and 2.118 mW). The static IR drop is 2.64% on VDD and 2.85% on VSS (run 017).
* The scan chains keep their ports and hold 557 or 558 flops each, so a load takes 558 shift cycles.
* The register files are clocked with the flops: 210.4 to 232.2 ps at SS, 156.9 to 176.1 ps at TT and 127.2 to
  148.9 ps at FF (``make handoff``, ``clock_SS.rpt`` and its twins).
* The timing models of release 1.2 lie within 2.5 ps of the flat netlist at every timed port and corner (-2.5 to
  +1.5 ps, ``make handoff`` on run 017's layout in run 021), against 17.2 ps below at worst for the models handed
  over with release 1.1 (see Views).

``make handoff HANDOFF_RELEASE=1.2`` builds release 1.2's views. Release 1.1's and release 1.0's are built from their
own databases in the same way, each in a folder of its own::

    make handoff HANDOFF_RELEASE=1.1 HANDOFF=build/handoff_1.1
    make handoff HANDOFF_RELEASE=1.0 HANDOFF=build/handoff_1.0

Release 1.1
-----------

Release 1.1 adds, for each thread, a count of the cycles in the last finished epoch in which caps held its waiting
group back, read at configuration addresses ``0x48`` and ``0x49`` (*Rename unit interface*, section "Cap-bound
cycles"). The change was made as an ECO on the routed layout of release 1.0, so the boundary is that of release 1.0:

* Outline, pins, pin layers and pin order are unchanged. ``make handoff`` compares the abstract's pins with release
  1.0's and fails on any difference in name, direction, use, layer, shape or order.
* The registers at ``0x48 + t`` are read-only, reset to 0 and need no setting at boot. Software that read those
  addresses before got an error response, and now gets the count.
* No port, clock or constraint changes. The timing models, parasitics and stand-alone constraints are rebuilt from
  the ECO's layout, and their figures below are release 1.1's.
* The scan chains keep their ports. The 64 new flops joined the nearest chains (see Scan).

Release 1.0's views are built from its own database with ``HANDOFF_RELEASE=1.0`` (see Release 1.2).

Outline and pins
----------------

The block is a rectangle of 205.74 x 102.87 um, exactly twice as wide as it is tall, with the core 2.16 um inside the
die edge on every side (201.42 x 98.55 um). The origin is the lower left corner. The block must be placed in R0, because any mirror would
move a group of pins to the opposite edge.

Every group of pins lies on one edge, in bit order. On the west and east edges the pins alternate between M4 and M6,
spread evenly over the core's height in group order, from north to south. Fill bit ``i`` enters on the north edge and
leaves on the south edge at the same x, on M5 for even bits and M7 for odd bits.

The abstract's obstruction covers M1 to M7, and the threshold-voltage implant layers, over the whole outline, so the
top level routes to the pins from outside the block and never across it. The supply pins ``VDD`` and ``VSS`` carry
the grid's shapes on M1 to M7, and the top level joins them on the M7 straps (see Power).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``clk``, ``rst_n``, ``decode_*``, ``config_*``, ``scan_*``
     - 400
     - M4, M6
   * - east
     - ``dispatch_*``, ``commit_*``, ``flush_*``, ``release_*``
     - 336
     - M4, M6
   * - north
     - ``fill_in[599:0]``
     - 600
     - M5, M7
   * - south
     - ``fill_out[599:0]``
     - 600
     - M5, M7

Views
-----

``make handoff`` writes every view of the release that ``HANDOFF_RELEASE`` names (1.3 by default) into
``build/handoff/`` from that release's routed database, which its final DEF and netlist come from. The abstract, the timing models and the parasitics are written by scripts in ``flow/``, and the other views
are copies of the flow's outputs. Every view is read back before the target passes. ``build/handoff/manifest.txt``
names the commit and the database and gives a checksum of every file. Another database is named on make's command
line with ``HANDOFF_DB``, ``HANDOFF_DEF``, ``HANDOFF_GDS`` and ``HANDOFF_NETLIST``, and the sign-off report that the
boundary check reads with ``HANDOFF_SIGNOFF_REPORT``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - read back by
   * - layout
     - ``gds/rename_unit.gds``
     - the removed-layer check (``layers.rpt``)
   * - abstract
     - ``lef/rename_unit.lef``
     - ``read_lef`` with the reduced technology LEF, pins against the netlist's ports and their edges
   * - netlist
     - ``netlist/rename_unit.v``, without fillers, decaps and taps
     - linked with the cells' views in both checks
   * - timing models
     - ``lib/rename_unit_SS.lib``, ``_TT``, ``_FF``
     - ``read_liberty`` in the static timer, pins and arcs against the netlist's ports
   * - parasitics
     - ``spef/rename_unit_SS.spef``, ``_TT``, ``_FF``
     - ``read_spef`` on the netlist, every loaded net annotated, slack with the signed constraints
   * - stand-alone constraints
     - ``sdc/rename_unit_func_SS.sdc``, ``_TT``, ``_FF``, and ``sdc/rename_unit_shift_SS.sdc``, ``_TT``, ``_FF``
     - each corner's model, or the netlist in mode ``shift``, against the block's own timing (boundary check)
   * - signed constraints
     - ``sdc/rename_unit_func.sdc``, ``sdc/rename_unit_shift.sdc``, ``sdc/environment.sdc``
     - copies of ``constraints/`` as the block was signed
   * - metal stack
     - ``stack/make_stack.tcl`` and its four outputs
     - copies
   * - scan chains
     - ``scan/scan_chains.rpt``, each chain's length
     - a copy of the report written where the database's chains were stitched last

The logs of the read-back checks stand in ``build/handoff/check/``. ``make handoff-cases`` feeds each check a view with
one fault in it (a removed layer, a pin off its edge, a fill bit moved along its edge, a renamed Liberty pin, a
missing net in the SPEF or in the model's parasitics, a port delay changed by 20 ps in a stand-alone SDC of each
mode, and a model whose setup checks at one west input are 8 ps short) and passes only when every one is rejected.

Notes on the views:

* Each timing model is written in a session with one corner loaded. With several corners in one session, every model
  would carry the slow corner's clock-to-output, which hides hold misses at the top level.
* The models are written from the functional constraints without ``set_driving_cell``, which would add the driver's
  delay (about 25 ps) to every arc. The top level's own drivers take its place.
* The models hold the block's delays without OCV. The top level applies its own derate to the ``rename_unit`` cell as
  to any other cell, 5% as in the block; without it the output slacks are 19 to 22 ps off.
* The models' setup and hold checks are written with the inputs of each gate timed one at a time, as the sign-off
  timer times them. The layout tool otherwise lets the inputs of a gate that carry one signal switch together, and
  release 1.1's first models then lay up to 17.2 ps below the flat netlist's setup slack and 20.9 ps below its hold
  slack at the west inputs (SS).
* The layout tool's model writer leaves out paths through an arc between two outputs of one cell, such as a full
  adder's carry to its sum, which made some checks optimistic. ``flow/handoff_timing.tcl`` therefore times every
  check again in the same session and shifts a table that differs from the timer by more than 0.5 ps. On release
  1.1 this moved 8 of the 3,728 check tables at SS (by 5.1 to 10.6 ps), 9 at TT and 1 at FF, all at decode inputs.
* Port by port, the model's slack then lies within 2.7 ps of the flat netlist's at every port of release 1.1, at
  each corner (``make handoff HANDOFF_RELEASE=1.1``, run 021), and also with the grade's constraints at 1,111 ps on
  the same layout. What remains is a steady offset of opposite sign at inputs and outputs, as if the model's clock
  came 1 to 3 ps late. At ``decode_src_index[34]`` it
  is the clock pin, which the check drives through a lumped load where the flat netlist has the extracted net:

  .. list-table::
     :header-rows: 1

     * - corner
       - setup, inputs
       - setup, outputs
       - hold, inputs
       - hold, outputs
     * - SS
       - +1.1 to +1.8 ps
       - -2.7 to -2.1 ps
       - -2.2 to -1.7 ps
       - +1.0 to +1.7 ps
     * - TT
       - +1.3 to +1.8 ps
       - -2.7 to -2.2 ps
       - -2.1 to -1.7 ps
       - +1.3 to +1.7 ps
     * - FF
       - +1.2 to +1.8 ps
       - -2.7 to -2.0 ps
       - -2.2 to -1.8 ps
       - +1.3 to +1.8 ps
* The stand-alone constraints give the top level every port's budget as a plain delay, counted from the clock at the
  block's ``clk`` pin. Each delay is the specification's outside delay plus the clock arrival in that corner at the
  register that the signed constraints count from, the one nearest the flops' mean, late arrival for maximum delays
  and early arrival for minimum ones. It is read from the routed netlist with derates and input drivers in place, in a
  session that loads the cells' LEF as sign-off's does, so that the mean leaves the register files out and the delays
  count from sign-off's own register. They need no file from the project or the sign-off command.
  ``check/boundary_SS.log`` and its twins compare the model's setup and hold slack under these constraints, at each
  port and for each group of ports, with the flat netlist under the signed constraints, and each group's with the
  sign-off run's report. They fail where the two differ by more than 6 ps either way at any port.
* The SPEF is extracted by OpenROAD from the final DEF with the kit's rules and via resistances, as the sign-off
  command extracts, and equals the sign-off run's parasitics.
* Only mode ``func`` is modelled. Shift paths are timed at ``core_clk`` in that mode too, because ``scan_enable`` is
  free there, so the models also hold the scan ports.
* The kit's extraction rules hold a single process model, so the three SPEF files carry the same values and only the
  cells' Liberty differs between corners.
* The signed constraint files source ``constraints/environment.sdc`` by a path relative to the project, and the
  sign-off command's ``sdc.tcl`` for the mean clock arrival. They are handed over as the record of what was signed;
  a top level reads the stand-alone files.
* The register files have no layout in the kit and stay empty cells in the GDS.

Metal stack
-----------

The derivative's stack stops at M7. ``scripts/make_stack.tcl`` takes the kit's technology LEF, routing tracks, layer
RC and KLayout technology file, removes M8, M9, the vias V7 to V9 and the pad layer, and writes the four reduced files.
The kit's decks apply unchanged.

``make stack`` rebuilds them in ``build/flow/stack/``. By hand, the script runs as::

    tclsh scripts/make_stack.tcl $FLOW_HOME/platforms/asap7 OUTPUT_FOLDER

``build/handoff/layers.rpt`` shows that the GDS holds no shape on V7, M8, V8, M9 or V9. On the routed layout
it reads:

.. code-block:: text

   layer V7 (75): 0 shapes
   layer M8 (80): 0 shapes
   layer V8 (85): 0 shapes
   layer M9 (90): 0 shapes
   layer V9 (95): 0 shapes
   strap share M6: 9.6% of tracks over standard cells (limit 20%)
   strap share M7: 17.1% of tracks over standard cells (limit 20%)

Clock
-----

The block has one clock port, ``clk``. The constraints name its clock ``core_clk`` (1,176 ps) in mode ``func`` and
``scan_clk`` (10 ns) in mode ``shift``. The chip's clock controller selects the shift clock ahead of the block, and
the two never reach it together. One balanced tree inside the block serves every flop and all 14 register files.

Port delays are counted from the mean clock arrival at the block's registers. The top level must therefore deliver
``clk`` to the pin early by that insertion delay, so that the block's registers are clocked together with the top's
registers. The timing models carry the insertion delay as their clock tree path.

The figures below were measured by ``make handoff`` on the ECO's routed layout of release 1.1 (run 016). Times are
in ps at the register clock pins, midway between early and late arrival, with derates. Skew here is the spread from
the earliest to the latest flop, internal flops included. The register files are clocked with the flops by the
clock-tree step (*Rename unit plan*, "Clocks, reset, modes and scan"). Release 1.0's figures (run 013) are given
beside them.

.. list-table::
   :header-rows: 1

   * - corner
     - flops, mean insertion
     - flops, min to max
     - flop skew
     - register files, min to max
   * - SS
     - 219.9 (1.0: 219.5)
     - 196.8 to 273.1 (1.0: 197.1 to 265.3)
     - 76.2 (1.0: 68.2)
     - 220.4 to 233.6
   * - TT
     - 165.5 (1.0: 165.3)
     - 151.4 to 198.2 (1.0: 151.6 to 192.8)
     - 46.8 (1.0: 41.2)
     - 162.6 to 176.1
   * - FF
     - 135.4 (1.0: 135.2)
     - 123.0 to 156.7 (1.0: 123.0 to 156.6)
     - 33.6 (1.0: 33.6)
     - 131.1 to 145.2

The latest flops of release 1.1 are the ECO's new counter flops, which joined the nearest ungated leaves of the tree
(up to 12 on a leaf) and came about 8 ps after release 1.0's latest at SS.

The plan holds the port registers within 30 ps of the mean. On the SS parasitics of release 1.1's sign-off (``make
macro-paths``, late arrival) the 2,745 port registers lie from 23.9 ps before to 48.0 ps after the flops' mean (release
1.0: 23.3 and 47.8 ps). The latest are the 25 configuration request registers behind one clock gate, so the
configuration inputs lose up to 48 ps of their 671 ps budget, and every other port keeps its budget within the
window. Sign-off's own port-skew bar of 58.8 ps passed at 53.2 ps (release 1.0: 45.7 ps). The stand-alone constraints already count the block's own arrival, so the top level needs no margin for this
beyond what they give.

``build/handoff/clock_SS.rpt`` and its TT and FF twins hold these figures, with the earliest and latest pin, for the
layout that the views come from.

Reset
-----

``rst_n`` is synchronous and active low, and enters on the west edge. It takes effect at the first edge that samples
it low. The ready flops and the queue valid bits take ``rst_n`` straight from the pin, so ``decode_ready``,
``commit_ready`` and ``config_req_ready`` are low from that edge on, and a transfer at that same edge is discarded.
The other registers take a registered copy. The first cycle after the edge that samples ``rst_n`` high accepts a
transfer on every port. The full behaviour is given in *Rename unit interface* (section "Reset").

Because the readies depend on the pin in the same cycle, ``rst_n`` must meet its input budget in the
table of section Port budgets like any other input, and the top level must deliver it synchronous to ``core_clk``.

Boot software sets the registers below through the configuration port before the first group is sent. Every one
has a usable reset value, but the pool sizes must match the core's queues, since the unit never lets both threads
together hold more entries than these registers say. Register addresses and fields are given in *Rename unit
interface*, section "Registers", with ``t`` the thread and ``r`` the resource.

.. list-table::
   :header-rows: 1

   * - registers
     - what boot software sets
     - reset value
   * - ``0x2C`` to ``0x2E``, pool sizes
     - the core's issue, load and store queue entries
     - 64, 48, 32
   * - ``0x00 + 8t + r``, caps
     - each thread's starting share of each resource; a write below 4 (1 for ROB rows and checkpoints) stores that
       minimum
     - half of each pool
   * - ``0x10 + 8t + r``, floors
     - the share that the cap controller never takes from a thread
     - an eighth of each pool
   * - ``0x20 + r``, deltas
     - the controller's step for each resource
     - 1
   * - ``0x28``, target
     - the priority thread's commit target per epoch
     - 0
   * - ``0x29``, epoch
     - the epoch length in cycles (at least 16)
     - 1,024
   * - ``0x2A``, control
     - bit 0 enables the cap controller, bit 1 names the priority thread
     - 0, controller off
   * - ``0x2B``, error injection
     - left at 0 in operation; test software arms one parity error at a time
     - 0

The core must also keep the two rules that the unit relies on but cannot check: a thread flush is raised only once the thread's last commit has been taken,
and decode withdraws a flushed thread's older groups from the cycle after the flush (*Rename unit interface*,
sections "Commit" and "Flush").

Port budgets
------------

The budgets below are the specification's, in mode ``func``. A budget is the period less 35 ps of setup uncertainty
and the outside delay, counted from the mean clock arrival at the port registers. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output sees 4 fF. Release 1.2 keeps each budget's share of the cycle at 1,111 ps, so
each outside delay is shorter by 25 to 35 ps and the budget in the block by 30 to 40 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - outside delay, 1.0 and 1.1 (ps)
     - budget in the block, 1.0 and 1.1 (ps)
     - outside delay, 1.2 (ps)
     - budget in the block, 1.2 (ps)
   * - decode and configuration inputs
     - ``decode_*``, ``config_req_valid``, ``config_req_data``, ``config_resp_ready``
     - 470
     - 671
     - 445
     - 631
   * - ready to decode
     - ``decode_ready``
     - 590
     - 551
     - 558
     - 518
   * - commit, flush and releases
     - ``commit_*`` inputs, ``flush_*``, ``release_*``
     - 590
     - 551
     - 558
     - 518
   * - other inputs
     - ``dispatch_ready``, ``rst_n``, ``scan_enable``, ``scan_in``
     - 590
     - 551
     - 558
     - 518
   * - dispatch
     - ``dispatch_*`` outputs
     - 640
     - 501
     - 605
     - 471
   * - other outputs
     - ``config_*`` outputs, ``commit_ready``, ``scan_out``
     - 640
     - 501
     - 605
     - 471
   * - fill bus
     - ``fill_in``, ``fill_out``
     - 530
     - 611
     - 501
     - 575

In mode ``shift`` every port has half the 10 ns period outside the block.

Power
-----

The grid uses M1 and M2 rails along the rows and VDD and VSS straps on M5, M6 and M7. The M5 straps cross the register
files' M4 supply pins. Over standard cells the M6 and M7 straps take at most 20% of the tracks, which is the top level's
allocation. The grid step reports 9.6% on M6 and 17.1% on M7. The M7 straps stand at a pitch of 8.1 um in pairs,
VSS from 4.86 um and VDD from 5.53 um east of the die's origin, 25 of each.

The block is fed from points on its M7 straps, one wherever a strap of the net crosses a line of a 40 um grid centred
on the core. They stand for the package redistribution layer, which must land on the same M7 straps. There are 50 for
each rail, on the lines 31.435 um and 71.435 um north of the die's origin, listed in the sign-off configuration's
power table (``signoff/power_sources.toml``, written by ``make power-sources`` from the built grid).

The static drop limit is 3% of 0.7 V, 21 mV, on each rail. It is shared between the levels, because the drop from the
bumps to the feed points and the block's own drop from the feed points to its cells add. The block's own worst drop
is 17.2 mV on VDD (2.46%) and 18.6 mV on VSS (2.66%) in run 013, at checkpoint macro 1 in the spine, which leaves
about 2.4 mV for the redistribution layer and the package. The worst standard cell sees 11.9 mV on VDD and 12.5 mV on
VSS.
The IR analysis takes 1.2 mW for each checkpoint register file and 2.0 mW for each history-buffer register file. These
are estimates.

At 900 MHz (release 1.2) the register files are taken at 1.271 and 2.118 mW, and the block's own worst drop is
18.5 mV on VDD (2.64%) and 19.9 mV on VSS (2.85%) in run 017, at the same macro, which leaves about 1.1 mV on VSS for
the redistribution layer and the package. The grid is release 1.1's, so the top level can give the grade no more
room there; the package's share must be planned for the faster bin.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. To shift, the chip's clock controller selects
``scan_clk`` (10 ns in the constraints of mode ``shift``) onto ``clk`` and holds ``scan_enable`` high; the shift
constraints give every scan port half the period outside the block. The scan flop drives
only its inverted output, so a chain of odd length gives its data inverted at ``scan_out``. Each release orders its
chains differently, so the test program must take each chain's length and inversion from the chain report among
that release's views (``scan/scan_chains.rpt``, see Views):

.. list-table::
   :header-rows: 1

   * - release
     - scan flops
     - chain lengths
     - run
   * - 1.0
     - 8,857
     - 553 or 554
     - 013
   * - 1.1
     - 8,921
     - 553, 554, 559 or 561
     - 016
   * - 1.2
     - 8,921
     - 557 or 558
     - 018
   * - 1.3
     - 8,985, the 64 spare flops included
     - 561 or 562
     - 020

Clock gates pass the clock while ``scan_enable`` is high. In mode ``func`` ``scan_enable`` must be held at 0.

Fill bus
--------

The fill bus is a feedthrough with two register stages, one in a band along the north edge and one along the south
edge. Bit ``i`` enters on ``fill_in[i]`` and leaves on ``fill_out[i]`` at the same x, on the same layer, so the top
level routes the bus straight through. The abstract check confirms this for all 600 bits. The latency is fixed at two
cycles. The data and check bits (``[575:0]``) load only on a valid beat (bit 576 high), and the control bits load every
cycle. The block neither reads nor checks the bus.

Register files
--------------

The 12 checkpoint register files (``fakeregfile_32x46``) and the 2 history-buffer register files
(``fakeregfile_64x64``) are the kit's own macros. Their Liberty is typical only, and sign-off derates them by 10%.
The figures that rest on them are estimates: the read and write paths in the timing models at every corner, the
register files' clock arrival above, and their share of power and IR drop.

Sign-off
--------

Release 1.0 rests on run 013, a release run from a fresh clone with an empty build folder. ``make signoff`` at commit
0b6d325 gave SIGNOFF PASS with 29 checks passed and none failed, and the project's own checks passed. Its figures
stand in ``runs/signoff.csv``. ``signoff run signoff/rename_unit.toml --release`` on the same build, at commit
d60f9c4, which adds only documents and hand-off scripts, gave SIGNOFF PASS with 30 checks passed, the record check
among them, and nothing open. ``make handoff`` and ``make handoff-cases`` then passed on that build at commit
97403d0, which changes only the hand-off scripts. These figures rest on estimates:

* paths through the register files, whose timing views are typical only and derated by 10%, and the register
  files' clock arrival above,
* IR drop and power, which take the specification's macro power in place of the macro views' own,
* LVS, which traces metal to the cells' pins because the kit has no LVS deck, and treats the register files as their
  LEF pins.
