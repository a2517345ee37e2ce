=====================================
r11. Release run 1.2 (metal-only ECO)
=====================================

Run r11 is the release run of Falcon-FOE 1.2, a metal-only ECO on the
routed 1.1 database. It rebuilt commit f21483b in a clean clone with ``make
signoff SIGNOFF_OPTIONS="-j 8"``, which builds release 1.0 to GDS, the 1.1
ECO on the 1.0 ``final.odb`` and the 1.2 ECO on the 1.1 ``final.odb``, each
with its views and reports, runs the whole sign-off of each configuration
and every own check of each layout. It then ran ``signoff run
signoff/falcon_foe_eco_1_2.toml -j 8 --release`` on the same build. The
1.2 figures of ``runs/signoff.csv`` were written by ``--record`` on commit
4c6d55d, whose layout the release run rebuilt. ``make signoff`` took
72 minutes on 8 cores and the release run 15 minutes.

1. Cause and fix
================

In 1.1 one tracking pass with M below TRACK_MIN ends the lock, and a single
weak block then costs a whole acquisition. The 1.2 RTL patch
(``eco/1.2/patches/01_weak_pass.patch``) adds the register
``u_refine.weak_pass``, written at the update with the pass's weakness and
cleared by the locked acquisition's load, and decides ``track_ok`` and the
``est_lock`` clear from ``lock_kept = magnitude_ok | !weak_pass``. The
synthesized 1.2 netlist differs from 1.1 in these cones only, so the ECO
maps them by hand onto the spare cells and lets the equivalence check prove
the result against that netlist.

The edit (``eco/1.2/edit.tcl``) reads four nets of the 1.1 netlist and
checks each against the registers it must come from: the magnitude compare
``_09211_`` (from ``u_refine.magnitude[31]`` and the TRACK_MIN copy), the
inverted UPDATE decode ``_09147_`` (from ``u_refine.step``), and the
inverted outputs of ``u_sequencer.lock_clear`` and
``u_sequencer.acq_load``. It moves the compare's loads in the next state of
``track_ok`` and ``est_lock`` to the new ``lock_kept``. The memory's flop is
chosen by its clock: the only spare flop on a leaf of the refinement root
gate ``u_refine_gate.u_cell`` is ``spare_4_0_flop_1`` on
``clknet_leaf_14__07308_``, 40.3 um from the compare. The decision gates
come from ``spare_4_1``, the group nearest the compare (26.9 um), and the
next-state gates from the flop's own group.

============================  ============  =============================================
Used spare                    Cell          Function
============================  ============  =============================================
``spare_4_0_flop_1``          DFFHQNx1      ``u_refine.weak_pass`` (QN: its inverse)
``spare_4_1_nor2_1``          NOR2x1        inverse of ``lock_kept``
``spare_4_1_inv_1``           INVx2         ``lock_kept``, to the two moved loads
``spare_4_1_inv_2``           INVx2         inverse of ``magnitude_ok``
``spare_4_1_inv_3``           INVx2         ``lock_clear``
``spare_4_1_nor2_2``          NOR2x1        update point (UPDATE and not ``lock_clear``)
``spare_4_0_nor2_1``          NOR2x1        hold term (``weak_pass``, no update)
``spare_4_0_ao21_1``          AO21x1        next state before the clear
``spare_4_0_oa21_1``          OA21x2        next state, cleared by ``acq_load`` (A2 tied)
============================  ============  =============================================

The spares left are 451 cells: all ten of the 44 untouched groups, three
inverters, two NAND2 and one NOR2 of ``spare_4_0``, and two NAND2, the
AO21, the OA21 and the flop of ``spare_4_1``.

The route session (``eco/1.2/route.tcl``) reads the edited DEF, turns the
wires of the 51,174 other nets into 867,541 special shapes, and routes only
the 15 changed nets on M2 to M5 (316 um of wire, 0 router violations, 2 s).
``scripts/splice_routes.py`` copies their routes into the edited DEF.

A first trial tapped the true UPDATE decode ``_08328_``. Rerouted whole, its
net lost three M6 segments and a V5 via, and the frozen check failed on
both layers (``layer/V5`` and ``layer/M6``: ``VIA56 gone from 33.948
21.648``). The inverted decode runs on M1 to M3 only, so the second trial
taps it and adds an inverter of ``lock_clear`` and a NOR2 in place of the
NAND2 and inverter. That trial passed, and no clock pin had to move.

2. Masks and nets
=================

``make eco12-masks`` (``scripts/mask_diff.py``) compares the 1.2 DEF with
the 1.1 DEF. The components, pins, supply nets, vias, blockages, regions
and groups are equal, and the layers that differ are listed below.

=====  ============  ===========
Layer  Shapes gone   Shapes new
=====  ============  ===========
M1     29            38
V1     29            38
M2     126           137
V2     43            46
M3     83            154
V3     5             48
M4     8             235
V4     0             99
M5     0             151
=====  ============  ===========

Nine masks change: M1 to M5 and V1 to V4. The M1 shapes are the lower
enclosures of V1 vias on cell pins. The nets that changed are the nine new
ones (``eco_lock_kept``, ``eco_lock_kept_n``, ``eco_magnitude_low``,
``eco_lock_clear``, ``eco_update_now``, ``eco_weak_hold``,
``eco_weak_select``, ``eco_weak_next``, ``eco_weak_pass_n``) and six
rewired ones (``_09211_``, ``_09147_``, ``_00936_``, ``_00937_``,
``spare_4_0_low``, ``spare_4_1_low``). The sign-off's frozen check agrees:
base layers, pins, pin order, outline, clock tree and the layers V5 to M9
show 0 changes, and ``nets_rerouted`` is 15. ``runs/eco_routes_1_2.png``
shows the routes and the used spares.

3. Results
==========

Every sign-off run gave SIGNOFF PASS: release 1.0 with 30 checks passed,
1.1 with 31 and 1.2 with 31 (frozen, goals and record among them), and the
release run's report holds ``"release": true`` with nothing left out
(``r11_signoff_excerpt.txt``). The rebuilt 1.0 and 1.1 layouts equal those
of r10 (the same final DEFs), the rebuilt 1.2 DEF equals the one whose
figures were recorded (record: 23 of 23), and the committed ``views/1.2``
equal the rebuilt views. Equivalence proved all 6,910 registers' next states
against the synthesized 1.2 netlist, which holds ``u_refine.weak_pass``.
The check's reports do not name the flop that it paired with that register. The bench ran its twelve runs on the RTL and the
netlists (gatesim from three random starts and from all ones), the
rewritten ``lock_loss`` and ``setting_writes`` among them.

Every own check, view check and report passed on all three layouts. On
1.2, ``make eco12-old-rtl`` ran the rewritten runs on the 1.1 RTL and both
failed, as they must (``lock_loss``: "est_lock fell without cause" at record
2; ``setting_writes``: the same at record 11). ``make
eco12-weak-pass-mutants`` caught its three mutants, all in ``lock_loss``
and the lock that is never lost in ``setting_writes`` too. The spare check
read the edit's list and found 9 used cells, 451 left and 44 of 46 groups
untouched. ``make eco12-checks-selftest`` failed on a list without
``spare_4_0_ao21_1`` and on a held layer that differs, as it must. The
crossing report gives 103.8 ps late and 99.4 ps early against the target
of 80 ps.

CI (``.ci/run``) on a clean clone of f21483b with an empty HOME printed "7
passed, 0 failed" in 5.5 minutes, with the 1.2 configuration's lock, design
and bench checks as its new step.

4. Figures before and after
===========================

The table below gives the figures of release 1.1 in run r10 and of release
1.2 in run r11.

==============================  ======================  ======================
Figure                          1.1 (r10)               1.2 (r11)
==============================  ======================  ======================
Setup slack, SS (ps)            +32.2                   +32.2
Hold slack, FF (ps)             +9.5                    +9.5
Crossing skew, late / early     104.4 / 100.4 ps        103.8 / 99.4 ps
cells added / removed /         2,176 / 0 / 0 / 0       0 / 0 / 0 / 0
moved / resized
nets_rerouted                   2,949                   15
Power, workload (TT)            36.41 mW                36.41 mW
Static drop VDD / VSS           2.03% / 1.66%           2.03% / 1.66%
Tracking / idle power ratio     34.33% / 4.42%          34.33% / 4.42%
Flops behind clock gates        97.70%                  97.70%
SLVT share                      5.62%                   5.62%
Insertion core_clk / axi_clk    231.6 / 228.0 ps        236.1 / 232.0 ps
Clock skew, worst               26.6 ps                 28.1 ps
Scan shift                      0 wrong bits            0 wrong bits
Spare cells used / left         0 / 460                 9 / 451
Mutants caught, all / control   27/30, 19/20            27/30, 19/20
Synthesized cells               38,823                  38,716
==============================  ======================  ======================

The paths through the rewired cells have the worst slacks below (the
finish stage's own extraction, ``eco/1.2/finish.tcl``).

=========================  =========  =========  =========  =========
Through                    Setup SS   Hold SS    Setup FF   Hold FF
=========================  =========  =========  =========  =========
``lock_kept``              76.4 ps    122.4 ps   422.7 ps   54.5 ps
memory flop D              159.7 ps   108.3 ps   465.1 ps   50.8 ps
memory flop QN             641.2 ps   108.3 ps   773.1 ps   50.8 ps
=========================  =========  =========  =========  =========

4.1 Clock insertion
-------------------

The clock report and the crossing report of 1.2 read 4.5 ps more insertion
and about 1 ps less crossing tolerance than those of 1.1, although no clock
wire changed (the frozen clock tree and every layer from V5 up are equal).
The 1.2 database is read from its DEF, while 1.1's was written by the layout
tool itself. The 1.1 layout read back from its own ``final.def`` gives
236.1 / 232.0 ps, 28.1 ps of skew and 103.8 / 99.4 ps, the figures of 1.2.
The sign-off command reads both layouts from their DEF and gives both the
same slack to the femtosecond.

The layout tool's extraction of the two databases of the 1.1 layout was
compared net by net (``clock_report.spef`` of each). Every one of the
51,145 nets has the same capacitance, but the database read from the DEF
gives 35% more resistance in all (17.5 against 13.0 Mohm summed over the
nets) from 37% more resistors, for example 8.26 against 5.87 kohm on
``net85``. The cause inside the tool was not found. The 1.2 views and
reports come from the database read from the DEF, which is also what the
GDS and the sign-off read, so they are the more pessimistic of the two.

5. Not checked
==============

As in r10, the SRAM views are typical only and have no layout, current
density is not judged, and DRC and LVS see the SRAMs as black boxes. No
fault entry is listed, so the ``faults`` check had nothing to plant. The
sign-off's mutant draw put none of its 30 mutants into the weak-pass logic,
which only the three mutants of ``make eco12-weak-pass-mutants`` exercise.
The weak-pass flop is not on a scan chain, so the scan shift check does not
pass through it, and its stuck-at faults are not covered by scan. The
rewritten ``lock_loss`` run does not time the fall of ``est_lock`` at the
lost lock, and a weak pass that keeps the lock is checked by the absence of
a strobe, an offset change and a fall of ``est_lock`` for 1,100 cycles and
by the registers afterwards. The cause of the 4.5 ps difference in clock
insertion between the layout tool's own database and the one read from the
DEF (section 4.1) was not found.
