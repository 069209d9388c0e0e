==============================
Run record 7: routing to GDS
==============================

Runs 8 and 9 took the database of run 7 through global routing with repair,
detailed routing on M2 to M7, fill and the final views (database, DEF,
netlist, SPEF and GDS). Both ran on ten threads from commit 43ededd; run 9
added the fill stage of commit e4071bf.

Global route
============

Global routing used the same layer adjustment of 0.25 as placement and found
no overflow, with M2 at 47% of its capacity. On global-route parasitics the
setup slack fell to -46.1 ps and the hold slack to -7.9 ps, and repair on
the routed estimates brought both back::

    [INFO RSZ-0051] Resized 306 instances: 28 up, 0 up match, 0 down, 278 VT
    [INFO RSZ-0032] Inserted 209 hold buffers.
    route: overflow 0, setup WNS 4.9 ps after global route

The gate in ``global_route.tcl`` lets detailed routing start only with no
overflow and setup within 50 ps.

Detailed route
==============

The router started from 29,701 violations after its first pass, mostly
end-of-line keep-outs on M2, and reached none after the sixth (53.6 minutes,
34 GB peak). Signal wiring is 528,372 um with 1,076,284 vias, almost all on
M2 to M4.

Run 8 stopped after routing, before the database was written::

    route: 0 violations after detailed routing
    [ERROR DPL-0050] No fillers found for RVTN.

The filler list held LVT fillers only, and each threshold voltage has its own
implant layer. The routed database is now written before fill, and
``fill.tcl`` offers the fillers of every flavour. Run 9 repeated the
detailed route with identical figures and placed the fillers.

The SRAM clock buffers, named in ``cts.tcl`` from the macros' escaped names,
kept their backslashes, and OpenSTA refused the SPEF::

    [ERROR STA-1670] build/agadir_cpm/final.spef line 10202, syntax error

The names are now cleaned before extraction. ``cts.tcl`` itself keeps the
old names, since changing it would rebuild every later stage.

Timing on extracted wires
=========================

The final report (``routed_*.txt``) times the extracted SPEF at both
corners. The table compares it with the global route's estimate.

==========================  ============  ==========
Figure                      Global route  Routed
==========================  ============  ==========
setup WNS, slow (ps)        +4.9          -1.4
setup TNS, slow (ps)        0.0           -1.6
hold WNS, fast (ps)         +5.0          -12.5
accumulate group (ps)       n/m           +245.9
==========================  ============  ==========

Two setup endpoints miss in the refit's operand registers
(``engine/refit/operand_a[30]`` at -1.4 ps, ``operand_c[10]`` at -0.2 ps).
Sign-off run 10 counts 176 hold endpoints under zero at the fast corner.
Of the twenty worst in the ``clk`` group of the final report, eighteen are
scan inputs and two data pins (``engine/update/gain_q_pass[55]`` at
-12.4 ps and ``gain_q_pass[48]``). The routed wires are faster than the
global router's estimate, which the hold margin of 5 ps did not cover. The
ECO stage that follows (``flow/scripts/eco.tcl``) is aimed at both kinds of
miss.

Timing figures use the SRAM's typical view derated by 10%, so the SRAM
paths are estimates.

Hold buffer counts
==================

The hold-buffer figures in this record are the RSZ-0032 lines of the stage
logs. That line need not give every buffer that a stage adds: in run 38
the clock-tree stage's line gave 2,460 where its database held 10,747
hold buffers (*Run record 20: hold repair by endpoint class, release
1.5*). The databases of this record were not counted.
