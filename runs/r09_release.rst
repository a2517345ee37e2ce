=====================
r09. Release run 1.0
=====================

Run r09 is the release run of Falcon-FOE 1.0. It rebuilt the block of
commit e785ba5 in a clean clone with ``make signoff SIGNOFF_OPTIONS="-j
8"`` (30 minutes on 8 cores: the flow to GDS, the views and reports, the
whole sign-off, every own check, the clock and crossing reports, the
floorplan and view checks and the pictures), and then ran ``signoff run
signoff/falcon_foe.toml -j 8 --release`` on the same build (16 minutes).

1. Results
==========

Both sign-off runs gave SIGNOFF PASS with 30 checks passed, and the release
run's report holds ``"release": true`` with no check left out
(``r09_signoff_excerpt.txt``). The ``rebuilt`` check found the committed LEF
and Liberty views equal to the rebuilt ones, and the ``record`` check found
all 23 recorded figures within 2% of r08's, so the rebuild repeats r08
exactly. Every own check, the view checks, the reports and the crossing
report passed.

==============================  ======================================
Figure                          r09
==============================  ======================================
Setup slack, SS (ps)            +29.1
Hold slack, FF (ps)             +7.3
Static drop VDD / VSS           2.03% (14.2 mV) / 1.66% (11.6 mV)
Supply current, TT              52.05 mA
Tracking / idle power ratio     34.43% / 4.42%
Idle-lane operand toggles       0 on 1,520 registers
Flops behind clock gates        97.71%
SLVT share                      5.81%
Insertion core_clk / axi_clk    231.4 / 227.8 ps at SS
Clock skew, worst               26.4 ps
Skew tolerated at the pins      20.9 ps late, 19.6 ps early
Port slacks, views and flat     within 0.22% of the period (SS)
Scan shift                      16 chains, 6,823 flops, 0 wrong bits
Mutants caught, all / control   27/30, 19/20
==============================  ======================================

The worst paths, the drop figures and the survivors are in the excerpt.

2. Not checked
==============

As in r08, the SRAM views are typical only and have no layout, current
density is not judged, and DRC and LVS see the SRAMs as black boxes. No
fault entry is listed in the sign-off configuration, so the ``faults``
check had nothing to plant.
