# Agadir-CPM

Agadir-CPM is the downlink PRS carrier-phase measurement block of a 5G NR
handset modem. It takes per-subcarrier channel estimates of up to eight base
stations per positioning occasion, extracts up to four propagation paths of
each station by matching pursuit on a 64-point delay grid, re-solves the path
gains jointly in FP32, takes the first-path carrier phase by CORDIC, and
tracks each phase difference against a reference station with a Kalman
filter. It is one flat level, `agadir_cpm`, in SystemVerilog, implemented on
ASAP7 at 983.04 MHz with eight 256x64 SRAMs (`fakeram_256x64`).

![Placed layout](runs/placed.png)

The block is **not signed off**. It has been taken through placement; clock
trees, routing, GDS and the full sign-off run are the next stage of work.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (runs/index.rst) and the commit of its
inputs. Timing so far is on placed cells with ideal clocks and estimated wires.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Function | every word bit-exact with the reference model | 12 of 12 testbench runs pass | signoff bench, 8c82783 |
| Throughput | at most 4 x (16,384/LANES + 1,600) = 28,245 cycles per station at 3 lanes | 24,527 cycles | `+test=workload`, 8c82783 |
| Compute clock | 983.04 MHz at SS with OCV, setup uncertainty 30 ps | WNS -4.4 ps, TNS -5.2 ps (ideal clocks, *estimate*) | run 6, 8c82783 |
| Accumulate path group | no negative slack | +250.4 ps (ideal clocks) | run 6, 8c82783 |
| Control clock | 245.76 MHz, setup uncertainty 120 ps | +1,701.8 ps (ideal clocks) | run 6, 8c82783 |
| Hold at SS and FF | met, uncertainty 8 ps | not measured before the clock tree | none |
| Outline | 1.6:1 at 56% starting utilization | die 237.600 x 148.500 um, 55.82% at floorplan | run 6, 8c82783 |
| SLVT share | at most 28% of cells | 0.28% | run 6, 8c82783 |
| Cells | about 51,000 placed (estimate) | 95,527 placed at LANES = 3 | run 6, 8c82783 |
| Coverage | 90% of lines and of branches | 92.0% of lines, 93.4% of branches | signoff coverage, c8ca1a9 |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 (pending: the five survivors change no port), 16 of 20 in control | signoff mutants, c8ca1a9 |
| Static IR drop | within 3% per rail, SRAMs at 3 mW | not measured | none |
| Routing, DRC, LVS, sign-off | SIGNOFF PASS | not run | none |

`LANES` is 3 (runs/r03_lane_count.rst): the design is about twice the
estimated cell count at any lane count, and three lanes come nearest. Open
items stand in signoff/pending.

Figures marked *estimate* rest on the abstract SRAM model (`fakeram_256x64`,
typical-only Liberty, no transistor view), whose timing and power are
placeholders for a real memory.

## Test command

```
make ci
```

`make ci` runs the model checks, `signoff run signoff/agadir_cpm.toml --only
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and scan check. `.ci/run`
installs what it needs and calls it.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its SIGNOFF PASS signs the block off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang | synthesis |
| OpenROAD | floorplan, scan, power grid, placement |
| Verilator | testbenches |
| KLayout | layout pictures |
| Python 3 with NumPy and pytest | reference model, case generator |

## Repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macros holds the project's SRAM model |
| model/ | bit-exact reference model, table and ROM generator, case generator |
| tests/ | top-level testbench, generated cases, unit testbenches, flow checks |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, verification plan, design review |
| runs/ | run table, run records, layout picture and report excerpts |

`make place` rebuilds synthesis, floorplan, scan replacement, power grid and
placement from a clean checkout. Each stage keeps a hash of its inputs and is
rerun only when their content changes.
