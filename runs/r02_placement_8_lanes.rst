====================================
r02. First placement at eight lanes
====================================

The first pass of the flow took an early state of the RTL (before commit
e8786d7, which reworked lane and metric pipelines), at the
then default of 8 lanes, from synthesis through detailed placement, with
scan flops, clock gates, 5% derates and 28 ps of setup uncertainty in, at
the slow corner and with ideal clocks.

1. Result
=========

The core was 147.26 um by 98.01 um at 54.01%, and placement ended at 58.6%
with 36,891 instances. Setup missed on ten endpoints.

========================  ==========
Figure                    Value
========================  ==========
Setup WNS / TNS (ps)      -57.4 / -223.8
Worst hold (ps)           +11.4
SLVT share                12.8%
Scan chains               15 core chains of 340 and 341 flops, 1 AXI chain of 290
========================  ==========

Eight of the failing endpoints lay in one CORDIC step of the refinement
unit, from ``u_refine.cordic_x[1][13]`` to ``u_refine.cordic_y[1][25]``: a
26-bit addition behind a variable shift in one cycle. The other two were a
lane product (``g_lane[2].product_yi[13]``, -15.0 ps) and a lane phase bit
(-4.0 ps).

2. Outcome
==========

The miss was within the target of about 5% of the period (-47 ps) on all but
the CORDIC paths. The clock-tree stage's timing repair closed them (r03), so
the RTL was left as it was. The floorplan check found the replica SRAM 10.8 um
above the foot of the bank columns, leaving 3.8 um beside it, which r04
resolves.
