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
into its own folder under build/.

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
lane gate enable without ``rst``                    reset, every lane
==================================================  ==========================================

The first two changes are mutants 0 and 19 of the sign-off draw. They
survive it, because the draw counts only the top-level testbench.

Model checks
============

``python3 -m pytest model -q`` checks the FP32 primitives against exact
rational arithmetic, the tables, a one-path channel and a residual update that
clears bits. model/check_long_run.py runs the Kalman steps alone over 100,000
occasions at a steady rate and fails if the unwrapped phase loses resolution
or mishandles the wrap of the output field. model/check_referral.py moves one
path across a grid boundary and fails if the reported phase steps by more than
0.01 cycle.
