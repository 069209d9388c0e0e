==============================
Agadir-CPM integration notes
==============================

.. sectnum::

Block
=====

Agadir-CPM is delivered as one flat hard block, ``agadir_cpm``, on ASAP7.
The modem carries one instance. It contains eight ``fakeram_256x64`` SRAM
macros and 104,382 standard cells (release 1.6, run 41), and it runs from a
983.04 MHz compute clock and a 245.76 MHz control clock. Its ports,
registers and transfer rules are given in *Agadir-CPM interface*, and its
function in *Agadir-CPM carrier-phase measurement*.

Release 1.6 is one flat level with no ECO stage. Its RTL carries the change
that ECO 1 made on the routed block of release 1.4 (*Run record 19: ECO 1,
the flip-flops behind unread outputs*), so the 44 flip-flops whose outputs
nothing read (``pick_delay[5:0]`` and ``pick_metric[31:0]`` of the peak
picker, ``fma_valid`` of the refit unit and the five-stage valid pipeline
of the refit unit's FMA instance) are no longer in the design. It also
mends the records crossing and the occasion event, so that records and
IRQ_STATUS events are kept through a compute reset alone (section 4, and
*Agadir-CPM carrier-phase measurement*, Crossings). The port list does not
change. The layout is built with the flow of release 1.5, which repairs
hold by class of endpoint and stitches the scan chains again by leaf net
after the clock tree (*Run record 20: hold repair by endpoint class,
release 1.5*), so the chains are not those of release 1.4 (section 6).
ECO 1's stage, its sign-off configuration and its hand-off targets are not
part of the build of release 1.6. They run with ``make signoff`` at the
commits of releases 1.4 (0e60968) and 1.5 (dee6493), from which those
releases are built (*Agadir-CPM runs*).

The block is not signed off. The figures below come from run 41, which
built release 1.6 with one ``make signoff`` from an empty build in a fresh
clone of 8adea26 and then ran ``make handoff`` (*Agadir-CPM runs*). Each
table names its run, and the figures of release 1.4 (run 37) stand beside
some of them for comparison. Figures that rest on the abstract SRAM model
are marked as estimates, because the model's timing view is typical only
and its power is a placeholder.

The sign-off of run 41 ended in SIGNOFF FAIL on two checks. The hold check
at FF misses by 0.4 ps on one path, from the port ``scan_in[1]`` to the
first flip-flop of chain 1, in both modes (section 5). The goals check
finds a die of 35,027 um2 against the 35,283 to 35,284 um2 that the
specification fixes, because the floorplan of run 41 derived the die again
from the smaller netlist (section 2). The mutants check is open, with 25 of 30
mutants of its full draw caught against 85%, and the five survivors (0,
19, 20, 22 and 23) are those of run 14. It is held as a 'tool:' row, since
the command's proof cannot settle the two clock-gate survivors on this
design (*Run record 13: swap-only setup round*). The draw on control logic
caught 16 of 20 against 70%, with two more proved equivalent. Every other
check passed or does not apply, the routing check among them with no
marker, short or open, and the project's own checks passed 7 of 7. The
worst setup slack is +20.9 ps at SS, on a path inside the residual updater
(``engine/update/phasor_slot_late`` to ``engine/update/product_q[14]``),
against +10.0 ps inside the refit unit in run 37. ``make handoff`` was
terminated while it wrote the constraints of the shift mode at FF, so run
41 has no timing models and no read-back of its views (section 8).

.. Verdict and checks from run 41, build/signoff/agadir_cpm.log and
   build/signoff/agadir_cpm/report.json (checks slack, goals, mutants and
   routing, item setup/func/SS of check slack, 0.020874 ns). Own checks
   from run 41, build/own_checks/summary.log. The hand-off's stop from the
   output of make handoff in run 41 ("handoff: sdc_shift_ff", then
   "make: *** [Makefile:385: handoff] Terminated") and the contents of
   build/handoff.

Run 41 builds the block from an empty build in a fresh clone of 8adea26.
Hold is repaired before detailed routing to the repair margins of section
5, and the block gets one
complete detailed route (145.3 min at 35.9 GB peak). Setup at SS closed on
the routed block with +20.9 ps, so the swap stage moved no cell to SLVT
(24 in run 37). SLVT cells make up 0.73% of the block (758 of 104,382, run
41, against 1,008 of 108,743 in run 37), against the 28% that the
specification allows. Every table carries a comment in the source that
names the script or report it comes from.

.. Build from the make output of run 41 (elapsed line of 5_2_droute,
   8720.13 s, 35871680 kB) and build/agadir_cpm/logs/5_swap.log
   ("setup WNS 20.9 ps at SS, 0 paths under 5 ps, 0 cells to SLVT").
   Cell and SLVT counts from run 41, build/own_checks/summary.log
   (slvt_share, 758 of 104382 cells). Run 37's figures from the notes of
   release 1.4.

Physical view
=============

Outline
-------

The outline is a 1.6:1 rectangle of 237.600 x 148.500 um (35,283.6 um2),
set at RTL freeze from the scanned netlist at 56% starting utilization and
held by the specification's die-area goal. In run 41 the floorplan script
still derived the die from the scanned netlist of the build. Release 1.6
has 11,575 flip-flops, 41 fewer than the base level of release 1.4, which
takes two rows off the core. The die of run 41 is therefore 0.864 um
narrower and 0.540 um lower than the fixed outline, which releases 1.4 and
1.5 kept, and the utilization at its floorplan is 56.21% (55.81% in run
37). The sign-off of run 41 fails on the goal (section 1). The floorplan
script now places the die at the fixed outline, with the core of 233.280 x
144.180 um, but no layout has been built with it yet, so the outline, pin
and supply tables below are those of run 41 and will change with the next
build (*Run record 21: records crossing under a compute reset, release
1.6*). The table below was written by ``flow/scripts/pin_table.tcl`` from
the final database of run 41. It and the three tables that follow were
compared line by line with those of run 37.

.. Written by flow/scripts/pin_table.tcl from the final database of run 41,
   with BUILD_DIR=build/agadir_cpm PIN_DB=final.odb
   openroad -no_init -exit flow/scripts/pin_table.tcl. Flip-flops and
   utilization from run 41, build/agadir_cpm/logs/2_floorplan.log
   ("11575 flops counted as scan flops", "utilization 56.21%") and
   build/own_checks/logs/check_floorplan.log. Goal from
   signoff/agadir_cpm.limits.toml (die_area_um2, 35283 to 35284). The
   fixed die from flow/scripts/floorplan.tcl as of cffff45, which run 41
   (8adea26) did not have.

========  ======================================
Item      Value
========  ======================================
die       236.736 x 147.960 um, origin at (0, 0)
core      232.416 x 143.640 um at (2.160, 2.160)
die area  35027.5 um2
macros    8, fakeram_256x64
========  ======================================

Signals route on M2 to M7, and the power grid takes M1, M2 and M5 to M9.
The kit has only V9 and the Pad layer above M9. The abstract LEF
(section 8) obstructs the whole outline on M1 to M9, apart from a strip of
1.795 um under the north edge that holds no pin or shape, as in run 37.
The LEF of run 41 was written but not read back (section 8).

.. Obstruction from the hand-off LEF of run 41, build/handoff/agadir_cpm.lef
   (OBS on M1 to M9 to y 146.165 on a 147.960 um die).

Signal pins
-----------

Every signal pin is a 0.084 um stub on the die edge, on M4 on the west and
east edges and on M5 on the south edge. The north edge has no pins. Positions
are pin centres along the edge, x from the south-west corner for the south
edge and y for the others. Bits of a bus are listed as one row when they stand
at an even pitch in bit order, bit 0 at the first position. The table below
was written by ``flow/scripts/pin_table.tcl`` from the final database of
run 41. Against run 37, the ``chan_`` pins stand 0.576 um lower and the
``meas_`` pins and ``scan_in[1]`` where they were. Every other pin of the
south edge stands 0.192 to 0.768 um further west, and ``rst_n`` and
``scan_out[4]`` have changed places.

.. Written by flow/scripts/pin_table.tcl from the final database of run 41
   (build/agadir_cpm/final.odb), compared pin by pin with run 37's table.

===================  ===  =====  =====  =============  ====================  ==========
Port                 Dir  Side   Layer  Shape (um)     Position (um)         Pitch (um)
===================  ===  =====  =====  =============  ====================  ==========
``chan_data[47:0]``  in   west   M4     0.084 x 0.024  y 67.260 to 71.772    0.096
``chan_ready``       out  west   M4     0.084 x 0.024  y 71.868
``chan_valid``       in   west   M4     0.084 x 0.024  y 71.964
``meas_data[63:0]``  out  east   M4     0.084 x 0.024  y 76.188 to 82.236    0.096
``meas_ready``       in   east   M4     0.084 x 0.024  y 82.332
``meas_valid``       out  east   M4     0.084 x 0.024  y 82.428
``scan_in[1]``       in   south  M5     0.024 x 0.084  x 4.188
``scan_out[1]``      out  south  M5     0.024 x 0.084  x 33.276
``scan_in[4:2]``     in   south  M5     0.024 x 0.084  x 37.404 to 103.836   33.216
``scan_out[2]``      out  south  M5     0.024 x 0.084  x 66.492
``scan_out[3]``      out  south  M5     0.024 x 0.084  x 99.708
``clk``              in   south  M5     0.024 x 0.084  x 115.452
``scan_out[4]``      out  south  M5     0.024 x 0.084  x 118.332
``rst_n``            in   south  M5     0.024 x 0.084  x 118.428
``ctrl_rst_n``       in   south  M5     0.024 x 0.084  x 128.412
``ctrl_clk``         in   south  M5     0.024 x 0.084  x 128.508
``reg_ack``          out  south  M5     0.024 x 0.084  x 128.604
``reg_addr[11:0]``   in   south  M5     0.024 x 0.084  x 128.700 to 129.756  0.096
``reg_irq``          out  south  M5     0.024 x 0.084  x 129.852
``reg_rdata[31:0]``  out  south  M5     0.024 x 0.084  x 129.948 to 132.924  0.096
``reg_req``          in   south  M5     0.024 x 0.084  x 133.020
``reg_wdata[31:0]``  in   south  M5     0.024 x 0.084  x 133.116 to 136.092  0.096
``reg_write``        in   south  M5     0.024 x 0.084  x 136.188
``scan_out[0]``      out  south  M5     0.024 x 0.084  x 136.284
``scan_en``          in   south  M5     0.024 x 0.084  x 136.380
``scan_in[0]``       in   south  M5     0.024 x 0.084  x 136.476
``scan_out[5]``      out  south  M5     0.024 x 0.084  x 137.052
``scan_in[5]``       in   south  M5     0.024 x 0.084  x 137.148
``scan_out[6]``      out  south  M5     0.024 x 0.084  x 170.172
``scan_in[6]``       in   south  M5     0.024 x 0.084  x 170.268
``scan_out[7]``      out  south  M5     0.024 x 0.084  x 203.388
``scan_in[7]``       in   south  M5     0.024 x 0.084  x 203.484
===================  ===  =====  =====  =============  ====================  ==========

The channel stream faces the PRS front end, which abuts the west edge, and
the measurement stream faces the positioning DSP to the east. Each scan pair
stands under the strip of the die that its chain covers, apart from chain 0,
which sits beside the register port.

Supply pins and power grid
--------------------------

The supply pins are the M9 straps of the block's grid. They run the full
core height, VDD and VSS interleaved 3.2 um apart. The tables below were
written by ``flow/scripts/pin_table.tcl`` from the final database of run
41. The first gives the pins, which stand where they stood in run 37 but
are 0.540 um shorter.

.. Written by flow/scripts/pin_table.tcl from the final database of run 41
   (build/agadir_cpm/final.odb), compared line by line with run 37's.

===  =====  ===  ======  ==========  ===========  =============  ==========
Net  Layer  Dir  Straps  Width (um)  Length (um)  First at (um)  Pitch (um)
===  =====  ===  ======  ==========  ===========  =============  ==========
VDD  M9     V    22      1.600       143.658      x 7.360        10.800
VSS  M9     V    22      1.600       143.658      x 4.160        10.800
===  =====  ===  ======  ==========  ===========  =============  ==========

The second lists the stripes of each layer on VDD, and equals that of run
37. VSS has the same stripes, offset, and each pitch is between stripes of
one net. A stripe over the macros lies within 3 um of a macro outline,
where the macro grid picks up the SRAM's M4 supply pins.

.. Written by flow/scripts/pin_table.tcl from the final database of run 41
   (build/agadir_cpm/final.odb).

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
below gives the drop that the sign-off of run 41 measured with ideal
supplies on the 22 M9 straps of each net. It rests on the SRAM model's
power and is an estimate. Run 37 gave 3.59 mV on VDD and 3.17 mV on VSS at
the same macro.

.. From run 41, build/signoff/agadir_cpm/report.json, check ir.

=====  ===========  =======  ==================================
Rail   Budget       Drop     Worst at
=====  ===========  =======  ==================================
VDD    3% (21 mV)   0.51%    3.58 mV, ``bank/g_macro[6].sram``
VSS    3% (21 mV)   0.45%    3.17 mV, ``bank/g_macro[6].sram``
=====  ===========  =======  ==================================

Both rails are within the budget. With the grid of run 11 (M5 and M6 at
10.8 um, M8 and M9 at 21.6 um, no M7) the drop was 14.7% on VDD.

Floorplan
---------

The picture below shows the final database of run 29, the release run of
release 1.3, and was not drawn again for release 1.6. It was drawn by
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
crossings lie in the south-east, near the register port. This holds for
the placement of run 41 as for that of run 29. The colours, and each unit's
share of run 41, are listed below, counted by the picture script on its
final database, with the counts of release 1.4 (run 37) beside them. The
unit counts differ from run 37 by at most 568 cells (the Kalman unit), and
the cells that are not in a unit, mostly hold and clock-tree buffers at the
top level, fall from 12,945 to 6,962 with the hold repair by class.

.. Counts by unit from the picture script's collect() on the final database
   of run 41 (build/agadir_cpm/final.odb, 104,382 cells, 8 macros, 401
   stripes), summed by unit in a short openroad -python session, with the
   share of the cells' area. Unit centres from the same session. Run 37's
   counts are those of the notes of release 1.4 (its ECO level). The
   picture was drawn from run 29's final.odb with PICTURE_DB=final.odb
   openroad -python -no_init -exit flow/scripts/floorplan_picture.py and
   copied to runs/floorplan.png.

=======  ====================  =======================================  ======  ==========  ======
Colour   Unit                  Instance prefix                          Cells   Cell area   Run 37
=======  ====================  =======================================  ======  ==========  ======
orange   ingest                ``ingest/``                              1,588   1.5%        1,512
purple   bank                  ``bank/``                                2,979   2.0%        2,932
red      lane bank             ``engine/lane_bank/``                    17,887  16.3%       17,646
yellow   peak picker           ``engine/peak/``                         8,198   7.8%        8,136
green    residual updater      ``engine/update/``                       12,513  11.2%       12,355
blue     refit unit            ``engine/refit/``                        18,176  17.9%       17,893
cyan     CORDIC                ``engine/cordic/``                       3,447   2.8%        3,420
olive    engine sequencer      ``engine/``, the rest                    1,513   1.4%        1,341
magenta  Kalman unit           ``kalman/``                              19,138  19.5%       18,570
brown    output queue          ``meas_fifo/``                           2,564   2.8%        2,559
teal     register block        ``regs/``                                5,034   5.5%        5,038
navy     crossings             ``snapshot_crossing/``,                  4,383   4.8%        4,396
                               ``records_crossing/``, reset
                               synchronizers
grey     others                hold, repair and clock-tree buffers      6,962   6.3%        12,945
=======  ====================  =======================================  ======  ==========  ======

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
the sign-off of run 41. Its trees reach 11,583 clock pins, and no mean
insertion delay differs by more than 2.6 ps from that of run 37.

.. From run 41, build/signoff/agadir_cpm/report.json: figures
   clock_arrival_*_func_*_ns, clock_skew_ns and clock_slew_ps, and the
   tree, port_skew and slew items of check clocks.

=====================================  ========  ========  ========
Figure                                 SS (ps)   TT (ps)   FF (ps)
=====================================  ========  ========  ========
``clk`` mean insertion delay           526.2     380.3     300.1
``clk`` spread at port registers       36.2      36.3      35.3
``ctrl_clk`` mean insertion delay      265.9     189.5     147.6
``ctrl_clk`` spread at port registers  5.4       2.2       4.2
=====================================  ========  ========  ========

The spread at the port registers is the largest distance of a register on a
port path from the mean, held within 5% of the period (50.9 ps for ``clk``).
For ``clk`` it lies at ``snapshot_crossing/holding_q[53]``, the first
flip-flop of chain 3, at every corner (32.8 ps at SS in run 37). The skew
of ``clk`` is 92.9 ps at SS (71.3 ps in run 37), and the worst clock-pin
slew is 29.6 ps at TT (34.9 ps in run 37). The shift mode uses the same
trees and gives the same figures.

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
because the compute side reports its own reset. Both resets together clear
the records and events that the compute side has not yet sent. A compute
reset alone keeps them, and they reach the register map within 2 us of its
end, so firmware that sees IRQ_STATUS[1] has every record and event from
before the reset. The behaviour of each reset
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

The sign-off of run 41 met every port budget at SS, TT and FF in both modes
but one. At FF the hold of ``scan_in[1]`` into the first flip-flop of chain
1 misses by 0.4 ps in both modes (below). The least functional port slack
at SS is +24.2 ps, on the setup of ``meas_ready`` (rising), in the flat
timing of the final views under the project's SDC (+19.3 ps in run 37). The
worst setup path of the block lies inside the residual updater, with +20.9
ps (section 1).

.. From run 41, build/handoff/reports/slack_func_ss_source.txt and
   slack_func_ff_source.txt, written by the SDC step of make handoff (flat
   timing of the final views under constraints/agadir_cpm_func.sdc), and
   build/signoff/agadir_cpm/report.json, check slack. The plain-SDC report
   (slack_func_ss_plain_sdc.txt) that gave run 37's figure was not written
   in run 41, since make handoff stopped before its read-back.

The flow repairs hold with margins beyond the SDC's own check. The final
views must keep 10 ps of hold slack at FF at every endpoint, and 20 ps at
every SRAM input (data, address and enables), because the hold time of the
real memory is not yet known. The slack counts the SDC's 8 ps hold
uncertainty, and sign-off judges it against zero.

Hold is repaired before detailed routing, on estimated wires, so each
repair adds the spread of the estimate against extraction to the final
margin. The spread is measured for each class of endpoint, on the global
route and the extraction of the routed block of run 38 (a rebuild of
release 1.4), with the global-route estimate on the platform's layer
values scaled to the extracted figures of the long nets (0.90 in
capacitance, 0.93 in resistance). A scan input is of the class
``scan_leaf`` when the flop that feeds it hangs on the same leaf net of
the clock tree, and ``scan_cross`` otherwise. The detailed route does not
repeat exactly from one machine to another, which moved the worst hold of
one routed database by 2.3 ps, and this is added to every class. Each
margin is the final one plus the 0.1% point of its class (the 1% point of
the SRAM inputs, which are too few for a 0.1% point) plus 2.3 ps, rounded
up, in ps (*Run record 20: hold repair by endpoint class, release 1.5*).

.. From runs/r20_release_1_5.rst (correlation by class of run 38) and
   flow/scripts/corners.tcl (hold_margins, sram_hold_extra).

===========  =====  =====================  ================  ======
Endpoints    Final  Estimate less extr.    Between machines  Repair
===========  =====  =====================  ================  ======
scan_leaf    10     4.69 (0.1% of 6,279)   2.3               17
scan_cross   10     8.93 (0.1% of 5,330)   2.3               22
data         10     9.55 (0.1% of 8,566)   2.3               22
SRAM inputs  20     10.87 (1% of 464)      2.3               34
===========  =====  =====================  ================  ======

The output ports take the data margin, since none lies within 45 ps of
it. A scan input fed from its own leaf has half the spread of the other
classes, because its clock arrives over the same leaf net as that of the
flop that feeds it, and its data net is a few microns long. The worst
SRAM input alone (13.3 ps) and the worst scan input across leaves
(19.5 ps) exceed their points.

The chains are stitched again after the clock tree, so that neighbours
share a leaf net wherever they can (10,191 of the 11,616 scan inputs in
run 39, on release 1.4's placement), and the stages repair the classes in
falling order of margin, with the hold checks of the lower scan classes
disabled while a higher one is repaired.

The clock-tree and scan-hold stages repair to these margins on the
placement estimate, and the global-route stage repairs the rest on the
scaled layers. After detailed routing the swap stage moves the cells of any
hold path still under 10 ps (20 ps at an SRAM input) one flavour slower,
where setup at SS keeps 2 ps through the cell, and touches no wire. A route
ECO (``make signoff ROUTE_ECO=1``) can add buffers on the routed block, but
routes the whole block again and is not part of the build. The worst hold
slack of each kind at FF is given below, from the flow's final report of
run 41, with that of run 37 (release 1.4). The figures at the SRAM inputs
rest on the typical-only SRAM view and are estimates.

.. From run 41, build/agadir_cpm/reports/final_func_fast_summary.txt and
   final_shift_fast_summary.txt, lines "hold WNS, SRAM inputs" and "hold
   WNS, other"; endpoints from final_func_fast_hold_endpoints.txt and
   final_func_fast_hold_paths.txt; swaps from build/agadir_cpm/logs/
   5_swap.log and reports/5_swap_list.txt, count under the margins from
   logs/5_swap_check_fast.log, ports from build/handoff/reports/
   slack_func_ff_source.txt. Run 37's figures from the notes of release
   1.4.

=====  ===========  ===========  ===========  ===========
Mode   Endpoints    Margin (ps)  Run 37 (ps)  Run 41 (ps)
=====  ===========  ===========  ===========  ===========
func   SRAM inputs  20           +29.7        +23.8
func   other        10           +14.3        -0.4
shift  SRAM inputs  20           +29.7        +23.8
shift  other        10           +14.3        -0.4
=====  ===========  ===========  ===========  ===========

The SRAM inputs keep their margin in run 41, and the other endpoints miss
theirs. Four endpoints lie under 10 ps at FF, and three of them are fed
from a port. The worst is the scan input of ``ingest/accepted_slots_q[6]``,
the first flip-flop of chain 1, from ``scan_in[1]``, with -0.4 ps. The scan
input of ``snapshot_crossing/holding_q[53]``, the first flip-flop of chain
3, keeps +1.2 ps from ``scan_in[3]``. ``ingest/beat_q[38]`` keeps +9.7 ps
from ``chan_data[38]``, and ``records_crossing/count_q[0]`` +8.8 ps from
``kalman/occasion_done``. The swap stage moved five cells of the output
queue one flavour slower and undid two more swaps that setup at SS could
not spare. The path from ``scan_in[1]`` cannot be slowed by a swap, since
its buffers are already of the slowest flavour, and a repair needs a cell
on the routed block (*Run record 21: records crossing under a compute
reset, release 1.6*). The sign-off judges hold against zero and fails on
this path in both modes (section 1). Until it is repaired, the top must
give ``scan_in[1]`` at least 0.4 ps of delay outside the block at FF,
against the 0 ps that the budget allows.

Test
====

Every flip-flop is an ``SDFH`` scan flip-flop on one of eight chains. Chain 0
runs on ``ctrl_clk`` and chains 1 to 7 on ``clk``, and no chain mixes clocks.
``scan_en`` high selects the scan input of every flip-flop, opens every clock
gate through its test enable and blocks the SRAM chip enables. The SRAMs are
not on the chains. The chains of the final netlist are listed below, as the
scan flush check among the own checks of run 41 traced and shifted them,
with the lengths and polarities of release 1.4 (run 37) beside them.

.. From run 41, build/scan_flush/agadir_cpm_final/chains.txt and flush.log
   (own checks, SCAN FLUSH PASS, 8 of 8 chains, 3,024 shift cycles); the
   floorplan and scan check (build/own_checks/logs/check_floorplan.log)
   gives the same lengths. Run 37's chains from the notes of release 1.4.

=====  ============  ==============  ===============  ======  ========  ===============
Chain  Clock         Input port      Output port      Flops   Polarity  Run 37
=====  ============  ==============  ===============  ======  ========  ===============
0      ``ctrl_clk``  ``scan_in[0]``  ``scan_out[0]``  1,215   inverted  1,214, true
1      ``clk``       ``scan_in[1]``  ``scan_out[1]``  1,480   true      1,457, inverted
2      ``clk``       ``scan_in[2]``  ``scan_out[2]``  1,480   true      1,477, inverted
3      ``clk``       ``scan_in[3]``  ``scan_out[3]``  1,480   true      1,486, true
4      ``clk``       ``scan_in[4]``  ``scan_out[4]``  1,480   true      1,480, true
5      ``clk``       ``scan_in[5]``  ``scan_out[5]``  1,480   true      1,486, true
6      ``clk``       ``scan_in[6]``  ``scan_out[6]``  1,480   true      1,486, true
7      ``clk``       ``scan_in[7]``  ``scan_out[7]``  1,480   true      1,486, true
=====  ============  ==============  ===============  ======  ========  ===============

Each ``SDFH`` stage inverts, and a true polarity means that ``scan_out[n]``
gives the bit shifted in at ``scan_in[n]`` exactly one chain length earlier,
not inverted. An inverted chain gives its complement. Chain 0 has an odd
number of stages, so its output is inverted. The chains of release 1.6 are
stitched from its own placement and leaf nets, so a tester set up for
release 1.4 must take the new order, lengths and polarities of every
chain. A full load takes 1,480 shift cycles, 14.8 us at 100 MHz. The flush
check shifts with both resets released.

Power
=====

The power below was measured by the sign-off of run 41 at TT on the
sustained workload of the testbench (three base stations per occasion,
224.4 us), in the functional mode, with that of run 37 beside it. Most of
it is in the eight SRAM models, whose power comes from their placeholder
Liberty view and the 3 mW per macro that the specification sets, so every
figure is an estimate. The activity comes from a simulation without cell
delays, so glitch power is not included. The slow and fast corners were not
measured. The power outside the SRAMs is 12.5 mW in run 41 against 12.4 mW
in run 37, although the block has 4,361 fewer cells. The leakage, with 758
SLVT cells, is 1.120 mW, against 1.124 mW with 1,008 in run 37.

.. From run 41, build/signoff/agadir_cpm/report.json, check power and
   figures *_power_mw, workload_ns and workload_energy_nj. Supply current
   is power_mw over 0.7 V. Run 37's column from the notes of release 1.4.

===============================  ==========  ==========
Item                             Run 37      Run 41
===============================  ==========  ==========
total                            58.6 mW     58.7 mW
SRAM macros (8)                  46.2 mW     46.2 mW
combinational cells              6.2 mW      6.3 mW
sequential cells                 3.4 mW      3.4 mW
clock network                    2.9 mW      2.8 mW
leakage, included above          1.1 mW      1.1 mW
supply current at 0.7 V          83.7 mA     83.9 mA
energy over the workload         13.15 uJ    13.17 uJ
===============================  ==========  ==========

Hand-off and open items
=======================

The views below are written from the final database. The final stage,
which ``make signoff`` runs, writes the layout, DEF, netlist and parasitics
into ``build/agadir_cpm``, and ``make handoff`` copies them into
``build/handoff`` with the abstract LEF, the timing models and the SDCs by
mode and corner, and reads each view back (*Run record 9: hand-off views*).

===============================  ==================================================  ===============
View                             File                                                Written by
===============================  ==================================================  ===============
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
===============================  ==================================================  ===============

In run 41, ``make handoff`` copied the layout, netlist and parasitics,
wrote the abstract LEF and the SDCs of the functional mode at SS and FF and
of the shift mode at SS, and was terminated while it wrote the SDC of the
shift mode at FF. No view was read back, no timing model was written and
no arc was compared with flat timing, so release 1.6 has no hand-off that
has passed. The figures of release 1.4's views (run 37) are given in *Run
record 19: ECO 1, the flip-flops behind unread outputs*, and do not stand
for the views of release 1.6.

.. From run 41, the output of make handoff (last line "make: ***
   [Makefile:385: handoff] Terminated" after "handoff: sdc_shift_ff") and
   build/handoff (agadir_cpm.gds, .lef, .v and .spef, sdc/ with
   agadir_cpm_func_ss.sdc, agadir_cpm_func_ff.sdc and
   agadir_cpm_shift_ss.sdc, reports/ with the slack_*_source.txt files
   alone, no read-back report, no .lib).

The kit has no layout for ``fakeram_256x64``, so the GDS holds its eight
instances as empty cells, which the real memory's layout must replace.

The SDCs by mode and corner give every port delay as a number from the
clock edge at the clock port, so that a plain STA session reads them. They
also give ``rst_n`` and ``ctrl_rst_n`` a zero input delay on their own
clocks, so that the ``set_max_delay`` bound of each reset applies from its
pin. ``make handoff`` reads the hand-off netlist and SPEF with the kit's
Liberty under them and fails if ``check_setup -verbose`` in OpenSTA reports
an unclocked register, an unconstrained endpoint or an input without a
delay in either mode at SS or FF, beyond the items listed in
``flow/scripts/handoff_unconstrained.txt``, which is empty, or if a listed
item no longer occurs.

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
must time the flat views under its own drivers. The transitions at the
ends of the range are measured by ``make handoff`` and were not measured
in run 41.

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
table. The driver's own delay is counted in the clock arrival of both
timings. The corrected models are timed again at the four corners, and
``make handoff`` fails on any arc where the model gives more slack than the
flat design. One value for the whole range costs margin at the other end,
so the models are pessimistic at the SDC's drive.

The port budgets of section 5 are counted from the mean insertion delay at
the SDC's drive. A sharper clock edge shortens that delay, and the flat
design can then miss the numbers of the plain SDC, as the setup of
``meas_ready`` did in release 1.4. The models follow this, so a top that times the block
through them sees the same. A top that drives the clocks near the sharp end
of the range must balance its tree against the block's insertion delay at
its own drive. Run 41 did not measure the shortfall.

The shift model's setup arc of ``scan_en`` against ``clk`` carries far
more pessimism than the others, since its one setup value must also hold the
``set_max_delay`` bound from the ``ctrl_clk`` budget of ``scan_en``, which
ignores clock latency, so it cannot take off the latency of the SRAM clock
pins. The flat design of run 41 keeps 5,985 ps of setup slack on
``scan_en`` at SS in the shift mode, an estimate, since the path ends at an
SRAM chip enable. The setup values of the resets are taken under their
``set_max_delay`` bound.

.. Shift-mode slack from run 41, build/signoff/agadir_cpm/report.json,
   item setup/shift/SS of check slack (5.9853 ns, scan_en to
   bank/g_macro[4].sram/macro/ce_in).

The items that are still open are listed below, each with its latest
figure.

.. From run 41: hold from build/signoff/agadir_cpm/report.json, check
   slack; die area from its check goals; mutants and DRC sample from
   build/signoff/agadir_cpm.log (checks mutants and drc); hand-off from the
   output of make handoff and build/handoff.

=================================  ==================================================  =======
Item                               Figure and effect on integration                    Run
=================================  ==================================================  =======
hold at FF                         -0.4 ps from ``scan_in[1]`` to the first            41
                                   flip-flop of chain 1, in both modes. The top
                                   gives ``scan_in[1]`` at least 0.4 ps of delay
                                   outside the block until it is repaired.
die area                           35,027 um2 against the 35,283 to 35,284 um2 of      41
                                   the outline fixed at RTL freeze. The die is
                                   0.864 um narrower and 0.540 um lower than in
                                   release 1.4, and the pins have moved
                                   (section 2). The floorplan script now keeps
                                   the fixed outline, not yet used by a layout
                                   run.
hand-off                           ``make handoff`` terminated after three of the      41
                                   four SDCs. No view read back, and no timing
                                   model written or compared with flat timing.
mutants                            25 of 30 caught, against 85%, held as a fault of    41
                                   the command. The five survivors are those of
                                   run 14, and none changes a port.
DRC sample                         the kit deck ran on 72 of the die's 360 windows,    41
                                   with no marker in a judged rule. The other
                                   windows were not checked.
port budgets at a sharp clock      with ``BUFx16f_ASAP7_75t_R`` on the clocks the      41
                                   insertion delay falls and the flat design
                                   can miss the plain SDC's ``meas_ready`` budget.
                                   Not measured in run 41, since the hand-off
                                   stopped. The top balances against the delay
                                   at its own drive.
SRAM model                         ``fakeram_256x64`` is an abstract model, so every   n/a
                                   figure through the SRAMs is an estimate
=================================  ==================================================  =======

Not run for these notes: timing of the block within the chip, power and IR
drop at the slow and fast corners, DRC outside the 72 windows, the hand-off
steps after the SDC of the shift mode at SS, and any check of the picture
or the tables against the GDS.
