========
Runs
========

Every run that decided something has a record beside this table. Timing is
at the slow corner for setup and the worse corner for hold, in ps; placement
uses ideal clocks and the other stages propagated clocks with extracted or
estimated parasitics.

=====  ==================  =================  ========  ========  ======  ========  =====  ================
Run    Commit              Stage reached      WNS       TNS       Hold    Overflow  DRC    Area (um2)
=====  ==================  =================  ========  ========  ======  ========  =====  ================
r01    e27e3a4             synthesis          -14 est.  n/a       n/a     n/a       n/a    8,657 (10 lanes)
r02    before e8786d7      detailed place     -57.4     -223.8    +11.4   n/a       n/a    58.6% used
r03    before e8786d7      GDS                +25.2     0         +6.7    0         4      8,782
r04    e27e3a4             GDS                +19.4     0         +8.9    0         0      9,936
r05    e27e3a4             sign-off           +27.4     0         +8.6    0         0      6,636 cells
r06    b2d24c9             sign-off           +22.9     0         +3.8    0         0      6,601 cells
r07    26f4bef             sign-off           +18.2     0         +8.1    0         0      6,662 cells
r08    03985f0             sign-off           +29.1     0         +7.3    0         0      6,666 cells
r09    e785ba5             release            +29.1     0         +7.3    0         0      6,666 cells
r10    3b3b881             release 1.1 (ECO)  +32.2     0         +9.5    0         0      6,840 cells
r11    f21483b             release 1.2 (ECO)  +32.2     0         +9.5    0         0      6,840 cells
r12    before 5f71775      detailed place     -60.5     -729.3    n/a     n/a       n/a    59% used
r12    aa2a58c             sign-off           +20.0     0         +7.3    5         0      6,989 cells
r13    2557fad             sign-off 2.0       +20.0     0         +7.7    5         0      6,988 cells
r14    419eb11             release 2.0        +20.0     0         +7.7    5         0      6,988 cells
r15    e265133             power split        n/a       n/a       n/a     n/a       n/a    6,988 cells
r16    before e579f2c      grid trial         +13.0     0         +6.15   n/a       0      n/a
r17    e579f2c             sign-off 2.1       +19.3     0         +7.2    4         0      6,967 cells
r18    bf2ef01             release 2.1        +19.3     0         +7.2    4         0      6,967 cells
r19    before 24ce63c      detailed place     -77.8     -1,346    n/a     n/a       n/a    59% used
r19    before 24ce63c      GDS (3.0 trial)    +17.6     0         +7.0    5         0      10,253
r20    cee81b0             sign-off 3.0       +23.1     0         +4.3    4         0      6,954 cells
r21    66a2a83             release 3.0        +23.1     0         +4.3    4         0      6,954 cells
r22    e5a63c6             views, all levels  +23.1     0         +4.3    4         0      6,954 cells
=====  ==================  =================  ========  ========  ======  ========  =====  ================

The r01 slack is synthesis's own estimate of the layout. The r05 to r11
figures are the sign-off command's (setup_slack_ns, hold_slack_ns and
cell_area_um2). Run r10 is release 1.1, the ECO on the r09 layout, and its
row gives the ECO configuration's figures; the same run rebuilt release 1.0
with r09's figures. Run r11 is release 1.2, the metal-only ECO on the r10
layout, and its row gives the 1.2 configuration's figures; the same run
rebuilt 1.0 and 1.1 with the figures of r09 and r10. ``runs/signoff.csv``
holds those of r08 for 1.0, of r10 for 1.1 and of r11's layout for 1.2,
written by the sign-off command's ``--record``.

Run r12 is the trial of the 1,250 MHz grade: its first row is the placed
1.2 RTL at 0.8 ns before any timing repair, its second the sign-off of the
layout with the pins and scan-port fixes, before the Vt recovery. Run r13
signed off the grade's final layout with ``--record``, and run r14 is the
release run of 2.0, which rebuilt 1.0, 1.1, 1.2 and 2.0 identically and
signed off all four (``runs/r14_release_2_0.rst``). Timing of the grade
is at 0.8 ns, and its overflow is the global router's last count (5
tracks, which detailed routing cleared).
``runs/signoff.csv`` holds the grade's figures of r13.

Runs r15 to r18 belong to release 2.1, the grade at lower power. Run r15
split the power of the routed 2.0 layout by unit, group and window, an
analysis with no layout of its own (``runs/r15_power_split_2_0.rst``). Run
r16 tried the grid below M9 at the capture SRAMs on copies of the level's
layout and signed off only the ir, power, grid, frozen and drc groups
(``runs/r16_stack_trial_2_1.rst``). Its row gives trial 3, with the flow's
own timing after the ECO stage and the router's marker count. Run r17 is
the record run of 2.1 on commit e579f2c (``--record``, SIGNOFF PASS), with
the trial runs of each change, and its row gives the sign-off's figures
(``runs/r17_power_2_1.rst``). ``runs/signoff.csv`` holds its figures. Its overflow is
the global router's last count, 4 tracks on 4 gcell edges with free
tracks, which detailed routing cleared.
Run r18 is the release run of 2.1 on commit bf2ef01: ``make signoff``
from a clean clone rebuilt 1.0, 1.1, 1.2, 2.0 and 2.1 and signed off all
five with the figures of their record runs, and the release run of 2.1 gave
SIGNOFF PASS (``runs/r18_release_2_1.rst``, ``runs/r18_signoff_excerpt.txt``).
Its row repeats the overflow of r17, whose layout it rebuilt.

Runs r19 and r20 belong to release 3.0, the 2:1 outline. Run r19 is its
trial: the 2.1 netlist placed on the first 3.0 floorplan with the settings of
2.1, its named paths read beside those of 2.1, and the same layout taken on
to GDS with the flow's own timing and the router's marker count
(``runs/r19_trial_3_0.rst``). Run r20 signed that layout off, found one
DRC marker over bank A, changed the grid below M9 for it, and signed off the
changed layout with ``--record`` on commit cee81b0; its row gives the
sign-off's figures (``runs/r20_signoff_3_0.rst``), and ``runs/signoff.csv``
holds them. Both overflows are the global router's last count, on the column
of gcells across the replica's west edge, with free tracks on each edge.
Run r21 is the release run of 3.0 on commit 66a2a83: ``make signoff`` from a
clean clone rebuilt and signed off all six levels, with the final DEFs of
1.0 to 2.1 equal to those of r18, and the release run of 3.0 gave SIGNOFF
PASS (``runs/r21_release_3_0.rst``, ``runs/r21_signoff_excerpt.txt``).
Run r22 on commit e5a63c6 rebuilt and signed off all six levels after the
views step was changed to drop the driving cells from every sourced
constraints file. The views of every level equal the committed ones, and
the final DEFs those of r21; its row repeats the 3.0 figures
(``runs/r22_views_rebuild.rst``, ``runs/r22_signoff_excerpt.txt``).

The pictures ``runs/placement.png``, ``runs/layout.png`` and
``runs/clock_trees.png`` are those of ``make eco12-pictures`` in run r11,
the 1.2 layout, drawn from the final DEF by ``scripts/unit_pictures.py``
and ``scripts/layout_image.py``. ``runs/eco_routes_1_2.png`` shows the
routes of the 15 nets that 1.2 changed and its used spare cells, drawn by
``scripts/eco_picture.py`` in the same target. ``runs/ir_drop.png`` maps
the sign-off's IR analysis of the 1.2 layout in run r11, drawn by ``make
eco12-drop-map`` (``scripts/drop_map.py``).

The pictures of release 2.0, ``runs/layout_2_0.png``,
``runs/placement_2_0.png``, ``runs/clock_trees_2_0.png`` and
``runs/ir_drop_2_0.png``, are those of ``make grade-pictures`` and ``make
grade-drop-map`` on the layout of run r13, drawn from the grade's final
DEF and the sign-off's IR analysis of it.

The pictures of release 2.1, ``runs/layout_2_1.png``,
``runs/placement_2_1.png``, ``runs/clock_trees_2_1.png`` and
``runs/ir_drop_2_1.png``, are those of ``make lp-pictures`` and ``make
lp-drop-map`` on the layout of run r17. The drop maps of the grid trial,
``runs/ir_drop_stack_before.png`` and ``runs/ir_drop_stack_after.png``,
belong to run r16.

The pictures of release 3.0, ``runs/layout_3_0.png``,
``runs/placement_3_0.png``, ``runs/clock_trees_3_0.png`` and
``runs/ir_drop_3_0.png``, are those of ``make wide-pictures`` and ``make
wide-drop-map`` on the layout of run r20. ``runs/placement_3_0_trial.png``
is the placement of the trial of run r19, drawn from its detailed placement
by ``scripts/unit_pictures.py``.
