============================
r20. Sign-off of release 3.0
============================

Run r20 took the trial layout of run r19 through the sign-off of the level
``falcon_foe_1250_wide``, found one DRC marker over bank A, changed the grid
below M9 for it, and signed off the changed layout with ``--record`` on
commit cee81b0. Flow, views and sign-off ran on 8 threads.

1. First sign-off
=================

The trial layout of run r19 with its views gave SIGNOFF FAIL, 29 checks
passed, failed drc and record (the level had no recorded figures yet). Its
figures were those of a closed layout: power 41.289 mW, drop 1.91%, setup
+23.3 ps at SS and hold +3.4 ps at FF, frozen pin order 0 changes. The drc
check failed on one judged marker::

    fail rule/M8.S.5: 1 of 'Min. spacing between two M8' edges, when one of
    the edges is >= 80 nm and < 120 nm : 80nm' at (5.26, 57.64) in
    falcon_foe; stock blocks have none

The marker spans x 0 to 10.52 um between a VDD strap on M8 (y 57.41 to
57.61 um) and the VSS strap above it (y 57.68 to 57.88 um), 0.07 um apart as
the grid draws them. The VDD strap had merged with the M8 line that the
grid stage draws along a VDD pin row of bank A1 (y 57.308 to 57.508 um),
and the union has a step of 102 nm at the line's west end (x 10.208 um).
Rule M8.S.5 asks 80 nm of space for a polygon with an edge of 80 to 120 nm,
and the VSS strap stands 70 nm away. In 2.1 the pin rows lie elsewhere
against the straps, because the bank columns hang from a north edge 14.31 um
higher, and the cuts of run r16 found no such marker.

2. Fix
======

The grid stage keeps the edges of each new M8 shape either in line with a
shape of its own net or outside 80 to 120 nm from it, where the two shapes
each reach beyond the other (``PDN_LP_M8_JOGS = 0.08 0.12`` in
``grade/3.0/config.mk``). Two earlier versions refused far more. A minimum
step of 120 nm refused every line, and a band that also counted shapes lying
wholly inside another, or differing on one axis only, which leave no step,
kept 8 of the 128 lines. The final version removes one VDD line at each SRAM
of bank A and the stacks on it, as listed below.

==========================  =========================  =========================
Bank SRAM                   Lines and stacks, first    Lines and stacks, r20
==========================  =========================  =========================
A0, A1, A2 (VDD)            12, 11, 12 lines, 206      11, 10, 11 lines, 188
                            stacks                     stacks
B0, B1, B2 (VDD)            9, 8, 9 lines, 156 stacks  as first
A0 to B2 (VSS)              67 lines, 305 stacks       as first
==========================  =========================  =========================

With the settings of 2.1 the band is empty, and ``make lp-final`` rebuilt the
2.1 final DEF with the SHA-256 of run r18 (62330adf) after the change.

3. DRC over the banks and the metric SRAM
=========================================

The sign-off's drc runs the deck on 38 of the die's 190 windows. ``make
wide-drc-cuts`` (``scripts/drc_cuts.py``) runs the same deck, from the
sign-off's run folder, on cuts around both bank columns (x 0 to 31 um and
x 62 to 87 um, y 22.5 um to the top) and the metric SRAM (x 160 um to the
east edge, y 0 to 50 um), keeping whole every cell and wire that touches a
cut, as the sign-off's own windows do. A marker inside a cut of a rule that
the sign-off's report does not count as stock fails it. A whole bank column
took the deck over 75 minutes, so each cut runs as slices 10 um high that
overlap by 1 um, four at a time, and a marker counts in the slice that
holds its centre. On the first layout, rebuilt with the band turned off,
the whole bank A cut held two M8.S.5 markers, and the sliced check fails on
its cut of bank A1 (x 0 to 31 um, y 50 to 65 um) with the marker of the
sign-off. On the r20 layout no cut holds a marker of a judged rule. The
markers of the bank A and metric cuts lie in the stock rules of the
sign-off's windows (M1.S.2, LIG.S.4-5, M4.S.3, M4.S.5, M5.S.5, M8.S.3,
M8.S.6, M8.S.7, M8.S.8, M8.W.2, M9.S.8, V0.S.1, V4.M5.AUX.2, V5.M6.AUX.2,
V7.M8.AUX.2, and M4.S.4 once in the first layout).

4. Record run
=============

``signoff run signoff/falcon_foe_1250_wide.toml -j 8 --record`` on the
changed layout gave SIGNOFF PASS, 30 checks passed, with antenna, levels,
faults and record not applicable, in 14 min 42 s. It wrote the 21 figures
of the level into ``runs/signoff.csv``, and ``views/3.0`` was built from the
same layout.

======================================  ==============  ===============  ===============
Figure                                  2.1 (run r17)   3.0 first        3.0 (run r20)
======================================  ==============  ===============  ===============
Setup slack at SS (ps)                  +19.3           +23.3            +23.1
Hold slack at FF (ps)                   +7.2            +3.4             +4.3
Power, sign-off workload (mW)           41.28           41.289           41.289
Static drop, worse rail (%)             2.01            1.91             1.92
Static drop, VDD (%)                    1.77            not kept         1.92, bank B1
Static drop, VSS (%)                    2.01            not kept         1.89, bank A0
Die area (um2)                          17,407.6        17,351.5         17,351.5
Placed cells                            48,974          48,782           48,784
Global-route overflow (tracks)          4               5                4
Router violations                       0               0                0
DRC, judged markers                     0               1 (M8.S.5)       0
======================================  ==============  ===============  ===============

The own checks of the level on the r20 layout all passed: power ratios with
the wire (acquisition 22.80 mW, tracking 7.69 mW, 33.75%, idle 4.10%), gated
flops 97.57%, SLVT 4.82%, idle-lane toggles 0 on 1,520 registers, 0 unknown
samples after reset, scan 16 chains of 6,898 flops with 0 wrong bits,
spares 45 groups and 450 cells within 5 um of their points, floorplan check
(core 179.82 x 89.91 um, aspect 2.000, fill 55.04%) and its outline
self-test, clock report (``core_clk`` 242.0 ps insertion and 30.7 ps skew at
SS, ``axi_clk`` 263.8 ps), crossing report (104.0 ps late, 94.0 ps early),
pictures, drop map and the proof of the routed netlist against the RTL
(EQUIVALENT). The view check first failed on the 1.x outline, which
``flow/config.mk`` alone holds, and passed once the level's settings were
read after it (commit b1f66bb). The hand-off report gives a supply current
of 59.19 mA.

The hold margin at FF, +4.3 ps, is 2.9 ps under that of 2.1. It is met, and
no change was made for it.
