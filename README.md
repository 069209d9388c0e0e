# Agadir-CPM

Agadir-CPM is the downlink PRS carrier-phase measurement block of a 5G NR
handset modem. It takes per-subcarrier channel estimates of up to eight base
stations per positioning occasion, extracts up to four propagation paths of
each station by matching pursuit on a 64-point delay grid, re-solves the path
gains jointly in FP32, takes the first-path carrier phase by CORDIC, and
tracks each phase difference against a reference station with a Kalman
filter. It is one flat level, `agadir_cpm`, in SystemVerilog, implemented on
ASAP7 at 983.04 MHz with eight 256x64 SRAMs (`fakeram_256x64`). The current
release, 1.4, is release 1.3 with ECO 1, a functional change made on the
released routed block (below).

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
| 1.4 | 837418a | 34, one `make signoff` from an empty build in a fresh clone; database of record from runs 31 and 33 at 97b8ece, whose ECO scripts 837418a keeps (runs/r19_eco1.rst) | release 1.3 level SIGNOFF OPEN, open: mutants (runs 31 and 34); ECO level open on routing (2 markers, pending) and mutants in run 33, SIGNOFF FAIL on routing and LVS (a short), open: mutants, in run 34 |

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
wire held, and fills the gaps. The ECO level has its own sign-off
configuration, `signoff/agadir_cpm_eco1.toml`, with a `[frozen]` table
against the released database. Run 31 rebuilt release 1.3 from an empty
build in a fresh clone, signed it off and applied ECO 1; run 33 applied the
corrected ECO 1 to the same released database and signed it off. Run 34
ran one `make signoff` from an empty build in a fresh clone of 837418a,
whose ECO scripts are those of 97b8ece: its release 1.3 level ended as run
29's, but ECO 1's route of the restitched nets ended with a short on a
rebuild whose wiring differs from run 31's (below). Later commits than
837418a change only documents and records.

The block is **not signed off**. The release 1.3 level of run 31 ends in
SIGNOFF OPEN, with the mutant score alone open, as in run 29, and its own
checks pass with `unread_flops` as the listed miss that ECO 1 removes. The
ECO level of run 33 printed SIGNOFF FAIL on its routing check alone, with
the mutant score open. Every other check passes or does not apply, among
them the lock, frozen (159 cells removed, none added or moved, 261 nets
changed, each its target), equivalence with the resynthesized patched RTL,
gate simulation, setup (+7.6 ps at SS), hold (+13.8 ps at FF), DRC, LVS and
the function checks, and the project's own seven checks pass. The routing
check finds 2 corner-spacing markers on M2 where the restitched nets were
routed among held wiring; after three attempts they are listed in
signoff/pending (below), so that the level now stands open on the mutant
score, 25 of 30 against 26 ('tool:' row), and that routing row.

Run 34, one `make signoff` from an empty build of 837418a, repeated the
release 1.3 level (SIGNOFF OPEN, 27 passed, open: mutants; setup +7.7 ps at
SS, hold +13.5 ps at FF; own checks 6 with `unread_flops` the listed miss).
Its ECO level printed SIGNOFF FAIL, 26 passed, failed: routing and LVS,
open: mutants; frozen and goals passed (159, 0, 0, 261), and its own checks
7 of 7. The scratch route of the 44
restitched nets ended with 6 markers of its own, one of them a short on M2
between the restitched scan net `engine/peak/_00150_` and the held net
`engine/peak/_03214_`, which the LVS check finds. The neighbours of the
restitched nets are wired differently in each rebuild of release 1.3 (the
clock tree's mirroring does not repeat; open items), and the route among
them does not repeat either. The database of record of release 1.4 is
therefore run 33's, and the figures below are its own. `make handoff` on
run 34's ECO views passed, with no model arc optimistic.

## RTL freeze and outline

The RTL is frozen at commit 17ea2e9. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

The outline comes from the scanned netlist at 56% starting utilization: a die
of **237.600 x 148.500 um** (exactly 1.6:1) around a core of 233.280 x
144.180 um, 55.82% used at the floorplan (run 6, runs/r04_placement.rst).

## Targets and results

The table gives each target of the specification against the ECO level of
run 33, the release 1.4 run, with release 1.3 in run 31 where it differs.
Figures from the sign-off runs are the `signoff` command's own.

| Target | Required | Measured | Run |
|---|---|---|---|
| Function | every word bit-exact with the reference model | 16 of 16 testbench items pass on the patched RTL, and the synthesized and final netlists pass (gatesim, 24 of 24) | sign-off run 33 |
| Throughput | at most 4 x (16,384/LANES + 1,600) = 28,245 cycles per station at 3 lanes | 24,527 cycles | sign-off run 33 (goals) |
| Compute clock, setup | 983.04 MHz at SS with OCV, no negative slack | +7.6 ps (`meas_fifo/ring_q[255]` from `meas_ready`), as release 1.3 in run 31 | sign-off run 33 |
| Hold, both modes | no negative slack at SS and FF | +13.8 ps at FF; SRAM inputs +29.4 ps (*estimate*); flow margins 10 and 20 ps met | sign-off run 33; final report, run 33 |
| Accumulate path group | no negative slack at SS with OCV, routed | +253.9 ps | own check, run 33 |
| Control clock | 245.76 MHz | met; worst `ctrl_clk` path +1,596.8 ps at SS | run 33 final report |
| Slew, capacitance, fanout | within Liberty's limits | met | sign-off run 33 |
| Static IR drop | within 3% per rail, SRAMs at 3 mW | 0.51% on VDD (3.59 mV) (*estimate*) | sign-off run 33 |
| DRC | no class of error beyond a stock block's | 0 markers in judged rules (60,429 stock markers not judged) | sign-off run 33 |
| Routing | clean | 2 corner-spacing markers on M2 where ECO 1 routed its restitched nets (pending row); 0 at the release 1.3 level (run 31) | sign-off run 33 |
| LVS, equivalence | clean | clean (LVS by tracing, see below; equivalence with the resynthesized patched RTL) | sign-off run 33 |
| ECO 1 frozen figures | targets derived before the run | 159 cells removed, 0 added, 0 moved, 261 nets changed, each its target; ports, pins, pin order, outline, placement and clock tree kept but for the removed cells; V6 to M9 unchanged | sign-off run 33 (frozen, goals) |
| Outline | 1.6:1 at 56% starting utilization | 237.600 x 148.500 um, 55.81% at floorplan | runs 29, 31 and 33; goal `die_area_um2` met |
| SLVT share | at most 28% of cells | 0.92% (997 of 108,742 cells) | own check, run 33 |
| Power | reported | 58.6 mW at TT on the sustained workload, 46.2 mW of it in the SRAMs; leakage 1.12 mW (*estimate*) | sign-off run 33 |
| Cells | about 51,000 placed (estimate) | 108,742 routed without taps or fill (108,901 in release 1.3); 98,232 in the patched RTL's synthesis netlist, at LANES = 3 | sign-off run 33 |
| Coverage | 90% of lines and of branches | 92.0% of lines, 93.3% of branches | sign-off run 33 |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 (83%, pending, tool row); 16 of 20 in control | sign-off run 33 |
| Scan | eight chains, each flushes | 1,214, 1,457, 1,477, 1,486, 1,480 and 3 x 1,486 flops; all eight flush; chains 1 and 2 now invert | own check, run 33 |

`LANES` is 3 (runs/r03_lane_count.rst): the design is about twice the
estimated cell count at any lane count, and three lanes come nearest.

Figures marked *estimate* rest on the abstract SRAM model (`fakeram_256x64`,
typical-only Liberty, no transistor view, no layout), whose timing and power
are placeholders for a real memory: the hold slack at the SRAM inputs, the
power and its SRAM share, the static IR drop (whose current is mostly the
SRAMs'), and every timing figure of a path through an SRAM.

## Open items

Each item that a check judges stands in signoff/pending with its figure.

- Routing of ECO 1 (pending row `agadir_cpm_eco1:routing`). The route of
  the 44 restitched nets among held wiring adds markers that the routing
  check judges: the router counts none in its scratch design, so it does not
  hold routed wires to the kit's corner spacing against special wiring.
  Three ways were tried (runs 31 to 33): the kit's rules (8 markers), a
  36 nm spacing rule on the restitched nets (no convergence in the scratch
  route) and a 22 nm rule with the M1 pieces of kept wiring pruned
  (2 corner-spacing markers on M2, run 33, the release database). The fallback, a
  route of the whole block from its guides (about an hour, as the route ECO
  of release 1.2), was not built as a stage or run.
- ECO 1 does not repeat across rebuilds of release 1.3. In run 34, one
  `make signoff` from an empty build of 837418a, its route left 6 markers,
  among them a short on M2 (`engine/peak/_00150_` to
  `engine/peak/_03214_`) that fails LVS, so `make signoff` from committed
  files does not give a usable ECO level; the database of record is run
  33's, built by the same ECO scripts on run 31's rebuild. A fourth form,
  which releases the held neighbours that the markers name and routes them
  with the restitched nets, was tried in the scratch design only (run 35:
  1 marker left with seven neighbours released, against one that the first
  pass did not name; none with that eighth released too). It was not
  spliced into the database or signed off, and is not part of the ECO
  stage.

- Mutants: 25 of 30 caught (tool row). Survivors 0 and 19 only hold a clock
  gate open, which no port shows. The bench may not reach inside the design,
  and the command's proof that would set them aside stops at its CPU limit on
  this design (24 s under signoff 1.6d, at patience 4 and 16 alike, runs 15,
  17, 19, 26, 29 and 34). `tests/unit/run_gates.sh` stands in and catches both. Survivors
  20, 22 and 23 are argued equivalent in the row.
- The route ECO (`ROUTE_ECO=1`) is no longer part of the build. It routes
  the whole block again, since this build's router has no incremental mode,
  and its DRT-1231 stops arose only at nets routed over their old wires.
- The hand-off models hold over a stated drive range at the ports
  (`BUFx16f_ASAP7_75t_R` to `BUFx2_ASAP7_75t_R`, doc/integration.rst), at a
  cost of up to 29.4 ps of pessimism (run 29). At the sharp end the block's
  insertion delay falls, and the flat design misses the plain SDC's
  `meas_ready` budget by 50.1 ps at SS; a top must balance against the
  insertion delay at its own drive.
- The detailed route does not repeat exactly across machines; the hold
  margins before routing carry the 2.3 ps seen between two machines, and a
  second machine was not at hand to test release 1.3.
- The build does not repeat exactly on one machine either: on the same
  placement, the mirroring step at the end of the clock-tree stage left
  three clock delay buffers in other orientations in run 29 than in run 27
  (41,168 cells mirrored against 41,167), and the stages after it differ by
  that much (176 global-route hold buffers against
  177, setup +12.1 ps against +7.4 ps). Every earlier stage repeated byte
  for byte. The cause inside the tool was not traced.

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
that no cell output is left without a load. Beside them it patches a copy of
the RTL for ECO 1 and runs `signoff run signoff/agadir_cpm_eco1.toml --only
lock,design,bench` and the unit benches of the patched modules on it.
`.ci/run` installs what it needs and calls it. From a fresh clone of
837418a with an empty HOME it passed in 1,107 s, while run 34's global
placement shared the machine; its aim is 20 minutes. The platform's make
runs serially inside it, since its synthesis rule ran twice under a
parallel make (1,492 s before; runs/r19_eco1.rst, section "CI time").

`make signoff` rebuilds release 1.3 from a clean checkout to GDS, applies
ECO 1 to its final database, and runs both sign-offs, `signoff run
signoff/agadir_cpm.toml` and `signoff run signoff/agadir_cpm_eco1.toml`
(every check, modes `func` and `shift`, slow and fast corners), each with
the project's own checks in `tests/flow/run_own_checks.sh` beside it. At the
release 1.3 level `unread_flops` is a listed miss, printed as MISS: it fails
there on the 44 flip-flops that ECO 1 removes. `make final`, `make
signoff-1.3` and `make handoff-1.3` build, sign off and hand off release 1.3
without the ECO; `make signoff-eco1` signs off the ECO level alone.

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

Further checks outside `make signoff` are the unit testbenches of
tests/unit (doc/verification.rst), among them `tests/unit/run_gates.sh`,
which holds every lane's clock gate and the update unit's gate to the
clocking rules, and `tests/unit/run_cdc_sweep.sh`, which applies each reset
at every edge of a transfer between the clocks.

## Hand-off views

`make handoff` writes the views for modem integration from the ECO level's
final database (build/agadir_cpm_eco1) into build/handoff/, and `make
handoff-1.3` those of release 1.3 into build/handoff_1.3/. Each view is
read back once in a fresh session: the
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
| eco/ | ECO 1's patch against the frozen RTL |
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
estimate with the routed block's extraction. ECO 1's stages run in
build/agadir_cpm_eco1 on their own hashes: the patched RTL, its synthesis,
the ECO stage on the released final database, the swap stage and the final
views. `make eco1_figures` gives the figures of the change before it is
made, and `make pictures` draws runs/routed.png and runs/eco1_change.png.
