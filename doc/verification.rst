============================
Agadir-CPM verification plan
============================

.. sectnum::

Approach
========

The design is verified against a bit-exact reference model
(model/agadir_model.py), written from the specification before the RTL. A
case generator (model/gen_cases.py) writes stimulus scripts and the model's
expected measurement words into tests/cases. The self-checking top-level
testbench (tests/agadir_cpm_tb.sv) was written from the specification and the
interface by an engineer who wrote no RTL. It runs the scripts through the
ports and compares every word in order. Unit testbenches under tests/unit
compare each datapath unit with the model at its own boundary.

The sign-off command runs the top-level testbench on the RTL and on the
netlists, measures coverage and draws mutants. The project's own scripts cover
what the command does not.

Case format
===========

Each case directory holds two files of hexadecimal words, one word per line.
stream.hex is a script that the testbench runs in order. Bits 63:60 of each
word give the operation, as listed below.

====  ================  ======================================================
Op    Name              Meaning
====  ================  ======================================================
0     beat              present ``chan_data`` = bits 47:0 with ``chan_valid``
1     idle              bits 31:0 cycles of ``clk`` with ``chan_valid`` low
2     write             register write, address bits 43:32, data bits 31:0
3     drain             wait until every word of the closed occasions has left
4     read              register read, address bits 43:32, expected bits 31:0
F     end               end of the script
====  ================  ======================================================

expect.hex holds the expected measurement words in order and ends with
FFFFFFFFFFFFFFFF, which no measurement word can equal because a word with no
path has bits 53:32 clear. The model applies a register write to every
occasion whose first station follows the write in the script. The generator
places a drain before every write that follows traffic, so the occasion that a
write first reaches is fixed. Every case starts from the reset state.

The snapshot case also holds alternatives.hex, the words of its occasion for
each pair of REF_SLOT and MAX_PATHS, in the same format. The testbench repeats
that occasion while it changes the settings itself, and checks each occasion
against the alternatives.

Unit testbenches
================

The unit testbenches below are built with Verilator by their scripts, each
into its own folder under build/, and CI runs all but ``run_gates.sh``.
``run_fp.sh`` and ``run_engine.sh`` take the RTL from ``RTL_DIR`` when it is
set, and ``run_cdc_sweep.sh`` and ``run_reset_events.sh`` from ``--rtl``.

======================  ====================================  ==================================================
Script                  Units                                 Reference
======================  ====================================  ==================================================
tests/unit/run_fp.sh    ``cpm_fma``, ``cpm_refit``,           model/fp32.py vectors with corner cases; model
                        ``cpm_cordic``, ``cpm_kalman``        refit, CORDIC and Kalman steps
tests/unit/run_engine   ``cpm_engine`` with lanes, picker     model sweeps, picks, update writes and results,
.sh                     and update                            bit for bit, at 3 to 6 lanes
tests/unit/run_infra    ``cpm_ingest``, ``cpm_regs``,         framing rules, clamps, protocol and reset sweeps
.sh                     crossings, FIFO, top with stand-ins   written from the interface
tests/unit/run_gates    clock gates of ``cpm_lane_bank`` and  clocking rules of the specification, at 3 to 6
.sh                     ``cpm_update``                        lanes
tests/unit/run_cdc      snapshot and record crossings         reset rules of the specification, each reset in
_sweep.sh                                                     every edge of its clock over each transfer
tests/unit/run_reset    the whole block through its ports     records and IRQ_STATUS events of the interface
_events.sh                                                    around a compute reset
======================  ====================================  ==================================================

Clock gates
-----------

Power is not visible at the ports, and the top-level testbench may not probe
inside the design, so a clock gate held open changes no result that it can
see. gate_tb therefore watches the output of every lane's gate and of the
update unit's gate and applies three rules in every cycle. The gate must pass
every edge while the synchronous reset is high and every edge while
``scan_en`` is high. With both low, it must pass no edge more than five
cycles after the unit's last work, which is the lane pipeline from a beat to
its accumulator, and no edge at all after an update pass has ended. Lanes
past delay 63 get no beat, so their gates must stay shut through the last
pass. The bench also requires each gate to have opened for its work, so that
a gate that never opens cannot pass.

The rules were seen to fail on copies of the RTL made for the purpose:

==================================================  ==========================================
Change in the copy                                  Rule that failed, at every lane count
==================================================  ==========================================
lane 0 gate enable with ``rst | in_valid`` held 1   idle, lane 0 in every group
update gate test enable inverted                    idle and test enable, update unit
lane gate enable without ``rst``                    reset, every lane (three lanes only)
==================================================  ==========================================

The first two changes are mutants 0 and 19 of the sign-off draw. They
survive it, because the draw counts only the top-level testbench. A sign-off
run of the lock, design, bench and mutant checks on this version caught 25 of
30 mutants over all modules (the bar is 26) and 16 of 20 in control logic
(the bar is 14).

Reset cases
===========

The specification states what each reset does alone and together, its
minimum length of 8 ``ctrl_clk`` cycles, and that no port accepts a transfer
while the logic behind it is in reset. Every reset that the top-level
testbench applies after power-up lasts exactly that minimum, placed clear of
both clock edges. The table below names the test that runs each case. Runs
are named by test and seed, with their plusargs in tests/README.rst, and
``_tb`` names are unit testbenches.

=======================  ========================  ==========================================================
Case                     Test                      What is applied and checked
=======================  ========================  ==========================================================
Compute reset alone in   reset_compute, seeds 5    Reset at a random taken beat (1 to 767) under random
mid-traffic              and 11                    channel gaps and ``meas_ready`` stalls. The words before
                                                   it and the whole case after it are compared, and the
                                                   registers must keep their values.
Control reset alone in   reset_control, seed 6     Two resets in the first occasion's beats (one with a read
mid-traffic                                        held through it) and two while the engine runs. Every
                                                   word is compared and the defaults are read back.
Access on each port in   reset_compute, seeds 5    A beat, ``meas_ready`` high and a register read on the
the first cycle after a  and 11, reset_both,       first falling edge of each clock after ``rst_n`` rises.
compute reset            seed 7                    No word is valid then, because the reset empties the
                                                   output queue.
Access on each port in   reset_control, seed 6     A register read on the first falling edge of ``ctrl_clk``,
the first cycle after a                            acknowledged at the fourth edge. At the end of the run a
control reset                                      word waits at ``meas_`` and the next station at ``chan_``,
                                                   and both must be taken at the first rising edge of
                                                   ``clk``.
Access on each port      reset_both, seed 7        Two reads, a beat and ``meas_ready`` high in the first
after both resets                                  cycle of each clock.
Compute reset alone at   reset_compute, seeds 5    Every other iteration starts from random settings and a
its minimum from a       and 11                    random point of the stream.
random state
Control reset alone at   reset_control, seed 6     Random settings are written before the first reset.
its minimum from a
random state
Both resets at their     reset_both, seed 7        Random settings and a random beat, together and skewed by
minimum from a random                              0.3 to 2 ns. The power-up reset of this run also releases
state                                              both after exactly 8 cycles, which the gate-level runs
                                                   start from random flip-flop and memory contents.
A reset in each cycle    reset_snapshot, seed 8;   A compute reset in each of 40 ``clk`` cycles and a control
of a snapshot transfer   cdc_sweep_tb; cdc_tb      reset in each of 10 ``ctrl_clk`` cycles around the
                                                   snapshot. cdc_sweep_tb applies each reset, and both
                                                   together, at every edge of the reset's own clock over the
                                                   transfer.
A reset in each cycle    cdc_sweep_tb; cdc_tb      As above, for a record transfer, a status event and the
of a record transfer                               refresh that follows a control reset. The top-level
                                                   testbench does not sweep this crossing.
A compute reset near a   reset_events_tb           A reset acting 0 to 7 cycles after a word leaves, at the
word, an occasion end                              minimum length and held 5 us; 40 to 320 cycles after an
or a framing error                                 occasion's last word with coasting tracks; 7 or 10 cycles
                                                   after a skipped index. The record and the IRQ_STATUS bit
                                                   must show within 2 us of the reset's end, IRQ_STATUS[1]
                                                   stays clear until the domain leaves reset, and each
                                                   power-up reads IRQ_STATUS 2 and empty records.
Two compute resets near  reset_events_tb           A first minimum reset acts 2 or 5 cycles after the slot-3
a word, an occasion end                            word, with and without a stray beat 12 cycles before it
or a framing error                                 that makes the record wait over the reset; 10 or 40
                                                   cycles after an occasion's last word; 1, 2 or 10 cycles
                                                   after a skipped index. A second minimum reset acts 0 to
                                                   52, 60, 80, 100 or 200 cycles after the domain left the
                                                   first. The record and the IRQ_STATUS bits must show
                                                   within 2 us of the end of the second reset, and
                                                   IRQ_STATUS[1], polled through both resets and cleared
                                                   once the first report shows, must not read 1 before the
                                                   domain has left a reset since it was last cleared.
=======================  ========================  ==========================================================

cdc_sweep_tb measures an undisturbed transfer, then moves the reset one edge
at a time from three edges before the transfer to six edges past its end, in
two phases of the clocks. It records the edge at which the synchronized reset
first acts, counted from the rise of the request, and fails unless every edge
of the transfer was reached. After each point a new snapshot must complete
whole and a record of every slot must reach its mirror. The record or status
event whose transfer the reset interrupted must itself reach the control side
within 2 us of the reset's end, unless both resets acted together, which
clear the crossing as at power-up. The status that reports a compute reset
must not arrive while that reset is asserted. Throughout, the records
holding register must not change while either stage of the control side's
request synchronizer reads 1, and the snapshot register must not change
while either stage of the compute side's acknowledge synchronizer reads 1.
A directed sweep places a 40-cycle compute reset 2 to 8 cycles after a
record at 16 phases of ``ctrl_clk``. On the RTL a snapshot
or record transfer takes 24 ``clk`` or 6 ``ctrl_clk`` edges, and a refresh 20
or 5.

In the top-level snapshot run the compute resets start without jitter, one
``clk`` cycle apart. On the RTL they act at every edge from the rise of the
request to 33 edges after it, against undisturbed transfers of 15 to 25
edges. The control resets move by one ``ctrl_clk`` cycle, but the phase of
the two clocks drifts by most of a control cycle during each occasion, so the
points do not reach every control edge. On the RTL they acted at edges -2,
-1, 1, 3, 5, 6 and 7 of the transfer and missed edges 0, 2 and 4, which the
unit sweeps cover.

The new checks were seen to fail on copies of the RTL made for the purpose:

======================================================  ==================================================
Change in the copy                                      Result
======================================================  ==================================================
compute domain reset by ``rst_n & ctrl_rst_n``          reset_control: the waiting word and the first beat
                                                        are not taken in the first cycle after the control
                                                        reset (seen with meas_word_held removed, which
                                                        fails first)
record holding register cleared by the compute reset    cdc_sweep_tb: torn and zero records
record sender not waiting for the acknowledge to fall   cdc_sweep_tb: holding register moved in a transfer
records sender as before 012f410: holding register      cdc_sweep_tb: holding register reloaded under the
loads during a compute reset, waiting records and       request, interrupted records and events lost,
events cleared by it, occasion event at the end of      compute reset reported during the reset;
the Kalman unit's slots                                 reset_events_tb: 9 of 10 fail
records acknowledge cleared by the control reset        cdc_sweep_tb: holding register moved under the
(0fa24fa)                                               control side's request, refresh group
snapshot loaded without waiting for the acknowledge     cdc_sweep_tb: snapshot register moved under the
to fall                                                 acknowledge
records crossing never cleared                          cdc_sweep_tb: record delivered after both resets
mirrors and IRQ_STATUS kept through a control reset     reset_events_tb: stale record and IRQ_STATUS after
                                                        power-up
records sender running during a compute reset           reset_events_tb: IRQ_STATUS[1] set before the
                                                        domain leaves the second reset
ingest's framing error flag cleared by the compute      reset_events_tb: IRQ_STATUS[0] never set when the
reset (as in 9f3acab)                                   reset acts one edge after the violating beat
======================================================  ==================================================

While cdc_sweep_tb was written, its coverage check failed on sweeps that
started every reset after the transfer or changed the clock phase at each
point. Those left edges 0 and 1 of the control side, and single edges of the
refresh, unreached.

Model checks
============

``python3 -m pytest model -q`` checks the FP32 primitives against exact
rational arithmetic, the tables, a one-path channel and a residual update that
clears bits. model/check_long_run.py runs the Kalman steps alone over 100,000
occasions at a steady rate and fails if the unwrapped phase loses resolution
or mishandles the wrap of the output field. model/check_referral.py moves one
path across a grid boundary and fails if the reported phase steps by more than
0.01 cycle.
