=====================================
Run record 14: release run
=====================================

Run 16 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit a722868, which adds the swap-only setup stage (runs/r13_eco_swap.rst),
begun from an empty build. The stages ran from synthesis to the final views
without a stop. The sign-off that followed failed only on the pending row of
the setup miss, which no longer failed::

    FAIL  slack        36 of 37 items passed, 351 s
            fail pending/*: nothing fails under the pending row agadir_cpm:slack: remove the row

That sign-off was stopped, the row was dropped in commit 14a6a5f, the clone
was moved to it and ``make signoff SIGNOFF_ARGS=--record`` ran again. Every
stage reported "inputs unchanged", and the sign-off and the project's own
checks ran in full on the views of the first pass. Later commits change only
documents, records, pictures and report excerpts.

Repeatability
=============

The flow pins its thread counts. Each database of run 16 up to the routing
repair, ``5_eco_repair.odb``, is byte-identical to run 14's, and
``5_eco_swap.odb`` is byte-identical to the one that run 15 wrote from
run 14's repaired database. ``final.v`` and ``final.def`` equal run 15's;
``final.spef`` differs only in its date line, and ``final.gds`` has the same
geometry by KLayout's layout comparison.

Stages
======

The table gives each stage's time and peak memory in run 16, with the flow
alone on the machine.

================  ==========  ========  ============================================
Stage             Time        Peak      Figures
================  ==========  ========  ============================================
synthesis         3.8 min     0.5 GB    97,977 cells
floorplan, scan   1.1 min     1.2 GB    power grid of run 14
global placement  8.3 min     1.9 GB    8 chains by clock-gate branch
placement         2.3 min     1.6 GB
clock trees       2.7 min     2.6 GB    1,314 hold buffers
shift-mode hold   0.8 min     1.5 GB
global route      5.2 min     3.5 GB    overflow 0, setup WNS +5.0 ps
detailed route    60.3 min    35.6 GB   0 violations
ECO               92.2 min    39.9 GB   39 SLVT swaps, one retry on DRT-1231
routing repair    46.4 min    34.1 GB   three attempts, 940 markers to 0
swap-only round   3.9 min     3.5 GB    128 cells to SLVT, flow WNS -5.2 to +11.3 ps
final views       4.4 min     4.1 GB    99,392 cells, SLVT 0.80%
sign-off          30.3 min    n/m       SIGNOFF OPEN, 27 passed, open: mutants
================  ==========  ========  ============================================

Detailed routing took 60 minutes against 82 in run 14, which shared the
machine with other runs.

Sign-off
========

The verdict of the second pass::

    SIGNOFF OPEN agadir_cpm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 5 passed, 0 failed

The figures below are the command's, from ``report.json`` of run 16, next to
run 14's.

===============================  ==================  ==================
Figure                           Run 14              Run 16
===============================  ==================  ==================
setup slack, func, SS            -2.2 ps             +11.3 ps
setup slack, shift, SS           n/m                 +7,431.3 ps
hold slack, func and shift, FF   +5.5 ps (estimate)  +5.5 ps (estimate)
static IR drop, VDD / VSS        0.51% / 0.45%       0.51% / 0.45% (3.6 / 3.2 mV)
DRC, judged rules                0                   0 (59,587 stock markers)
router violations                0                   0
power at TT, workload            58.5 mW             58.5 mW (46.2 SRAM, estimate)
leakage                          n/m                 1.12 mW
clock skew                       82.3 ps             82.3 ps
cells, routed                    99,392              99,392
SLVT share (own check)           0.67%               0.80% (796 cells)
coverage, lines / branches       92.0% / 93.4%       92.0% / 93.4%
mutants, all / control           25/30, 16/20        25/30, 16/20
accumulate slack (own check)     +232.8 ps           +232.8 ps
===============================  ==================  ==================

The worst setup path at SS now runs inside the peak unit
(``engine/peak/multiply_rows[57]`` to ``engine/peak/square[52]``), and the
worst hold path at FF still ends on ``bank/g_macro[0].sram`` data pin
``wd_in[13]`` through the typical-only SRAM view, so it is an estimate
(runs/signoff_worst_paths.txt). ``runs/signoff.csv`` holds the figures that
run 16 recorded.

Open and unchecked
==================

* Mutants stay at 25 of 30 against 26 (pending, 'tool:' row). The proof that
  would set survivors 0 and 19 aside stops at its CPU limit on this design.
* The DRC check samples 72 of the die's 360 windows.
* The ECO's neighbour rule still reroutes clock nets beside changed cells
  under their non-default rule, which leaves the 940 markers that the routing
  repair clears in three attempts (46 minutes). Leaving clock nets out of the
  rule would shorten the run; it was not changed, so that run 16 repeats
  run 14's routed database.
* The hand-off views were rebuilt from run 16 (runs/r09_handoff.rst).
