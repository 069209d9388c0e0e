# Agadir-CPM

Agadir-CPM is the downlink PRS carrier-phase measurement block of a 5G NR
handset modem. It takes per-subcarrier channel estimates of up to eight base
stations per positioning occasion, extracts up to four propagation paths of
each station by matching pursuit on a 64-point delay grid, re-solves the path
gains jointly in FP32, takes the first-path carrier phase by CORDIC, and
tracks each phase difference against a reference station with a Kalman
filter. It is one flat level, `agadir_cpm`, in SystemVerilog, implemented on
ASAP7 at 983.04 MHz with eight 256x64 SRAMs (`fakeram_256x64`). Release
1.6 mends the records crossing and the occasion event under a compute
reset, carries ECO 1 of release 1.4 in its RTL, and is laid out again from
an empty build as one level, with the flow of release 1.5 and a hold guard
at the input ports. Its layout run (run 43) ends in SIGNOFF OPEN with the
mutant score alone open, as every release before it; its hand-off views
are not yet written.

![Floorplan: SRAM macros, units by colour, power grid (run 29)](runs/floorplan.png)

The picture shows the final database of run 29, drawn by
`flow/scripts/floorplan_picture.py`, with the colours listed in
doc/integration.rst (section 2.4). The routed layout of release 1.4, drawn
from its GDS by `flow/scripts/layout_picture.py` (`make pictures`), is
runs/routed.png, and runs/eco1_change.png shows one region of ECO 1 before
and after.

## Releases

Each release is named by its commit and by the run that confirmed its
figures. The figures in this README are those of the latest release.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | c280be3 | 16, empty build of a722868, sign-off at 14a6a5f (runs/r14_release.rst) | SIGNOFF OPEN, open: mutants |
| 1.1 | 82e408d | 18, empty build begun at bd72331 (runs/r15_release_1_1.rst) | SIGNOFF OPEN, open: mutants |
| 1.2 | aaaf036 | 22, run 18's build with every stage from the ECO on run again (runs/r16_eco_routing.rst) | SIGNOFF OPEN, open: mutants; stops in the ECO from an empty build on another machine (see below) |
| 1.3 | 48d91f6 | 29, empty build in a fresh clone (runs/r18_build_time.rst); first built at 4a0a16f in run 27 (runs/r17_release_1_3.rst) | SIGNOFF OPEN, open: mutants |
| 1.4 | 0e60968 | 37, one `make signoff` from an empty build in a fresh clone of 6261b44, signed off again at 0e60968 in the same build (runs/r19_eco1.rst) | release 1.3 level SIGNOFF OPEN, open: mutants; ECO level SIGNOFF OPEN, open: mutants |
| 1.5 | 747a00d | 40, one `make signoff` from an empty build in a fresh clone of 40efdf5 (base level), ECO level by `make signoff-eco1` at 747a00d in the same build (runs/r20_release_1_5.rst) | base level SIGNOFF OPEN, open: mutants; ECO level not signed off: its ECO stage on run 40 did not finish its route passes in the session (see the record) |
| 1.6 | db4e1bc | 43, one `make signoff` from an empty build in a fresh clone of db4e1bc (runs/r21_records_crossing.rst); run 41 at 8adea26 failed | SIGNOFF OPEN, open: mutants; no hand-off views yet |

Release 1.1 corrected the hand-off and the flow of release 1.0: timing
models that are never optimistic against flat timing, shift-mode constraints
that clock every register in plain STA, port budgets taken in the flow as
sign-off takes them, hold repair to 20 ps at the SRAM inputs, and no cell
that drives nothing (runs/r15_release_1_1.rst). Run 18 is one `make signoff
SIGNOFF_ARGS=--record` in a fresh clone, begun from an empty build of
bd72331 and carried to 82e408d before the swap stage, with every stage's
hash equal to that of an empty build of 82e408d.

Release 1.2 corrects the ECO (runs/r16_eco_routing.rst). The router of this
build routes every net that has a guide, so the ECO's route of run 18 was a
route of the whole block, which stopped on DRT-1231 at a pin of a net that
kept its old wire and rerouted the block after the hold repair. The ECO now
takes every old wire off and routes the block from its guides, and repairs
hold 4 ps beyond the 10 ps and 20 ps margins, which the final views of run
22 meet. Run 22 is `make signoff SIGNOFF_ARGS=--record` and `make handoff`
in a fresh clone of aaaf036 on a copy of run 18's build: every stage up to
the detailed route has the same inputs as in run 18 and was not run again,
and the ECO and every later stage ran. Release 1.2 does not build from an
empty checkout everywhere: on a second machine the detailed route came out
slightly different (the router does not repeat exactly across machines), the
ECO started at -8.7 ps of hold instead of -6.4 ps, found 2,271 endpoints
under its 14 ps margin and stopped on its 2% buffer cap (RSZ-0060 after
2,061 buffers). Run 22, a carry-forward of run 18's build, could not show it.

Release 1.3 routes the block once (runs/r17_release_1_3.rst). Hold is
repaired before detailed routing to the final margins plus the spread of the
estimate against extraction, 22 ps and 34 ps at the SRAM inputs, on a
global-route estimate whose layer values are scaled to the extracted
figures. After routing, a swap stage closes setup, slew and hold by flavour
swaps, which keep every wire. The route ECO is no longer part of the build
(`ROUTE_ECO=1` puts it back). The hand-off models now hold over a stated
range of drive at the ports. Run 27 built it from an empty build of
4a0a16f in 2 h 30 min. Commit 48d91f6 skips the swap phases that have
nothing left to do and runs the sessions that only read the final database
side by side, which changes no database or report (runs/r18_build_time.rst).
Run 29 is one `make signoff SIGNOFF_ARGS=--record` from an empty build in a
fresh clone of 48d91f6, in 2 h 3 min, then `make handoff`. Later commits
change only documents, records and pictures.

Release 1.4 is ECO 1 on release 1.3 (runs/r19_eco1.rst). Release 1.3
carried 44 flip-flops behind outputs that their parents never read
(`pick_delay` and `pick_metric` of the peak unit, the valid pipeline of the
refit unit's FMA instance and the `fma_valid` register that feeds it). The
RTL and the stages of release 1.3 stay as they were. `eco/eco1.patch`
removes the registers from a copy of the RTL, and `flow/scripts/eco1.tcl`
removes them by name from the released routed database, with the 115 cells
that only they read. It restitches the three chains that held them, prunes
the dangling wires, routes the 44 restitched nets alone with every other
wire held, and fills the gaps. The route runs in passes: after each, the
router's check runs over the region of the change, and each held neighbour
that a marker added by the change names is released and routed again with
the restitched nets (at most 16 in 4 passes). The ECO level has its own
sign-off configuration, `signoff/agadir_cpm_eco1.toml`, with a `[frozen]`
table against the released database.

Run 37 is one `make signoff SIGNOFF_ARGS=--record` from an empty build in a
fresh clone of 6261b44, in 2 h 56 min, then `make handoff`. It rebuilt
release 1.3, applied ECO 1 (three passes, three neighbours released) and
signed off both levels. The ECO level's routing check found no marker, but
the sign-off printed SIGNOFF FAIL because a pending row for the markers of
the earlier form had nothing left under it. Commit 0e60968 removed the row,
and `make signoff SIGNOFF_ARGS=--record` ran again in the same build, where
every stage reported its inputs unchanged, so only the sign-offs and the
own checks ran again. Between the two commits, 5891539 changed only CI's
make target, and later commits change only documents, records and
pictures. Runs 31 to 34 built earlier forms of the ECO: run 33's database
kept 2 corner-spacing markers and run 34's a short on M2, because the
router did not hold every spacing rule against held wiring, and the
neighbours' wiring differs in each rebuild of release 1.3.

An empty build of release 1.4 on a second machine, about 1.6 times slower,
rebuilt both levels with the figures of run 37 within a few picoseconds,
but both sign-offs ended SIGNOFF FAIL on the `rtl` check besides the
mutants row. The check's folders showed its comparison with the RTL as
written, then, about an hour into the sign-off, a second read of the RTL
(`read_slang-optimised`), whose 45 registers without a partner gave 243
register and 256 SRAM-input differences. Run alone on the same files, the
check passed 7 of 7 items at both levels. The base sign-off had run beside
the ECO's stages, and the ECO level's beside its own checks at `-j 6`.
Release 1.4 therefore did not sign off on that machine. Release 1.5 runs
the sign-offs after the ECO's stages and one after the other, with twice
the patience (runs/r20_release_1_5.rst).

Release 1.4 stays buildable from its commit, in a fresh clone beside the
locked limits: `git checkout 0e60968`, then `make signoff
SIGNOFF_ARGS=--record` and `make handoff` (run 37: 2 h 56 min and 35 min
on this machine).

Release 1.5 recovers the area that the hold repair before routing spent
where no path needed it (runs/r20_release_1_5.rst). In release 1.4, 11,510
hold buffers (10.6% of the cells, 5.8% of their area) went mostly to scan
inputs, padded to a margin of 22 ps that was measured over all endpoints.
The margins are now derived for each class of endpoint: 17 ps for a scan
input fed from a flop on its own leaf net of the clock tree, whose
estimate spreads half as much, and 22 ps (34 ps at the SRAM inputs) for
the rest, as before. The chains are stitched again after the clock tree,
so that chain neighbours share a leaf (10,191 of 11,616 scan inputs, from
6,281). Run 40 placed 6,596 hold buffers, and its base level has 103,984
cells (108,901 in release 1.4), 358 um2 less cell area and setup +8.7 ps,
hold +11.5 ps at FF and +22.8 ps at the SRAM inputs (estimate). The final
margins of 10 and 20 ps and the sign-off's limits are unchanged. The
ECO's script and targets were corrected for the new chains in 747a00d,
after run 40's first ECO stage stopped on a net between two adjacent
removed registers, so the ECO level's verdict comes from the same build
at the later commit, not from one `make signoff` of one commit.

Release 1.6 mends the records crossing and the occasion event
(runs/r21_records_crossing.rst). A compute reset near a record transfer
lost the record, reported itself in IRQ_STATUS[1] while still held,
reloaded the holding register under a capturing `ctrl_clk` edge, and could
lose IRQ_STATUS[2] and [0]. The records sender now loads only out of reset
with both handshake levels low, keeps what it has not sent over a compute
reset alone, and is cleared only by both resets together; the control
side's acknowledge falls with the request, also in a control reset; the
Kalman unit raises the occasion event as the last word enters the output
queue. The crossing sweep and a new bench of the whole block
(`tests/unit/run_reset_events.sh`) fail on the older RTL and pass. The RTL
also takes ECO 1's patch, so the layout needs no ECO stage.

Run 41, the first layout of release 1.6 (8adea26), failed sign-off on hold
at one scan input (-0.4 ps at FF) and on the outline, derived from its own
smaller netlist. cffff45 fixes the die at the outline of the RTL freeze.
The hold miss came from the paths of the compute domain's input ports,
whose budget counts from one register of the clock tree, so they see the
whole tree's skew: the global-route estimate of them came out above
extraction by up to 31.1 ps, against 9.6 ps that the data margin covers.
While a stage repairs hold, every min input delay referenced to `clk` now
moves 22 ps earlier (`port_hold_guard` in flow/scripts/corners.tcl). A
back-to-back reset bench found that a compute reset acting one edge after a
framing violation lost IRQ_STATUS[0]; ingest's framing flag has no reset
since b1b148c. The stages after placement run at 12 threads.

Run 43 is one `make signoff SIGNOFF_ARGS=--record` from an empty build in a
fresh clone of db4e1bc (about 3 h 17 min to the final database, 4 h 18 min to
the end of the sign-off on the slower machine). It ended in SIGNOFF OPEN,
27 passed; open: mutants (25 of 30, tool row). Only SIGNOFF PASS is signed off,
so the block is **not signed off** while that row is open. Setup is +11.9 ps at SS,
hold +11.5 ps at FF (+30.1 ps at the SRAM inputs, *estimate*), and the
least hold of an input port's path +30.5 ps; the die is 237.600 x 148.500
um. `make handoff` was not run on it in the session, so release 1.6 has no
hand-off views yet; those of release 1.4 describe an older RTL.

## RTL freeze and outline

The RTL is frozen at commit 17ea2e9. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. Release 1.6
changes it for the records crossing (failing tests of cdc_sweep_tb and
reset_events_tb, and design review finding R2-4), for ingest's framing flag
(a failing back-to-back case of reset_events_tb) and takes in ECO 1's
patch.

The outline came from the scanned netlist at 56% starting utilization at
the freeze: a die of **237.600 x 148.500 um** (exactly 1.6:1) around a core
of 233.280 x 144.180 um, 55.82% used at the floorplan (run 6,
runs/r04_placement.rst). It is a limit of the specification, and the
floorplan script keeps it for every later netlist (from cffff45).

## Targets and results

The table gives each target of the specification against run 43, the
layout of release 1.6 (runs/r21_records_crossing.rst), with release 1.4's
figure from run 37 where it helps. Figures
from the sign-off runs are the `signoff` command's own.

| Target | Required | Measured | Run |
|---|---|---|---|
| Function | every word bit-exact with the reference model | 16 of 16 testbench items pass, and the synthesized and final netlists pass (gatesim, 24 of 24) | sign-off run 43 |
| Throughput | at most 4 x (16,384/LANES + 1,600) = 28,245 cycles per station at 3 lanes | 24,527 cycles | sign-off run 43 (goals) |
| Compute clock, setup | 983.04 MHz at SS with OCV, no negative slack | +11.9 ps (+10.0 ps in run 37) | sign-off run 43 |
| Hold, both modes | no negative slack at SS and FF | +11.5 ps at FF (+14.3 ps in run 37); SRAM inputs +30.1 ps (*estimate*) | sign-off run 43 |
| Accumulate path group | no negative slack at SS with OCV, routed | +221.9 ps | own check, run 43 |
| Control clock | 245.76 MHz | met; worst `ctrl_clk` path +1,585.7 ps at SS | run 43 final report |
| Slew, capacitance, fanout | within Liberty's limits | met | sign-off run 43 |
| Static IR drop | within 3% per rail, SRAMs at 3 mW | 0.51% on VDD (3.59 mV) (*estimate*) | sign-off run 43 |
| DRC | no class of error beyond a stock block's | 0 markers in judged rules (60,450 stock markers not judged) | sign-off run 43 |
| Routing | clean | 0 markers | sign-off run 43 |
| LVS, equivalence | clean | clean (LVS by tracing, see below) | sign-off run 43 |
| Outline | 237.600 x 148.500 um, fixed at RTL freeze | 237.600 x 148.500 um (35,283.6 um2) | sign-off run 43 (goal `die_area_um2`) |
| SLVT share | at most 28% of cells | 0.82% (854 of 104,642 cells) | own check, run 43 |
| Power | reported | 58.7 mW at TT on the sustained workload, 46.2 mW of it in the SRAMs; leakage 1.12 mW (*estimate*) | sign-off run 43 |
| Cells | about 51,000 placed (estimate) | 104,642 routed without taps or fill (108,743 in run 37); 98,278 in the synthesis netlist, at LANES = 3 | sign-off run 43 |
| Coverage | 90% of lines and of branches | 92.0% of lines, 93.3% of branches | sign-off run 43 |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 (83%, pending, tool row); 16 of 20 in control | sign-off run 43 |
| Scan | eight chains, each flushes | 1,215 flops on chain 0 (inverted) and 1,480 on each other chain; all eight flush | own check, run 43 |

`LANES` is 3 (runs/r03_lane_count.rst): the design is about twice the
estimated cell count at any lane count, and three lanes come nearest.

Figures marked *estimate* rest on the abstract SRAM model (`fakeram_256x64`,
typical-only Liberty, no transistor view, no layout), whose timing and power
are placeholders for a real memory: the hold slack at the SRAM inputs, the
power and its SRAM share, the static IR drop (whose current is mostly the
SRAMs'), and every timing figure of a path through an SRAM.

## Open items

Each item that a check judges stands in signoff/pending with its figure.

- Release 1.6's hand-off views: `make handoff` was not run on run 43's
  final database (about one hour on this machine).
- The port hold guard is one figure, 22 ps, for every input of the compute
  domain. It took setup slack at the `chan_` inputs (`chan_valid` +34.8 ps
  at SS, +60.2 ps in run 41) and leaves their hold at +30.5 ps at least;
  a figure per port group was not tried.
- The ECO level of release 1.5 was never signed off: its ECO stage needed
  more route passes on chains stitched by leaf than its bound allows
  (runs/r20_release_1_5.rst). From release 1.6 ECO 1 is in the RTL.
- Hold-delay cells (HB1xp67 to HB4xp67): a trial routed HB1xp67 cleanly,
  but the hold repair with them allowed was not run, so no release uses
  them.
- The `rtl` check took 59 min in run 43 on the slower machine, alone with
  the own checks, and passed; on a machine 1.6 times slower release 1.4's
  check read the RTL a second way and reported differences that a run
  alone did not. What sets off that read was not found.
- Mutants: 25 of 30 caught (tool row). Survivors 0 and 19 only hold a clock
  gate open, which no port shows. The bench may not reach inside the design,
  and the command's proof that would set them aside stops at its CPU limit on
  this design (24 s under signoff 1.6d, at patience 4 and 16 alike, runs 15,
  17, 19, 26, 29, 34, 37 and 41). `tests/unit/run_gates.sh` stands in and
  catches both. Survivors
  20, 22 and 23 are argued equivalent in the row.
- The route ECO (`ROUTE_ECO=1`) is no longer part of the build. It routes
  the whole block again, since this build's router has no incremental mode,
  and its DRT-1231 stops arose only at nets routed over their old wires.
- The hand-off models hold over a stated drive range at the ports
  (`BUFx16f_ASAP7_75t_R` to `BUFx2_ASAP7_75t_R`, doc/integration.rst), at a
  cost of up to 29.2 ps of pessimism (run 37). At the sharp end the block's
  insertion delay falls, and the flat design misses the plain SDC's
  `meas_ready` budget by 43.8 ps at SS (run 37); a top must balance against
  the insertion delay at its own drive.
- The detailed route does not repeat exactly across machines; the hold
  margins before routing carry the 2.3 ps seen between two machines, and a
  second machine was not at hand to test release 1.3.
- The build does not repeat exactly on one machine either: on the same
  placement, the mirroring step at the end of the clock-tree stage left
  three clock delay buffers in other orientations in run 29 than in run 27
  (41,168 cells mirrored against 41,167), and the stages after it differ by
  that much (176 global-route hold buffers against
  177, setup +12.1 ps against +7.4 ps). Every earlier stage repeated byte
  for byte. Later empty builds ended at +7.7 ps (run 34) and +10.0 ps (run
  37) at the release 1.3 level. The cause inside the tool was not traced.

The LVS check of the `signoff` command traces the GDS's metal and vias to the
cells' pins, since the kit has no LVS deck, and takes the SRAMs as their LEF
pins, since the kit ships no GDS for them.

## Test command

```
make ci
```

`make ci` runs the model checks, `signoff run signoff/agadir_cpm.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run
--early` on the placed database, the floorplan and scan check, and the check
that no cell output is left without a load. Beside them it runs the unit
testbenches of tests/unit but `run_gates.sh` (doc/verification.rst), among
them `run_cdc_sweep.sh`, which applies each reset at every edge of a
transfer between the clocks, and `run_reset_events.sh`, which checks the
records and IRQ_STATUS events of the whole block around a compute reset.
`.ci/run` installs what it needs and calls it; its aim is 20 minutes. One
make runs the parts side by side, so that the early run starts as soon as
global placement ends. From a fresh clone of e313318 with an empty HOME it
passed in 744 s on the idle machine, and in 983 s at 5891539 while run 37's
placement and clock trees shared the machine (1,323 s in CI at fe33b69,
with the early run after the function checks). With the unit benches, a
fresh clone of 5068c6e with an empty HOME passed in 1,539 s on the slower
machine of run 41, beside that run's global placement, over the aim. A fresh clone of b1b148c with an empty HOME passed in 1,468 s beside run
43's first stages. The
platform's make runs serially inside it, since its synthesis
rule ran twice under a parallel make (runs/r19_eco1.rst, section "CI
time").

`make signoff` builds the block from a clean checkout to GDS and runs
`signoff run signoff/agadir_cpm.toml` (every check, modes `func` and
`shift`, slow and fast corners) with the project's own checks in
`tests/flow/run_own_checks.sh` beside it.

| Check | Holds |
|---|---|
| `tests/power_up/run.sh` | no control output unknown after reset, in a four-state Icarus run from power-up |
| `tests/flow/slvt_share.tcl` | SLVT at most 28% of the cells |
| `tests/flow/check_floorplan.tcl` | utilization at the floorplan, die ratio, pin edges, macro orientation, routing layers |
| `tests/flow/accumulate_slack.tcl` | accumulate group setup slack at SS with OCV on the routed database and its SPEF |
| `tests/flow/scan_flush.sh` | a random pattern flushes through every chain of the final netlist |
| `tests/flow/unloaded_cells.tcl` | no cell output without a load in the final database (also run by CI on the placed one) |
| `tests/flow/unread_flops.tcl` | no flip-flop that only its own input, a scan input or nothing reads |

The SDCs set no clock-path slew limit, so no clock-slew check is needed.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv.

`tests/unit/run_gates.sh`, outside CI and `make signoff`, holds every
lane's clock gate and the update unit's gate to the clocking rules.

## Hand-off views

`make handoff` writes the views for modem integration from the final
database into build/handoff/. Each view is read back once in a fresh
session: the
GDS, an abstract LEF with signal pins on their edges and M9 supply pins,
Liberty timing models of modes `func` and `shift` at SS and FF (each with a
`_min` companion for hold), the final netlist and SPEF, and SDCs by mode and
corner with every port delay written as a number. The models are
characterized at the port slews of the SDC's drivers, clock ports included,
and corrected so that they hold over the drive range that
doc/integration.rst states as a requirement on the top. Every port arc is
compared with flat timing at the four corners of that range; the recipe
fails on any arc where a model is optimistic, and on any unclocked register
or unconstrained endpoint in plain OpenSTA. The kit ships no layout for `fakeram_256x64`, so
the GDS holds the eight macros as empty cells, which the real memory's
layout replaces. doc/integration.rst gives the outline, pins, supplies,
clocks, resets, port budgets and hold margins for the integrator.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its SIGNOFF PASS signs the block off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang | synthesis |
| OpenROAD | floorplan, scan, power grid, placement, clock trees, routing, extraction |
| KLayout | GDS streaming, layout pictures |
| Verilator | testbenches |
| Icarus Verilog | four-state power-up run, scan flush |
| Python 3 with NumPy and pytest | reference model, case generator |

## Repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macros holds the project's SRAM model |
| model/ | bit-exact reference model, table and ROM generator, case generator |
| tests/ | top-level testbench, generated cases, unit testbenches, power-up run, flow checks |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| eco/ | ECO 1's patch against the RTL of release 1.3, kept with its stage (see below) |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, verification plan, design review |
| runs/ | run table, run records, layout pictures, report excerpts, sign-off figures |

Each stage of the flow keeps a hash of its inputs and is rerun only when their
content changes: synthesis, floorplan, scan replacement, power grid, global
and detailed placement, clock trees, shift-mode hold repair, global route,
detailed route, fill, the swap stage and the final views. Hold is repaired
to its final margins before detailed routing, and the block is routed once;
the swap stage closes setup, slew and hold by flavour swaps that keep every
wire. `make signoff ROUTE_ECO=1` puts the route ECO and its routing repair
ahead of the swap stage, and `make correlation` compares the global route's
estimate with the routed block's extraction, and `make pictures` draws
runs/routed.png.

ECO 1, the functional change of release 1.4 made on the routed block, is in
the RTL from release 1.6 on, so its stage is no longer built. Its patch
(eco/eco1.patch), stage scripts (flow/scripts/eco1.tcl, eco1_markers.tcl,
eco1_registers.tcl, eco_held_nets.py, eco_route_held.tcl) and sign-off
configuration (signoff/agadir_cpm_eco1.toml) stay in the tree outside the
build and CI. They run at commit 0e60968 (release 1.4) and at dee6493,
with `make signoff` there.
