=====================================
Run record 8: sign-off and the ECO
=====================================

Run 10 ran ``make signoff SIGNOFF_ARGS=--record`` on the final views of run 9
(commit e4071bf, with the SPEF name fix that now stands in
``eco_extract.tcl``): every check of
``signoff run signoff/agadir_cpm.toml`` in modes ``func`` and ``shift`` at
the SS, TT and FF corners, then the project's own checks. The verdict::

    SIGNOFF FAIL agadir_cpm (not signed off): 23 passed; failed: ir, drc,
    slack, electrical; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

All five own checks passed: power-up, SLVT share (0.60%), floorplan,
accumulate slack (+245.9 ps) and the scan flush of all eight chains. The run
wrote runs/signoff.csv.

Passed
======

Lock, design, bench, coverage (92.0% of lines, 93.4% of branches), gatesim
(every run on the synthesized and the final netlist), size, equivalence of
the final netlist with the synthesized one, the RTL comparison, structure,
crossings, placement, macros, grid, routing (no marker, open or short), LVS
by tracing, parasitics, corners, clocks (skew 91 ps, latency 520 ps at SS),
SDC, constrained, exceptions, power (58.5 mW at TT, 46.2 mW of it in the
SRAM model) and the throughput goal.

Failed
======

Timing on the sign-off extraction agrees with the flow's final report::

    fail setup/func/SS: -0.001366 ns, engine/refit/phase[9]$_DFF_P_/QN to
      engine/refit/operand_a[30]$_DFF_P_/D; 2 of 23897 endpoints miss
    fail hold/func/FF: -0.012545 ns, kalman/bank_store[0].r_meas_q[4]$_DFF_P_/QN
      to engine/res_q_phase[2]$_DFFE_PP_/SI; 176 of 23889 endpoints miss
    fail slew/func/SS: 10 pins over; worst kalman/_15540_/A 0.3261 ns (at most 0.32)

The shift mode shows the same hold and slew misses. The worst path of each
mode and corner is in ``signoff_worst_paths.txt``.

The static drop is far over the limit::

    fail drop/VDD: 14.726 % (at most 3), 103 mV at bank/g_macro[0].sram/macro
    fail drop/VSS: 13.828 % (at most 3), 96.8 mV at bank/g_macro[4].sram/macro

The drop is worst at the SRAMs' supply pins, and 32,662 of 563,141
instance pins on VDD (fill included) lie below 97% of the supply, all west of
x = 111 um, around the macros. The core grid has M5 straps 10.8 um apart, so
the M2 rails carry each cell's current up to 5.4 um before a via reaches M5.
The cure is a denser grid: M5 and M6 straps at about 3 um pitch, and denser
straps over the macros. It changes the placement, so it belongs to the next
pass.

The kit's DRC deck finds 60 markers, all in the power grid::

    fail rule/M6.W.2: 50 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The DEF shows M6 patches (``DRCFILL``) and ``via6_7_120_1600`` vias at the
marked places: the stacks from M5 to M8 land pads of the M8 strap's width on
M6 and M7. The connection needs its own via definition or a narrower stack.

Open
====

Mutants stay at 25 of 30, as listed in signoff/pending.

ECO
===

The new stage ``eco.tcl`` works on the routed database of run 9, with
parasitics that ``eco_extract.tcl`` extracts in a session of its own, since
extraction drops the router's patches from the database it runs in. It first
moves the logic cells of each failing setup path to SLVT, which keeps every
footprint and wire. Three rounds swapped 42 cells in the refit and took the
worst setup slack from -1.4 to +8.8 ps. It then takes the fill out and, with
incremental global routing, repairs slew and hold::

    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO RSZ-0046] Found 616 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 547 hold buffers.
    eco: 2078 nets to route again

Detailed routing of the touched nets took 29 minutes and ended with no
violation. The first try of this run was killed by the kernel at 35 GB while
sign-off run 10 ran beside it, so the stage now runs alone.

Sign-off run 11 (``make signoff SIGNOFF_ARGS=--record``) on the new views,
with the same pending rows, renewed runs/signoff.csv and gave::

    SIGNOFF FAIL agadir_cpm (not signed off): 23 passed; failed: slack,
    electrical; open: mutants, ir, drc

Slack and electrical failed only because their pending rows no longer
covered a miss; both rows were then removed. The table compares the runs.

==========================  ==========  ==========
Figure                      Run 10      Run 11
==========================  ==========  ==========
setup WNS, func SS (ps)     -1.4        +9.2
hold WNS, func FF (ps)      -12.5       +0.2
hold WNS, shift FF (ps)     -12.5       +0.2
slew misses at SS           10          0
cells (no taps or fill)     103,889     104,438
SLVT share                  0.60%       0.63%
static IR drop, VDD         14.7%       14.7%
DRC markers                 60          60
power at TT (mW)            58.5        58.5
==========================  ==========  ==========

The worst hold path now ends on an SRAM data pin
(``ingest/ing_wdata[44]`` to ``bank/g_macro[0].sram/macro``), whose figure
rests on the SRAM's abstract view and is an estimate. All five own checks
pass again (accumulate +245.8 ps). IR drop and DRC are unchanged, since the
grid is unchanged.

Run 12 repeated ``make signoff`` on the same views, without ``--record``,
after the two rows had gone. Every stage reported its inputs unchanged, and
the figures matched runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN agadir_cpm (not signed off): 26 passed; open: mutants, ir,
    drc; not applicable: frozen, antenna, rebuilt, levels, faults

Hold buffer counts
==================

The hold-buffer figures in this record are the RSZ-0032 lines of the stage
logs. That line need not give every buffer that a stage adds: in run 38
the clock-tree stage's line gave 2,460 where its database held 10,747
hold buffers (*Run record 20: hold repair by endpoint class, release
1.5*). The databases of this record were not counted.
