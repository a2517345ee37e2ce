============================================
r19. Trial of release 3.0 in the 2:1 outline
============================================

Run r19 placed the 2.1 netlist on the first 3.0 floorplan with the 2.1
settings (``make wide-place``) and read its named paths before anything
else was changed. The synthesized netlist of the level is that of 2.1 byte
for byte (``cmp`` of the two ``synth/falcon_foe.v``), since the sources and
the synthesis settings are the same. The 2.1 layout was rebuilt on the same
machine for the comparison, and its final DEF has the SHA-256 of run r18.
Flow and reports ran on 8 threads.

1. Floorplan of the trial
=========================

The core is 333 rows of 3,330 sites (179.82 x 89.91 um) in a die of
184.14 x 94.23 um (17,351.5 um2), filled to 55.04% by the cells and SRAMs
of the netlist. The bank columns hang from the north edge with their pins
facing the channel between them, and the channel of 39.36 um holds the
replica SRAM on the south edge at x 43.902 um (die), with 7.00 um of logic
on each side of it beyond the halos and pin strips. The metric SRAM takes
the south-east corner. Every signal pin kept its edge, layer and shape, and
its order along the edge: west and east pins moved down by 14.304 um (298
M4 tracks), north and south pins east by 15.36 um (320 M5 tracks), which
puts ``core_clk`` 3.46 um east of the middle of the south edge. The
placement picture is ``runs/placement_3_0_trial.png``.

2. Named paths at placement
===========================

``make wide-trial-paths`` and ``make lp-trial-paths``
(``scripts/trial_paths.tcl``) read the detailed placement of each layout
at the slow corner, with wires estimated from placement and ideal clocks.
The table gives the worst setup slack of each group (hold for the last
two rows), its endpoints and the Manhattan distance between the worst
path's ends.

=====================================  ==============  ==============  ===============  ===============
Group                                  2.1 worst (ps)  3.0 worst (ps)  2.1 distance     3.0 distance
=====================================  ==============  ==============  ===============  ===============
bank read to read register (192)       +459.1          +469.1          44.6 um          45.6 um
read register to broadcast register    +499.9          +516.7          12.0 um          21.0 um
broadcast fan-out to the lanes         +307.2          +321.1          11.9 um          19.1 um
estimate outputs to the east pins      +66.1           +75.6           60.1 um          62.5 um
``core_clk`` to ``axi_clk``, setup     +250.6          +272.8          7.0 um           18.6 um
``axi_clk`` to ``core_clk``, setup     +59.5           +62.6           133.8 um         34.8 um
``core_clk`` to ``axi_clk``, hold      -32.9 (10)      -34.2 (10)      2.9 um           1.2 um
``axi_clk`` to ``core_clk``, hold      -14.3 (66)      -20.3 (65)      2.9 um           5.2 um
=====================================  ==============  ==============  ===============  ===============

None of the paths that the plan names as the risk of the 2:1 outline is
short. The bank reads, the broadcast register and its fan-out keep 300 ps
or more, and the estimate outputs gain 9.5 ps. The crossings' hold misses
at placement are those of 2.1, before the tree and the hold repair, which
time them with the 88 ps of hold uncertainty between the clock pins.

By unit (``make wide-unit-slacks``), the trial has fewer failing
endpoints than 2.1 but a worse worst path, inside the metric unit:

=========  ======  ========  =======  =========================================================
Layout     WNS     TNS       Failing  Worst path by unit (ps)
=========  ======  ========  =======  =========================================================
2.1        -49.0   -3,608    282      lanes -49.0 (``g_lane[8].u_lane.sine[0]`` to
                                      ``y_in_phase_sine[12]``), metric -41.1, refinement -30.7
3.0 trial  -77.8   -1,346    73       metric -77.8 (``u_metric.requantized[3][12]`` to
                                      ``cross_product[3][15]``), lanes -73.3, refinement -6.1
=========  ======  ========  =======  =========================================================

Both worst paths are multipliers inside one unit, which the repair after the
tree closes in 2.1 as well. The placement keeps the plan's order from west
to east. As in 2.1, the placer spreads lanes 6 to 9 into the free core of
the capture region around the replica and below the bank columns, and lane
0 stands nearest the refinement unit.

3. Global route and routing
===========================

After the tree, the hold repair and the repair on global routes, setup is
+11.9 ps at SS and hold +10.0 ps at FF in the flow's timing, against +5.1
and +10.1 ps for 2.1 at the same stage. The global router ends with 5
tracks of overflow on 5 gcell edges, all against the capacity adjusted by
the 25% reserve and with free tracks on each (2.1: 4). All five lie on the
column of gcells at x 43.89 to 44.46 um, across the replica's west edge, at
y 25 to 35 um. The nets there are read bits of bank A2
(``u_capture.u_bank_a2.u_macro/rd_out``) on their way to the bank
multiplexer east of the replica, beside bank B2. Bank A2 is the one bank
SRAM that overlaps the replica in height, so its read bits cross the
replica on M6, the only horizontal layer that the SRAM does not obstruct.
The excess is a track above the reserve on a single column, and the router
takes it: detailed routing ended with 0 violations, setup +17.6 ps at SS
and hold +7.0 ps at FF in the flow's timing.

No floorplan change was called for: every named path meets with margin, and
the one congestion left is the crossing of the replica that the plan's
arrangement implies. Detailed routing therefore started with the overflow
above, as in 2.0 and 2.1.

4. Figures
==========

==================  ============  =========  =========  ======  ========  ===  ============
Step                Stage         WNS (ps)   TNS (ps)   Hold    Overflow  DRC  Area (um2)
==================  ============  =========  =========  ======  ========  ===  ============
2.1, rebuilt        placed        -49.0      -3,608     n/a     n/a       n/a  9,602 (59%)
3.0 trial           placed        -77.8      -1,346     n/a     n/a       n/a  9,609 (59%)
3.0 trial           global route  +11.9      0          +10.0   5         n/a  10,253 (63%)
3.0 trial           routed        +17.6      0          +7.0    5         0    10,253 (63%)
==================  ============  =========  =========  ======  ========  ===  ============

WNS and hold are the flow's own slacks, setup at SS and hold at the worse
corner, with the parasitics of each stage's own estimate or extraction.
