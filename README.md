# Rename and allocate unit

`rename_unit` renames decoded groups of up to four uops for a two-thread SMT server core and allocates each
thread's share of the core's resources under caps that a cap controller moves between the threads. Map tables,
banked free lists, a history buffer and a checkpoint store of twelve register files restore the map after a
mispredicted branch or a thread flush. The 600-bit L2-to-L1 fill bus crosses the block from north to south through
two register stages. The block is hardened as one partition on ASAP7 with the metal stack cut to M7, with 14
register-file macros and about 52,000 standard cells. Three releases stand side by side:

| release | clock | what it is | built by |
|---|---|---|---|
| 1.2 | 900 MHz (1,111 ps) | the faster grade of release 1.1: its function in a new layout that drops into release 1.1's place | `make grade-final` |
| 1.1 | 850 MHz (1,176 ps) | release 1.0 with per-thread cap-bound cycle counts, made as an ECO on release 1.0's routed layout | `make eco-final` |
| 1.0 | 850 MHz (1,176 ps) | the first release | `make final` |

**Release 1.2** runs at 900 MHz, the chip's faster bin, in release 1.1's outline, pins, pin order, M7 supply straps
and clock insertion delay, so nothing above the block changes but the clock. Its first layout (run 017, commit
d712ba4) closed at 1,111 ps and passed a whole sign-off run (SIGNOFF PASS, 30 checks) with +46.9 ps of setup slack at
SS and +6.7 ps of hold at FF. In the release run (run 018), from a fresh clone with an empty build folder, the three
layouts were rebuilt byte for byte and `make signoff` at commit 6ff7cab gave SIGNOFF PASS for all three
configurations (releases 1.0: 29 checks, 1.1: 30, 1.2: 30), with the project's checks, the grade's drop-in checks
and their bad cases, and the three final equivalence proofs passing. At commit 177e161 `signoff run
signoff/rename_unit_900.toml --release` gave SIGNOFF PASS with 31 checks and nothing open, and `make handoff` built
the grade's views with every read-back check passing and the abstract's pins equal to release 1.1's.

**Release 1.1** adds, for each thread, a count of the cycles in the last finished epoch in which caps held the
thread's waiting group back (configuration registers `0x48` and `0x49`, *Rename unit interface*, "Cap-bound
cycles"). It was signed off in run 016: `make signoff` at commit 60a78b2 and `signoff run
signoff/rename_unit_eco.toml --release` at commit 37dcfd9 gave SIGNOFF PASS from a fresh clone.
**Release 1.0** was signed off in run 013. `make` still rebuilds the final DEFs of releases 1.0 and 1.1 byte for byte
(SHA-256 `bc00754d...` and `8b8e0900...`, run 016 and the release run of the grade).

![Routed layout of release 1.2](doc/rename_unit.png)

The routed layout of release 1.2 (run 017), drawn by `flow/picture.tcl` and reduced to 800 pixels: standard cells in
grey, the register files as black outlines (the checkpoint spine west of the middle with its outer west column, the
history buffer east of the map), M6 and M7 straps, and the fill bands along the north and south edges.

## What changed since release 1.1

- Constraints: `constraints/rename_unit_900_func.sdc`, the functional constraints at 1,111 ps with the port budgets
  that keep their share of the cycle. Mode `shift` is unchanged.
- Flow (`grade/`): synthesis of release 1.1's patched RTL against the grade's constraints, then release 1.0's stage
  scripts with the grade's constraints and settings (`FUNC_SDC`, `GRADE_SETTINGS`), each stage saving its database in
  `build/grade/`. Releases 1.0 and 1.1 keep their own flow and ECO stages, and their results.
- Sign-off: `signoff/rename_unit_900.toml`, level `rename_unit_900`, with the locked limits of the grade and a
  `[frozen]` table that keeps ports, pins, pin order and outline against release 1.1's final DEF.
- Drop-in checks: `make grade-check-straps` holds the M7 supply straps to release 1.1's shape for shape, and `make
  grade-check-insertion` holds the mean clock insertion at the flops within 10 ps of release 1.1's at SS, TT and FF.
  `make grade-dropin-cases` shows each rejecting a bad input.
- Hand-off: `make handoff` builds the grade's views (`HANDOFF_RELEASE=1.1` or `1.0` builds the others), and the
  abstract's pins are compared with release 1.1's. The timing models now come within 6 ps of the flat netlist at every
  port, and the boundary check holds every port to that bound (open items below).
- `make macro-paths` reports the gated and the ungated flops' clock arrival apart.
- CI runs the grade's flow through global placement in place of release 1.0's (below).

## Targets and results

Release 1.2's figures come from run 017 (commit d712ba4; *Runs*, run 017 record): its whole sign-off run at
1,111 ps, `make macro-paths` and the drop-in checks on that run's parasitics, and `make grade-checks`. The release
run 018 (commits 6ff7cab and 177e161) rebuilt the same layout and gave every sign-off figure again. Release 1.1's
figures come from run 016. `runs/signoff.csv` holds every release's sign-off figures, and `signoff/pending` is empty.

| target | limit (release 1.2) | release 1.2 (run 017) | release 1.1 (run 016) | from |
|---|---|---|---|---|
| clock, functional mode | 900 MHz (1,111 ps); release 1.1 850 MHz | setup WNS +46.9 / +186.1 / +253.0 ps at SS / TT / FF | +19.3 / +181.2 / +266.7 ps at 1,176 ps | sign-off |
| clock, scan shift mode | 100 MHz (10 ns) | setup +4,393 ps at SS, hold +6.7 ps at FF | +4,326 ps, +8.9 ps | sign-off |
| hold, both modes | not negative, 8 ps uncertainty | +25.6 / +17.4 / +6.7 ps at SS / TT / FF | +27.3 / +17.6 / +8.9 ps | sign-off |
| port registers | within 30 ps of the mean clock arrival (plan) | -16.1 to +28.2 ps at SS; sign-off's port skew 28.8 ps (bar 55.6 ps) | **missed**: -23.9 to +48.0 ps; 53.2 ps (bar 58.8 ps) | `make macro-paths`, sign-off `clocks` |
| gated branches | balanced with the ungated ones | gated flops' mean -0.3 ps, ungated +1.7 ps from the flops' mean at SS | -1.1 ps, +6.4 ps | `make macro-paths` |
| drop-in: clock insertion | mean at the flops within 10 ps of release 1.1's 219.9 / 165.5 / 135.4 ps | 217.8 / 164.9 / 135.4 ps at SS / TT / FF | - | `make grade-check-insertion` |
| drop-in: M7 supply straps | where release 1.1 has them | all 50 shapes of VDD and VSS equal | - | `make grade-check-straps` |
| drop-in: frozen | ports, pins, pin order, outline of release 1.1 | passed | - | sign-off `frozen` |
| register files | clocked with the flops, read paths at least 65 ps of setup slack (design review) | -11.5 to +13.9 ps from the flops' mean at SS; reads +88.0 ps, writes +76.9 ps, estimates | -3.3 to +13.6 ps; +116.8, +103.6 ps | `make macro-paths` |
| port budgets | decode and configuration in 445 ps, commit, flush, releases in 558 ps, fill 501 ps, dispatch out 605 ps, ready out 558 ps (release 1.1: 470, 590, 530, 640, 590) | sign-off `sdc`, `constrained` and `clocks` passed | passed | sign-off |
| size | about 50,000 cells, `INT_RENAME_REGS` 96 to 160 | 52,621 cells in synthesis, `INT_RENAME_REGS` = 112 | 51,408 | sign-off |
| macros | 14 | 12 fakeregfile_32x46, 2 fakeregfile_64x64, R0 or MY | the same | `make grade-checks` |
| outline | twice as wide as tall; die area 21,120 to 21,200 um2 | die 205.74 x 102.87 um (21,164 um2), core 201.42 x 98.55 um | the same | floorplan check, sign-off `goals` |
| utilization | 48% at the floorplan | 48.28% at the floorplan, 53.69% final | 47.73% (release 1.0's floorplan), 53.88% final | `make grade-checks` |
| Vt mix | SLVT at most 32% of cells | 4.4% SLVT | 3.0% | `make grade-checks` |
| leakage, TT | - | 56.3 uW, 40.5 uW of it in SLVT cells | 43.4 uW, 28.5 uW | sign-off power report |
| layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS | the same | `make grade-checks` |
| strap share | M6 and M7 at most 20% of tracks over cells | M6 9.6%, M7 17.1% | the same | `make grade-checks` |
| static IR drop | at most 3% per rail, macro power 1.271 and 2.118 mW (release 1.1: 1.2 and 2.0 mW) | VDD 2.64% (18.5 mV), VSS 2.85% (19.9 mV), estimate | 2.46%, 2.66% | sign-off |
| throughput | at least 3.8 uops per cycle | 4.0 | 4.0 | testbench workload, sign-off |
| rename latency | at most 4 cycles | 2 | 2 | testbench workload, sign-off |
| restore latency | at most 4 cycles | 3 | 3 | testbench workload, sign-off |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | the same | sign-off |
| function | testbench, mutants, coverage | release 1.1's bench: 12 runs pass; mutants 30 of 30 (20 of 20 in control logic); lines 857 of 857, branches 263 of 263 | the same | sign-off |
| equivalence | final netlist equal to its RTL | sign-off `equiv` against the grade's synthesis, `make grade-equivalence-final` against release 1.1's RTL | `equiv`, `make eco-equivalence-final` | sign-off, eqcheck |
| own checks | each seen to fail on a bad input | 5 of 5 faults of the grade's checks caught in sign-off (run 018); `make grade-dropin-cases` rejects both drop-in cases | 4 of 4 | sign-off `faults`, make |
| power, TT | - | 36.83 mW (standard cells 17.34 mW) | 34.74 mW (16.34 mW) | sign-off |

Figures marked as estimates rest on the register files' typical-only timing views or on the specification's macro
power figures.

## Open items

- Release 1.1, as released, misses the plan's window of 30 ps around the mean clock arrival: its 25 configuration
  request registers behind one clock gate reach their clock 46 to 48 ps after the mean at SS, and the ECO's 64 new
  flops, hung on the nearest ungated leaves, up to 56.6 ps after it (sign-off's port skew 53.2 ps against its bar of
  58.8 ps). Release 1.2 meets the window with release 1.0's clock-tree step: its port registers lie from -16.1 to
  +28.2 ps of the mean and its gated branches within 2 ps of the ungated ones. Release 1.1 stays as released.
- The sign-off `rtl` check leaves `u_checkpoint_store.squash_count_q[0..4]` to its 64 random runs of 20,000 cycles
  in all three releases ("not a full proof: 5 of 29121 compare points" in release 1.0, 29313 in releases 1.1 and 1.2). Synthesis rebuilds the RTL's 32-term count of
  squashed checkpoints as a carry-save adder tree, and the check's prover gives up on the XOR-heavy sum bits within its
  conflict limit, without finding a difference. What stands in: sign-off's `equiv` check proves these registers
  between the synthesized and the final netlist, and `make equivalence-final` (eqcheck, registers free, `scan_enable`
  held at 0) proves each release's final netlist equal to its RTL, with these registers among the compared points (in
  a one-off probe outside the project, a copy of the RTL that leaves one checkpoint out of the count failed it). Gate-level simulation of the testbench
  exercises them but proves nothing. CI proves only the grade's placed netlist against release 1.1's RTL.
- The IR figures and every timing path through a register file are estimates: the macros have typical-only timing
  views, derated by 10%, and their power is the specification's 1.2 and 2.0 mW. Sign-off reads copies of the macro
  Liberty files with their own power removed (`make macro-views`), since that power (about 4.7 mW a macro) would
  count on top of the specification's figure, scaled to 1.271 and 2.118 mW for the grade. Paths through the register
  files keep +88.0 ps (reads) and +76.9 ps (writes) at SS in release 1.2 at 1,111 ps (release 1.0: +116.7 and
  +103.6 ps at 1,176 ps), above the 65 ps that a slower real macro would need (*Design review*, risks).
- The Liberty models handed over in run 016 are mostly pessimistic at the inputs: port by port at SS on release
  1.1's layout their setup slack at the west inputs lay from 17.2 ps below to 5.8 ps above the flat netlist's, and
  their hold slack up to 20.9 ps below. The layout tool had timed the inputs of a gate that carry one signal as
  switching together, and its model writer leaves out paths through a full adder's carry to its sum. The hand-off
  scripts now correct both, and models rebuilt from release 1.1's layout lie within 2.7 ps of the flat netlist at
  every port and corner. The boundary check holds every port to 6 ps either way (*Rename unit integration notes*,
  "Views").
- The kit has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device. The
  register files have no layout and are checked as their LEF pins.
- Global routing of release 1.0 left 136 tracks of overflow beside free tracks, and that of release 1.2 27; detailed
  routing ended with no violation in both. The ECO's incremental global route listed two gcell edges one track over.
- Three mutants of the `--seed 2` draw survive in releases 1.0 and 1.1 (release 1.2 has release 1.1's RTL and bench) (29 of 30 caught, 18 of 20 in control logic). Each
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
- After the ECO the scan chains of release 1.1 hold 553 to 561 flops, since the new flops joined the nearest chains;
  the floorplan check allows a spread of 8 on the ECO's layout, against 1 on release 1.0's and the grade's (557 and
  558 flops).
- Every testbench run ends with a drain: one thread then takes every ROB row, checkpoint and free tag, gives them
  back with a thread flush, and every occupancy must read zero (*Rename unit interface*, "Resources and caps"). The
  free-list counts have no register, so they are checked through the groups that can be renamed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs the sign-off command's
function checks (lock, design, bench, mutants, coverage) once for each set of sources, release 1.0's and the patched
copy of release 1.1, which release 1.2 builds from; then the grade's flow through global placement with its
constraint and supply checks, the proof that its placed netlist, with the scan chains, equals release 1.1's RTL, the
early sign-off check on the placed design, and the floorplan and scan check, which holds the die's aspect too. CI no
longer runs release 1.0's flow, its placed netlist's proof and early check, or the proof of release 1.1's patched
synthesis: `make signoff` rebuilds all three releases and proves each final netlist equal to its RTL. CI passed on a fresh
clone of 66f1a00 with an empty environment in 21 minutes (6 passed, 0 failed), while a sign-off run of the release run
shared the machine.

| command | what it builds or runs |
|---|---|
| `make` | synthesis to detailed placement and the layout picture of release 1.0, in `build/flow/` |
| `make final` | release 1.0's clock tree, routing and final DEF, netlist and GDS |
| `make eco-final` | release 1.1: the patched RTL and its synthesis, the netlist patch and the ECO stages on release 1.0's routed database, with the final DEF, netlist, GDS and picture in `build/eco/final/` |
| `make grade-final` | release 1.2: synthesis of release 1.1's RTL at 1,111 ps and the layout stages to the final DEF, netlist, GDS and picture in `build/grade/final/` |
| `make signoff` | the three releases from the flow on, then for each the whole sign-off run with `--record`, the project's own checks and the final equivalence proof, and for the grade the drop-in checks and their bad cases |
| `make checks`, `make eco-checks`, `make grade-checks` | the project's own checks on each release: utilization, Vt mix, removed layers and strap share, macros, bench figures, scan shift, four-state reset (and floorplan and scan targets on the ECO and the grade) |
| `make grade-dropin-checks`, `make grade-dropin-cases` | the grade's M7 straps and clock insertion against release 1.1's, and both checks fed a bad input |
| `make macro-paths` | clock arrival of the register files, port registers and gated and ungated flops, and the register files' worst paths, on a sign-off run's SS parasitics (`SIGNOFF_OUT` names the run) |
| `make handoff` | release 1.2's GDS, LEF abstract, Liberty, SPEF and stand-alone SDC for SS, TT and FF, netlist, signed SDC and the stack script, each read back, and the abstract's pins against release 1.1's, in `build/handoff/`; `HANDOFF_RELEASE=1.1` or `1.0` builds the other releases' views |
| `make test-checks`, `make handoff-cases` | each layout and hand-off check fed a bad input, which it must reject |

To rebuild and re-sign the three releases from a clean checkout, link or create an empty `build/`, then run
`make signoff THREADS=8` (in the release run 26 minutes to build the three layouts, then 220 minutes for the three
sign-off runs of about an hour each with their checks), `signoff run signoff/rename_unit_900.toml --release` (about
65 minutes) and `make handoff` (about 25 minutes). Run `make handoff` after the `--release` run, which empties its
folder first: a hand-off running beside it loses the sign-off report that its boundary checks read. For one release alone, `make final`, `make eco-final` or `make grade-final`
builds its layout and `signoff run signoff/rename_unit.toml`, `rename_unit_eco.toml` or `rename_unit_900.toml` signs
it. The flow, the ECO and the grade repeat exactly at a pinned thread count, so the same commit gives the same
layouts. Each sign-off configuration gives its tools five times their base time-out, because the timing audit of
mode `func` takes close to an hour.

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
- Release 1.2 (the 900 MHz grade, a drop-in for release 1.1 with its own layout, sign-off, drop-in checks, hand-off
  and release run): closed in run 018, with the weaknesses listed above.

RTL freeze: the RTL was frozen at commit 296acb5 with `INT_RENAME_REGS` = 112. Two changes came since: the second
review's allocation changes (854d73b) and slot-named error injection (4590b1f). The outline of a die twice as wide as
tall was derived from 48% of the netlist of 854d73b, with every flop at its scan flop's area (run 011), and its 365
rows are kept in the flow's settings, since synthesis moves the area of a netlist by about a row either way (run 012).
