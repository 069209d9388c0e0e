======================================
Run record 4: placement at three lanes
======================================

Run 6 took the three-lane netlist through the project's stages: floorplan,
scan replacement, power grid, timing-driven global placement with scan
stitching, and detailed placement with repair, all at four threads. Two runs
gave identical figures.

The outline came from the scanned netlist at 56% starting utilization: a die
of 237.600 x 148.500 um (exactly 1.6:1) around a core of 233.280 x
144.180 um, 55.82% at the floorplan. Global placement removed 12,363 ABC
buffers and timing-driven repair added buffers back; placement ended at
95,527 cells and 56.02% utilization, with 0.28% SLVT cells.

Only two endpoints miss, both in the picker's squarer (placed_worst_setup.txt)::

    engine/peak/multiply_rows[17] -> engine/peak/square[52]     -4.4 ps
    engine/peak/multiply_rows[17] -> engine/peak/square[48]     -0.8 ps

The accumulate group meets with 250.4 ps (placed_accumulate.txt), and
``ctrl_clk`` with 1,701.8 ps. The global router's estimate shows no overflow,
with M2 at 46% usage. The table below compares run 6 with run 3.

==================  ==========  ==========
Figure              Run 3       Run 6
==================  ==========  ==========
placed cells        136,546     95,527
WNS                 -7.7 ps     -4.4 ps
TNS                 -323.5 ps   -5.2 ps
utilization         56.24%      56.02%
overflow            0           0
==================  ==========  ==========

Not run: clock tree, hold repair, routing, DRC and IR drop. The timing is on
ideal clocks and estimated wires, and the SRAM figures rest on the abstract
``fakeram_256x64`` model, so they are estimates.
