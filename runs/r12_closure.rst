=====================================
Run record 12: closure run
=====================================

Run 14 is one ``make signoff SIGNOFF_ARGS=--record`` from an empty build,
in a fresh clone of commit 7965ff2, with the new power grid
(runs/r10_power_grid.rst), the scan order by clock-gate branch
(runs/r11_scan_hold.rst), the SRAM clock buffer names fixed at the source
and the ECO's 10 ps hold margin. The ECO stage failed twice and a routing
repair stage was added, each as a commit; the clone was moved forward to
each and ``make signoff`` started again, which reran only the stages whose
inputs had changed. The clone was also moved forward over commits that
change only documents, records, tests, hand-off scripts and signoff/pending.
No commit after 7965ff2 changed an input of a stage that had already run, so
every stage's content hash is the one that an empty build of the last
commit, 108fa72, gives.

Stages
======

The table lists each stage of run 14 with its figures.

================  ===========  ============================================
Stage             Time         Figures
================  ===========  ============================================
synthesis         4.3 min      97,977 cells
global placement  9.6 min      8 chains, 1,214 and 7 x 1,486 flops
placement         2.6 min      setup WNS +11.7 ps (estimated wires)
clock trees       3.1 min      662 hold endpoints, 1,314 hold buffers
shift-mode hold   1.0 min      11 hold buffers
global route      6.5 min      overflow 0, setup WNS +5.0 ps
detailed route    82 min       0 violations, 35 GB at ten threads
ECO               108 min      39 SLVT swaps, 755 hold buffers, 940 markers
routing repair    55 min       three attempts, 0 markers
final views       1.8 min      99,392 cells, SLVT 0.67%
sign-off          30 min       SIGNOFF FAIL, 26 passed, slack failed
================  ===========  ============================================

The ECO's time covers the second try with its retry; the first try stopped
after 46 minutes. The routing repair's time covers its three attempts.

Detailed routing took 82 minutes at ten threads and 36 GB, against 57
minutes for run 9. The M2 to M5 stacks at every 2.976 um take more of M3 and
M4, and the first two iterations ran slower, with a similar count of
violations (31,533 after the first, against 29,701).

ECO and routing repair
======================

On the wires extracted from the routed database, setup stood at -5.2 ps
and hold at -9.8 ps at FF. Three rounds of SLVT swaps moved 39 cells and
brought setup to +0.7 ps before rerouting, and hold repair at the 10 ps
margin found 832 endpoints and inserted 755 buffers.

The first try of the stage stopped in detailed routing, 45 minutes in::

    [ERROR DRT-1231] Pin records_crossing/framing_pending_q$_SDFF_PP0_/SE does not have access point
    [ERROR DRT-1231] Pin meas_fifo/ring_q\[416\]$_DFFE_PP_/SE does not have access point

Neither flop had moved. Commit bd74133 made the ECO route again the nets of
every cell that abuts a changed cell (4,441 nets against 2,279) and retry
after ripping up the cell of a pin without access. The second try stopped
once on a third pin (``kalman/work_p11[22]``, SI), and its retry, run from
the state that the stopped router left, ended after 64 iterations with 940
markers::

    629 Metal Spacing, 133 Lef58EolKeepOut, 85 Recheck, 62 Short,
    27 Lef58SpacingEndOfLine, 4 Lef58CutSpacingTable
    564 of them on clock nets, mostly against VSS on M1 and M2

The clock nets of the cells beside the changes had been routed again under
the tree's non-default rule (double spacing), which does not fit beside the
rails at the flops' clock pins. The stage's script reported success, since
it did not count the markers, and the final stage had begun when the count
was read.

Commits 17a3f31 and 108fa72 add ``eco_repair.tcl`` as a stage of its own
after the ECO. It rips up every net at a marker (512 nets), takes the
non-default rule off the 221 clock nets among them, and routes them again.
A pin that finds no access point is written to a list, and the stage starts
again from the ECO's database with the nets of the cells beside that pin
routed too, at most three times. Its first attempt stopped on one pin
(``engine/lane_bank/lanes[0].lane_unit/_8000_``, A, an XNOR2 that had not
moved).

The second attempt stopped on a scan enable pin
(``engine/res_r_meas[29]``, SE), and the third, with the nets beside both
pins routed again (528 nets, 223 clock nets without their rule), ended with
no marker::

    eco_repair: 2 pins from earlier attempts, 528 nets in all
    eco_repair: 223 clock nets without their non-default rule
    eco_repair: 0 violations after routing

The three attempts took 11, about 21 and 22 minutes at ten threads and 34 GB.

The neighbour rule in eco.tcl and the retry from a stopped router are the
cause of the clock-net markers. The next change to the ECO should leave
clock nets out of the neighbour rule and start each retry from the saved
database, as the repair stage does. The ECO stage was not run again, to keep
the closure run's result in this session.

Sign-off
========

Sign-off run 14 (``make signoff SIGNOFF_ARGS=--record``, which renewed
runs/signoff.csv) gave::

    SIGNOFF FAIL agadir_cpm (not signed off): 26 passed; failed: slack;
    open: mutants; not applicable: frozen, antenna, rebuilt, levels,
    faults, record
    fail setup/func/SS: -0.002206 ns (at least 0), engine/refit/phase[3]$_DFF_P_/QN
      to engine/refit/operand_c[10]$_DFF_P_/D; 1 of 23897 endpoints miss

IR drop and DRC, open since run 10, now pass, and so do routing, LVS, hold,
slew, clocks, power, gatesim and the function checks. The project's own five
checks pass. The table compares the sign-offs.

============================  ==========  ==========
Figure                        Run 12      Run 14
============================  ==========  ==========
setup WNS, func SS (ps)       +9.2        -2.2
hold WNS, func and shift FF   +0.2        +5.5
static IR drop, VDD           14.73%      0.51%
static IR drop, VSS           13.83%      0.45%
DRC markers (judged rules)    60          0
router markers                0           0
clock skew (ps)               92.2        82.3
power at TT (mW)              58.5        58.5
cells (no taps or fill)       104,438     99,392
SLVT share                    0.63%       0.67%
accumulate group slack (ps)   +245.8      +232.8
wire length (um)              528,780     543,669
mutants caught                25 of 30    25 of 30
============================  ==========  ==========

Power, IR drop and the hold slack (its worst path ends on an SRAM data pin,
``ingest/ing_wdata[45]`` to ``bank/g_macro[0].sram/macro``) rest on the
abstract SRAM model and are estimates. Each SRAM draws 2.78 mW at the
workload in power/instances.tsv, taken at 5.78 mW with the 3 mW that the
limits add. The DRC check ran the deck on 72 of the die's 360 windows, as it
does by default, and the markers of the rules that stock blocks also break
rose from 16,444 to 59,587 with the denser grid; they are not judged.

The one setup miss lies inside the refit unit. The ECO's swaps closed that
group to +0.7 ps on estimated wires; the routing repair then took the
non-default rule off 223 clock nets and rerouted 528 nets, and the final
extraction gave -2.2 ps. A round of SLVT swaps on the repaired database,
which keeps every footprint and wire, is the fix, and signoff/pending lists
the miss until then. The flow's own final report shows -5.2 ps on a
``meas_ready`` path, because it counts that port from a different reference
register than the sign-off command; sign-off gives that path +9.5 ps.

The two clock-gate survivors of the mutant draw stay open as a tool row in
signoff/pending: the bench may not reach inside the design, the command's
proof that would set them aside stops at its CPU limit on this design,
and tests/unit/run_gates.sh, which catches both on mutated copies, is not
counted by the draw. A run with ``patience = 16`` left that limit at 20 s.

