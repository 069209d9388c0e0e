=====================================
Run record 13: swap-only setup round
=====================================

Run 15 tries the new stage ``eco_swap`` (commit a722868) on the repaired
database of run 14, ``5_eco_repair.odb``, in a scratch build folder, and
times the result with the ``signoff`` command. It also runs the mutant check
again under signoff 1.6d.

Cause
=====

Run 14 ended with one setup miss at SS (runs/r12_closure.rst)::

    engine/refit/operand_c[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1495.58 1497.79   -2.21 (VIOLATED)
    -0.0022   slack (VIOLATED)        (sign-off, func, SS)

The ECO's three rounds of SLVT swaps had brought this path to +0.7 ps
before rerouting. The routing repair stage then ripped up 528 nets and took
the non-default rule off 223 clock nets, which moved the path by about
3 ps. The flow's final report agrees with sign-off on this path to 0.01 ps.

Fix
===

``flow/scripts/eco_swap.tcl`` runs as a stage between ``eco_repair`` and
``final``, in three sessions:

* ``extract``: parasitics of the repaired database, in a session of their
  own, since extraction drops the router's patches from the database that it
  reads.
* ``swap``: every setup path under 5 ps at SS (one path per endpoint, all
  groups) is read before any change; its logic cells are swapped to SLVT
  unless a hold path through the cell's output has less than 20 ps. Flops,
  clock gates and clock buffers keep their flavour. No wire changes: the
  flavours share footprint and pin shapes.
* ``check``: the swapped database is timed afresh on the same parasitics.

The first version timed the database again inside the swap session after
``replace_cell``, and read a setup WNS of -1,202 ps on a database whose fresh
load met setup by 11.3 ps; that session's timing is therefore not used after
the first swap, and the check runs in a session of its own.

Result
======

Figures of run 15, on the run-14 database:

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
flow setup WNS, SS (ps)            -5.2        +11.3
flow hold WNS, FF (ps)             +5.5        +5.5
paths under 5 ps                   75          n/m
cells swapped to SLVT              n/a         128 (113 in meas_fifo, 15 in engine/refit)
cells kept by the hold guard       n/a         20, all in meas_fifo
sign-off setup slack, SS (ps)      -2.2        +11.3
sign-off hold slack, FF (ps)       +5.5        +5.5 (*estimate*, SRAM data pin)
=================================  ==========  ==========

The sign-off figures come from ``signoff run --only
slack,electrical,clocks,corners,parasitics`` on the final views that
``final.tcl`` wrote from the swapped database (a scratch configuration
pointing ``[files]`` at them): all five checks passed, setup_slack_ns
0.011325, hold_slack_ns 0.005484. The flow's worst setup paths before the
swaps are the ``meas_fifo`` ring registers behind the ``meas_ready`` port,
whose input budget the flow's SDC counts from a different reference
register than sign-off (sign-off gave them +9.5 ps in run 14); most swaps
land there. The stage time was 0.6 min for extraction, 2.3 min for the
swaps and 2.0 min for the check, at four threads.

The hold guard is judged for each cell alone, before any swap, so several
swaps on one hold path add up. The hand-off comparison of run 16 shows it at
the ``meas_ready`` port: its hold slack at FF fell from 25.10 to 16.62 ps
(runs/r09_handoff.rst), below the 20 ps guard, though well above the block's
worst hold slack of +5.48 ps.

Not run in run 15: DRC, LVS, power and IR on the swapped views. The swaps
change only the threshold-voltage layer of 128 cells; the closure run with
this stage judges them.

Mutants again
=============

``signoff run --only mutants`` under signoff 1.6d gave 25 of 30 caught, the
same five survivors as run 14 (0, 19, 20, 22, 23), in 386 s. The proof that
would set aside survivors 0 and 19 runs as ``prlimit --cpu=24 ... pdr`` and
stopped undecided; with ``patience = 16`` in a scratch copy of the
configuration the limit stayed at 24 s and the result was the same (385 s).
The pending row stays a 'tool:' row.
