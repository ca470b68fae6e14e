# Rename and allocate unit

`rename_unit` renames decoded groups of up to four uops for a two-thread SMT server core and allocates each
thread's share of the core's resources under caps that a cap controller moves between the threads. Map tables,
banked free lists, a history buffer and a checkpoint store of twelve register files restore the map after a
mispredicted branch or a thread flush. The 600-bit L2-to-L1 fill bus crosses the block from north to south through
two register stages. The block is hardened as one partition on ASAP7 with the metal stack cut to M7, at 850 MHz
(1,176 ps), with 14 register-file macros and about 53,000 standard cells.

![Routed layout](doc/rename_unit.png)

The picture is the routed layout of run 009 (commit 849fada), drawn by `flow/picture.tcl` and reduced to 800 pixels: checkpoint macros in a spine west of the middle and an outer west
column, the history buffer east of the map, the fill stages in bands along the north and south edges, M6 and M7 straps
over the cells.

## Targets and results

All figures below come from run 009, a rebuild from an empty build folder of commit 849fada (RTL frozen at
296acb5), and its sign-off run (`signoff run signoff/rename_unit.toml --record`), unless another run is named.
**The block is not signed off yet.** Run 009 passed 23 of the sign-off command's checks (lock, placement, size,
design, grid, structure, crossings, bench, LVS, equivalence, coverage, macros, parasitics, electrical, power, slack,
corners, gate-level simulation, routing, DRC, IR, mutants and the RTL match), and no check failed. The session that ran
it ended before its timing audit (sdc, constrained, exceptions, clocks), goals and record had reported, so no whole run
has yet given SIGNOFF PASS and `runs/signoff.csv` is not written. `signoff/pending` lists what is open.

| target | limit | measured | from |
|---|---|---|---|
| clock, functional mode | 850 MHz (1,176 ps) | setup WNS +67.8 / +211.0 / +280.8 ps at SS / TT / FF | sign-off, run 009 |
| clock, scan shift mode | 100 MHz (10 ns) | setup WNS +4,362 ps at SS, hold +8.3 ps at FF | sign-off, run 009 |
| hold, both modes | not negative, 8 ps uncertainty | +23.3 / +16.9 / +8.3 ps at SS / TT / FF | sign-off, run 009 |
| uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derate (10% on the register files) | in both SDC files; judged by the sign-off `sdc` check | constraints |
| port budgets | decode and configuration in 470 ps, commit, flush, releases in 590 ps, fill 530 ps, dispatch out 640 ps, ready out 590 ps | set with `at_mean_arrival`; judged by the sign-off `sdc` check | constraints |
| size | about 50,000 cells, `INT_RENAME_REGS` 96 to 160 | 52,508 cells after synthesis with `INT_RENAME_REGS` = 112 (nearest 50,000 of the five settings tried) | synthesis, run 009 |
| macros | 14 | 12 fakeregfile_32x46, 2 fakeregfile_64x64, R0 or MY | `make checks`, run 009 |
| outline | twice as wide as tall | die 203.58 x 103.95 um, core 199.26 x 99.63 um | floorplan, run 009 |
| utilization at the floorplan | 48% | 47.98% (every flop at its scan flop's area); 55% after routing | floorplan, run 009 |
| Vt mix | SLVT at most 32% of cells | 3.0% SLVT | `make checks`, run 009 |
| layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS | `make checks`, run 009 |
| strap share | M6 and M7 at most 20% of tracks over cells | M6 9.3%, M7 17.3% | power grid stage, run 009 |
| static IR drop | at most 3% per rail | VDD 2.46% (17.2 mV), VSS 2.58% (18.0 mV), estimate (macro power from the specification) | sign-off, run 009 |
| throughput | at least 3.8 uops per cycle | 4.0 | testbench workload, `make checks` |
| rename latency | at most 4 cycles | 2 | testbench workload, `make checks` |
| restore latency | at most 4 cycles | 3 | testbench workload, `make checks` |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off, run 009 |
| function | testbench, mutants, coverage | 12 runs pass; mutants 30 of 30 and 20 of 20 in control logic; 100% of lines, 98.8% of branches | sign-off, run 009 |

Figures marked as estimates rest on the register files' typical-only timing views or on the specification's macro
power figures.

## Open items

- The whole sign-off run must be repeated (`make signoff`, about 75 minutes on the built flow) to give a verdict and
  write `runs/signoff.csv`. Until then the record check fails and stands in `signoff/pending`.
- The IR figures and every timing path through a register file are estimates: the macros have typical-only timing
  views, derated by 10%, and their power is the specification's 1.2 and 2.0 mW. Sign-off reads copies of the macro
  Liberty files with their own power removed (`make macro-views`), since that power (about 4.7 mW a macro) would
  count on top of the specification's figure. With it, the drop of run 006 was 23% (run 006 record).
- The kit has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device. The
  register files have no layout and are checked as their LEF pins.
- Port registers reach their clock within sign-off's bar (5% of the period, 58.8 ps), but the plan's own 30 ps window
  was missed by one register at SS in run 006 (36.6 ps); run 009's figure is not read yet.
- The register files are clocked about 70 ps after the flops (run 002), which read paths from the macros lose.
- Global routing of run 009 left 85 tracks of overflow beside free tracks; detailed routing ended with no violation.
- Another mutant draw (`--seed 2`) catches 27 of 30 and 18 of 20 in control logic. Of its five survivors, three
  change nothing that the ports can show under the specification (the parity check of history-buffer slot 1, which
  error injection never reaches, the walk order, which is free, and the pre-pick write of a free ROB row), one is a
  retirement-map reload that a later restore always overwrites, and one leaks an FP tag, which the testbench cannot
  flag because the specification sets no bound on how long a group may wait for tags.
- Branch coverage is 98.8%: the three arms not reached are saturation of the allocation difference at 255 and of the
  commit counts at 65,535.
- The hand-off views (`make handoff`) were last built from a routed database before run 009 and have not been made
  from run 009's layout.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs the sign-off command's
function checks (lock, design, bench, mutants, coverage), the flow through global placement with its constraint and
supply checks, an equivalence proof of the placed netlist against the RTL, the early constraint check on the placed
design, and the floorplan and scan check.

| command | what it builds or runs |
|---|---|
| `make` | synthesis to detailed placement and the layout picture, in `build/flow/` |
| `make final` | clock tree, routing and the final DEF, netlist and GDS |
| `make signoff` | the whole flow, then `signoff run signoff/rename_unit.toml --record` and the project's own checks |
| `make checks` | the project's own checks: utilization, Vt mix, removed layers and strap share, macros, bench figures, scan shift, four-state reset |
| `make handoff` | GDS, LEF abstract, Liberty and SPEF for SS, TT and FF, netlist, SDC and the stack script, in `build/handoff/` |

`build/` holds every result and is never committed. The tools the project needs are the `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`,
Verilator, OpenROAD (pictures), KLayout (GDS), Python 3 and Tcl.

## Documents

- `doc/plan.rst`: the specification of the block, with pipeline, units, memories, floorplan, clocking, and the
  derived sizes and margins.
- `doc/interface.rst`: ports, handshakes, registers and every outcome where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: notes for the chip integrator.
- `runs/runs.rst`: every layout run, with a record of each run that decided something.
- `signoff/pending`: every check that is not met, with its figure.

## Work closed and open

- Trial netlist (specification, model, RTL, testbench, constraints and flow through placement): closed. The RTL was
  placed at 850 MHz from its first synthesis with all 14 macros (run 001: +65.7 ps setup, +16.6 ps hold at SS with
  ideal clocks, commit 4a56328), and CI runs the flow through global placement.
- First full pass (scan, clock tree, routing, GDS and sign-off in every mode): closed. Run 006 made the first whole
  sign-off run on a routed GDS and listed its misses; run 009 cleared them on the frozen RTL, short of the last
  checks named above.
- Open: the whole sign-off run with a verdict and its record, and the hand-off views from run 009.

RTL freeze: the RTL was frozen at commit 296acb5 with `INT_RENAME_REGS` = 112 and 52,508 cells after synthesis. 48%
utilization of that netlist, with every flop at its scan flop's area, gives a core of 199.26 x 99.63 um in a die of
203.58 x 103.95 um (run 009). Later RTL changes need a reason from a report, a review or a failing test.
