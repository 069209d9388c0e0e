=====================================
Run record 10: power grid and its DRC
=====================================

Sign-off runs 10 to 12 failed static IR drop and DRC on the first grid::

    fail ir: VDD 14.73% (103.1 mV), VSS 13.83% (96.8 mV), at most 3%
    worst  bank/g_macro[0].sram/macro  VDD  0.596914 V
    drc    50 M6.W.2, 10 V7.M7.EN.1

Cause
=====

The drop was almost all in the SRAMs' supply path. The eight macros draw
46.2 mW of the 58.5 mW (*estimate*, 2.78 mW of workload power each in
power/instances.tsv plus the 3 mW that the limits add), 8.25 mA each. The
core's M5 straps stood 10.8 um apart and stopped at each macro's halo, and
the only way down from M8 was a stacked via at each crossing of a core M5
strap with an M8 strap. The macros' own M5 straps joined the core's M6 but
had no stack to M8. Each SRAM's current therefore ran along M6 to the one
core M5 strap between the macro columns, at x = 24.25 um, and that 0.12 um
strap carried 3.8 mA at 3.86 ohm/um (the largest currents of
ir/VDD.current.csv of run 12).

The same stacks were the DRC markers: the stack from M5 to M8 lands pads of
the M8 strap's width (1.6 um) on M6 and M7, wider than M6.W.2 allows
(640 nm) and with the V7 cut as wide as the pad, which breaks V7.M7.EN.1.

Fix
===

The grid now has a strap layer at every layer from M5 to M9, each joined
only to the next, so no via stacks across a strap layer and every pad is
the width of its own strap. The sizes are derived in the specification
(Power grid): M5 at the kit's 2.976 um pitch, M6 at 5.4 um and over the
macros, new M7 straps of 0.544 um at 10.8 um, and M8 and M9 at 10.8 um in
place of 21.6 um. V6 and V8 arrays keep the cut pitches that the deck's
spacing rules need (0.078 and 0.114 um).

Trial grids
===========

Each trial grid was built on the placed database of run 12
(build/agadir_cpm/3_place.odb) in place of its own grid, and its drop
computed by OpenROAD's analyze_power_grid with the instance power of
sign-off run 12's workload (flow/scripts/ir_estimate.tcl). The placed
database has no clock tree, so 55.6 mW of the 58.5 mW is matched. The
resistances are the platform's, with M8 and M9 at M7's sheet resistance,
which is what the sign-off figures of run 12 show. The old grid (g0)
reproduces the sign-off figure, so the estimate was taken as a fair
judge of the others.

=====  ==========================================  ========  ========  ==============================
Grid   Straps (width/pitch, um)                    VDD       VSS       Worst place
=====  ==========================================  ========  ========  ==============================
g0     M5 0.12/10.8, M6 0.288/10.8, M8 and M9      14.71%    13.78%    SRAM 0 supply pins
       1.6/21.6, M5 to M8 stacks (run 12's grid)
g1     M5 0.12/10.8, M6 0.288/5.4, M7 0.544/10.8,  0.74%     0.78%     lane logic at the east edge
       M8 and M9 1.6/10.8                                              of the SRAM halo
g2     M5 0.12/2.976, otherwise as g1 (chosen)     0.51%     0.45%     SRAM 6 supply pins
g3     M5 0.12/5.4, M7 0.288/10.8, otherwise as    0.64%     0.94%     SRAM 6 supply pins
       g1
=====  ==========================================  ========  ========  ==============================

Each trial took about 100 s and 1.6 GB at two threads. g1 already meets the
limit, but its worst point is logic beside the SRAM halo, where the sparse
M5 leaves the rails long; g2 takes the kit's M5 pitch and leaves the SRAMs as
the worst point, at about a sixth of the limit. Global routing of run 12
used 4% of M5 and M6 and 0.1% of M7, so the extra straps cost little
routing; the closure run's global route gives the figure (run 14).

The chosen grid was also built on the scanned floorplan database alone,
streamed to GDS and checked with ``signoff run --only drc`` on that GDS
(its own configuration and output folder under build/). The deck found no
marker in any judged rule (``drc_violations`` 0) in the 72 windows of the
default draw, nor in the draws of --seed 2, 3 and 4 (72 windows each, 256
to 355 s at three or four threads). Markers of the five rules that
stock blocks also break are not judged, and the cell check failed as
expected, since that database has no placed cells.

The figures of the closure run, at the sign-off command, are in run record
12 and the run table (run 14).
