# Rename and allocate unit

`rename_unit` renames decoded groups of up to four uops for a two-thread SMT server core and allocates each
thread's share of the core's resources under caps that a cap controller moves between the threads. Map tables,
banked free lists, a history buffer and a checkpoint store of twelve register files restore the map after a
mispredicted branch or a thread flush. The 600-bit L2-to-L1 fill bus crosses the block from north to south through
two register stages. The block is hardened as one partition on ASAP7 with the metal stack cut to M7, at 850 MHz
(1,176 ps), with 14 register-file macros and about 52,300 standard cells after synthesis. It is signed off (run 010).

![Routed layout](doc/rename_unit.png)

The picture is the routed layout of run 010 (commit 423b199), drawn by `flow/picture.tcl` and reduced to 800 pixels: checkpoint macros in a spine west of the middle and an outer west
column, the history buffer east of the map, the fill stages in bands along the north and south edges, M6 and M7 straps
over the cells.

## Targets and results

All figures below come from run 010, a rebuild from an empty build folder of commit 423b199 (RTL of 854d73b, which
adds the second review's allocation changes to the RTL frozen at 296acb5), and its whole sign-off run
(`make signoff`, which runs `signoff run signoff/rename_unit.toml --record` and then `make checks`), unless another
run is named. **The sign-off command gave SIGNOFF PASS** with 28 checks passed and none failed (frozen, antenna,
rebuilt, levels, faults and record not applicable), `runs/signoff.csv` holds its figures, and every project check of
`make checks` passed. `signoff/pending` is empty. The whole sign-off run was repeated on the same layout at commit
e312b8b, whose testbench fills each queue pool on consecutive groups, and gave SIGNOFF PASS again with the same
figures.

| target | limit | measured | from |
|---|---|---|---|
| clock, functional mode | 850 MHz (1,176 ps) | setup WNS +41.7 / +179.6 / +256.0 ps at SS / TT / FF | sign-off, run 010 |
| clock, scan shift mode | 100 MHz (10 ns) | setup WNS +4,374 ps at SS, hold +7.3 ps at FF | sign-off, run 010 |
| hold, both modes | not negative, 8 ps uncertainty | +32.6 / +19.7 / +7.3 ps at SS / TT / FF | sign-off, run 010 |
| port registers | within 30 ps of the mean clock arrival (plan) | 2,745 registers from -15.6 to +27.3 ps at SS; sign-off's own bar (5% of the period) passed | timing query on sign-off's SS parasitics, and sign-off `clocks` check, run 010 |
| uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derate (10% on the register files) | in both SDC files; sign-off `sdc` check passed | sign-off, run 010 |
| port budgets | decode and configuration in 470 ps, commit, flush, releases in 590 ps, fill 530 ps, dispatch out 640 ps, ready out 590 ps | set with `at_mean_arrival`; sign-off `sdc`, `constrained` and `clocks` checks passed | sign-off, run 010 |
| size | about 50,000 cells, `INT_RENAME_REGS` 96 to 160 | 52,301 cells after synthesis (sign-off's count) with `INT_RENAME_REGS` = 112, nearest 50,000 of the five settings tried | sign-off, run 010 |
| macros | 14 | 12 fakeregfile_32x46, 2 fakeregfile_64x64, R0 or MY | `make checks`, run 010 |
| outline | twice as wide as tall | die 203.58 x 103.95 um, core 199.26 x 99.63 um | floorplan, run 010 |
| utilization at the floorplan | 48% | 47.99% (every flop at its scan flop's area); 54% after routing | floorplan, run 010 |
| Vt mix | SLVT at most 32% of cells | 5.3% SLVT | `make checks`, run 010 |
| layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS | `make checks`, run 010 |
| strap share | M6 and M7 at most 20% of tracks over cells | M6 9.3%, M7 17.3% | `make checks`, run 010 |
| static IR drop | at most 3% per rail | VDD 2.49% (17.4 mV), VSS 2.60% (18.2 mV), estimate (macro power from the specification) | sign-off, run 010 |
| throughput | at least 3.8 uops per cycle | 4.0 | testbench workload, sign-off, run 010 |
| rename latency | at most 4 cycles | 2 | testbench workload, sign-off, run 010 |
| restore latency | at most 4 cycles | 3 | testbench workload, sign-off, run 010 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off, run 010 |
| function | testbench, mutants, coverage | 12 runs pass; mutants pass with no survivor in the default draw; coverage passes | sign-off, run 010 at e312b8b |

Figures marked as estimates rest on the register files' typical-only timing views or on the specification's macro
power figures.

## Open items

- The IR figures and every timing path through a register file are estimates: the macros have typical-only timing
  views, derated by 10%, and their power is the specification's 1.2 and 2.0 mW. Sign-off reads copies of the macro
  Liberty files with their own power removed (`make macro-views`), since that power (about 4.7 mW a macro) would
  count on top of the specification's figure. With it, the drop of run 006 was 23% (run 006 record). Paths through
  the register files keep +88.3 ps (reads) and +68.6 ps (writes) at SS in run 010, above the 65 ps that a slower real
  macro would need (*Design review*, risks).
- The kit has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device. The
  register files have no layout and are checked as their LEF pins.
- The register files are clocked 62 to 95 ps after the flops' mean arrival at SS (hand-off clock report of run 010),
  which read paths from the macros lose.
- Global routing of run 010 left 21 tracks of overflow beside free tracks; detailed routing ended with no violation.
- Another mutant draw (`--seed 2`, on the RTL of 854d73b and the testbench of e312b8b) catches 27 of 30 and 18 of
  20 in control logic. Of its five survivors, three change nothing that the ports can show under the specification
  (the parity check of history-buffer slot 1, which error injection never reaches, the walk order, which is free, and
  the pre-pick write of a free ROB row), one is a retirement-map reload that a later restore always overwrites, and
  one leaks an FP tag, which the testbench cannot flag because the specification sets no bound on how long a group
  may wait for tags. A sixth, in the new pool space, survived until the caps run filled each pool on consecutive
  groups (e312b8b).
- Branch coverage misses three arms: saturation of the allocation difference at 255 and of the commit counts at
  65,535.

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
  sign-off run on a routed GDS and listed its misses, and run 009 cleared them on the frozen RTL.
- Second review of the plan (seven cases, S1 to S7 in `doc/design_review.rst`): closed. Each case has a directed
  test or a port assertion, run on the RTL before and after the change. Pools, minimum caps and the pool claim were
  fixed in the RTL (854d73b). The core's rules for a thread flush behind waiting commits and for decode after a flush
  were added to the specification and are asserted by the testbench. The wrapping sequence numbers and the named
  checkpoint were already handled and now have tests.
- Sign-off: closed. Run 010 rebuilt the changed design from an empty build folder and gave SIGNOFF PASS, and the
  hand-off views (`make handoff`) were built from its routed database.

RTL freeze: the RTL was frozen at commit 296acb5 with `INT_RENAME_REGS` = 112 and 52,508 cells after synthesis. 48%
utilization of that netlist, with every flop at its scan flop's area, gives a core of 199.26 x 99.63 um in a die of
203.58 x 103.95 um (run 009). The one change since, at 854d73b, came from the second review of the plan. It keeps the
outline, at 47.99% with 52,315 cells (run 010).
