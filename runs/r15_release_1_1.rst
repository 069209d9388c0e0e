============================================
 Run record 15: corrections for release 1.1
============================================

Release 1.1 corrects the flow and the hand-off of release 1.0 in six items,
each below with the tool's lines, the cause, the fix and the figures before
and after. Run 17 is a set of trials on the databases and views of run 16 in
scratch folders. Run 18 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit bd72331, begun from an empty build (see Run 18 below).
The RTL is unchanged.

Timing models
=============

The models of run 16 were written with an ideal edge at every port, the
clock ports included. Under the SDC's driver (``BUFx2_ASAP7_75t_R``) the
rising slew at ``clk`` is 152.5 ps at SS, so the first buffers of each tree
ran faster in the model than in the block. Compared arc by arc, the models
of run 16 were optimistic by up to 23.2 ps in setup and 10.8 ps in hold at
SS, and their reset setup values, which still had the clock latency taken
off, by up to 499 ps.

``make handoff`` now takes each input's slew under the SDC's driver from the
flat read-back and writes the models with ``set_input_transition`` at those
slews on every port, without a driving cell. That left at most 6.6 ps of
optimism at SS: an ideal ramp at ``clk`` delays the first tree buffer more
than the driver's own waveform (``clkbuf_0_clk`` 49.7 ps against 39.1 ps).
Each arc still optimistic is then moved by its measured excess and 0.05 ps
(``flow/scripts/handoff_correction.tcl``), and a fresh read-back compares
every port arc (port, check, edge and clock: 852 arcs in the functional
mode, 860 in shift) and fails on any optimistic one. Shift-mode models are
written as well. With the correction step skipped, the comparison failed as
it should::

    handoff: func ss setup: 428 arcs, model against flat from -2.85 to +6.59 ps
    handoff: FAIL
      func ss chan_data[0] setup fall clk: model optimistic by 5.62 ps (260.19 against 254.57 flat)

The table gives model slack minus flat slack on run 16's views (run 17);
the hand-off record gives run 18's (runs/r09_handoff.rst).

=====  ======  =====  =======================  ===================  ===================
Mode   Corner  Check  Run 16, most optimistic  Run 17, least        Run 17, greatest
=====  ======  =====  =======================  ===================  ===================
func   SS      setup  +23.20                   -2.85                -0.05
func   SS      hold   +10.81                   -3.04                -0.05
func   FF      setup  +6.60                    -2.94                -0.04
func   FF      hold   +1.24                    -3.33                -0.05
shift  SS      setup  no model                 -247.44              -0.04
shift  SS      hold   no model                 -3.04                -0.05
shift  FF      setup  no model                 -165.75              -0.04
shift  FF      hold   no model                 -3.33                -0.05
=====  ======  =====  =======================  ===================  ===================

The one arc beyond 3.4 ps is the shift model's setup of ``scan_en``, whose
single value must also cover its ``ctrl_clk`` bound, which ignores clock
latency. It ends at an SRAM chip enable with 5,495 ps of slack at SS.

Shift mode in plain STA
=======================

Under the shift SDC of run 16, plain OpenSTA left 17,930 endpoints
unconstrained at SS, every register behind a clock gate among them.
``report_edges`` on a gate shows the cause::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 35.68:40.42
      v -> v 34.70:38.68
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 34.31:38.20

With SE held at 1 by the case analysis on ``scan_en``, the condition of the
conditional arc is true, OpenSTA disables the unconditional arc, and the
conditional arc passes only the falling edge. The shift SDC now sets the
constant on the scan flip-flops' SE pins alone, and times ``scan_en`` as an
input against both clocks. The plain SDCs also give ``rst_n`` and
``ctrl_rst_n`` a zero input delay on their own clock, so that their
``set_max_delay`` applies from the pin. ``check_setup -verbose`` then lists
nothing in either mode at SS or FF, and the read-back fails on any item that
``flow/scripts/handoff_unconstrained.txt`` does not list. Fed the old shift
SDC, it failed::

    Error: handoff_read_netlist.tcl, 98 check_setup in shift at ss:
      not listed: unconstrained chan_ready
      not listed: unconstrained {meas_data[0]}

On run 16's views with the new shift SDC, ``signoff run --only
sdc,constrained,exceptions,slack,clocks`` passed every item (run 17).

Port budgets in the flow
========================

Every flow session read the SDC before its parasitics, so the reference
register of each port budget was picked on a netlist without wires. On run
16's final views, ``meas_ready`` was launched at these clock latencies at SS:

=================================================  ==============  =====================
Session                                            Latency (ps)    Reference register
=================================================  ==============  =====================
SDC read first, both corners (run 16's flow)       584.9           ``refit/word[32].value[10]``
parasitics first, both corners                     567.7           lane 1 ``data_phase[16]``
parasitics first, SS alone (sign-off's)            570.2           lane 1 ``product_i[6]``
=================================================  ==============  =====================

Each session that times the design now reads its SPEF or estimate before and
after the SDC (``read_constraints`` in ``flow/scripts/corners.tcl``). The
swap stage and the final report load one corner a session, as sign-off does,
and pick the same registers. The repair stages keep both corners, whose
choice of register sits within 2.5 ps of sign-off's.

The swap stage now swaps at SS alone, then judges hold at FF alone with every
swap in place, and puts back each swapped cell that lies on a hold path
under 20 ps. On run 16's repaired database (run 17) it found one path under
5 ps, the sign-off's worst (-2.2 ps), and swapped 15 cells against run 16's
128; none was put back, and setup came to +9.5 ps at SS with hold at +5.5 ps
at FF.

ECO routing
===========

In run 16 the ECO took 92.2 min at 39.9 GB and the routing repair 46.4 min
in three attempts, from 940 markers. The ECO rerouted the nets of every cell
beside a changed one, 221 clock nets among them, and their double-spaced
rule left the markers. The ECO now locks every unchanged cell while the new
ones are legalized, pads each new cell by one site on both sides, and routes
only the nets of new and resized cells. On run 16's routed database (run
17) that gave 858 cells and 1,673 nets, none of them a clock net, against
1,353 cells and 4,441 nets, and in run 18 672 cells and 1,327 nets, again
without a clock net. The routing repair stage passes the database through
when no marker is left.

The router's first iteration still takes the whole die (about 12 minutes
and 37 GB at ten threads, as in a full route), since this build's
``detailed_route`` has no incremental mode, and DRT-1231 still stops it::

    [ERROR DRT-1231] Pin meas_fifo/ring_q\[416\]$_DFFE_PP_/SE does not have access point

In run 18 it stopped at the start of the first iteration, on
``engine/refit/word[8].value[12]`` pin SE. The ECO then destroys the wires of
that pin's nets and runs the router again, but the stop comes after the
router has taken up the wires of the block: the second attempt's first
iteration reported 32,132 markers, as a full route does (31,782 in run 18's
detailed route), and went on as one. That made the ECO of run 18 take
69.4 min and 40.7 GB. No routing repair was needed (0 markers, 0.1 min),
against 46.4 min in run 16.

The cause of DRT-1231 was not found. The pins that stopped the router in
runs 16, 17 and 18 (SE and SI of ``SDFHx1`` and one ``XNOR2x1`` input) lie
on nets that the ECO did not change, beside cells that did not move, and
each holds a preferred access point in the database that the ECO reads. The
error came in the first iteration of run 18 and in the third of runs 16
and 17. Neither the neighbour rule of run 16 nor the locked placement and
padding of this release prevented it.

The stop repeats outside the ECO session. Run 18's ECO was replayed up to
its incremental global route in a scratch folder and written out, and a
fresh session that only reads that database and runs ``detailed_route``
stopped on the same pin, about three minutes into the first iteration. The
cell of that pin has no new or moved cell within 1 um, its pin SE has an M2
shape, and its net keeps its wires. ``pin_access`` on the same database
gives that pin one preferred access point, with the block's wires in place
and with every signal wire destroyed alike, so the guess that the existing
wires leave the pin without access is not borne out. Running
``pin_access`` first and then ``detailed_route -no_pin_access`` stopped on
the same pin, and so did the router at four threads in place of ten, so the
stop is neither the session's own pin access nor a race between threads. It
comes from inside the router's worker, and its cause remains open. The SE
pins that stopped it (in runs 16, 17 and 18) all have an M2 shape in the
cell. Run record 16 narrows it: the router stops only at pins of nets
that it routes again over their old wires, and routes the block once those
wires are gone.

Hold margins and cells
======================

Each stage that repairs hold now sets 18 ps of hold uncertainty at the
eight SRAM clock pins in place of the SDCs' 8 ps (``sram_hold_guard`` in
``flow/scripts/corners.tcl``), so the repair leaves 10 ps more at every SRAM
input (data, address and enables) than elsewhere: 20 ps in the ECO, whose
margin is 10 ps. The tree stage of run 18 inserted 1,416 hold buffers
against 1,314 in run 16. The ECO's repair ended at its margin on its own
parasitics (worst endpoint ``bank/g_macro[5].sram/macro/wd_in[15]``). The
final report now gives hold at the SRAM inputs apart from the other
endpoints, one corner a session:

========================  ===================  ==================
Hold at FF, both modes    Run 16               Run 18
========================  ===================  ==================
SRAM inputs               +5.5 ps              +17.7 ps
other endpoints           +8.3 ps              +7.4 ps
========================  ===================  ==================

Both figures of run 18 fall short of the 20 and 10 ps margins, by 2.3 and
2.6 ps, because the router's retry rerouted the block after the repair had
been judged on the earlier wires (see ECO routing). The SRAM figures rest on the
typical-only memory view and are estimates.

Sixteen cells of run 16's final netlist drove nothing. All of them come from
synthesis: kept modules go on driving output bits that their parent never
reads (``pick_delay`` and ``pick_metric`` of the peak unit and ``out_valid``
of the refit FMA, through 12 inverters), and bits 31 to 23 of both
reciprocal seed tables are constant ties that fed 18 port buffers, which
placement removes. A step in the synthesis that writes ``1_synth.odb``
(``flow/scripts/synth_unloaded.tcl``) removes every gate without a load
until none is left: 34 gates, 97,985 to 97,951 cells, with the same outline
(237.600 x 148.500 um). The new own check ``tests/flow/unloaded_cells.tcl``
runs on the placed database in CI and on the final one in ``make signoff``.
On run 16's final database it failed::

    FAIL  unloaded_cells  16 of 99400 cells drive nothing, final.odb

The 44 flip-flops behind those outputs stay, since they still drive their
own enable muxes or a scan chain; removing them needs an RTL change.

Records
=======

The register table gives STATUS and IRQ_STATUS the value to check after
power-up, 0x0000_0002, and says why (doc/interface.rst). The floorplan
picture's title names the database without the build folder. The README
names each release by commit and run.

Run 18
======

Run 18 began at 00:48 UTC in a fresh clone of bd72331 with an empty build
and ran without a stop to the sign-off and the own checks (04:05). The clone
was moved to e477489 during the detailed route and to 82e408d before the
swap stage began. Those commits change the swap stage's SLVT count (fillers
of the SLVT flavour were counted), the final report's hold lines and the
hand-off scripts; no input of an earlier stage differs, so every stage's
hash equals that of an empty build of 82e408d. ``make handoff`` ran beside
the sign-off, from 03:37 to 03:58, and passed every read-back and comparison
(runs/r09_handoff.rst).

The table gives each stage's time and peak memory against run 16. The tree
stage inserted 1,416 hold buffers (1,314), the shift-mode stage 51 and the
global route 27; global route ended with overflow 0 and setup +4.5 ps.

================  ===================  ===================  =================================================
Stage             Run 16               Run 18               Run 18 figures
================  ===================  ===================  =================================================
synthesis         3.8 min, 0.5 GB      3.6 min, 0.8 GB      34 gates without a load removed
global placement  8.3 min, 1.9 GB      8.2 min, 1.9 GB
placement         2.3 min, 1.6 GB      2.6 min, 1.6 GB
clock trees       2.7 min, 2.6 GB      2.6 min, 2.8 GB      1,416 hold buffers
global route      5.2 min, 3.5 GB      6.1 min, 3.4 GB      overflow 0, setup +4.5 ps
detailed route    60.3 min, 35.6 GB    58.7 min, 36.5 GB    0 violations
ECO               92.2 min, 39.9 GB    69.4 min, 40.7 GB    672 cells, 1,327 nets, one retry on DRT-1231
routing repair    46.4 min, 34.1 GB    0.1 min, 0.6 GB      no marker
swap stage        3.9 min, 3.5 GB      6.8 min, 3.0 GB      66 cells to SLVT, setup -17.7 to +5.4 ps at SS
final views       4.4 min, 4.1 GB      7.4 min, 3.5 GB      99,545 cells, four report sessions
sign-off          30.3 min             about 32 min         SIGNOFF OPEN, 27 passed, open: mutants
================  ===================  ===================  =================================================

The swap stage found ten paths under 5 ps at SS, the worst at -17.7 ps on
the wires of the ECO's full reroute, swapped 66 cells (43 in ``kalman``, 23
in ``engine/refit``) and put none back. SLVT logic cells went from 1,342 to
1,408, 1.41% of the cells, against 796 in run 16. More SLVT cells came from
the repairs before the swap stage this time (1,342 against 668); the cause
was not looked into.

The verdict::

    SIGNOFF OPEN agadir_cpm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own_checks: 6 passed, 0 failed

===============================  ==================  ==================
Figure (sign-off unless noted)   Run 16              Run 18
===============================  ==================  ==================
setup slack, func, SS            +11.3 ps            +5.4 ps
setup slack, shift, SS           +7,431.3 ps         +5,882.9 ps
hold slack, func and shift, FF   +5.5 ps (estimate)  +7.4 ps
hold at SRAM inputs, FF (flow)   +5.5 ps (estimate)  +17.7 ps (estimate)
static IR drop, VDD              0.51% (3.58 mV)     0.51% (3.59 mV)
DRC, judged rules                0                   0 (59,508 stock markers)
router violations                0                   0
power at TT, workload            58.5 mW             58.5 mW (46.2 SRAM, estimate)
leakage                          1.12 mW             1.13 mW
clock skew                       82.3 ps             80.3 ps
cells, routed                    99,392              99,545
SLVT share (own check)           0.80%               1.41%
coverage, lines / branches       92.0% / 93.4%       92.0% / 93.4%
mutants, all / control           25/30, 16/20        25/30, 16/20
accumulate slack (own check)     +232.8 ps           +246.6 ps
cells without a load (own)       16                  0
===============================  ==================  ==================

The shift-mode setup slack fell because ``scan_en`` is now timed in that
mode; its worst path ends at an SRAM chip enable. Sign-off's synthesis cell
count is that of the Yosys netlist, 97,977, which the removal of unloaded
gates in ``1_synth.odb`` does not change. ``runs/signoff.csv`` holds the
figures that run 18 recorded.

Open and unchecked
==================

* Mutants stay at 25 of 30 against 26 (pending, 'tool:' row). Retried in
  run 17 under signoff 1.6d with the same survivors.
* Hold at FF is 17.7 ps at the SRAM inputs and 7.4 ps elsewhere, under the
  flow's 20 and 10 ps, because the ECO's retry rerouted the block after its
  hold repair. A margin that covers a reroute, or a hold pass on the
  rerouted wires, was not tried.
* DRT-1231 stops the ECO's router; its cause was not found, and its retry
  reroutes the block (69.4 min and 40.7 GB, above the detailed route's
  58.7 min). The ECO's peak memory was not reduced.
* The repair stages keep both corners loaded, and their reference registers
  sit within 2.5 ps of sign-off's.
* More SLVT cells came out of the repairs before the swap stage than in
  run 16 (1,342 against 668); not looked into.
* The DRC check samples 72 of the die's 360 windows.

Hold buffer counts
==================

The hold-buffer figures in this record are the RSZ-0032 lines of the stage
logs. That line need not give every buffer that a stage adds: in run 38
the clock-tree stage's line gave 2,460 where its database held 10,747
hold buffers (*Run record 20: hold repair by endpoint class, release
1.5*). The databases of this record were not counted.
