=================================
Run record 3: the lane count
=================================

The plan sets ``LANES`` within 3 to 6 so that the placed design comes
nearest 51,000 cells, counting the growth to a routed design. Run 5
synthesized the same RTL, with the refit on one FMA, at three and four lanes.

==================  ===========  ===========
Figure              LANES = 3    LANES = 4
==================  ===========  ===========
cells               97,985       104,607
area (um2)          17,812       18,622
flip-flops          11,616       12,033
die at 56% (um)     237.6 x      241.9 x
                    148.5        151.2
==================  ===========  ===========

A lane costs about 6,600 cells. Placement removes the ABC buffers and adds
repair buffers, and run 6 placed 95,527 cells at three lanes. The clock
trees, hold buffers at the macro inputs and routing repair will add more, so
the routed count will lie further above 51,000, whatever the lane count. The
smallest count, three lanes, comes nearest and was set.

Three lanes still meet the throughput bound. The sustained testbench run
measures 24,527 cycles per base station against 4 x (16,384/3 + 1,600) =
28,245. The cell estimate of the requirements is not met by any lane count;
the design's size is set by the FP32 refit and Kalman units, the update unit
and the picker, and no function was cut to approach it.
