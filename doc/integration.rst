==============================
Agadir-CPM integration notes
==============================

.. sectnum::

Block
=====

Agadir-CPM is delivered as one flat hard block, ``agadir_cpm``, on ASAP7.
The modem carries one instance. It contains eight ``fakeram_256x64`` SRAM
macros and 104,642 standard cells (release 1.6, run 43), and it runs from a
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
Release 1.6 adds a guard on the hold of the compute domain's input ports
(section 5), and its die is the outline fixed at RTL freeze (section 2).
ECO 1's stage, its sign-off configuration and its hand-off targets are not
part of the build of release 1.6. They run with ``make signoff`` at the
commits of releases 1.4 (0e60968) and 1.5 (dee6493), from which those
releases are built (*Agadir-CPM runs*).

The block is not signed off. The figures below come from run 43, which
built release 1.6 with one ``make signoff`` from an empty build in a fresh
clone of db4e1bc (*Agadir-CPM runs*). Each table names its run, and the
figures of release 1.4 (run 37) stand beside some of them for comparison.
Figures that rest on the abstract SRAM model are marked as estimates,
because the model's timing view is typical only and its power is a
placeholder.

The sign-off of run 43 ended in SIGNOFF OPEN, 27 passed; open: mutants
(25 of 30, the tool row of every earlier release). Slack (36 of 36 items),
goals, rtl, crossings, equiv, gatesim (24 of 24), routing, DRC (no marker
in a judged rule), LVS and IR passed. Only SIGNOFF PASS is signed off, so
the block is not signed off while that row is open. The project's own
checks passed 7 of 7. The worst setup slack at SS is +11.9 ps, on a path
inside the refit unit (``engine/refit/phase[10]`` to
``engine/refit/operand_a[12]``), against +20.9 ps in run 41 and +10.0 ps
in run 37. The clock figures of the sign-off are a mean ``clk`` arrival of
522.5 ps at SS and 297.3 ps at FF, a skew of 85.1 ps and a clock slew of
45.7 ps; power at TT is 58.70 mW, 46.20 mW of it in the SRAMs (estimate),
and the static IR drop 0.51% (3.59 mV, estimate). ``make handoff`` was
not run on the final database of run 43, so release 1.6 has no hand-off
views yet (section 8).

.. Checks and figures from run 43, build/signoff/agadir_cpm.log ("SIGNOFF
   OPEN agadir_cpm (not signed off): 27 passed; open: mutants") and
   build/signoff/agadir_cpm/report.json (clock_arrival_clk_func_SS_ns,
   clock_arrival_clk_func_FF_ns, clock_skew_ns, clock_slew_ps, power_mw,
   macro_power_mw, ir_drop_pct, ir_drop_mv). Own checks from
   build/own_checks/summary.log. Worst setup from
   build/agadir_cpm/reports/final_func_slow_summary.txt and
   final_func_slow_setup_paths.txt. No build/handoff in run 43.

Run 43 builds the block from an empty build in a fresh clone of db4e1bc.
Hold is repaired before detailed routing to the repair margins of section
5, with the guard at the input ports, and the block gets one complete
detailed route (122.6 min at 38.3 GB peak, with the stages after placement
at 12 threads). Setup at SS closed on the routed block with +11.9 ps, so
the swap stage moved no cell to SLVT (24 in run 37). SLVT cells make up
0.82% of the block (854 of 104,642, run 43, against 1,008 of 108,743 in run
37), against the 28% that the specification allows. Every table carries a
comment in the source that names the script or report it comes from.

.. Build from the progress log of run 43 (elapsed line of 5_2_droute,
   7357.05 s, 38284840 kB) and build/agadir_cpm/logs/5_swap.log
   ("setup WNS 11.9 ps at SS, 0 paths under 5 ps, 0 cells to SLVT"). Cell
   and SLVT counts from run 43, build/own_checks/summary.log (slvt_share,
   854 of 104642 cells). Run 37's figures from the notes of release 1.4.

Physical view
=============

Outline
-------

The outline is a 1.6:1 rectangle of 237.600 x 148.500 um (35,283.6 um2),
set at RTL freeze from the scanned netlist at 56% starting utilization and
held by the specification's die-area goal. The floorplan script places the
die at this outline and derives the core inside it. Release 1.6 has 11,575
flip-flops, and its utilization at the floorplan of run 43 is 55.79%
(55.81% in run 37). The table below was written by
``flow/scripts/pin_table.tcl`` from the final database of run 43. It and
the three tables that follow equal those of run 37 line by line.

.. Written by flow/scripts/pin_table.tcl from the final database of run 43,
   with BUILD_DIR=build/agadir_cpm PIN_DB=final.odb
   openroad -no_init -exit flow/scripts/pin_table.tcl, and compared line
   by line with the tables of the notes of release 1.4 (run 37).
   Flip-flops and utilization from run 43, build/agadir_cpm/logs/
   2_floorplan.log ("floorplan: die 237.600 x 148.500 um, core 233.280 x
   144.180 um", "11575 flops counted as scan flops", "utilization
   55.79%") and build/own_checks/logs/check_floorplan.log. Goal from
   signoff/agadir_cpm.limits.toml (die_area_um2, 35283 to 35284).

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
(section 8) obstructs the whole outline on M1 to M9, apart from a strip
under the north edge that holds no pin or shape (1.795 um in run 37). Run
43 has not yet written its LEF (section 8).

.. Run 37's strip from the notes of release 1.4 (OBS on M1 to M9 to
   y 146.705 on a 148.500 um die).

Signal pins
-----------

Every signal pin is a 0.084 um stub on the die edge, on M4 on the west and
east edges and on M5 on the south edge. The north edge has no pins. Positions
are pin centres along the edge, x from the south-west corner for the south
edge and y for the others. Bits of a bus are listed as one row when they stand
at an even pitch in bit order, bit 0 at the first position. The table below
was written by ``flow/scripts/pin_table.tcl`` from the final database of
run 43, and every pin stands where it stood in run 37.

.. Written by flow/scripts/pin_table.tcl from the final database of run 43
   (build/agadir_cpm/final.odb), compared pin by pin with run 37's table.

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
written by ``flow/scripts/pin_table.tcl`` from the final database of run
43. The first gives the pins, which equal those of run 37.

.. Written by flow/scripts/pin_table.tcl from the final database of run 43
   (build/agadir_cpm/final.odb), compared line by line with run 37's.

===  =====  ===  ======  ==========  ===========  =============  ==========
Net  Layer  Dir  Straps  Width (um)  Length (um)  First at (um)  Pitch (um)
===  =====  ===  ======  ==========  ===========  =============  ==========
VDD  M9     V    22      1.600       144.198      x 7.360        10.800
VSS  M9     V    22      1.600       144.198      x 4.160        10.800
===  =====  ===  ======  ==========  ===========  =============  ==========

The second lists the stripes of each layer on VDD, and equals that of run
37. VSS has the same stripes, offset, and each pitch is between stripes of
one net. A stripe over the macros lies within 3 um of a macro outline,
where the macro grid picks up the SRAM's M4 supply pins.

.. Written by flow/scripts/pin_table.tcl from the final database of run 43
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
of it, so the chip's IR budget must leave the block its 21 mV. The IR check
of run 43 passed, with 3.59 mV (0.51%) at worst on VDD, an estimate.
Run 37, on the same outline and grid, gave 3.59 mV (0.51%) on
VDD and 3.17 mV (0.45%) on VSS at ``bank/g_macro[6].sram``, with ideal
supplies on the 22 M9 straps of each net and the SRAM model's power, an
estimate.

.. Run 37's drop from the notes of release 1.4. Check ir of run 43 from
   its build/signoff/agadir_cpm.log ("PASS ir 2 of 2 items passed") and
   report.json (ir_drop_pct, ir_drop_mv).

With the grid of run 11 (M5 and M6 at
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
the placement of run 43 as for that of run 29. The colours, and each unit's
share of run 43, are listed below, counted by the picture script on its
final database, with the counts of release 1.4 (run 37) beside them. The
unit counts differ from run 37 by at most 591 cells (the Kalman unit), and
the cells that are not in a unit, mostly hold and clock-tree buffers at the
top level, fall from 12,945 to 7,090 with the hold repair by class.

.. Counts by unit from the picture script's collect() on the final database
   of run 43 (build/agadir_cpm/final.odb, 104,642 cells, 8 macros, 403
   stripes), summed by unit in a short openroad -python session, with the
   share of the cells' area. Unit centres from the same session. Run 37's
   counts are those of the notes of release 1.4 (its ECO level). The
   picture was drawn from run 29's final.odb with PICTURE_DB=final.odb
   openroad -python -no_init -exit flow/scripts/floorplan_picture.py and
   copied to runs/floorplan.png.

=======  ====================  =======================================  ======  ==========  ======
Colour   Unit                  Instance prefix                          Cells   Cell area   Run 37
=======  ====================  =======================================  ======  ==========  ======
orange   ingest                ``ingest/``                              1,656   1.6%        1,512
purple   bank                  ``bank/``                                2,955   2.0%        2,932
red      lane bank             ``engine/lane_bank/``                    17,884  16.3%       17,646
yellow   peak picker           ``engine/peak/``                         8,235   7.8%        8,136
green    residual updater      ``engine/update/``                       12,496  11.2%       12,355
blue     refit unit            ``engine/refit/``                        18,223  17.9%       17,893
cyan     CORDIC                ``engine/cordic/``                       3,438   2.8%        3,420
olive    engine sequencer      ``engine/``, the rest                    1,481   1.4%        1,341
magenta  Kalman unit           ``kalman/``                              19,161  19.5%       18,570
brown    output queue          ``meas_fifo/``                           2,571   2.8%        2,559
teal     register block        ``regs/``                                5,054   5.5%        5,038
navy     crossings             ``snapshot_crossing/``,                  4,398   4.8%        4,396
                               ``records_crossing/``, reset
                               synchronizers
grey     others                hold, repair and clock-tree buffers      7,090   6.4%        12,945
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
net. ``ctrl_clk`` has a small tree over the register block. The mean
insertion delay is taken over the register clock pins, midway between the
early and late arrival, and is the reference edge of the port budgets
(section 5). The sign-off of run 43 passed its clock check (16 of 16
items), which holds every register on a port path within 5% of the period
of the mean (50.9 ps for ``clk``) at SS, TT and FF in the functional mode,
and every clock-pin slew within 60 ps at TT. In run 43 the mean insertion
delay of ``clk`` is 522.5 ps at SS, 377.2 ps at TT and 297.3 ps at FF, and
that of ``ctrl_clk`` 265.8, 189.6 and 147.9 ps, with a skew of 85.1 ps and a
clock slew of 45.7 ps at worst (526.2, 380.3 and 300.1 ps for ``clk`` in
run 41).

.. Check clocks from run 43, build/signoff/agadir_cpm.log ("PASS clocks
   16 of 16 items passed"), limits from signoff/agadir_cpm.toml. Figures of
   runs 43 and 41 from their build/signoff/agadir_cpm/report.json
   (clock_arrival_*_func_*_ns, clock_skew_ns, clock_slew_ps).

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

The sign-off of run 43 met every port budget at SS, TT and FF in both
modes. The least functional port slack at SS is +34.8 ps, on the setup of
``chan_valid`` into ``ingest/beat_q[4]``, in the flat timing of the final
database under the project's SDC (+24.2 ps on ``meas_ready`` in run 41,
+19.3 ps in run 37). The hold guard described below adds delay on the
paths from the ports on ``clk``, and the setup slack of the ``chan_`` inputs
falls with it, from +60.2 to +34.8 ps on ``chan_valid`` and from +145.0 to
+49.9 ps on ``chan_data`` against run 41, while ``meas_ready`` rises from
+24.2 to +44.1 ps. The worst setup path of the block lies inside the
refit unit, with +11.9 ps (section 1).

.. From sessions on the final databases of runs 41 and 43 (final.odb with
   final.spef at SS under constraints/agadir_cpm_func.sdc, read as the
   flow's final report reads them), worst setup path from each group of
   input ports and to each group of outputs. Run 41's figures equal its
   build/handoff/reports/slack_func_ss_source.txt. Sign-off from run 43,
   build/signoff/agadir_cpm.log, check slack.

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

The paths from the input ports of the compute domain take a guard on top
of the margin of their class. A port's budget counts from one register of
its clock, the one nearest the mean arrival, so a path from a port sees the
skew between that register and the capturing one across the whole tree,
where a path between two registers mostly sees the skew within one branch.
The spread of these paths was measured on the databases of run 41, with the
global-route stage's view at FF (its own fresh global route on the hold
layers, both corners loaded) against the extraction at FF. The table below
gives the estimate less the extraction for the 628 endpoints that an input
port feeds within 150 ps of failing.

.. From sessions on run 41's 5_1_grt.odb and 5_route.odb with
   flow/scripts/correlation.tcl's slack listing, restricted to paths from
   input ports, func mode at FF (estimate on the global route, extraction
   from 5_swap_in.spef), differences by endpoint.

================  ============  =========  =========  ==========
Ports             Clock         Endpoints  Mean (ps)  Worst (ps)
================  ============  =========  =========  ==========
``chan_data``     ``clk``       47         17.5       21.7
``chan_valid``    ``clk``       4          19.6       22.2
``meas_ready``    ``clk``       522        16.1       20.6
``scan_in[7:1]``  ``clk``       7          16.4       31.1
``reg_``          ``ctrl_clk``  47         -0.6       1.7
``scan_in[0]``    ``ctrl_clk``  1          -3.1       -3.1
================  ============  =========  =========  ==========

The 580 endpoints fed from the ports on ``clk`` came out 16.2 ps above the
extraction on average and 31.1 ps at most, at the first flip-flop of chain
3 from ``scan_in[3]`` (28.0 ps at that of chain 1 from ``scan_in[1]``),
against the 9.6 ps that the 0.1% point of the data class covers. While a
stage repairs hold, every minimum input delay referenced to ``clk`` is
therefore moved 22 ps earlier (31.1 less 9.6 ps, rounded up) and set back
afterwards, so the paths from these ports are repaired to the margin of
their class plus 22 ps (``port_hold_extra`` in flow/scripts/corners.tcl).
The ports on ``ctrl_clk`` keep the class margins. ``scan_en`` in the shift
mode has delays for both clocks and is left out.

The chains are stitched again after the clock tree, so that neighbours
share a leaf net wherever they can (10,162 of the 11,575 scan inputs in
run 43), and the stages repair the classes in falling order of margin,
with the hold checks of the lower scan classes disabled while a higher one
is repaired.

The clock-tree and scan-hold stages repair to these margins on the
placement estimate, and the global-route stage repairs the rest on the
scaled layers. After detailed routing the swap stage moves the cells of any
hold path still under 10 ps (20 ps at an SRAM input) one flavour slower,
where setup at SS keeps 2 ps through the cell, and touches no wire. A route
ECO (``make signoff ROUTE_ECO=1``) can add buffers on the routed block, but
routes the whole block again and is not part of the build. The worst hold
slack of each kind at FF is given below, from the flow's final report of
run 43, with that of run 37 (release 1.4). The figures at the SRAM inputs
rest on the typical-only SRAM view and are estimates.

.. From run 43, build/agadir_cpm/reports/final_func_fast_summary.txt and
   final_shift_fast_summary.txt, lines "hold WNS, SRAM inputs" and "hold
   WNS, other"; worst endpoint from final_func_fast_hold_endpoints.txt and
   final_func_fast_hold_paths.txt; swaps from build/agadir_cpm/logs/
   5_swap.log and reports/5_swap_list.txt, count under the margins from
   logs/5_swap_check_fast.log. Scan inputs by class from
   logs/4_cts.log ("hold repair: 10162 scan_leaf and 1413 scan_cross
   flops"). Run 37's figures from the notes of release 1.4.

=====  ===========  ===========  ===========  ===========
Mode   Endpoints    Margin (ps)  Run 37 (ps)  Run 43 (ps)
=====  ===========  ===========  ===========  ===========
func   SRAM inputs  20           +29.7        +30.1
func   other        10           +14.3        +11.5
shift  SRAM inputs  20           +29.7        +30.1
shift  other        10           +14.3        +11.5
=====  ===========  ===========  ===========  ===========

Both margins are met in both modes, on the first route. The worst endpoint
is the D pin of ``meas_fifo/meas_data[29]``, from ``kalman/out_word[29]``,
with +11.5 ps. Before the swap stage one endpoint lay under its margin
(+10.6 ps at worst), and the stage moved one cell of the output queue one
flavour slower. No endpoint now lies under 10 ps and no SRAM input under
20 ps.

The least hold slack at FF of the paths from each group of input ports is
given below, for run 43 and for run 41, which was built without the guard.
In run 43 both modes give the same figures.

.. From sessions on the final databases of runs 41 and 43 (final.odb with
   final.spef at FF under constraints/agadir_cpm_func.sdc and
   agadir_cpm_shift.sdc, read as the flow's final report reads them),
   worst hold path from each group of ports. Run 41's figures equal its
   report final_func_fast_hold_paths.txt at scan_in[1] (-0.4 ps).

================  ============  ===========  ===========
Ports             Clock         Run 41 (ps)  Run 43 (ps)
================  ============  ===========  ===========
``chan_data``     ``clk``       +9.7         +44.7
``chan_valid``    ``clk``       +10.9        over +50
``meas_ready``    ``clk``       +11.3        +30.5
``scan_in[7:1]``  ``clk``       -0.4         +36.2
``reg_``          ``ctrl_clk``  +25.7        +25.2
``scan_in[0]``    ``ctrl_clk``  +28.7        +36.3
================  ============  ===========  ===========

The guard lifts the least slack of each group on ``clk`` by 19 ps or more.
The first flip-flop of chain 1, which missed by 0.4 ps in run 41, is now
``ingest/accepted_slots_q[3]`` and keeps +38.7 ps from ``scan_in[1]``. The
least of the chain inputs is +36.2 ps, from ``scan_in[3]``, and the least
of all port paths +25.2 ps, from ``reg_addr[5]``, which the guard does not
move. The cost in setup slack at the ``chan_`` inputs is given in the port
timing above.

Test
====

Every flip-flop is an ``SDFH`` scan flip-flop on one of eight chains. Chain 0
runs on ``ctrl_clk`` and chains 1 to 7 on ``clk``, and no chain mixes clocks.
``scan_en`` high selects the scan input of every flip-flop, opens every clock
gate through its test enable and blocks the SRAM chip enables. The SRAMs are
not on the chains. The chains of the final netlist are listed below, as the
scan flush check among the own checks of run 43 traced and shifted them,
with the lengths and polarities of release 1.4 (run 37) beside them.

.. From run 43, build/scan_flush/agadir_cpm_final/chains.txt and flush.log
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

The power is measured by the sign-off at TT on the sustained workload of
the testbench (three base stations per occasion, 224.4 us), in the
functional mode. Most of it is in the eight SRAM models, whose power comes
from their placeholder Liberty view and the 3 mW per macro that the
specification sets, so every figure is an estimate. The activity comes
from a simulation without cell delays, so glitch power is not included.
The slow and fast corners were not measured. The sign-off of run 43 passed
its power check (4 of 4 items) with 58.70 mW in all, 12.50 mW outside the
SRAMs and 1.122 mW of leakage with 854 SLVT cells; the table below gives
release 1.4 (run 37). Run 41 gave 58.7 mW in all, with 12.5 mW outside the
SRAMs and 1.120 mW of leakage with 758 SLVT cells.

.. Run 37's column from the notes of release 1.4, and run 41's figures
   from its build/signoff/agadir_cpm/report.json (power_mw,
   macro_power_mw, leakage_power_mw), and run 43's from its own.
   Supply current is power_mw over 0.7 V.

===============================  ==========
Item                             Run 37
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

In run 43 the final stage wrote the layout, DEF, netlist and parasitics,
but ``make handoff`` had not run on them, so none of the views that it
writes exists, and none has been read back or compared with flat timing.
Release 1.6 has no hand-off that has passed. The figures of release 1.4's
views (run 37) are given in *Run record 19: ECO 1, the flip-flops behind
unread outputs*, and do not stand for the views of release 1.6.

.. From run 43, build/agadir_cpm (final.gds, final.def, final.v and
   final.spef present), no build/handoff and no output of make handoff.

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
in run 43.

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
its own drive. Run 43 did not measure the shortfall.

The shift model's setup arc of ``scan_en`` against ``clk`` carries far
more pessimism than the others, since its one setup value must also hold the
``set_max_delay`` bound from the ``ctrl_clk`` budget of ``scan_en``, which
ignores clock latency, so it cannot take off the latency of the SRAM clock
pins. The flat design of run 43 keeps 5,949 ps of setup slack on
``scan_en`` at SS in the shift mode, an estimate, since the path ends at an
SRAM chip enable. The setup values of the resets are taken under their
``set_max_delay`` bound.

.. Shift-mode slack from run 43, build/agadir_cpm/reports/
   final_shift_slow_summary.txt (setup WNS, slow, 5948.8 ps) and
   final_shift_slow_setup_paths.txt (scan_en to bank/g_macro[4].sram).

The items that are still open are listed below, each with its latest
figure. The hold miss at ``scan_in[1]`` and the die area of run 41 are
closed in run 43 by the port hold guard and the fixed outline (sections 5
and 2).

.. From run 43, build/signoff/agadir_cpm.log and build/agadir_cpm; DRC
   sample from run 43's log (check drc); mutants from the same log (check
   mutants).

=================================  ==================================================  =======
Item                               Figure and effect on integration                    Run
=================================  ==================================================  =======
sign-off                           SIGNOFF OPEN, 27 passed; open: mutants. Not         43
                                   signed off while the mutants row is open.
hand-off                           ``make handoff`` not run on the final database.     43
                                   No abstract LEF or timing model, nothing read
                                   back or compared with flat timing.
mutants                            25 of 30 caught, against 85%, held as a fault of    43
                                   the command. The five survivors are those of
                                   run 14, and none changes a port.
DRC sample                         the kit deck ran on 72 of the die's 360 windows,    43
                                   with no marker in a judged rule. The other
                                   windows were not checked.
port budgets at a sharp clock      with ``BUFx16f_ASAP7_75t_R`` on the clocks the      43
                                   insertion delay falls and the flat design
                                   can miss the plain SDC's port budgets. Not
                                   measured in run 43, since the hand-off has
                                   not run. The top balances against the delay
                                   at its own drive.
SRAM model                         ``fakeram_256x64`` is an abstract model, so every   n/a
                                   figure through the SRAMs is an estimate
=================================  ==================================================  =======

Not run for these notes: timing of the block within the chip, power and IR
drop at the slow and fast corners, DRC outside the 72 windows, every step
of ``make handoff`` on run 43, and any check of the picture or the tables
against the GDS.
