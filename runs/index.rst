===============
Agadir-CPM runs
===============

.. sectnum::

Run table
=========

Every implementation run is listed below. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the SDC's uncertainty, on ideal
clocks, since no run has yet built a clock tree. Hold, DRC and routing are not
measured before the clock tree and routing stages. Cell counts include the
ABC buffers at synthesis and exclude taps and fill after placement; areas
include the eight macros.

===  ======================================  ===========  ========  ==========  =====  ========  =====  ==========  ==================
Run  Design                                  Stage        WNS (ps)  TNS (ps)    Hold   Overflow  DRC    Area (um2)  Cells
===  ======================================  ===========  ========  ==========  =====  ========  =====  ==========  ==================
1    LANES 4, four-FMA refit, flat           synthesis    -323.5    n/m         n/m    n/m       n/m    21,654      131,841
2    LANES 4, four-FMA refit, hierarchical   synthesis    -289.2    n/m         n/m    n/m       n/m    22,703      141,181
3    LANES 4, four-FMA refit, hierarchical   placement    -7.7      -323.5      n/m    0         n/m    23,693      136,546
4    refit alone, one FMA against four       synthesis    +163.4    n/m         n/m    n/m       n/m    2,177       16,819 (was 45,250)
5    LANES 3 and 4, one-FMA refit            synthesis    n/m       n/m         n/m    n/m       n/m    17,812      97,985 (104,607 at 4)
6    LANES 3, one-FMA refit                  placement    -4.4      -5.2        n/m    0         n/m    18,841      95,527
===  ======================================  ===========  ========  ==========  =====  ========  =====  ==========  ==================

"n/m" marks a figure that the run did not measure. The overflow column is the
global router's estimate on the placed database. Runs 1 and 2 give the
worst slack that synthesis reports on ideal wires; run 4 is the unit alone
with a 300 ps input budget.

Records
=======

The runs that decided something have a record each.

* r01_synthesis.rst: runs 1 and 2, hierarchical synthesis kept.
* r02_refit_fma.rst: runs 3 and 4, the refit moved onto one FMA.
* r03_lane_count.rst: run 5, the lane count set to 3.
* r04_placement.rst: run 6, placement within the target.

The layout picture of run 6 is placed.png, and placed_*.txt hold excerpts of
its reports.
