..
   ======================================================================
   release_1.0.rst
   Falcon-FOE release 1.0 contents and known limits
   ======================================================================

============================
Falcon-FOE release 1.0
============================

-----------
1. Contents
-----------

Release 1.0 is the block of commit e785ba5, rebuilt from a clean checkout
and signed off in run r09 with ``signoff run signoff/falcon_foe.toml
--release``. It delivers the items listed below.

======================================  ==================================================
Item                                    Where
======================================  ==================================================
RTL, frozen at e27e3a4, changed at      ``rtl/``
db3239d for tracking power
Layout, merged GDS                      ``build/falcon_foe/final.gds`` (``make gds``)
LEF abstract                            ``views/falcon_foe.lef``
Liberty views at SS and FF              ``views/falcon_foe_SS.lib``,
                                        ``views/falcon_foe_FF.lib``
Routed netlist with scan, SPEF at SS    ``build/falcon_foe/views/`` (``make views``)
and FF, SDC of ``func`` and ``shift``
Power and IR reports, drop map          ``build/falcon_foe/reports/`` (``make reports``)
Integration notes                       ``doc/integration.rst``
Specification and interface             ``doc/specification.rst``, ``doc/interface.rst``
======================================  ==================================================

The views and reports are rebuilt by ``make signoff`` from the committed
files. The sign-off compares the committed LEF and Liberty views with the
rebuilt ones in every run.

------------------
2. Main figures
------------------

The table below gives the main figures of run r09. The README sets every
target against its figure.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Clock                           1.0625 GHz at SS (0.63 V, 100 C)
Setup / hold slack              +29.1 ps at SS / +7.3 ps at FF
Acquisition / tracking latency  28,718 / 1,057 cycles
Cells, cell area                38,732 after synthesis, 6,666 um2 placed
Die                             160.38 um x 108.54 um
Power, sign-off workload        36.29 mW at TT
Static drop VDD / VSS           2.03% / 1.66%
Tracking / idle power ratio     34.43% / 4.42% of acquisition power
==============================  ==========================================

----------------
3. Known limits
----------------

* The kit's SRAM views are typical only and have no layout. Paths into and
  out of the SRAMs are derated by 10% at the slow and fast corners, the
  SRAMs' power and their share of the drop are estimates, and DRC and LVS
  see the SRAMs as black boxes.
* Tracking power meets its 35% limit by 0.57 points, on those estimates.
* Hold slack after routing is +7.3 ps at FF, and the clock crossings
  tolerate about 20 ps of skew between the two clock pins
  (``doc/integration.rst``, section 2).
* The Liberty views give the reset inputs more slack than the flat layout,
  and their delay arcs carry no derate (``doc/integration.rst``, sections 3
  and 4).
* Four mutants survive the bench, each changing nothing at any port
  (``doc/design_review.rst``, section 2).
* The units other than capture are placed by wire length rather than in
  the plan's regions (runs/r08, section 4).
* Current density is not judged, since the kit gives no limit.
