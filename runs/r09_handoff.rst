==============================
Run record 9: hand-off views
==============================

The hand-off views were written from the final views of run 11 (database,
netlist, SPEF and GDS), which sign-off run 12 passed again unchanged. The
recipe of ``make handoff``, ``flow/scripts/handoff.sh``, was run directly on
``build/agadir_cpm`` into ``build/handoff``, without rebuilding the final
stage. It opened one session at a time on four threads, none above 2.2 GB,
and took 14.5 minutes. Every figure below comes from this build. When the
closure run's final views replace those of run 11, ``make handoff``
rebuilds every view and report from them.

Views
=====

The table lists the views and the step that writes each.

==============================  ====================================================  =========================
File                            Content                                               Written by
==============================  ====================================================  =========================
``agadir_cpm.gds``              routed block, copy of the final GDS                   final stage
``agadir_cpm.lef``              abstract, pins, supplies and obstructions             ``handoff_abstract.tcl``
``agadir_cpm_func_ss.lib``      timing model, functional mode, SS                     ``handoff_model.tcl``
``agadir_cpm_func_ss_min.lib``  the same with early clock-to-output                   ``handoff_model.tcl``
``agadir_cpm_func_ff.lib``      timing model, functional mode, FF                     ``handoff_model.tcl``
``agadir_cpm_func_ff_min.lib``  the same with early clock-to-output                   ``handoff_model.tcl``
``agadir_cpm.v``                final netlist without taps and fillers                final stage
``agadir_cpm.spef``             extracted parasitics                                  final stage
``sdc/agadir_cpm_MODE_CC.sdc``  constraints of ``func`` and ``shift`` at SS and FF    ``handoff_sdc.tcl``
==============================  ====================================================  =========================

The kit ships no GDS for ``fakeram_256x64``. Its eight instances are empty
cells in ``agadir_cpm.gds``, and the layout of the real memory must replace
them before tape-out. ``build/handoff/README.txt`` repeats this note, and
``SHA256SUMS`` lists the checksums of the views.

Constraints by mode
===================

The mode SDCs count every port budget from the register nearest the mean
clock arrival, through a helper of the sign-off command that a plain STA
session does not have. ``handoff_sdc.tcl`` reads each mode SDC on the
routed block at one corner, takes that register's propagated arrival, and
writes each budget as a delay from the clock edge at the port. The arrival
is added to an input delay and taken from an output delay. The late arrival
sets ``-max`` and the early one ``-min``, as OpenSTA does with a reference
pin. The arrivals move by about 240 ps between the corners, so each mode has
one SDC a corner. The arrivals used are listed below. The shift mode takes
other registers, since OpenSTA clocks fewer of them there (see below).

=====  ======  ===============  ===============  ==========================================
Mode   Corner  clk (ps)         ctrl_clk (ps)    Reference registers (clk, ctrl_clk)
=====  ======  ===============  ===============  ==========================================
func   SS      560.01 / 482.01  286.30 / 241.49  lane 2 ``product_q[42]``, ``record_q[313]``
func   FF      318.96 / 276.14  157.69 / 134.42  lane 2 ``product_i[39]``, ``record_q[248]``
shift  SS      602.17 / 524.35  272.16 / 235.20  ``eng_wdata[21]``, ``snapshot_q[33]``
shift  FF      355.25 / 310.58  152.22 / 132.10  ``read_macro_q[0]``, ``snapshot_q[95]``
=====  ======  ===============  ===============  ==========================================

Each arrival is given late / early. At SS the channel inputs and the
measurement outputs thus read::

    set_input_delay  -clock clk      -max   970.01 [get_ports {chan_valid chan_data[*]}]
    set_input_delay  -clock clk      -min   482.01 [get_ports {chan_valid chan_data[*]}]
    set_output_delay -clock clk      -max   -50.01 [get_ports {meas_valid meas_data[*]}]

Each plain SDC was read in a plain ``sta`` session with the hand-off netlist
and SPEF. On every port group and over the whole block it gave the same
worst setup and hold slack as the mode SDC within 0.01 ps, in both modes and
at both corners. The functional worst setup slack is +9.21 ps at SS and the
worst hold slack +0.18 ps at FF, as in sign-off run 11.

In shift mode, plain OpenSTA leaves ``chan_data``, ``chan_ready`` and the
``meas_`` ports unconstrained under both SDCs, because a clock gate whose
test enable is held at 1 passes no edge there. The sign-off command times
those paths.

Timing models
=============

The models were written by OpenSTA's ``write_timing_model`` in a session
of their own for each corner, with that corner's Liberty, the SPEF and the
plain functional SDC without ``set_driving_cell``. A driver on the clock
port would otherwise be counted into every arc. The first comparison with
flat timing showed two faults, and ``handoff_model.tcl`` mends both on the
written model.

``write_timing_model`` leaves ``set_timing_derate`` out. The written setup
value of ``chan_valid`` is -55.63 ps, which is the underated data arrival
(385.5 ps) less the underated capture clock (459.4 ps) plus the flop's
setup time (18.3 ps). With the 5% derates the value is -13.39 ps. A top's
cell derate acts on the model's clock-to-output and latency arcs (the
rising ``meas_valid`` arc of 701.15 ps reads 736.21 ps late),
but never on a setup or hold value. Each setup and hold value (416 a corner)
is therefore taken from the derated flat timing, as the period less the
worst setup slack from the port, or the worst hold slack negated, with a
zero input delay and no uncertainty.

An arc holds one delay, and ``write_timing_model`` gives each output the
delay of its longest path, which a top also takes for hold. The ``_min``
models differ only there: each clock-to-output table is moved by the
underated gap between the shortest and the longest path to its output at
the SDC's 5 fF load. The longest path sat on the written table within
0.26 ps for every output.

A top uses the models as follows:

* ``read_liberty -max agadir_cpm_func_CC.lib`` and
  ``read_liberty -min agadir_cpm_func_CC_min.lib`` at corner CC.
* The top's own cell and net derates apply to the block's instance as to
  any cell. The setup and hold values already hold the block's 5%.
* The ``group_path`` of the accumulate loops names registers inside the
  block and is left out of the SDC that a top reads.
* The functional model also serves in shift mode (see below).

The setup values of ``rst_n`` and ``ctrl_rst_n`` stay as written, without
derates. Both resets enter two-stage synchronizers, and their bound is the
``set_max_delay`` of the SDC. ``scan_en`` has no arc in any model, since
both mode SDCs hold it by case analysis, so a top must keep it settled
around the shift clock edges.

Model against flat timing
=========================

Each model was placed in a wrapper that passes every port to one instance,
and timed in ``sta`` with the same plain SDC as the flat design (BUFx2
drivers, 5 fF loads, 5% derates). The table gives the worst flat slack of
each port group, and each model's slack less the flat one, in ps (a
positive figure is optimistic). "SS written" is the model as ``write_timing_model``
wrote it, read the same way in a one-off session outside ``make handoff``.

================  ========  ==========  ========  ========  ========
Path              SS flat   SS written  SS model  FF flat   FF model
================  ========  ==========  ========  ========  ========
chan_valid setup  63.52     +46.38      +4.13     313.78    +3.69
chan_valid hold   76.57     +40.62      +7.40     11.68     -0.66
chan_data setup   186.18    +38.46      +1.64     397.05    +3.86
chan_data hold    70.66     +34.77      +3.03     10.80     -0.98
chan_ready setup  339.98    +19.25      +19.25    450.74    +4.86
chan_ready hold   184.57    +19.80      -13.32    99.72     -2.85
meas_ready setup  19.84     +36.71      -3.04     220.39    +1.72
meas_ready hold   54.80     +42.16      +10.33    12.49     +0.96
meas_valid setup  217.61    +19.04      +19.04    340.64    +4.98
meas_valid hold   206.63    +24.27      -13.15    107.47    -2.96
meas_data setup   227.78    +19.04      +19.04    348.77    +4.95
meas_data hold    132.39    +15.26      -13.05    70.65     -2.82
reg_req setup     1642.27   +30.74      +3.17     1902.42   +2.81
reg_req hold      59.63     +18.37      +5.72     15.35     +0.14
reg_write setup   1935.87   +16.38      +3.10     2046.99   +2.77
reg_write hold    63.79     +22.23      +9.02     20.08     +0.16
reg_addr setup    1934.66   +15.27      +1.90     2047.23   +2.47
reg_addr hold     53.60     +22.99      +10.01    14.83     +0.56
reg_wdata setup   1926.87   +15.42      +2.32     2040.89   +2.60
reg_wdata hold    37.09     +21.38      +9.44     6.41      +0.32
reg_ack setup     2030.53   +22.20      +22.20    2088.19   +6.20
reg_ack hold      98.00     -3.31       -15.68    46.29     -4.09
reg_rdata setup   2002.85   +22.26      +22.26    2079.26   +6.22
reg_rdata hold    99.05     -3.80       -15.69    44.88     -4.20
reg_irq setup     2021.22   +22.26      +22.26    2084.69   +6.26
reg_irq hold      104.57    -3.10       -15.71    49.62     -4.15
scan_in setup     155.83    +35.74      +2.35     334.25    +4.44
scan_in hold      52.39     +33.75      +6.82     10.74     +0.81
scan_out setup    214.17    +19.67      +19.67    341.43    +5.27
scan_out hold     108.48    +21.25      -13.09    43.70     -2.83
================  ========  ==========  ========  ========  ========

The remaining difference comes from the drive of the ports. The model takes
an ideal edge at every input, and the top's driver sees only the lumped pin
capacitance, while the flat timing drives the block's own input wire with
BUFx2. At the clock port that costs the flat design 10.3 ps of driver delay
at SS and about 9 ps more in the tree, whose first buffer sees a 150 ps
input slew.
With the clock port driven ideally on both sides, the outputs agreed within
0.7 ps at SS and the inputs differed by 8 to 19 ps, which is the same
effect at the data ports. Characterizing the data ports at their BUFx2 slews
(36 to 59 ps) moved the input figures to between -13 and -15 ps for setup
and +19 and +22 ps for hold, since the clock-port part then stands alone,
so it was not kept. Both trials were one-off sessions at SS.

Against the drive that sign-off assumes, the models are optimistic by up to
22.3 ps in setup and 10.3 ps in hold at SS, and by up to 6.3 ps and 1.0 ps
at FF. A top that drives the block's pins as weakly should time the port
paths with that much more uncertainty. A top clock tree that drives ``clk``
and ``ctrl_clk`` with sharp edges brings the output figures close to zero.

No shift-mode model was written. Every port path that shift uses (scan
inputs to the first flop of each chain, the last flop to the scan outputs,
and the quiet functional ports) is the same path, with the same clock
latency, as in functional mode, where the models time it against the clock
pin. The model's arcs do not depend on the period, so a top times shift
with the functional model under its own shift constraints. A model written
in shift mode would also lose every register behind a clock gate, which
OpenSTA leaves unclocked when the test enable is held at 1.

Read-back
=========

Each view was read back once in a fresh session.

* LEF in OpenROAD: one macro of 237.600 x 148.500 um with 217 signal pins,
  equal to the netlist's port bits. The pins are ``chan_`` on the west edge
  (50, M4), ``meas_`` on the east edge (66, M4), and ``reg_`` (80),
  ``scan_`` (17), clocks and resets (4) on the south edge on M5. VDD and VSS
  have 11 straps each on M9, and M1 to M9 carry one obstruction each. The
  obstructions end at y = 147.929 um, the top of the block's shapes, which
  leaves a strip of 0.571 um under the north edge without pin or shape.
* GDS in KLayout: top cell ``agadir_cpm`` alone, extent 0 to 237.600 um by
  0 to 148.500 um, equal to the LEF outline, 227 cells, and eight instances
  of ``fakeram_256x64`` with no shapes.
* Netlist and SPEF in OpenSTA at each corner and mode: the netlist links,
  and every net with a load carries parasitics. Sixteen drivers have no
  load and no parasitics: eleven inverters in ``engine/peak`` (unread
  ``pick_delay`` and ``pick_metric`` bits), one in ``engine/refit/fma``
  (``fma_done``), and four tie cells in the seed ROMs of the refit and
  Kalman units. These
  cells serve no function and belong to the closure run.
* Liberty in OpenSTA: each model's pins match the netlist's ports bit by
  bit, with 318 timing arcs on the instance, and the ``_min`` model loads
  beside it.

Checks seen to fail
===================

Each check of the hand-off scripts was run once on a bad input.

=====================  ================================================  ============================================================
Check                  Bad input                                         Result
=====================  ================================================  ============================================================
LEF read-back          VDD moved to M8                                   ``VDD is POWER on M8, not POWER on M9``
GDS read-back          LEF outline of 200 um width                       ``layout extent (0,0;237.6,148.5) leaves the ... outline``
SPEF annotation        one loaded net's ``D_NET`` deleted                ``engine\/_1078_/Y drives a loaded net without parasitics``
Model ports            model pin ``meas_ready`` renamed                  ``model alone has {meas_rdy}, netlist alone has {meas_ready}``
Plain SDC              a budget written as ``[expr {400 + 10}]``         ``keeps '$': set_input_delay {*}$compute_outside ...``
SDC equivalence        one plain-SDC slack changed by 1 ps               ``6.40 with the mode SDC, 7.41 with the plain SDC``
=====================  ================================================  ============================================================

Estimates and gaps
==================

No port path of either model starts or ends at an SRAM pin: the scripts
found no timed path from any port group to a macro or from a macro to an
output. The block's worst hold slack at FF (+0.18 ps, at
``bank/g_macro[0].sram/macro/wd_in[12]``) rests on the typical-only
``fakeram_256x64`` view and is an estimate.

Not compared or not done:

* the reset inputs, whose model values stay underated;
* the latency arcs, which matter only to a top with ideal clocks;
* load dependence, since the comparison used the 5 fF load alone;
* models at TT and in shift mode, which were not written;
* the LEF in a top's router, since no top exists yet;
* power and leakage, which the models do not carry.
