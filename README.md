# Rename and allocate unit

`rename_unit` renames decoded groups of up to four uops for a two-thread SMT server core and allocates each
thread's share of the core's resources under caps that a cap controller moves between the threads. Map tables,
banked free lists, a history buffer and a checkpoint store of twelve register files restore the map after a
mispredicted branch or a thread flush. The 600-bit L2-to-L1 fill bus crosses the block from north to south through
two register stages. The block is hardened as one partition on ASAP7 with the metal stack cut to M7, at 850 MHz
(1,176 ps), with 14 register-file macros and 51,158 standard cells after synthesis.

**Release 1.0.** The block is signed off: a release run from a fresh clone with an empty build folder (run 013)
gave SIGNOFF PASS in `make signoff` at commit 0b6d325 (29 checks) and in `signoff run signoff/rename_unit.toml
--release` at commit d60f9c4 (30 checks, nothing open), which adds only documents and hand-off scripts, and
`make handoff` and `make handoff-cases` passed on that build at commit 97403d0, which changes only hand-off scripts.

![Routed layout of run 013](doc/rename_unit.png)

The routed layout of run 013, drawn by `flow/picture.tcl` and reduced to 800 pixels: standard cells in grey, the
register files as black outlines (the checkpoint spine west of the middle with its outer west column, the history
buffer east of the map), the fill-pipe cells of the north and south bands in green, and the M6 (cyan) and M7 (pink)
straps.

## Targets and results

Every figure below comes from run 013 (*Runs*, run 013 record): the flow from an empty build folder and the whole
sign-off run of `make signoff` at commit 0b6d325, which gave **SIGNOFF PASS** with 29 checks passed and none failed
(frozen, antenna, rebuilt, levels and record not applicable), then the project's own checks of `make checks`, all
passed. `runs/signoff.csv` holds the run's figures, and `signoff/pending` is empty.

| target | limit | measured | from |
|---|---|---|---|
| clock, functional mode | 850 MHz (1,176 ps) | setup WNS +19.8 / +180.8 / +266.9 ps at SS / TT / FF | sign-off |
| clock, scan shift mode | 100 MHz (10 ns) | setup WNS +4,327 ps at SS, hold +8.9 ps at FF | sign-off |
| hold, both modes | not negative, 8 ps uncertainty | +27.1 / +17.4 / +8.9 ps at SS / TT / FF | sign-off |
| port registers | within 30 ps of the mean clock arrival (plan) | **missed**: 2,745 registers from -23.3 to +47.8 ps at SS; sign-off's own bar (5% of the period) passed at 45.7 ps | `make macro-paths` and sign-off `clocks` |
| register files | clocked with the flops, read paths at least 65 ps of setup slack (design review) | -3.0 to +13.9 ps from the flops' mean at SS; reads +116.7 ps, writes +103.6 ps, estimates | `make macro-paths` on sign-off's SS parasitics |
| uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derate (10% on the register files) | in both SDC files; sign-off `sdc` check passed | sign-off |
| port budgets | decode and configuration in 470 ps, commit, flush, releases in 590 ps, fill 530 ps, dispatch out 640 ps, ready out 590 ps | set with `at_mean_arrival`; sign-off `sdc`, `constrained` and `clocks` passed; stand-alone hand-off constraints agree within 3.9 ps | sign-off, `make handoff` |
| size | about 50,000 cells, `INT_RENAME_REGS` 96 to 160 | 51,158 cells after synthesis with `INT_RENAME_REGS` = 112, the setting chosen at RTL freeze as nearest 50,000 | sign-off |
| macros | 14 | 12 fakeregfile_32x46, 2 fakeregfile_64x64, R0 or MY | `make checks` |
| outline | twice as wide as tall; die area 21,120 to 21,200 um2 | die 205.74 x 102.87 um (21,164 um2), core 201.42 x 98.55 um | floorplan check, sign-off `goals` |
| utilization at the floorplan | 48% | 47.99% for the frozen netlist, 47.73% for this one (every flop at its scan flop's area); 54% after routing | floorplan |
| Vt mix | SLVT at most 32% of cells | 3.0% SLVT | `make checks` |
| layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS | `make checks` |
| strap share | M6 and M7 at most 20% of tracks over cells | M6 9.6%, M7 17.1% | `make checks` |
| static IR drop | at most 3% per rail | VDD 2.46% (17.2 mV), VSS 2.66% (18.6 mV), estimate (macro power from the specification) | sign-off |
| throughput | at least 3.8 uops per cycle | 4.0 | testbench workload, sign-off |
| rename latency | at most 4 cycles | 2 | testbench workload, sign-off |
| restore latency | at most 4 cycles | 3 | testbench workload, sign-off |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off |
| function | testbench, mutants, coverage | 12 runs pass; mutants 30 of 30 (20 of 20 in control logic); lines 841 of 841, branches 260 of 260 | sign-off |
| own checks | each seen to fail on a bad input | 15 of 15 faults caught | sign-off `faults` |

Figures marked as estimates rest on the register files' typical-only timing views or on the specification's macro
power figures.

## Open items

- The port registers miss the plan's window of 30 ps around the mean clock arrival. The 25 configuration request
  registers behind one clock gate reach their clock 46 to 48 ps after the mean at SS, because the tree builder
  balances gated branches only coarsely. Sign-off's own port-skew bar (58.8 ps) passes at 45.7 ps, and the
  configuration inputs have the widest budget (671 ps). Retapping the clock gates in the clock-tree step was tried
  and not kept, since it left a fill stage 44 ps late and hold at FF at +7.2 ps (run 012 record).
- The IR figures and every timing path through a register file are estimates: the macros have typical-only timing
  views, derated by 10%, and their power is the specification's 1.2 and 2.0 mW. Sign-off reads copies of the macro
  Liberty files with their own power removed (`make macro-views`), since that power (about 4.7 mW a macro) would
  count on top of the specification's figure. Paths through the register files keep +116.7 ps (reads) and
  +103.6 ps (writes) at SS, above the 65 ps that a slower real macro would need (*Design review*, risks).
- The kit has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device. The
  register files have no layout and are checked as their LEF pins.
- Global routing left 136 tracks of overflow beside free tracks; detailed routing ended with no violation.
- Three mutants of the `--seed 2` draw survive (29 of 30 caught, 18 of 20 in control logic, on the testbench of
  faedaf4). Each changes nothing that the ports can show under the specification:
  - The walk order (`rename_rob_rows.sv`), which the specification leaves free.
  - The pre-pick write of a free ROB row. A row's thread, sequence number and destination counts are written at
    every edge at which it is the pre-picked row, not only at the edge that hands it to a group. A pre-picked row is
    free, so no commit, walk or squash reads it, and the edge that hands it out writes the same values.
  - A retirement-map reload. The thread's map is also loaded from the retirement map when the commit that ends a
    parity hold is applied at the edge at which a newer flush of the thread takes effect. That flush holds the
    thread until it writes the map itself, so no group is renamed on the extra load and no snapshot of it is taken.
- Every testbench run ends with a drain: one thread then takes every ROB row, checkpoint and free tag, gives them
  back with a thread flush, and every occupancy must read zero (*Rename unit interface*, "Resources and caps"). The
  free-list counts have no register, so they are checked through the groups that can be renamed.
- The testbench takes about 35% longer than before the drain check and the long epoch, about 1.3 s of it in an
  epoch of 65,535 cycles that saturates the commit counts.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs the sign-off command's
function checks (lock, design, bench, mutants, coverage), the flow through global placement with its constraint and
supply checks, an equivalence proof of the placed netlist against the RTL, the early constraint check on the placed
design, and the floorplan and scan check, which holds the die's aspect too.

| command | what it builds or runs |
|---|---|
| `make` | synthesis to detailed placement and the layout picture, in `build/flow/` |
| `make final` | clock tree, routing and the final DEF, netlist and GDS |
| `make signoff` | the whole flow, then `signoff run signoff/rename_unit.toml --record` and the project's own checks |
| `make checks` | the project's own checks: utilization, Vt mix, removed layers and strap share, macros, bench figures, scan shift, four-state reset |
| `make macro-paths` | clock arrival of the register files and port registers, and the register files' worst paths, on a sign-off run's SS parasitics |
| `make handoff` | GDS, LEF abstract, Liberty, SPEF and stand-alone SDC for SS, TT and FF, netlist, signed SDC and the stack script, each read back, in `build/handoff/` |
| `make test-checks`, `make handoff-cases` | each layout and hand-off check fed a bad input, which it must reject |

To rebuild and re-sign the block from a clean checkout, link or create an empty `build/`, then run
`make signoff THREADS=8` (about 80 minutes on 15 cores, 8 of them to GDS), `signoff run signoff/rename_unit.toml
--release` (about 70 minutes) and `make handoff` (about 20 minutes). The flow repeats exactly at a pinned thread
count, so the same commit gives the same layout. The sign-off configuration gives its tools five times their base
time-out, because the timing audit of mode `func` takes close to an hour.

`build/` holds every result and is never committed. The tools the project needs are the `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`,
Verilator, OpenROAD (pictures and hand-off parasitics), KLayout (GDS), Python 3 and Tcl.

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
  sign-off run on a routed GDS and listed its misses, and run 009 cleared them on the frozen RTL.
- Second review of the plan (seven cases, S1 to S7 in `doc/design_review.rst`): closed. Pools, minimum caps and the
  pool claim were fixed in the RTL (854d73b), and the core's rules for a thread flush behind waiting commits and
  for decode after a flush were added to the specification and are asserted by the testbench.
- Closure review (four findings, C1 to C4 in `doc/design_review.rst`): closed, with one miss listed above. The die is
  exactly twice as wide as tall and meets the locked die-area goal; the register files are clocked with the flops;
  the testbench drains every run, injects parity errors in every history-buffer slot and reaches every branch; the
  project's own checks are sign-off faults. Run 013 gave SIGNOFF PASS from an empty build folder.
- Hand-off and release 1.0: closed. The stand-alone constraints, the Liberty models and the parasitics are read back
  against the block's own sign-off figures (`make handoff`: the models within 5.6 ps of the flat timing and 5.0 ps
  of sign-off's port figures, bound 6 ps), the integration notes carry run 013's figures, and the release run gave
  SIGNOFF PASS with `--release`. CI passed on a fresh clone of 5c6fe56 with an empty HOME in 12 minutes (5 passed,
  0 failed).

RTL freeze: the RTL was frozen at commit 296acb5 with `INT_RENAME_REGS` = 112. Two changes came since: the second
review's allocation changes (854d73b) and slot-named error injection (4590b1f). The outline of a die twice as wide as
tall was derived from 48% of the netlist of 854d73b, with every flop at its scan flop's area (run 011), and its 365
rows are kept in the flow's settings, since synthesis moves the area of a netlist by about a row either way (run 012).
