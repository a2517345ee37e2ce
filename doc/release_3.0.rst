..
   ======================================================================
   release_3.0.rst
   Falcon-FOE release 3.0, the 2:1 outline
   ======================================================================

======================
Falcon-FOE release 3.0
======================

----------
1. Changes
----------

Release 3.0 is the design of release 2.1 laid out afresh in a 2:1 outline,
for a second host chip whose DSP leaves the block a slot of that shape, no
larger than the die of 2.x. It was signed off in the release run r21 on
commit 66a2a83 (``runs/r21_release_3_0.rst``). In that run ``make signoff``
from a clean checkout signed off 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0, and
``signoff run signoff/falcon_foe_1250_wide.toml --release`` gave SIGNOFF
PASS. Its figures are those of the record run r20 on commit cee81b0. Its function, ports, registers, clocks, constraints, modes, cycle
counts and power and drop goals are those of 2.1. It is not a drop-in for
2.x, because the die, the pin positions and the M9 supply straps are new,
but each signal pin keeps its edge and its order along that edge. Its
sign-off level is ``falcon_foe_1250_wide``. The changes are listed below.

================================  ==============================================================
Change                            Where
================================  ==============================================================
2:1 core of 333 rows by 3,330     ``CORE_SITES`` and ``CORE_ROWS`` in ``grade/3.0/config.mk``;
sites, die 184.14 x 94.23 um      specification section 18.2
Replica in the middle of a        ``grade/3.0/floorplan.tcl``, ``BANK_CHANNEL`` and
channel of 39.36 um between the   ``CAPTURE_WIDTH`` in ``grade/3.0/config.mk``; specification
banks, capture region 88.36 um    section 18.4
Pins of 2.x moved with their      ``WIDE_PIN_SHIFT_X`` and ``WIDE_PIN_SHIFT_Y`` in
edges and order                   ``grade/3.0/config.mk``; specification section 18.3
M9 straps drawn for the die, and  ``signoff/falcon_foe_1250_wide.toml``, ``power.sources``;
feed points centred on it         specification section 18.5
Grid below M9 on both rails, M8   ``PDN_LP_NET`` and ``PDN_LP_M8_JOGS`` in
steps of 80 to 120 nm refused     ``grade/3.0/config.mk``; specification section 18.5
Spare grid of 16 by 6 tiles,      ``SPARE_*`` in ``grade/3.0/config.mk``; specification
reach 5 um                        section 18.6
Floorplan check at 2:1 and 55.0%  ``check_floorplan_command`` in ``grade/3.0/config.mk``;
                                  specification section 18.7
Sources shown equal to those of   ``make wide-same-sources`` in ``grade/3.0/wide.mk``;
2.1                               specification section 18.1
================================  ==============================================================

The 2.1 netlist was placed first on the new floorplan, and its named paths
were read before anything else was changed (run r19). The paths of the
broadcast kept more than 300 ps at placement, and no floorplan change was
called for (specification section 18.4).

The RTL is that of 2.1, which is that of 1.2, and so are the testbench, the
model and the cases of ``tests/cases/1.2``. No register stands between the
settings copies and the estimate outputs, and finding GR-1 of the design
review still holds. Because no RTL change was written, no review of RTL
changes took place. The plan of the release was reviewed, and its findings
DV-1 to DV-5 stand in section 7 of the design review.

--------
2. Build
--------

Every release is built by the same ``make`` from one checkout, each in its
own build folder, as listed below.

=======  ==========================  =================================  ==============================
Release  Sign-off configuration      Build folder                       Built by
=======  ==========================  =================================  ==============================
1.0      ``falcon_foe``              ``build/falcon_foe/``              ``make final gds views``
1.1      ``falcon_foe_eco``          ``build/falcon_foe_eco/``          ``make eco eco-views``
1.2      ``falcon_foe_eco_1_2``      ``build/falcon_foe_eco_1_2/``      ``make eco12 eco12-views``
2.0      ``falcon_foe_1250``         ``build/falcon_foe_1250/``         ``make grade-final
                                                                        grade-views``
2.1      ``falcon_foe_1250_lp``      ``build/falcon_foe_1250_lp/``      ``make lp-final lp-views``
3.0      ``falcon_foe_1250_wide``    ``build/falcon_foe_1250_wide/``    ``make wide-final wide-views``
=======  ==========================  =================================  ==============================

``make wide-sources`` copies the sources into
``build/falcon_foe_1250_wide/src`` and applies the 1.1 and 1.2 patches, the
2.0 patch and then those of ``grade/2.1/patches`` and ``grade/3.0/patches``,
of which there are none. ``make wide-same-sources`` shows that the result
equals the sources of 2.1 file for file. Any other ``make wide-TARGET``
runs the 1.0 target TARGET in a make of its own with ``GRADE=1250
GRADE_RELEASE=3.0``, in which ``grade/config.mk``, ``grade/2.1/config.mk``
and then ``grade/3.0/config.mk`` replace settings. The 1.x, 2.0 and 2.1
sources, patches, scripts and sign-off configurations are unchanged.

``make signoff`` rebuilds 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0 from a clean
checkout and signs off all six, with the own checks, view checks, pictures
and drop map of each. For 3.0 these include the spare check, the crossing
report, the outline self-test and the proof of the routed netlist against
the RTL. CI runs the lock and design checks of 3.0 with ``make
wide-same-sources`` in place of a second run of the bench of 2.1, then its
flow through placement, the equivalence proof of that netlist, the early
sign-off of what it placed and the floorplan check.

-----------
3. Contents
-----------

The items of release 3.0 are listed below.

======================================  ==================================================
Item                                    Where
======================================  ==================================================
Patched sources                         ``build/falcon_foe_1250_wide/src/``
                                        (``make wide-sources``), those of 2.1
Constraints                             ``grade/constraints/``, those of 2.0
Layout, merged GDS                      ``build/falcon_foe_1250_wide/final.gds``
LEF abstract                            ``views/3.0/falcon_foe.lef``, new outline, pins
                                        and M9
Liberty views at SS and FF              ``views/3.0/falcon_foe_SS.lib``,
                                        ``views/3.0/falcon_foe_FF.lib``
Routed netlist with scan, SPEF at SS    ``build/falcon_foe_1250_wide/views/``
and FF, SDC of ``func`` and ``shift``   (``make wide-views``)
Scan-chain order                        ``build/falcon_foe_1250_wide/scan_chains.txt``
Power and IR reports                    ``build/falcon_foe_1250_wide/reports/``
Integration notes                       ``doc/integration.rst``, section 13
======================================  ==================================================

---------------
4. Main figures
---------------

The table below gives the figures of release 3.0 in run r20
beside those of release 2.1 in run r17. Both own power checks count the
extracted wire.

==========================================  ================  ==============  ============================
Figure                                      Limit             2.1 (run r17)   3.0 (run r20)
==========================================  ================  ==============  ============================
Die area (um2)                              17,407.6 (goal)   17,407.6        17,351.5
Fill of the core by cells and SRAMs (%)     55.0, within 1    54.71           55.04
Power, sign-off workload (mW)               42.0 (goal)       41.28           41.29
Static drop, VDD (%)                        2.40 (goal)       1.77            1.92
Static drop, VSS (%)                        2.40 (goal)       2.01            1.89
Setup slack at SS (ps)                      0                 +19.3           +23.1
Hold slack at FF (ps)                       0                 +7.2            +4.3
Crossing skew tolerated, late (ps)          80                101.5           104.0
Crossing skew tolerated, early (ps)         80                108.2           94.0
Insertion ``core_clk`` (ps)                 350               235.0           242.0
Insertion ``axi_clk`` (ps)                  420               232.2           263.8
Skew, ``core_clk`` (ps)                     80                34.2            30.7
SLVT share (%)                              28                6.60            4.82
Flops behind clock gates (%)                at least 92       97.60           97.57
Tracking / acquisition power (%)            35                33.41           33.75
Idle / acquisition power (%)                15                3.78            4.10
Synthesized cells                           86,000            40,927          40,927
Placed cells                                                  48,974          48,784
Spare groups / cells                                          46 / 460        45 / 450
Supply current, hand-off report (mA)                          59.19           59.19
Global-route overflow (tracks)                                4               4
==========================================  ================  ==============  ============================

The fill of 55.0% is held by the floorplan check of 3.0 within one point
(specification section 18.2). The worst drop lies at bank B1 (13.4 mV) on
VDD and at bank A0 (13.2 mV) on VSS, measured from the feed points of
specification section 18.5. With the sources of 2.1 file for file, the
synthesized netlist is that of 2.1 byte for byte (run r19), and the
cycle counts are those of 2.1, 28,718 cycles of acquisition at ten lanes and
a tracking latency of 1,057 cycles (run r17).

The 16 chains hold 6,898 flops, with the counts of 2.x. The 45 spare groups
hold 450 cells (0.93% of the logic cells, run r20), each within
5 um of its point.
The trial of run r19 ended global routing with 5 tracks of overflow, all on
the column of gcells across the replica's west edge, and detailed routing
with 0 violations.

---------------
5. Known limits
---------------

The items below are open in release 3.0.

* Release 3.0 does not drop into the slot of 1.2 to 2.1. A host of 2.x must
  take the new outline, pin positions, M9 straps, feed points, views and
  scan order (integration notes, section 13.5).
* The outline is the 2:1 product requirement of 3.0, not the 3:2 outline at
  54% of the earlier releases. The slot sets the fill at 55.04%
  (specification section 18.2).
* The drop figures hold only with the feed points of specification section
  18.5, which the host's grid must provide.
* The grid stage refuses M8 steps of 80 to 120 nm, and this drops one VDD
  line at each SRAM of bank A.
* The read bits of bank A2 cross the replica on M6. In the trial of run r19
  the global router passed 5 tracks of overflow on that column of gcells to
  detailed routing, which left no violation, and the final layout ends
  global routing with 4 tracks.
* The sign-off's DRC check samples windows of the die. ``scripts/drc_cuts.py``
  runs the same deck on cuts around both bank columns and the metric SRAM,
  and it does not judge the rules that the sign-off's report counts as
  stock.
* CI does not run the bench on the 3.0 sources. It shows them equal to those
  of 2.1 instead, and the bench runs on 3.0 in ``make signoff``.
* The sign-off's comparison of RTL and routed netlist rests part of its
  compare points on random cycles, as in 2.1 (V-14 of the design review).
  ``make wide-equivalence-final`` proves the routed netlist against the RTL
  with scan held off.
* The hold margin at FF is +4.3 ps, against +7.2 ps in 2.1.
* The RTL is that of 1.2, so the four surviving mutants keep their written
  reasons (V-3 to V-6 of the design review).
* The SRAM views are typical only. Paths into and out of the SRAMs, their
  power and their share of the drop are estimates.
* No LEF pin comparison with an earlier release applies, because the pins
  and M9 are new.
* The chip's scan patterns must be made again, because the chains are
  stitched afresh.
