======================================
Run record 2: the refit on one FMA
======================================

Run 3 placed the four-lane design with the refit unit built as the plan first
described it, four FP32 FMAs arranged as one complex multiply-accumulate.
It placed 136,546 cells at 56.24% utilization, with a worst slack of
-7.7 ps, and the design came to about 2.5 times the planned cell count.

The area breakdown showed the five FMAs at about 7,100 cells each and the
refit at 42,700 cells in all. The LDL^H solve is a chain of dependent
operations, so the four FMAs mostly waited on each other: a four-path solve
took 858 cycles. The worst path of run 3 also lay in the refit, from the
path index through the Gram ROM into its register file::

    engine/refit/k[1] -> delay difference -> gram ROM -> mux -> engine/refit/file_im[40]
    971.7 ps arrival, -7.7 ps slack

The refit was rewritten around one fully pipelined FMA, with an in-order
issue stage and a scoreboard that interleaves independent real, imaginary and
row operations in exactly the specified order. Run 4 synthesized the unit
alone; the table below compares it with the old unit.

======================  ==========  ==========
Figure                  Four FMAs   One FMA
======================  ==========  ==========
cells                   45,250      16,819
area (um2)              5,343       2,177
flip-flops              4,250       2,361
four-path solve         858 cyc.    406 cyc.
worst register slack    -7.8 ps     +163.4 ps
======================  ==========  ==========

The results stayed bit-exact with the reference model over 7,594 solves and
3,000 selections, and every testbench run passed. The change was reviewed
against the requirements and the cycle budget (see the design review).
