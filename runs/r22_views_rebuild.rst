=================================================================
r22. Views without driving cells, all six levels signed off again
=================================================================

Run r22 rebuilt commit e5a63c6 in a clean clone with ``make signoff
SIGNOFF_OPTIONS="-j 8"``, which builds and signs off releases 1.0, 1.1, 1.2,
2.0, 2.1 and 3.0 with their views and own checks, and then ran ``signoff run
signoff/falcon_foe_1250_wide.toml -j 8 --release`` (own ``--out``) on the
same build. ``make signoff`` took 207 minutes (17:25 to 20:52) and ended
with status 0, and the release sign-off took 14 minutes.

Commit e5a63c6 changes only the views step (``flow/views.tcl``). The
timing models are written from a copy of the functional constraints in
which every ``set_driving_cell`` line is dropped. Before, the copy followed
only a ``source`` of a path under ``constraints/``. The functional
constraints of 2.0, 2.1 and 3.0 source
``grade/constraints/falcon_foe_ports.sdc``, which therefore stayed
unchanged, so its ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y
[all_inputs]`` was in force while their Liberty views were written. The
copy now follows every ``source`` of an ``.sdc`` file, wherever it lies.
Commit a98f296 after it changes documents only.

1. Results
==========

Every sign-off of ``make signoff`` gave SIGNOFF PASS: 1.0 with 30 checks
passed, 1.1, 1.2, 2.0, 2.1 and 3.0 with 31 each, and every own check of the
six layouts passed. The release sign-off of 3.0 gave SIGNOFF PASS with
``"release": true``, nothing left unrun, record 23 of 23 and rebuilt 3 of 3
(``r22_signoff_excerpt.txt``).

The sign-off's ``rebuilt`` check compares the committed views with those of
the build. For each of the six levels it found the LEF equal and 0 entries
of the SS and FF Liberty views different from the built ones, so the views
written without the driving cell equal the committed views of 2.0, 2.1 and
3.0, which were written with it. The timer of the layout tool leaves a
driving cell out of the timing model, which is why the committed views were
right. The 24 constraint copies that the views step wrote (functional
constraints and ports file, SS and FF, six levels) hold 0
``set_driving_cell`` lines, and those of 2.0, 2.1 and 3.0 source the copy
of the ports file in the build folder.

The figures of every level equal those of its record run: 3.0 setup +23.1
ps at SS and hold +4.3 ps at FF, 41.289 mW, drop 1.916%, die 17,351.5 um2;
2.1 +19.3 / +7.2 ps, 41.28 mW, 2.01%; 2.0 +20.0 / +7.7 ps, 43.16 mW, 2.45%;
1.2 and 1.1 +32.2 / +9.5 ps; 1.0 +29.1 / +7.3 ps.

2. Final DEFs
=============

The six final DEFs equal those of run r21 (SHA-256):

=======  ===================================================================
Release  SHA-256 of ``final.def``
=======  ===================================================================
1.0      f259225bc42addf7bf002880929c36e641c67586143ed0f6e843916c6766c2d5
1.1      6cb62d34c8a6e2a5f5f7bc34a6e57fde771bbc56ea3c94f26d1a1fa7a14e3f9f
1.2      2efeba30d0c46dca51a2af6055ab1faee0ae47f2abe50602abf7a04fe9f77003
2.0      34bda5a29d2542c4cc4493c04b314bc41163d360475fe105bebe9779c7e9c8af
2.1      62330adf6b9013b0c21b3014b26385cd04ac4b60acec6d56231974cbe4725712
3.0      378ecdd477a74c6eeceb5df581f626e8890b61137f0cfaae5def8beb1761d17a
=======  ===================================================================

3. CI
=====

``.ci/run`` on a clean clone of a98f296 with an empty HOME printed "20
passed, 0 failed" in 1,007 seconds, beside this run on the same cores.

4. Not checked
==============

As in r21, the SRAM views are typical only and have no layout, current
density is not judged, and DRC and LVS see the SRAMs as black boxes. No
views were written with another timer, so the models' freedom from the
driving cell there rests on the constraint copies, not on a comparison.
The 1.1 and 1.2 routed netlists were not proved against the RTL by the own
proof.
