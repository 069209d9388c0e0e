===============
Agadir-CPM runs
===============

.. sectnum::

Run table
=========

Every implementation run is listed below. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5%
derates and the SDC's uncertainty. Runs 1 to 6 use ideal clocks, runs 7 and 8
propagated clocks on estimated wires, and runs 9 and later extracted wires.
Cell counts include the ABC buffers at synthesis and exclude taps and fill
from placement on; areas include the eight macros. DRC is the router's count
up to run 9 and the kit deck's from run 10.

===  ======================================  ===========  ========  ==========  =====  ========  =====  ==========  ==================
Run  Design                                  Stage        WNS (ps)  TNS (ps)    Hold   Overflow  DRC    Area (um2)  Cells
===  ======================================  ===========  ========  ==========  =====  ========  =====  ==========  ==================
1    LANES 4, four-FMA refit, flat           synthesis    -323.5    n/m         n/m    n/m       n/m    21,654      131,841
2    LANES 4, four-FMA refit, hierarchical   synthesis    -289.2    n/m         n/m    n/m       n/m    22,703      141,181
3    LANES 4, four-FMA refit, hierarchical   placement    -7.7      -323.5      n/m    0         n/m    23,693      136,546
4    refit alone, one FMA against four       synthesis    +163.4    n/m         n/m    n/m       n/m    2,177       16,819 (was 45,250)
5    LANES 3 and 4, one-FMA refit            synthesis    n/m       n/m         n/m    n/m       n/m    17,812      97,985 (104,607 at 4)
6    LANES 3, one-FMA refit                  placement    -4.4      -5.2        n/m    0         n/m    18,841      95,527
7    clock trees, shift-mode hold repair     clock tree   +11.7     0.0         +1.5   n/m       n/m    n/m         103,679
8    global and detailed route               route        +4.9      0.0         +5.0   0         0      n/m         103,889
9    route again, fill, final views          final        -1.4      -1.6        -12.5  0         0      19,602      103,889
10   sign-off of run 9                       sign-off     -1.4      -1.6        -12.5  n/m       60     19,602      103,889
11   ECO, final views and their sign-off     sign-off     +9.2      0.0         +0.2   n/m       60     19,642      104,438
12   sign-off of run 11 again, rows fixed    sign-off     +9.2      0.0         +0.2   n/m       60     19,642      104,438
13   trial power grids, run 12's placement   IR estimate  n/m       n/m         n/m    n/m       0      n/m         n/m
14   closure: new grid, scan by branch,      sign-off     -2.2      -2.2        +5.5   0         0      19,277      99,392
     ECO and routing repair, empty build
15   swap-only round on run 14's repaired    sign-off     +11.3     0.0         +5.5   n/m       n/m    n/m         99,392
     database (timing checks only)
16   release: empty build of a722868,        sign-off     +11.3     0.0         +5.5   0         0      19,277      99,392
     swap-only round, sign-off at 14a6a5f
17   trials on run 16: shift SDC, ECO,       sign-off     +9.5      0.0         +5.5   n/m       n/m    n/m         99,392
     swap stage, hand-off (timing checks)
18   release 1.1: empty build begun at       sign-off     +5.4      0.0         +7.4   0         0      19,290      99,545
     bd72331, carried to 82e408d
19   trials on run 18's ECO input: router    route        n/m       n/m         n/m    n/m       n/m    n/m         n/m
     guides, DRT-1231, mutants
20   ECO routing every net afresh, run 18's  stopped      n/m       n/m         n/m    n/m       n/m    n/m         n/m
     build (stopped in its route)
21   ECO routing the changed nets alone      stopped      n/m       n/m         n/m    n/m       30     n/m         n/m
     (two trials, both stopped)
22   release 1.2: run 18's build from the    sign-off     +11.6     0.0         +10.6  0         0      19,387      100,877
     ECO on, clone of aaaf036
23   hand-off of run 22's views over the     hand-off     n/m       n/m         n/m    n/m       n/m    n/m         100,877
     drive range, bad inputs of its checks
24   estimate against extraction, run 22's   swap         +5.6      n/m         -3.5   n/m       n/m    n/m         100,877
     databases; swaps alone on its route
25   hold before routing, one detailed       swap         +10.1     0.0         +13.6  0         n/m    n/m         108,899
     route, swaps, from run 22's placement
26   mutants again under signoff 1.6d        sign-off     n/m       n/m         n/m    n/m       n/m    n/m         n/m
27   release 1.3: empty build of 4a0a16f,    sign-off     +7.4      0.0         +14.4  0         0      19,973      108,902
     one detailed route, swap stage
28   swap and final sessions side by side,   swap         +7.4      0.0         +14.4  n/m       n/m    n/m         108,902
     on run 27's and run 22's routes
29   release 1.3: empty build of 48d91f6,    sign-off     +12.1     0.0         +13.6  0         0      19,973      108,901
     2 h 3 min
30   ECO 1 trials on run 29's final          sign-off     +8.1      0.0         +13.6  n/m       n/m    n/m         108,742
     database, scratch
31   release 1.3 from an empty build, and    sign-off     +7.6      0.0         +13.8  0         8      19,948      108,742
     ECO 1 on it (ECO level figures)
32   routing trials of ECO 1 on run 31's     route        n/m       n/m         n/m    n/m       15     n/m         n/m
     released database, scratch
33   ECO 1 again on run 31's released        sign-off     +7.6      0.0         +13.8  n/m       2      19,948      108,742
     database, release 1.4
34   release 1.4: one make signoff from an   sign-off     +7.7      0.0         +13.5  n/m       6      19,948      108,742
     empty build of 837418a (ECO level)
35   fourth routing form of ECO 1 on run     route        n/m       n/m         n/m    n/m       1, 0   n/m         n/m
     34's database, scratch
36   ECO 1 stage routing in passes on run    route        n/m       n/m         n/m    n/m       0      n/m         108,742
     34's database, scratch
37   release 1.4: one make signoff from an   sign-off     +10.0     0.0         +14.3  n/m       0      19,948      108,743
     empty build of 6261b44 (ECO level)
38   release 1.4's base rebuilt from an      final        +12.1     0.0         +13.6  0         n/m    n/m         108,901
     empty build of 9626e4a, measurement
39   hold repair by class and chains by      route        -17.9     -399.5      +14.1  0         n/m    n/m         100,801
     leaf on run 38's placement, scratch
40   release 1.5: empty build of 40efdf5     sign-off     +8.7      0.0         +11.5  0         0      19,615      103,984
     (base level; ECO level not signed off)
41   release 1.6: empty build of 8adea26     sign-off     +20.9     0.0         -0.4   0         0      19,607      104,382
     (failed: hold at one scan input, die)
42   release 1.6 with the port hold guard,   CTS          n/m       n/m         n/m    n/m       n/m    n/m         n/m
     stopped (guard set stale delays)
43   release 1.6: empty build of db4e1bc     sign-off     +11.9     0.0         +11.5  0         0      19,633      104,642
===  ======================================  ===========  ========  ==========  =====  ========  =====  ==========  ==================

"n/m" marks a figure that the run did not measure. The overflow column is the
global router's, on the placed database up to run 6 and on the routed one
after. Runs 1 and 2 give the worst slack that synthesis reports on ideal
wires; run 4 is the unit alone with a 300 ps input budget. Run 8 gives the
timing after repair on global-route wires, and stopped at fill after a clean
detailed route. Runs 7 to 10 come from one build of commit 17ea2e9's RTL with
the flow of commits 43ededd and e4071bf; run 11 adds the ECO stage of
commit c48a999 to the same build. Run 13 built trial grids on the placed
database of run 12 and estimated their drop (no routing; DRC is the grid
alone on the scanned floorplan). Run 14 began from an empty build of commit
7965ff2 and ran to sign-off at commit 108fa72, with the same stage inputs
(runs/r12_closure.rst); its overflow is the global router's. Run 15 swapped
cells on the repaired database of run 14 in a scratch folder and ran only
the sign-off timing checks on the result (runs/r13_eco_swap.rst). Run 16 is
the release run from an empty build in a fresh clone (runs/r14_release.rst). Run 17
tried the corrections of release 1.1 on run 16's databases and views in
scratch folders: the shift SDC under sign-off's timing checks, the new ECO
(stopped in its router retry), the swap stage and the hand-off. Its WNS is
the swap stage's own check at SS. Run 18 is the release 1.1 run from an
empty build in a fresh clone (runs/r15_release_1_1.rst). Runs 19 to 21
tried the ECO's routing on run 18's databases (runs/r16_eco_routing.rst):
run 19 in a scratch folder, runs 20 and 21 in a copy of run 18's build. The
DRC column of run 21 counts the router's markers of a scratch route that was
stopped. Run 22 is the release 1.2 run:
run 18's build with every stage from the ECO on run again in a fresh clone.
Runs 23 to 27 are described in runs/r17_release_1_3.rst and
runs/r09_handoff.rst; run 27 is the first release 1.3 run, from an empty
build of 4a0a16f. Run 28 ran the swap and final stages of 48d91f6 on copies
of run 27's and run 22's routed builds; its figures are the swap stage's
own checks on run 27's route. Run 29 is the release 1.3 run of 48d91f6 from
an empty build in a fresh clone (runs/r18_build_time.rst). Runs 30 to 33
are described in runs/r19_eco1.rst, and so are runs 34 to 37. Run 30's
figures are its scratch ECO's final report, run 31's, run 33's, run 34's
and run 37's those of the ECO level's sign-off, whose DRC column counts the routing
check's markers; run 32's and run 35's count the markers that their scratch
routes left (run 35: its two passes), and run 36's the markers that the ECO
stage's own check found added in the region of the change. Runs 38 to 40
are described in runs/r20_release_1_5.rst. Run 38's figures are its flow's
final report, and run 39's its global-route stage's, on the platform's
layers for setup and on the scaled layers for hold.

Records
=======

The runs that decided something have a record each.

* r01_synthesis.rst: runs 1 and 2, hierarchical synthesis kept.
* r02_refit_fma.rst: runs 3 and 4, the refit moved onto one FMA.
* r03_lane_count.rst: run 5, the lane count set to 3.
* r04_placement.rst: run 6, placement within the target.
* r05_own_checks.rst: the project's own checks, and each seen to fail.
* r06_clock_trees.rst: run 7, clock trees and the shift-mode hold stage.
* r07_routing.rst: runs 8 and 9, routing, the fill failure and the final
  views.
* r08_signoff.rst: runs 10 to 12, the first sign-off, the ECO and the
  sign-offs of its views.
* r09_handoff.rst: the hand-off views of run 11, read back and compared with
  flat timing.
* r10_power_grid.rst: run 13, the trial power grids and the DRC draw of the
  chosen one.
* r11_scan_hold.rst: the scan order by clock-gate branch and the hold repair
  of run 14.
* r12_closure.rst: run 14, the closure run from an empty build, and its
  sign-off.
* r13_eco_swap.rst: run 15, the swap-only setup round on run 14's repaired
  database, and the mutant check under signoff 1.6d.
* r14_release.rst: run 16, the release run from an empty build, and its
  sign-off.
* r15_release_1_1.rst: runs 17 and 18, the corrections of release 1.1, their
  trials on run 16's databases and the release run.
* r16_eco_routing.rst: runs 19 to 22, the ECO's routing and hold margins,
  and the release 1.2 run.
* r17_release_1_3.rst: runs 24 to 27, the estimate against extraction, hold
  before routing, the swap stage and the release 1.3 run; run 23 is in
  r09_handoff.rst.
* r18_build_time.rst: runs 28 and 29, the build's order of work and the
  release 1.3 run of 48d91f6.
* r19_eco1.rst: runs 30 to 37, ECO 1 on release 1.3, the release 1.4
  runs and CI's time.
* r20_release_1_5.rst: runs 38 to 40, hold buffers by endpoint class, the
  margins by class, the chains stitched by leaf, and the release 1.5 run.
* r21_records_crossing.rst: runs 41 to 43, the records crossing and the
  occasion event under a compute reset, their tests, the hold guard at the
  input ports and the layout of release 1.6.

The layout picture of run 6 is placed.png, and placed_*.txt hold excerpts of
its reports. routed.png is the die of run 37's ECO level, and
eco1_change.png one region of ECO 1 (the refit FMA's valid pipeline) in
run 37's release 1.3 database and in its ECO level, with the removed cells
outlined, both drawn from the GDS by flow/scripts/layout_picture.py (make
pictures). floorplan.png shows run 29's final database with the units in
colour (flow/scripts/floorplan_picture.py). From the ECO level's sign-off
in run 37, signoff_worst_paths.txt gives the worst path of each mode, corner
and check, and signoff_setup_path.txt and signoff_hold_path.txt the worst
setup path at SS and hold path at FF in full. signoff.csv holds the figures
that both levels of run 37 recorded, of which run 43 renewed the base
level's (agadir_cpm) rows; the agadir_cpm_eco1 rows are still run 37's.
