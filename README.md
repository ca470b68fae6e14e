# Rename and allocate unit

`rename_unit` renames decoded groups of up to four uops for a two-thread SMT server core and allocates each
thread's share of the core's resources under caps that a cap controller moves between the threads. Map tables,
banked free lists, a history buffer and a checkpoint store of twelve register files restore the map after a
mispredicted branch or a thread flush. The 600-bit L2-to-L1 fill bus crosses the block from north to south through
two register stages. The block is hardened as one partition on ASAP7 with the metal stack cut to M7, with 14
register-file macros and about 52,000 standard cells. Four releases stand side by side:

| release | clock | what it is | built by |
|---|---|---|---|
| 1.3 | 900 MHz (1,111 ps) | release 1.2 laid out again with less power in hold repair and 32 groups of spare cells, as a drop-in for release 1.2 | `make recovery-final` |
| 1.2 | 900 MHz (1,111 ps) | the faster grade of release 1.1: its function in a new layout that drops into release 1.1's place | `make grade-final` |
| 1.1 | 850 MHz (1,176 ps) | release 1.0 with per-thread cap-bound cycle counts, made as an ECO on release 1.0's routed layout | `make eco-final` |
| 1.0 | 850 MHz (1,176 ps) | the first release | `make final` |

**Release 1.3** is the grade's layout for the mask shop: release 1.2's function, outline, pins, pin order, M7 supply
straps, port budgets and clock insertion delay, so it drops into release 1.2's place, with hold repair built from the
kit's hold buffers, the scan chains ordered by clock leaf once the tree is built, slack given to power outside the
register files' paths, the logic moved to a higher threshold voltage where its slack allows, and 448 spare cells for
metal-only changes. In the release run (run 020), from a fresh clone with an empty build folder and an empty `HOME`,
`make signoff` at commit 0d6916b gave SIGNOFF PASS for all four configurations (releases 1.0: 29 checks, 1.1: 30,
1.2: 30, 1.3: 30), with every release's checks, the drop-in checks against release 1.2 and the four final
equivalence proofs passing. Only release 1.3's bad cases failed there, on the case runner's own expected text (the
spare map had rejected its case); with that mended (commit 3fcf39a) `make recovery-dropin-cases` rejected all nine
cases in the same clone. At commit cf33767 `signoff run signoff/rename_unit_900_recovery.toml --release` gave SIGNOFF
PASS with 31 checks and nothing open, and `make handoff` built release 1.3's views but failed one read-back check: at SS the boundary model of the
east outputs lay 6.2 ps below sign-off's figure, against a bound of 6 ps. Run 021 found the cause in the hand-off's
own timing sessions, which counted the port budgets from another register than sign-off's. With that corrected
(commit 0be4158), `make handoff` passed every read-back check on the same layout, its flat timing reads sign-off's
slack at every corner, and `make handoff-cases` rejected all nine bad views. Power at TT on the workload is 35.741 mW against the goal of at most
35.8 mW (release 1.2: 36.826 mW), cell area 8,763.8 um2 against at most 8,850 um2 (8,962.8 um2), and hold cells 1,966
against 4,885. Two layouts before it missed the power goal (run 019: 36.002 mW; run 020: 35.848 mW).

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
**Release 1.0** was signed off in run 013. `make` still rebuilds the final DEFs of releases 1.0, 1.1 and 1.2 byte for
byte (SHA-256 `bc00754d...`, `8b8e0900...` and `49fc3065...`, runs 016, 018 and 020).

![Routed layout of release 1.3](doc/rename_unit.png)

The routed layout of release 1.3 (run 020), drawn by `flow/picture.tcl` and reduced to 800 pixels: standard cells in
grey, the 32 spare groups as short yellow rows in four bands, the register files as black outlines (the checkpoint
spine west of the middle with its outer west column, the history buffer east of the map), M6 and M7 straps, and the
fill bands along the north and south edges.

## What changed since release 1.2

- Flow (`recovery/`): release 1.3 starts from the grade's netlist and constraints, with settings of its own in
  `recovery/settings.tcl` and each stage saving its database in `build/recovery/`. Releases 1.0, 1.1 and 1.2 keep their
  flows, settings and results.
- Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the cell list bars elsewhere
  (`hold_buffers`); the bar is set again after each hold repair.
- The scan chains are ordered again by clock leaf once the tree is built (`flow/scan_restitch.tcl`), over every scan
  flop with the spares, in 16 chains that differ by one flop at most.
- Spare cells: 32 groups of 14 cells on an 8 by 4 grid, placed after global placement (`flow/spares.tcl`); the spare
  flops are clocked, in the chains and on `scan_enable`. `flow/write_spare_map.tcl` writes the spare map, a hand-off
  view.
- Power: `repair_timing -recover_power` in the clock tree and global route stages down to 5 ps at SS, and 85 ps on
  the register files' paths; after detailed routing, `flow/vt_swap.tcl` moves logic cells to RVT (or SLVT to LVT)
  where every path through them keeps 10 ps at SS on the router's extraction (85 ps on the register files' paths).
- Sign-off: `signoff/rename_unit_900_recovery.toml`, level `rename_unit_900_recovery`, with the locked limits of
  release 1.3 (release 1.2's and goals of at most 35.8 mW and 8,850 um2) and a `[frozen]` table that keeps ports,
  pins, pin order and outline against release 1.2's final DEF.
- Checks: `make recovery-checks` (release 1.0's checks on this layout, the floorplan and scan check, the hold-cell
  count by source and sink against at most 2,000, and the register files' paths at 65 ps or more on the sign-off
  parasitics), `make recovery-dropin-checks` (straps and insertion against release 1.2) and `make
  recovery-dropin-cases` (each fed a bad input).
- Measuring: `scripts/power_by_class.py` gives power by class of cell from a sign-off power table or from `make
  recovery-power-estimate`, and `scripts/count_hold_cells.tcl` counts hold cells by source and sink.
- Hand-off: `make handoff` builds release 1.3's views with the spare map; `HANDOFF_RELEASE=1.2`, `1.1` or `1.0`
  builds the others. The abstract's pins are compared with release 1.2's. Every release's views carry the scan chain
  report of their database. The sessions that read the signed constraints load the cells' LEF, as sign-off's does,
  so that the port delays count from sign-off's own register.
- `make signoff` starts the four sign-off runs side by side, 4 threads each, and then runs each release's checks one
  after another. CI runs release 1.3's flow through global placement in place of release 1.2's (below).

## What changed in release 1.2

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

Release 1.3's figures come from the release run 020: the whole sign-off runs of `make signoff` at commit 0d6916b
and of `signoff run signoff/rename_unit_900_recovery.toml --release` at commit cf33767 on the same layout (final DEF
`24f37036...`), and `make recovery-checks` and `make recovery-dropin-checks` on that run's parasitics (*Runs*, run
020 record). Release 1.2's figures come from run 017, whose layout the release runs 018 and 020 rebuilt byte for byte.
`runs/signoff.csv` holds every release's sign-off figures, and `signoff/pending` is empty.

| target | limit (release 1.3) | release 1.3 (run 020) | release 1.2 (run 017) | from |
|---|---|---|---|---|
| power, TT, workload | at most 35.8 mW (goal), register files at the specification's estimates | 35.741 mW (standard cells 16.25 mW) | 36.826 mW (17.34 mW) | sign-off `goals` |
| cell area | at most 8,850 um2 with the spares (goal) | 8,763.8 um2 | 8,962.8 um2 | sign-off `goals` |
| hold-repair cells | at most 2,000, by source and sink | 1,966 (1,068 from input buffers to D, 249 from logic to register-file inputs, 78 on QN-to-SI hops) | 4,885 (2,499, 100, 1,136) | `make recovery-check-hold-cells` |
| spare cells | about 1%, 32 groups, in the chains, balanced | 448 cells in 32 groups (0.85%); 64 spare flops in the chains of 561 and 562 flops | none | spare map, `make check-scan-shift` |
| clock, functional mode | 900 MHz (1,111 ps) | setup WNS +9.8 / +164.3 / +242.8 ps at SS / TT / FF | +46.9 / +186.1 / +253.0 ps | sign-off |
| clock, scan shift mode | 100 MHz (10 ns) | setup +4,344 ps at SS, hold +11.0 ps at FF | setup +4,393 ps at SS, hold +6.7 ps at FF | sign-off |
| hold, both modes | not negative, 8 ps uncertainty | +24.5 / +21.0 / +11.0 ps at SS / TT / FF | +25.6 / +17.4 / +6.7 ps | sign-off |
| register files | reads and writes at least 65 ps at SS (design review) | reads +95.2 ps, writes +91.4 ps; clocked +2.5 to +9.2 ps from the flops' mean; estimates | +88.0 ps, +76.9 ps; -11.5 to +13.9 ps | `make recovery-check-macro-paths` |
| port registers | within 30 ps of the flops' mean clock arrival (plan) | -15.0 to +29.6 ps at SS; sign-off's port skew 43.1 ps (bar 55.6 ps) | -16.1 to +28.2 ps; 28.8 ps (bar 55.6 ps) | `make macro-paths`, sign-off `clocks` |
| gated branches | balanced with the ungated ones | gated flops' mean +0.5 ps, ungated -2.5 ps from the flops' mean at SS | -0.3 ps, +1.7 ps | `make macro-paths` |
| drop-in: clock insertion | mean at the flops within 10 ps of release 1.2's 217.8 / 164.9 / 135.4 ps | 214.1 / 162.8 / 134.2 ps at SS / TT / FF | - | `make recovery-check-insertion` |
| drop-in: M7 supply straps | where release 1.2 has them | all 50 shapes of VDD and VSS equal | - | `make recovery-check-straps` |
| drop-in: frozen | ports, pins, pin order, outline of release 1.2 | passed | - | sign-off `frozen` |
| port budgets | release 1.2's: decode and configuration in 445 ps, commit, flush, releases in 558 ps, fill 501 ps, dispatch out 605 ps, ready out 558 ps | sign-off `sdc`, `constrained` and `clocks` passed | passed | sign-off |
| size | about 50,000 cells, `INT_RENAME_REGS` 96 to 160 | 52,621 cells in synthesis (the grade's netlist), `INT_RENAME_REGS` = 112 | the same | sign-off |
| macros | 14 | 12 fakeregfile_32x46, 2 fakeregfile_64x64, R0 or MY | the same | `make recovery-checks` |
| outline | twice as wide as tall; die area 21,120 to 21,200 um2 | die 205.74 x 102.87 um (21,164 um2), core 201.42 x 98.55 um | the same | floorplan check, sign-off `goals` |
| utilization | 48% at the floorplan | 48.28% at the floorplan, 53% final | 48.28%, 53.69% | `make recovery-checks` |
| Vt mix | SLVT at most 32% of cells | 1.6% SLVT, 6.7% LVT | 4.4% SLVT | `make recovery-checks` |
| leakage, TT | - | 26.0 uW | 56.3 uW | sign-off power report |
| layers | M1 to M7 only | no shape on V7, M8, V8, M9 or V9 in the GDS | the same | `make recovery-checks` |
| strap share | M6 and M7 at most 20% of tracks over cells | M6 9.6%, M7 17.1% | the same | `make recovery-checks` |
| static IR drop | at most 3% per rail, macro power 1.271 and 2.118 mW | VDD 2.61% (18.2 mV), VSS 2.74% (19.2 mV), estimate | VDD 2.64%, VSS 2.85% | sign-off |
| throughput, latencies | at least 3.8 uops per cycle; rename and restore at most 4 cycles | 4.0; 2 and 3 | the same | testbench workload, sign-off |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | the same | sign-off |
| function | testbench, mutants, coverage | release 1.1's bench: 12 runs pass; mutants 30 of 30; lines 857 of 857, branches 263 of 263 | the same | sign-off |
| equivalence | final netlist equal to its RTL | sign-off `equiv` against the grade's synthesis, `make recovery-equivalence-final` against release 1.1's RTL | `equiv`, `make grade-equivalence-final` | sign-off, eqcheck |
| own checks | each seen to fail on a bad input | 5 of 5 faults of release 1.3's checks caught in sign-off; `make recovery-dropin-cases` rejects all nine cases | 5 of 5 | sign-off `faults`, make |

Figures marked as estimates rest on the register files' typical-only timing views or on the specification's macro
power figures.

## Open items

- Release 1.3 met its power goal by giving slack to power: recovery sizing down to 5 ps in the tool and the
  threshold-voltage stage down to 10 ps on the router's extraction. Sign-off reads +9.8 ps of setup at SS (release
  1.2: +46.9 ps) and 35.741 mW, 0.059 mW under the goal of 35.8 mW. Both margins are thin: the power figure rests on
  the specification's macro power, and a slower real register file or a metal-only change on a near-critical path
  has little room. The register files' own paths keep +95.2 ps on reads and +91.4 ps on writes at SS, above the 65 ps that the design review asks.
- In release 1.3 the spare flops are the latest sinks of the tree: it puts spare flops of two or three groups on one
  leaf that spans up to 50 um, so sign-off's port skew is 43.1 ps (bar 55.6 ps), and the port registers lie
  from -15.0 to +29.6 ps of the flops' mean at SS, within the plan's 30 ps window with 0.4 ps to spare; the spare flops themselves reach their clock up to 46.7 ps after the mean.
- The four sign-off runs of `make signoff` side by side need more memory than the machine has; the release run gave
  the machine 80 GB of swap and used up to 37 GB of it. The layouts do not depend on it.
- Release 1.3's threshold-voltage stage runs after detailed routing, so CI, which stops at global placement, does not
  run it; `make signoff` does.
- Release 1.1, as released, misses the plan's window of 30 ps around the mean clock arrival: its 25 configuration
  request registers behind one clock gate reach their clock 46 to 48 ps after the mean at SS, and the ECO's 64 new
  flops, hung on the nearest ungated leaves, up to 56.6 ps after it (sign-off's port skew 53.2 ps against its bar of
  58.8 ps). Release 1.2 meets the window with release 1.0's clock-tree step: its port registers lie from -16.1 to
  +28.2 ps of the mean and its gated branches within 2 ps of the ungated ones. Release 1.1 stays as released.
- The sign-off `rtl` check leaves `u_checkpoint_store.squash_count_q[0..4]` to its 64 random runs of 20,000 cycles
  in all four releases ("not a full proof: 5 of 29121 compare points" in release 1.0, 29313 in releases 1.1 and 1.2,
  29342 in release 1.3). Synthesis rebuilds the RTL's 32-term count of
  squashed checkpoints as a carry-save adder tree, and the check's prover gives up on the XOR-heavy sum bits within its
  conflict limit, without finding a difference. What stands in: sign-off's `equiv` check proves these registers
  between the synthesized and the final netlist, and `make equivalence-final` (eqcheck, registers free, `scan_enable`
  held at 0) proves each release's final netlist equal to its RTL, with these registers among the compared points (in
  a one-off probe outside the project, a copy of the RTL that leaves one checkpoint out of the count failed it). Gate-level simulation of the testbench
  exercises them but proves nothing. CI proves only release 1.3's placed netlist against release 1.1's RTL.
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
- The released testbench (`tb/`) stays as released and did not catch a one-line fault of the commit queue's thread
  test (a thread flush taking the queue's second entry as its own when it belongs to the other thread). A directed
  testbench (`tests/directed/rename_directed_tb.sv`) now catches it: sign-off runs it as an extra bench in its mutant
  and coverage checks (not at a release, where the released bench alone binds), `make check-directed` and `make
  eco-check-directed` run it alone, CI runs both, and the `queued_commit_thread` fault of every sign-off
  configuration plants the fault and expects it to fail (commit 37796f3). The fault was run only in a sign-off run
  of that one fault on the configurations of releases 1.0 and 1.1, where the bench failed both its runs with the
  fault and passed without it. With the directed bench, `signoff run --only lock,design,bench,mutants,coverage` passed
  on both sets of sources at 37796f3 (mutants 50 caught of 50 drawn, 3 proved equivalent; coverage 100% of lines
  and branches). CI passed on a fresh clone of 7843e4f with an empty environment in 11 minutes (8 passed, 0
  failed). No whole sign-off run has been made with the new bench and fault.
- Three mutants of the `--seed 2` draw survive in releases 1.0 and 1.1 (releases 1.2 and 1.3 have release 1.1's RTL and bench) (29 of 30 caught, 18 of 20 in control logic). Each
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
copy of release 1.1, which releases 1.2 and 1.3 build from; then release 1.3's flow through global placement and the
spare cells with its constraint and supply checks, the proof that its placed netlist, with the scan chains and the
spares, equals release 1.1's RTL, the early sign-off check on the placed design, and the floorplan and scan check,
which holds the die's aspect too. CI no longer runs release 1.2's flow through global placement, its placed netlist's
proof and early check, nor release 1.0's, nor the proof of release 1.1's patched synthesis: `make signoff` rebuilds
all four releases and proves each final netlist equal to its RTL. CI passed on a fresh clone of 53b6a27 with an
empty environment in 9 minutes (6 passed, 0 failed), and before it on cf33767 in 13 minutes.

| command | what it builds or runs |
|---|---|
| `make` | synthesis to detailed placement and the layout picture of release 1.0, in `build/flow/` |
| `make final` | release 1.0's clock tree, routing and final DEF, netlist and GDS |
| `make eco-final` | release 1.1: the patched RTL and its synthesis, the netlist patch and the ECO stages on release 1.0's routed database, with the final DEF, netlist, GDS and picture in `build/eco/final/` |
| `make grade-final` | release 1.2: synthesis of release 1.1's RTL at 1,111 ps and the layout stages to the final DEF, netlist, GDS and picture in `build/grade/final/` |
| `make recovery-final` | release 1.3: the grade's netlist through release 1.3's stages (spares after global placement, the re-stitch in the clock tree stage, the threshold-voltage stage after detailed routing) to the final DEF, netlist, GDS, picture and spare map in `build/recovery/final/` |
| `make signoff` | the four releases from the flow on, then the four whole sign-off runs with `--record` side by side (4 threads each, folders of their own), then for each release one after another the project's own checks and the final equivalence proof, and for releases 1.2 and 1.3 the drop-in checks and their bad cases |
| `make checks`, `make eco-checks`, `make grade-checks`, `make recovery-checks` | the project's own checks on each release: utilization, Vt mix, removed layers and strap share, macros, bench figures, scan shift, four-state reset (and floorplan and scan targets on the ECO, the grade and release 1.3; on release 1.3 also the hold-cell count and the register files' paths) |
| `make grade-dropin-checks`, `make grade-dropin-cases` | release 1.2's M7 straps and clock insertion against release 1.1's, and both checks fed a bad input |
| `make recovery-dropin-checks`, `make recovery-dropin-cases` | release 1.3's M7 straps and clock insertion against release 1.2's, and these, the hold-cell count, the register-file check and the spare map fed bad inputs |
| `make recovery-power-estimate` | TT power by class of cell of any layout of release 1.3 with a sign-off run's workload activity, on estimated or given parasitics (`POWER_DB`, `POWER_PARASITICS`, `POWER_SPEF`) |
| `make macro-paths` | clock arrival of the register files, port registers and gated and ungated flops, and the register files' worst paths, on a sign-off run's SS parasitics (`SIGNOFF_OUT` names the run) |
| `make handoff` | release 1.3's GDS, LEF abstract, Liberty, SPEF and stand-alone SDC for SS, TT and FF, netlist, signed SDC, the stack script, the scan chain report and the spare map, each read back, and the abstract's pins against release 1.2's, in `build/handoff/`; `HANDOFF_RELEASE=1.2`, `1.1` or `1.0` builds the other releases' views |
| `make check-directed`, `make eco-check-directed` | the directed testbench on release 1.0's sources and on the patched ones, which releases 1.1 to 1.3 share |
| `make test-checks`, `make handoff-cases` | each layout and hand-off check fed a bad input, which it must reject |

To rebuild and re-sign the four releases from a clean checkout, link or create an empty `build/`, then run
`make signoff THREADS=8` (in the release run 14 minutes for the layouts of releases 1.0 to 1.2 and 12 for release 1.3, then 103 minutes for the four sign-off runs side by side and the checks of each release), `signoff run signoff/rename_unit_900_recovery.toml --release` (about
55 minutes) and `make handoff` (about 15 minutes in run 021). The four sign-off runs side by side need
more than the machine's 48 GB: in the release run they took up to 85 GB of memory and swap together, so give the
machine swap space first. Run `make handoff` after the `--release` run, which empties its folder first: a hand-off
running beside it loses the sign-off report that its boundary checks read. For one release alone, `make final`, `make
eco-final`, `make grade-final` or `make recovery-final` builds its layout and `signoff run signoff/rename_unit.toml`,
`rename_unit_eco.toml`, `rename_unit_900.toml` or `rename_unit_900_recovery.toml` signs it. The flow, the ECO, the
grade and release 1.3 repeat exactly at a pinned thread count, so the same commit gives the same layouts (and another
count gives other layouts). Each sign-off configuration gives its tools five times their base time-out, because the
timing audit of mode `func` takes close to an hour.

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
- Release 1.3 (power recovery and spare cells on the grade, a drop-in for release 1.2, with its own layout, sign-off,
  drop-in checks, hand-off and release run): open. Run 020 gave SIGNOFF PASS from `make signoff` for all four
  releases and from `--release`, with the power and area goals met, but `make handoff` failed its boundary check at SS by
  0.2 ps, and the one `make signoff` that passed every sign-off run still failed release 1.3's bad cases on the case
  runner's text, mended and rerun alone. Run 021 traced the hand-off's miss to its own timing sessions and corrected
  them (commit 0be4158), and `make handoff` and `make handoff-cases` then passed on the same layout. No release run
  has been made since, so no single `make signoff` has yet passed every project check.
- Interface specification and integration notes (seven statements of *Rename unit interface* that left a case open
  or were false, three of the integration notes, and the scan chain report as a hand-off view): closed. The documents
  now state what the RTL does, and `make handoff` hands over each release's chain report (run 021).

RTL freeze: the RTL was frozen at commit 296acb5 with `INT_RENAME_REGS` = 112. Two changes came since: the second
review's allocation changes (854d73b) and slot-named error injection (4590b1f). The outline of a die twice as wide as
tall was derived from 48% of the netlist of 854d73b, with every flop at its scan flop's area (run 011), and its 365
rows are kept in the flow's settings, since synthesis moves the area of a netlist by about a row either way (run 012).
