==============================
Run record 9: hand-off views
==============================

Release 1.3's run of commit 48d91f6 (run 29) built the hand-off views with
``make handoff`` in its clone, on its own final views, from 20:46 to 21:17
UTC after its sign-off (30.9 minutes at four threads, nothing else running).
Every step passed, with no ``check_setup`` item in either mode at SS and FF,
and ended with the same line as run 27 below. Before the correction step the
functional model at SS was optimistic by up to 6.34 ps at the SDC's drive
and 17.67 ps with ``BUFx16f_ASAP7_75t_R`` on the clocks; after it, no arc
was optimistic at any corner, and the functional models were at most 29.38
ps pessimistic (12.97 ps at the SDC's drive). The least functional port
slack of the flat timing at SS, at the SDC's drive, is +12.97 ps, on the
setup of ``meas_ready``. *Agadir-CPM integration notes*, section 8, gives
every figure of run 29.

The first release 1.3 run (run 27) built the hand-off views with ``make handoff
HANDOFF_DIR=/var/cache/agadir_r27_handoff`` in run 27's clone of commit
4a0a16f, on its own final views, from 16:38 to 17:13 UTC beside run 27's
sign-off (34.8 minutes at four threads). Every step passed, with no
``check_setup`` item in either mode at SS and FF, and ended with ``the plain
SDCs time the flat design as the mode SDCs do, and no model arc is
optimistic at any corner of the drive range``. Before the correction step
the functional model at SS was optimistic by up to 6.33 ps at the SDC's
drive and 17.59 ps with ``BUFx16f_ASAP7_75t_R`` on the clocks; after it, no
arc was optimistic at any corner, and the functional models were at most
29.31 ps pessimistic (13.16 ps at the SDC's drive). The least functional
port slack of the flat timing at SS, at the SDC's drive, is +8.19 ps, on the
setup of ``meas_ready``.

Run 23 rebuilt the hand-off views from the final views of run 22
(``/var/cache/agadir_r20/agadir_cpm``) with models that hold over a range of
drive at the ports, into ``/var/cache/agadir_handoff_work/handoff``. The
recipe of ``make handoff``, ``flow/scripts/handoff.sh``, was run directly
with ``BUILD_DIR``, ``HANDOFF_DIR`` and four threads. The make target
first checks run 22's build stage by stage against the scripts of the
working tree, and would rebuild any stage whose scripts differ. It ran
from 12:49 to 13:25 UTC, 35.6 minutes against
22 for run 22, because each mode and corner is now timed flat at four
drives. For its first 8 minutes the one-off check of *Drive range* ran
beside it. Every step passed, with no ``check_setup`` item in either mode at
SS and FF, and ended with ``the plain SDCs time the flat design as the mode
SDCs do, and no model arc is optimistic at any corner of the drive range``.
*Drive range* below gives the cause, the change and the figures.

Release 1.2 (run 22) rebuilt the hand-off views with the same recipe from
run 22's final views, in run 22's clone on its build
(``/var/cache/agadir_r20/agadir_cpm``) into ``/var/cache/agadir_r20/handoff``,
from 09:08 to 09:30 UTC beside run 22's sign-off. Every step passed, with no
``check_setup`` item in either mode at SS and FF, and no model arc
optimistic. Before the correction step, 428 of 852 functional arcs were
optimistic by up to 6.41 ps at SS and 4.07 ps at FF (run 18: 6.45 and
4.11 ps). After it, model less flat slack lay between -2.21 and -0.04 ps in
setup and between -2.63 and -0.04 ps in hold, in both modes, apart from the
setup of ``scan_en`` in shift (-239.24 ps at SS, -159.91 ps at FF). The
least functional port slack of the flat timing at SS is +20.35 ps, on the
setup of ``chan_valid``. Apart from *Drive range* and *Checks seen to
fail*, the rest of this record gives run 18's hand-off, whose tables were
not written again for runs 22, 23 and 27.

The hand-off views were written from the final views of run 18, the release
run of release 1.1 (database, netlist, SPEF and GDS). Run 18 rebuilt the
block from an empty build with the flow and the hand-off corrected in *Run
record 15: corrections for release 1.1*. The recipe of ``make handoff``,
``flow/scripts/handoff.sh``, was run in run 18's clone on its build
(``/var/cache/agadir_r17/agadir_cpm``) into
``/var/cache/agadir_r17/handoff``, after every stage of the build had
reported its inputs unchanged. It opened one session at a time on four
threads and took 21 minutes, while the sign-off of run 18 ran beside it.
Every step passed, and the comparison ended with ``the plain SDCs time the
flat design as the mode SDCs do, and no model arc is optimistic``. The
netlist, SPEF and GDS in the hand-off folder are byte-identical to run 18's
``final.v``, ``final.spef`` and ``final.gds``. Every figure below comes from
this build unless it names another run. Run 11 gave the first views. Run
16's views, those of release 1.0, were built by the earlier recipe, whose
models took an ideal edge at every port, and run 17 read them with the
present comparison. The sign-off of run 18 gave the verdict OPEN, so the
block is not signed off. Every timing check passed, and the mutants check
alone is open, held as a fault of the command.

Views
=====

The table lists the views and the step that writes each.

=====================================  ==================================================  ============================
File                                   Content                                             Written by
=====================================  ==================================================  ============================
``agadir_cpm.gds``                     routed block, copy of the final GDS                 final stage
``agadir_cpm.lef``                     abstract, pins, supplies and obstructions           ``handoff_abstract.tcl``
``agadir_cpm_func_{ss,ff}.lib``        timing model, functional mode, SS and FF            ``handoff_model.tcl``,
                                                                                           ``handoff_correction.tcl``
``agadir_cpm_func_{ss,ff}_min.lib``    the same with early clock-to-output                 the same
``agadir_cpm_shift_{ss,ff}.lib``       timing model, shift mode, SS and FF                 the same
``agadir_cpm_shift_{ss,ff}_min.lib``   the same with early clock-to-output                 the same
``agadir_cpm.v``                       final netlist without taps and fillers              final stage
``agadir_cpm.spef``                    extracted parasitics                                final stage
``sdc/agadir_cpm_MODE_CC.sdc``         constraints of ``func`` and ``shift`` at SS and FF  ``handoff_sdc.tcl``
``reports/``                           read-back and comparison results                    the read-back steps
=====================================  ==================================================  ============================

The kit ships no GDS for ``fakeram_256x64``. Its eight instances are empty
cells in ``agadir_cpm.gds``, and the layout of the real memory must replace
them before tape-out. ``README.txt`` in the hand-off folder repeats this
note, and ``SHA256SUMS`` lists the checksums of the views.

Constraints by mode
===================

The mode SDCs count every port budget from the register nearest the mean
clock arrival, through a helper of the sign-off command that a plain STA
session does not have. ``handoff_sdc.tcl`` reads each mode SDC on the routed
block at one corner, takes that register's propagated arrival, and writes
each budget as a delay from the clock edge at the port. The arrival is added
to an input delay and taken from an output delay. The late arrival sets
``-max`` and the early one ``-min``, as OpenSTA does with a reference pin.
The arrivals move by about 240 ps between the corners, so each mode has one
SDC a corner. The arrivals of run 18 are listed below (run 16: 570.16 /
490.54 ps for ``clk`` at SS). Both modes take the same registers, since the
shift SDC now clocks every register in plain OpenSTA.

=====  ======  ===============  ===============  ======================================================
Mode   Corner  clk (ps)         ctrl_clk (ps)    Reference registers (clk, ctrl_clk)
=====  ======  ===============  ===============  ======================================================
func   SS      558.36 / 480.92  286.03 / 241.21  ``peak/select_magnitude[32]``, ``record_high_q[176]``
func   FF      315.44 / 269.34  157.80 / 134.50  ``refit/word[18].value[27]``, ``record_q[352]``
shift  SS      558.36 / 480.92  286.03 / 241.21  the same as ``func`` at SS
shift  FF      315.44 / 269.34  157.80 / 134.50  the same as ``func`` at FF
=====  ======  ===============  ===============  ======================================================

Each arrival is given late / early. At SS the channel inputs and the
measurement outputs thus read::

    set_input_delay  -clock clk      -max   968.36 [get_ports {chan_valid chan_data[*]}]
    set_input_delay  -clock clk      -min   480.92 [get_ports {chan_valid chan_data[*]}]
    set_output_delay -clock clk      -max   -48.36 [get_ports {meas_valid meas_data[*]}]
    set_output_delay -clock clk      -min  -480.92 [get_ports {meas_valid meas_data[*]}]

The plain SDCs also give ``rst_n`` and ``ctrl_rst_n`` a zero input delay on
their own clocks, so that the ``set_max_delay`` bound of each reset applies
from its pin. Each plain SDC was read in a plain ``sta`` session with the
hand-off netlist and SPEF. ``check_setup -verbose`` reported no item (no
unclocked register, no unconstrained endpoint, no input or output without a
delay) in either mode at SS or FF, and ``handoff_unconstrained.txt`` lists
none. Every port arc (port, check, edge and clock) gave the same slack under
the plain SDC as under the mode SDC, to the 0.01 ps of the reports, in both
modes and at both corners. The functional worst setup slack is +5.41 ps at
SS, at ``engine/refit/operand_c[18]`` (run 16: +11.33 ps at
``engine/peak/square[52]``), and the worst hold slack is +7.38 ps at FF, at
``engine/cordic/operand_im[11]`` (run 16: +5.48 ps at an SRAM data pin). The
sign-off of run 18 and the flow's own final report give the same +5.4 ps and
+7.4 ps on the same endpoints, now that the flow reads the parasitics ahead
of each SDC as sign-off does. The least functional port slack at SS is
+19.15 ps, on the setup of ``meas_ready`` (run 16: +33.73 ps, on the hold of
``scan_in[4]``).

Timing models
=============

The models were written by OpenSTA's ``write_timing_model`` in a session of
their own for each mode and corner, with that corner's Liberty, the SPEF and
the plain SDC without ``set_driving_cell``. A driver on the clock port would
otherwise be counted into every arc. Instead every input, ``clk`` and
``ctrl_clk`` included, gets the slew that the SDC's ``BUFx2_ASAP7_75t_R``
driver gives it in the flat read-back (159.0 ps rising at ``clk`` at SS and
70.6 ps at FF, against 152.5 ps at SS in run 16). The written model is then
mended in three steps.

``write_timing_model`` leaves ``set_timing_derate`` out. A top's cell derate
acts on the model's clock-to-output and latency arcs, but never on a setup
or hold value. Each setup and hold value (420 a corner in the functional
models, 428 in the shift models, none left as written) is therefore taken
from the derated flat timing, as the period less the worst setup slack from
the port, or the worst hold slack negated, with a zero input delay and no
uncertainty. The setup values of ``rst_n`` and ``ctrl_rst_n`` are taken the
same way under their ``set_max_delay`` bound, so that a top times that bound
from the pin.

An arc holds one delay, and ``write_timing_model`` gives each output the
delay of its longest path, which a top also takes for hold. The ``_min``
models differ only there: each clock-to-output table is moved by the
underated gap between the shortest and the longest path to its output at
the SDC's 5 fF load. The longest path sat on the written table within
0.22 ps for each of the 108 outputs, in every model.

At the port slews the models were still optimistic on some arcs, because an
ideal ramp of the driver's slew at ``clk`` delays the first tree buffer more
than the driver's own waveform does. ``handoff_correction.tcl`` times every
port arc through the model in a wrapper and moves each arc that gives more
slack than the flat design by the difference and 0.05 ps, in its setup or
hold value or its clock-to-output table. Before this step 428 of the 852
functional arcs were optimistic, by up to 6.45 ps at SS and 4.11 ps at FF,
and 430 of the 860 shift arcs, by up to 6.45 ps and 4.12 ps (run 17 on run
16's views: 6.59 ps and 4.46 ps).

A top uses the models as follows:

* ``read_liberty -max agadir_cpm_MODE_CC.lib`` and
  ``read_liberty -min agadir_cpm_MODE_CC_min.lib`` at corner CC, with the
  model of the mode being timed.
* The top's own cell and net derates apply to the block's instance as to
  any cell. The setup and hold values already hold the block's 5%.
* The ``group_path`` of the accumulate loops names registers inside the
  block and is left out of the SDC that a top reads.

``scan_en`` has no arc in the functional models, which hold it at 0 by case
analysis. In the shift models it is timed against both clocks, because it
reaches the clock gates of both domains and the SRAM chip enables.

Model against flat timing
=========================

The last step of ``make handoff`` reads each corrected model in a fresh
wrapper session with the same plain SDC as the flat design (BUFx2 drivers,
5 fF loads, 5% derates), times every port arc, and compares it with the flat
timing of the hand-off netlist and SPEF. It fails on any arc where the model
gives more slack. The table gives, for each port group of the functional
mode, the worst flat slack and the range of the model's slack less the flat
slack over its arcs, in ps (a negative figure is pessimistic). The figures
are those of ``compare_summary.txt``.

================  =======  ===============  =======  ===============
Path              SS flat  SS model - flat  FF flat  FF model - flat
================  =======  ===============  =======  ===============
chan_valid setup  19.52    -0.05 to -0.05   315.08   -0.05 to -0.05
chan_valid hold   116.26   -2.02 to -1.95   24.64    -2.23 to -2.22
chan_data setup   124.74   -0.05 to -0.05   369.78   -0.05 to -0.05
chan_data hold    87.88    -2.46 to -1.93   12.93    -2.68 to -2.21
chan_ready setup  332.92   -2.03 to -2.01   445.12   -2.02 to -2.00
chan_ready hold   190.56   -0.05 to -0.05   108.70   -0.05 to -0.05
meas_ready setup  19.16    -0.05 to -0.05   185.46   -0.05 to -0.05
meas_ready hold   75.92    -1.96 to -1.88   17.92    -2.20 to -2.19
meas_valid setup  231.04   -1.90 to -1.86   349.25   -1.94 to -1.90
meas_valid hold   195.76   -0.05 to -0.05   104.27   -0.05 to -0.05
meas_data setup   243.00   -2.01 to -1.66   356.09   -2.04 to -1.69
meas_data hold    126.17   -0.05 to -0.04   71.20    -0.05 to -0.05
reg_req setup     1663.63  -0.05 to -0.05   1896.38  -0.05 to -0.05
reg_req hold      74.43    -2.18 to -2.10   22.02    -2.39 to -2.38
reg_write setup   1934.21  -0.05 to -0.05   2046.67  -0.05 to -0.05
reg_write hold    64.57    -2.21 to -2.12   20.04    -2.42 to -2.41
reg_addr setup    1928.73  -0.05 to -0.04   2045.21  -0.05 to -0.05
reg_addr hold     52.14    -2.23 to -2.04   13.81    -2.44 to -2.32
reg_wdata setup   1928.59  -0.06 to -0.04   2044.59  -0.05 to -0.05
reg_wdata hold    52.35    -2.31 to -2.05   11.03    -2.53 to -2.32
reg_ack setup     2032.56  -2.13 to -2.08   2088.65  -2.13 to -2.10
reg_ack hold      97.01    -0.05 to -0.05   46.14    -0.05 to -0.05
reg_rdata setup   1991.00  -2.16 to -1.87   2072.06  -2.17 to -1.89
reg_rdata hold    101.73   -0.05 to -0.05   48.81    -0.05 to -0.05
reg_irq setup     2028.28  -2.09 to -2.04   2086.27  -2.09 to -2.05
reg_irq hold      100.18   -0.05 to -0.05   48.01    -0.05 to -0.05
scan_in setup     190.92   -0.05 to -0.05   334.35   -0.05 to -0.05
scan_in hold      30.39    -2.38 to -1.82   7.45     -2.61 to -2.15
scan_out setup    89.89    -2.00 to -0.97   265.99   -1.99 to -0.57
scan_out hold     156.35   -0.05 to -0.05   75.01    -0.05 to -0.05
rst_n setup       936.03   -0.05 to -0.05   979.88   -0.05 to -0.04
ctrl_rst_n setup  3982.73  -0.05 to -0.05   4028.12  -0.05 to -0.05
================  =======  ===============  =======  ===============

The table gives every port arc as pessimistic, by at most 2.68 ps. The setup
values of the resets sit within 0.05 ps of the flat timing under their
``set_max_delay`` bounds. In shift mode each group's hold figures equal the
functional ones, its setup slack is at least 7,412 ps at SS, and the model's
slack less the flat slack lies within 0.01 ps of the functional figures. The
one exception is the shift models' setup arc of ``scan_en`` against ``clk``,
which is pessimistic by 239.23 ps at SS and 159.96 ps at FF and keeps
5,643.69 ps of slack at SS. Its one setup value must also hold the
``set_max_delay`` bound from the ``ctrl_clk`` budget of ``scan_en``, which
ignores clock latency, so it cannot take off the latency of the SRAM clock
pins at which the path ends.

The models of run 16 took an ideal edge at every port, and the first tree
buffers were faster in them than in the block. Read by the same comparison
on run 16's views (run 17), they were optimistic by up to 23.20 ps in setup
and 10.81 ps in hold at SS, and their reset setup values, with the clock
latency taken off, by up to 499 ps. A one-off comparison on run 16's views
(run 17), outside ``make handoff``, drove both clock ports with
``BUFx16f_ASAP7_75t_R`` (27 ps at ``clk``). The functional model at SS was
then optimistic by up to 11.7 ps on input setup and output hold, and
pessimistic by up to 20.1 ps on input hold, so a top with sharper clock
edges should time the flat views under its own drivers or add that
difference as margin. It was not repeated on run 18.

Read-back
=========

Each view was read back once in a fresh session.

* LEF in OpenROAD: one macro of 237.600 x 148.500 um with 217 signal pins,
  equal to the netlist's port bits. The pins are ``chan_`` on the west edge
  (50, M4), ``meas_`` on the east edge (66, M4), and ``reg_`` (80),
  ``scan_`` (17), clocks and resets (4) on the south edge on M5. VDD and VSS
  have 22 straps each on M9, and M1 to M9 and the six threshold-voltage
  layers carry one obstruction each. The obstructions end at y = 147.389 um,
  the top of the block's shapes, which leaves a strip of 1.111 um under the
  north edge without pin or shape (0.481 um in run 16). The LEF differs
  from run 16's in those 15 obstruction lines alone.
* GDS in KLayout: top cell ``agadir_cpm`` alone, extent 0 to 237.600 um by
  0 to 148.500 um, equal to the LEF outline, 234 cells, and eight instances
  of ``fakeram_256x64`` with no shapes. Run 16's GDS had 227 cells. Run
  18's netlist uses ten cell types that run 16's does not, nine of them
  SLVT, and three of run 16's types no longer occur.
* Netlist and SPEF in OpenSTA in each mode at each corner: the netlist
  links, and every driver carries parasitics. Run 16's netlist had sixteen
  drivers without a load or parasitics, which the synthesis of release 1.1
  removes, and run 18 has none.
* Plain SDCs in OpenSTA: ``check_setup -verbose`` reports no item in either
  mode at SS or FF.
* Liberty in OpenSTA: each model's pins match the netlist's 20 ports bit
  by bit, with 318 timing arcs on the instance in the functional models and
  322 in the shift models, and each ``_min`` model loads beside its model.

Drive range
===========

The models of runs 18 and 22 were corrected at the drive that the SDC
states, ``BUFx2_ASAP7_75t_R`` on every input. A one-off trial on run 16's
views (run 17) had found the functional model at SS optimistic by up to
11.7 ps with ``BUFx16f_ASAP7_75t_R`` on both clock ports. A model keeps each
arc as one setup or hold value, or one clock-to-output table over load,
while in the block a sharper clock edge speeds up the first buffers of the
tree and a sharper data edge the first gate behind an input.

The hand-off now states a range of drive as a requirement on the top
(*Agadir-CPM integration notes*, section 8): every input, clocks included,
takes an edge between those of ``BUFx16f_ASAP7_75t_R`` and
``BUFx2_ASAP7_75t_R``, with clocks and data inputs free of each other. An
arc depends on the edge at its own port and at its clock port, so the range
has four corners, named by the clock and data drivers. ``handoff_paths.tcl``
holds them (``drive_range``, ``apply_drive``). The flat read-back, the
correction step and the model read-back time every port arc at each corner.
The correction moves each arc by the largest excess over the four and
0.05 ps, and the comparison fails on an optimistic arc at any of them. The
models are still written at the slews that the SDC's driver gives
(158.6 ps rising at ``clk`` at SS, against 27.2 ps with
``BUFx16f_ASAP7_75t_R``). The correction
step of run 23 reported, for the functional model at SS::

    handoff: agadir_cpm_func_ss, sdc drive, 428 of 852 arcs optimistic before correction, by up to 6.41 ps
    handoff: agadir_cpm_func_ss, sharp drive, 424 of 852 arcs optimistic before correction, by up to 16.62 ps
    handoff: agadir_cpm_func_ss, sharp_clock drive, 428 of 852 arcs optimistic before correction, by up to 17.19 ps
    handoff: agadir_cpm_func_ss, sharp_data drive, 424 of 852 arcs optimistic before correction, by up to 10.64 ps
    handoff: agadir_cpm_func_ss, 636 of 852 arcs moved

The table gives the greatest model less flat slack of the functional
models, in ps, before and after. Run 22's models were read by the unchanged
model read-back and comparison of run 23 against run 23's flat timing (a
positive figure is optimistic). The shift models give the same figures
within 0.01 ps, apart from the hold of ``scan_en`` in run 22's shift model
at FF with ``BUFx16f_ASAP7_75t_R`` on the data inputs, +2.49 ps.

======  =================  ========  ========  ========  ========
                           Run 22 models       Run 23 models
                           ------------------  ------------------
Corner  Clock / data       Setup     Hold      Setup     Hold
======  =================  ========  ========  ========  ========
SS      BUFx2 / BUFx2      -0.05     -0.04     -0.05     -7.44
SS      BUFx16f / BUFx16f  +2.05     +11.14    -8.77     -0.05
SS      BUFx16f / BUFx2    +11.14    +11.14    -0.04     -0.05
SS      BUFx2 / BUFx16f    -1.16     +10.64    -1.16     -0.05
FF      BUFx2 / BUFx2      -0.05     -0.05     -0.05     -1.81
FF      BUFx16f / BUFx16f  -1.06     +2.92     -3.82     -0.05
FF      BUFx16f / BUFx2    +2.92     +2.92     -0.04     -0.05
FF      BUFx2 / BUFx16f    -0.74     +1.77     -0.74     -0.05
======  =================  ========  ========  ========  ========

The cost is pessimism at the other corners. The most pessimistic functional
arc is the hold of ``reg_wdata[17]`` with ``BUFx16f_ASAP7_75t_R`` on the
clocks, -28.86 ps at SS and -8.88 ps at FF, and at the SDC's drive the
models are up to 12.82 ps pessimistic at SS (``chan_data[15]`` hold),
against 2.40 ps in run 22. The integration notes give every corner. One
value per arc cannot follow the edge. Check and delay tables indexed by the
clock and data transitions would remove this margin, and were not written.

A one-off check outside ``make handoff`` timed the functional models of run
23 and the flat design with ``BUFx4f_ASAP7_75t_R``, a point inside the range
(82.9 ps rising at ``clk`` at SS), on the clocks, on the data inputs and on
both. Model less flat slack lay between -21.36 and -0.05 ps at SS and
between -6.91 and -0.05 ps at FF, so no arc was optimistic there.

The flat slack of the port arcs itself moves with the drive, since the
driver's own delay is part of the clock arrival and the plain SDC's budgets
count from arrivals taken with ``BUFx2_ASAP7_75t_R``. With
``BUFx16f_ASAP7_75t_R`` on the clocks the setup of ``chan_valid`` has
-43.62 ps of flat slack at SS (+20.35 ps at the SDC's drive), and the model
gives -43.67 ps. The model follows the flat design there, and how a top
balances its tree against the block's insertion delay at a sharper edge was
not examined.

Checks seen to fail
===================

Each check of the hand-off scripts was run once on a bad input. The LEF
and GDS read-backs were run on the views of run 11 and have not changed
since. The checks that release 1.1 rewrote, and the model comparison that
run 23 extended to the drive range, were run again in run 23. Each ran the
unchanged script of run 23, as ``handoff.sh`` runs it, on a scratch copy
under ``/var/cache/agadir_handoff_work`` with one thing broken: run 22's
SPEF for the annotation, a copy of the functional mode SDC for the plain
SDC (``handoff_sdc.tcl`` on run 22's final database, from a scratch
directory holding the copy), run 23's functional SS model for the ports and
run 23's reports for the SDC equivalence. The model comparison read run
22's models, which were corrected at the SDC's drive alone, with run 23's
flat timing. Each of these runs exited with status 1. The two rows of
constraint coverage were run on the views of run 16 (run 17).

=====================  ===  ====================================================  ============================================================
Check                  Run  Bad input                                             Result
=====================  ===  ====================================================  ============================================================
LEF read-back          11   VDD moved to M8                                       ``VDD is POWER on M8, not POWER on M9``
GDS read-back          11   LEF outline of 200 um width                           ``layout extent (0,0;237.6,148.5) leaves the ... outline``
SPEF annotation        23   ``D_NET`` of ``engine/cordic/_1078_`` deleted         ``engine\/cordic\/_4078_/Y drives a loaded net without
                                                                                  parasitics``
Model ports            23   model pin ``meas_ready`` renamed ``meas_rdy``         ``model and netlist differ: model alone has {meas_rdy},
                                                                                  netlist alone has {meas_ready}``
Plain SDC              23   channel input budget written as                       ``agadir_cpm_func_ss.sdc keeps '$': set_input_delay
                            ``[expr {400 + 10}]``                                 {*}$compute_outside -max [expr {400 + 10}] [get_ports
                                                                                  {chan_valid chan_data[*]}]``
SDC equivalence        23   plain-SDC slack of ``chan_valid`` setup rise at SS    ``func ss chan_valid setup rise clk: 20.34 with the mode
                            raised by 1 ps                                        SDC, 21.35 with the plain SDC``
Model optimism         23   run 22's models, corrected at the SDC's drive alone   ``func ss sharp_clock reg_wdata[4] setup fall ctrl_clk: model
                                                                                  optimistic by 11.14 ps (1885.87 against 1874.73 flat)``,
                                                                                  one of 3,553 arcs
Constraint coverage    17   shift SDC of run 16                                   ``not listed: unconstrained chan_ready``
Constraint coverage    17   ``rst_n`` listed, with its input delay in place       ``listed but not reported: no_input_delay rst_n``
=====================  ===  ====================================================  ============================================================

The plain-SDC check looks for what only the sign-off helpers define (``$``,
``{*}``, ``at_mean_arrival``, ``source``). The budget written as an
expression failed it because the line then kept its variable. A bracketed
``expr`` without a variable would pass into the plain SDC, which OpenSTA
reads.

Estimates and gaps
==================

One port path of the models ends at an SRAM pin: the setup of ``scan_en``
against ``clk`` in the shift models, at the SRAM chip enables (``ce_in`` of
``bank/g_macro[4]`` is the worst). It rests on the typical-only
``fakeram_256x64`` view and is an estimate. No other port path starts or
ends at a macro. The block's worst hold slack at FF, +7.38 ps at
``engine/cordic/operand_im[11]``, is not at an SRAM. The worst at an SRAM
input, +17.7 ps at ``wd_in[51]`` of ``bank/g_macro[6]`` in both modes, is an
estimate, and falls short of the 20 ps to which the flow repairs the SRAM
inputs (*Agadir-CPM integration notes*, section 5).

Not compared or not done:

* the latency arcs, which matter only to a top with ideal clocks;
* load dependence, since the comparison used the 5 fF load alone;
* models at TT, which were not written;
* the LEF in a top's router, since no top exists yet;
* power and leakage, which the models do not carry;
* drives inside the range other than its four corners, apart from the
  one-off check with ``BUFx4f_ASAP7_75t_R``, and any drive outside it;
* a top's clock balancing against the block's insertion delay at a sharper
  edge.
