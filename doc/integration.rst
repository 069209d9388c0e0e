==============================
Agadir-CPM integration notes
==============================

.. sectnum::

Block
=====

Agadir-CPM is delivered as one flat hard block, ``agadir_cpm``, on ASAP7.
The modem carries one instance. It contains eight ``fakeram_256x64`` SRAM
macros and 108,743 standard cells (release 1.4, run 37), and it runs from a
983.04 MHz compute clock and a 245.76 MHz control clock. Its ports,
registers and transfer rules are given in *Agadir-CPM interface*, and its
function in *Agadir-CPM carrier-phase measurement*.

The block is not signed off. The figures below come from run 37, which
built release 1.3 from an empty build, applied ECO 1 to its final database
to make release 1.4, and signed off both levels with one ``make signoff``.
The hand-off views were then written from the final database of the ECO
level (*Agadir-CPM runs*). Each table names its run, and a figure that run
37 did not measure names the run it comes from. Figures that rest on the
abstract SRAM model are marked as estimates, because the model's timing
view is typical only and its power is a placeholder.

The routing of the ECO level is clean in run 37, with no marker, short or
open in the sign-off's routing check. The first sign-off of that level
still ended in SIGNOFF FAIL, because the project's pending items kept a row
for the corner-spacing markers of earlier ECO routes, which now had nothing
under it. After 0e60968 removed the row, a second sign-off of both levels
on the same databases ended in SIGNOFF OPEN, with the mutants check the
only open item.

Run 33's ECO route, on an earlier rebuild of release 1.3, left two
corner-spacing markers on M2 in the peak picker, and run 34's, on another,
left a short on M2 and five corner-spacing markers there. Each lay between
a restitched net and a held neighbour, which the route in passes (below)
now releases and routes again.

The mutants check is open at both levels, with 25 of 30 mutants caught
against 85%, and the five survivors (0, 19, 20, 22, 23) are those of run
14. It is held as a 'tool:' row, since the command's proof cannot settle
the two clock-gate survivors on this design (*Run record 13: swap-only
setup round*). Every other check passed or does not apply at both levels.
The worst setup slack is +10.0 ps at SS at both levels, on a path inside
the refit unit (``engine/refit/phase[12]`` to ``engine/refit/operand_c[14]``).
In run 33 it was +7.6 ps on the input ``meas_ready`` (+12.1 ps in run 29,
+7.4 ps in run 27, +11.6 ps in run 22).

.. Verdicts and checks from run 37's second sign-off, at 0e60968,
   build/signoff/agadir_cpm.log, build/signoff/agadir_cpm_eco1.log and
   build/signoff/agadir_cpm_eco1/report.json. The first sign-off's FAIL
   from its build/signoff/agadir_cpm_eco1.log, kept before the second
   replaced it (routing: rules, shorts and opens passed, item
   pending/rules/Corner_Spacing/M2 failed with "remove the row"). Markers
   of the ECO stage from run 37, build/agadir_cpm_eco1/logs/6_eco1.log and
   reports/eco1_markers.txt (empty).

Release 1.4 is release 1.3 with ECO 1, a late functional change made on the
released routed block (*Run record 19: ECO 1, the flip-flops behind unread
outputs*). It removes the 44 flip-flops whose outputs nothing read
(``pick_delay[5:0]`` and ``pick_metric[31:0]`` of the peak picker,
``fma_valid`` of the refit unit and the five-stage valid pipeline of the
refit unit's FMA instance) and the 115 cells that only they read. Two of
those are clock-tree leaf buffers of ``engine/peak/gated_clk`` that drove
removed flip-flops alone. The ports and the function do not change, but the
scan chains do (section 6). The RTL and the stages of release 1.3 stay as
they are. The ECO stage restitches the three chains that held the removed
flip-flops, prunes the wires left dangling, with the M1 wiring of kept
pieces that no longer reach a pin, routes the 44 restitched nets on M2 to
M4 with every other wire held, and fills the gaps. The restitched nets are
routed with 22 nm spacing against the kit's 18 nm, because the router does
not hold them to the kit's 20 nm corner spacing against held wires. The
route runs in passes. After each pass the router's check runs over the
region of the change, and every held neighbour that a marker added by the
change names is released, its wires taken off, and routed again with the
restitched nets in the next pass. At most 16 nets are released in at most
4 passes, and a net wired on M7 or above is never released. In run 37 the
route took 3 passes and released 3 held nets of the peak picker
(``_00129_``, ``_03113_`` and ``_03032_``, wired on M1 to M4), and after
the fill the stage's own check found no marker that the change adds. The
ECO stage took 20.7 min at 20.1 GB peak. Its sign-off configuration holds
the ports, pins, outline, placement and clock tree to those of the released
database, apart from the removed cells.

.. Passes and released nets from run 37,
   build/agadir_cpm_eco1/logs/6_eco1.log ("pass 1" to "pass 3" lines,
   "elapsed 1243.54 s peak 20083256 kB") and
   build/agadir_cpm_eco1/reports/eco1_released.txt. Limits from
   flow/scripts/eco1.tcl (ECO_PASSES 4, ECO_RELEASE_MAX 16).

Run 37 builds release 1.3 from an empty build in a fresh clone of 6261b44,
with the flow of *Run record 17: one detailed route, release 1.3* and the
order of work of *Run record 18: build time of release 1.3*, applies ECO 1
to its final database, signs off both levels with ``make signoff``, and
then writes the hand-off views of the ECO level with ``make handoff``. Its
synthesized netlist, floorplan, scan chains, power grid and placement are
byte for byte those of run 34, and from the clock tree on the databases
differ. Hold is repaired before detailed routing to the margins of section
5 plus the spread of the estimate against extraction, the block gets one
complete detailed route (59.4 min at 37.1 GB peak), and the swap stage
closes setup on the routed block by moving 24 cells to SLVT (13 in run 31,
14 in run 29). No hold swap and no route ECO was needed, and after the ECO
the swap stage found no cell to change. SLVT cells make up 0.93% of the
block (1,008 of 108,743, run 37), against the 28% that the specification
allows. Every table carries a comment in the source that names the script
or report it comes from.

.. Build from the make output of run 37 (make signoff at 6261b44, elapsed
   lines of each stage). Swaps from run 37, build/agadir_cpm/logs/5_swap.log
   ("24 cells to SLVT", "0 cells one flavour slower") and
   build/agadir_cpm_eco1/logs/5_swap.log ("0 cells to SLVT"). Cell and SLVT
   counts from the own checks of the ECO level (run 37,
   build/own_checks_eco1/summary.log, slvt_share). Spacing rule from
   flow/scripts/eco_route_held.tcl. Byte-for-byte comparison by md5sum of
   1_synth.v, 2_floorplan.odb, 2_scan.odb, 2_pdn.odb and 3_place.odb in run
   37's build/agadir_cpm against run 34's; 4_cts.odb and later differ.

Physical view
=============

Outline
-------

The die is the exact 1.6:1 rectangle that the scanned netlist gives at 56%
starting utilization (55.81% at the floorplan of runs 18, 22, 27, 29, 31,
33 and 37, 55.82% in run 16). ECO 1 keeps the outline, the pins and the
power grid. The table below was written by ``flow/scripts/pin_table.tcl``
from the final database of the ECO level of run 37. It and the three tables
that follow are equal to those of runs 16, 18, 22, 27, 29, 31 and 33,
written by the same script and compared line by line.

.. Written by flow/scripts/pin_table.tcl from the final database of the ECO
   level (run 37, build/agadir_cpm_eco1/final.odb), with
   BUILD_DIR=build/agadir_cpm_eco1 PIN_DB=final.odb
   openroad -no_init -exit flow/scripts/pin_table.tcl. Its four tables equal
   line by line those pasted here from run 29's final.odb, as did its output
   on the released level (run 37, build/agadir_cpm/final.odb), apart from
   the first line, and on run 31's and run 33's databases. Run 29's output
   was equal to that on runs 16, 18, 22 and 27. Utilization from
   check_floorplan in the own checks of the ECO level (run 37,
   build/own_checks_eco1/logs/check_floorplan.log).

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
1.795 um under the north edge that holds no pin or shape (runs 29, 33 and
37, 1.111 um in runs 18 and 22, 0.481 um in run 16).

.. Obstruction from the hand-off LEF of the ECO level (run 37,
   build/handoff/agadir_cpm.lef, OBS on M1 to M9 to y 146.705 on a 148.5 um
   die), which equals run 34's hand-off LEF line by line. Run 33's equalled
   run 29's.

Signal pins
-----------

Every signal pin is a 0.084 um stub on the die edge, on M4 on the west and
east edges and on M5 on the south edge. The north edge has no pins. Positions
are pin centres along the edge, x from the south-west corner for the south
edge and y for the others. Bits of a bus are listed as one row when they stand
at an even pitch in bit order, bit 0 at the first position. The table below
was written by ``flow/scripts/pin_table.tcl`` from the final database of
the ECO level of run 37, and equals that of run 29.

.. Written by flow/scripts/pin_table.tcl from the final database of the ECO
   level (run 37, build/agadir_cpm_eco1/final.odb).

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
written by ``flow/scripts/pin_table.tcl`` from the final database of the ECO
level of run 37, and equal those of run 29. The first gives the pins.

.. Written by flow/scripts/pin_table.tcl from the final database of the ECO
   level (run 37, build/agadir_cpm_eco1/final.odb).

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

.. Written by flow/scripts/pin_table.tcl from the final database of the ECO
   level (run 37, build/agadir_cpm_eco1/final.odb).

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
below gives the drop that the sign-off of the ECO level of run 37 measured
with ideal supplies on the 22 M9 straps of each net. It rests on the SRAM
model's power and is an estimate. Runs 18, 22, 27, 29, 31 and 33 and the
released level of run 37 gave the same figures, and run 16 gave 3.58 mV on
VDD and 3.17 mV on VSS at the same macro.

.. From run 37, build/signoff/agadir_cpm_eco1/report.json (sign-off of the
   ECO level), check ir; released level from run 37,
   build/signoff/agadir_cpm/report.json.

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

The picture below shows the final database of run 29, the release run of
release 1.3. It was drawn by ``flow/scripts/floorplan_picture.py``, which
colours every standard cell by the top-level prefix of its instance name and
lays the M5, M6, M8 and M9 supply stripes over the cells. The M7 straps are
not drawn. ECO 1 moves no cell and adds only fillers, which are not drawn,
so the picture also stands for release 1.4, less the 159 cells that the ECO
removes.

.. image:: ../runs/floorplan.png
   :width: 100%

The macros stand in two rows of four in the west half, with their pin edges
facing a shared channel. The centre band between the rows holds ingest, at
the ``chan_`` pins, and the residual updater. The lane bank lies east of the
north row, the peak picker and the refit unit in the middle of the die, and
CORDIC north-east of the refit unit. The Kalman unit takes the east part,
with the output queue at the ``meas_`` pins, and the register block and the
crossings lie in the south-east, near the register port. The colours, and
each unit's share of the ECO level of run 37, are listed below, counted by
the picture script on that database. They equal those of run 33 but for
one more cell in the refit unit, and the shares are the same. Against the
released level of run 37, ECO 1 removes 142 cells of the peak picker and 15
of the refit unit, and the two clock-tree leaf buffers that it removes are
named at the top level and counted with the others. The released level of
run 37 differs from run 29 in the refit unit alone, by one cell. Run 29
differed from run 22 by the hold buffers placed before routing, which add
8,360 cells to the others, with no unit moved by more than 260 cells, and
from run 27 in the refit unit alone, by one cell.

.. Counts by unit from the picture script's collect() on the final database
   of the ECO level (run 37, build/agadir_cpm_eco1/final.odb, 108,743
   cells), summed by unit in a short openroad -python session; the same on
   the released level (run 37, build/agadir_cpm/final.odb, 108,902 cells)
   gives 8,278 in the peak picker, 17,908 in the refit unit and 12,947
   others. Run 33's counts are those of run 31's first ECO, and run 29's
   those of run 31's released level. Removed cells by prefix from run 37,
   build/agadir_cpm_eco1/reports/eco1_removed.txt. The picture was drawn from
   run 29's final.odb with PICTURE_DB=final.odb
   openroad -python -no_init -exit flow/scripts/floorplan_picture.py
   (108,901 cells, 8 macros, 403 stripes) and copied to runs/floorplan.png.
   Run 22's counts from the same collect() on its final.odb.

=======  ====================  =======================================  ======  ==========
Colour   Unit                  Instance prefix                          Cells   Cell area
=======  ====================  =======================================  ======  ==========
orange   ingest                ``ingest/``                              1,512   1.5%
purple   bank                  ``bank/``                                2,932   2.0%
red      lane bank             ``engine/lane_bank/``                    17,646  15.8%
yellow   peak picker           ``engine/peak/``                         8,136   7.6%
green    residual updater      ``engine/update/``                       12,355  10.8%
blue     refit unit            ``engine/refit/``                        17,893  17.3%
cyan     CORDIC                ``engine/cordic/``                       3,420   2.8%
olive    engine sequencer      ``engine/``, the rest                    1,341   1.3%
magenta  Kalman unit           ``kalman/``                              18,570  19.0%
brown    output queue          ``meas_fifo/``                           2,559   2.7%
teal     register block        ``regs/``                                5,038   5.3%
navy     crossings             ``snapshot_crossing/``,                  4,396   4.6%
                               ``records_crossing/``, reset
                               synchronizers
grey     others                hold, repair and clock-tree buffers      12,945  9.3%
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
the sign-off of the ECO level of run 37. Its trees are those of the
released level, less the two leaf buffers and the 44 clock pins that ECO 1
removes (11,580 clock pins against 11,624). The ECO moves no insertion delay
by more than 0.1 ps, and none differs by 1 ps or more from run 33, whose
trees were built on another rebuild of release 1.3. The trees of run 29
were built by the same script as those of runs 18, 22 and 27, and the hold
buffers added before routing load them a little more, so that no insertion
delay of run 29 moved by more than 4.5 ps against run 22.

.. From run 37, build/signoff/agadir_cpm_eco1/report.json (sign-off of the
   ECO level): figures clock_arrival_*_func_*_ns, clock_skew_ns and
   clock_slew_ps, and the tree, port_skew and slew items of check clocks.
   Released level from run 37, build/signoff/agadir_cpm/report.json.

=====================================  ========  ========  ========
Figure                                 SS (ps)   TT (ps)   FF (ps)
=====================================  ========  ========  ========
``clk`` mean insertion delay           524.3     377.8     297.5
``clk`` spread at port registers       32.8      27.2      23.8
``ctrl_clk`` mean insertion delay      265.5     189.0     147.1
``ctrl_clk`` spread at port registers  8.6       5.0       3.4
=====================================  ========  ========  ========

The spread at the port registers is the largest distance of a register on a
port path from the mean, held within 5% of the period (50.9 ps for ``clk``).
The skew of ``clk`` is 71.3 ps at SS (73.0 ps in run 33, 73.2 ps in run
29, 80.9 ps in run 22), and the worst clock-pin slew is 34.9 ps at TT (35.9
ps in run 33, 36.2 ps in run 29). The shift mode uses the same trees and
gives the same figures.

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

The sign-off of the ECO level of run 37 met every port budget at SS, TT and
FF in both modes. The least functional port slack at SS is +19.3 ps, on the
setup of ``meas_ready`` (falling) into ``meas_fifo/ring_q[348]``, from the
flat timing of the ECO level's hand-off views at the SDC's drive (+7.6 ps
in run 33, +13.0 ps in run 29, +8.2 ps in run 27). In run 37 the worst
setup path of the block lies inside the refit unit, with +10.0 ps at both
levels (section 1). In run 22 the least port slack was +20.4 ps on
``chan_valid``, and ``meas_ready`` kept +24.2 ps.

.. From run 37, build/handoff/reports/slack_func_ss_plain_sdc.txt
   (meas_ready setup fall 19.34 ps, the least port slack in the file), with
   the endpoint from build/agadir_cpm_eco1/reports/
   final_func_slow_setup_endpoints.txt (ring_q[348], 19.34 ps), and
   build/signoff/agadir_cpm_eco1/report.json, item setup/func/SS of check
   slack (10.049 ps); released level from run 37,
   build/signoff/agadir_cpm/report.json, figure setup_slack_func_SS_ns
   (9.999 ps).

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
(19.5 ps) exceed their points. Run 24 gave 9.2 ps at the 0.1% point of
all endpoints but the SRAM inputs, and run 38 gives 9.15 ps, so the
estimate has not moved since release 1.3, whose margins were 22 and 34 ps
for every class.

Since release 1.5 the chains are stitched again after the clock tree, so
that neighbours share a leaf net wherever they can (10,191 of the 11,616
scan inputs in run 39), and the stages repair the classes in falling order
of margin, with the hold checks of the lower scan classes disabled while a
higher one is repaired.

The clock-tree and scan-hold stages repair to these margins on the
placement estimate, and the global-route stage repairs the rest on the
scaled layers. After detailed routing the swap stage moves the cells of any
hold path still under 10 ps (20 ps at an SRAM input) one flavour slower,
where setup at SS keeps 2 ps through the cell, and touches no wire. A route
ECO (``make signoff ROUTE_ECO=1``) can add buffers on the routed block, but
routes the whole block again and is not part of the build. The worst hold
slack of each kind at FF is given below, from the flow's final report of
the ECO level of run 37. The figures at the SRAM inputs rest on the
typical-only SRAM view and are estimates.

.. From run 37, build/agadir_cpm_eco1/reports/final_func_fast_summary.txt
   and final_shift_fast_summary.txt, lines "hold WNS, SRAM inputs" and
   "hold WNS, other"; worst endpoint from final_func_fast_hold_endpoints.txt,
   counts under the margins from the swap stage's check at FF (run 37,
   build/agadir_cpm_eco1/logs/5_swap_check_fast.log). Released level from
   run 37, build/agadir_cpm/reports/final_func_fast_summary.txt.

=====  ===========  ===========  ================  ================
Mode   Endpoints    Margin (ps)  Run 37 (ps)       Run 40 base (ps)
=====  ===========  ===========  ================  ================
func   SRAM inputs  20           +29.7             +22.8
func   other        10           +14.3             +11.5
shift  SRAM inputs  20           +29.7             +22.8
shift  other        10           +14.3             +11.5
=====  ===========  ===========  ================  ================

Release 1.5 keeps both margins with less room, since its scan inputs fed
from their own leaf are repaired to 17 ps instead of 22 ps. In run 40
the estimate at the worst SRAM input was 15.3 ps better than its
extraction, against 13.3 ps in run 38, which took the SRAM inputs from
+34.1 ps on the estimate to +22.8 ps. Run 40's worst endpoint is the D
pin of ``engine/res_phase[0]`` from ``engine/cordic/phase[0]`` (base
level, from its sign-off).

Both margins are met in both modes, on the first route, and ECO 1 keeps
them. The worst endpoint is the D pin of
``records_crossing/status_dirty_q``, as in runs 33 and 29 (run 29's worst
SRAM input was ``wd_in[62]`` of ``bank/g_macro[0]``). No endpoint lies
under 10 ps and no SRAM input under 20 ps. The sign-off of the ECO level
gives the same worst hold slack, +14.3 ps at FF, and judges it against
zero. The released level of run 37 met the margins with +14.3 and +29.7 ps,
run 33's ECO level with +13.8 and +29.4 ps, run 29 with +13.6 and +29.5 ps,
run 27 with +14.4 and +29.6 ps, and run 22 with +10.6 and +21.5 ps after an
ECO that routed the block a second time.

Test
====

Every flip-flop is an ``SDFH`` scan flip-flop on one of eight chains. Chain 0
runs on ``ctrl_clk`` and chains 1 to 7 on ``clk``, and no chain mixes clocks.
``scan_en`` high selects the scan input of every flip-flop, opens every clock
gate through its test enable and blocks the SRAM chip enables. The SRAMs are
not on the chains. The chains of the final netlist are listed below, as the
scan flush check among the own checks of the ECO level of run 37 traced and
shifted them. ECO 1 took 29 flip-flops out of chain 1, 9 out of chain 2 and
6 out of chain 4, and joined the ends of each gap. Before the ECO, ordering
the chains by clock-gate branch had left their lengths as they were in run
11, and the trace of run 37's released level equals those of runs 16, 18,
22, 27, 29 and 31. The trace of the ECO level equals that of run 33.

.. From run 37, build/scan_flush/agadir_cpm_eco1_final/chains.txt and
   flush.log (own checks of the ECO level, SCAN FLUSH PASS, 8 of 8 chains),
   with the flops removed by chain from run 37,
   build/agadir_cpm_eco1/reports/eco1_chains.txt. The released level's trace
   (run 37, build/scan_flush/agadir_cpm_final/chains.txt) gives 1,214 flops
   on chain 0 and 1,486 on each other chain, all true, as in run 29.

=====  ============  ==============  ===============  ======  ========
Chain  Clock         Input port      Output port      Flops   Polarity
=====  ============  ==============  ===============  ======  ========
0      ``ctrl_clk``  ``scan_in[0]``  ``scan_out[0]``  1,214   true
1      ``clk``       ``scan_in[1]``  ``scan_out[1]``  1,457   inverted
2      ``clk``       ``scan_in[2]``  ``scan_out[2]``  1,477   inverted
3      ``clk``       ``scan_in[3]``  ``scan_out[3]``  1,486   true
4      ``clk``       ``scan_in[4]``  ``scan_out[4]``  1,480   true
5      ``clk``       ``scan_in[5]``  ``scan_out[5]``  1,486   true
6      ``clk``       ``scan_in[6]``  ``scan_out[6]``  1,486   true
7      ``clk``       ``scan_in[7]``  ``scan_out[7]``  1,486   true
=====  ============  ==============  ===============  ======  ========

Each ``SDFH`` stage inverts, and a true polarity means that ``scan_out[n]``
gives the bit shifted in at ``scan_in[n]`` exactly one chain length earlier,
not inverted. An inverted chain gives its complement. Chains 1 and 2 lost an
odd number of stages in ECO 1, so their outputs are now inverted. A tester
set up for release 1.3 must take the new lengths and polarities of chains 1,
2 and 4. A full load still takes 1,486 shift cycles, 14.9 us at 100 MHz.
The flush check shifts with both resets released.

Power
=====

The power below was measured by the sign-off of the ECO level of run 37 at
TT on the sustained workload of the testbench (three base stations per
occasion, 224.4 us), in the functional mode. Most of it is in the eight SRAM
models, whose power comes from their placeholder Liberty view and the 3 mW
per macro that the specification sets, so every figure is an estimate. The
activity comes from a simulation without cell delays, so glitch power is
not included. The slow and fast corners were not measured. ECO 1 takes
0.006 mW off the total of the released level of run 37 (58.610 mW), and
every row reads as at that level and as in runs 33 and 29. The 8,000 hold
buffers that runs 27 and 29 have beyond run 22 add 0.1 mW of combinational
power. The leakage of the ECO level, with 1,008 SLVT cells, is 1.124 mW, as
in run 33 with 997, against 1.127 mW in run 22 with 1,342.

.. From run 37, build/signoff/agadir_cpm_eco1/report.json (sign-off of the
   ECO level), check power and figures *_power_mw, workload_ns and
   workload_energy_nj; released level from run 37,
   build/signoff/agadir_cpm/report.json. Supply current is power_mw over
   0.7 V.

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

The views below are written from the final database of the ECO level.
``make eco1_final`` writes its layout, DEF, netlist and parasitics into
``build/agadir_cpm_eco1``, and ``make handoff`` copies them into
``build/handoff`` with the abstract LEF, the timing models and the SDCs by
mode and corner, and reads each view back (*Run record 9: hand-off views*).
``make handoff-1.3`` writes the views of the released level, without the
ECO, into ``build/handoff_1.3`` in the same way. In run 37, ``make handoff``
on the ECO level wrote every view below and read each back, and passed. The
abstract LEF of run 37 equals that of run 34, and run 33's equalled run
29's.

.. From run 37, the output of make handoff on the ECO level ("handoff
   rc=0", 2075 s), build/handoff/logs and build/handoff/reports
   (lef_readback.txt, gds_readback.txt and
   check_setup_{func,shift}_{ss,ff}.txt); LEF compared line by line with
   run 34's hand-off LEF.

===============================  ==================================================  ===============
View                             File                                                Written by
===============================  ==================================================  ===============
layout                           ``build/handoff/agadir_cpm.gds``                    make eco1_final
placed and routed DEF            ``build/agadir_cpm_eco1/final.def``                 make eco1_final
netlist                          ``build/handoff/agadir_cpm.v``                      make eco1_final
parasitics                       ``build/handoff/agadir_cpm.spef``                   make eco1_final
abstract LEF                     ``build/handoff/agadir_cpm.lef``                    make handoff
Liberty, functional, SS and FF   ``build/handoff/agadir_cpm_func_{ss,ff}.lib``       make handoff
Liberty for hold, functional     ``build/handoff/agadir_cpm_func_{ss,ff}_min.lib``   make handoff
Liberty, shift, SS and FF        ``build/handoff/agadir_cpm_shift_{ss,ff}.lib``      make handoff
Liberty for hold, shift          ``build/handoff/agadir_cpm_shift_{ss,ff}_min.lib``  make handoff
constraints by mode              ``constraints/agadir_cpm_{func,shift}.sdc``         repository
constraints by mode and corner   ``build/handoff/sdc/agadir_cpm_MODE_CC.sdc``        make handoff
===============================  ==================================================  ===============

The kit has no layout for ``fakeram_256x64``, so the GDS holds its eight
instances as empty cells, which the real memory's layout must replace.

The SDCs by mode and corner give every port delay as a number from the
clock edge at the clock port, so that a plain STA session reads them. They
also give ``rst_n`` and ``ctrl_rst_n`` a zero input delay on their own
clocks, so that the ``set_max_delay`` bound of each reset applies from its
pin. With the hand-off netlist, SPEF and Liberty of the
kit, ``check_setup -verbose`` in OpenSTA then reports no unclocked
register, no unconstrained endpoint and no input without a delay, in both
modes at SS and FF (run 37). ``make handoff`` fails on any item that it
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
design, from ``make handoff`` on the final views of the ECO level of run 37.
Run 33 gave the same figures within 0.7 ps.

.. From run 37, build/handoff/reports/slews_func_ss.txt and
   slews_func_ff.txt (rows sdc and sharp, first two columns; data inputs
   are every input but clk and ctrl_clk).

======  ============  ============  ============  ============  ============
Driver                BUFx16f_ASAP7_75t_R         BUFx2_ASAP7_75t_R
--------------------  --------------------------  --------------------------
Corner  Input         Rising        Falling       Rising        Falling
======  ============  ============  ============  ============  ============
SS      ``clk``       27.1          23.6          156.4         115.4
SS      ``ctrl_clk``  26.3          23.3          139.6         103.1
SS      data inputs   13.4 to 15.2  13.2 to 14.5  47.0 to 60.6  36.2 to 45.9
FF      ``clk``       11.8          10.8          69.5          59.5
FF      ``ctrl_clk``  12.1          11.1          62.9          54.0
FF      data inputs   6.9 to 7.8    6.6 to 7.3    20.3 to 26.1  17.7 to 22.6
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
6.41 ps with ``BUFx2_ASAP7_75t_R`` on every input, 17.00 ps with
``BUFx16f_ASAP7_75t_R`` on every input, 17.60 ps with it on the clocks
alone and 11.20 ps on the data inputs alone (FF: 4.26, 6.40, 7.04 and
3.62 ps), in run 37. The driver's own delay is counted in the clock arrival
of both timings.

The corrected models are timed again at the four corners, and
``make handoff`` fails on any arc where the model gives more slack than the
flat design. The table gives the model's slack less the flat slack over all
arcs, in ps, with 5 fF loads, from ``make handoff`` on the final views of
the ECO level of run 37. A negative figure is pessimistic.

.. From the "model against flat" and "optimistic before correction" lines of
   make handoff on the final views of the ECO level (run 37, the output of
   make handoff), with run 37, build/handoff/reports/compare_summary.txt,
   and the correction logs in run 37, build/handoff/logs.

=====  ======  =====  ====  =======  ========  =======  ========  =======  ========  =======  ========
Clock / data driver         BUFx2 / BUFx2      BUFx16f / BUFx16f  BUFx16f / BUFx2    BUFx2 / BUFx16f
--------------------------  -----------------  -----------------  -----------------  -----------------
Mode   Corner  Check  Arcs  Least    Greatest  Least    Greatest  Least    Greatest  Least    Greatest
=====  ======  =====  ====  =======  ========  =======  ========  =======  ========  =======  ========
func   SS      setup  428   -11.25   -0.05     -19.10   -5.94     -19.10   -0.05     -25.93   -1.18
func   SS      hold   424   -13.10   -5.00     -16.53   -0.05     -29.24   -0.05     -11.25   -0.05
func   FF      setup  428   -2.84    -0.05     -7.13    -2.20     -7.13    -0.05     -7.67    -1.04
func   FF      hold   424   -4.31    -1.84     -4.52    -0.05     -8.69    -0.05     -2.84    -0.02
shift  SS      setup  432   -249.36  -0.05     -316.16  -5.93     -302.13  -0.04     -263.38  -1.18
shift  SS      hold   428   -13.10   -5.00     -16.53   -0.05     -29.24   -0.05     -11.25   -0.05
shift  FF      setup  432   -164.73  -0.05     -191.87  -2.20     -187.19  -0.04     -169.42  -1.05
shift  FF      hold   428   -4.31    -1.84     -4.52    -0.05     -8.69    -0.05     -2.84    -0.02
=====  ======  =====  ====  =======  ========  =======  ========  =======  ========  =======  ========

One value for the whole range costs margin at the other end. At the SDC's
drive the functional models are now up to 13.10 ps pessimistic at SS and
4.31 ps at FF (run 37, 13.12 and 4.31 ps in run 33), against 2.40 and 2.63
ps in run 22, whose models were corrected at that drive alone. Read by the
same comparison, run 22's models were optimistic at SS by up to 11.14 ps
with ``BUFx16f_ASAP7_75t_R`` on the clocks and 10.64 ps with it on the data
inputs (2.92 and 1.77 ps at FF, run 23). Run 16's models, which took an
ideal edge at every input, were optimistic by up to 23.20 ps in setup and
10.81 ps in hold at SS at the SDC's drive (run 17). A one-off check outside
``make handoff`` with ``BUFx4f_ASAP7_75t_R``, which gives 82.9 ps at ``clk``
at SS, on the clocks, on the data inputs and on both, found no functional
arc optimistic at SS or FF on run 22's views (run 23). Other points inside
the range were not checked.

The port budgets of section 5 are counted from the mean insertion delay at
the SDC's drive. A sharper clock edge shortens that delay, and the flat
design then misses the numbers of the plain SDC: at SS the setup of
``meas_ready`` has -21.3 ps with ``BUFx16f_ASAP7_75t_R`` on every input and
-43.8 ps with it on the clocks alone (+19.3 ps at the SDC's drive, run 37;
-29.1, -55.5 and +7.6 ps in run 33). The models follow this, so
a top that times the block through them sees the same. A top that drives the
clocks near the sharp end of the range must balance its tree against the
block's insertion delay at its own drive.

.. From run 37, build/handoff/reports/slack_func_ss_plain_sdc.txt,
   slack_func_ss_plain_sharp.txt and slack_func_ss_plain_sharp_clock.txt
   (flat timing of the ECO level's hand-off views, meas_ready setup, worst
   of rise and fall).

Apart from one arc, no model of run 37 is more than 29.2 ps pessimistic
(29.3 ps in run 33). The shift model's setup arc of ``scan_en`` against
``clk`` is pessimistic by 249.4 ps at SS and 164.7 ps at FF with
``BUFx2_ASAP7_75t_R`` drivers, and by up to 316.2 ps and 191.9 ps in the
range (run 37; 242.5, 164.0, 309.3 and 191.2 ps in run 33). The flat design
keeps 5,858 ps of slack on it at SS (run 37, 5,860 ps in run 33), an
estimate, since the path ends at an SRAM chip enable. Its one setup value
must also hold the ``set_max_delay`` bound from the ``ctrl_clk`` budget of
``scan_en``, which ignores clock latency, so it cannot take off the latency
of the SRAM clock pins. The setup values of the resets are taken under their
``set_max_delay`` bound. Run 16's models kept the values as written, with
the clock latency taken off, which gave a top that times that bound from the
pin up to 499 ps of false slack at SS.

The items that are still open are listed below, each with its latest figure.
The static IR drop, the DRC markers in the power grid, the scan order and
the missing LEF and Liberty views, open in run 12, were closed by run 14.
The setup slack, 2.2 ps short at SS in run 14, was closed by the cell swaps
of run 16. The hold margins that release 1.1 set, 10 ps and 20 ps at the
SRAM inputs (section 5), were missed in run 18, met in run 22 after a second
route, and met in runs 27, 29, 31 and 37 on the first route. ECO 1 keeps
them in run 37. The routing markers of ECO 1, open in runs 33 and 34, were
closed by the route in passes of run 37 (section 1).

.. Mutants and DRC sample from run 37's second sign-off,
   build/signoff/agadir_cpm_eco1.log; model figures from the output of make
   handoff in run 37; sharp-clock figure from run 37,
   build/handoff/reports/slack_func_ss_plain_sharp_clock.txt.

=================================  ==================================================  =======
Item                               Figure and effect on integration                    Run
=================================  ==================================================  =======
mutants                            25 of 30 caught, against 85%, held as a fault of    37
                                   the command. The five survivors are those of
                                   run 14, and none changes a port.
DRC sample                         the kit deck ran on 72 of the die's 360 windows,    37
                                   with no marker in a judged rule. The other
                                   windows were not checked.
timing models                      no arc optimistic against flat timing at the        37
                                   four corners of the drive range, and at most
                                   29.2 ps pessimistic apart from ``scan_en`` in
                                   shift mode. A top outside the range times the
                                   flat views.
port budgets at a sharp clock      with ``BUFx16f_ASAP7_75t_R`` on the clocks the      37
                                   flat design misses the plain SDC's
                                   ``meas_ready`` budget by 43.8 ps at SS, since
                                   the insertion delay falls; the top balances
                                   against the delay at its own drive.
SRAM model                         ``fakeram_256x64`` is an abstract model, so every   n/a
                                   figure through the SRAMs is an estimate
=================================  ==================================================  =======

Not run for these notes: timing of the block within the chip, power and IR
drop at the slow and fast corners, DRC outside the 72 windows, and any check
of the picture or the tables against the GDS.
