=========================================
Run record 6: clock trees and hold repair
=========================================

Run 7 built both clock trees on the placed database of run 6 (commit
17ea2e9, rebuilt from synthesis), repaired setup and hold at the slow and
fast corners, and then repaired hold on the shift paths against the shift
SDC. The stages ran on ten threads.

Trees
=====

The tree builder balanced ``clk`` across the unit clock gates, which
sit one or two deep, and built a small ``ctrl_clk`` tree over the register
block. The eight SRAM clock pins
were taken off before the build and hung afterwards on a buffer of their
own, fed from the net above the nearest leaf buffer (5.5 to 22.8 um away).
Clock wires were estimated on M5 (``set_wire_rc -clock -layer M5``).

Repair
======

With the port budgets re-read from the built tree, the tree step left
900 setup misses and 3,521 hold misses::

    worst slack max -81.97
    worst slack min -92.27
    [INFO RSZ-0032] Inserted 6409 hold buffers.
    worst slack max 11.71
    worst slack min 1.51

Setup repair resized 98 cells (91 of them to SLVT) and added 5 buffers.
The worst hold miss, and the last one repaired, were scan inputs
(``engine/state[0]`` at -92.3 ps, ``engine/update/write_addr[3]``). The
chains are stitched by location, so neighbours often hang on different
clock-gate branches, whose arrivals differ at the fast corner because the
tree is balanced at the slow one. The 6,409 hold buffers add 2.4% to the
cell area. Stitching each chain within one gate branch first should remove
most of them; that change is left for the closure pass.

The functional SDC holds ``scan_en`` low, so the new stage
``scan_hold.tcl`` times the same database against the shift SDC. Its worst
hold was the SRAM data pin ``bank/g_macro[6].sram/macro/wd_in[37]`` at
+1.5 ps, and 16 buffers brought it to +5.0 ps.

The table compares the stages.

==========================  ==========  ==========  ============
Figure                      Placed      After tree  After repair
==========================  ==========  ==========  ============
setup WNS, slow (ps)        -4.4        -82.0       +11.7
hold WNS, fast (ps)         n/m         -92.3       +1.5
shift hold WNS (ps)         n/m         n/m         +5.0
==========================  ==========  ==========  ============

Timing here is on placement estimates with the SRAM's
typical view derated by 10%, so the SRAM figures are estimates. Not run at
this stage: routing, extraction, sign-off.

Hold buffer counts
==================

The hold-buffer figures in this record are the RSZ-0032 lines of the stage
logs. That line need not give every buffer that a stage adds: in run 38
the clock-tree stage's line gave 2,460 where its database held 10,747
hold buffers (*Run record 20: hold repair by endpoint class, release
1.5*). The databases of this record were not counted.
