=========================================
r01. First synthesis and the lane count
=========================================

The full-size RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) at
every lane count that the plan accepts, with ``make lanes``, and once with
the modules kept, with ``make units``, to count cells by unit.

1. Cells by lane count
======================

The table below gives the cell counts that synthesis reported. Counts
exclude the eight SRAMs, and the area includes them.

=====  ======  =====  ===========  ======================
LANES  Cells   Flops  Area (um2)   Acquisition (cycles)
=====  ======  =====  ===========  ======================
6      29,133  5,183  7,259.4      misses 35,500
7      31,595  5,594  7,607.9      misses 35,500
8      33,999  6,005  7,962.6      34,866 (bench)
9      36,373  6,416  8,301.2      within 35,500
10     38,789  6,827  8,657.2      28,718 (bench)
=====  ======  =====  ===========  ======================

One lane costs about 2,400 cells, where the plan estimated 4,500. Among the
counts that meet the acquisition bound (8, 9 and 10), 10 lanes lie nearest
the planned 50,000 cells, so ``LANES`` is set to 10. No allowed value comes
nearer than 11,211 cells (22%).

2. Cells by unit at 10 lanes
============================

The run with the modules kept gave the counts below (39,444 cells in all,
slightly more than the flat run because no logic crosses a module edge).

==========  ==============  ==========
Unit        Cells           Area (um2)
==========  ==============  ==========
Each lane   2,480 to 2,577  349 to 356
Metric      5,043           747.1
Refinement  3,585           506.2
Capture     2,568           338.4
Registers   1,431           190.3
Sequencer   705             94.3
Broadcast   612             117.6
==========  ==============  ==========

The refinement unit is above the plan's 3,500 cells because its two
CORDICs run in parallel to meet the tracking latency.
