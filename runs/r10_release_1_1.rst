==============================
r10. Release run 1.1 (the ECO)
==============================

Run r10 is the release run of Falcon-FOE 1.1, an ECO on the routed 1.0
database. It rebuilt commit 3b3b881 in a clean clone with ``make signoff
SIGNOFF_OPTIONS="-j 8"``, which builds release 1.0 to GDS with its views and
reports, then the ECO on the 1.0 ``final.odb`` with its views and reports,
runs the whole sign-off of each configuration and every own check of each
layout. It then ran ``signoff run signoff/falcon_foe_eco.toml -j 8
--record`` and ``signoff run signoff/falcon_foe_eco.toml -j 8 --release`` on
the same build. ``make signoff`` took 51 minutes on 8 cores, the record run 14 minutes and
the release run 13 minutes.

1. Cause and fix
================

The chip clocks ``core_clk`` and ``axi_aclk`` from one tree that holds its
skew within 80 ps, and the block's two clock pins are two of its sinks. In
r09 the crossings between the clocks tolerated 20.9 ps with ``axi_aclk``
late and 19.6 ps with it early. Measured with the clocks' own uncertainty
against a target of 80 ps (``make crossing-report CROSSING_TARGET=80`` on
the r09 layout), the crossing endpoints fell short as listed below.

==========================  ===========  ==============  ==============  ===============  ===============
Class                       Endpoints    Under 80 ps SS  Under 80 ps FF  Worst SS (ps)    Worst FF (ps)
==========================  ===========  ==============  ==============  ===============  ===============
core to AXI, setup          65           0               0               465.5            662.6
core to AXI, hold           65           22              61              55.8             20.9
AXI to core, setup          688          31              0               23.4             386.1
AXI to core, hold           688          12              218             46.6             19.6
==========================  ===========  ==============  ==============  ===============  ===============

The 31 setup endpoints were the estimate register, fed from GAIN through
the shift and the adder and from TRACK_MIN through the magnitude compare
(34.5 ps), and the lock decision's ratio products and floor flag, fed from
LOCK_RATIO and MIN_METRIC. These settings may be read while the engine
runs, so the fix is in the RTL (``eco/patches/01_settings_copies.patch``):
a copy of each on the reading unit's clock, as ``shift_setting`` already
was. The ECO inserts the 74 copy registers into the 1.0 database, moves the
core loads of each AXI register's QN to its copy's QN, clones the 89
buffers and inverters that fed both clocks, and legalizes the new cells
into free sites with every 1.0 cell locked. The hold endpoints were the
read-data, event-copy and state registers of the AXI side, and the replica
SRAM's pins, the first-word registers, the pass base and the window data of
the core side. The repair meets them under the 1.1 constraints (88 ps of
hold uncertainty between the clocks) with 1,433 hold buffers alone, every
1.0 cell dont_touch. A first repair without dont_touch also swapped 928
existing buffers for hold buffers, which is why the final one holds them.

After the ECO, ``make eco-crossing-report`` gives the table below.

==========================  ===========  ==============  ==============  ===============  ===============
Class                       Endpoints    Under 80 ps SS  Under 80 ps FF  Worst SS (ps)    Worst FF (ps)
==========================  ===========  ==============  ==============  ===============  ===============
core to AXI, setup          65           0               0               212.2            527.3
core to AXI, hold           65           0               0               202.1            104.4
AXI to core, setup          662          0               0               143.3            480.9
AXI to core, hold           662          0               0               188.2            100.4
==========================  ===========  ==============  ==============  ===============  ===============

The crossings now tolerate 104.4 ps with ``axi_aclk`` late (hold into
``u_registers.event_delta[3][1]`` at FF) and 100.4 ps with it early (hold
into ``u_metric.readback_eligible[0]`` at FF). The sign-off's slack check
times the same paths with the 80 ps in the constraints and passes.

2. Results
==========

Every sign-off run gave SIGNOFF PASS: release 1.0 with 30 checks passed,
and the ECO with 31 (frozen among them), and the release run's report holds
``"release": true`` with nothing left out (``r10_signoff_excerpt.txt``).
The rebuilt 1.0 layout equals r09's (the same final DEF and figures), the
rebuilt ECO layout equals the one whose figures were recorded in
``runs/signoff.csv`` (record: 23 of 23 within 2%, and the ``--record`` run
wrote the same file), and the committed ``views/1.1`` equal the rebuilt
views. Every own check, view check, report, the floorplan check, the
spare-cell check and both crossing reports passed; the 1.0 crossing report
gives 20.9 and 19.6 ps against its target of 0 ps, as in r09.

==============================  ======================  ======================
Figure                          1.0 (r09)               1.1 (r10)
==============================  ======================  ======================
Setup slack, SS (ps)            +29.1                   +32.2
Hold slack, FF (ps)             +7.3                    +9.5
Crossing skew, late / early     20.9 / 19.6 ps          104.4 / 100.4 ps
cells_added                     n/a                     2,176
cells_moved / resized /         n/a                     0 / 0 / 0
removed
nets_rerouted                   n/a                     2,949
Power, workload (TT)            36.29 mW                36.41 mW
Static drop VDD / VSS           2.03% / 1.66%           2.03% / 1.66%
Tracking / idle power ratio     34.43% / 4.42%          34.33% / 4.42%
Flops behind clock gates        97.71%                  97.70%
SLVT share                      5.81%                   5.62%
Insertion core_clk / axi_clk    231.4 / 227.8 ps        231.6 / 228.0 ps
Clock skew, worst               26.4 ps                 26.6 ps
Scan shift                      0 wrong bits            0 wrong bits
Spare cells                     none                    46 groups, 460 cells
Mutants caught, all / control   27/30, 19/20            27/30, 19/20
==============================  ======================  ======================

The 2,176 added cells are the 74 copies, their 74 inverters, 89 clones,
506 spare cells with their ties and 1,433 hold buffers. The frozen check
found the placement, pins, pin order, outline and clock tree of the 1.0
DEF unchanged, apart from the 120 added clock sinks that its ``except``
names (the copies and the spare flops). The 1.1 LEF equals the 1.0 LEF.

3. Not checked
==============

As in r09, the SRAM views are typical only and have no layout, current
density is not judged, and DRC and LVS see the SRAMs as black boxes. No
fault entry is listed, so the ``faults`` check had nothing to plant. The
own checks of the ECO layout use the 1.0 testbench for their gate-level
runs, whose workload, idle and tracking runs are unchanged by the patch.
The 74 copies and the 46 spare flops are not on the scan chains, so the
scan shift check does not pass through them.

The frozen check starts from the 1.0 ``final.def``, not its database, since
the sign-off's OpenROAD cannot read the layout tool's database (schema
0.139 against 0.129). The finish stage writes both from the same session.
