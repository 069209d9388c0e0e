=====================================
Run record 1: flat or hierarchical
=====================================

Runs 1 and 2 synthesized the whole RTL at four lanes with OpenROAD-flow-scripts
(slang front end, empty adder map, ``-noabc``, LVT and RVT, WC corner), once
flat and once with every module kept.

Flat, ABC maps the netlist against its slowest path, the refit datapath at
about 1.29 ns, and relaxes everything else to it. The hand-written
Kogge-Stone accumulate adder of each lane then came out as a chain of
``MAJx2`` cells, and the accumulate loop took 1,227 ps against a period of
1,017 ps. Kept as its own module, the lane maps on its own and the loop takes
587 ps.

The table below compares the two runs.

==================  =============  =============
Figure              Flat           Hierarchical
==================  =============  =============
cells               131,841        141,181
area (um2)          21,654         22,703
accumulate slack    -255.5 ps      +392.4 ps
worst slack         -323.5 ps      -289.2 ps
==================  =============  =============

Hierarchical synthesis (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``) was kept for 7% more cells. The worst
remaining paths lay in the refit's register file and gain conversion, which
the refit rework of record 2 addressed. Both runs took 7.5 minutes.
