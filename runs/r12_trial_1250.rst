=======================================
r12. Trial of the 1,250 MHz grade
=======================================

Run r12 synthesized the 1.2 sources unchanged for the grade's clock of
800 ps (``core_clk``) and 1,600 ps (``axi_clk``), and took them through the
1.0 flow on the 1.x floorplan with LVT and SLVT cells allowed, as ``make
grade-place`` and ``make grade-final`` do. Each step was judged from its
stage's log before the next was made, and every step after the first
starts from the step before. Flow and sign-off ran on 8 threads.

1. Placed slack by unit
=======================

The placed netlist (``detail_place.odb``, wires estimated from placement,
ideal clocks, design repair only) was read by ``make grade-unit-slacks``
(``scripts/unit_slacks.tcl``) at the slow corner.

===========  =========  ===========  =========  =================================================================
Unit         Failing    Worst (ps)   TNS (ps)   Worst path
===========  =========  ===========  =========  =================================================================
lanes        32         -60.5        -683.4     ``g_lane[4].u_lane.frequency[0]`` to ``sine_index[1]``
refinement   5          -21.9        -45.9      ``u_refine.segment[1]`` to ``unwrapped[0][20]``
others       0          met          0
===========  =========  ===========  =========  =================================================================

Synthesis gave 39,167 cells and estimated the layout 53 ps short of
800 ps. The worst lane path is the phase accumulator's adder into the
table index: a weak scan flop drives 19 fF with a 163 ps slew into a ripple
of full adders and a carry-lookahead tail. The refinement path is the
segment count into the phase unwrap. Metric, capture, sequencer, registers
and the crossings met at placement.

2. Closure steps
================

The table gives each step at its last stage. WNS and TNS are setup at the
slow corner, hold the worst at either corner, overflow the global router's
last count and DRC the router's markers, all in the flow's own timing.

====  ===========================================  ================  =======  ======  ======  ========  ===  ============
Step  Change                                       Stage             WNS      TNS     Hold    Overflow  DRC  Area (um2)
====  ===========================================  ================  =======  ======  ======  ========  ===  ============
a     1.2 RTL, 1.x flow, 0.8 ns                    detailed place    -60.5    -729.3  n/a     n/a       n/a  9,646 (59%)
b     same                                         global route      +4.9     0       -24.0   n/a       n/a  10,219 (63%)
c     same                                         routed            +10.3    0       -18.8   n/a       0    10,227 (63%)
d     AXI chain's scan ports on ``axi_clk``        routed            +12.7    0       +8.7    5         0    10,212 (63%)
e     spare groups before routing                  routed            +13.1    0       +9.3    5         0    10,212 (63%)
====  ===========================================  ================  =======  ======  ======  ========  ===  ============

The tree and the timing repair after it closed every placed path (step
b), with 488 buffers inserted, 8,717 cells resized (6,472 of them to
another Vt) and no RTL change. The one hold miss left was the scan path of
the AXI chain: ``u_registers.access_data[1]`` to ``scan_out[15]`` at -24.0
ps (FF), and at routing also ``scan_in[15]`` to
``u_registers.cfg_min_metric[23]`` at -10.0 ps. Both were timed against
``core_clk`` and so carried the 88 ps of hold uncertainty between the clock
pins, which no scan path crosses, and the repair could not meet them. The
grade's ports constraints time the AXI chain's two ports against
``axi_clk``, the clock that shifts it (step d). Step e adds the 46 spare
groups in the clock-tree stage.

Step e's layout gives ``make grade-crossing-report`` 102.6 ps with
``axi_aclk`` late and 103.0 ps with it early (target 80), after the tree
and hold repair, and ``make grade-clock-report`` 220.5 ps insertion on
``core_clk`` and 231.1 ps on ``axi_clk`` at SS, with 26.1 ps of skew.

3. No RTL stage
===============

RTL stages were to be added only where the placed paths need them. The two
failing paths of step a closed with the repair after the tree, with 4.9 ps
to spare at global route, so no stage was added, the RTL of the grade is
that of 1.2, and the cycle counts stay those of 1.2: 28,718 cycles of
acquisition (limit 28,840) and a tracking latency of 1,057 cycles (limit
1,100). Because no RTL change was written, no review of RTL changes took
place.

4. First sign-off
=================

The sign-off command ran on step e's layout (``signoff run
signoff/falcon_foe_1250.toml -j 8``, 17 minutes) and failed on four
checks. Every other check passed, with setup +18.6 ps (SS), hold +8.9 ps
(FF), drop 2.46% (VDD) and 2.03% (VSS) with 2.95 mW a SRAM, 43.18 mW, and
the bench at 0.8 ns (28,718 and 1,057 cycles).

===========  =================================================================================
Check        Failure and fix
===========  =================================================================================
frozen       349 pins and 289 places in the pin order differ from 1.2: the pin placer places
             the pins by the grade's netlist. ``grade/floorplan.tcl`` now moves every signal
             pin back onto its 1.0 shape, which 1.1 and 1.2 kept, and checks all 371.
sdc          ``port 'scan_in\[0\]' not found``: the sign-off's timer does not take an escaped
             bus bit. The ports of chain 15 are now picked by name from ``get_ports``.
constrained  the scan ports had no delays, from the same lines.
rebuilt      ``views/2.0`` did not exist yet.
===========  =================================================================================

With both fixes (step f below) the flow gives +13.5 ps setup and +6.7 ps
hold (FF) at routing, and a second sign-off of that layout gave SIGNOFF
PASS with 30 checks passed: setup +20.0 ps, hold +7.3 ps, 43.19 mW and a
drop of 2.45% (VDD) and 2.02% (VSS).

5. Vt recovery
==============

On the layout of step f, 6,353 cells (13.44%) are SLVT. Their worst setup
slack at the slow corner, read at each cell's output with placement
parasitics, is spread as listed below.

=================  ===========
Worst slack        SLVT cells
=================  ===========
under 50 ps        2,950
50 to 100 ps       2,485
100 to 200 ps      494
200 ps and more    424
=================  ===========

SLVT leaks in every window, so it may stay only where a path needs it. The
grade's clock-tree stage now returns every SLVT data cell with at least
100 ps of setup slack to its LVT twin after the tree and the spare groups
(step g): 829 of 6,355 cells. Clock cells keep their Vt, and the repair at
global route may take back any path that falls short. A threshold of 100 ps
leaves room for the 20 or so stages of a path that could each slow by a few
picoseconds.

====  ===========================================  ================  =======  ======  ======  ========  ===  ============
Step  Change                                       Stage             WNS      TNS     Hold    Overflow  DRC  SLVT
====  ===========================================  ================  =======  ======  ======  ========  ===  ============
f     pins on their 1.0 shapes, scan ports by      routed            +13.5    0       +6.7    5         0    13.44%
      name
g     SLVT back to LVT at 100 ps of slack          routed            +12.1    0       +8.9    5         0    11.69%
====  ===========================================  ================  =======  ======  ======  ========  ===  ============

The layout of step g is that of run r13.

6. Not checked
==============

The placed slack by unit was not taken again after step a, and step a's
global-route overflow was not recorded. The drop of 2.46% leaves 0.04
points under the limit, and the grid was not changed.
