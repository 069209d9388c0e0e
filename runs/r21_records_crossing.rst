=====================================================================
 Run record 21: records crossing under a compute reset, release 1.6
=====================================================================

A compute reset that acted near a transfer of the records crossing, or near
the end of an occasion, broke four rules of the interface: a record never
reached its register, IRQ_STATUS[1] was set while the compute domain was
still held in reset, the holding register changed under a capturing
``ctrl_clk`` edge, and IRQ_STATUS[2] and [0] were lost. Design review
finding R2-4 listed the first of these as fixed. All four come from the
sender of ``cpm_cdc_records`` and from the point at which ``cpm_kalman``
raises its occasion event.

Release 1.6 mends both units and builds the block again from an empty
build. It also takes ECO 1's patch into the RTL, so that the new layout has
the function of release 1.4 without an ECO stage.

* Run 41: ``make signoff SIGNOFF_ARGS=--record`` from an empty build in a
  fresh clone of 8adea26, then ``make handoff``.
* Run 43: the same from an empty build in a fresh clone of db4e1bc, with
  the fixed outline, a hold guard at the input ports and the framing flag
  of b1b148c; SIGNOFF OPEN, open: mutants. Run 42 was stopped.

Cause
=====

The sender's idle term looked only at its own request and the synchronized
acknowledge. A compute reset cleared the request at its first edge, and
from the second edge the status word, whose dirty bit the reset sets,
loaded into the holding register in every cycle of the reset. The control
side, two to three ``ctrl_clk`` edges behind, could still present the old
request to its capture. In the unit sweep the reload fell under a still
high synchronized request in 111 of 112 runs, as close as 98 ps before the
capturing edge, and the record never reached its mirror. The same reset
withdrew a request that the control side had not yet seen, and cleared the
dirty records and the pending framing and occasion events, so that they
were neither delivered nor sent again. Because the status was sent during
the reset, the bit that reports the reset arrived about 10 ns after the
reset acted.

The Kalman unit raised ``occasion_done`` in its occasion-end state, after
it had predicted the tracks of every later slot, about 500 ``clk`` cycles
after the occasion's last word had entered the output queue. A compute
reset in between lost the event.

Fix
===

The sender is idle only out of reset, so the holding register loads only
when both handshake levels are low and the compute domain runs. A compute
reset alone no longer clears the sender: a message in flight finishes its
handshake, and the dirty records and the framing and occasion events are
kept and sent after the reset, records first, then the status that reports
the reset. Only both resets together, as at power-up, clear the sender. It
sees the control reset through a register in ``ctrl_clk`` and a two-stage
synchronizer. A word taken at the edge at which the reset acts is dropped
with the output queue, and its record is not stored. The occasion count
restarts at zero after a compute reset, or at one when an occasion's event
has not yet been sent.

The first form (0fa24fa) left the control side's acknowledge under the
control reset. A control reset that rose at the edge of a delivery cleared
the acknowledge after one cycle, and the sender loaded the next record
while the control side's synchronizer still read the old request. The
control side captured nothing then, since delivery is blocked in its
reset, but the holding register moved under a level that it held. The
acknowledge now has no reset and falls when the synchronized request
falls, also during a control reset (9f3acab).

The Kalman unit raises ``occasion_done`` as the output queue accepts the
word of the last present slot. The later slots only predict their tracks.
Without a reset, in the bench's occasion of one slot whose other tracks
coast, IRQ_STATUS[2] now reads 1 about 46 ``clk`` cycles after the word
leaves the block instead of about 558.

.. Cycles from reset_events_tb's reference runs without a reset, on the
   RTL before 012f410 and on 9f3acab.

Ingest checks a beat one edge after the port takes it. When a compute reset
acted at that edge, its reset term held ingest's framing error flag at 0,
and the event of a beat that the port had taken before the reset never
reached the crossing, which keeps the events raised at the edge the reset
acts. The flag now takes the check's result at every edge and has no
reset. During a reset no beat is consumed, so it falls one edge later
(b1b148c). The back-to-back reset cases below found this.

Tests
=====

The crossing sweep (tests/unit/cdc_sweep_tb.sv) gained four checks. Each
holding register must stay still while either stage of the receiving
side's synchronizer reads 1. The record or status event whose transfer the
reset interrupted must itself reach the control side within 2 us of the
reset's end, unless both resets acted together. The status that reports a
compute reset must not arrive while that reset is asserted. A directed
sweep places a 40-cycle compute reset 2 to 8 cycles after a record at 16
phases of ``ctrl_clk``. A fourth swept transfer carries a status event.

reset_events_tb (tests/unit/run_reset_events.sh) drives the whole block
through its ports with the cases that showed the fault: a compute reset
acting 0 to 7 cycles after a word leaves, at its minimum length and held
5 us, 40 to 320 cycles after the last word of an occasion whose later slots
coast, and 7 or 10 cycles after a skipped index. After every power-up
IRQ_STATUS must read 2 and every record 0. CI now runs both, with the
other unit benches but ``run_gates.sh``.

The table gives each test's result on each form of the RTL.

==============================  =====================  ====================  ====================
Test                            Before 012f410         0fa24fa               9f3acab
==============================  =====================  ====================  ====================
cdc_sweep_tb, 3 seeds           fail (compute and      fail (refresh with a  pass, 14 of 14
                                both-reset groups,     control reset,        each
                                directed sweep)        holding register)
reset_events_tb                 fail, 0 of 4           not run               pass, 4 of 4
cdc_tb, top_tb                  pass                   pass                  pass
top-level bench                 pass, 16 of 16         pass, 16 of 16        pass, 16 of 16
==============================  =====================  ====================  ====================

On the older RTL the sweep reports, for example, "record holding register
changed at 153759.468 ns to kind 1 slot 0 ... while the control side's
request synchronizer read 10 (ctrl_rst 0, rst 1)" and "record 1594 of slot
3 not at the control side 2 us after the reset ended", and reset_events_tb
"RECORD[3] reads 0000000000000000 2 us after the reset, expected
82e564a000000000" and "IRQ_STATUS reads 2 at 202041.488 ns, 4988.308 ns
before the compute domain leaves reset". At the skipped index, a reset 10
cycles after the beat did not lose bit 0 on the older RTL at the bench's
clock phase, while 7 cycles did.

The checks that the older RTL passes were seen to fail on copies made for
the purpose: the snapshot check on a copy whose snapshot loads without
waiting for the acknowledge, the both-resets check on a copy whose
crossing is never cleared, and the power-up check on a copy that keeps the
mirrors and IRQ_STATUS through a control reset. top_tb expected CAPABILITY
0x484 from before LANES became 3, and now expects 0x483.

Two readings were chosen. Both resets together are taken as a power-up, so
a record or event from before them is dropped, as the control reset clears
IRQ_STATUS anyway. When a second compute reset follows the first within a
few cycles of its end, the status that reports the first is delivered
during the second, so IRQ_STATUS[1] can be set while that second reset is
held; the interface states the rule as "never set before the compute
domain leaves the reset that it reports".

Back-to-back compute resets were added to reset_events_tb after run 41. A
first minimum reset acts after the slot-3 word (also with a stray beat 12
cycles before it, which makes the record wait over the reset), 10 or 40
cycles after an occasion's last word, or 1, 2 or 10 cycles after a skipped
index. A second minimum reset acts 0 to 52, 60, 80, 100 or 200 cycles after
the domain left the first. Over 586 runs with two resets, the record and the
IRQ_STATUS bits must show within 2 us of the end of the second reset, and
IRQ_STATUS[1], polled throughout and cleared once the first report shows,
must not read 1 before the domain has left a reset since it was last
cleared. The RTL before 012f410 fails 9 of the bench's 10 groups. 9f3acab
fails one: with the reset acting one edge after the violating beat,
IRQ_STATUS reads 2 two microseconds after the second reset at gaps 0, 5
and 200, without bit 0. With b1b148c all 10 groups pass (91 s at two
threads). A copy whose records sender runs during a compute reset fails
the IRQ_STATUS[1] check ("IRQ_STATUS reads 6 at 621490.916 ns, 0.515 ns
before the compute domain leaves the second reset").

Run 41: layout of release 1.6
=============================

Run 41 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
8adea26 from an empty build, on a machine about 1.75 times slower than that
of run 40 (detailed route 145.3 min against 83.0). Synthesis, placement,
the clock trees, the hold repair by class and the global route ran with the
flow of release 1.5. The global route had no overflow and setup +4.9 ps at
SS (-11.7 ps in run 40), so the swap stage moved no cell to SLVT. The
detailed route ended with no marker after 28,913 at its first iteration.

.. From run 41, /var/cache/agadir_r41.log (stage elapsed lines),
   build/agadir_cpm/logs/5_1_grt.log ("route: overflow 0, setup WNS 4.9 ps
   after global route"), logs/5_2_droute.log ("Number of violations" lines,
   elapsed 8720.13 s) and logs/5_swap.log ("swap:" lines).

The sign-off ended in SIGNOFF FAIL, 25 passed; failed: slack, goals; open:
mutants. The rtl check passed 7 of 7 in 3,580 s, and crossings, equiv,
gatesim (24 of 24), routing, DRC (0 markers in judged rules, 60,618 stock
markers in 72 windows), LVS and IR passed. The project's own checks passed
7 of 7, ``unread_flops`` among them, since the RTL no longer has the 44
flip-flops.

.. From run 41, build/signoff/agadir_cpm.log, build/signoff/agadir_cpm/
   report.json and build/own_checks/summary.log.

The table compares run 41 with the ECO level of run 37 (release 1.4) and
the base level of run 40 (release 1.5). Power and the SRAM-input hold rest
on the abstract SRAM model and are estimates.

========================  ===============  ===============  ===============
Figure                    Run 37 (1.4)     Run 40 (1.5)     Run 41 (1.6)
========================  ===============  ===============  ===============
setup at SS               +10.0 ps         +8.7 ps          +20.9 ps
hold at FF                +14.3 ps         +11.5 ps         -0.4 ps
hold at SRAM inputs, FF   +29.7 ps         +22.8 ps         +23.8 ps
accumulate group at SS    +252.3 ps        +253.1 ps        +209.1 ps
cells, placed             108,743          103,984          104,382
cells, synthesis          98,232           97,977           98,292
cell area                 14,330 um2       13,997 um2       13,989 um2
die area                  35,283.6 um2     35,283.6 um2     35,027.5 um2
wire length               540,545 um       547,216 um       537,608 um
SLVT share                0.93%            0.97%            0.73%
power at TT               58.60 mW         58.57 mW         58.70 mW
========================  ===============  ===============  ===============

.. Run 41 from build/signoff/agadir_cpm/report.json (figures setup_slack_ns,
   hold_slack_ns, placed_cells, synth_cells, cell_area_um2, die_area_um2,
   wire_length_um, power_mw), build/agadir_cpm/reports/
   final_func_fast_summary.txt (SRAM inputs) and the own checks
   (accumulate_slack, slvt_share), die from logs/2_floorplan.log. Runs 37
   and 40 from runs/signoff.csv as recorded before run 41 (agadir_cpm_eco1
   rows for run 37, agadir_cpm rows for run 40) and from the README's
   targets of 5068c6e.

Hold at one scan input
----------------------

One endpoint of 23,806 misses hold at FF in both modes, by 0.4 ps: the
scan input of ``ingest/accepted_slots_q[6]``, the first flip-flop of chain
1, from the port ``scan_in[1]`` with the project's minimum input delay of
0 ps. The path holds five buffers, four of them placed by the hold repair,
and its capture clock arrives 70.6 ps after the mean insertion delay from
which the port's budget counts::

    clock network delay (propagated)         272.3  (port reference)
    scan_in[1] (in)                    9.5   281.9
    hold18666/Y (BUFx2_ASAP7_75t_R)   16.0   297.9
    hold16094/Y (BUFx2_ASAP7_75t_R)   11.4   309.3
    hold18667/Y (BUFx2_ASAP7_75t_R)   11.3   320.6
    input14567/Y (BUFx2_ASAP7_75t_R)  13.7   334.3
    hold16095/Y (BUFx2_ASAP7_75t_R)   18.1   352.4
    .../accepted_slots_q[6]/SI         2.9   355.3  data arrival time
    clock network delay (propagated)         342.9
    clock uncertainty                  8.0   350.9
    library hold time                  4.8   355.7  data required time
                                             -0.4   slack (VIOLATED)

.. From run 41, build/agadir_cpm/reports/final_func_fast_hold_paths.txt.

The chains' first flip-flops are repaired in the class ``scan_cross`` at
22 ps, whose 0.1% point of estimate less extraction is 8.93 ps. This input
path, two long wires from a pin on the south edge (6.8 fF at the port, 4.2
fF at the last buffer), lost more than 22 ps between the estimate and the
extraction. The swap stage cannot slow it further: every buffer on it is
already of the slowest flavour, and swapping the capturing flip-flop to
RVT or SLVT leaves -0.46 or -2.06 ps (a session on run 41's final
database). A repair needs a cell on the routed block, which the swap
stage does not place. The next layout run must give the chains' input
ports a margin of their own, measured like the other classes, or repair
them after routing. Neither was built in this session.

.. Flavour probe from a session on run 41's final.odb and final.spef at FF
   and SS, replace_cell on the flip-flop, slack_min at its SI pin.

Outline
-------

The goal ``die_area_um2`` (35,283 to 35,284 um2, the outline fixed at RTL
freeze) failed with 35,027 um2. The floorplan script derived the die from
each scanned netlist at 56% starting utilization, and the RTL of release
1.6 gives less cell area than that of release 1.3, so the die came out
236.736 x 147.960 um instead of 237.600 x 148.500 um. The own floorplan check, which holds
the utilization to 56 +- 1% and the ratio to 1.6:1, passed. cffff45 fixes
the die at 237.600 x 148.500 um, with the released core of 233.280 x
144.180 um. In a fresh clone of cffff45, ``make ci-flow`` (synthesis to
global placement and the floorplan checks) gave that die at 55.79%
utilization and passed check_floorplan and unloaded_cells. Run 43 built it
to sign-off, where the goal passed (35,283.6 um2).

.. From /var/cache/agadir_fp/agadir_cpm/logs/2_floorplan.log ("floorplan:
   die 237.600 x 148.500 um, core 233.280 x 144.180 um") and the output of
   make ci-flow ("ci-flow rc 0").

Hold guard at the input ports
=============================

An input port's budget counts from one register of its clock, the one
nearest the mean arrival, so a path from a port sees the skew between that
register and the capturing flip-flop across the whole tree. A path between
two registers mostly sees the skew within one branch, which is what the
class margins were measured on. A session on run 41's global-route
database, with a fresh global route, the hold layers and both corners as
the stage has them, gives the slack of every path from an input port at
FF. Against run 41's extraction, the paths from the compute domain's ports
lost about 16 ps on average and 31.1 ps at most, where the data margin
covers 9.6 ps. The control domain's ports moved by at most 1.7 ps.

==================  ==========  ==================  ==================
Ports               Endpoints   Mean loss (ps)      Largest loss (ps)
==================  ==========  ==================  ==================
``chan_data``       47          17.5                21.7
``chan_valid``      4           19.6                22.2
``meas_ready``      522         16.1                20.6
``scan_in[7:1]``    8           13.9                31.1
``reg_*``           47          -0.5                1.7
==================  ==========  ==================  ==================

.. Estimate from a session on run 41's 5_1_grt.odb (global_route with the
   stage's layer adjustments, layer_rc hold, both corners, func SDC),
   extraction from run 41's 5_route.odb on 5_swap_in.spef at FF, paths
   from all_inputs -no_clocks. The largest loss is at scan_in[3] into
   chain 3's first flip-flop (+32.2 ps estimated, +1.2 ps extracted);
   scan_in[1]'s lost 28.0 ps.

While a stage repairs hold, every min input delay referenced to ``clk`` is
set 22 ps earlier (31.1 less 9.6, rounded up) and set back afterwards
(flow/scripts/corners.tcl, ``port_hold_guard``; 42f25dc, d133b5d).
``scan_en`` in shift mode, which has delays for both clocks, is left out.
Tried on run 41's final database in both modes at FF, the guard moves 57
delays and shifts ``scan_in[1]`` from -0.42 to -22.42 ps and back, and
leaves ``reg_addr[0]`` and every setup slack unchanged. The first layout
with the guard (run 42) recorded each delay with its reference pin. The
clock-tree stage reads the SDC before and after the tree, so both delays of
each port were set again in turn, and setting the one without a reference
pin deleted the one with it. That stage's data repair then stopped after
16 buffers at -10.8 ps, and run 42 was stopped. d133b5d keeps one delay per
port and clock, the last set. The comment in corners.tcl named the wrong
endpoint for the largest loss until a later commit, which changes only
that comment.

Run 43: layout of release 1.6
=============================

Run 43 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
db4e1bc from an empty build, with the fixed die, the port hold guard, the
framing flag of b1b148c and 12 threads for the stages after placement. The
global route had no overflow and setup +4.9 ps at SS. The detailed route
took 122.6 min (145.3 min at 10 threads in run 41) and peaked at 38.3 GB;
it ended with no marker after 28,142 at its first iteration. The swap stage
left hold at +11.5 ps at FF with no endpoint under its margin, and setup
+11.9 ps at SS with 854 SLVT cells. The die is 237.600 x 148.500 um.

.. From run 43, /var/cache/agadir_r43.log (elapsed lines),
   build/agadir_cpm/logs/2_floorplan.log, 5_1_grt.log ("route: overflow 0,
   setup WNS 4.9 ps after global route"), 5_2_droute.log (DRT-0199 lines,
   elapsed 7357.05 s, peak 38284840 kB) and 5_swap.log ("swap:" lines).

The sign-off ended in SIGNOFF OPEN, 27 passed; open: mutants, with the
same 25 of 30 and the same survivors as every release since 1.0 (tool
row). Slack (36 of 36 items), goals (the die area among them), rtl (7 of 7
in 3,547 s), crossings, equiv, gatesim (24 of 24), routing, DRC (0 markers
in judged rules, 60,450 stock markers), LVS and IR passed. The project's
own checks passed 7 of 7. ``make handoff`` was not run on run 43: the
sign-off ended at 09:08 UTC, too late for the hand-off's hour in this
session.

.. From run 43, build/signoff/agadir_cpm.log, build/signoff/agadir_cpm/
   report.json and build/own_checks/summary.log.

========================  ===============  ===============  ===============
Figure                    Run 37 (1.4)     Run 41 (1.6)     Run 43 (1.6)
========================  ===============  ===============  ===============
setup at SS               +10.0 ps         +20.9 ps         +11.9 ps
hold at FF                +14.3 ps         -0.4 ps          +11.5 ps
hold at SRAM inputs, FF   +29.7 ps         +23.8 ps         +30.1 ps
least hold, input ports   not recorded     -0.4 ps          +30.5 ps
accumulate group at SS    +252.3 ps        +209.1 ps        +221.9 ps
cells, placed             108,743          104,382          104,642
SLVT share                0.93%            0.73%            0.82%
die                       237.600 x        236.736 x        237.600 x
                          148.500 um       147.960 um       148.500 um
cells, synthesis          98,232           98,292           98,278
cell area                 14,330 um2       13,989 um2       14,015 um2
wire length               540,545 um       537,608 um       544,716 um
power at TT (estimate)    58.60 mW         58.70 mW         58.70 mW
IR drop (estimate)        0.51%            0.51%            0.51%
========================  ===============  ===============  ===============

.. Run 43 from build/agadir_cpm/reports/final_func_fast_summary.txt,
   final_func_slow_summary.txt, the own checks (accumulate_slack,
   slvt_share) and build/signoff/agadir_cpm/report.json; the least hold of
   the input ports from a session on run 43's final database and SPEF at
   FF. Runs 37 and 41 as in the table above.

The guard costs setup at the compute domain's inputs: the least setup
slack at SS from ``chan_valid`` fell from +60.2 to +34.8 ps and from
``chan_data`` from +145.0 to +49.9 ps, while ``meas_ready`` rose from +24.2
to +44.1 ps. The least hold of a path from an input port is
+30.5 ps, 20 ps above the final margin.

Failed or unchecked
===================

* Release 1.6's hand-off views were not written: ``make handoff`` was not
  run on run 43 (about one hour on this machine).
* Mutants: 25 of 30 (tool row), as before.
* The least setup slack of the ``chan_`` inputs fell with the guard
  (``chan_valid`` +34.8 ps at SS). The guard is one figure for every
  compute-domain input; a figure by port group was not tried.
* runs/routed.png and the worst-path excerpts are still those of run 37.
* Run 42 was stopped in its global route and is not a result.
