======================================
Run record 5: the project's own checks
======================================

The sign-off command leaves a few targets to the project. Five scripts cover
them, and ``tests/flow/run_own_checks.sh`` runs them in order after the final
views are written. Each prints one verdict line, and the runner passes a check
only on its exit status and its own pass line together. The table below lists
them.

====================  ======================================  ==============================================
Check                 Script                                  Holds
====================  ======================================  ==============================================
power_up              tests/power_up/run.sh                   no control output unknown after reset (RTL)
slvt_share            tests/flow/slvt_share.tcl               SLVT at most 28% of the cells
check_floorplan       tests/flow/check_floorplan.tcl          outline, pins, macros, layers, chains
accumulate_slack      tests/flow/accumulate_slack.tcl         accumulate group setup slack >= 0 at SS, OCV
scan_flush            tests/flow/scan_flush.sh                every chain shifts a pattern bit for bit
unloaded_cells        tests/flow/unloaded_cells.tcl           no cell output without a load
unread_flops          tests/flow/unread_flops.tcl             no sequential cell read only by itself or a
                                                              scan input (run 30, *Run record 19*)
====================  ======================================  ==============================================

A check can be listed as a miss at one level (``OWN_CHECKS_MISSES``). Its
failure then prints MISS with the listed reason and does not fail the run,
and its pass fails the run, so that the list stays true. ``make signoff``
lists unread_flops at the released level, whose database holds the 44
flip-flops that ECO 1 removes, and lists nothing at the ECO's level.

The SDCs set no ``set_max_transition -clock_path``, so no clock-slew script is
needed. The routed layers are judged by the sign-off command's routing check
(top layer M7), and ``check_floorplan.tcl`` keeps to the pins and the flow's
layer settings.

Scan flush
==========

``scan_trace.tcl`` reads the netlist and follows each chain from
``scan_in[n]`` through buffers and inverters to ``scan_out[n]``. It gives the
length and the polarity of each chain (every ``SDFH`` stage inverts, as does
every inverter on the way), and it fails when a flop is on no chain or when
the ``SE`` pin of a flop or clock gate is not ``scan_en``. The testbench then
holds ``scan_en`` high with both resets released, so that each clock gate
opens on its test enable alone, and shifts 2 x 1,486 + 64 = 3,036 random bits
into all eight chains at 100 MHz. Every ``scan_out`` bit after the first pass
is compared with the input of one chain length earlier, polarity corrected.

The kit's models have no delays. A flop whose clock passes more tree buffers
than its neighbour's took the neighbour's new value in the same time step,
so each flop output is given 50 ps in the run-time copy. The copy also drops
the gates that only form timing-check conditions. The logic that reaches only
``D`` pins is left out of the simulation because no flop takes ``D`` in
shift. On the netlist of ``3_global_place`` the whole netlist took 681 s in
Icarus, the reduced one 232 s, and 116 s with the lean models. Verilator
needed 656 s to build the whole netlist, so Icarus is used.

Bad inputs
==========

Each script was run on bad inputs. The netlist copies were made from the
netlist of ``4_scan_hold.odb``, and the SDC copies from
``agadir_cpm_func.sdc``.

=================================================  ============================================================
Bad input                                          Output
=================================================  ============================================================
SI of ``engine/peak/square[52]`` tied low          ``FAIL  chain_cover    25 of 11616 scan flops on no chain``
                                                   ``FAIL  chain 2  not traced in the netlist``
CLK of ``lanes[1].lane_unit/acc_q[32]`` tied low   ``FAIL  chain 3   1486 flops  1550 of 1550 bits wrong,
                                                   first at cycle 1486 (expected 0, seen x)``
SE of ``engine/cordic_gate/gate`` tied low         ``FAIL  scan_enable    1 not on scan_en``
                                                   ``FAIL  chain 4   1486 flops  1168 of 1550 bits wrong``
                                                   (chains 5 and 6 likewise)
truncated netlist                                  ``FAIL  chain_cover    no scan flops in the netlist``,
                                                   then ``SCAN FLUSH FAIL: build``
missing netlist                                    ``SCAN FLUSH FAIL: no netlist at ...``
``clk`` period cut to 700 ps, on 3_place.odb       ``FAIL  accumulate_slack  -66.9 ps worst over 480 endpoints``
``group_path`` removed                             ``FAIL  accumulate_slack  no path group accumulate``
SPEF cut to its first ten nets, on 3_place.odb     ``FAIL  accumulate_slack  ten_nets.spef leaves 96138 drivers
                                                   without parasitics``
missing database                                   ``FAIL  accumulate_slack  no file build/agadir_cpm/none.odb``
runner on the cut SDC, 4_scan_hold                 ``FAIL  accumulate_slack     66 s  ... -74.1 ps worst``,
                                                   ``own_checks: 4 passed, 1 failed``, exit 1
runner before the final views exist                ``own_checks: 1 passed, 4 failed``, exit 1
run 16's final database (unloaded_cells)           ``FAIL  unloaded_cells  16 of 99400 cells drive nothing,
                                                   final.odb``, exit 1
run 29's final database (unread_flops)             ``FAIL  unread_flops  44 of 11697 sequential cells are
                                                   read by nothing but themselves or a scan input,
                                                   final.odb``, exit 1
a text file given as the database                  ``FAIL ... cannot read ...: database file is not an
                                                   OpenDB Database``, exit 1
=================================================  ============================================================

Each ended with ``SCAN FLUSH FAIL`` or a FAIL line and exit 1. The copy with
the tied clock passes the trace and fails only in simulation. Two copies that
must pass did so: one with an inverter in place of the ``scan_out[3]`` port
buffer (the trace reports chain 3 inverted, and all eight chains pass), and one
with ``scan_out[3]`` driven through an ``assign``.

Without a group of that name, ``find_timing_paths -path_group`` returned every
group (24,703 endpoints) instead of none. The script now checks the group name
first.

Results on the design
=====================

The table below gives the passing runs. Before the final views existed, the
checks ran on earlier stages. Each of those netlists was written from its
database with ``write_verilog``, taps and fillers removed, as ``final.tcl``
writes ``final.v``, and the slack on those stages uses wires estimated from
placement, which the script prints as a note.

================  ===========================  =====================================================  ======
Check             Database                     Result                                                 Time
================  ===========================  =====================================================  ======
accumulate_slack  3_place.odb, ideal clocks    ``PASS  +250.4 ps worst over 480 endpoints``           37 s
accumulate_slack  3_place.odb, SPEF            ``PASS  +250.4 ps worst over 480 endpoints``           37 s
accumulate_slack  4_cts.odb, tree propagated   ``PASS  +243.1 ps worst over 480 endpoints``           70 s
scan_flush        netlist of 3_global_place    ``PASS`` 8 chains, 1214 and 7 x 1486 flops, upright    133 s
scan_flush        netlist of 4_scan_hold       ``PASS`` 8 chains, 19,415 of 103,687 cells simulated   127 s
run_own_checks    4_scan_hold (odb, netlist)   ``own_checks: 5 passed, 0 failed``                     216 s
run_own_checks    final.odb, .spef and .v      ``own_checks: 5 passed, 0 failed``                     225 s
================  ===========================  =====================================================  ======

The 480 endpoints are the ``D`` and ``SI`` pins of the 240 accumulator flops.
The SPEF of the second row was written by ``estimate_parasitics -placement
-spef_file`` from the same database. It shows only that the script reads and
applies a SPEF, since it gives the same figure.

The run on the final views printed the lines below. The accumulate figure
matches the flow's own final report (``worst slack accumulate 245.9``)::

    PASS  power_up              0 s  POWER-UP PASS
    PASS  slvt_share            4 s  PASS  slvt_share  619 of 103889 cells SLVT, 0.60% against 28%
    PASS  check_floorplan      18 s  check_floorplan: all passed
    PASS  accumulate_slack     88 s  PASS  accumulate_slack  +245.9 ps worst over 480 endpoints
                                     at SS with OCV, final.odb, parasitics from final.spef
    PASS  scan_flush          114 s  SCAN FLUSH PASS
    own_checks: 5 passed, 0 failed

An earlier pass of the runner overlapped a rewrite of the final views and
failed on the half-written SPEF (``FAIL  accumulate_slack  error: STA-1670``,
a syntax error), as a check that can't read its input must. Not exercised:
the time-out paths of the scripts.
