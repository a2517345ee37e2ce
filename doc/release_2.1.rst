..
   ======================================================================
   release_2.1.rst
   Falcon-FOE release 2.1, the low-power 1,250 MHz grade
   ======================================================================

======================
Falcon-FOE release 2.1
======================

----------
1. Changes
----------

Release 2.1 is the 1,250 MHz grade of release 2.0 at lower power, for the
same products and the same slot in a chip. It was signed off in the release
run r18 on commit bf2ef01 (``runs/r18_release_2_1.rst``): ``make signoff``
from a clean checkout signed off 1.0, 1.1, 1.2, 2.0 and 2.1, and ``signoff
run signoff/falcon_foe_1250_lp.toml --release`` gave SIGNOFF PASS. Its function, ports, registers,
clocks, constraints, modes and cycle counts are those of 2.0, and so are
the die, the signal pin shapes, the pin order and the M9 supply straps. It
is a new layout from the unchanged RTL, and its sign-off level is
``falcon_foe_1250_lp``. Each change was taken from a report of the power of
the routed 2.0 layout and kept only when it paid. The changes are listed
below.

================================  ==============================================================
Change                            Where
================================  ==============================================================
Clock-tree buffers sized by       ``CTS_BUFFERS`` in ``grade/2.1/config.mk`` (x4f, x6f, x8 and
their load                        x12f in place of x12f alone); specification section 17.3
Placement and the tree's repairs  ``grade/2.1/global_place.tcl``, the hooks of ``tools/``;
priced by the workload's power    specification section 17.3
Power-weighted synthesis, clock   the synthesis script of ``tools/``; specification section 17.3
gates chosen by activity
Grid below M9 at the six capture  ``grade/2.1/power_grid.tcl``; specification section 17.5
SRAMs
Power check with the extracted    ``POWER_RATIO_OPTIONS`` in ``grade/2.1/config.mk``;
wire                              specification section 17.2
Spare placement reach of 9 um     ``SPARE_PLACE_REACH`` in ``grade/2.1/config.mk``;
                                  specification section 17.3
================================  ==============================================================

Three further changes were tried and taken back because they did not pay.
The power recovery of the timing repair on the routed database changed no
cell, since the layout tool took its own trial back. A root buffer of x12 in
place of x16 saved 0.10 mW but lowered the flow's hold slack at FF to
+3.9 ps. An option that lets the repairs spend setup slack on power left
the spare cells unplaceable. ``tools/README.rst`` names the tool and the
script of each step.

The RTL is exactly that of 1.2, and so are the testbench, the model and the
cases of ``tests/cases/1.2``. Synthesis keeps every register under its RTL
name, so no register stands between the settings copies and the estimate
outputs, and finding GR-1 of the design review still holds. Because no RTL
change was written, no review of RTL changes took place. The plan of the
release was reviewed, and its findings PR-1 to PR-5 stand in section 6 of
the design review with the findings of the work.

--------
2. Build
--------

Every release is built by the same ``make`` from one checkout, each in its
own build folder, as listed below.

=======  ==========================  =================================  ============================
Release  Sign-off configuration      Build folder                       Built by
=======  ==========================  =================================  ============================
1.0      ``falcon_foe``              ``build/falcon_foe/``              ``make final gds views``
1.1      ``falcon_foe_eco``          ``build/falcon_foe_eco/``          ``make eco eco-views``
1.2      ``falcon_foe_eco_1_2``      ``build/falcon_foe_eco_1_2/``      ``make eco12 eco12-views``
2.0      ``falcon_foe_1250``         ``build/falcon_foe_1250/``         ``make grade-final
                                                                        grade-views``
2.1      ``falcon_foe_1250_lp``      ``build/falcon_foe_1250_lp/``      ``make lp-final lp-views``
=======  ==========================  =================================  ============================

``make lp-sources`` copies the sources into ``build/falcon_foe_1250_lp/src``
and applies the 1.1, 1.2 and 2.0 patches and then those of
``grade/2.1/patches``, of which there are none. Any other ``make
lp-TARGET`` runs the 1.0 target TARGET in a make of its own with
``GRADE=1250 GRADE_RELEASE=2.1``, in which ``grade/config.mk`` and then
``grade/2.1/config.mk`` replace settings. With the settings of 2.0 this
make rebuilt the final DEF of 2.0 byte for byte, which served as the control
of every change. The 1.x and 2.0 sources, patches, scripts and sign-off
configurations are unchanged.

``make signoff`` rebuilds 1.0, 1.1, 1.2, 2.0 and 2.1 from a clean checkout
and signs off all five, with the own checks, view checks, pictures and drop
map of each. For 2.1 these include the spare check, the crossing report and
the comparison of its LEF pins with those of 2.0. CI runs the lock, design
and bench checks of 2.1, its flow through placement, the equivalence proof
of that netlist and the early sign-off of what it placed.

-----------
3. Contents
-----------

The items of release 2.1 are listed below.

======================================  ==================================================
Item                                    Where
======================================  ==================================================
Patched sources                         ``build/falcon_foe_1250_lp/src/``
                                        (``make lp-sources``)
Constraints                             ``grade/constraints/``, those of 2.0
Layout, merged GDS                      ``build/falcon_foe_1250_lp/final.gds``
LEF abstract                            ``views/2.1/falcon_foe.lef``, the pins of 2.0
Liberty views at SS and FF              ``views/2.1/falcon_foe_SS.lib``,
                                        ``views/2.1/falcon_foe_FF.lib``
Routed netlist with scan, SPEF at SS    ``build/falcon_foe_1250_lp/views/``
and FF, SDC of ``func`` and ``shift``   (``make lp-views``)
Scan-chain order                        ``build/falcon_foe_1250_lp/scan_chains.txt``
Power and IR reports                    ``build/falcon_foe_1250_lp/reports/``
Integration notes                       ``doc/integration.rst``, section 12
======================================  ==================================================

---------------
4. Main figures
---------------

The table below gives the figures of release 2.1 in run r17 beside those of
release 2.0 in run r13. The own power check of 2.1 counts the extracted
wire, and that of 2.0 counts the pins only, so the 2.0 figures with the
wire (run r15) are given in parentheses.

==========================================  ================  =================  ==============
Figure                                      Limit             2.0 (run r13)      2.1 (run r17)
==========================================  ================  =================  ==============
Power, sign-off workload (mW)               42.0 (goal)       43.16              41.28
Static drop, VDD (%)                        2.5               2.45               1.77
Static drop, VSS (%)                        2.5               2.02               2.01
Static drop, worse rail (%)                 2.40 (goal)       2.45               2.01
Setup slack at SS (ps)                      0                 +20.0              +19.3
Hold slack at FF (ps)                       0                 +7.7               +7.2
Crossing skew tolerated, late (ps)          80                100.0              101.5
Crossing skew tolerated, early (ps)         80                107.6              108.2
Insertion ``core_clk`` (ps)                 350               220.8              235.0
Insertion ``axi_clk`` (ps)                  420               233.2              232.2
Skew, ``core_clk`` (ps)                     80                22.7               34.2
SLVT share (%)                              28                11.69              6.60
Flops behind clock gates (%)                at least 92       97.70              97.60
Tracking / acquisition power (%)            35                33.77 (32.89)      33.41
Idle / acquisition power (%)                15                4.83 (4.81)        3.78
Synthesized cells                           86,000            39,159             40,927
Placed cells                                                  47,237             48,974
Acquisition at ten lanes (cycles)           28,840            28,718             28,718
Tracking latency (cycles)                   1,100             1,057              1,057
==========================================  ================  =================  ==============

The sign-off power divides into the groups below, in mW (run r17, and r13
for 2.0). The SRAM row holds the 2.95 mW that the limits add for each SRAM
and their Liberty power, and leakage is also counted in the other rows.

=================  ======  ======
Group              2.0     2.1
=================  ======  ======
Clock network      4.73    3.05
Sequential         5.70    5.92
Combinational      6.67    6.26
SRAMs              26.06   26.06
Total              43.16   41.28
Leakage            1.14    1.12
=================  ======  ======

Each change was measured with the own power check, wire counted, on its own
database, in the order below (trial runs of run r17). A is the acquisition window and T the
tracking window, in mW.

==================================  ==============  =====  =====  =====  =====  ========
Step                                Sign-off power  A      T      dA     dT     T / A
==================================  ==============  =====  =====  =====  =====  ========
2.0 (run r15)                       43.16           25.21  8.29                 32.89%
Tree buffers sized by load          42.79           24.81  7.97   -0.40  -0.32  32.14%
Power-priced placement and repair   42.69           24.68  7.92   -0.13  -0.05  32.10%
Power-weighted synthesis            41.29           22.84  7.62   -1.84  -0.30  33.36%
Grid below M9, final 2.1            41.28           22.83  7.63   -0.01  +0.01  33.41%
==================================  ==============  =====  =====  =====  =====  ========

Together the changes take 2.38 mW off acquisition and 0.66 mW off
tracking. To keep the tracking ratio within 35%, that cut needed at least
0.30 mW off tracking (specification section 17.4). The idle window's clock
power fell from 0.88 mW (run r15) to 0.54 mW (run r17).

The hand-off report of 2.1 gives a supply current of 59.2 mA in the
workload (61.9 mA in 2.0) and a drop of 1.58% on VDD and 1.80% on VSS. The
16 chains hold 6,898 flops, with 440 on chains 0, 2, 4, 6, 8, 10 and 12,
441 on chains 1, 3, 5, 7, 9, 11, 13 and 14, and 290 on the AXI chain 15,
and the scan shift gives 0 wrong bits. The 46 spare groups hold 460 cells
(0.95% of the logic cells), and the longest spare clock stub is 34.8 um.
Equivalence of the placed netlist with the RTL is proven. The global
router ended with 4 tracks of overflow on 4 gcell edges, each with free
tracks, and detailed routing left 0 violations (run r17).

---------------
5. Known limits
---------------

The items below are open in release 2.1.

* The sign-off's comparison of RTL and routed netlist rests 981 of its
  21,344 compare points on random cycles. ``make lp-equivalence-final``
  proved the routed netlist of 2.1 against the RTL, with scan held off, in
  run r18.
* The hold margin is thin, +7.2 ps at FF in run r17.
* VSS is now the worse rail, at 2.01% (bank A1), 0.39 points under the
  goal. The grid change treated VDD only.
* A spare cell may lie up to 9 um from its grid point, against 5 um in
  1.1 and 2.0. The grid points are still kept or dropped with the 5 um
  square of specification section 11.8.
* The sign-off's DRC check samples windows of the die, and none of them
  lay over the bank columns in any run. Run r16 ran the same deck on cuts
  around both bank columns instead, and the router reported 0 violations.
* The own power figures of 1.x and 2.0 count pin capacitance only and are
  recorded as such. Only 2.1 counts the extracted wire.
* The floorplan check holds the core and die to the frozen outline, which
  the netlist fills to 54.71%.
* The RTL is that of 1.2, so the four surviving mutants keep their written
  reasons (V-3 to V-6 of the design review).
* The SRAM views are typical only. Paths into and out of the SRAMs, their
  power and their share of the drop are estimates.
* The chip's scan patterns must be made again, because the chains are
  stitched afresh (integration notes, section 12).
* The global router passed 4 tracks of overflow on the adjusted capacity to
  detailed routing. Every such edge had free tracks, and the router left no
  violation.
