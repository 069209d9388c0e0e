=====================================================
 Run record 17: one detailed route, release 1.3
=====================================================

Release 1.2 (run 22) closed hold in an ECO after detailed routing, which
added 2,004 buffers on extracted wires and routed the whole block a second
time (66.0 min at 40.3 GB after a 58.7 min detailed route). From an empty
build on a second machine the same flow stopped in that ECO:

.. code-block:: text

   [INFO RSZ-0032] Inserted 2061 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Error: eco.tcl, 84 RSZ-0060

Release 1.3 asks for the margins before detailed routing, where a buffer is
cheap, and closes what is left after routing by flavour swaps, which keep
every wire. This record gives the correlation that sets the margins, the
trials, and the release run.

* Run 23: the hand-off checks of release 1.1 on bad inputs and the models
  over a range of drive, on run 22's final views (*Run record 9: hand-off
  views*).
* Run 24: the global-route estimate against extraction, on run 22's
  databases (``5_1_grt.odb``, and ``5_route.odb`` with its SPEF before the
  ECO), and the swap stage on run 22's routed database, in scratch folders.
* Run 25: the flow of this release from run 22's placement to the swaps, in
  a scratch folder, and global routes of run 22's database with two layer
  adjustments.
* Run 26: the mutant check again under signoff 1.6d.
* Run 27: ``make signoff SIGNOFF_ARGS=--record`` from an empty build in a
  fresh clone, and ``make handoff`` beside its sign-off.

Detailed route across machines
==============================

The second machine repeated run 18 exactly up to the global route: 1,416,
51 and 27 hold buffers, overflow 0 and setup +4.5 ps at the gate. Its
detailed route then differed from the first iteration, on the same database
at the same ten threads:

.. From /var/cache/agadir_r20/agadir_cpm/logs/5_2_droute.log (run 18), and
   for the second machine from its make signoff of b14c04d, whose log is
   not kept in this repository; its figures are quoted as reported.

=============  =================================  =================================
Iteration      Run 18, this machine               Second machine
=============  =================================  =================================
0              31,782                             32,169
1              5,133                              5,119
2              3,506                              3,498
3              113                                96
4 and later    5, 0                               16, 11, 11, 0
Wire length    540,352 um                         540,383 um
Time, memory   58.7 min, 36.5 GB                  97.4 min, 36.6 GB
=============  =================================  =================================

On this machine the detailed route repeats exactly (runs 14 and 16 wrote the
same routed database byte for byte). Across machines it does not, so the
extracted timing after routing differs by a few picoseconds: the ECO of run
18's build started at -16.2 ps setup and -6.4 ps hold here, and at -13.3 and
-8.7 ps there. The margins below include that 2.3 ps of hold.

Estimate against extraction
===========================

Run 24 timed run 22's ``5_1_grt.odb`` on the global-route estimate and its
``5_route.odb`` on extracted wires (the SPEF that its ECO read), one corner a
session, under the mode SDCs without the SRAM guard. The netlists are the
same, so every endpoint pairs up. The difference is the extracted slack less
the estimated one, over the endpoints within 60 ps of failing; a negative
figure means that the routed block is worse than the estimate.

.. From /var/cache/agadir_corr/r24_correlation.txt, printed by
   flow/scripts/correlation.py from slack files written by the scratch
   session script /var/cache/agadir_corr/corr.tcl, from which
   flow/scripts/correlation.tcl was then written with the same queries.
   Runs 25 and 27 used the committed script.

The first table uses the platform's layer values, with which the flow
repaired up to release 1.2. Figures are in ps.

==========  ===========  =====  ======  ======  ======  ======  ==========  ==========
Check       Endpoints    Count  Median  1%      0.1%    Worst   Est. worst  Ext. worst
==========  ===========  =====  ======  ======  ======  ======  ==========  ==========
hold func   SRAM inputs  548    -5.83   -15.58  -20.58  -20.58  +15.13      +5.85
hold func   other        20162  -0.84   -11.47  -15.56  -22.93  +5.01       -6.36
hold shift  SRAM inputs  548    -5.83   -15.58  -20.58  -20.58  +15.13      +5.85
hold shift  other        20162  -0.84   -11.47  -15.56  -22.93  +5.01       -6.36
setup func  all          1693   +20.02  -10.31  -22.90  -23.31  +5.08       -16.17
==========  ===========  =====  ======  ======  ======  ======  ==========  ==========

Slew at SS, over the 63,242 pins above 100 ps, came out at 0.971 of the
estimate (median), at most 1.127 at 99% of the pins and 1.538 at the worst.
The shift mode differs from the functional mode at FF at nine scan inputs
only, each with more slack in the shift mode, so the two modes give the
same figures.

At the nets the cause is plain. Per net, extraction over the estimate is 0.48
in capacitance for nets under 2 um of global-route guide and 0.73 up to
5 um,
and about 0.90 in capacitance and 0.93 in resistance for nets of 10 um and
longer, whose delay the wires set. Clock nets come out at 0.74 to 0.81 in
capacitance. The clock arrival at the flops at FF is 33.5 ps earlier on
extracted wires (median; 13.8 to 40.8 ps over 98% of the flops), because
the whole tree is estimated slow, and the spread of that error across the
tree is what moves hold from endpoint to endpoint. Setup is far less
affected, since launch and capture clocks move together.

.. Per-net ratios from /var/cache/agadir_corr/bins.py (SPEF totals of
   estimate_parasitics -global_routing -spef_file and of the extraction),
   clock arrivals from clk.tcl; run 24.

The correction scales the platform's layer values for the global-route
estimate to the long nets' figures, 0.90 in capacitance and 0.93 in
resistance on M2 to M7 (``layer_rc hold`` in flow/scripts/corners.tcl), for
the hold repair. It takes the clock arrival error to 22.8 ps (median) with
a spread of 4.8 ps (7.4 ps before), and leaves the residual below (run 24,
same endpoints and files, estimate on the scaled layers).

==========  ===========  =====  ======  ======  ======  ======  ==========  ==========
Check       Endpoints    Count  Median  1%      0.1%    Worst   Est. worst  Ext. worst
==========  ===========  =====  ======  ======  ======  ======  ==========  ==========
hold func   SRAM inputs  553    -1.31   -8.96   -12.54  -12.54  +11.81      +5.85
hold func   other        20170  -0.54   -6.50   -9.19   -13.78  -0.92       -6.36
hold shift  SRAM inputs  553    -1.31   -8.96   -12.54  -12.54  +11.81      +5.85
hold shift  other        20170  -0.54   -6.50   -9.19   -13.78  -0.92       -6.36
setup func  all          1440   +9.07   -35.09  -49.98  -53.83  +14.21      -16.17
==========  ===========  =====  ======  ======  ======  ======  ==========  ==========

Setup keeps the platform's values: scaled, they turn the estimate
optimistic on the long-wire paths of the refit unit (1% at -35 ps), while
the platform's values are pessimistic for most paths (median +20 ps) and
miss by at most 23 ps, which the setup swaps after routing cover. Scaling
to the clock nets' own 0.78 would suit hold better still, but the estimate
takes one value a layer for every net.

The pre-route hold margins follow from the corrected residual: the 0.1%
point of the other endpoints (9.2 ps) and the 1% point of the 553 SRAM
inputs (9.0 ps), each with the 2.3 ps between machines, rounded up to 12
and 14 ps over the final 10 and 20 ps. The 14 ps also covers the worst
SRAM input alone (12.5 ps). Every repair before detailed routing therefore
aims at 22 ps at the other endpoints and 34 ps at the SRAM inputs
(``hold_margin`` and ``sram_hold_extra``). The rare endpoint beyond that
tail is left to the hold swaps. Slew at SS came out at most 12.7% above
the estimate at 99% of the pins over 100 ps, so repair_design runs at the
global route with a 15% margin on slew and capacitance.

Repair before routing
=====================

Run 25 took run 22's placement, which the changes of this release leave as
it was, and ran the clock-tree, scan-hold and global-route stages of this
release, then the detailed route, fill and swap stage, at the flow's thread
counts, in a scratch folder. The clock-tree stage repairs hold on the
placement estimate to 22 ps (34 ps at the SRAM inputs) and does most of the
work. It could not bring every functional scan input to the margin
(RSZ-0064, -17.4 ps left), and the shift-mode stage then did (587 buffers,
+22.0 ps). The global route repairs setup on the platform's layers, then
hold on the scaled layers, then slew once more.

.. From /var/cache/agadir_trial/{cts,scan_hold,global_route}.log (run 25),
   /var/cache/agadir_r20/agadir_cpm/logs (run 22) and the cell counts of
   each database (taps, fill and macros left out).

==============  ======================  ======================  =============================
Stage           Run 22 cells (added)    Run 25 cells (added)    Run 25 hold after repair (ps)
==============  ======================  ======================  =============================
placement       95,639                  95,639                  n/a
clock tree      98,784 (1,416 hold)     108,115 (10,747 hold)   -17.4, placement estimate
scan hold       98,835 (51)             108,702 (587)           +22.0, placement estimate
global route    98,873 (27 hold)        108,899 (176 hold)      +21.7, scaled layers
detailed route  98,873                  108,899                 +13.6 other, +29.9 SRAM
==============  ======================  ======================  =============================

The hold counts of run 22 and the stage table below are the RSZ-0032 lines
of the stage logs. For the clock-tree stage of run 25 that line gave
2,460, which is corrected here to the database count of run 38, a rebuild
of the same stages that ended with the same cells (*Run record 20: hold
repair by endpoint class, release 1.5*): 10,747 hold buffers after the
clock-tree stage, 587 added by the scan-hold stage and 176 by the global
route, 11,510 in all. Run 22's databases were not counted.

The cost is about 10,000 more cells than run 22 had before its ECO (8,000
more than after it), and setup at the global route: the stage
repaired setup to +5 ps on the platform's layers, and the hold buffers,
placed where the scaled layers still showed room, took it to -13.6 ps
(TNS -577 ps) on the platform's layers. Run 22 ended its global route at
+4.5 ps. On extracted wires setup was +1.7 ps before the swaps (run 22:
-16.2 ps before its ECO), as the correlation's +20 ps median foretold.

Global-route layers
-------------------

Three quarters of the router's markers after its first iteration in run 18
lay on M2 (23,201 of 31,782, 12,387 of them end-of-line keep-out), the
layer on which the cells' pins are reached, and the global route put most
wire there. Global routes of run 22's ``4_scan_hold.odb`` (18 s each) with
the flat 0.25 adjustment and with 0.50 on M2, 0.30 on M3, 0.25 on M4 and
0.10 on M5 to M7 gave:

==========  ==========  ==========  ==========  ==========  ==========  ==========  ========  ==========
Adjustment  M2 demand   M3          M4          M5          M6          Wire (um)   Vias      Overflow
==========  ==========  ==========  ==========  ==========  ==========  ==========  ========  ==========
flat 0.25   349,117     334,930     133,960     55,918      31,730      696,249     857,102   0
per layer   271,762     322,205     194,147     69,443      46,509      696,444     889,487   0
==========  ==========  ==========  ==========  ==========  ==========  ==========  ========  ==========

M2 lost 22% of its demand to M4 to M6 for 0.03% more wire and 3.8% more
vias, with no overflow. The long nets did not move to M5 to M7 even with
their capacity raised, and no command of this build assigns layers by net
length, so that part was not pursued. Run 25 routed with the per-layer
values:

.. From /var/cache/agadir_trial/detail_route.log (run 25) and
   /var/cache/agadir_r20/agadir_cpm/logs/5_2_droute.log (run 18).

==============  =====================  =====================
Iteration       Run 18 (flat 0.25)     Run 25 (per layer)
==============  =====================  =====================
0               31,782 (M2 23,201)     28,639 (M2 19,944)
1               5,133                  4,215
2               3,506                  2,781
3               113                    73
4 and later     5, 0                   8, 8, 0
Wire length     540,352 um             540,899 um
Stage           58.7 min, 36.5 GB      60.5 min, 36.3 GB
==============  =====================  =====================

Every iteration left fewer markers, for 10% more cells, but the route took
as long. The values are kept, because the routed database of run 25 is the
one that the margins were judged on, and the release run should repeat it.

After routing
-------------

On run 25's extraction, before any swap, hold at FF was +13.6 ps at the
other endpoints and +29.9 ps at the SRAM inputs (estimate), in both modes:
no endpoint under its final margin. The swap stage found 8 setup paths under
5 ps at SS (+1.7 ps), moved 17 cells to SLVT and ended at +10.1 ps, with no
hold swap needed and none undone.

The correlation of run 25 (``make correlation``'s sessions, scaled layers)
confirms that of run 24 on a new route: hold at the other endpoints 0.93 ps
worse on extracted wires at the median, 8.75 ps at 0.1% and 10.90 ps at
worst; at the SRAM inputs 1.23, 11.03 and 13.29 ps. Both worst cases lie
within the margins of 12 and 14 ps.

One net missed its slew limit on run 25's extracted wires: the 70-load
select net ``kalman/net12412`` (42 pins, up to 348.1 ps against 320 ps at
SS). The global route's repair_design had run before the setup repair,
which moved loads of that net to faster flavours with larger pins, and left
it at 317.7 ps on the estimate. The global-route stage now repairs slew once
more after the timing repairs (one net, two buffers in a rerun of run 25's
global route), and the swap stage moves the driver of any net still over a
limit one flavour faster: on run 25's routed database that one swap
(``BUFx5_ASAP7_75t_R`` to ``_L``) cleared all 42 pins.

Swaps alone
-----------

Run 24 ran the swap stage on run 22's routed database, repaired before
routing to 5 ps only. Setup went from -16.2 to +5.6 ps with 39 cells to
SLVT. Of the 1,012 endpoints under 10 ps (20 ps at the SRAM inputs), 438
cells could move to a slower flavour in the two hold rounds, which took hold
from -6.4 to -3.5 ps at FF and left 43 SRAM inputs and 543 other endpoints
under their margins. Most hold paths hold only RVT buffers and flops, which
have no slower flavour, so the swaps cannot stand in for the repair before
routing.

SLVT cells
==========

The SLVT count of each database follows. Run 16 is release 1.0, run 22
release 1.2.

.. From flow databases of each build, counted by master name (taps, fill and
   macros left out); runs 16 and 22 in /var/cache/agadir_release and
   /var/cache/agadir_r20, run 25 in /var/cache/agadir_trial.

===============  ======  ======  ======
Database         Run 16  Run 22  Run 25
===============  ======  ======  ======
placement        264     599     599
clock tree       349     639     639
global route     629     1,303   984
after ECO        668     1,342   n/a
after swaps      796     1,342   1,001
===============  ======  ======  ======

The doubling came from the setup repairs of two stages, which both offer
SLVT. At placement the repair scripts did not change between runs 16 and
22. The netlist did: release 1.1 removes 34 unloaded gates after synthesis,
which moves the global placement. The placement's repair then started from
500 violating endpoints (-169.8 ps) against 451 (-195.1 ps), took 1,200
iterations against 776, and ended with 620 flavour changes against 273. At
the global route run 22's repair made 674 flavour changes against 292, on
858 endpoints against 767, after a clock-tree hold repair that the SRAM
guard of release 1.1 had made larger (1,416 buffers against 1,314). Neither
repair lacked a limit; the count follows from where the repair's search
goes on a given placement. Run 25, with the same placement as run 22, made
349 changes at the global route and ends with 1,001 SLVT cells.

The release run
===============

Run 27 cloned commit 4a0a16f into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build (14:40 to 17:10 UTC), then
``make handoff`` beside its sign-off (16:38 to 17:13). Every stage ran. The
placement is byte for byte that of runs 18 and 22. The clock-tree database
differs from run 25's, which ran the same scripts outside ``make`` in a
scratch folder; the global route then placed 177 hold buffers against 176.
That difference was not traced.

.. Stage logs in /var/cache/agadir_r27/agadir_cpm/logs (run 27) and
   /var/cache/agadir_r20/agadir_cpm/logs (stages to the fill of run 18, and
   the ECO and later of run 22); run 18's ECO, swap and final stages from
   Run record 15. Memory is each stage's largest process, from
   /usr/bin/time.

================  ===================  ===================  ===================  ==============================================
Stage             Run 18               Run 22               Run 27               Run 27 figures
================  ===================  ===================  ===================  ==============================================
synthesis         3.6 min, 0.8 GB      as run 18            4.1 min, 0.8 GB
floorplan to PDN  0.9 min, 1.2 GB      as run 18            1.1 min, 1.2 GB
global placement  8.2 min, 1.9 GB      as run 18            9.7 min, 1.9 GB
placement         2.6 min, 1.6 GB      as run 18            3.0 min, 1.6 GB      same database as runs 18 and 22
clock trees       2.6 min, 2.8 GB      as run 18            8.1 min, 2.8 GB      10,747 hold buffers, RSZ-0064 at -17.4 ps
scan hold         1.6 min, 2.5 GB      as run 18            1.9 min, 2.7 GB      587 hold buffers, +22.0 ps
global route      6.1 min, 3.4 GB      as run 18            8.9 min, 3.5 GB      177 hold buffers, overflow 0, setup -13.6 ps
detailed route    58.7 min, 36.5 GB    as run 18            60.3 min, 36.4 GB    0 violations, 540,865 um
fill              0.1 min, 0.9 GB      as run 18            0.1 min, 0.9 GB
ECO               69.4 min, 40.7 GB    66.0 min, 40.3 GB    not run
routing repair    0.1 min, 0.6 GB      0.1 min, 0.8 GB      not run
swap stage        6.8 min, 3.0 GB      7.3 min, 3.0 GB      11.7 min, 3.0 GB     13 cells to SLVT, no slew or hold swap
final views       7.4 min, 3.5 GB      8.1 min, 3.4 GB      8.6 min, 3.5 GB      108,902 cells
sign-off          about 32 min         about 32 min         28.3 min             SIGNOFF OPEN, open: mutants
own checks        about 4 min          about 4 min          3.8 min              6 of 6
whole build       3 h 17 min           n/a                  2 h 30 min
================  ===================  ===================  ===================  ==============================================

The second route is gone, and with it the ECO's 66 to 69 minutes and its
40.7 GB. The build's peak memory is now the detailed route's (36.4 GB). The
aim of 2 h 20 min was missed by 10 minutes: the hold repair at the clock
tree takes 5.5 minutes more than in run 18, the swap stage loads the block
eight times (about 1.5 min a session, 4.4 min in the three sessions that
had nothing to do in run 27), and global placement took 9.7 min against 8.2 on the same inputs.

On extracted wires before any swap, setup was +3.4 ps at SS and hold +14.4
ps at FF (+29.6 ps at the SRAM inputs), with no slew or capacitance miss.
The swap stage moved 13 cells on the one path under 5 ps to SLVT, undid
none, and found no endpoint under its hold margin. The final views compare
with run 22's as follows.

.. From the flow's final report (reports/final_MODE_CORNER_summary.txt) and
   the sign-off's report.json of each run: /var/cache/agadir_r27 (run 27)
   and /var/cache/agadir_r20 (run 22).

================================  ==================  ==================
Figure                            Run 22              Run 27
================================  ==================  ==================
setup at SS, func                 +11.6 ps            +7.4 ps
hold at FF, both modes            +10.6 ps            +14.4 ps
hold at FF, SRAM inputs           +21.5 ps            +29.6 ps (estimate)
accumulate group at SS            +249.9 ps           +251.5 ps
endpoints under 10/20 ps at FF    0                   0
cells (no taps or fill)           100,877             108,902
cell area                         13,769.5 um2        14,355.3 um2
SLVT cells                        1,342 (1.33%)       997 (0.92%)
clock skew at SS                  80.9 ps             73.1 ps
router violations, DRC judged     0, 0                0, 0
DRC stock markers (not judged)    59,491              60,302
IR drop, VDD                      0.51% (3.59 mV)     0.51% (3.59 mV)
power at TT (SRAMs)               58.5 mW (46.2)      58.6 mW (46.2)
leakage                           1.127 mW            1.124 mW
wire length                       541,631 um          540,866 um
================================  ==================  ==================

The sign-off of run 27 ended in SIGNOFF OPEN with 26 checks passed and the
mutants tool row open. Its lock check read N/A, because the clone lay in a
folder without the locked limits beside it; ``signoff run --only lock`` in
the working checkout of the same commit passed (2 of 2). Run 22's sign-off,
in a clone beside the limits, had passed it, so the verdicts match. The own
checks passed 6 of 6. ``make handoff`` passed with the models correct over
the drive range (*Run record 9: hand-off views*).

``.ci/run`` in a fresh clone of the commit that records run 27 (9cb2c91),
with an empty HOME and nothing else running, passed in 1,168 s, within the
20 minutes that CI is given. A first try on 4a0a16f, beside ``make
correlation``, passed in 1,216 s.

``make correlation`` in the release clone gave, on run 27's own databases
with the scaled layers, hold at the other endpoints 0.92 ps worse on
extracted wires at the median, 9.06 ps at 0.1% and 19.36 ps at worst, and at
the SRAM inputs 1.34, 12.13 (1%) and 12.66 ps. The worst other endpoint,
the scan input of ``engine/refit/word[12].value[11]``, had 78.4 ps on the
estimate, far from any margin.

Checks seen to fail
===================

=============================  =============================================  =============================================
Check                          Bad input                                      Result
=============================  =============================================  =============================================
layer count in ``layer_rc``    a copy of the platform's setRC.tcl without     ``FLW-0102``, "setRC.tcl gave 5 of the layers
                               its M4 line                                    M2 to M7"
swap stage, endpoints under    run 22's routed database, repaired before      "43 SRAM inputs under 20 ps, 543 other
margins (check phase)          routing to 5 ps (run 24)                       endpoints under 10 ps at FF"
``correlation.py``             slack files not yet written (run 25, before    stops with an error, no table
                               the extraction)
=============================  =============================================  =============================================

The swap stage's stop on an unparsed line of its slew report (FLW-0807) was
not seen to fail.

What failed or went unchecked
=============================

* The aim of 2 h 20 min for ``make signoff`` from an empty build: 2 h
  30 min in run 27.
* Whether the detailed route now lands the same across machines was not
  tested, since only one machine was at hand. The margins carry the 2.3 ps
  seen between two machines in release 1.2.
* Run 25's check phase at FF stopped once with a Tcl error ("can't read
  cells") and passed when run again on the same files. The SRAM test in
  that phase was rewritten to go through the database rather than
  ``get_cells -of_objects``, and run 27's check phases passed; the cause of
  the first error was not found.
* The correlation is of one design on one machine. Its worst single
  endpoint (19.4 ps in run 27) lies beyond the 12 ps margin; the swap stage
  is what covers such an endpoint where it falls near the margin.
* The layer adjustments shortened no route; they are kept for fewer
  markers at each iteration, not for time.
* Slew and capacitance are repaired before routing with a 15% margin, and
  the driver swap after routing is seen working on run 25's database only.
