=====================================================================
 Run record 19: ECO 1, the flip-flops behind unread outputs
=====================================================================

Release 1.3 carries 44 flip-flops that serve no function. Run record 15
found them while it removed the gates that drove nothing (*Run record 15:
release 1.1*, section "Hold margins and cells"):

.. code-block:: text

   Sixteen cells of run 16's final netlist drove nothing. All of them come from
   synthesis: kept modules go on driving output bits that their parent never
   reads (pick_delay and pick_metric of the peak unit and out_valid
   of the refit FMA, through 12 inverters) [...]
   The 44 flip-flops behind those outputs stay, since they still drive their
   own enable muxes or a scan chain; removing them needs an RTL change.

ECO 1 removes them from the released block the way a late change is made
after hand-off. The RTL and the stages of release 1.3 stay as they are, so
that ``make`` still rebuilds the 1.3 database. The change is a patch against
the frozen RTL (``eco/eco1.patch``), a scripted stage on the released routed
database (``flow/scripts/eco1.tcl``) and a sign-off configuration of its own
(``signoff/agadir_cpm_eco1.toml``).

* Run 30: trials of the ECO on run 29's final database in scratch folders:
  the ECO stage, its swap and final stages, the own checks, the mutant
  check of the ECO configuration, and most of a sign-off of a scratch copy
  of it.
* Run 31: release 1.3 rebuilt from an empty build in a fresh clone, ECO 1
  applied to it, and both sign-offs. The ECO level failed on eight routing
  markers.
* Run 32: trials of the routing of the changed nets on run 31's released
  database, in a scratch folder.
* Run 33: ECO 1 again on run 31's released database in the same clone, with
  the corrected routing, and its sign-off and hand-off.
* Run 34: one ``make signoff`` from an empty build in a fresh clone of
  837418a: release 1.3 rebuilt, ECO 1 applied, both levels signed off, and
  ``make handoff``.
* Run 35: a trial of a fourth routing form on run 34's ECO, in a scratch
  folder.
* Run 36: the ECO stage with that form built in (the route in passes), on
  run 34's released database, in a scratch folder.
* Run 37: one ``make signoff`` from an empty build in a fresh clone of
  6261b44, the sign-offs again at 0e60968 in the same build, and ``make
  handoff``: the release 1.4 run.

The registers
=============

The set was found three ways, and each gave the same 44 registers.

1. The outputs named in run record 15: ``pick_delay[5:0]`` and
   ``pick_metric[31:0]`` of the peak unit, read by nothing in the engine,
   and ``out_valid`` of the refit unit's FMA instance, left unread by the
   refit unit. Behind ``out_valid`` stand the five stages of the FMA's
   valid pipeline and the refit unit's ``fma_valid``, which feeds only that
   pipeline.
2. A new own check, ``tests/flow/unread_flops.tcl``, walks back from every
   functional output port and every SRAM input through every cell input but
   a scan input, and fails on a sequential cell that the walk never reaches.
   On run 29's final database:

   .. code-block:: text

      FAIL  unread_flops  44 of 11697 sequential cells are read by nothing but themselves or a scan input, final.odb
      FAIL  unread_flops  engine/peak/pick_delay\[0\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)
      ...

   A first version that took the ``scan_out`` ports as readers found 43:
   ``pick_metric[0]`` is the last flop of chain 1 and reaches ``scan_out[1]``
   through three buffers. The ports now only close the chains.
3. The netlist difference. The patched RTL, synthesized with the released
   settings (``make eco1_synth``), holds 11,653 registers and clock gates,
   every one of them in run 29's final database under its name. Run 29's
   holds 11,697. The 44 that the patched netlist lacks are the 44 of the
   check.

The count is the 44 that run record 15 gave. The specification describes
none of the removed signals (``doc/spec.rst`` names the refit's FMA as fully
pipelined, which it still is), so no document changes with the patch.

The patch
=========

The patch removes the registers and only the logic that nothing else reads.

====================  ==============================================================
Module                Change
====================  ==============================================================
``cpm_peak``          outputs ``pick_delay`` and ``pick_metric`` and their registers
                      removed; ``pick_valid`` and ``pick_accept`` stay
``cpm_engine``        the two signals and their port connections removed
``cpm_fma``           parameter ``WITH_VALID`` (default 1); at 0 the valid pipeline
                      is left out and ``out_valid`` is 0
``cpm_refit``         ``fma_valid`` removed; its FMA instance has ``WITH_VALID = 0``,
                      ``in_valid`` tied low and ``out_valid`` open
====================  ==============================================================

The Kalman unit's FMA instance keeps the default and is the same module as
before, with its registers under their names.

``make eco1_rtl`` copies ``rtl/`` into ``build/agadir_cpm_eco1/rtl``, applies
the patch there and writes a ``design.json`` that names the copy. Neither the
model nor a port changes. The engine's unit bench printed ``pick_delay`` and
``pick_metric`` for its comparison with the model; it now holds the peak
unit's ``best_delay`` and ``best_metric`` in the ``pick_stage`` cycle, where
those registers were loaded, so it builds on both RTLs. On ``rtl/`` its
traces at 3 to 6 lanes are byte for byte those of the old bench, and a
sample corrupted on purpose fails the comparison::

   FAIL station 2: sweep 1 pick (1, 1, 5752, 1), expected (1, 0, 5752, 1)
   engine check, lanes 4, standin refit: FAIL

``run_engine.sh`` and ``run_fp.sh`` take ``RTL_DIR``. On the patched copy the
engine bench passes at 3 to 6 lanes with the stand-in and with the real
refit and CORDIC units, and ``run_fp.sh`` passes 16 of 16 (Icarus included)
and the long Kalman run 6 of 6, as on ``rtl/``.

The ECO stage
=============

``eco1.tcl`` reads the released ``final.odb`` and the register names of the
patched netlist, and works by name alone, never by location or database
index, so that it applies to any rebuild of release 1.3.

1. The registers of the released database that the patched netlist lacks
   are removed, with each cell whose every load is an input of a removed cell
   (scan inputs aside, so that the buffers of a scan path stay).
2. Each chain is restitched: what a removed flop's scan output drove moves
   to the net of its scan input. The stage stops if that output drove
   anything but a scan input or a scan-path buffer.
3. The removed cells go, and the nets they leave empty with them.
4. A net that lost pins keeps its wires, less the pieces that now lead
   nowhere (``eco_held_nets.py prune``): segments are cut where another wire
   or via joins them, and any segment or via with an end that meets nothing
   and lies on no pin is taken off, until none is left. A dangling piece that
   reaches M5 or above stays, so that the upper layers keep their wiring,
   less its M1 wiring and vias down to M1 where no pin is left. The
   remaining pins must still form one piece.
5. The restitched nets are routed on M2 to M4, with a 22 nm spacing rule
   and at most 20 iterations, in a scratch design in which every other
   routed net is a special net with its wires (the method of *Run record 16:
   ECO routing*), and their wiring is written back. Since 6261b44 the route
   runs in passes (see "Run 36"): after each, the router's check of step 7
   runs over the region of the change, and every held net that a marker
   added by the change names is released, its wires taken off, and routed
   again with the nets of the pass before. The route ends at a pass that adds
   no marker, or, with a warning and its markers left for the sign-off, at
   one whose markers name no held net, at the fourth pass, or where more than
   16 nets would be released. A net wired on M7 or above stays held, since
   the layers from V6 up are frozen. ``reports/eco1_released.txt`` lists the
   released nets with the layers of their held wiring.
6. ``filler_placement`` fills the gaps, and the stage stops if it placed
   another number of fillers than the gaps take.
7. The router's check runs over the region of the change (the removed
   cells and the pins of the restitched nets, 5 um around) on the start and
   on the result, each in a session of its own, and the stage lists and
   warns of every marker that the change adds.

The swap stage and the final stage of the release then run on the ECO's
folder with the released scripts.

Targets
=======

``make eco1_figures`` runs the stage up to its prune on the released
database and writes the figures of the change without making it. A trial
of the frozen check on run 30's scratch ECO showed how the command counts:
filler cells are not counted in ``cells_added``, and a net that is deleted
counts as rerouted. Each run's targets follow from its own
``eco1_figures``, which ran on its released database before the ECO stage.
For run 33:

.. From run 31's build, build/agadir_cpm_eco1/figures/analysis.log (make
   eco1_figures at b207301, before the ECO stage of run 33 ran).

.. code-block:: text

   eco1: 44 registers of the released netlist are not in the patched one
   eco1: 115 cells of logic read only by them
   eco1: 270 router markers in the region of the change before it
   eco1: 148 gaps, which take 930 fillers
   eco1: 159 cells removed, 159 nets deleted, 103 nets changed (44 restitched, 12 clock nets)
   eco_held_nets: 527 pieces of wiring pruned from 58 nets, 1 nets keep every wire

=================  ======  ==============================================================
Figure             Target  Derivation
=================  ======  ==============================================================
cells_removed      159     44 registers and the 115 cells that only they read
cells_added        0       the change places no cell; the 930 fillers are not counted
cells_moved        0       no cell is placed again
nets_rerouted      261     159 nets deleted, 44 restitched, 58 pruned (1 of the 59 nets
                           that lose pins keeps every wire)
=================  ======  ==============================================================

Run 31's targets were the same but for ``nets_rerouted``, 260: its prune
kept two nets whole, before kept pieces lost their M1 wiring (see "Routing
markers").

From 6261b44 the route may release held nets (step 5), which are rerouted
too, so the target of ``nets_rerouted`` became 261 to 277, set in the
configuration before run 37: the 261 of the difference, and at most the 16
held nets that the stage releases before it stops releasing. A released net
that had already lost pins is counted once. The other three targets stay.
The difference is the same on each rebuild of release 1.3 so far: the ECO
stages of runs 34 and 36 printed the 159 removed cells, 159 deleted and 103
changed nets, and the 58 pruned nets with 1 kept whole, of run 33's figures
above (530 pruned pieces against 527).

The ``[frozen]`` table keeps the ports, pins, pin order, outline, placement
and clock tree of the released database, with ``except`` naming the 159
removed cells. Its ``layers`` are V6 to M9: the trial of run 30 showed that
two of the deleted nets (``engine/peak/_01046_`` and
``engine/refit/_01608_``) had vias up to M5 and M6, so V4 to M6 lose those
vias, while the pruning and the route leave M5 and above as they were.

Removed cells
=============

By unit and by chain, from run 31's ``reports/eco1_removed.txt`` and
``reports/eco1_chains.txt`` in the ECO's folder:

=================================  =========  =====  ==========================================
Unit                               Registers  Logic  Cells
=================================  =========  =====  ==========================================
peak unit (``engine/peak``)        38         104    ``pick_delay[5:0]``, ``pick_metric[31:0]``;
                                                     the load enables (38 NAND2, 38 OA21),
                                                     27 inverters, one placement buffer
refit unit (``engine/refit``)      1          3      ``fma_valid``; the decode of an FMA issue
                                                     (one AND4, two inverters)
refit FMA (``engine/refit/fma``)   5          6      ``valid_pipe[4:0]``; its synchronous reset
                                                     (four NOR2, one AND2, one inverter)
clock tree of the peak unit        0          2      ``clkbuf_leaf_97`` and ``clkbuf_leaf_105``
                                                     of ``engine/peak/gated_clk``, which drove
                                                     removed flops alone
=================================  =========  =====  ==========================================

========  ===============  ===================================================  =================
Chain     Flops removed    Registers                                            Length after
========  ===============  ===================================================  =================
1         29               ``pick_metric`` (29 bits)                            1,457 (1,486)
2         9                ``pick_delay`` (6), ``pick_metric`` (3)              1,477 (1,486)
4         6                ``valid_pipe`` (5), ``fma_valid``                    1,480 (1,486)
========  ===============  ===================================================  =================

Chains 1 and 2 lose an odd number of inverting stages, so their scan outputs
are now inverted against their inputs; the flush check reads the inversion
from the netlist, and doc/integration.rst gives it.

The release run (run 31)
========================

Run 31 cloned commit ad86869 (release 1.3's flow) into an empty folder
beside the locked limits at 00:48 UTC and ran ``make final``. Its detailed
route was stopped by the kernel at 01:44, 13 min in and at 28.4 GB, when a
scratch sign-off of run 30 ran beside it and the machine ran out of memory
(``Command terminated by signal 9``). ``make final`` ran again at 02:08: the
stages up to the global route reported "inputs unchanged", and the detailed
route ran from its start. While it ran, the clone was moved to 4f09943 and
``make eco1_synth`` ran beside it (02:32 to 02:36, 0.8 GB). At 03:23 the
clone was moved to 7b44f11, whose released stages have the inputs of
ad86869 (no script, constraint or RTL file of those stages differs), and
``make eco1_figures`` gave the targets above. ``make signoff
SIGNOFF_ARGS=--record`` then ran from 03:24: every released stage and the
ECO's synthesis reported "inputs unchanged", the released level's sign-off
and own checks started beside the ECO's stages, and the ECO level's
sign-off and own checks followed its final views. ``make handoff`` and
``make pictures`` ran beside the sign-offs. Later commits change only
documents, records and pictures.

.. From run 31: stage hash files and logs in build/agadir_cpm/logs and
   build/agadir_cpm_eco1/logs; times from the hash files and /usr/bin/time,
   memory from /usr/bin/time.

=====================  ====================  =======================================================
Stage                  Time, peak memory     Run 31 figures
=====================  ====================  =======================================================
synthesis              5.0 min, 0.8 GB
floorplan to PDN       1.5 min, 1.2 GB
global placement       11.4 min, 1.9 GB
placement              3.5 min, 1.6 GB
clock trees            9.5 min, 2.8 GB
scan hold              2.4 min, 2.7 GB
global route           9.8 min, 3.5 GB
detailed route         62.6 min, 36.4 GB     0 violations (28,640 after the first iteration);
                                             the first attempt, stopped at 13 min, not counted
fill, swap, final      11.7 min, 3.3 GB      13 cells to SLVT, setup +7.6 ps, hold +13.7 ps at FF
ECO synthesis          4.0 min, 0.8 GB       11,653 registers and clock gates
ECO stage              2.6 min, 5.7 GB       159 cells removed, 44 nets routed, 930 fillers
ECO swap stage         7.4 min, 3.0 GB       no path under 5 ps, no swap
ECO final views        3.8 min, 3.3 GB       108,742 cells
=====================  ====================  =======================================================

Routing markers
===============

Run 31's ECO level passed every check but routing, which found 8 markers
in the region of the change:

.. From run 31, build/signoff/agadir_cpm_eco1/routing/violations.txt (the
   ECO level's sign-off, kept as run 31's first attempt).

.. code-block:: text

   Corner Spacing/M2: cfg_threshold[8] and engine/peak/_00150_ at 122.065 16.065 um
   Corner Spacing/M2: engine/peak/_00129_ and net20661 at 121.278 10.665 um
   Corner Spacing/M3: cfg_threshold[8] and engine/peak/_00150_ at 122.067 16.067 um
   Corner Spacing/M3: clknet_leaf_0_ctrl_clk_regs and net19665 at 124.911 9.006 um
   Corner Spacing/M3: engine/peak/_00139_ and engine/peak/net9254 at 120.591 3.103 um
   Corner Spacing/M3: net14717 and net24758 at 121.815 9.150 um
   Min Area/M1: clknet_4_2__leaf_engine/peak/gated_clk at 122.085 12.645 um
   Min Area/M1: clknet_4_2__leaf_engine/peak/gated_clk at 124.461 3.825 um

The router's own check, run over the same region of run 31's released and
ECO databases, each in a fresh session, gives exactly these 8 as the only
markers that the ECO adds (164 markers before it, 168 after). Two causes:

* Each corner-spacing marker lies between a restitched net and a neighbour.
  In the scratch design the neighbours are special wiring, and the router
  counted no marker there, so it does not hold routed wires to the kit's
  corner spacing (20 nm at a convex corner, against 18 nm of minimum
  spacing) against special wiring. The router's sources are not at hand,
  so this was read from its results only.
* ``clknet_4_2__leaf_engine/peak/gated_clk`` fed both removed clock
  buffers through one branch that reaches M5. The prune kept that branch
  whole, and its two VIA12s were left on the removed buffers' pins, each an
  M1 enclosure under M1's minimum area.

Three ways of routing the restitched nets were tried:

=======================  ===============================================  ================================
Attempt                  Change                                           End
=======================  ===============================================  ================================
run 31                   routed with the kit's rules among held wiring    8 markers added (above)
run 32, scratch          restitched nets with a 36 nm spacing rule        scratch route stuck at 15
                                                                          markers after 5 iterations;
                                                                          stopped
run 33                   22 nm spacing rule, 20 iterations at most; M1    5 router markers added, 2 of
                         wiring and vias to M1 taken off kept pieces      them judged: corner spacing on
                         where no pin is left                             M2 (see "Run 33")
=======================  ===============================================  ================================

A first form of run 33's marker check ran both router checks in the ECO's
own session and reported 154 added minimum-area markers on a trial (run 32)
that a fresh session does not show: the second check read the router's
state of the first. Each check now runs in a session of its own on a
written database (``flow/scripts/eco1_markers.tcl``).

Run 33
======

Run 33 ran ``make signoff-eco1 SIGNOFF_ARGS=--record`` in run 31's clone at
97b8ece, on run 31's released database: the released stages and the ECO's
synthesis reported "inputs unchanged", and the ECO stage, its swap stage,
its final views, its sign-off and own checks ran, with ``make handoff``
beside the sign-off. A first run of the stage at bd24c58 stopped on its
marker check with 5 added markers (three end-of-line keep-out markers at
one M2 line end and two corner-spacing markers on M2); 97b8ece lists and
warns instead, so that the sign-off judges them.

.. From run 33: make signoff-eco1 output, build/agadir_cpm_eco1/logs
   (6_eco1.log, eco1_route.log, 5_swap.log, final.log) and the stage hash
   files, build/agadir_cpm_eco1/reports/eco1_markers.txt,
   build/signoff/agadir_cpm_eco1.log, build/own_checks_eco1/summary.log and
   the output of make handoff.

The ECO stage ran from 05:34 to 05:53 UTC (19.0 min, peak 20.1 GB in the
sessions of the router's check), the swap stage to 06:01 (7.6 min, no path
under 5 ps, no swap), the final views to 06:05 (4.3 min). The scratch route
took 16.2 min at 6.7 GB and stopped at its cap with 2 markers of its own
22 nm rule (194, 26, 20, 10, 5, 5, 3, 3, 2 ... 2 over 18 iterations). The
stage's own check, over the region of the change on the start and on the
result, found 270 router markers before and 5 added:

.. code-block:: text

   Lef58EolKeepOut, M2, (120.1370, 3.9600) - (120.1630, 3.9780)
   Lef58EolKeepOut, M2, (120.1370, 3.9600) - (120.1630, 3.9600)
   Lef58EolKeepOut, M2, (120.1370, 3.9780) - (120.1630, 3.9780)
   Corner Spacing, M2, (120.6950, 3.6000) - (120.6980, 3.6180)
   Corner Spacing, M2, (121.2760, 10.6560) - (121.2790, 10.6740)

The sign-off (06:05 to 07:04, beside ``make handoff`` and a CI run) ended::

   FAIL  routing      5 of 6 items passed, 3275 s
           fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: engine/peak/_00129_ and net20661 at 121.278 10.665 um, engine/peak/_00138_ and engine/peak/_03113_ at 120.696 3.609 um
   SIGNOFF FAIL agadir_cpm_eco1 (not signed off): 27 passed; failed: routing; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, frozen and goals among them (159 cells removed, 0
added, 0 moved, 261 nets rerouted, each its target), and the own checks
passed 7 of 7. The routing check does not judge the end-of-line keep-out
markers. The two corner-spacing markers are the class that three attempts
missed; they stand in signoff/pending as ``agadir_cpm_eco1:routing``, and
run 33's database is the release database, since it has the fewest judged
markers. ``make handoff`` on run 33's views passed (06:05 to 06:51): no
model arc is optimistic at any corner of the drive range, and the
functional models are at most 29.32 ps pessimistic (13.12 ps at the SDC's
drive; run 29: 29.38 and 12.97 ps).

Run 34: one make signoff from an empty build
============================================

Run 34 cloned 837418a into an empty folder beside the locked limits at
08:27 UTC and ran ``make signoff SIGNOFF_ARGS=--record`` and then ``make
handoff``, with nothing else of the project's on the machine but a CI run
during its first 18 minutes and the trial of run 35 during its sign-offs.
Its stages of release 1.3 have the inputs of 48d91f6 and ad86869: no
script, constraint or RTL file of those stages differs, their Makefile
recipes give the same commands, and 837418a adds ``-j1`` to the platform's
make, which changes nothing in a serial build.

.. From run 34: the output of make signoff (elapsed lines of each stage),
   build/agadir_cpm/logs/5_2_droute.log, build/agadir_cpm_eco1/logs
   (6_eco1.log, eco1_route.log), build/agadir_cpm_eco1/eco1/drc_before.rpt
   and drc_after.rpt, build/signoff/agadir_cpm.log,
   build/signoff/agadir_cpm_eco1.log, build/own_checks/summary.log and
   build/own_checks_eco1/summary.log.

=====================  ====================  =======================================================
Stage                  Time, peak memory     Run 34 figures
=====================  ====================  =======================================================
synthesis              4.5 min, 0.8 GB
floorplan to PDN       1.2 min, 1.2 GB
global placement       10.5 min, 1.9 GB      beside a CI run
placement              3.4 min, 1.6 GB
clock trees            9.2 min, 2.8 GB
scan hold              2.1 min, 2.7 GB
global route           10.3 min, 3.5 GB
detailed route         79.2 min, 36.8 GB     0 violations (28,764 after the first iteration, none
                                             after the seventh)
fill, swap, final      5.4 min, 3.3 GB       13 cells to SLVT, setup +7.7 ps, hold +13.5 ps at FF
release 1.3 in all     2 h 6 min             run 29: 2 h 3 min
ECO synthesis          5.6 min, 0.8 GB       beside the released level's sign-off
ECO stage              27.3 min, 20.1 GB     159 cells removed, 44 nets routed, 930 fillers;
                                             scratch route 23.6 min, 11.7 GB, 6 markers of its
                                             own after 17 iterations
ECO swap stage         2.9 min, 3.0 GB       no swap
ECO final views        3.2 min, 3.3 GB
=====================  ====================  =======================================================

The release 1.3 level ended as run 29's::

   SIGNOFF OPEN agadir_cpm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +7.7 ps at SS, hold +13.5 ps at FF, 108,901 cells and the own
checks 6 passed with ``unread_flops`` as the listed miss (44 flip-flops).

ECO 1 found the same 44 registers and 115 cells by name, restitched the
same chains and placed 930 fillers, as in run 33. Its scratch route did not
end as in run 33: the neighbours of the restitched nets are wired
differently in this rebuild of release 1.3 (README, open items: the clock
tree's mirroring step does not repeat, and the routes after it differ), and
the route stopped after 17 iterations with 6 markers of its own (203, 27,
28, 18, 18, 8, then 6 in every later iteration but one), one of them a
short on M2. The ECO stage's check found 6 markers that the change
adds (222 before, 224 after):

.. code-block:: text

   Corner Spacing M2: engine/peak/_00122_ and engine/peak/_03103_ at (119.471, 14.742)
   Corner Spacing M2: engine/peak/_00137_ and engine/peak/_03032_ at (120.407, 4.176)
   Corner Spacing M2: engine/peak/_00137_ and engine/peak/_03041_ at (120.407, 4.212)
   Corner Spacing M3: engine/peak/_00139_ and engine/peak/_03032_ at (120.906, 3.880)
   Corner Spacing M2: engine/peak/_00129_ and net20661 at (121.276, 10.656)
   Short M2: engine/peak/_00150_ and engine/peak/_03214_ at (122.206, 16.074)

The stage warns on added markers (FLW-0916) and leaves them to the
sign-off, which ended:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 674 s
           fail shorts: 1 shorts: engine/peak/_00150_ to engine/peak/_03214_
   FAIL  routing      4 of 8 items passed, 3100 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: engine/peak/_00139_ and engine/peak/_03032_ at 120.915 3.881 um
           fail rules/Short/M2: 1 in .../routing/violations.txt: engine/peak/_00150_ and engine/peak/_03214_ at 122.225 16.083 um
           fail shorts: 1 shorts: engine/peak/_00150_ to engine/peak/_03214_ on M2 at 122.218 16.083 um
           fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: engine/peak/_00122_ and engine/peak/_03103_ at 119.472 14.751 um, [...]
   SIGNOFF FAIL agadir_cpm_eco1 (not signed off): 26 passed; failed: routing, lvs; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The mutants check is open as at the other levels (tool row); every other
check passed: frozen and goals (159 cells removed, 0 added, 0
moved, 261 nets rerouted, each its target), equivalence, gate simulation
(24 of 24), the RTL check, DRC (0 markers in judged rules on 72 of 360
windows), setup +7.7 ps at SS and hold +13.5 ps at FF. The own checks
passed 7 of 7 on the ECO's database.

The short joins the restitched scan net ``engine/peak/_00150_`` to the
held net ``engine/peak/_03214_``, so the ECO level of run 34 is not a
usable database, and the release database of record stays run 33's (on
run 31's rebuild of release 1.3). The ECO's route does not repeat across
rebuilds of release 1.3, and its result on a rebuild cannot be told in
advance.

``make handoff`` on run 34's ECO views passed (46.7 min, 2.5 GB, after the
sign-offs and beside run 35's second pass): no model arc is optimistic at
any corner of the drive range, and the functional models are at most 29.38
ps pessimistic (13.26 ps at the SDC's drive; run 33: 29.32 and 13.12 ps).
These views time a database with a short and are not for a top.

Run 35: a fourth routing form
=============================

Each added marker in run 34 lies between a restitched net and a held
neighbour, which the scratch route sees as special wiring. Run 35 released
the seven held nets that the markers and the scratch route's own report
name (``engine/peak/_00129_``, ``_03103_``, ``_03032_``, ``_03041_``,
``_03214_``, ``_03104_`` and ``_03139_``, all wired on M1 to M4 only), took
their wires off in a copy of run 34's ``patched.def``, and routed them with
the 44 restitched nets in the scratch design, with the same 22 nm rule, M2
to M4 and the cap of 20 iterations (4 threads, beside run 34's sign-offs).

.. From run 35: the scratch folder's route2.log, route2_drc.rpt and
   route3.log; the held DEFs were written by eco_held_nets.py hold with the
   51 and 52 nets.

The route took 26.4 min at 10.0 GB and ended after 18 iterations with 1
marker (230, 41, 25, 22, 20, 20, 2, 2, then 1 from the ninth on): metal spacing on M3
between ``engine/peak/_00133_``, a held net that the first pass did not
name, and the released ``engine/peak/_03032_``. A second pass released
that net too (eight neighbours; it is also wired on M5, which the pass
routes on M2 to M4 with the rest) and, at 6 threads, ended clean in 11.2
min at 11.2 GB (232, 45, 34, 9, 8, 8, then 0 after the seventh iteration).
Neither result was spliced into the database, so the router's check on the
whole design and the sign-off did not judge them, and the ECO's targets
would count the eight released nets. Releasing the named neighbours is meant to turn
the corner spacing that the router did not hold against special wiring
(runs 31 to 34) into spacing between routed nets, which its own check
counts; a pass that releases each newly named
neighbour in turn, with the released nets counted into the ECO's targets
before the run, is the next form to try. It was not built into the ECO
stage.

Run 36: the route in passes
===========================

Run 36 ran the ECO stage of 6261b44, which builds run 35's form into the
stage (step 5 of "The ECO stage"), on run 34's released database and
register list, in a scratch folder (``openroad -threads 10``, beside the
synthesis and global placement of run 37 and a CI trial).

.. From run 36: the stage's log, logs/eco1_route_1.log to eco1_route_3.log
   and reports/eco1_released.txt in its folder.

====  ============  ============  ===============  ==========================================
Pass  Nets routed   Route         Markers added    Held nets named and released
====  ============  ============  ===============  ==========================================
1     44            18.9 min,     6 (run 34's)     ``engine/peak/_00129_``, ``_03032_``,
                    11.7 GB                        ``_03041_``, ``_03103_``, ``_03104_``,
                                                   ``_03139_``, ``_03214_`` (run 35's seven)
2     51            11.2 min,     2                ``engine/peak/_00133_`` (a net that lost
                    11.0 GB                        pins, wired to M5), ``_03113_``, ``_03202_``
3     54            7.0 min,      0
                    11.8 GB
====  ============  ============  ===============  ==========================================

After the fill the check found no marker that the change adds (222 in the
region before it). The stage took 43.3 min at 20.1 GB peak, against 27.3
min in run 34. Of the ten released nets, nine were held and one had lost
pins, so the frozen check would count 270 rerouted nets. Every released net
was wired on M1 to M4 but ``_00133_``, whose M5 wiring the pass took off
with the rest; the passes route on M2 to M4 alone, so V6 and above keep
their wiring (the frozen check did not run on this result). The swap and final stages and
the sign-off did not run on this result; run 37 is the stage's run of
record.

Run 37: the release 1.4 run
===========================

Run 37 cloned 6261b44 into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--record`` and then ``make handoff``, from 14:25 UTC, with run
36's trial and a CI trial beside its first half hour.

.. From run 37: the make output, the elapsed lines of each stage's log in
   build/agadir_cpm/logs and build/agadir_cpm_eco1/logs, the ECO stage's
   lines in build/agadir_cpm_eco1/logs/6_eco1.log and eco1_route_1.log to
   eco1_route_3.log, reports/eco1_released.txt, and the sign-offs'
   build/signoff/agadir_cpm.log and agadir_cpm_eco1.log.

=====================  ====================  =======================================================
Stage                  Time, peak memory     Run 37 figures
=====================  ====================  =======================================================
synthesis              4.4 min, 0.8 GB       97,977 cells
floorplan to PDN       1.3 min, 1.2 GB
global placement       9.7 min, 1.9 GB
placement              3.6 min, 1.6 GB
clock trees            8.4 min, 2.8 GB       41,168 cells mirrored (as run 29)
scan hold              1.6 min, 2.7 GB
global route           7.5 min, 3.5 GB
detailed route         59.4 min, 37.1 GB     28,667 markers after the first iteration, 0 after
                                             the eighth
swap, final            3.3 min, 3.3 GB       24 cells to SLVT (setup +2.6 to +10.0 ps), no hold
                                             swap; 108,902 cells
ECO synthesis          3.6 min, 0.8 GB       98,232 cells
ECO stage              20.7 min, 20.1 GB     159 cells removed, 930 fillers; route in 3 passes
ECO swap, final        3.5 min, 3.3 GB       no swap; 108,743 cells
=====================  ====================  =======================================================

The route's passes:

====  ===========  ==========  =============  ===================================================
Pass  Nets routed  Route       Markers added  Held nets named and released
====  ===========  ==========  =============  ===================================================
1     44           3.4 min     2              ``engine/peak/_00129_`` (corner spacing on M2 with
                                              ``net20661``), ``engine/peak/_03113_`` (corner
                                              spacing on M2 with ``engine/peak/_00139_``)
2     46           7.3 min     1              ``engine/peak/_03032_`` (corner spacing on M3 with
                                              ``engine/peak/_00139_``)
3     47           4.5 min     0
====  ===========  ==========  =============  ===================================================

Each scratch route peaked at 6.4 GB or less. The first marker is run 33's
marker between ``engine/peak/_00129_`` and ``net20661``, at the same place,
and the third lies between the two nets of run 34's corner-spacing marker
on M3, 33 nm above it. The three released nets were wired on M1 to M4 and are held nets
of the change's neighbourhood, so the frozen check counts 264 rerouted nets
(261 plus 3). After the fill the stage's check found no marker added (323
in the region before the change, 319 after).

Both sign-offs ran beside the ECO's stages. The release 1.3 level printed
SIGNOFF OPEN, 27 passed, open: mutants, with setup +10.0 ps at SS and hold
+14.3 ps at FF (SRAM inputs +29.7 ps, estimate); its own checks passed 6,
with ``unread_flops`` the listed miss. The ECO level passed every check but
two: mutants (the pending 'tool:' row, 25 of 30) and routing, whose rules,
shorts and opens items passed with 0 markers, but which failed on the
pending row of run 33's corner-spacing markers:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1800 s
           fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row agadir_cpm_eco1:routing:rules/Corner_Spacing/M2: remove the row
   SIGNOFF FAIL agadir_cpm_eco1 (not signed off): 27 passed; failed: routing; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Frozen (13 of 13) and goals (11 of 11) passed with 159 cells removed, 0
added, 0 moved and 264 nets rerouted, within the targets of "Targets". Its
own checks passed 7 of 7. Commit 0e60968 removed the row, and ``make
signoff SIGNOFF_ARGS=--record`` ran again in the same clone at 0e60968,
beside ``make handoff``: every stage reported "inputs unchanged", and both
sign-offs and own checks ran again (run 37's second sign-off, below).

The second sign-off at 0e60968 (``make signoff SIGNOFF_ARGS=--record``,
38.5 min beside ``make handoff``) printed:

.. code-block:: text

   SIGNOFF OPEN agadir_cpm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN agadir_cpm_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` equal the first sign-off's, and both
levels' own checks passed as before (7 of 7 at the ECO level; 6 and the
listed miss at the release 1.3 level). ``make handoff`` on the ECO level's
views passed in 34.6 min at 2.5 GB: no model arc is optimistic at any
corner of the drive range, and the functional models are at most 29.24 ps
pessimistic (13.10 ps at the SDC's drive; run 33: 29.32 and 13.12 ps).
``make pictures`` drew runs/routed.png and runs/eco1_change.png from run
37's GDS.

.. From run 37: the make output of the second sign-off, its
   build/signoff/agadir_cpm.log and agadir_cpm_eco1.log,
   build/own_checks/summary.log and build/own_checks_eco1/summary.log, and
   the output of make handoff with build/handoff/reports/compare_summary.txt.

Before and after
================

The table sets both levels of run 37 against release 1.3 in run 29 and the
ECO level of run 33 (on run 31's rebuild).

.. From the sign-offs' report.json: run 29 (build/signoff/agadir_cpm), run
   33 (build/signoff/agadir_cpm_eco1) and run 37's first sign-off
   (build/signoff/agadir_cpm and build/signoff/agadir_cpm_eco1, kept before
   the second replaced them).

=================================  ==============  ==============  ==============  ==============
Figure                             Run 29, 1.3     Run 33, ECO     Run 37, 1.3     Run 37, ECO
=================================  ==============  ==============  ==============  ==============
setup at SS                        +12.1 ps        +7.6 ps         +10.0 ps        +10.0 ps
hold at FF                         +13.6 ps        +13.8 ps        +14.3 ps        +14.3 ps
placed cells                       108,901         108,742         108,902         108,743
registers                          11,616          11,572          11,616          11,572
cell area                          14,355.2 um2    14,329.6 um2    14,355.3 um2    14,329.7 um2
wire length                        540,900 um      540,645 um      540,851 um      540,545 um
vias                               1,085,635       1,084,712       1,086,380       1,085,285
wire on M5, M6, M7                 31,793, 26,604  31,754, 26,597  31,808, 26,631  31,798, 26,625
                                   and 841 um      and 837 um      and 841 um      and 841 um
power at TT (estimate)             58.61 mW        58.60 mW        58.61 mW        58.60 mW
leakage                            1.124 mW        1.124 mW        1.124 mW        1.124 mW
static IR drop (estimate)          0.51%           0.51%           0.51%           0.51%
routing markers                    0               2               0               0
DRC markers in judged rules        0               0               0               0
worst clock slew                   36.2 ps         35.9 ps         35.1 ps         34.9 ps
line and branch coverage           92.0%, 93.4%    92.0%, 93.3%    92.0%, 93.4%    92.0%, 93.3%
synthesis netlist cells            97,977          98,232          97,977          98,232
frozen: removed, added, moved,     n/a             159, 0, 0, 261  n/a             159, 0, 0, 264
rerouted
=================================  ==============  ==============  ==============  ==============

Run 37's worst setup path is the same at both levels
(``engine/refit/phase[12]`` to ``engine/refit/operand_c[14]``), and no
setup, hold, slew or capacitance swap was needed after the ECO. Its release
1.3 level differs from run 29's by the build's non-repeat (README, open
items): 24 cells went to SLVT in its swap stage, against 13 to 14 before.
M7 and above keep their wiring, and M5 and M6 lose the wires and vias of
two deleted nets.

CI time
=======

``.ci/run`` from a fresh clone of 8cde80c with an empty HOME took 1,492 s
on the idle machine, over its aim of 20 minutes. Its longest chain is the
flow's: synthesis, floorplan, power grid, global placement, the floorplan
checks and the early sign-off run. The function checks, the mutants among
them, and the ECO's benches run beside it under ``make -j3``. Synthesis
took 558 to 612 s in CI runs and 206 to 304 s in serial builds.

.. From the CI logs of runs from fresh clones (elapsed lines of each stage)
   and from the platform's logs of synthesis in the clone's
   build/agadir_cpm/orfs/logs/asap7/agadir_cpm/base, with file times of
   the results beside them; the trial below ran in a scratch folder.

The platform's synthesis log showed 255 s for Yosys, against 558 s for the
stage, and its ``mem.json``, which Yosys writes 10 to 17 s after it starts,
came 290 s after the first step's end (17 s in the serial build). The
platform's Makefile names ``1_2_yosys.v`` and ``1_2_yosys.sdc`` as the two
targets of one plain rule, so a parallel make runs that rule once for each.
Under CI's ``make -j3`` the platform's make inherits the job server: once
a job slot came free, some 280 s in, it started a second synthesis into
the same files, and the stage waited for both (the log kept is the
second's, since each run writes it anew). A
trial with two 20 s sleeps beside the platform's make under ``make -j3``
started a second Yosys when the sleeps ended; with ``-j1`` on the
platform's make there was only one. Both calls of the platform's make
(the released synthesis and the ECO's) now run with ``-j1``; a serial
build runs the rule once as before. The function checks and the ECO's
benches also run at the lowest priority (``nice -n 19``), so that the flow's
stages keep their cores.

At 837418a, from a fresh clone with an empty HOME, while run 34's own
global placement shared the machine, CI passed in 1,107 s: synthesis 263 s,
power grid 70 s, global placement 602 s (452 s in run 29's serial
build), the early run 106 s; the function checks ended at 303 s.

CI on fe33b69 (the same parts as 837418a) passed in 1,323 s. A trial of
that layout from a fresh clone with an empty HOME, beside run 36, took
1,238 s: the model checks about 60 s first, synthesis 305 s, power grid
92 s, global placement 652 s, the early run 112 s after the function checks
and the flow had both ended (the function checks at 13 min). Global
placement at 8 threads took 634 s in the same conditions, so more threads
do not shorten the chain. Since 5891539 one make runs every part side by
side (``-j5``): the model checks leave the chain, the early run starts as
soon as global placement ends, and the function checks run at 8 jobs, so
that they, the flow's 4 threads and the ECO benches' 2 fit the 15 cores.
From a fresh clone of 5891539 with an empty HOME, beside run 37's placement
and clock-tree stages, CI passed in 983 s: synthesis 286 s, power grid
83 s, global placement 527 s, the early run 81 s; the function checks
ended after 6.5 min. From a fresh clone of e313318 (the same parts) with an
empty HOME on the idle machine, CI passed in 744 s: synthesis 195 s, power
grid 49 s, global placement 423 s, the early run 73 s; the function checks
ended after 5 min.

Failed or unchecked
===================

* Routing of ECO 1: 8 markers in run 31, 2 in run 33 (the pending row
  until 0e60968), 6 and a short in run 34, none in run 37. The cause, the
  router not holding corner spacing against special wiring, is read from
  its results only. The route in passes depends on the markers that the
  router's own check finds in the region of the change; a marker outside
  that region, or one between two routed nets that names no held net, ends
  the passes and is left to the sign-off's routing check. The fallback, a
  route of the whole block from its guides, was not built as a stage or
  run, so its time, memory and frozen figures are not known.
* The scratch route of run 33 stopped at its 20-iteration cap with 2
  markers of its own 22 nm rule, and took 16 min and 6.7 GB; the ECO stage
  took 19 min, at a peak of 20.1 GB in the router's check sessions.
* Run 31 is not one uninterrupted ``make signoff``: the detailed route ran
  twice (the first stopped by the kernel), the clone moved from ad86869 to
  7b44f11 between ``make final`` and ``make signoff``, and ``make
  eco1_synth`` ran at 4f09943. The stages of release 1.3 have the same
  inputs at all three commits. Run 33 changed the ECO's scripts on the same
  clone and ran only the ECO's level again. Run 34 is one uninterrupted
  ``make signoff`` from an empty build of 837418a, whose ECO scripts are
  97b8ece's, but its ECO level is not usable (LVS short). Run 37 is one
  ``make signoff`` from an empty build of 6261b44, with the sign-off run
  again at 0e60968 (the last item).
* The stage times of run 31 include the work that shared the machine with
  it (the trials of runs 30 and 32 and the ECO's synthesis); they are not
  set against run 29's.
* The trial sign-off of run 30 was stopped before its routing, DRC,
  gate-simulation and RTL checks, so the routing markers of the first form
  were first seen in run 31.
* Mutants: 25 of 30 at both levels, with the same draw and survivors
  (pending 'tool:' rows).
* The resynthesized patched RTL, the equivalence reference of the ECO level,
  has 98,232 cells against 97,977 for the frozen RTL with the same settings,
  though the patch only removes logic. A count of cells by type in the two
  netlists of run 31 shows the difference spread over the whole mix (NOR2x1
  R +269, AND2x2 R -206, XNOR2x2 R +126, 44 fewer DFFHQNx1 L), which points
  at ABC mapping the whole flat design again; not traced further.
* ``make handoff`` on run 31's first ECO views was stopped, and ran again
  on run 33's views (passed, 46 min under the load of the sign-off and a CI run).
* CI at 837418a passed in 1,107 s with run 34 beside it, and in 1,323 s at
  fe33b69; the layout of 5891539 passed in 983 s beside run 37 and in
  744 s on the idle machine at e313318 (section "CI time").
* ECO 1 on other rebuilds of release 1.3 (runs 34 and 37) found the same
  159 cell names, as on run 29's and run 31's databases. The route in
  passes was run on two rebuilds (run 36 on run 34's, run 37 on its own)
  and ended clean on both, with 10 and 3 nets released; a second machine
  was not tried.
* Run 37's first sign-off of the ECO level printed SIGNOFF FAIL on the
  stale pending row alone. Its verdicts of record come from the second
  sign-off at 0e60968 in the same build, in which no stage ran again, not
  from an empty build of 0e60968.
