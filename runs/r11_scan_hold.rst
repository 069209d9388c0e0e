=====================================
Run record 11: scan order and hold
=====================================

Run 7 stitched the chains by location alone, in seven vertical strips. Most
neighbours in a chain then hung on different clock-gate branches, whose
arrivals differ by up to the tree's skew, and the direct QN to SI paths
between them missed hold at FF. The tree stage repaired them::

    [INFO RSZ-0046] Found 3521 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6409 hold buffers.

Sign-off runs 11 and 12 then closed hold at +0.2 ps at FF in both modes, on
an SRAM data pin (*estimate*, the SRAM has a typical view only), after an
ECO that repaired hold on the extracted wires with a 5 ps margin.

Fix
===

flow/scripts/global_place.tcl now groups the flops of each clock root by the
clock net at their pins before the tree is built, which is a clock gate's
output or the root itself (83 branches, from 24 to 1,149 flops). Each
branch is walked in bands across its own extent, alternately up and down,
and the branches follow one another west to east by their centre. The
ctrl_clk flops form chain 0 as before, and the clk flops are cut into
chains 1 to 7 of equal length. Synchronizer pairs stay together and no chain
ends on a first stage.

On the placement of run 12 the new order changes branch 81 times over the
eight chains against 4,651 times for the old one, for about 39 mm of chain
wire against 23 mm (measured with a copy of the ordering code on
build/agadir_cpm/3_place.odb).

The ECO stage (flow/scripts/eco.tcl) now repairs hold with a 10 ps margin on
the wires extracted from the routed database, in place of 5 ps. The scan
inputs keep an unconditional hold check in the Liberty with ``scan_en``
low, and the shift mode runs on the same trees, so the one pass serves both
modes.

cts.tcl now names each SRAM clock buffer and net after the macro without the
backslashes of its escaped name, which OpenSTA's SPEF reader refuses, and the
renaming in eco_extract.tcl is gone.

Figures
=======

The table compares the build of runs 7 and 8 with the closure run (run 14,
from an empty build of commit 7965ff2).

=====================================  =============  ==============
Figure                                 Runs 7 and 8   Run 14
=====================================  =============  ==============
hold endpoints before repair, tree     3,521          662
hold buffers at the tree stage         6,409          1,314
hold buffers at the shift-mode stage   16             11
hold buffers at global route           209            34
cells after global route               103,889        98,634
setup WNS after global route           +4.9 ps        +5.0 ps
=====================================  =============  ==============

Hold buffer counts
==================

The hold-buffer figures in this record are the RSZ-0032 lines of the stage
logs. That line need not give every buffer that a stage adds: in run 38
the clock-tree stage's line gave 2,460 where its database held 10,747
hold buffers (*Run record 20: hold repair by endpoint class, release
1.5*). The databases of this record were not counted.
