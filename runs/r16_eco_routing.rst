==========================================================
 Run record 16: ECO routing and hold margins, release 1.2
==========================================================

Release 1.1 (run 18) left two of its aims open: the hold margins of the
final views (17.7 ps at the SRAM inputs and 7.4 ps elsewhere at FF, against
20 and 10 ps) and the ECO's routing (69.4 min and 40.7 GB, above the
detailed route's 58.7 min and 36.5 GB, with DRT-1231 unexplained). This
record gives the trials that found why, and the run that confirms the fix.

* Run 19: trials on run 18's ECO input (``5_eco_in.odb`` and its SPEF) in a
  scratch folder, each a session of ``eco.tcl`` or a part of it at ten
  threads, and the mutant check again.
* Run 20: the whole-block route of commit af33d39 in a copy of run 18's
  build, stopped in its ECO's route for the trials of run 21.
* Run 21: two trials of a route of the changed nets alone (commits aa74495
  and 75c11e7) in the same build, both stopped.
* Run 22: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
  aaaf036 on a copy of run 18's build, in which every stage up to the
  detailed route has the same inputs and was not run again ("inputs
  unchanged"); the ECO and every later stage ran.

The RTL and every stage before the ECO are unchanged.

What the router does with an ECO
================================

The ECO of run 18 takes up the wires of the nets of its new and resized
cells only, runs ``global_route -start_incremental`` and
``-end_incremental``, and calls ``detailed_route``. Its log shows a whole
route: track assignment of 442,898 vertical and 310,510 horizontal wires (the
detailed-route stage: 441,136 and 309,477) and 32,132 markers after the first
iteration (the detailed-route stage: 31,782). The incremental global route
writes a guide for every net, and the router routes every net that has one,
whatever wire it holds.

Run 19 took the guides off every net that keeps its wires (98,839 nets).
Track assignment then took 3,939 and 2,867 wires, but the router still
stopped on DRT-1231 at the same pin, SE of
``engine/refit/word[8].value[12]``, 2 min 31 s into its first iteration, at
29.5 GB. With the wire of that pin's net taken off as well, the second
attempt routed with 43 markers after its first iteration and none after its
fourth. The database it wrote, however, held wires on 1,327 nets, those it
had routed, and none on the other 98,839: the router drops the wire of every
regular net that has no guide. A first check in that trial read no change in the kept nets,
because it compared the values of ``dbWire getLength``, which Tcl returns as
pointers; listing every net's wire in both databases showed the loss. This
build's ``detailed_route`` has no incremental mode: it routes every net with
a guide and drops every other net's wire.

DRT-1231
========

In runs 16 to 19 the router stopped on DRT-1231 only in the ECO, at pins
of nets that kept their old wires while the router routed them again (SE
and SI of ``SDFHx1`` and an input of ``XNOR2x1``). The detailed-route stage,
which routes the same pins from no wire, never stopped (runs 14, 16 and
18). In run 19, with every other wire in place, taking the old wire off the
stopping pin's net alone (``net14725``, the scan enable of that flop) let
the second attempt route without a marker (first attempt stopped at 322 s,
second ended at 753 s). So the stop comes from the old wire of a net that
the router routes again, at that net's pin; the pin has an access point
(runs/r15_release_1_1.rst). Deeper than that, inside the router's worker,
the cause was not traced: the build has no sources or debug output for it.

Since the router routes the whole block in any case, the ECO now takes the
old wire off every net before its route (commit af33d39): the router then
starts from guides alone, as in the detailed-route stage, and no pin keeps
an old wire.

Routing only the changed nets
=============================

A route of the changed nets alone was tried in two forms (run 21), holding
the other wires as special wiring, as 'signoff help closing' describes for
ECOs. ``eco.tcl`` wrote the
patched database as DEF, a script turned every routed net outside the
changed set into a special net with its wires as special wires of the same
shapes, a scratch session routed the changed nets with their own guides,
and their wiring came back into the ECO's database through the wire
encoder. Taken off and written back this way, 221 nets of run 18's ECO
database (every 500th net and 20 clock nets with their non-default rule)
gave DEF text equal to the original.

=============================  ==========================================  =====================================
Trial                          Route                                       End
=============================  ==========================================  =====================================
aa74495: 2,252 changed nets    902 markers after iteration 0, 111 after    stopped in iteration 9
                               iteration 4 (102 shorts on M2), 102 from
                               iteration 6 on
75c11e7: and 2,430 nets whose  9,057 markers after iteration 0, 30 from    stopped in iteration 10, at 38 GB
M1 or M2 wires cross one of    iteration 7 on
the 1,132 changed cells
=============================  ==========================================  =====================================

In the first trial the held wires covered new cells' pins: hold buffer
``hold16952`` sits under an M2 wire of ``regs/net11679``, and its output
has no way out that the router may take. The scratch design also carried no
routing layers, so the router used M8 and the Pad layer until the second
trial set them. In the second trial the nets over the changed cells were
routed again as well, and 30 markers stayed from iteration 7 on, while the
router's memory grew from 26 to 38 GB; the trial was stopped before the
router wrote its marker report. A
route of the changed nets alone therefore needs the router to move the
wires next to them, which a held wire cannot do; the ECO routes the whole
block instead (commit aaaf036).

Hold margins
============

The ECO repairs hold on wires extracted from the detailed route, and the
route that follows replaces every wire. In run 18 that took 2.3 ps from the
SRAM inputs (20 to 17.7 ps) and 2.6 ps from the other endpoints (10 to
7.4 ps). The ECO now repairs with 14 ps, and 24 ps at the SRAM inputs, so
that 10 and 20 ps stand after the route. With that margin the ECO changed
2,004 cells on 3,974 nets in run 20, against 672 cells and 1,327 nets at
10 ps in run 18 (1,132 cells and 2,252 nets at 12 ps in run 21).

Run 22
======

Run 22 ran ``make signoff SIGNOFF_ARGS=--record`` (07:39 to 09:33 UTC) and
``make handoff`` beside the sign-off (09:08 to 09:30) in a fresh clone of
aaaf036, on a copy of run 18's build. Every stage up to the detailed route
reported "inputs unchanged"; the ECO extraction, the ECO and every later
stage ran. The ECO changed 2,004 cells on 3,974 nets (none of them a clock
net), took the wires off 97,522 nets and routed the block from its guides:
32,206 markers after the first iteration (run 18's detailed route: 31,782),
none after the sixth (iteration 5), and no DRT-1231. The routing repair found no marker,
and the swap stage found no setup path under 5 ps at SS (+11.6 ps) and
swapped no cell.

==========================  ====================  ====================
Figure                      Run 18                Run 22
==========================  ====================  ====================
ECO (extraction and ECO)    69.4 min, 40.7 GB     66.0 min, 40.3 GB
router stops on DRT-1231    1                     0
routing repair              0.1 min, 0 markers    0.1 min, 0 markers
swap stage                  6.8 min, 66 swaps     7.4 min, 0 swaps
final views                 7.4 min               8.3 min
hold at FF, SRAM inputs     +17.7 ps (estimate)   +21.5 ps (estimate)
hold at FF, other           +7.4 ps               +10.6 ps
endpoints under margin      36 and 2 SRAM inputs  none
setup at SS                 +5.4 ps               +11.6 ps
accumulate group at SS      +246.6 ps             +249.9 ps
cells                       99,545                100,877
SLVT cells                  1,408 (1.41%)         1,342 (1.33%)
skew of ``clk`` at SS       80.3 ps               80.9 ps
power at TT                 58.5 mW (estimate)    58.5 mW (estimate)
static IR drop, VDD         0.51% (estimate)      0.51% (estimate)
DRC, judged rules           0                     0
sign-off                    OPEN, mutants         OPEN, mutants
own checks                  6 of 6                6 of 6
==========================  ====================  ====================

The hold figures are those of the flow's final report, one corner a
session, in both modes; the sign-off of run 22 gives the same +10.6 ps at FF
(``engine/update/gain_q_pass[32]``). The ECO's own timing at its end, on
estimated wires for the new nets, read +5.6 ps of setup and +14.0 ps of
hold. The aim of an ECO well under the detailed route (58.7 min and
36.5 GB in run 18) is not met: the route is a whole route and takes about as
long, and the ECO session holds the timing data beside the router. The
three ways of routing less that were tried are given above.

The hand-off views of run 22 passed every read-back and comparison of
``make handoff``: no model arc optimistic, the most pessimistic 2.63 ps
apart from ``scan_en`` in shift (239.2 ps at SS, 159.9 ps at FF), and
``check_setup`` with no item in either mode at SS and FF.

Mutants
=======

The mutant check ran again on run 18's sources (run 19,
``signoff run --only mutants``, 476 s): 25 of 30 caught and 16 of 20 in
control, the same five survivors (0, 19, 20, 22, 23), none proved
equivalent. The 'tool:' row in signoff/pending stands, with this retry
named.
