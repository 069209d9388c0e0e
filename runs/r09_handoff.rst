==============================
Run record 9: hand-off views
==============================

The hand-off views were written from the final views of run 16, the
release run (database, netlist, SPEF and GDS). Run 16 rebuilt the block from
an empty build and reproduced run 14's databases up to the routing repair.
The stage ``eco_swap`` then swapped 128 logic cells to SLVT (113 in
``meas_fifo``, 15 in ``engine/refit``) without moving a wire, so its final
views differ from run 14's in those cell masters alone. The recipe of
``make handoff``, ``flow/scripts/handoff.sh``, was run on run 16's build
(``/var/cache/agadir_release/agadir_cpm``) into
``/var/cache/agadir_release/handoff``, without rebuilding the final stage.
It opened one session at a time on four threads, took about 10 minutes and
completed every step. The netlist, SPEF and GDS in the hand-off folder are
byte-identical to run 16's ``final.v``, ``final.spef`` and ``final.gds``,
and the LEF and the four mode SDCs are byte-identical to those of run 14.
Every figure below comes from this build unless it names run 11 or run 14.
Run 11 gave the first views, and run 14's views were built with the same
scripts. The sign-off of run 16 gave the verdict OPEN, so the block is not
signed off. Every timing check passed, and the mutants check alone is open,
held as a fault of the command.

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
pin. The arrivals move by about 250 ps between the corners, so each mode has
one SDC a corner. The arrivals used are listed below, and they are the same
as in run 14. The shift mode takes other registers, since OpenSTA clocks
fewer of them there (see below).

=====  ======  ===============  ===============  ==============================================
Mode   Corner  clk (ps)         ctrl_clk (ps)    Reference registers (clk, ctrl_clk)
=====  ======  ===============  ===============  ==============================================
func   SS      570.16 / 490.54  291.91 / 246.25  lane 1 ``product_i[6]``, ``record_q[480]``
func   FF      323.56 / 280.39  161.10 / 137.39  lane 1 ``data_q_phasor[11]``, ``record_q[111]``
shift  SS      606.96 / 529.91  278.97 / 240.93  ``rec_slot[2]``, ``snapshot_q[124]``
shift  FF      357.24 / 312.29  155.43 / 134.80  ``holding_q[9]``, ``snapshot_q[100]``
=====  ======  ===============  ===============  ==============================================

Each arrival is given late / early. At SS the channel inputs and the
measurement outputs thus read::

    set_input_delay  -clock clk      -max   980.16 [get_ports {chan_valid chan_data[*]}]
    set_input_delay  -clock clk      -min   490.54 [get_ports {chan_valid chan_data[*]}]
    set_output_delay -clock clk      -max   -60.16 [get_ports {meas_valid meas_data[*]}]

Each plain SDC was read in a plain ``sta`` session with the hand-off netlist
and SPEF. On every port group and over the whole block it gave the same
worst setup and hold slack as the mode SDC within 0.01 ps, in both modes and
at both corners. The functional worst setup slack is +11.33 ps at SS, at
``engine/peak/square[52]`` (run 14: -2.21 ps at
``engine/refit/operand_c[10]``), and the worst hold slack is +5.48 ps at FF,
at an SRAM data pin, as in run 14. The sign-off of run 16 gives the same
+11.33 ps and +5.48 ps, and the flow's own final report of run 16 gives
+11.3 ps at SS on ``engine/peak/square[52]``. In run 14 the flow's report
gave -5.2 ps on ``meas_fifo/ring_q[276]`` from ``meas_ready``, because it
launches that port at a clock latency of 584.9 ps where the mode SDC takes
570.16 ps. The swaps in ``meas_fifo`` raised the setup slack of
``meas_ready`` at SS from +9.54 ps to +48.07 ps under the mode and plain
SDCs, and lowered its hold slack at FF from +25.10 ps to +16.62 ps.

In shift mode, plain OpenSTA leaves ``chan_data``, ``chan_ready``, the
``meas_`` ports and every ``scan_out`` port unconstrained under both SDCs,
because a clock gate whose test enable is held at 1 passes no edge there.
The ``scan_out`` ports were still timed in run 11, and the worst scan input
is now ``scan_in[0]``, on ``ctrl_clk``. The reports give only the worst
port of each group, so whether ``scan_in[7:1]`` are still timed was not
read out. The sign-off command times those paths.

Timing models
=============

The models were written by OpenSTA's ``write_timing_model`` in a session
of their own for each corner, with that corner's Liberty, the SPEF and the
plain functional SDC without ``set_driving_cell``. A driver on the clock
port would otherwise be counted into every arc. The first comparison with
flat timing (run 11) showed two faults, and ``handoff_model.tcl`` mends
both on the written model.

``write_timing_model`` leaves ``set_timing_derate`` out. In run 11's model
the written setup value of ``chan_valid`` is -55.63 ps, which is the underated data arrival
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
0.28 ps at SS and 0.29 ps at FF for every output.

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
positive figure is optimistic). The figures are those of
``compare_func_ss.txt`` and ``compare_func_ff.txt``.

================  ========  ========  ========  ========
Path              SS flat   SS model  FF flat   FF model
================  ========  ========  ========  ========
chan_valid setup  38.51     +5.09     312.14    +4.21
chan_valid hold   103.45    +6.52     24.52     -1.35
chan_data setup   155.07    +0.71     383.36    +3.88
chan_data hold    83.23     +6.29     15.05     -1.20
chan_ready setup  336.42    +19.34    448.79    +4.64
chan_ready hold   188.42    -13.41    101.58    -2.67
meas_ready setup  48.07     -3.06     220.65    +1.16
meas_ready hold   52.79     +10.25    16.62     +1.14
meas_valid setup  217.70    +19.13    340.70    +4.67
meas_valid hold   207.51    -13.27    107.57    -2.76
meas_data setup   232.58    +19.16    350.32    +4.70
meas_data hold    131.53    -13.11    69.89     -2.49
reg_req setup     1636.64   +3.25     1900.21   +3.01
reg_req hold      59.55     +5.73     15.65     -0.10
reg_write setup   1938.91   +2.40     2046.95   +2.69
reg_write hold    60.63     +9.71     19.80     +0.14
reg_addr setup    1937.44   +1.35     2045.96   +2.49
reg_addr hold     53.57     +10.48    13.82     +0.53
reg_wdata setup   1923.14   +2.17     2039.31   +2.69
reg_wdata hold    45.67     +9.95     11.97     +0.24
reg_ack setup     2027.18   +22.73    2086.84   +6.10
reg_ack hold      101.08    -16.18    47.53     -4.09
reg_rdata setup   1962.18   +22.85    2060.75   +6.23
reg_rdata hold    100.88    -16.19    46.79     -4.12
reg_irq setup     2011.09   +22.86    2080.47   +6.22
reg_irq hold      113.39    -16.27    53.62     -4.22
scan_in setup     64.60     +6.70     289.08    +4.59
scan_in hold      33.73     +6.99     15.22     -1.41
scan_out setup    147.76    +19.66    288.34    +4.96
scan_out hold     128.59    -13.20    51.21     -2.63
================  ========  ========  ========  ========

In run 11 the model as ``write_timing_model`` wrote it, before both
repairs, was read the same way in a one-off session outside
``make handoff``. It was optimistic by up to 46.38 ps in setup and 42.16 ps
in hold at SS. That session was not repeated on run 14 or run 16.

The remaining difference comes from the drive of the ports. The model takes
an ideal edge at every input, and the top's driver sees only the lumped pin
capacitance, while the flat timing drives the block's own input wire with
BUFx2. Two one-off trials at SS on run 11 showed the size of each part, and
they were not repeated on run 14 or run 16. At the clock port the BUFx2 cost
the flat design 10.3 ps of driver delay at SS and about 9 ps more in the
tree, whose first buffer saw a 150 ps input slew. With the clock port driven
ideally on both sides, the outputs agreed within 0.7 ps at SS and the inputs
differed by 8 to 19 ps, which is the same effect at the data ports.
Characterizing the data ports at their BUFx2 slews (36 to 59 ps) moved the
input figures to between -13 and -15 ps for setup and +19 and +22 ps for
hold, since the clock-port part then stands alone, so it was not kept.

Against the drive that sign-off assumes, run 16's models are optimistic by
up to 22.86 ps in setup and 10.48 ps in hold at SS, and by up to 6.23 ps and
1.14 ps at FF (run 14: 22.86 and 10.48 ps at SS, 6.23 and 0.78 ps at FF).
Only the hold figure at FF moved, on ``meas_ready``. A top that drives the
block's pins as weakly should time the port paths with that much more
uncertainty. A top clock tree that drives ``clk`` and ``ctrl_clk`` with
sharp edges brings the output figures close to zero.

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
  have 22 straps each on M9 (11 in run 11), and M1 to M9 carry one
  obstruction each. The obstructions end at y = 148.019 um, the top of the
  block's shapes, which leaves a strip of 0.481 um under the north edge
  without pin or shape (0.571 um in run 11).
* GDS in KLayout: top cell ``agadir_cpm`` alone, extent 0 to 237.600 um by
  0 to 148.500 um, equal to the LEF outline, 227 cells, and eight instances
  of ``fakeram_256x64`` with no shapes. Run 14's GDS had 225 cells, and the
  two more are ``AOI22x1_ASAP7_75t_SL`` and ``OA33x2_ASAP7_75t_SL``, which
  only the swapped cells use.
* Netlist and SPEF in OpenSTA at each corner and mode: the netlist links,
  and every net with a load carries parasitics. Sixteen drivers have no
  load and no parasitics: eleven inverters in ``engine/peak`` (unread
  ``pick_delay`` and ``pick_metric`` bits), one in ``engine/refit/fma``
  (``fma_done``), and four tie cells in the seed ROMs of the refit and
  Kalman units. These cells serve no function. They were to be removed in
  the closure run and are still present in run 16, with the same names.
* Liberty in OpenSTA: each model's pins match the netlist's ports bit by
  bit, with 318 timing arcs on the instance, and the ``_min`` model loads
  beside it.

Checks seen to fail
===================

Each check of the hand-off scripts was run once on a bad input, on the
views of run 11. The scripts have not changed since, so this was not
repeated on run 14 or run 16.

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
output. The block's worst hold slack at FF (+5.48 ps, at
``bank/g_macro[0].sram/macro/wd_in[13]``) rests on the typical-only
``fakeram_256x64`` view and is an estimate, as does the worst hold slack in
shift mode at FF (+9.17 ps, at ``bank/g_macro[7].sram/macro/addr_in[2]``).

Not compared or not done:

* the reset inputs, whose model values stay underated;
* the latency arcs, which matter only to a top with ideal clocks;
* load dependence, since the comparison used the 5 fF load alone;
* models at TT and in shift mode, which were not written;
* the LEF in a top's router, since no top exists yet;
* power and leakage, which the models do not carry.
* the shift-mode figures of each scan port, since the reports give only the
  worst port of a group;
* the bad-input runs and the one-off model trials, which date from run 11.
