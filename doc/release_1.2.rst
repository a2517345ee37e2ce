..
   ======================================================================
   release_1.2.rst
   Falcon-FOE release 1.2 changes and figures
   ======================================================================

======================
Falcon-FOE release 1.2
======================

----------
1. Changes
----------

Release 1.2 changes the end of tracking. In 1.0 and 1.1 one tracking pass
with M below TRACK_MIN ends the lock, so a single weak training block costs
a whole acquisition of 28,718 core cycles without lock. In 1.2 the lock is
lost only at the second weak pass in a row. A first weak pass gives no
strobe and no event, keeps ``est_lock`` and ``est_offset``, and updates
TRACK_MAGNITUDE. The base layers of 1.1 are taken as already on wafers, so
the change is made in the metal layers alone, on the spare cells that 1.1
placed. The changes are listed below.

===============================  ==============================================================
Change                           Where
===============================  ==============================================================
Weak-pass register and lock      ``eco/1.2/patches/01_weak_pass.patch``; specification sections
decision in the refinement unit  5.3, 5.4 and 15.1
Model, testbench runs            ``eco/1.2/patches/02_weak_pass_tests.patch``,
``lock_loss`` and                ``tests/cases/1.2``; specification section 12
``setting_writes``
Nine spare cells rewired, 15     ``eco/1.2/edit.tcl``, ``eco/1.2/route.tcl``,
nets routed on M2 to M5          ``scripts/splice_routes.py``; specification section 15
LOCK_LOST at the second weak     interface specification sections 4, 6, 8 and 10
pass in a row
===============================  ==============================================================

The 1.0 and 1.1 sources, patches, scripts and sign-off configurations are
unchanged. ``make`` still builds release 1.0 in ``build/falcon_foe/`` and
``make eco`` release 1.1 in ``build/falcon_foe_eco/``. ``make eco12``
applies the 1.1 patches and then those of ``eco/1.2/patches`` to a copy of
the sources, synthesizes the patched RTL for the equivalence proof, and
rewires the routed 1.1 database in ``build/falcon_foe_eco_1_2/``.
``signoff/falcon_foe_eco_1_2.toml`` signs it off with the same locked
limits. Its ``[frozen]`` table starts from the 1.1 ``final.def``, keeps the
base layers, pins, pin order, outline and clock tree, and holds the layers
V5 to M9, with no exception.

-----------
2. Contents
-----------

The items of release 1.2 are listed below.

======================================  ==================================================
Item                                    Where
======================================  ==================================================
Patched RTL, constraints, testbench     ``build/falcon_foe_eco_1_2/src/``
                                        (``make eco12-sources``)
Layout, merged GDS                      ``build/falcon_foe_eco_1_2/final.gds``
                                        (``make eco12-gds``)
LEF abstract                            ``views/1.2/falcon_foe.lef``, the pins of 1.1
Liberty views at SS and FF              ``views/1.2/falcon_foe_SS.lib``,
                                        ``views/1.2/falcon_foe_FF.lib``
Routed netlist with scan, SPEF at SS    ``build/falcon_foe_eco_1_2/views/``
and FF, SDC of ``func`` and ``shift``   (``make eco12-views``)
Power and IR reports                    ``build/falcon_foe_eco_1_2/reports/``
Used spare cells, changed nets          ``build/falcon_foe_eco_1_2/used_spares.txt``,
                                        ``changed_nets.txt``
Integration notes                       ``doc/integration.rst``, section 10
======================================  ==================================================

---------------
3. Main figures
---------------

The table below gives the main figures of release 1.2 in run r11 beside
those of release 1.1 in run r10.

==================================  ======================  ======================
Figure                              1.1 (r10)               1.2 (r11)
==================================  ======================  ======================
Setup / hold slack                  +32.2 / +9.5 ps         +32.2 / +9.5 ps
Crossing skew tolerated, late /     104.4 / 100.4 ps        103.8 / 99.4 ps (note)
early
Cells added, removed, moved,        2,176 added             0, 0, 0, 0
resized
Nets changed                        2,949 rerouted          15 (9 new, 6 rewired)
Masks that differ from the start    all (new cells)         9: M1 to M5, V1 to V4
Spare cells used / left             0 / 460                 9 / 451 (44 groups
                                                            untouched)
Power, sign-off workload            36.41 mW                36.41 mW
Static drop VDD / VSS               2.03% / 1.66%           2.03% / 1.66%
Tracking / idle power ratio         34.33% / 4.42%          34.33% / 4.42%
Mutants caught, all / control       90% / 95%               90% / 95%
Weak-pass mutants caught            n/a                     3 of 3
==================================  ======================  ======================

Note: the 1.2 database is read from its DEF, and the 1.1 layout read back
from its own DEF gives the same 103.8 and 99.4 ps, so the change adds
nothing to the crossings.

---------------
4. Known limits
---------------

The limits of release 1.1 stand (``doc/release_1.1.rst``). The weak-pass
register is a spare flop off the scan chains, so its stuck-at faults are not
covered by scan. The sign-off's mutant draw put no mutant in the new logic,
which three mutants of ``make eco12-weak-pass-mutants`` cover instead.
