=====================================================================
 Run record 20: hold repair by endpoint class, release 1.5
=====================================================================

Release 1.3 moved hold repair ahead of detailed routing, at the final
margins plus the spread of the estimate against extraction measured over
all endpoints: 22 ps, and 34 ps at the SRAM inputs (*Run record 17: one
detailed route, release 1.3*, section "Hold margins"). Most of the buffers
that this puts in serve the scan inputs. A scan input is fed from the
inverted output of its chain neighbour, whose clock-to-output at FF already
covers the input's hold requirement and uncertainty on most flops of one
leaf net. The margin of 22 ps and the skew between leaves padded nearly
every one of them.

This release repairs hold by class of endpoint, each at a margin derived
from its own spread, and stitches the chains again after the clock tree so
that chain neighbours share a leaf net. The RTL, the targets and the
sign-off's margins are unchanged.

* Run 38: release 1.4's base stages rebuilt from an empty build of 9626e4a
  to the final views (``make final``), with one line added to cts.tcl that
  writes the database ahead of its hold repair. The measurement below is
  taken on its databases.
* Run 39: the stages of this release from run 38's placement to the global
  route, in scratch folders, and the figures of ECO 1 on them.
* Run 40: ``make signoff SIGNOFF_ARGS=--record`` from an empty build in a
  fresh clone, then ``make handoff``.

Hold buffers in release 1.4
===========================

The flow names each hold buffer holdN, in the hierarchy of the load that it
serves (``bank/g_macro[0].sram/hold12``). The clock-tree stage's log gives
2,460 buffers (RSZ-0032), which the stage table of run record 17 and later
records quoted as the buffers added. The databases of run 38 hold more. The
table counts every cell whose name ends in holdN, by the class of the
endpoints that its string of buffers ends at (``make hold-classes``,
flow/scripts/hold_buffers.tcl).

.. From run 38, /var/cache/agadir_meas/buffers_r38_*.tsv, written by
   flow/scripts/hold_buffers.tcl on /var/cache/agadir_r38/agadir_cpm/*.odb,
   summed by flow/scripts/hold_buffers.py; RSZ-0032 lines from
   /var/cache/agadir_r38/agadir_cpm/logs/4_cts.log, 4_scan_hold.log and
   5_1_grt.log.

==============  =========  ======  =========  ==========  =====  ====  ===========
Stage           RSZ-0032   Added   scan_leaf  scan_cross  data   sram  Area (um2)
==============  =========  ======  =========  ==========  =====  ====  ===========
clock trees     2,460      10,747  4,892      4,449       1,314  92    783.5
scan hold       587        587     73         305         209    0     42.8
global route    176        176     30         63          83     0     12.8
database                   11,510  4,995      4,817       1,606  92    839.1
==============  =========  ======  =========  ==========  =====  ====  ===========

The last row is the routed and final database, whose stages add no hold
buffer. The 11,510 buffers are 10.6% of the 108,901 standard cells and
5.8% of their 14,475.9 um2. The classes are those of the endpoints below,
taken on run 38's chains.

Endpoint classes
================

Each hold endpoint at FF falls into one class (flow/scripts/hold_classes.tcl):

===========  ==============================================================
Class        Endpoints
===========  ==============================================================
scan_leaf    scan input fed from a flop on the same leaf net of the tree
scan_cross   any other scan input, the first flop of each chain included
data         functional D pins and every other cell input
sram         the 600 inputs of the eight SRAMs
port         output ports
===========  ==============================================================

Hold slack before any repair
----------------------------

The table gives the hold slack at FF in the functional mode on
``4_cts_prehold.odb``, the clock-tree database after its setup repair and
before its hold repair, on the placement estimate. Counts are the
endpoints within 150 ps of failing, and the last columns the endpoints
under each margin. The shift mode gives the same counts within two
endpoints.

.. From run 38, correlation.tcl with CORRELATION_SOURCE=placement on
   /var/cache/agadir_r38/agadir_cpm/4_cts_prehold.odb, summed by
   correlation.py --slack (/var/cache/agadir_meas/prehold_*_fast.tsv).

===========  ======  ========  ========  ========  =====  =====  =====  =====
Class        Count   Worst     1%        Median    <14    <17    <18    <22
===========  ======  ========  ========  ========  =====  =====  =====  =====
scan_leaf    6,281   +10.80    +14.96    +18.93    5      n/m    2,431  4,708
scan_cross   5,335   -29.84    +3.42     +16.47    1,387  n/m    3,444  4,289
data         11,496  -42.65    -29.44    +44.21    492    n/m    610    878
sram         592     -40.91    -36.29    +15.20    273    n/m    344    412
port         106     +49.65    +51.41    +76.85    0      0      0      0
===========  ======  ========  ========  ========  =====  =====  =====  =====

At 22 ps, 4,708 of the 6,281 scan inputs fed from their own leaf fall
under the margin, although none is under 10.8 ps: their clock-to-QN at
FF covers the hold requirement and the 8 ps uncertainty, and the margin
alone pads them. The 5,335 inputs fed across leaves carry the skew
between leaves as well (worst -29.8 ps).

Estimate against extraction
---------------------------

The spread is taken as in run record 17, on run 38's global-route database
with the layers scaled for hold (0.90 in capacitance, 0.93 in resistance)
against the extraction of its routed database ahead of the swaps, for the
endpoints within 60 ps of failing in either. A negative figure means that
the routed block is worse than the estimate.

.. From run 38, make correlation's steps run on
   /var/cache/agadir_r38/agadir_cpm (5_1_grt.odb, 5_route.odb and
   5_swap_in.spef), output in /var/cache/agadir_meas/corr/correlation.txt.

============  ======  ========  ========  ========  ========
Class         Count   Median    1%        0.1%      Worst
============  ======  ========  ========  ========  ========
scan_leaf     6,279   -0.76     -2.41     -4.69     -5.79
scan_cross    5,330   -0.77     -3.39     -8.93     -19.46
data          8,566   -1.25     -7.54     -9.55     -10.85
sram          464     -1.30     -10.87    -13.28    -13.28
port          34      +0.87     -3.11     -3.11     -3.11
all but sram  20,209  -0.92     -6.64     -9.15     -19.46
============  ======  ========  ========  ========  ========

The last row repeats run 24's 0.1% point of the other endpoints (9.2 ps,
run record 17). The shift mode gives the same figures. A scan input fed
from its own leaf has half the spread of the rest: its clock comes over
the same leaf net as its neighbour's, and its data net is a few microns
long. The spread between machines on one global route stays 2.3 ps (run
record 17); the records give no figure by class, so it is added to each.

Margins
-------

Each margin before routing is the final margin, plus the 0.1% point of
the class (the 1% point for the 592 SRAM inputs), plus 2.3 ps, rounded up
to a whole picosecond. doc/integration.rst, section 5, gives the same
derivation.

===========  =====  ===================  ==========  ==========
Class        Final  Estimate (ps)        Machines    Repair
===========  =====  ===================  ==========  ==========
scan_leaf    10     4.69 (0.1%)          2.3         17
scan_cross   10     8.93 (0.1%)          2.3         22
data         10     9.55 (0.1%)          2.3         22
sram         20     10.87 (1%)           2.3         34
port         10     3.11 (worst of 34)   2.3         22 (data)
===========  =====  ===================  ==========  ==========

Only the scan inputs fed from their own leaf gain, by 5 ps. The ports
take the data margin, since none is within 45 ps of it.

Scan order for hold
===================

Most scan inputs fed across leaves still need the 22 ps margin, so the
chains are stitched again once the tree stands, before the hold repair
(flow/scripts/cts.tcl): each chain keeps its flops, its ends and its
length, and the flops of one leaf net follow one another, leaves in the
order of their flops' mean place in the old chain and flops of a leaf
from the nearest. Synchronizer pairs stay together, first stage ahead,
and the flops keep their inverting QN-to-SI links, so the polarity of
each chain is unchanged. Run 39 on run 38's placement:

.. From run 39, /var/cache/agadir_s1/logs/4_cts.log (lines "scan: chain")
   and reports/scan_chains_leaf.txt.

=====  ======  ======  ==================  =================
Chain  Flops   Leaves  Link length before  Link length after
=====  ======  ======  ==================  =================
0      1,214   122     2,786 um            3,922 um
1      1,486   204     4,656 um            6,431 um
2      1,486   192     4,290 um            4,505 um
3      1,486   207     6,291 um            6,251 um
4      1,486   182     4,121 um            5,775 um
5      1,486   148     7,764 um            8,365 um
6      1,486   173     6,385 um            7,804 um
7      1,486   180     3,174 um            4,934 um
all    11,616  1,408   39,467 um           47,987 um
=====  ======  ======  ==================  =================

The link length is the distance between the origins of neighbouring
flops. The chains grow by 8.5 mm (22%), against about 540 mm of signal
wire. Scan inputs fed across leaves fall from 5,335 to 1,425. Eleven
buffers that fed only a scan input were left without load and removed.
The floorplan and scan check passed on run 39's global-route database (8
chains of 1,214 and 7 x 1,486 flops, one clock each), and the scan flush
passed on its netlist (8 of 8 chains, 3,036 shift cycles).

On the restitched chains, before any repair, the endpoints under each
margin are:

.. From run 39, correlation.tcl with CORRELATION_SOURCE=placement on
   /var/cache/agadir_s1/4_cts_prehold.odb (/var/cache/agadir_meas/
   prehold_s1_func_fast.tsv).

===========  ======  ========  ======  ======  ======
Class        Count   Worst     <14     <17     <22
===========  ======  ========  ======  ======  ======
scan_leaf    10,191  +10.37    7       2,879   7,589
scan_cross   1,425   -32.38    230     458     812
data         11,502  -42.65    511     593     886
sram         592     -41.52    289     341     425
===========  ======  ========  ======  ======  ======

Hold repair by class
====================

repair_timing takes one margin. The stages (clock tree, scan hold and
global route) repair the classes in falling order of margin, and while a
higher margin is repaired the scan inputs of the lower classes have their
hold checks disabled (``set_disable_timing -from CLK -to SI``), so that
each repair finds only its own class under its margin. The SRAM inputs
keep the data margin plus the 12 ps guard on their clock pins. Run 39
tried the mechanism with trial margins of 22 ps (data), 20 ps (scan_cross)
and 14 ps (scan_leaf), before the correlation above was done:

.. From run 39, /var/cache/agadir_s1 (4_cts.odb, 4_scan_hold.odb,
   5_1_grt.odb), counted by hold_buffers.tcl and hold_buffers.py.

==============  ======  =========  ==========  =====  ====  ===========
Stage           Added   scan_leaf  scan_cross  data   sram  Area (um2)
==============  ======  =========  ==========  =====  ====  ===========
clock trees     3,203   7          739         2,368  89    233.5
scan hold       100     0          12          88     0     7.3
global route    113     7          34          72     0     8.2
database        3,416   14         785         2,528  89    249.0
==============  ======  =========  ==========  =====  ====  ===========

The data class takes more buffers than in release 1.4 (2,528 against
1,606), because a buffer that served a data pin and a scan input at once
in release 1.4 was counted with the scan input. Setup at the global route
came to -17.9 ps (TNS -399 ps) against -13.6 ps (TNS -577 ps) in run 38.

Targets
=======

The targets follow from the derived margins and run 39, set before run
40. At the clock-tree stage the data, SRAM and scan_cross classes are
repaired together at 22 ps: run 39's data step (2,445 buffers) and its
scan_cross step, scaled from 695 to the 812 endpoints under 22 ps (880).
The 2,879 scan inputs fed from their own leaf under 17 ps each need one
buffer, since none lies 7 ps under the margin. The scan-hold and
global-route stages add about 300. The power of the hold buffers is
estimated at TT on run 38's final database with its parasitics and the
tool's default activity (flow/scripts/hold_power.tcl): its 11,510 hold
buffers take 1.7% of the standard cells' power, against the 12.4 mW of
logic power (58.6 mW less 46.2 mW in the SRAMs, estimate) that the
sign-off of run 37 gave, 0.21 mW.

=======================  =============  ===============================
Figure                   Run 38 (1.4)   Target of run 40
=======================  =============  ===============================
hold buffers             11,510         6,500 +- 500
 scan_leaf               4,995          3,000 +- 300
 scan_cross              4,817          900 +- 200
 data and sram           1,698          2,600 +- 300
standard cells           108,901        103,900 +- 500
standard-cell area       14,475.9 um2   14,110 +- 40 um2
logic power (estimate)   12.4 mW        12.3 mW, 0.09 mW less
=======================  =============  ===============================

Delay cells
===========

The kit's delay cells HB1xp67 to HB4xp67 fall under the platform's
``*xp*`` dont-use. Their delay per area at FF, at 15 ps input slew into a
scan input and 2 um of wire (flow/scripts/delay_cells.py, RVT), is given
below.

==============  ==========  ==========  ========  ==========  ============
Cell            Area (um2)  Delay (ps)  ps/um2    Input (fF)  Leakage (pW)
==============  ==========  ==========  ========  ==========  ============
BUFx2           0.0729      15.5        212       0.58        87.0
HB1xp67         0.0583      17.6        301       0.34        32.6
HB2xp67         0.0729      25.9        355       0.52        28.5
HB3xp67         0.0875      34.8        397       0.66        28.2
HB4xp67         0.1021      44.6        437       0.80        28.3
==============  ==========  ==========  ========  ==========  ============

At SS the delay cells slow down more than the buffer (HB4xp67 90.9 ps
against 27.7 ps), which a functional hold path pays in setup.

Run 39 put HB1xp67 in place of the 816 hold buffers of the densest 30 x 30
um window of run 38's ``4_scan_hold.odb`` (x 160 to 190 um, y 16 to 46 um)
without moving a cell, and routed a 50 x 50 um cut around it with the
flow's layers and adjustments, against the same cut with the buffers:

.. From run 39, /var/cache/agadir_hb (route_base.log, route_hb1_window.log,
   drc_*.rpt, grt_*.log).

=======================================  ===========  ===========
Figure                                   BUFx2        HB1xp67
=======================================  ===========  ===========
pins without an access point             0            0
markers after iteration 0                2,548        2,564
markers after iterations 1, 2, 3         358, 213, 6  306, 164, 1
markers at the end                       0            0
wire length of the cut                   41,932 um    41,944 um
global route of the whole block          overflow 0   overflow 0
=======================================  ===========  ===========

The router reaches the delay cells' pins as it reaches the buffer's: the
M1 bars of A and Y cover the same M2 tracks, and sit as far from the cell
edge. With all 10,314 top-level hold buffers as HB1xp67 the whole block's
global route kept overflow 0 (706,496 um against 706,190 um) and no pin
lacked an access point.

The delay cells are usable for hold by this trial, but release 1.5 does
not use them. The trial ended after run 40 had started, and it did not
run the hold repair with them allowed, so which cell the repair would pick
and what the functional paths would give up in setup at SS are not known.
Like for like, HB1xp67 would take 0.0146 um2 off each hold buffer (96
um2 at run 40's 6,596) and two thirds of its leakage.

Run 40: the release run
=======================

Run 40 cloned 40efdf5 into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--record`` from 03:55 UTC, with a CI trial beside its first
19 minutes. The base stages and the base sign-off ran as committed. The
ECO stage stopped after 94 s:

.. code-block:: text

   eco1: 159 cells removed, 159 nets deleted, 106 nets changed (43 restitched, 12 clock nets)
   Error: eco1.tcl, 609 eco_held_nets: 1 changed nets not in the DEF, such as engine/peak/_00215_

With the chains stitched by leaf, removed registers of the peak unit
follow one another on their chain. Where two of them were joined with no
hold buffer between, eco1.tcl restitched the net between them for the
second and then left it empty for the first, and kept it in its list of
restitched nets. Commit 747a00d drops such a net from the list. Its
derivation of the ECO's targets on run 39 had assumed that the count of
restitched nets does not depend on the hold buffers. It does: a buffer
between two removed registers stays and carries the chain on a net of its
own, and run 39 had 7 buffers at the scan_leaf class where run 40 has
3,084. The analysis of the change on run 40's final database (``make
eco1_figures``' session) gave 159 cells removed by the same names, 42
nets restitched and 63 pruned, with one more that keeps every wire, so
the target of rerouted nets became 264 to 280 (159 + 42 + 63, and up to 16
released), set in 747a00d before the ECO ran. In the same clone, at
747a00d, ``make signoff-eco1 SIGNOFF_ARGS=--record`` then ran the ECO's
stages and its sign-off, and ``make handoff`` the hand-off. Every base
stage reported its inputs unchanged. The base sign-off's ``rtl`` check had
finished before the ECO's stages started, and its later checks shared the
machine with them.

.. From run 40: /var/cache/agadir_r40.log and agadir_r40b.log (make
   output), the elapsed lines of each stage's log in
   build/agadir_cpm/logs and build/agadir_cpm_eco1/logs, and the
   sign-offs' build/signoff/agadir_cpm.log and agadir_cpm_eco1.log.

=====================  ====================  =======================================================
Stage                  Time, peak memory     Run 40 figures
=====================  ====================  =======================================================
synthesis              4.5 min, 0.8 GB       97,977 cells
floorplan to PDN       1.5 min, 1.2 GB
global placement       11.4 min, 1.9 GB      beside the CI trial
placement              2.8 min, 1.6 GB
clock trees            5.0 min, 2.8 GB       chains by leaf; 6,209 hold buffers
scan hold              2.1 min, 2.8 GB       217 hold buffers
global route           9.7 min, 3.6 GB       170 hold buffers, overflow 0, setup -11.7 ps
detailed route         83.0 min, 35.7 GB     28,679 markers after the first iteration, 0 after
                                             the eighth; 547,216 um
swap, final            6.0 min, 3.5 GB       47 cells to SLVT (setup -0.9 to +8.7 ps), no hold
                                             swap; 103,984 cells
base sign-off          56.0 min              SIGNOFF OPEN, 27 passed, open: mutants
ECO synthesis          5.3 min, 0.8 GB       98,232 cells
=====================  ====================  =======================================================

The detailed route took 83.0 min on this machine, against 80.5 min for
run 38's route of release 1.4 with other work beside it, and 59.4 min
for run 37 on the machine of the earlier runs.

The base sign-off printed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3126 s
           note: not a full proof: 42 of 35719 compare points rest on 20000 random cycles (engine.res_q_phase[30], engine.res_q_phase[31], engine.res_q_rate[30] and 39 more)
   SIGNOFF OPEN agadir_cpm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks passed 6, with ``unread_flops`` the listed miss, and the
floorplan and scan check found 8 chains of 1,214 and 7 x 1,486 flops, one
clock each. The ``rtl`` check read the RTL as written and compared in
rounds of SAT sweeps. With the sign-off's other checks beside it at ``-j
6`` it took 52 min, where alone on run 38's netlist it took 9 min (541 s;
run 39, ``--only rtl -j 2``). No second read of the RTL appears in its
folder. The same check alone at patience 0.1 and 0.01 (scratch
configurations, not committed) passed in 493 s and 514 s, also with no
second read, so the second read is not set off by a time-out that scales
with patience, as far as these runs show. What sets it off was not
found; the sign-offs now run without a stage beside them and with twice
the patience, and the check's time under load is given here.

The correlation of run 38 was taken again on run 40's own global route
and extraction, as a check of the margins on the new chains (not used to
set them):

.. From run 40, correlation.tcl on /var/cache/agadir_r40/agadir_cpm,
   /var/cache/agadir_meas/corr40/correlation.txt.

===========  ======  ========  ========  ========  ==================  ==================
Class        Count   1%        0.1%      Worst     Estimate worst      Extracted worst
===========  ======  ========  ========  ========  ==================  ==================
scan_leaf    10,190  -2.18     -4.36     -8.34     +17.00              +15.85
scan_cross   1,420   -5.55     -9.58     -10.08    +22.01              +15.77
data         8,474   -7.57     -10.30    -12.42    +21.93              +11.52
sram         461     -12.77    -15.29    -15.29    +34.07              +22.83
===========  ======  ========  ========  ========  ==================  ==================

Each class ends above its final margin. The scan inputs fed from their own
leaf keep their spread (4.36 ps at 0.1% against 4.69 ps in run 38) and end
at +15.9 ps at the worst. The data and SRAM classes spread more than in
run 38 (10.30 ps at 0.1%, 12.77 ps at 1%), within the 2.3 ps added for
the machine, and the SRAM inputs end 2.8 ps above their 20 ps.

ECO stage on run 40's base
--------------------------

.. From run 40, build/agadir_cpm_eco1/logs/6_eco1.log and
   eco1_route_1.log to eco1_route_3.log.

====  ===========  ==========  ===================================  ============================
Pass  Nets routed  Route       Markers added in the region          Held nets named and released
====  ===========  ==========  ===================================  ============================
1     42           8.1 min     5                                    7 (peak and refit units)
2     49           15.6 min    9                                    8 (refit unit)
3     57           > 50 min    scratch route: 80 markers of its     n/m
                               own after its 20th iteration
====  ===========  ==========  ===================================  ============================

Run 37 needed 3 passes of 3.4 to 7.3 min and released 3 nets, and the
second machine's rebuild of release 1.4 3 passes of 15.8 to 36.6 min. On
release 1.5's base the 42 restitched nets lie among the denser wiring of
the removed registers' own leaf, where the chains by leaf put them next
to one another, and each pass released more neighbours. With 15 nets
released, a third pass that names any more would end the stage at its
16-net bound with markers for the routing check (FLW-0919). The stage was
still running when the session's work was recorded, so the ECO level of
release 1.5 has no sign-off, and ``make handoff`` was not run on it. What
bounds the stage is the number of released nets and passes (16 and 4),
and each scratch route's 20 iterations; the time of a pass grows with
the nets routed in it.

Failed or unchecked
===================

* The ECO level of release 1.5: no sign-off, no hand-off (above). The
  done-when of one ``make signoff`` of one commit for both levels is not
  met: the base level comes from the empty build of 40efdf5, and the ECO
  script and targets changed in 747a00d.
* The ECO route on chains stitched by leaf needs a different form (a
  wider region released at once, or the restitched nets routed before
  the neighbours are held), not built.
* Delay cells: hold repair with them allowed was not run.
* What sets off the ``rtl`` check's second read of the RTL was not found.
* Logic power fell by 0.04 mW (12.37 mW against about 12.41 mW in run 37,
  estimate) against the target of 0.09 mW; the estimate used the tool's
  default activity.
* The CI trial at 40efdf5 passed in 1,124 s beside run 40's first stages.
