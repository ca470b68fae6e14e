Run 010: sign-off after the second review
=========================================

The second review of the plan changed the allocation stage: pool sizes and a registered pool space for the issue,
load and store queues, a pool claim for the thread with the first claim, minimum caps and floors, and no refusal
for a resource that a group does not need (*Design review*, cases S1 to S7). The outline stayed as frozen. The
flow was rebuilt from an empty build folder at commit 423b199 (RTL of 854d73b, testbench of 01a0bc6), with
``make final THREADS=8`` and then ``make signoff THREADS=8``, which found nothing to rebuild and ran the sign-off
command with ``--record`` and ``signoff/pending`` empty. A second build of the same tree in another folder gave a
byte-identical final DEF, so the flow repeats at a pinned thread count.

The change added 58 registers and took 193 cells out of synthesis's count (52,315 against 52,508), since synthesis
maps the allocation stage differently. The new pool-space registers led synthesis's own estimate, 2 ps inside the
clock, but after placement the worst paths are the flush inputs, as before::

    Startpoint: flush_checkpoint[1] (input port clocked by core_clk)
    Endpoint: u_flush_control.flush_drop_q[1]$_SDFF_PP0_
                                            0.0417   slack (MET)

The sign-off command passed every check and wrote ``runs/signoff.csv``. The run took 76 minutes, most of it
in the timing audit of the two modes::

    PASS  rtl          7 of 7 items passed, 2071 s
    PASS  exceptions   3 of 3 items passed, 4559 s
    PASS  constrained  19 of 19 items passed, 4560 s
    PASS  clocks       10 of 10 items passed, 4560 s
    PASS  sdc          20 of 20 items passed, 4562 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rename_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make checks``) then passed: utilization, SLVT share 5.3%, macros, removed layers and
strap share, bench figures, scan shift through 16 chains of 553 and 554 flops (8,855 flops), and the four-state
reset simulation of the RTL and of the synthesized netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - run 010
   * - cells after synthesis, utilization at the floorplan
     - 52,508, 47.98%
     - 52,315, 47.99%
   * - global-route overflow (tracks, all beside free tracks)
     - 85
     - 21
   * - setup WNS, func, SS / TT / FF (ps)
     - +67.8 / +211.0 / +280.8
     - +41.7 / +179.6 / +256.0
   * - hold WNS, func, SS / TT / FF (ps)
     - +23.3 / +16.9 / +8.3
     - +32.6 / +19.7 / +7.3
   * - setup and hold WNS, shift (ps)
     - +4,362 and +8.3
     - +4,374 and +7.3
   * - static drop VDD / VSS
     - 17.2 / 18.0 mV (2.46% / 2.58%)
     - 17.4 / 18.2 mV (2.49% / 2.60%)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power at TT (mW), standard-cell area (um2)
     - 35.4, 9,060.3
     - 35.7, 9,049.6
   * - sign-off verdict
     - 23 checks passed before the session ended; whole run on the same layout: all but the record
     - SIGNOFF PASS, 28 checks

The setup margin at SS fell by 26 ps, on the flush input paths that the change did not touch, so we read it as
placement moving with the new netlist rather than a new critical path. It is still above the 65 ps that the
design review's macro risk asks of paths through the register files only where those paths bind, and no path
through a register file is among the worst.

A mutant of another draw (``--seed 2``) in the new pool space survived that testbench, so the caps run was given
rounds that fill each queue pool on consecutive groups (commit e312b8b). ``make signoff THREADS=8`` was then run
again on the same layout, with nothing to rebuild, and gave the same verdict in 63 minutes::

    PASS  bench        15 of 15 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1587 s
    SIGNOFF PASS rename_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` came out unchanged, and ``make checks`` passed again.

Two figures were read with one-off timing queries on the sign-off run's SS parasitics and constraints, not kept
as checks: paths through the register files keep +88.3 ps (reads) and +68.6 ps (writes), and the 2,745 port
registers reach their clock from 15.6 ps before to 27.3 ps after the flops' mean arrival, inside the plan's 30 ps.

Open
----

* Paths through the register files and the drop rest on the estimates named in the README.
