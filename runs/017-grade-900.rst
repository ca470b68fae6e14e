Run 017: the 900 MHz grade, first layout
========================================

The grade's flow ran once, in the working build folder, on the files of commit d712ba4: synthesis of release 1.1's
patched RTL against the grade's constraints (1,111 ps), then release 1.0's stage scripts with the grade's constraints
and settings, to the final DEF, GDS and picture in about 20 minutes on 8 threads. Nothing in the flow was changed
for the faster clock beyond the constraints, and the run closed at the first attempt. A whole sign-off run with
``--record`` followed (68 minutes), on the working tree between commits d712ba4 and a1c918f: the configuration held
the four faults of a1c918f's utilization, Vt, chain and scan checks, and not yet its strap fault.

What we expected
----------------

The plan ("Release 1.2") predicted, on release 1.1's layout, four failing endpoints at 1,111 ps: three decode inputs
(-7.8 ps at worst) and the flush input ``flush_checkpoint[3]`` into ``u_flush_control.flush_drop_q[1]`` (-13.7 ps),
with register-to-register paths left at +1.4 ps. Release 1.1 had met those port paths at 850 MHz without being
pressed: the flush path ran through an LVT OR4 with 17 loads and a hold buffer at the capture pin, and the decode
paths carried five hold buffers (168 ps) ahead of the input buffer.

What the flow did
-----------------

Synthesis at 1,111 ps gave 52,635 cells (release 1.1: 51,422), with 1,446 SLVT cells against 928. Timing repair then
worked the port paths that release 1.1 had left alone. The flush path now runs through a NOR2 and an AND3 in SLVT and an
INVx3 with no hold buffer, and the worst flush and decode inputs keep +50.6 and +59.3 ps. The tree came out tighter
(flop skew 49 ps at SS on sign-off's parasitics, against 81 ps in release 1.1), which left 4,885 hold buffers
against 5,768.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - detailed placement
     - +48.5
     - +16.3
     - ideal clocks, 48.28% at the floorplan
   * - clock tree
     - +15.8
     - +9.3
     - flop skew 170 ps on placement estimates
   * - global route
     - +28.8
     - +10.6
     - overflow 27 tracks on 27 gcell edges (release 1.0: 136)
   * - detailed route
     - +30.6
     - +7.0
     - 0 router violations, 10,755 um2 (54%)
   * - sign-off
     - +46.9
     - +6.7
     - extracted, 5% OCV

Sign-off's worst paths at SS::

   slack setup/func/SS 0.046892 ns, u_rob_rows.walk_row[4]$_DFF_P_/QN to u_rob_rows.walk_row[1]$_DFF_P_/D
   0.050632  u_flush_control.flush_sequence[0]$_DFF_P_/D  from flush_checkpoint[0]
   0.051287  u_cap_controller.taken_multiplier[3]$_DFF_P_/D  from u_cap_controller.last_tenfold_q[0][1]
   0.059262  g_input[1].u_input_queue.head_entry[16]$_DFF_P_/D  from decode_dst_index[6]
   slack hold/func/FF 0.006683 ns, g_input[1].u_input_queue.tail_entry[106]$_DFF_P_/QN to g_input[1].u_input_queue.head_entry[114]$_DFF_P_/SI

Sign-off
--------

::

   PASS  frozen       4 of 4 items passed, 590 s
   PASS  slack        36 of 36 items passed, 674 s
   PASS  ir           2 of 2 items passed, 1989 s
   PASS  drc          3 of 3 items passed, 2169 s
   PASS  mutants      2 of 2 items passed, 2291 s
   PASS  rtl          7 of 7 items passed, 2547 s
   PASS  clocks       10 of 10 items passed, 4083 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 21 s
   figures: ... synth_cells=52621 ... power_mw=36.826 period_ns=1.111 setup_slack_ns=0.046892 hold_slack_ns=0.006683 ...
   SIGNOFF PASS rename_unit_900: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``rtl`` check left the same 5 compare points of ``u_checkpoint_store.squash_count_q`` to random cycles as in
both releases (29,313 points). ``make grade-checks``, ``make grade-dropin-checks`` and ``make
grade-equivalence-final`` passed on this layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 850 MHz (run 016)
     - grade at 900 MHz (run 017)
   * - setup SS / TT / FF, mode func (ps)
     - +19.3 / +181.2 / +266.7
     - +46.9 / +186.1 / +253.0
   * - hold SS / TT / FF (ps)
     - +27.3 / +17.6 / +8.9
     - +25.6 / +17.4 / +6.7
   * - port skew, sign-off (bar 5% of the period)
     - 53.2 (58.8)
     - 28.8 (55.6)
   * - port registers from the flops' mean at SS (``make macro-paths``)
     - -23.9 to +48.0
     - -16.1 to +28.2
   * - gated and ungated flops, their means from the flops' mean at SS
     - -1.1 and +6.4
     - -0.3 and +1.7
   * - register files: reads, writes at SS (``make macro-paths``, estimates)
     - +116.8, +103.6
     - +88.0, +76.9
   * - mean clock insertion SS / TT / FF (``make grade-check-insertion``)
     - 219.9 / 165.5 / 135.4
     - 217.8 / 164.9 / 135.4
   * - M7 supply straps (``make grade-check-straps``)
     - 50 shapes
     - the same 50 shapes
   * - SLVT share of standard cells
     - 3.0%
     - 4.4%
   * - leakage at TT, standard cells
     - 43.4 uW
     - 56.3 uW
   * - power at TT, total (macros at the specification's figure)
     - 34.74 mW
     - 36.83 mW
   * - static IR drop VDD / VSS
     - 2.46% / 2.66%
     - 2.64% / 2.85%
   * - cells in synthesis (sign-off's count)
     - 51,408
     - 52,621

The power of the standard cells rose from 16.34 to 17.34 mW, about the ratio of the clocks, and the specification's
macro power from 18.40 to 19.49 mW. SLVT cells take 40.5 of the 56.3 uW of leakage (release 1.1: 28.5 of 43.4). The
IR drop follows the power and keeps 0.15% (1 mV) on VSS, at the checkpoint macro 1 as before.

.. image:: 017-grade-900.png

The routed layout of the grade: the outline, macro columns, pins and supply grid of release 1.1, with its own
placement and tree.

Not run in this record: ``--release`` and ``make handoff`` (the release run makes both).
