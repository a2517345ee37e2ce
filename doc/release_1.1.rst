..
   ======================================================================
   release_1.1.rst
   Falcon-FOE release 1.1 changes and figures
   ======================================================================

======================
Falcon-FOE release 1.1
======================

----------
1. Changes
----------

Release 1.1 is an ECO on the routed database of release 1.0. The chip
clocks ``core_clk`` and ``axi_aclk`` from one tree that allows 80 ps of
skew between the block's two clock pins, and the crossings of 1.0 tolerated
20.9 ps with ``axi_aclk`` late and 19.6 ps with it early. Release 1.1 makes
them tolerate 80 ps either way and adds spare cells. The changes are listed
below.

===============================  ==============================================================
Change                           Where
===============================  ==============================================================
GAIN and TRACK_MIN copied into   ``eco/patches/01_settings_copies.patch``; specification
the refinement clock, and        section 14.1
LOCK_RATIO and MIN_METRIC into
the metric clock
80 ps of skew between the two    ``eco/patches/02_crossing_uncertainty.patch``: 108 ps setup and
clocks in the func constraints   88 ps hold uncertainty between ``core_clk`` and ``axi_clk``
A GAIN or TRACK_MIN write takes  interface specification section 6; testbench run
effect one core cycle later      ``setting_writes`` (``eco/patches/03_settings_write_test.patch``)
Hold cells on the crossings      ``eco/repair.tcl``; specification section 14.2
46 spare groups, 460 cells       ``eco/spares.tcl``; specification section 11.8
===============================  ==============================================================

The 1.0 RTL, constraints, scripts and sign-off configuration are unchanged,
and ``make`` still builds release 1.0 in ``build/falcon_foe/``. ``make eco``
applies the patches to a copy of the sources, synthesizes the patched RTL
for its register names and the equivalence proof, and runs the ECO's stages
on a copy of the 1.0 ``final.odb``. ``signoff/falcon_foe_eco.toml`` signs
it off with the same locked limits, and its ``[frozen]`` table keeps the
placement, pins, pin order, outline and clock tree of the 1.0 layout, with
the copies and the spare flops as the only added clock sinks.

-----------
2. Contents
-----------

The items of release 1.1 are listed below.

======================================  ==================================================
Item                                    Where
======================================  ==================================================
Patched RTL, constraints, testbench     ``build/falcon_foe_eco/src/`` (``make eco-sources``)
Layout, merged GDS                      ``build/falcon_foe_eco/final.gds`` (``make eco-gds``)
LEF abstract                            ``views/1.1/falcon_foe.lef``, equal to 1.0's
Liberty views at SS and FF              ``views/1.1/falcon_foe_SS.lib``,
                                        ``views/1.1/falcon_foe_FF.lib``
Routed netlist with scan, SPEF at SS    ``build/falcon_foe_eco/views/`` (``make eco-views``)
and FF, SDC of ``func`` and ``shift``
Power and IR reports                    ``build/falcon_foe_eco/reports/``
Integration notes                       ``doc/integration.rst``
======================================  ==================================================

---------------
3. Main figures
---------------

The table below gives the main figures of release 1.1 in run r10 beside
those of release 1.0 in run r09.

==================================  ======================  ======================
Figure                              1.0 (r09)               1.1 (r10)
==================================  ======================  ======================
Crossing skew tolerated, late       20.9 ps                 104.4 ps
Crossing skew tolerated, early      19.6 ps                 100.4 ps
Setup / hold slack                  +29.1 / +7.3 ps         +32.2 / +9.5 ps
Crossing endpoints under 80 ps      61 into AXI, 218 into   0
(FF hold)                           core
Cells added                         n/a                     2,176, none moved,
                                                            resized or removed
Nets rerouted                       n/a                     2,949
Power, sign-off workload            36.29 mW                36.41 mW
Static drop VDD / VSS               2.03% / 1.66%           2.03% / 1.66%
Tracking / idle power ratio         34.43% / 4.42%          34.33% / 4.42%
SLVT share                          5.81%                   5.62%
Mutants caught, all / control       90% / 95%               90% / 95%
==================================  ======================  ======================

---------------
4. Known limits
---------------

The limits of release 1.0 stand (``doc/release_1.0.rst``), except that the
crossings now tolerate 80 ps. The 74 settings copies and the 46 spare flops
are not on the scan chains, and the four surviving mutants keep their
written reasons, since the testbench sees only the ports.
