# Agadir-CPM

Agadir-CPM is the downlink PRS carrier-phase measurement block of a 5G NR
handset modem. It takes per-subcarrier channel estimates of up to eight base
stations per positioning occasion, extracts up to four propagation paths of
each station by matching pursuit on a 64-point delay grid, re-solves the path
gains jointly in FP32, takes the first-path carrier phase by CORDIC, and
tracks each phase difference against a reference station with a Kalman
filter. It is one flat level, `agadir_cpm`, in SystemVerilog, implemented on
ASAP7 at 983.04 MHz with eight 256x64 SRAMs (`fakeram_256x64`).

![Routed layout](runs/routed.png)

The block is **not signed off**. It has been taken from RTL to GDS and through
the whole sign-off run, with an ECO on the routed database (runs/r08_signoff.rst).
The latest run (run 12) ends in SIGNOFF OPEN: 26 checks pass, timing, slew,
routing, LVS and the function checks among them, and static IR drop, two
DRC rules in the power grid and the mutant score remain open, each listed
below with its figure.

## RTL freeze and outline

The RTL is frozen at commit 17ea2e9. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

The outline comes from the scanned netlist at 56% starting utilization: a die
of **237.600 x 148.500 um** (exactly 1.6:1) around a core of 233.280 x
144.180 um, 55.82% used at the floorplan (run 6, runs/r04_placement.rst).

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (runs/index.rst) and the commit of its
inputs. Figures from the sign-off run are the `signoff` command's own.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Function | every word bit-exact with the reference model | 12 of 12 testbench runs pass on the RTL, and on the synthesized and final netlists (gatesim, 24 of 24) | sign-off run 11, c48a999 |
| Throughput | at most 4 x (16,384/LANES + 1,600) = 28,245 cycles per station at 3 lanes | 24,527 cycles | sign-off run 11 (goals), c48a999 |
| Compute clock, setup | 983.04 MHz at SS with OCV, no negative slack | +9.2 ps (-1.4 ps before the ECO, run 10) | sign-off run 11, c48a999 |
| Hold, both modes | no negative slack at SS and FF | +0.2 ps at FF in both modes, on an SRAM data pin (*estimate*) | sign-off run 11, c48a999 |
| Accumulate path group | no negative slack at SS with OCV, routed | +245.8 ps | own check, run 11, c48a999 |
| Control clock | 245.76 MHz | met; worst `ctrl_clk` path +1,638 ps at SS | run 11 final report, c48a999 |
| Slew, capacitance, fanout | within Liberty's limits | met; worst slew 0.283 ns against 0.32 ns at SS | sign-off run 11, c48a999 |
| Static IR drop | within 3% per rail, SRAMs at 3 mW | 14.7% on VDD, 13.8% on VSS (pending) | sign-off run 11, c48a999 |
| DRC | none | 50 M6.W.2 and 10 V7.M7.EN.1 markers, all in the power grid (pending) | sign-off run 11, c48a999 |
| Routing, LVS, equivalence | clean | clean (router 0 violations; LVS by tracing, see below) | sign-off run 11, c48a999 |
| Outline | 1.6:1 at 56% starting utilization | 237.600 x 148.500 um, 55.82% at floorplan | run 6, 8c82783 |
| SLVT share | at most 28% of cells | 0.63% (661 of 104,438 cells) | own check, run 11, c48a999 |
| Power | reported | 58.5 mW at TT on the sustained workload, 46.2 mW of it in the SRAMs (*estimate*) | sign-off run 11, c48a999 |
| Cells | about 51,000 placed (estimate) | 97,977 at synthesis, 104,438 routed without taps or fill, at LANES = 3 | sign-off run 11, c48a999 |
| Coverage | 90% of lines and of branches | 92.0% of lines, 93.4% of branches | sign-off run 11, c48a999 |
| Mutants | 85% of 30, and 70% of 20 in control | 25 of 30 (83%, pending); 16 of 20 in control (80%) | sign-off run 11, c48a999 |
| Scan | eight chains, each flushes | 1,214 and 7 x 1,486 flops, all eight flush | own check, run 11, c48a999 |

`LANES` is 3 (runs/r03_lane_count.rst): the design is about twice the
estimated cell count at any lane count, and three lanes come nearest.

Figures marked *estimate* rest on the abstract SRAM model (`fakeram_256x64`,
typical-only Liberty, no transistor view), whose timing and power are
placeholders for a real memory. Every timing figure that passes through an
SRAM is an estimate in the same sense.

## Open items

Each stands in signoff/pending with its figure.

- Static IR drop (14.7% against 3%). The M5 straps are 10.8 um apart, so the
  M2 rails carry each cell's current up to 5.4 um, and the drop is worst at
  the SRAMs' supply pins. The grid needs M5 and M6 straps at about 3 um pitch
  and denser straps over the macros.
- DRC in the power grid. The stacked vias from M5 to M8 land pads of the M8
  strap's width on M6 and M7, wider than M6.W.2 allows and without the
  enclosure that V7.M7.EN.1 wants.
- The hold margin is thin: +0.2 ps at FF on an SRAM data pin, whose timing
  rests on the abstract SRAM view. The ECO stage (`flow/scripts/eco.tcl`)
  repaired with a 5 ps margin on estimated wires for the new nets.
- Mutants: 25 of 30 caught. The five survivors change no port (two
  clock-gate enables, a reciprocal seed bit that Newton steps erase, an
  unreachable seed branch, a CORDIC table bit that is 0 modulo 2^20).

The LVS check of the `signoff` command traces the GDS's metal and vias to the
cells' pins, since the kit has no LVS deck, and takes the SRAMs as their LEF
pins, since the kit ships no GDS for them.

## Test command

```
make ci
```

`make ci` runs the model checks, `signoff run signoff/agadir_cpm.toml --only
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and scan check. `.ci/run`
installs what it needs and calls it.

`make signoff` rebuilds the level from a clean checkout to GDS and runs
`signoff run signoff/agadir_cpm.toml` (every check, modes `func` and `shift`,
slow and fast corners), then the project's own checks in
`tests/flow/run_own_checks.sh`:

| Check | Holds |
|---|---|
| `tests/power_up/run.sh` | no control output unknown after reset, in a four-state Icarus run from power-up |
| `tests/flow/slvt_share.tcl` | SLVT at most 28% of the cells |
| `tests/flow/check_floorplan.tcl` | utilization at the floorplan, die ratio, pin edges, macro orientation, routing layers |
| `tests/flow/accumulate_slack.tcl` | accumulate group setup slack at SS with OCV on the routed database and its SPEF |
| `tests/flow/scan_flush.sh` | a random pattern flushes through every chain of the final netlist |

The SDCs set no clock-path slew limit, so no clock-slew check is needed.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv.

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
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, verification plan, design review |
| runs/ | run table, run records, layout pictures, report excerpts, sign-off figures |

Each stage of the flow keeps a hash of its inputs and is rerun only when their
content changes: synthesis, floorplan, scan replacement, power grid, global
and detailed placement, clock trees, shift-mode hold repair, global route,
detailed route, fill, ECO and the final views.
