======================================
r04. Ten lanes, from floorplan to GDS
======================================

After r01 set ``LANES`` to 10, the flow ran again from synthesis to the GDS
with two floorplan changes: a gap of 1.08 um between stacked bank SRAMs (from
r03), and a channel of 24 um between the banks instead of 16 um.

1. Floorplan
============

The measured cell and SRAM area of 8,781.6 um2 at 54% gave a core of 156.06
um by 104.22 um. The bank columns are 66.96 um high, so the replica SRAM and
its halo reach 6.75 um above their foot. With the 16 um channel this had left
3.8 um beside the replica for the pins of the lowest bank SRAMs at eight
lanes (r02). The 24 um channel leaves 7.82 um on each side, and the floorplan
check passes with the note::

    note placed: the replica SRAM and its halo reach 6.75 um above the foot of
    the bank columns, leaving 7.82 um on each side
    FLOORPLAN CHECK PASS

2. Timing and routing
=====================

The table below compares the two runs (ps; placement with ideal clocks,
route with extracted parasitics).

=============================  =======================  =======================
Figure                         r02 and r03, 8 lanes     r04, 10 lanes
=============================  =======================  =======================
Placed setup WNS / TNS         -57.4 / -223.8           -7.3 / -7.3
Routed setup WNS, SS           +25.2                    +19.4
Routed hold, SS / FF           +21.4 / +6.7             +24.2 / +8.9
Global-route overflow          0                        0
Router markers                 4                        0
Design area, utilization       8,782 um2, 61%           9,936 um2, 61%
=============================  =======================  =======================

At placement the worst paths are still the CORDIC steps of the refinement
unit (``u_refine.cordic_y``), now within 8 ps, well inside the target of
about 5% of the period.

3. Clock tree
=============

``make clock-report`` measured the trees on the final database, over all
registers and SRAM clock pins.

==========  ======  =====  ================  ===========
Clock       Corner  Sinks  Insertion (ps)    Skew (ps)
==========  ======  =====  ================  ===========
core_clk    SS      6,543  227.2 (350)       26.5 (80)
core_clk    FF      6,543  135.8 (350)       16.9 (80)
axi_clk     SS      292    217.6 (420)       4.5 (80)
axi_clk     FF      292    131.6 (420)       3.6 (80)
==========  ======  =====  ================  ===========
