..
   ======================================================================
   release_2.0.rst
   Falcon-FOE release 2.0, the 1,250 MHz grade
   ======================================================================

======================
Falcon-FOE release 2.0
======================

----------
1. Changes
----------

Release 2.0 is a speed grade of release 1.2 for DSPs whose core clock runs
at 1.25 GHz, with ``axi_aclk`` at 625 MHz. It has the function, ports,
registers and cycle counts of 1.2, and it drops into the slot of 1.2 with
the same die, signal pin shapes, pin order and M9 supply straps. It is a new
layout from the 1.2 RTL, not an ECO, and its sign-off level is
``falcon_foe_1250``. The changes from 1.2 are listed below.

===============================  ==============================================================
Change                           Where
===============================  ==============================================================
Clock periods 0.8 ns and 1.6 ns  ``grade/patches/00_design_clocks.patch`` (design file only);
                                 specification section 16.2
Constraints at the grade's       ``grade/constraints/``; specification sections 16.2 and 16.3
periods, reset bounds of 400,
800 and 1,600 ps
Ports of scan chain 15 timed     ``grade/constraints/falcon_foe_ports.sdc``; specification
against ``axi_clk``              section 16.6
Signal pins moved back onto      ``grade/floorplan.tcl``; specification section 16.5
their 1.0 shapes
Spare groups of 1.1 placed       ``grade/clock_tree.tcl``; specification section 16.5
before routing
SLVT with 100 ps of slack back   ``grade/clock_tree.tcl``; specification section 16.7
to LVT after the tree
Chains stitched afresh, with     specification section 16.6, integration notes section 11
the settings copies and the
weak-pass register
SRAMs at 2.95 mW each in the     ``grade/config.mk``, ``signoff/falcon_foe_1250.limits.toml``;
IR analysis                      specification section 16.7
===============================  ==============================================================

The RTL is exactly that of 1.2, and so are the testbench, the model and the
cases of ``tests/cases/1.2``. The trial of run r12 closed timing with the
repair after the clock tree, so no RTL stage was added. Because no RTL change
was written, no review of RTL changes took place. The plan of the grade was
reviewed, and its findings GR-1 to GR-5 stand in section 5 of the design
review.

--------
2. Build
--------

Every release is built by the same ``make`` from one checkout, each in its
own build folder, as listed below.

=======  ========================  ===============================  ============================
Release  Sign-off configuration    Build folder                     Built by
=======  ========================  ===============================  ============================
1.0      ``falcon_foe``            ``build/falcon_foe/``            ``make final gds views``
1.1      ``falcon_foe_eco``        ``build/falcon_foe_eco/``        ``make eco eco-views``
1.2      ``falcon_foe_eco_1_2``    ``build/falcon_foe_eco_1_2/``    ``make eco12 eco12-views``
2.0      ``falcon_foe_1250``       ``build/falcon_foe_1250/``       ``make grade-final
                                                                    grade-views``
=======  ========================  ===============================  ============================

``make grade-sources`` applies the 1.1 patches, the 1.2 patches and then
those of ``grade/patches`` to a copy of the sources in
``build/falcon_foe_1250/src``. Any other ``make grade-TARGET`` (for example
``grade-place``, ``grade-final``, ``grade-views``, ``grade-checks`` or
``grade-crossing-report``) runs the 1.0 target TARGET in a make of its own,
in which ``grade/config.mk`` sets the grade's build folder, constraints and
flow settings. The 1.0, 1.1 and 1.2 sources, patches, scripts and sign-off
configurations are unchanged.

``make signoff`` rebuilds 1.0, 1.1, 1.2 and the grade from a clean checkout.
It then runs the sign-off command and the own checks, reports, view checks,
pictures and drop map of each, and fails if any of them failed. For the
grade these include the spare check and the crossing report. CI runs the
grade's bench, coverage and mutants, its flow through placement, the
equivalence proof of that netlist and the early sign-off of what it placed.

-----------
3. Contents
-----------

The items of release 2.0 are listed below.

======================================  ==================================================
Item                                    Where
======================================  ==================================================
Patched sources, constraints            ``build/falcon_foe_1250/src/``
                                        (``make grade-sources``), ``grade/constraints/``
Layout, merged GDS                      ``build/falcon_foe_1250/final.gds``
LEF abstract                            ``views/2.0/falcon_foe.lef``, the pins of 1.2
Liberty views at SS and FF              ``views/2.0/falcon_foe_SS.lib``,
                                        ``views/2.0/falcon_foe_FF.lib``
Routed netlist with scan, SPEF at SS    ``build/falcon_foe_1250/views/``
and FF, SDC of ``func`` and ``shift``   (``make grade-views``)
Scan-chain order                        ``build/falcon_foe_1250/scan_chains.txt``
Power and IR reports                    ``build/falcon_foe_1250/reports/``
Integration notes                       ``doc/integration.rst``, section 11
======================================  ==================================================

---------------
4. Main figures
---------------

The first runs of the grade gave the figures below. Run r12 holds the
trial and the first sign-off, whose layout also took the first run of the
own checks at 0.8 ns.

==========================================  ==================================================
Figure                                      Value
==========================================  ==================================================
Synthesized cells (r12)                     39,167, estimate 53 ps short of 800 ps
Placed, before repair (r12)                 WNS -60.5 ps, TNS -729.3 ps, 37 endpoints
                                            (lanes 32, refinement 5)
After clock tree and repair at global       setup +4.9 ps at SS, hold -24.0 ps at FF on
route (r12)                                 ``scan_out[15]`` only
Routed (r12)                                setup +12.7 ps, hold +8.7 ps
Crossing skew tolerated (r12)               102.6 ps late, 103.0 ps early
Insertion and skew at SS (r12)              220.5 ps ``core_clk``, 231.1 ps ``axi_clk``,
                                            26.1 ps skew
Frozen check against 1.2 (r12)              failed, 349 pin changes and 289 pin order
                                            changes, before the pin step of the floorplan
Static drop VDD / VSS (r12)                 2.46% / 2.03%, worst at the SRAM of bank A0
                                            (x 18.5 um, y 95.6 um)
SLVT share (r12)                            12.94%
Flops behind clock gates (r12)              97.64%
Tracking / idle power ratio (r12)           33.56% / 4.77%
Idle-lane toggles, unknown outputs,         0, 0, 0
scan shift wrong bits (r12)
==========================================  ==================================================

The table below gives the figures of release 2.0 in run r13 beside
those of release 1.2 in run r11.

==========================================  ================  ============  ====================
Figure                                      Limit             1.2 (r11)     2.0 (run r13)
==========================================  ================  ============  ====================
Setup slack at SS (ps)                      0                 +32.2         +20.0
Hold slack at FF (ps)                       0                 +9.5          +7.7
Crossing skew tolerated, late (ps)          80                103.8         100.0
Crossing skew tolerated, early (ps)         80                99.4          107.6
Insertion ``core_clk`` (ps)                 350               236.1         220.8
Insertion ``axi_clk`` (ps)                  420               232.0         233.2
Skew, ``core_clk`` (ps)                     80                28.1 (worst)  22.7
Synthesized cells                           86,000            38,716        39,159
SLVT share (%)                              28                5.62          11.69
Flops behind clock gates (%)                at least 92       97.70         97.70
Tracking / acquisition power (%)            35                34.33         33.77
Idle / acquisition power (%)                15                4.42          4.83
Power, sign-off workload (mW)                                 36.41         43.16
Static drop, VDD (%)                        2.5               2.03          2.45
Static drop, VSS (%)                        2.5               1.66          2.02
Acquisition at ten lanes (cycles)           28,840            28,718        28,718
Tracking latency (cycles)                   1,100             1,057         1,057
==========================================  ================  ============  ====================

The cell ceiling of 1.x is 78,000, and that of the grade 86,000. The 1.2
power and drop take each SRAM at 2.5 mW, and those of 2.0 at 2.95 mW. The
hand-off report of 2.0 gives a supply current of 61.9 mA in the workload.
Its chains hold 440 flops on chains 0, 2, 4, 6, 8, 10 and 12, 441 on chains
1, 3, 5, 7, 9, 11, 13 and 14, and 290 on the AXI chain 15 (run r13).

---------------
5. Known limits
---------------

The items below are open in release 2.0.

* The static drop on VDD is 2.45% in run r13 (2.46% in run r12), 0.05
  points within the 2.5% limit, with M8 and M9 as in 1.x. No grid change
  was made, and M9 cannot change without changing the LEF's supply pins.
* The grade's floorplan check holds the core and die to the frozen 1.0
  outline in place of the 54% utilization target of 1.0, which the grade's
  netlist exceeds (54.79%) in the outline that the drop-in keeps.
* The hold margin is thin, +7.7 ps at FF in the sign-off of run r13.
* The SRAM views are typical only, as in 1.x. Paths into and out of the
  SRAMs, their power and their share of the drop are estimates.
* The RTL is that of 1.2, so the four surviving mutants of 1.2 keep their
  written reasons (V-3 to V-6 of the design review).
* The chip's scan patterns must be made again, because the chains are
  stitched afresh (integration notes, section 11).

The settings copies and the weak-pass register are on the chains in 2.0,
so the scan limit of 1.1 and 1.2 on them no longer applies.
