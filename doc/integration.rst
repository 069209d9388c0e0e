==============================
Agadir-CPM integration notes
==============================

.. sectnum::

Block
=====

Agadir-CPM is delivered as one flat hard block, ``agadir_cpm``, on ASAP7.
The modem carries one instance. It contains eight ``fakeram_256x64`` SRAM
macros and 108,901 standard cells (run 29), and it runs from a 983.04 MHz
compute clock and a 245.76 MHz control clock. Its ports, registers and
transfer rules are given in *Agadir-CPM interface*, and its function in
*Agadir-CPM carrier-phase measurement*.

The block is not signed off. The figures below come from the final database
of run 29, the release run of release 1.3, from the views written with it,
and from the sign-off of run 29, which checked those views (*Agadir-CPM
runs*). Its verdict is OPEN. The mutants check is open, with 25 of 30
mutants caught against 85%, and the five survivors are those of run 16. It
is held as a 'tool:' row, since the command's proof cannot settle the two
clock-gate survivors on this design (*Run record 13: swap-only setup
round*). Every other check passed or does not apply, and the worst setup
slack is +12.1 ps at SS (+7.4 ps in run 27, +11.6 ps in run 22). Each
table names its run.
Figures that rest on the abstract SRAM model are marked as estimates,
because the model's timing view is typical only and its power is a
placeholder.

Run 29 is one ``make signoff`` from an empty build in a fresh clone of the
release commit, with the flow of *Run record 17: one detailed route,
release 1.3* and the order of work of *Run record 18: build time of release
1.3*. Hold is repaired before detailed routing to the margins of
section 5 plus the spread of the estimate against extraction, the block is
routed once, and the swap stage closes setup on the routed block by moving
14 cells to SLVT. No hold swap and no route ECO was needed. The RTL, the
outline, the pins, the power grid and the placement are those of runs 18,
22 and 27, and the clock trees are built by the same script. SLVT cells make
up 0.92% of the block (998 of 108,901, run 29), against the 28% that the
specification allows. Every table carries a comment in the source that
names the script or report it comes from.

Physical view
=============

Outline
-------

The die is the exact 1.6:1 rectangle that the scanned netlist gives at 56%
starting utilization (55.81% at the floorplan of runs 18, 22, 27 and 29, 55.82%
in run 16). The table below was written by ``flow/scripts/pin_table.tcl``
from the final database of run 29. It and the three tables that follow are
equal to those of runs 16, 18, 22 and 27, written by the same script and
compared line by line.

.. Written by flow/scripts/pin_table.tcl from the final database of run 29
   (/var/cache/agadir_r29/agadir_cpm/final.odb). The four tables of this
   script are pasted from its output, written by
   BUILD_DIR=/var/cache/agadir_r29/agadir_cpm PIN_DB=final.odb
   PIN_TABLE=/var/cache/agadir_t30/pin_table_r29.rst
   openroad -no_init -exit flow/scripts/pin_table.tcl; equal, but for its
   first line, to the same script's output on run 27's final.odb
   (/var/cache/agadir_r27/agadir_cpm/final.odb), which was itself equal to
   its output on runs 16, 18 and 22.

========  ======================================
Item      Value
========  ======================================
die       237.600 x 148.500 um, origin at (0, 0)
core      233.280 x 144.180 um at (2.160, 2.160)
die area  35283.6 um2
macros    8, fakeram_256x64
========  ======================================

Signals route on M2 to M7, and the power grid takes M1, M2 and M5 to M9.
The kit has only V9 and the Pad layer above M9. The abstract LEF
(section 8) obstructs the whole outline on M1 to M9, apart from a strip of
1.111 um under the north edge that holds no pin or shape (runs 18 and 22,
0.481 um in run 16).

Signal pins
-----------

Every signal pin is a 0.084 um stub on the die edge, on M4 on the west and
east edges and on M5 on the south edge. The north edge has no pins. Positions
are pin centres along the edge, x from the south-west corner for the south
edge and y for the others. Bits of a bus are listed as one row when they stand
at an even pitch in bit order, bit 0 at the first position. The table below
was written by ``flow/scripts/pin_table.tcl`` from the final database of
run 29.

.. Written by flow/scripts/pin_table.tcl from the final database of run 29
   (/var/cache/agadir_r29/agadir_cpm/final.odb).

===================  ===  =====  =====  =============  ====================  ==========
Port                 Dir  Side   Layer  Shape (um)     Position (um)         Pitch (um)
===================  ===  =====  =====  =============  ====================  ==========
``chan_data[47:0]``  in   west   M4     0.084 x 0.024  y 67.836 to 72.348    0.096
``chan_ready``       out  west   M4     0.084 x 0.024  y 72.444
``chan_valid``       in   west   M4     0.084 x 0.024  y 72.540
``meas_data[63:0]``  out  east   M4     0.084 x 0.024  y 76.188 to 82.236    0.096
``meas_ready``       in   east   M4     0.084 x 0.024  y 82.332
``meas_valid``       out  east   M4     0.084 x 0.024  y 82.428
``scan_in[1]``       in   south  M5     0.024 x 0.084  x 4.188
``scan_out[1]``      out  south  M5     0.024 x 0.084  x 33.468
``scan_in[2]``       in   south  M5     0.024 x 0.084  x 37.500
``scan_out[2]``      out  south  M5     0.024 x 0.084  x 66.780
``scan_in[3]``       in   south  M5     0.024 x 0.084  x 70.812
``scan_out[3]``      out  south  M5     0.024 x 0.084  x 100.092
``scan_in[4]``       in   south  M5     0.024 x 0.084  x 104.220
``clk``              in   south  M5     0.024 x 0.084  x 115.836
``rst_n``            in   south  M5     0.024 x 0.084  x 118.716
``scan_out[4]``      out  south  M5     0.024 x 0.084  x 118.812
``ctrl_rst_n``       in   south  M5     0.024 x 0.084  x 128.892
``ctrl_clk``         in   south  M5     0.024 x 0.084  x 128.988
``reg_ack``          out  south  M5     0.024 x 0.084  x 129.084
``reg_addr[11:0]``   in   south  M5     0.024 x 0.084  x 129.180 to 130.236  0.096
``reg_irq``          out  south  M5     0.024 x 0.084  x 130.332
``reg_rdata[31:0]``  out  south  M5     0.024 x 0.084  x 130.428 to 133.404  0.096
``reg_req``          in   south  M5     0.024 x 0.084  x 133.500
``reg_wdata[31:0]``  in   south  M5     0.024 x 0.084  x 133.596 to 136.572  0.096
``reg_write``        in   south  M5     0.024 x 0.084  x 136.668
``scan_out[0]``      out  south  M5     0.024 x 0.084  x 136.764
``scan_en``          in   south  M5     0.024 x 0.084  x 136.860
``scan_in[0]``       in   south  M5     0.024 x 0.084  x 136.956
``scan_out[5]``      out  south  M5     0.024 x 0.084  x 137.532
``scan_in[5]``       in   south  M5     0.024 x 0.084  x 137.628
``scan_out[6]``      out  south  M5     0.024 x 0.084  x 170.844
``scan_in[6]``       in   south  M5     0.024 x 0.084  x 170.940
``scan_out[7]``      out  south  M5     0.024 x 0.084  x 204.156
``scan_in[7]``       in   south  M5     0.024 x 0.084  x 204.252
===================  ===  =====  =====  =============  ====================  ==========

The channel stream faces the PRS front end, which abuts the west edge, and
the measurement stream faces the positioning DSP to the east. Each scan pair
stands under the strip of the die that its chain covers, apart from chain 0,
which sits beside the register port.

Supply pins and power grid
--------------------------

The supply pins are the M9 straps of the block's grid. They run the full
core height, VDD and VSS interleaved 3.2 um apart. The tables below were
written by ``flow/scripts/pin_table.tcl`` from the final database of run 29.
The first gives the pins.

.. Written by flow/scripts/pin_table.tcl from the final database of run 29
   (/var/cache/agadir_r29/agadir_cpm/final.odb).

===  =====  ===  ======  ==========  ===========  =============  ==========
Net  Layer  Dir  Straps  Width (um)  Length (um)  First at (um)  Pitch (um)
===  =====  ===  ======  ==========  ===========  =============  ==========
VDD  M9     V    22      1.600       144.198      x 7.360        10.800
VSS  M9     V    22      1.600       144.198      x 4.160        10.800
===  =====  ===  ======  ==========  ===========  =============  ==========

The second lists the stripes of each layer on VDD. VSS has the same stripes,
offset, and each pitch is between stripes of one net. A stripe over the
macros lies within 3 um of a macro outline, where the macro grid picks up the
SRAM's M4 supply pins.

.. Written by flow/scripts/pin_table.tcl from the final database of run 29
   (/var/cache/agadir_r29/agadir_cpm/final.odb).

=====  ===  ==========  ==========  ===========
Layer  Dir  Width (um)  Pitch (um)  Where
=====  ===  ==========  ==========  ===========
M1     H    0.018       0.540       core
M2     H    0.018       0.540       core
M5     V    0.120       2.976       core
M5     V    0.120       2.160       over macros
M6     H    0.288       5.400       core
M7     V    0.544       10.800      core
M8     H    1.600       10.800      core
M9     V    1.600       10.800      core
=====  ===  ==========  ==========  ===========

The supply is 0.7 V. The specification allows a static drop of 3% per rail,
21 mV, from the block's M9 pins to any cell or macro pin, with each SRAM
taken at 3 mW. The drop in the chip's own grid up to those pins comes on top
of it, so the chip's IR budget must leave the block its 21 mV. The table
below gives the drop that the sign-off of run 29 measured with ideal
supplies on the 22 M9 straps of each net. It rests on the SRAM model's
power and is an estimate. Runs 18, 22 and 27 gave the same figures, and run
16 3.58 mV on VDD and 3.17 mV on VSS at the same macro.

.. From /var/cache/agadir_r29/signoff/agadir_cpm/report.json (sign-off of
   run 29), check ir.

=====  ===========  =======  ==================================
Rail   Budget       Drop     Worst at
=====  ===========  =======  ==================================
VDD    3% (21 mV)   0.51%    3.59 mV, ``bank/g_macro[6].sram``
VSS    3% (21 mV)   0.45%    3.17 mV, ``bank/g_macro[6].sram``
=====  ===========  =======  ==================================

Both rails are within the budget. With the grid of run 11 (M5 and M6 at
10.8 um, M8 and M9 at 21.6 um, no M7) the drop was 14.7% on VDD.

Floorplan
---------

The picture below shows the final database of run 29. It was drawn by
``flow/scripts/floorplan_picture.py``, which colours every standard cell by
the top-level prefix of its instance name and lays the M5, M6, M8 and M9
supply stripes over the cells. The M7 straps are not drawn.

.. image:: ../runs/floorplan.png
   :width: 100%

The macros stand in two rows of four in the west half, with their pin edges
facing a shared channel. The centre band between the rows holds ingest, at
the ``chan_`` pins, and the residual updater. The lane bank lies east of the
north row, the peak picker and the refit unit in the middle of the die, and
CORDIC north-east of the refit unit. The Kalman unit takes the east part,
with the output queue at the ``meas_`` pins, and the register block and the
crossings lie in the south-east, near the register port. The colours, and
each unit's share of the run 29 database, are listed below, from the legend
of run 29's picture. Against run 22 the hold buffers placed before routing
add 8,360 cells to the others, which are named at the top level, and no
unit moves by more than 260 cells. Against run 27 only the refit unit
differs, by one cell.

.. From the legend of run 29's picture, drawn by
   BUILD_DIR=/var/cache/agadir_r29/agadir_cpm PICTURE_DB=final.odb
   PICTURE=/var/cache/agadir_t30/floorplan.png
   openroad -python -no_init -exit flow/scripts/floorplan_picture.py
   (108,901 cells, 8 macros, 403 stripes), and copied to runs/floorplan.png.
   Counts by unit from the picture script's collect() on runs 27 and 29
   (/var/cache/agadir_t30/legend.py), run 22's from the same on its
   final.odb in the earlier session.

=======  ====================  =======================================  ======  ==========
Colour   Unit                  Instance prefix                          Cells   Cell area
=======  ====================  =======================================  ======  ==========
orange   ingest                ``ingest/``                              1,512   1.5%
purple   bank                  ``bank/``                                2,932   1.9%
red      lane bank             ``engine/lane_bank/``                    17,646  15.8%
yellow   peak picker           ``engine/peak/``                         8,278   7.7%
green    residual updater      ``engine/update/``                       12,355  10.8%
blue     refit unit            ``engine/refit/``                        17,907  17.3%
cyan     CORDIC                ``engine/cordic/``                       3,420   2.8%
olive    engine sequencer      ``engine/``, the rest                    1,341   1.3%
magenta  Kalman unit           ``kalman/``                              18,570  18.9%
brown    output queue          ``meas_fifo/``                           2,559   2.7%
teal     register block        ``regs/``                                5,038   5.3%
navy     crossings             ``snapshot_crossing/``,                  4,396   4.6%
                               ``records_crossing/``, reset
                               synchronizers
grey     others                hold, repair and clock-tree buffers      12,947  9.3%
=======  ====================  =======================================  ======  ==========

Taps and fillers are not drawn. The M1 and M2 rails are left out, since
they would cover every row.

Clocks
======

Both clocks enter on the south edge and are asynchronous to each other, and
both must run while either reset is asserted. The clocks of each mode are
listed below, with the uncertainty that the block is checked with.

============  =====  ==========  ===========  ==================  =================
Clock         Mode   Frequency   Period (ps)  Setup uncert. (ps)  Hold uncert. (ps)
============  =====  ==========  ===========  ==================  =================
``clk``       func   983.04 MHz  1,017.253    30                  8
``ctrl_clk``  func   245.76 MHz  4,069.011    120                 8
both          shift  100 MHz     10,000       30                  8
============  =====  ==========  ===========  ==================  =================

``clk`` is built as one tree from the die centre, with a clock gate in each
unit. The SRAM clock pins hang on a buffer of their own from the nearest leaf
net. ``ctrl_clk`` has a small tree over the register block. The insertion
delay at each corner is given below. The mean is taken over the
register clock pins, midway between the early and late arrival, and is the
reference edge of the port budgets (section 5). The figures are those of
the sign-off of run 29. Its trees were built by the same script as those of
runs 18, 22 and 27, and the hold buffers added before routing load them a
little more; no insertion delay moves by more than 4.5 ps against run 22,
nor by more than 0.4 ps against run 27.

.. From /var/cache/agadir_r29/signoff/agadir_cpm/report.json (sign-off of
   run 29): figures clock_arrival_*_func_*_ns, clock_skew_ns and
   clock_slew_ps, and the port_skew items of check clocks. Run 22's figures
   from /var/cache/agadir_r20/signoff/agadir_cpm/report.json.

=====================================  ========  ========  ========
Figure                                 SS (ps)   TT (ps)   FF (ps)
=====================================  ========  ========  ========
``clk`` mean insertion delay           523.5     377.2     297.0
``clk`` spread at port registers       33.4      27.6      24.2
``ctrl_clk`` mean insertion delay      265.8     189.2     147.2
``ctrl_clk`` spread at port registers  8.5       4.8       3.2
=====================================  ========  ========  ========

The spread at the port registers is the largest distance of a register on a
port path from the mean, held within 5% of the period (50.9 ps for ``clk``).
The skew of ``clk`` is 73.2 ps at SS (73.1 ps in run 27, 80.9 ps in run
22), and the worst clock-pin slew is 36.2 ps at TT. The shift mode uses the same trees and gives the same
figures.

Resets
======

``rst_n`` resets the compute domain and ``ctrl_rst_n`` the control domain.
Both are asynchronous, active low, and may be asserted and released in any
order and at any time relative to the clocks, because each passes a
two-stage synchronizer in its own domain. Each must be held low for at least
8 ``ctrl_clk`` cycles (32.6 ns, or 32 ``clk`` cycles), with both clocks
running. This covers the synchronizer and the return of both handshake
levels of each crossing through the other domain.

A reset takes effect at the third edge of its clock after the pin falls and
ends at the third or fourth edge after the pin rises. The ports of its domain
are held as listed below from that third edge to the end of the reset.

================  ==============================================  ===============================
Reset             Held during reset                               Not affected
================  ==============================================  ===============================
``rst_n``         ``chan_ready`` and ``meas_valid`` low           registers keep their values
``ctrl_rst_n``    ``reg_ack`` and ``reg_irq`` low, registers      compute side, which takes the
                  at their defaults                               defaults at its next occasion
================  ==============================================  ===============================

At power-up both resets should be asserted together and held for the
minimum length once both clocks run. After power-up IRQ_STATUS[1] reads 1,
because the compute side reports its own reset. The behaviour of each reset
alone, and in the first cycle after it, is given in the interface
specification, section 6.

Port timing
===========

Each port budget is the part of the clock period taken outside the block,
counted from the mean arrival of the port's clock at the block's registers
(section 3), not from the clock pin. The chip's clock tree must therefore
treat the ``clk`` and ``ctrl_clk`` pins as sinks with the mean insertion
delay of section 3, so that the neighbours' registers are clocked with the
block's. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with
5 fF, and the block is timed with 5% derates on cells and wires (10% on the
SRAM's typical view).

The functional budgets are listed below. The stream and register budgets are
the specification's, held in signoff/agadir_cpm.limits.toml. The scan budgets
are the project's (signoff/agadir_cpm.toml). The constraints are
constraints/agadir_cpm_func.sdc.

=======================================================  ============  ==========  ===========
Ports                                                    Clock         Input (ps)  Output (ps)
=======================================================  ============  ==========  ===========
``chan_valid``, ``chan_data``                            ``clk``       0 to 410
``chan_ready``                                           ``clk``                   0 to 410
``meas_ready``                                           ``clk``       0 to 510
``meas_valid``, ``meas_data``                            ``clk``                   0 to 510
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  ``ctrl_clk``  0 to 1,800
``reg_ack``, ``reg_rdata``, ``reg_irq``                  ``ctrl_clk``              0 to 1,800
``scan_in[0]``, ``scan_out[0]``                          ``ctrl_clk``  0 to 500    0 to 500
``scan_in[7:1]``, ``scan_out[7:1]``                      ``clk``       0 to 500    0 to 500
=======================================================  ============  ==========  ===========

"0 to 410" is the least and the greatest delay outside the block (the SDC's
``-min`` and ``-max``). ``scan_en`` is held at 0 in this mode. ``rst_n`` and
``ctrl_rst_n`` have no budget. The path from each pin to the first stage of
its synchronizer is bounded by one period of its own clock, and carries no
hold check.

In the shift mode (constraints/agadir_cpm_shift.sdc) the scan enable of
every flip-flop is held at 1 by case analysis on its SE pin. ``scan_en``
itself is timed as an input with 0 to 2,000 ps against both clocks, because
it reaches the clock gates of both domains and the SRAM chip enables. Every
other port has 0 to 2,000 ps on each side against its own clock:
``ctrl_clk`` for the register port, ``scan_in[0]`` and ``scan_out[0]``, and
``clk`` for the rest. Each reset path is bounded by 10,000 ps.

The sign-off of run 29 met every port budget at SS, TT and FF in both modes.
The least functional port slack at SS is +13.0 ps, on the setup of
``meas_ready`` (rising), from the flat timing of the hand-off build of run
29 at the SDC's drive (+8.2 ps in run 27). In run 22 it was +20.4 ps on
``chan_valid``, and ``meas_ready`` kept +24.2 ps.

The flow repairs hold with margins beyond the SDC's own check. The final
views must keep 10 ps of hold slack at FF at every endpoint, and 20 ps at
every SRAM input (data, address and enables), because the hold time of the
real memory is not yet known. The slack counts the SDC's 8 ps hold
uncertainty, and sign-off judges it against zero.

Hold is repaired before detailed routing, on estimated wires, so each
repair adds the spread of the estimate against extraction to the final
margin. The spread was measured on the global route and the extraction of
the routed block of run 22 (run 24) and again on those of run 25, with the
global-route estimate on the platform's layer values scaled to the
extracted figures of the long nets (0.90 in capacitance, 0.93 in
resistance). The detailed route does not repeat exactly from one machine to
another, which moved the worst hold of one routed database by 2.3 ps. The
margins are derived below, in ps (*Run record 17: one detailed route,
release 1.3*).

.. From runs/r17_release_1_3.rst (correlation tables of runs 24 and 25) and
   flow/scripts/corners.tcl (hold_margin, sram_hold_extra).

===========  =====  ==============================  ================  ======
Endpoints    Final  Estimate less extraction        Between machines  Repair
===========  =====  ==============================  ================  ======
other        10     9.2 (0.1% of 20,170, run 24)    2.3               22
SRAM inputs  20     9.0 (1% of 553, run 24)         2.3               34
===========  =====  ==============================  ================  ======

The SRAM inputs are too few for a 0.1% point, so their 1% point is taken
and the sum rounded up to 14 ps, which also covers the worst input alone
(12.5 ps in run 24). Run 25 gave 11.0 ps at 1% and 13.3 ps at the worst
SRAM input, and 8.75 and 10.9 ps for the other endpoints, within both
margins. The worst of the other endpoints in run 24 was 13.8 ps.

The clock-tree and scan-hold stages repair to these margins on the
placement estimate, and the global-route stage repairs the rest on the
scaled layers. After detailed routing the swap stage moves the cells of any
hold path still under 10 ps (20 ps at an SRAM input) one flavour slower,
where setup at SS keeps 2 ps through the cell, and touches no wire. A route
ECO (``make signoff ROUTE_ECO=1``) can add buffers on the routed block, but
routes the whole block again and is not part of the build. The worst hold
slack of each kind at FF is given below, from the flow's final report of
run 29. The figures at the SRAM inputs rest on the typical-only SRAM view
and are estimates.

.. From /var/cache/agadir_r29/agadir_cpm/reports/final_func_fast_summary.txt
   and final_shift_fast_summary.txt (final report of run 29), lines
   "hold WNS, SRAM inputs" and "hold WNS, other"; endpoints and counts from
   a session on run 29's final.odb and final.spef at FF under each mode SDC
   (/var/cache/agadir_t30/sramhold.tcl).

=====  ===========  ===========  ================
Mode   Endpoints    Margin (ps)  Slack at FF (ps)
=====  ===========  ===========  ================
func   SRAM inputs  20           +29.5
func   other        10           +13.6
shift  SRAM inputs  20           +29.5
shift  other        10           +13.6
=====  ===========  ===========  ================

Both margins are met in both modes, on the first route. The worst endpoint
is the D pin of ``records_crossing/status_dirty_q`` and the worst SRAM input
is ``wd_in[62]`` of ``bank/g_macro[0]``. No endpoint lies under 10 ps and no
SRAM input under 20 ps. The sign-off of run 29 gives the same worst hold
slack, +13.6 ps at FF, and judges it against zero. Run 27 met the margins
with +14.4 and +29.6 ps, and run 22 with +10.6 and +21.5 ps after an ECO
that routed the block a second time.

Test
====

Every flip-flop is an ``SDFH`` scan flip-flop on one of eight chains. Chain 0
runs on ``ctrl_clk`` and chains 1 to 7 on ``clk``, and no chain mixes clocks.
``scan_en`` high selects the scan input of every flip-flop, opens every clock
gate through its test enable and blocks the SRAM chip enables. The SRAMs are
not on the chains. The chains of the final netlist are listed below, as the
scan flush check among the own checks of run 29's sign-off traced and
shifted them. Ordering the chains by clock-gate branch left their lengths
as they were in run 11, and run 29's trace equals those of runs 16, 18, 22
and 27.

.. From /var/cache/agadir_r29/scan_flush/final/chains.txt and flush.log
   (own checks of the sign-off of run 29, SCAN FLUSH PASS, 8 of 8 chains),
   compared with /var/cache/agadir_r27/scan_flush/final/chains.txt of run 27
   and /var/cache/agadir_r20/scan_flush/final/chains.txt of run 22: no
   difference.

=====  ============  ==============  ===============  ======  ========
Chain  Clock         Input port      Output port      Flops   Polarity
=====  ============  ==============  ===============  ======  ========
0      ``ctrl_clk``  ``scan_in[0]``  ``scan_out[0]``  1,214   true
1      ``clk``       ``scan_in[1]``  ``scan_out[1]``  1,486   true
2      ``clk``       ``scan_in[2]``  ``scan_out[2]``  1,486   true
3      ``clk``       ``scan_in[3]``  ``scan_out[3]``  1,486   true
4      ``clk``       ``scan_in[4]``  ``scan_out[4]``  1,486   true
5      ``clk``       ``scan_in[5]``  ``scan_out[5]``  1,486   true
6      ``clk``       ``scan_in[6]``  ``scan_out[6]``  1,486   true
7      ``clk``       ``scan_in[7]``  ``scan_out[7]``  1,486   true
=====  ============  ==============  ===============  ======  ========

Each ``SDFH`` stage inverts, and a true polarity means that ``scan_out[n]``
gives the bit shifted in at ``scan_in[n]`` exactly one chain length earlier,
not inverted. A full load takes 1,486 shift cycles, 14.9 us at 100 MHz. The
flush check shifts with both resets released.

Power
=====

The power below was measured by the sign-off of run 29 at TT on the
sustained workload of the testbench (three base stations per occasion,
224.4 us), in the functional mode. Most of it is in the eight SRAM models,
whose power comes from their placeholder Liberty view and the 3 mW per macro
that the specification sets, so every figure is an estimate. The activity
comes from a simulation without cell delays, so glitch power is not
included. The slow and fast corners were not measured. The 8,000 hold
buffers that runs 27 and 29 have beyond run 22 add 0.1 mW of combinational
power. The leakage of run 29, with 998 SLVT cells, is 1.124 mW, as in run
27, against 1.127 mW in run 22 with 1,342.

.. From /var/cache/agadir_r29/signoff/agadir_cpm/report.json (sign-off of
   run 29), check power and figures *_power_mw, workload_ns and
   workload_energy_nj; run 22's from
   /var/cache/agadir_r20/signoff/agadir_cpm/report.json.

===============================  ==========
Item                             Value
===============================  ==========
total                            58.6 mW
SRAM macros (8)                  46.2 mW
combinational cells              6.2 mW
sequential cells                 3.4 mW
clock network                    2.9 mW
leakage, included above          1.1 mW
supply current at 0.7 V          83.7 mA
energy over the workload         13.15 uJ
===============================  ==========

Hand-off and open items
=======================

The views below are written from the final database. ``make final`` writes
the layout, DEF, netlist and parasitics, and ``make handoff`` copies them
into ``build/handoff`` with the abstract LEF, the timing models and the
SDCs by mode and corner, and reads each view back (*Run record 9: hand-off
views*). Run 27's views were built this way, and every hand-off view was
read back once.

===============================  ==================================================  ============
View                             File                                                Written by
===============================  ==================================================  ============
layout                           ``build/handoff/agadir_cpm.gds``                    make final
placed and routed DEF            ``build/agadir_cpm/final.def``                      make final
netlist                          ``build/handoff/agadir_cpm.v``                      make final
parasitics                       ``build/handoff/agadir_cpm.spef``                   make final
abstract LEF                     ``build/handoff/agadir_cpm.lef``                    make handoff
Liberty, functional, SS and FF   ``build/handoff/agadir_cpm_func_{ss,ff}.lib``       make handoff
Liberty for hold, functional     ``build/handoff/agadir_cpm_func_{ss,ff}_min.lib``   make handoff
Liberty, shift, SS and FF        ``build/handoff/agadir_cpm_shift_{ss,ff}.lib``      make handoff
Liberty for hold, shift          ``build/handoff/agadir_cpm_shift_{ss,ff}_min.lib``  make handoff
constraints by mode              ``constraints/agadir_cpm_{func,shift}.sdc``         repository
constraints by mode and corner   ``build/handoff/sdc/agadir_cpm_MODE_CC.sdc``        make handoff
===============================  ==================================================  ============

The kit has no layout for ``fakeram_256x64``, so the GDS holds its eight
instances as empty cells, which the real memory's layout must replace.

The SDCs by mode and corner give every port delay as a number from the
clock edge at the clock port, so that a plain STA session reads them. They
also give ``rst_n`` and ``ctrl_rst_n`` a zero input delay on their own
clocks, so that the ``set_max_delay`` bound of each reset applies from its
pin. With the hand-off netlist, SPEF and Liberty of the
kit, ``check_setup -verbose`` in OpenSTA then reports no unclocked
register, no unconstrained endpoint and no input without a delay, in both
modes at SS and FF (run 29). ``make handoff`` fails on any item that it
reports beyond those listed in ``flow/scripts/handoff_unconstrained.txt``,
which is empty, and on a listed item that no longer occurs.

Each mode has a Liberty model at SS and FF, written by OpenSTA from the
hand-off netlist and SPEF under the plain SDC of that mode and corner. A top
reads it with ``read_liberty -max`` and its early companion (``_min``),
which differs only in the clock-to-output tables, with
``read_liberty -min``. The setup and hold values carry the block's 5%
derates, and the top's own cell derate acts on the clock-to-output and
latency arcs. Each model is characterized at the slew that the SDC's
``BUFx2_ASAP7_75t_R`` driver gives at every input of the flat design,
``clk`` and ``ctrl_clk`` included.

The models hold over a range of drive, which is a requirement on the top.
Every input of the block, ``clk`` and ``ctrl_clk`` included, must be driven
with an edge no sharper than the one that ``BUFx16f_ASAP7_75t_R`` gives at
the port and no slower than the one that ``BUFx2_ASAP7_75t_R`` gives, each
with the SDC's 5 fF load on the port. The clocks and the data inputs may
lie anywhere in the range, independently of each other. A top outside it
must time the flat views under its own drivers. The table gives the
transitions at the ends of the range, in ps at the ports of the flat
design, from ``make handoff`` on the final views of run 29.

======  ============  ============  ============  ============  ============
Driver                BUFx16f_ASAP7_75t_R         BUFx2_ASAP7_75t_R
--------------------  --------------------------  --------------------------
Corner  Input         Rising        Falling       Rising        Falling
======  ============  ============  ============  ============  ============
SS      ``clk``       27.1          23.6          156.2         115.3
SS      ``ctrl_clk``  26.5          23.4          140.5         103.7
SS      data inputs   13.4 to 15.1  13.2 to 14.4  47.0 to 60.0  36.2 to 45.5
FF      ``clk``       11.8          10.8          69.4          59.4
FF      ``ctrl_clk``  12.3          11.3          63.4          54.3
FF      data inputs   6.9 to 7.7    6.6 to 7.3    20.3 to 25.9  17.7 to 22.4
======  ============  ============  ============  ============  ============

A model holds each arc as one setup or hold value, or one clock-to-output
table over load. In the block, a sharper clock edge speeds up the first
buffers of the tree, and a sharper data edge the first gate behind an input.
The written models are therefore optimistic somewhere in the range. Because
each arc depends on the edge at its own port and at its clock port,
``make handoff`` times every port arc (each port, setup and hold, rising
and falling, against each clock) at the four corners of the range:
``BUFx2_ASAP7_75t_R`` on every input, ``BUFx16f_ASAP7_75t_R`` on every
input, and ``BUFx16f_ASAP7_75t_R`` on the clocks alone or on the data
inputs alone. It times each arc in the flat design and through the model
in a wrapper, under the plain SDC with its drivers replaced. Each arc that
gives more slack through the model at any corner is moved by the largest
difference and 0.05 ps, in its setup or hold value or its clock-to-output
table. Before this step the functional model at SS was optimistic by up to
6.34 ps with ``BUFx2_ASAP7_75t_R`` on every input, 17.05 ps with
``BUFx16f_ASAP7_75t_R`` on every input, 17.67 ps with it on the clocks
alone and 11.06 ps on the data inputs alone (FF: 4.18, 6.45, 7.08 and
3.54 ps), in run 29. The driver's own delay is counted in the clock arrival
of both timings.

The corrected models are timed again at the four corners, and
``make handoff`` fails on any arc where the model gives more slack than the
flat design. The table gives the model's slack less the flat slack over all
arcs, in ps, with 5 fF loads, from ``make handoff`` on the final views of
run 29. A negative figure is pessimistic.

.. From the "model against flat" lines of make handoff in the release clone
   on the final views of run 29 (/var/cache/agadir_r29_handoff.log), with
   /var/cache/agadir_r29/handoff/reports/compare_summary.txt, and the
   correction logs in /var/cache/agadir_r29/handoff/logs.

=====  ======  =====  ====  =======  ========  =======  ========  =======  ========  =======  ========
Clock / data driver         BUFx2 / BUFx2      BUFx16f / BUFx16f  BUFx16f / BUFx2    BUFx2 / BUFx16f
--------------------------  -----------------  -----------------  -----------------  -----------------
Mode   Corner  Check  Arcs  Least    Greatest  Least    Greatest  Least    Greatest  Least    Greatest
=====  ======  =====  ====  =======  ========  =======  ========  =======  ========  =======  ========
func   SS      setup  428   -11.40   -0.05     -19.15   -8.73     -19.15   -0.04     -26.05   -1.19
func   SS      hold   424   -12.97   -7.42     -16.70   -0.04     -29.38   -0.04     -11.40   -0.05
func   FF      setup  428   -2.96    -0.05     -7.17    -3.81     -7.17    -0.05     -7.77    -0.80
func   FF      hold   424   -4.28    -2.08     -4.74    -0.05     -8.91    -0.05     -2.96    -0.05
shift  SS      setup  432   -237.61  -0.05     -304.31  -8.72     -290.30  -0.05     -251.62  -1.20
shift  SS      hold   428   -12.97   -7.42     -16.70   -0.04     -29.38   -0.04     -11.40   -0.05
shift  FF      setup  432   -164.14  -0.05     -191.24  -3.81     -186.57  -0.04     -168.82  -0.80
shift  FF      hold   428   -4.28    -2.08     -4.74    -0.05     -8.91    -0.05     -2.96    -0.05
=====  ======  =====  ====  =======  ========  =======  ========  =======  ========  =======  ========

One value for the whole range costs margin at the other end. At the SDC's
drive the functional models are now up to 12.97 ps pessimistic at SS and
4.28 ps at FF (run 29), against 2.40 and 2.63 ps in run 22, whose models were
corrected at that drive alone. Read by the same comparison, run 22's models
were optimistic at SS by up to 11.14 ps with ``BUFx16f_ASAP7_75t_R`` on the
clocks and 10.64 ps with it on the data inputs (2.92 and 1.77 ps at FF, run
23). Run 16's models, which took an ideal edge at every input, were
optimistic by up to 23.20 ps in setup and 10.81 ps in hold at SS at the
SDC's drive (run 17). A one-off check outside ``make handoff`` with
``BUFx4f_ASAP7_75t_R``, which gives 82.9 ps at ``clk`` at SS, on the clocks,
on the data inputs and on both, found no functional arc optimistic at SS or
FF on run 22's views (run 23). Other points inside the range were not
checked.

The port budgets of section 5 are counted from the mean insertion delay at
the SDC's drive. A sharper clock edge shortens that delay, and the flat
design then misses the numbers of the plain SDC: at SS the setup of
``meas_ready`` has -23.7 ps with ``BUFx16f_ASAP7_75t_R`` on every input and
-50.1 ps with it on the clocks alone (+13.0 ps at the SDC's drive, run 29;
-29.3, -54.8 and +8.2 ps in run 27).
The models follow this, so a top that times the block through them sees
the same. A top that drives the clocks near the sharp end of the range must
balance its tree against the block's insertion delay at its own drive.

Apart from one arc, no model is more than 29.4 ps pessimistic. The shift
model's setup arc of ``scan_en`` against ``clk`` is pessimistic by 237.6 ps
at SS and 164.1 ps at FF with ``BUFx2_ASAP7_75t_R`` drivers, and by up to
304.3 ps and 191.2 ps in the range. The flat design keeps 5,854 ps of slack
on it at SS (an estimate, since the path ends at an SRAM chip enable). Its one setup
value must also hold the ``set_max_delay`` bound from the ``ctrl_clk``
budget of ``scan_en``, which ignores clock latency, so it cannot take off
the latency of the SRAM clock pins. The setup values of the resets are taken
under their ``set_max_delay`` bound. Run 16's models kept the values as
written, with the clock latency taken off, which gave a top that times that
bound from the pin up to 499 ps of false slack at SS.

The items that are still open are listed below, each with its latest figure.
The static IR drop, the DRC markers in the power grid, the scan order and
the missing LEF and Liberty views, open in run 12, were closed by run 14.
The setup slack, 2.2 ps short at SS in run 14, was closed by the cell swaps
of run 16. The hold margins that release 1.1 set, 10 ps and 20 ps at the
SRAM inputs (section 5), were missed in run 18, met in run 22 after a second
route, and met in runs 27 and 29 on the first route.

=================================  ==================================================  =======
Item                               Figure and effect on integration                    Run
=================================  ==================================================  =======
mutants                            25 of 30 caught, against 85%, held as a fault of    29
                                   the command. The five survivors are those of
                                   run 12, and none changes a port.
DRC sample                         the kit deck ran on 72 of the die's 360 windows,    29
                                   with no marker in a judged rule. The other
                                   windows were not checked.
timing models                      no arc optimistic against flat timing at the        29
                                   four corners of the drive range, and at most
                                   29.4 ps pessimistic apart from ``scan_en`` in
                                   shift mode. A top outside the range times the
                                   flat views.
port budgets at a sharp clock      with ``BUFx16f_ASAP7_75t_R`` on the clocks the      29
                                   flat design misses the plain SDC's
                                   ``meas_ready`` budget by 50.1 ps at SS, since
                                   the insertion delay falls; the top balances
                                   against the delay at its own drive.
SRAM model                         ``fakeram_256x64`` is an abstract model, so every   n/a
                                   figure through the SRAMs is an estimate
=================================  ==================================================  =======

Not run for these notes: timing of the block within the chip, power and IR
drop at the slow and fast corners, DRC outside the 72 windows, and any check
of the picture or the tables against the GDS.
