=====================================================
 Run record 18: build time of release 1.3
=====================================================

Run 27, the first release run of release 1.3, took 2 h 30 min for ``make
signoff`` from an empty build, against the aim of 2 h 20 min. Its largest
stages besides the detailed route were the swap stage (11.7 min), the final
views (8.6 min), the clock trees (8.1 min) and the sign-off (28.3 min),
followed by the own checks (3.8 min). This record gives the changes to the
build's order of work, the runs that show they change no result, and the
release run of the commit that carries them.

* Run 28: the new swap and final stages on run 27's routed database, in a
  scratch folder; the swap stage on run 22's routed database, whose hold
  repair before routing ran at 5 ps; the swap stage's parser of its slew
  report on a bad input.
* Run 29: ``make signoff SIGNOFF_ARGS=--record`` from an empty build in a
  fresh clone of 48d91f6, then ``make handoff``.

Where the time went
===================

The stage logs of run 27 give the sessions of the three stages that run
after the route:

.. From /var/cache/agadir_r27/agadir_cpm/logs/5_swap.log and final.log
   (lines "elapsed ... s" written by /usr/bin/time), and the sign-off's
   report.json (seconds of each check).

==============================  ===============================  ==========
Stage                           Sessions, one after another      Time
==============================  ===============================  ==========
swap                            extract; setup, hold, setup      11.7 min
                                guard, hold, setup guard at
                                85 to 95 s each; two checks at
                                106 s each
final                           final.tcl 49 s, GDS 16 s,        8.6 min
                                four report sessions (two
                                modes, two corners) at 109 to
                                118 s each
sign-off, then own checks       sign-off 28.3 min (its longest   32.1 min
                                check, rtl, 28.2 min), then the
                                six own checks 3.8 min
==============================  ===============================  ==========

In run 27 the first hold phase changed no cell, so the setup guard after it
and the second round (three sessions, 4.4 min) had nothing to do. The two
swap checks, the four report sessions and the own checks only read the
final database and write files of their own. None of the three needs the
result of another.

Changes (48d91f6)
=================

* Swap stage: a hold phase that changes no cell leaves a mark, and a later
  hold phase or setup guard exits before it reads the database. The extract
  phase clears the mark. A hold phase that changes no cell leaves the
  database as the phases before it found it, so a later setup guard has no
  new swap to judge and a later hold phase would find the same paths.
* Swap stage: the checks at SS and FF run side by side, at 5 threads each,
  each with its own log, which the stage log then carries in order.
* Final stage: the four report sessions run side by side, at 3 threads
  each, each with its own log.
* ``make signoff``: the own checks run beside the sign-off (10 and 4
  threads), and their lines follow the sign-off's.

The thread count of a session that only reports does not change its
figures, and no stage that writes a database changed its thread count.

The same databases (run 28)
===========================

The new ``make swap final`` ran in a scratch folder on a copy of run 27's
build, whose stages up to the fill kept their hashes (18:25 to 18:33 UTC).
The stage's sessions:

.. From /var/cache/agadir_t28/agadir_cpm/logs/5_swap.log.

.. code-block:: text

   swap: setup WNS 3.4 ps at SS, 1 paths under 5 ps, 13 cells to SLVT
   swap: hold WNS 14.4 ps at FF, 0 endpoints under their margins, 0 setup swaps undone, 0 cells one flavour slower
   swap: setup_guard skipped, the last hold phase changed no cell
   swap: hold skipped, the last hold phase changed no cell
   swap: setup_guard skipped, the last hold phase changed no cell
   swap: at slow, setup WNS 7.4 ps, hold WNS 33.6 ps, SLVT cells 997, swaps setup 13
   swap: at fast, setup WNS 198.4 ps, hold WNS 14.4 ps, SLVT cells 997, swaps setup 13
   swap: 0 SRAM inputs under 20 ps, 0 other endpoints under 10 ps at FF

``5_swap.odb``, ``final.odb``, ``final.def`` and ``final.v`` are byte for
byte those of run 27, and so are the swap list, the swap stage's reports and
every report and summary of the final stage. The SPEF differs only in its
``*DATE`` line, and the GDS only in the date fields of its library and
structure records (228 records, no other byte). The swap stage took 5.2 min
and the final stage about 3 min.

The skip must not fire where a hold phase changes cells. The same swap
phases ran in another scratch folder on run 22's routed database, whose hold
repair before routing ran at 5 ps, as in run 24 (*Run record 17: one
detailed route, release 1.3*):

.. From /var/cache/agadir_t29/run.log (phases as the Makefile runs them, 5
   threads, beside run 29's early stages at nice 10).

.. code-block:: text

   swap: hold WNS -6.4 ps at FF, 1012 endpoints under their margins, 0 setup swaps undone, 430 cells one flavour slower
   swap: 0 hold swaps undone by the setup guard
   swap: hold WNS -3.5 ps at FF, 822 endpoints under their margins, 0 setup swaps undone, 8 cells one flavour slower
   swap: 0 hold swaps undone by the setup guard
   swap: 43 SRAM inputs under 20 ps, 543 other endpoints under 10 ps at FF

Every phase ran, and the result is that of run 24: 438 hold swaps, and 43
SRAM inputs and 543 other endpoints left under the margins.

The swap stage's stop on an unparsed line of its slew report (FLW-0807), not
seen to fail in release 1.3's record, was run on a bad input: the setup
phase on run 28's scratch copy, in a session whose report command was
replaced by one that writes a violator line with the cell name as an extra
column.

.. From /var/cache/agadir_t28/flw807.tcl and flw807.log.

.. code-block:: text

   [ERROR FLW-0807] unparsed line in .../reports/5_swap_electrical.txt: engine/u1/A (BUFx2_ASAP7_75t_R)        320.00   340.00   -20.00 (VIOLATED)
   Error: flw807.tcl, 14 FLW-0807

The release run (run 29)
========================

Run 29 cloned commit 48d91f6 into an empty folder beside the locked limits
and ran ``make signoff SIGNOFF_ARGS=--record`` with an empty build (18:34 to
20:37 UTC), then ``make handoff`` (20:46 to 21:17). Nothing else ran on
the machine during the sign-off. Run 28's two scratch sessions ran beside
its synthesis, global placement and placement at nice 10 (5 and 4
threads), and four short sessions of one and two threads read the
clock-tree databases and run 27's final views during the global and
detailed route.

.. Stage logs in /var/cache/agadir_r29/agadir_cpm/logs (run 29) and
   /var/cache/agadir_r27/agadir_cpm/logs (run 27). Times are wall times from
   the stage hash files and /usr/bin/time; memory is each stage's largest
   process, from /usr/bin/time.

================  ===================  ===================  ==============================================
Stage             Run 27               Run 29               Run 29 figures
================  ===================  ===================  ==============================================
synthesis         4.1 min, 0.8 GB      3.4 min, 0.8 GB      same netlist
floorplan to PDN  1.1 min, 1.2 GB      0.9 min, 1.2 GB      same database
global placement  9.7 min, 1.9 GB      7.5 min, 1.9 GB      same database
placement         3.0 min, 1.6 GB      2.3 min, 1.6 GB      same database
clock trees       8.1 min, 2.8 GB      7.0 min, 2.8 GB      10,747 hold buffers; 3 clock buffers mirrored apart
scan hold         1.9 min, 2.7 GB      1.6 min, 2.7 GB      587 hold buffers
global route      8.9 min, 3.5 GB      7.0 min, 3.5 GB      176 hold buffers (177), overflow 0
detailed route    60.3 min, 36.4 GB    58.4 min, 37.1 GB    0 violations, 540,900 um
fill              0.1 min, 0.9 GB      0.1 min, 0.9 GB
swap stage        11.7 min, 3.0 GB     5.7 min, 3.0 GB      14 cells to SLVT, three sessions skipped
final views       8.6 min, 3.5 GB      3.0 min, 3.5 GB      108,901 cells
sign-off          28.3 min             25.9 min             SIGNOFF OPEN, open: mutants
own checks        3.8 min              beside sign-off      6 of 6, 4.2 min
whole build       2 h 30 min           2 h 3 min            7,372 s, peak 37.1 GB (detailed route)
================  ===================  ===================  ==============================================

The clock-tree stage's hold buffers are the database count of run 38,
which rebuilt these stages with the same result as run 29 (*Run record
20: hold repair by endpoint class, release 1.5*). The stage's RSZ-0032 line,
quoted here before, gives 2,460.

The aim of 2 h 20 min is met. The changes took 6.0 min off the swap stage
and 5.6 min off the final stage, and the own checks (4.2 min) no longer
follow the sign-off: 15.4 min in all. The rest of the difference lies in
steps that did not change. The stages from synthesis to the fill took 88.3
min against 97.2 min on the same inputs, and the sign-off 25.9 min against
28.3; run 27's log does not show what else ran beside it, and that spread
was not traced. With run 27's times for every unchanged step, sign-off
included, the build would have taken 2 h 14 min. The peak memory is the
detailed route's.

Synthesis, the floorplan, the scan replacement, the power grid, the global
placement and the placement repeated run 27 byte for byte. The clock-tree
database did not: its last step, ``optimize_mirroring``, mirrored 41,168
cells against 41,167, and left three clock delay buffers
(``delaybuf_9_clk`` to ``delaybuf_11_clk``) in other orientations at the
same places, which is the only difference between the two databases. Every
later stage differs by that much: 176 hold buffers at the global route
against 177, and a different detailed route. Run 25 against run 27 showed
the same kind of difference (*Run record 17: one detailed route, release 1.3*). The cause inside the tool was
not traced, and a fixed thread count does not make this step repeat.

.. From dumps of every instance (name, master, location, orientation) and
   net of both 4_cts.odb files (/var/cache/agadir_t30/dump.tcl), and the
   diff of the two stage logs.

On extracted wires before any swap, setup was +4.6 ps at SS and hold +13.6
ps at FF, with no slew or capacitance miss. The swap stage moved 14 cells on
the one path under 5 ps to SLVT and found no endpoint under its hold margin,
so the three phases after the first hold phase were skipped. The final
views compare with run 27's as follows.

.. From the flow's final report (reports/final_MODE_CORNER_summary.txt) and
   the sign-off's report.json of each run: /var/cache/agadir_r29 (run 29)
   and /var/cache/agadir_r27 (run 27).

================================  ======================  ======================
Figure                            Run 27                  Run 29
================================  ======================  ======================
setup at SS, func                 +7.4 ps                 +12.1 ps
hold at FF, both modes            +14.4 ps                +13.6 ps
hold at FF, SRAM inputs           +29.6 ps (estimate)     +29.5 ps (estimate)
accumulate group at SS            +251.5 ps               +254.1 ps
endpoints under 10/20 ps at FF    0                       0
cells (no taps or fill)           108,902                 108,901
cell area                         14,355.3 um2            14,355.2 um2
SLVT cells                        997 (0.92%)             998 (0.92%)
clock skew at SS                  73.1 ps                 73.2 ps
router violations, DRC judged     0, 0                    0, 0
DRC stock markers (not judged)    60,302                  60,341
IR drop, VDD                      0.51% (3.59 mV)         0.51% (3.59 mV)
power at TT (SRAMs)               58.6 mW (46.2)          58.6 mW (46.2)
leakage                           1.124 mW                1.124 mW
wire length                       540,866 um              540,900 um
================================  ======================  ======================

The sign-off of run 29 ended in SIGNOFF OPEN with 27 checks passed, the lock
among them, since the clone lay beside the locked limits, and the mutants
tool row open: 25 of 30 under signoff 1.6d, the same five survivors, none
proved equivalent. That is the row's sixth try. The own checks passed 6 of
6 beside it.

``make handoff`` then passed in 30.9 min (34.8 min in run 27, beside its
sign-off). No model arc is optimistic at any corner of the drive range, and
the functional models are at most 29.38 ps pessimistic, 12.97 ps at the
SDC's drive (run 27: 29.31 and 13.16 ps). The least functional port slack
of the flat timing at SS and the SDC's drive is +12.97 ps on the setup of
``meas_ready`` (+8.19 ps in run 27); with ``BUFx16f_ASAP7_75t_R`` on the
clocks alone it is -50.06 ps (-54.8 ps in run 27), which *Agadir-CPM
integration notes* gives as a requirement on the top (*Run record 9:
hand-off views*).

``.ci/run`` in a fresh clone of the commit that records run 29 (60bf8bd),
with an empty HOME and nothing else running, passed in 1,114 s, within the
20 minutes that CI is given.

What failed or went unchecked
=============================

* The build does not repeat exactly on one machine: the clock-tree stage's
  mirroring step differed between runs 27 and 29 on the same placement.
  Its cause was not traced.
* The spread of 8.9 min between runs 27 and 29 in stages with the same
  inputs, and of 2.4 min in the sign-off, was not traced.
* Whether the detailed route lands the same across machines was not tested;
  only one machine was at hand.
* The clock-tree hold repair (7.0 min, 2.6 min in run 18) was not made
  faster; the aim was met without it.
