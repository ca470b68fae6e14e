# Rename and allocate unit

`rename_unit` renames decoded groups of up to four uops for a two-thread SMT server core and allocates each
thread's share of the core's resources under caps that a cap controller moves between the threads. Map tables,
banked free lists, a history buffer and a checkpoint store of twelve register files restore the map after a
mispredicted branch or a thread flush. The 600-bit L2-to-L1 fill bus crosses the block from north to south through
two register stages. The block is hardened as one partition on ASAP7 with the metal stack cut to M7, at 850 MHz
(1,176 ps), with 14 register-file macros and 51,408 standard cells after synthesis (51,158 in release 1.0).

**Release 1.1** adds, for each thread, a count of the cycles in the last finished epoch in which caps held the
thread's waiting group back (configuration registers `0x48` and `0x49`, *Rename unit interface*, "Cap-bound
cycles"). It was made as a functional ECO on the routed layout of release 1.0 and is signed off: in the release run (run
016), from a fresh clone with an empty build folder, `make signoff` at commit 60a78b2 gave SIGNOFF PASS for both
configurations (release 1.0: 29 checks, release 1.1: 30), with the project's checks and final equivalence proofs
passing, and `signoff run signoff/rename_unit_eco.toml --release` at commit 37dcfd9 gave SIGNOFF PASS with 31
checks and nothing open. `make handoff` built release 1.1's views from the ECO's database with every read-back
check passing, and the abstract's pins equal release 1.0's.

**Release 1.0** was signed off in run 013: `make signoff` at commit 0b6d325 (29 checks) and `signoff run
signoff/rename_unit.toml --release` at commit d60f9c4 (30 checks, nothing open) gave SIGNOFF PASS from a fresh clone
with an empty build folder, and `make handoff` passed. `make` still rebuilds release 1.0's database exactly: its RTL,
testbench and flow scripts are unchanged.

![Routed layout of release 1.1](doc/rename_unit.png)

The routed layout of release 1.1 (run 016), drawn by `eco/flow/picture.tcl` and reduced to 800 pixels: standard cells
in grey, the register files as black outlines (the checkpoint spine west of the middle with its outer west column, the
history buffer east of the map), and the 379 cells that the ECO added in green, beside the configuration logic.

## What changed since release 1.0

- Specification: registers `0x48 + t` and the cap-bound rule with its outcome at an epoch end, a reset, a flush, a cap
  write, a pool claim and a read at the epoch end (*Rename unit interface*, "Cap-bound cycles"). A reading of the rule
  by someone who had not written it found six gaps, fixed before the tests were written (*Design review*, R1 to R6).
- RTL, model and testbench: a patch in `eco/release_1.1.patch` that make applies to a copy under `build/eco/src`.
  The testbench checks both counts against the model in every run and in directed rounds with exact counts.
- ECO flow (`eco/`): synthesis of the patched RTL with release 1.0's script, a functional netlist patch computed by
  `eco/netlist_patch.py` (simulation and SAT, rectification of the read path), and scripted stages on release 1.0's
  routed database: netlist, place, repair, route and final views, each saving its database (*Rename unit plan*,
  "Release 1.1").
- Sign-off: `signoff/rename_unit_eco.toml` with the block's limits unchanged (`signoff/rename_unit_eco.limits.toml`),
  a `[frozen]` table that keeps ports, pins, pin order, outline, placement and clock tree against release 1.0's
  final layout, and the ECO's goals.
- Hand-off: `make handoff` builds release 1.1's views from the ECO's database and compares the abstract's pins with
  release 1.0's. The stand-alone constraints of mode `func` are now written in the timer that reads them back, as those
  of mode `shift` were, and the boundary check bounds the model's error by side (below).
- Checks: `make equivalence-final` and `make eco-equivalence-final` prove each release's final netlist equal to its
  RTL, and `make eco-checks` runs the project's checks on the ECO's layout.

## Targets and results

Release 1.1's figures come from run 016, the release run (*Runs*, run 016 record): `make signoff` in a fresh clone of
commit 60a78b2 with an empty build folder, which gave **SIGNOFF PASS** for both sign-off configurations, and the
project's own checks, all passed; `make macro-paths` ran on the SS parasitics of its `--release` run. Release 1.0's figures are those of the same run, equal to run 013's.
`runs/signoff.csv` holds both runs' figures, and `signoff/pending` is empty.

| target | limit | release 1.1 (run 016) | release 1.0 | from |
|---|---|---|---|---|
| clock, functional mode | 850 MHz (1,176 ps) | setup WNS +19.3 / +181.2 / +266.7 ps at SS / TT / FF | +19.8 / +180.8 / +266.9 ps | sign-off |
| clock, scan shift mode | 100 MHz (10 ns) | setup +4,326 ps at SS, hold +8.9 ps at FF | +4,327 ps, +8.9 ps | sign-off |
| hold, both modes | not negative, 8 ps uncertainty | +27.3 / +17.6 / +8.9 ps at SS / TT / FF | +27.1 / +17.4 / +8.9 ps | sign-off |
| port registers | within 30 ps of the mean clock arrival (plan) | **missed**: functional port registers -23.9 to +48.0 ps at SS; sign-off's port skew 53.2 ps against its bar of 58.8 ps | -23.3 to +47.8 ps; 45.7 ps | `make macro-paths`, sign-off `clocks` |
| register files | clocked with the flops, read paths at least 65 ps of setup slack (design review) | -3.3 to +13.6 ps from the flops' mean at SS; reads +116.8 ps, writes +103.6 ps, estimates | -3.0 to +13.9 ps; +116.7, +103.6 ps | `make macro-paths` |
| port budgets | decode and configuration in 470 ps, commit, flush, releases in 590 ps, fill 530 ps, dispatch out 640 ps, ready out 590 ps | sign-off `sdc`, `constrained` and `clocks` passed; stand-alone hand-off constraints read back | the same | sign-off, `make handoff` |
| size | about 50,000 cells, `INT_RENAME_REGS` 96 to 160 | 51,408 cells in the patched synthesis, `INT_RENAME_REGS` = 112 | 51,158 | sign-off |
| ECO: cells moved | 0 | 0 | - | sign-off `frozen`, `goals` |
| ECO: cells added | at most 500 (twice the estimate of 250) | 379 (238 patch, 64 flops, 77 repair) | - | sign-off `frozen`, `goals` |
| ECO: cells removed | at most 100 | 11 | - | sign-off `frozen`, `goals` |
| ECO: nets rerouted | at most 1,000 | 612 | - | sign-off `frozen`, `goals` |
| ECO: frozen | ports, pins, pin order, outline, placement, clock tree kept | passed, with 11 removed gates and 64 new flops listed; 0 cells resized | - | sign-off `frozen` |
| macros | 14 | 12 fakeregfile_32x46, 2 fakeregfile_64x64, R0 or MY | the same | `make checks` |
| outline | twice as wide as tall; die area 21,120 to 21,200 um2 | die 205.74 x 102.87 um (21,164 um2), core 201.42 x 98.55 um | the same | floorplan check, sign-off `goals` |
| utilization | 48% at the floorplan | 47.73% at the floorplan (release 1.0's); 53.88% after the ECO, against 53.62% for release 1.0's final layout | 47.73%, 53.62% | floorplan, `make eco-checks` |
| Vt mix | SLVT at most 32% of cells | 3.0% SLVT | 3.0% | `make checks` |
| layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS | the same | `make checks` |
| strap share | M6 and M7 at most 20% of tracks over cells | M6 9.6%, M7 17.1% | the same | `make checks` |
| static IR drop | at most 3% per rail | VDD 2.46% (17.2 mV), VSS 2.66% (18.6 mV), estimate (macro power from the specification) | 2.46%, 2.66% | sign-off |
| throughput | at least 3.8 uops per cycle | 4.0 | 4.0 | testbench workload, sign-off |
| rename latency | at most 4 cycles | 2 | 2 | testbench workload, sign-off |
| restore latency | at most 4 cycles | 3 | 3 | testbench workload, sign-off |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | the same | sign-off |
| function | testbench, mutants, coverage | 12 runs pass; mutants 30 of 30 (20 of 20 in control logic); lines 857 of 857, branches 263 of 263 | 12 runs; 30 of 30; 841 of 841, 260 of 260 | sign-off |
| equivalence | final netlist equal to its RTL | sign-off `equiv` against the patched synthesis, `make eco-equivalence-final` against the patched RTL | `equiv`, `make equivalence-final` | sign-off, eqcheck |
| own checks | each seen to fail on a bad input | 4 of 4 faults of the ECO's checks caught | 15 of 15 | sign-off `faults` |
| power | - | 34.74 mW | 34.66 mW | sign-off |

Figures marked as estimates rest on the register files' typical-only timing views or on the specification's macro
power figures.

## Open items

- The port registers miss the plan's window of 30 ps around the mean clock arrival. In release 1.0 the 25
  configuration request registers behind one clock gate reach their clock 46 to 48 ps after the mean at SS, because
  the tree builder balances gated branches only coarsely. The ECO of release 1.1 hung its 64 new flops on the nearest
  ungated leaves, up to 12 on a leaf, and the latest of them now reach their clock 56.6 ps after the flops' mean at SS,
  later than any other flop. The 2,745 registers on functional port paths stay at -23.9 to +48.0 ps (release 1.0:
  -23.3 to +47.8), but sign-off counts every flop as a port register, since `scan_enable` reaches them all, and its
  port skew rose from 45.7 to 53.2 ps against its own bar of 58.8 ps. A hookup that picks leaves by arrival, or new
  leaf buffers for the new flops, would keep the tree as it was; neither was tried. Retapping the clock gates in
  release 1.0's clock-tree step was tried and not kept (run 012 record).
- The sign-off `rtl` check leaves `u_checkpoint_store.squash_count_q[0..4]` to its 64 random runs of 20,000 cycles
  in both releases ("not a full proof: 5 of 29121 compare points" in release 1.0, 29313 in release 1.1). Synthesis rebuilds the RTL's 32-term count of
  squashed checkpoints as a carry-save adder tree, and the check's prover gives up on the XOR-heavy sum bits within its
  conflict limit, without finding a difference. What stands in: sign-off's `equiv` check proves these registers
  between the synthesized and the final netlist, and `make equivalence-final` (eqcheck, registers free, `scan_enable`
  held at 0) proves each release's final netlist equal to its RTL, with these registers among the compared points (in
  a one-off probe outside the project, a copy of the RTL that leaves one checkpoint out of the count failed it). Gate-level simulation of the testbench
  exercises them but proves nothing. CI proves only the placed netlist of release 1.0 and the patched synthesis.
- The IR figures and every timing path through a register file are estimates: the macros have typical-only timing
  views, derated by 10%, and their power is the specification's 1.2 and 2.0 mW. Sign-off reads copies of the macro
  Liberty files with their own power removed (`make macro-views`), since that power (about 4.7 mW a macro) would
  count on top of the specification's figure. Paths through the register files keep +116.7 ps (reads) and
  +103.6 ps (writes) at SS in release 1.0, above the 65 ps that a slower real macro would need (*Design review*,
  risks); the ECO added no path to a register file.
- The Liberty models handed over in run 016 are mostly pessimistic at the inputs: port by port at SS on release
  1.1's layout their setup slack at the west inputs lay from 17.2 ps below to 5.8 ps above the flat netlist's, and
  their hold slack up to 20.9 ps below. The layout tool had timed the inputs of a gate that carry one signal as
  switching together, and its model writer leaves out paths through a full adder's carry to its sum. The hand-off
  scripts now correct both, and models rebuilt from release 1.1's layout lie within 2.7 ps of the flat netlist at
  every port and corner. The boundary check holds every port to 6 ps either way (*Rename unit integration notes*,
  "Views").
- The kit has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device. The
  register files have no layout and are checked as their LEF pins.
- Global routing of release 1.0 left 136 tracks of overflow beside free tracks; detailed routing ended with no
  violation. The ECO's incremental global route listed two gcell edges one track over.
- Three mutants of the `--seed 2` draw survive in both releases (29 of 30 caught, 18 of 20 in control logic). Each
  changes nothing that the ports can show under the specification:
  - The walk order (`rename_rob_rows.sv`), which the specification leaves free.
  - The pre-pick write of a free ROB row. A row's thread, sequence number and destination counts are written at
    every edge at which it is the pre-picked row, not only at the edge that hands it to a group. A pre-picked row is
    free, so no commit, walk or squash reads it, and the edge that hands it out writes the same values.
  - A retirement-map reload. The thread's map is also loaded from the retirement map when the commit that ends a
    parity hold is applied at the edge at which a newer flush of the thread takes effect. That flush holds the
    thread until it writes the map itself, so no group is renamed on the extra load and no snapshot of it is taken.
- Sign-off's random mutant draws hit the cap-bound logic rarely (one mutant in the default draw, none with
  `--seed 2`). Nineteen mutants of that logic made by hand, run once outside the project, were all caught, two of
  them only by the bound epoch of 65,535 edges; they are not kept as a project check.
- The cap-bound counts are checked exactly in the directed rounds and in the workload and random runs. In the flush
  and contention runs the model allows a range (at most 10 wide), because the walk order and the edge at which
  squashed checkpoints return are free in the specification. The workload never binds a cap, so its counts read 0.
- Release 1.0's testbench has a seed-dependent false failure: its history-buffer slot-error test expected the reset
  tags after its flush, but the group that decode offers just after the test's reset can retire other tags. It
  failed at Verilator seed 19 (sign-off's runs use their own seeds and passed). Release 1.1's patch takes the
  expected tags from the model; release 1.0's testbench is kept as released.
- After the ECO the scan chains hold 553 to 561 flops, since the new flops joined the nearest chains; the floorplan
  check allows a spread of 8 on the ECO's layout, against 1 on release 1.0's.
- Every testbench run ends with a drain: one thread then takes every ROB row, checkpoint and free tag, gives them
  back with a thread flush, and every occupancy must read zero (*Rename unit interface*, "Resources and caps"). The
  free-list counts have no register, so they are checked through the groups that can be renamed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs the sign-off command's
function checks (lock, design, bench, mutants, coverage) on release 1.0 and on the patched design of release 1.1,
the flow through global placement with its constraint and supply checks, an equivalence proof of the placed netlist
against the RTL and of the patched synthesis against the patched RTL, the early constraint check on the placed
design, and the floorplan and scan check, which holds the die's aspect too.

| command | what it builds or runs |
|---|---|
| `make` | synthesis to detailed placement and the layout picture of release 1.0, in `build/flow/` |
| `make final` | release 1.0's clock tree, routing and final DEF, netlist and GDS |
| `make eco-final` | release 1.1: the patched RTL and its synthesis, the netlist patch and the ECO stages on release 1.0's routed database, with the final DEF, netlist, GDS and picture in `build/eco/final/` |
| `make signoff` | both releases from the flow on, then for each the whole sign-off run with `--record` and the project's own checks and final equivalence proof |
| `make checks`, `make eco-checks` | the project's own checks on release 1.0 and on the ECO: utilization, Vt mix, removed layers and strap share, macros, bench figures, scan shift, four-state reset (and floorplan and scan targets on the ECO) |
| `make macro-paths` | clock arrival of the register files and port registers, and the register files' worst paths, on a sign-off run's SS parasitics |
| `make handoff` | release 1.1's GDS, LEF abstract, Liberty, SPEF and stand-alone SDC for SS, TT and FF, netlist, signed SDC and the stack script, each read back, and the abstract's pins against release 1.0's, in `build/handoff/` |
| `make test-checks`, `make handoff-cases` | each layout and hand-off check fed a bad input, which it must reject |

To rebuild and re-sign both releases from a clean checkout, link or create an empty `build/`, then run
`make signoff THREADS=8` (about 145 minutes on 15 cores: 15 to both GDS files, then two sign-off runs of about an hour each with their checks), `signoff run signoff/rename_unit_eco.toml --release` (about 50 minutes)
and `make handoff` (about 20 minutes). For release 1.0 alone, `make final` builds its layout, `signoff run
signoff/rename_unit.toml` signs it, and its views are built as *Rename unit integration notes* ("Release 1.1") shows.
The flow and the ECO repeat exactly at a pinned thread count, so the same commit gives the same layouts. Each sign-off
configuration gives its tools five times their base time-out, because the timing audit of mode `func` takes close to
an hour.

`build/` holds every result and is never committed. The tools the project needs are the `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`,
Verilator, OpenROAD (pictures and hand-off parasitics), KLayout (GDS), Python 3, Tcl and patch.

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
- Release 1.1 (cap-bound cycle counts as an ECO, with its own sign-off, hand-off and release run): closed in run 016,
  with the misses and weaknesses listed above. CI passed on a fresh clone of 6eaadbe with an empty environment in
  19 minutes (7 passed, 0 failed), with the patched design's function checks and the patched synthesis's proof.

RTL freeze: the RTL was frozen at commit 296acb5 with `INT_RENAME_REGS` = 112. Two changes came since: the second
review's allocation changes (854d73b) and slot-named error injection (4590b1f). The outline of a die twice as wide as
tall was derived from 48% of the netlist of 854d73b, with every flop at its scan flop's area (run 011), and its 365
rows are kept in the flow's settings, since synthesis moves the area of a netlist by about a row either way (run 012).
