=====================================================
r18. Release run 2.1 (1,250 MHz grade at lower power)
=====================================================

Run r18 is the release run of Falcon-FOE 2.1, the low-power 1,250 MHz
grade. It rebuilt commit bf2ef01 in a clean clone with ``make signoff
SIGNOFF_OPTIONS="-j 8"``, which builds release 1.0 to GDS, the 1.1 ECO on
the 1.0 ``final.odb``, the 1.2 ECO on the 1.1 ``final.odb``, the 2.0 grade
and the 2.1 grade from their own RTL, each with its views and reports, runs
the whole sign-off of each configuration and every own check of each
layout. It then ran ``signoff run signoff/falcon_foe_1250_lp.toml -j 8
--release`` on the same build. The 2.1 figures of ``runs/signoff.csv`` were
written by ``--record`` in run r17 on commit e579f2c, and commit bf2ef01
differs from it only in views and documents, so the release run rebuilt
the layout of r17. ``make signoff`` took 140 minutes and the release run
14 minutes, on a machine with 15 cores.

1. Results
==========

Every sign-off gave SIGNOFF PASS: release 1.0 with 30 checks passed, 1.1
with 31, 1.2 with 31, 2.0 with 31 and 2.1 with 31 (frozen, goals and record
among them). The release run's report holds ``"release": true`` with
nothing left unrun (``r18_signoff_excerpt.txt``). ``make signoff`` ended
with status 0: every own check, view check, report, picture and drop map
passed on all five layouts, and ``make eco12-old-rtl`` failed on the 1.1
RTL as it must.

Each level's ``rebuilt`` check found its rebuilt LEF and Liberty views
equal to those committed under ``views/``, and each ``record`` check found
23 of 23 figures within its tolerance of ``runs/signoff.csv``. The sign-off
figures of the five levels equal those of their record runs: setup
+29.1 ps, hold +7.3 ps and 36.29 mW for 1.0 (r08); +32.2 ps, +9.5 ps and
36.41 mW for 1.1 and 1.2 (r10, r11); +20.0 ps, +7.7 ps and 43.16 mW for 2.0
(r13); +19.3 ps, +7.2 ps and 41.28 mW for 2.1 (r17). This machine is not
the one of runs r14 and r17, whose build folders are gone, so the final
DEFs could not be compared byte for byte with theirs. Their SHA-256 sums in
this run are given below, for the next release run to compare.

=======  ===================================================================
Release  SHA-256 of ``final.def``
=======  ===================================================================
1.0      f259225bc42addf7bf002880929c36e641c67586143ed0f6e843916c6766c2d5
1.1      6cb62d34c8a6e2a5f5f7bc34a6e57fde771bbc56ea3c94f26d1a1fa7a14e3f9f
1.2      2efeba30d0c46dca51a2af6055ab1faee0ae47f2abe50602abf7a04fe9f77003
2.0      34bda5a29d2542c4cc4493c04b314bc41163d360475fe105bebe9779c7e9c8af
2.1      62330adf6b9013b0c21b3014b26385cd04ac4b60acec6d56231974cbe4725712
=======  ===================================================================

The frozen check of 2.1 shows 0 changes on pins, pin order, outline and
M9 against the routed 2.0 layout, and the goals check passed both goals:
41.284 mW against 42.0 and 2.0073% against 2.40. The comparison of the
2.1 LEF pins with ``views/2.0`` found 0 differing pins.

CI (``.ci/run``) on a clean clone of bf2ef01 with an empty HOME printed
"15 passed, 0 failed" in 815 seconds. It ran beside the first builds of
this run, on the same cores.

2. Figures
==========

The table gives the 2.1 figures of this run beside those of 2.0 in run
r14. The own power ratios of 2.1 count the extracted wire, those of 2.0 the
pins only (runs/r15 gives 2.0 with the wire: 32.89% and 4.81%).

==========================================  ================  ================  ================
Figure                                      Limit             2.0 (r14)         2.1 (r18)
==========================================  ================  ================  ================
Setup slack at SS (ps)                      0                 +20.0             +19.3
Hold slack at FF (ps)                       0                 +7.7              +7.2
Crossing skew tolerated, late / early (ps)  80                100.0 / 107.6     101.5 / 108.2
Insertion ``core_clk`` / ``axi_clk`` (ps)   350 / 420         220.8 / 233.2     235.0 / 232.2
Skew, ``core_clk`` (ps)                     80                22.7              34.2
SLVT share (%)                              28                11.69             6.60
Flops behind clock gates (%)                92                97.70             97.60
Tracking / acquisition power (%)            35                33.77             33.41
Idle / acquisition power (%)                15                4.83              3.78
Power, sign-off workload (mW)               42.0 (goal, 2.1)  43.16             41.28
Static drop, VDD / VSS (%)                  2.5               2.45 / 2.02       1.77 / 2.01
Static drop, worse rail (%)                 2.40 (goal, 2.1)  2.45              2.01
Supply current, hand-off report (mA)                          61.9              59.2
Acquisition at ten lanes (cycles)           28,840            28,718            28,718
Tracking latency (cycles)                   1,100             1,057             1,057
Cells, synthesized / placed                 86,000            39,159 / 47,237   40,927 / 48,974
Spare cells (groups, cells, share)          about 1%          46, 460, 0.98%    46, 460, 0.95%
Scan chains, flops, wrong bits              16, shift intact  16, 6,898, 0      16, 6,898, 0
==========================================  ================  ================  ================

The decisive setup path of 2.1 runs from the refinement's iteration
counter into the CORDIC register (``u_refine.iteration[3]`` to
``cordic_x[1][25]``, +19.3 ps at SS), and the decisive hold path lies in
lane 7 (``sum_yi[1]`` to ``y_in_phase_cosine[3]``, +7.2 ps at FF). The
worst drop is on VSS at bank A1's SRAM (14.1 mV), and VDD's worst is at
bank B1's (12.4 mV).

3. Proof of the routed netlists
===============================

The sign-off's ``rtl`` check passed on every level, but its notes say that
it is not a full proof: in 2.1, 981 of its 21,344 compare points (cosine
product registers of the lanes, such as
``g_lane[0].u_lane.x_in_phase_cosine[10]``) rest on 20,000 random cycles,
and 925 to 983 points in the other levels. The project's own equivalence
check proves the placed netlist only. ``make equivalence-final`` (commit
e25344e) runs the same proof on the routed netlist ``final.v``. On this
run's build it proved the routed netlists of 1.0 (``make
equivalence-final``), 2.0 (``make grade-equivalence-final``) and 2.1
(``make lp-equivalence-final``) equivalent to their RTL, with scan held
off, the certificate accepted by the checker. A copy of the 2.1 netlist
with one OR gate turned into an AND gate failed the same proof. The 1.1
and 1.2 netlists, which the ECO makes build, were not proved this way.

4. Not checked
==============

As in r14, the SRAM views are typical only and have no layout, current
density is not judged, and DRC and LVS see the SRAMs as black boxes. No
fault entry is listed, so the ``faults`` check had nothing to plant. The
sign-off's DRC ran its deck on 38 of the die's 187 windows, none over the
bank columns; run r16 ran the same deck on cuts around both bank columns
instead. The own proofs of section 3 hold ``scan_en`` at 0, so the scan
path is covered by the scan shift check and the sign-off's ``gatesim``,
not by a proof.
