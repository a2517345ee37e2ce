======================================
r21. Release run 3.0 (the 2:1 outline)
======================================

Run r21 is the release run of Falcon-FOE 3.0, the design of 2.1 in a 2:1
outline. It rebuilt commit 66a2a83 in a clean clone with ``make signoff
SIGNOFF_OPTIONS="-j 8"``, which builds release 1.0 to GDS, the 1.1 ECO on
the 1.0 ``final.odb``, the 1.2 ECO on the 1.1 ``final.odb``, and 2.0, 2.1
and 3.0 from their own RTL, each with its views and reports, runs the whole
sign-off of each configuration and every own check of each layout. It then
ran ``signoff run signoff/falcon_foe_1250_wide.toml -j 8 --release`` on the
same build. The 3.0 figures of ``runs/signoff.csv`` were written by
``--record`` in run r20 on commit cee81b0, and commit 66a2a83 differs from
it in views, documents and own check scripts only, so the release run
rebuilt the layout of r20. ``make signoff`` took 188 minutes
(07:04 to 10:12) and ended with status 0, and the release sign-off took 13
minutes, started with its own ``--out`` while ``make signoff`` ran its last
own check, the DRC cuts of 3.0. Two earlier starts of this run were stopped
and their fixes committed first: the view check of 3.0 read only the 1.x
outline, and the DRC cuts failed on relative paths and ran over 75 minutes a
cut, so they now run in slices.

1. Results
==========

Every sign-off of ``make signoff`` gave SIGNOFF PASS: release 1.0 with 30
checks passed, 1.1, 1.2, 2.0, 2.1 and 3.0 with 31 each (frozen, goals and
record among them). The release sign-off of 3.0 gave SIGNOFF PASS with
``"release": true`` and nothing left unrun, record 23 of 23 and rebuilt 3 of
3 (``r21_signoff_excerpt.txt``). Its figures equal those of run r20: setup
+23.1 ps at SS (``u_refine.iteration[0]`` to ``cordic_z[1][15]``), hold
+4.3 ps at FF (``scan_in[0]`` to ``g_lane[7].u_lane.y_quadrature_cosine[8]``),
41.289 mW against the goal of 42.0, drop 1.9161% against 2.40, die
17,351.5 um2, and the frozen pin order of 2.1 with 0 changes. Every own
check of 3.0 passed in ``make signoff``: the outline self-test failed its
bad input as it must, the routed netlist was proved equivalent to the RTL,
and the DRC cuts found 0 markers of a judged rule.

2. Final DEFs
=============

The SHA-256 sums of the six final DEFs are listed below. Those of 1.0 to
2.1 are compared with the sums of run r18, and that of 3.0 with the layout of
run r20 on this machine.

=======  ===================================================================  ============
Release  SHA-256 of ``final.def``                                             Against r18
=======  ===================================================================  ============
1.0      f259225bc42addf7bf002880929c36e641c67586143ed0f6e843916c6766c2d5     equal
1.1      6cb62d34c8a6e2a5f5f7bc34a6e57fde771bbc56ea3c94f26d1a1fa7a14e3f9f     equal
1.2      2efeba30d0c46dca51a2af6055ab1faee0ae47f2abe50602abf7a04fe9f77003     equal
2.0      34bda5a29d2542c4cc4493c04b314bc41163d360475fe105bebe9779c7e9c8af     equal
2.1      62330adf6b9013b0c21b3014b26385cd04ac4b60acec6d56231974cbe4725712     equal
3.0      378ecdd477a74c6eeceb5df581f626e8890b61137f0cfaae5def8beb1761d17a     n/a, as r20
=======  ===================================================================  ============

3. CI
=====

``.ci/run`` on a clean clone of 3a607c1 with an empty HOME printed "20
passed, 0 failed" in 1,100 seconds, beside an earlier start of this run on
the same cores. The steps of 3.0 (``wide-function``, ``wide-place``,
``wide-equivalence``, ``wide-early``, ``wide-check-floorplan``) passed, and
commit 66a2a83 changes only the DRC cut script, which CI does not run.

4. Not checked
==============

As in r18, the SRAM views are typical only and have no layout, current
density is not judged, and DRC and LVS see the SRAMs as black boxes. No
fault entry is listed, so the ``faults`` check had nothing to plant. The
sign-off's DRC ran its deck on 38 of the die's 190 windows, and ``make
wide-drc-cuts`` ran it on cuts of both bank columns and the metric SRAM.
The 1.1 and 1.2 routed netlists were not proved against the RTL by the own
proof. CI does not run the bench on the 3.0 sources, whose equality with
those of 2.1 it checks instead.
