..
   ======================================================================
   integration.rst
   Falcon-FOE notes for chip integration
   ======================================================================

============================
Falcon-FOE integration notes
============================

--------
1. Block
--------

Falcon-FOE is one flat hard macro on ASAP7 that sits between the equalizer
and carrier recovery of the DSP. Its core is a 3:2 rectangle of 156.06 um by
104.22 um inside a margin of 2.16 um, for a die of 160.38 um by 108.54 um,
frozen at RTL freeze. The LEF abstract gives the die as its size and
obstructs every layer from M1 to M9 over the whole die, so chip signals do
not cross the block. The block routes signals on M1 to M7 and carries its
supply mesh on M8 and M9. Ports, registers and bus behaviour are specified
in the interface specification. Every figure below names the run that
measured it, and the runs are recorded in ``runs/``.

---------
2. Clocks
---------

The block has the two clocks listed below. Insertion and skew are those of
run r09 at SS, measured from the clock pin to the register clock pins.
Release 1.1 keeps the 1.0 trees and gives 231.6 ps and 228.0 ps of
insertion and 26.6 ps of skew on ``core_clk`` (run r10).

==============  ========  ==================  ===========  ===============  ===========
Pin             Edge      Functional period   Shift mode   Insertion (SS)   Skew (SS)
==============  ========  ==================  ===========  ===============  ===========
``core_clk``    south     0.941176 ns         10 ns        231.4 ps         26.4 ps
``axi_aclk``    north     1.882353 ns         10 ns        227.8 ps         5.5 ps
==============  ========  ==================  ===========  ===============  ===========

``axi_aclk`` is ``core_clk`` divided by two outside the block. Its rising
edges must reach the pin together with every second rising edge of
``core_clk``, because the block times the paths between the two clocks as
synchronous paths with both clocks starting at time zero. The ``axi_aclk``
tree inside the block is balanced to the ``core_clk`` tree, so the two
insertion delays differ by under 4 ps. The Liberty views cannot describe the
internal crossing paths, so the chip must hold the skew between the two
clock pins within the margins below, which are the worst crossing slacks
measured with the clocks' own uncertainty (``make crossing-report`` and
``make eco-crossing-report``).

The chip builds both clocks from one root and holds the skew of its clock
trees within 80 ps, so the block must tolerate 80 ps between its two clock
pins either way, at SS and at FF. Release 1.1 meets this, and its
functional constraints carry the 80 ps as uncertainty between the two
clocks (108 ps for setup and 88 ps for hold). Release 1.0 does not meet it.

==========================  ===============  ===============  ===========================================
Skew at the pins            1.0 (run r09)    1.1 (run r10)    1.1 bound by
==========================  ===============  ===============  ===========================================
``axi_aclk`` late           20.9 ps          104.4 ps         hold into the AXI domain at FF
                                                              (``u_registers.event_delta[3][1]``)
``axi_aclk`` early          19.6 ps          100.4 ps         hold into the core domain at FF
                                                              (``u_metric.readback_eligible[0]``)
==========================  ===============  ===============  ===========================================

The uncertainty in the block's timing is 28 ps for setup and 8 ps for hold,
and these margins come on top of it.

---------
3. Resets
---------

``core_rst_n`` and ``axi_aresetn`` are active low and may come from
asynchronous sources. Each is synchronized inside on its own clock.
``core_rst_n`` must stay low across at least one rising edge of
``core_clk``, and the internal core reset then lasts at least 3 core cycles.
``axi_aresetn`` takes effect at once, however short the pulse, and its path
to the VALID and READY outputs is bounded so that they are low at the next
edge of the master. ``test_mode`` must be 0 in functional operation, because
it holds both internal resets inactive.

Either domain may be reset alone, and the order of release is free. A core
reset alone returns the engine to idle, clears the estimate outputs and the
core results, and raises no event on the AXI side; the engine starts again
if CONTROL.ENABLE is still 1. An AXI reset alone returns the registers to
their reset values, which clears ENABLE and stops the engine. After reset
the engine stays idle until ENABLE is set. The replica sequences are written
through the replica window while ENABLE is 0, then the configuration, and
then ENABLE.

The reset inputs are bounded by a maximum delay from the pin without clock
latency. Their Liberty setup arcs subtract the block's insertion delay, so
the views give them 180 ps (``core_rst_n``) and 206 ps (``axi_aresetn``)
more slack than the flat layout at SS, and 112 ps and 126 ps at FF (run
r09, ``make check-views``). The chip should time the reset inputs to the
flat budget of section 4, not to the views.

---------------
4. Port budgets
---------------

Each budget below counts from the mean arrival of its clock at the block's
registers, which is the arrival at the clock pin plus the insertion delay of
the block. The Liberty views include that insertion delay in their arcs. A
neighbour timed without the views should balance its own registers to the
same mean arrival.

================================  ============  ===============================  =====
Ports                             Clock         Budget                           Load
================================  ============  ===============================  =====
``sym_valid``, ``sym_start``,     ``core_clk``  data at the pins 0 to 380 ps
``sym_data``                                    after the edge
``est_valid``, ``est_lock``,      ``core_clk``  outside path up to 470 ps,       10 fF
``est_offset``                                  0 ps hold
``s_axi_*`` inputs                ``axi_clk``   data at the pins 0 to 850 ps
                                                after the edge
``s_axi_*`` outputs, ``irq``      ``axi_clk``   outside path up to 850 ps,       5 fF
                                                0 ps hold
``core_rst_n``                    none          at most 470 ps from the pin,
                                                no hold check
``axi_aresetn``                   none          at most 941 ps from the pin,
                                                1,882 ps to the VALID and
                                                READY outputs, no hold check
================================  ============  ===============================  =====

Each input is timed with a ``BUFx4_ASAP7_75t_L`` driving it. The equalizer
abuts the west edge, and carrier recovery lies farther away beyond the east
edge, which is why the estimate has the larger budget. A one-instance
wrapper timed with each Liberty view gives port slacks within 2.1 ps (0.22%
of the period) of the flat routed layout at SS and within 1.8 ps at FF, for
inputs and outputs (run r09). The flat run is timed there without the credit
for the clock path that a port's register shares with the reference register
of its budget, because a top does not see that path inside the block. With
the credit, the flat run gives some outputs more slack than the views do, by
more than 2% of the period. The views' delay arcs carry no derate, while
their setup and hold arcs include the block's 5% cell derate, so the chip
should apply its own derate to the delay arcs. Where two arcs join the same
pins, the one with an ``sdf_cond`` holds the early times.

------------
5. Pin edges
------------

The signal pins lie on the edges listed below, on M4 on the west and east
edges and on M5 on the north and south edges. ``core_clk`` is at the middle
of the south edge.

=====  =====================================================================  ====
Edge   Ports                                                                  Pins
=====  =====================================================================  ====
West   ``sym_valid``, ``sym_start``, ``sym_data[191:0]``                      194
East   ``est_valid``, ``est_lock``, ``est_offset[23:0]``                      26
North  ``s_axi_*``, ``irq``, ``axi_aclk``, ``axi_aresetn``                    115
South  ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,              36
       ``scan_in[15:0]``, ``scan_out[15:0]``
=====  =====================================================================  ====

--------
6. Power
--------

The block has one supply, VDD and VSS, at the library voltage of each corner
(0.63 V at SS, 0.70 V at TT, 0.77 V at FF). Its supply pins are its M9
straps, which run the full height of the die. The grid is listed below.

=================  ==========================================================
Layer              Shapes
=================  ==========================================================
M9 (pins)          straps 0.6 um wide, a VDD and a VSS strap in every 2.7 um,
                   VDD centred at x = 4.86 um + k 2.7 um, VSS 1.35 um east of
                   each, 57 straps a net
M8                 straps 0.2 um wide on every other rail of their net
M3 to M7           via stack pads only, at most 1 um
M1, M2             rails on every row edge
=================  ==========================================================

The chip grid must reach the M9 straps from above. The static drop inside
the block is held within 2.5% of the supply on each rail, with each SRAM
taken at 2.5 mW as if it were accessed every cycle, and with the chip grid
feeding every sixteenth strap of each net every 36 um along it (VDD at x =
10.26, 53.46, 96.66 and 139.86 um, VSS 1.35 um east of each, y = 18, 54
and 90 um). A chip grid with fewer feed points gives a larger drop. The
drop of the chip grid and package up to those points adds to the block's
and must be budgeted at chip level.

The table below gives the figures at the typical corner (0.70 V) in the
sign-off workload, from run r09.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Power, sign-off workload            36.29 mW, of which 20 mW are the SRAMs at
                                    2.5 mW each
Supply current                      52.05 mA (hand-off IR report)
Static drop, VDD                    2.03%, 14.2 mV, at the supply pins of
                                    capture bank A0
Static drop, VSS                    1.66%, 11.6 mV, at a clock buffer in the
                                    capture channel
Acquisition window                  19.19 mW
Tracking window                     6.61 mW (34.43% of acquisition)
Idle window                         1.88 mW, of which 0.85 mW in standard
                                    cells (4.42% of acquisition)
SLVT share                          5.81% of the cells, LVT the rest
==================================  ==========================================

The drop figures are the sign-off command's, and ``runs/ir_drop.png`` maps
its analysis (``make drop-map``). The hand-off IR report of ``make reports``
reads 1.86% and 1.50% with the same feed points, power and worst nodes,
because it takes M8 and M9 at the extraction rules' 0.336 and 0.356 ohm a
square, where the sign-off takes 0.401 ohm a square for both. That accounts
for about 0.95 mV of the 1.2 mV between the two VDD figures, and the two
solvers for the rest. Release 1.1 gives the same drop (2.03% and 1.66%,
run r10) and 36.41 mW.

-------
7. Scan
-------

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. In
shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100
MHz. ``scan_en`` drives the test enable of all clock gates. The chains hold
6,823 flops, balanced within each clock domain, and the reset synchronizers
are on no chain. The scan flops have only an inverted output, so a chain
with an odd number of flops gives its data inverted at ``scan_out``. The
table below gives the chains of run r09.

==================  ======  =====  ========
Chains              Clock   Flops  Inverted
==================  ======  =====  ========
0, 2, 4, ..., 12    core    435    yes
1, 3, 5, ..., 13    core    436    no
14                  core    436    no
15                  AXI     290    no
==================  ======  =====  ========

--------------
8. Spare cells
--------------

Release 1.1 contains 46 spare groups with 460 spare logic cells and 46 tie
cells, about 1% of the logic cells, on a 12 by 8 grid over the
standard-cell area and out of the SRAM channels. Each group holds three
``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AO21x1``, one ``OA21x2``
and one ``DFFHQNx1``, all LVT (the library has no multiplexer). A cell is
named ``spare_<column>_<row>_<kind>_<n>``, with the column counted from the
west and the row from the south, both from 0. The group's tie cell
``spare_<column>_<row>_tie`` drives the net ``spare_<column>_<row>_low``,
which holds every spare input of the group low, and every output is open.
A metal-only fix disconnects the inputs that it uses from that net. The
clock pin of each spare flop is on the nearest leaf of the ``core_clk``
tree, at most 29.4 um away, so a fix can use the flop without new clock
wiring. The spare flops and the 74 settings copies of release 1.1 are not
on the scan chains. The grid and the points that were dropped are given in
section 11.8 of the specification.

-----------------
9. Hand-off views
-----------------

``make views`` builds the views of release 1.0 below from the routed
database, and ``make check-views`` checks them. ``make eco-views`` and
``make eco-check-views`` do the same for release 1.1, whose views are
under ``build/falcon_foe_eco/`` and whose LEF and Liberty files are kept in
``views/1.1/``. The LEF abstract and the two Liberty views of each release
are kept in ``views/``, and every sign-off run of that release compares them
with the ones it rebuilds. The other views are build products under
``build/falcon_foe/``. The 1.1 LEF equals the 1.0 LEF.

=========================  ==================================  ==============================
View                       File                                Corner or mode
=========================  ==================================  ==============================
Layout                     ``final.gds``
Abstract                   ``views/falcon_foe.lef``
Timing model, slow         ``views/falcon_foe_SS.lib``         SS, 0.63 V, 100 C
Timing model, fast         ``views/falcon_foe_FF.lib``         FF, 0.77 V, 0 C
Netlist                    ``views/falcon_foe.v``              routed, with scan
Parasitics                 ``views/falcon_foe_SS.spef``,       SS and FF
                           ``views/falcon_foe_FF.spef``
Constraints                ``views/falcon_foe_func.sdc``,      ``func`` and ``shift``
                           ``views/falcon_foe_shift.sdc``
Power report               ``reports/power_report.txt``        TT, workload and windows
IR report and map          ``reports/ir_report.txt``,          TT, workload
                           ``reports/ir_drop.png``
=========================  ==================================  ==============================

Each Liberty view is written with one corner loaded and from constraints
without driving cells, so that the chip's own drivers are timed against it.
The LEF obstructs M8 and M9 too, so the chip reaches the supply only through
the M9 pin shapes.

The kit's SRAM views are typical only and have no layout. Sign-off derates
their timing by 10%, so every path into or out of an SRAM, the SRAMs' power
and their share of the drop are estimates. DRC and LVS see the SRAMs as
black boxes, taken as their LEF pins.

---------------
10. Release 1.2
---------------

Release 1.2 changes one rule at the estimate port. In tracking, a single
training block whose magnitude falls below TRACK_MIN no longer ends the
lock. Carrier recovery then sees one block without an ``est_valid`` strobe,
while ``est_lock`` stays 1 and ``est_offset`` holds the last estimate. It
must therefore take the lock from ``est_lock`` and not from the strobes. A
second such block in a row ends the lock, with ``est_lock`` falling and no
strobe. Releases 1.0 and 1.1 end the lock at the first such block. The rule
is given in sections 4 and 8 of the interface specification.

Release 1.2 is made in the metal layers of the 1.1 layout, with nine of the
spare cells of section 8, and 451 spare cells remain. The outline, pins,
clock trees and the layers from V5 up are those of 1.1, and the used spare
flop stays off the scan chains. The new logic reads only core registers, so
it adds no crossing path, and the 1.1 constraints apply unchanged. The
crossings still tolerate the chip's 80 ps between the two clock pins, 103.8
ps with ``axi_aclk`` late and 99.4 ps with it early (``make
eco12-crossing-report``, run r11). These figures are about 1 ps below those
of 1.1 because the 1.2 database is read from its DEF, and the 1.1 layout
read back from its own DEF gives the same clock insertion as 1.2 (section
4.1 of ``runs/r11_release_1_2.rst``).

``make eco12-views`` and ``make eco12-check-views`` build and check the
views of release 1.2 under ``build/falcon_foe_eco_1_2/``, and its LEF and
Liberty files are kept in ``views/1.2/``.

---------------
11. Release 2.0
---------------

Release 2.0 is a 1,250 MHz speed grade with the function of release 1.2,
laid out afresh from the 1.2 RTL. It drops into the slot of 1.2. The die,
the signal pin shapes, the pin order, the M9 supply straps and pins, and the
chip grid's feed points of section 6 are those of 1.2, and the sign-off's
frozen check holds them against the routed 1.2 layout. Ports, registers and
bus behaviour are those of 1.2, and the interface specification, section
11, lists the periods and bounds that differ.

11.1 What the chip takes anew
-----------------------------

The chip must take the items below anew. ``make grade-views`` builds the
views under ``build/falcon_foe_1250/`` and ``make grade-check-views`` checks
them, and the LEF and Liberty files are kept in ``views/2.0/``.

=========================  ===================================================
Item                       Release 2.0
=========================  ===================================================
Timing model, slow         ``views/2.0/falcon_foe_SS.lib``
Timing model, fast         ``views/2.0/falcon_foe_FF.lib``
Abstract                   ``views/2.0/falcon_foe.lef``, with the pins of
                           ``views/1.2/falcon_foe.lef``
Scan chains                16 chains: 440 flops on chains 0, 2, 4, 6, 8, 10
                           and 12, 441 on chains 1, 3, 5, 7, 9, 11, 13 and
                           14, and 290 on the AXI chain 15, in the order of
                           ``build/falcon_foe_1250/scan_chains.txt``
Supply current             61.9 mA in the workload (hand-off report)
Static drop, VDD / VSS     2.45% / 2.02% (sign-off)
=========================  ===================================================

The figures are those of run r13. The chip's scan patterns must be made
again, because every chain's length and order change.

11.2 Clocks and resets
----------------------

``core_clk`` runs at 0.800 ns and ``axi_aclk`` at 1.600 ns, still divided by
two outside the block with aligned rising edges. Both shift at 10 ns. The
chip must still hold the two clock pins within 80 ps of each other either
way, and the grade's crossings tolerate 100.0 ps with
``axi_aclk`` late and 107.6 ps with it early (``make
grade-crossing-report``, run r13). The clock trees give
220.8 ps of insertion on ``core_clk`` and 233.2 ps
on ``axi_aclk``, with 22.7 ps of skew on ``core_clk`` at SS.

The port budgets of section 4 are unchanged in ps. The reset bounds follow
the new periods, at most 400 ps from the ``core_rst_n`` pin, 800 ps from the
``axi_aresetn`` pin and 1,600 ps from ``axi_aresetn`` to the VALID and READY
outputs.

11.3 Scan
---------

The chains are stitched afresh and hold 6,898 flops. Every functional flop
is on a chain, the 74 settings copies and the weak-pass register included.
The reset synchronizers and the 46 spare flops are on no chain. Chain 15
holds the AXI registers and shifts on ``axi_aclk``, so ``scan_in[15]`` and
``scan_out[15]`` are timed against that clock, and chains 0 to 14 against
``core_clk``. A chain with an odd number of flops gives its data inverted at
``scan_out``, as in section 7.

11.4 Power and spare cells
--------------------------

The supply grid is that of section 6, unchanged on every layer. The drop
figures take each SRAM at 2.95 mW, the 2.5 mW of the specification scaled to
1.25 GHz, so the block draws more current through the same M9 pins. The
sign-off of the release gave 2.45% on VDD and 2.02% on VSS, worst at the
SRAM of bank A0 (run r13, 2.46% and 2.03% in run r12), which leaves only
0.05 points on VDD within the block's 2.5%. The chip's share of the drop
must be budgeted with that in mind.

The grade places the 46 spare groups of section 8 in its own layout, with
the same cells, grid and names and none used. The spare flops are clocked
from the nearest ``core_clk`` leaf, as in 1.1.

---------------
12. Release 2.1
---------------

Release 2.1 is the 1,250 MHz grade of release 2.0 at lower power, laid out
afresh from the same RTL. It drops into the slot of 2.0. The die, the
signal pin shapes, the pin order, the M9 supply straps, pins and vias, and
the chip grid's feed points of section 6 are those of 2.0, and the
sign-off's frozen check holds them against the routed 2.0 layout. The LEF
pins equal those of ``views/2.0/falcon_foe.lef``, 373 pins with their 342
M9 supply shapes (``make lp-lef-pins``, run r17). Ports, registers, bus
behaviour, clocks, reset bounds and constraints are those of 2.0 as section
11 and the interface specification, section 11, give them.

12.1 What the chip takes anew
-----------------------------

The chip must take the items below anew. ``make lp-views`` builds the views
under ``build/falcon_foe_1250_lp/`` and ``make lp-check-views`` checks them,
and the LEF and Liberty files are kept in ``views/2.1/``.

=========================  ===================================================
Item                       Release 2.1
=========================  ===================================================
Timing model, slow         ``views/2.1/falcon_foe_SS.lib``
Timing model, fast         ``views/2.1/falcon_foe_FF.lib``
Scan chains                16 chains with the counts of 2.0: 440 flops on
                           chains 0, 2, 4, 6, 8, 10 and 12, 441 on chains 1,
                           3, 5, 7, 9, 11, 13 and 14, and 290 on the AXI
                           chain 15, in the new order of
                           ``build/falcon_foe_1250_lp/scan_chains.txt``
Supply current             59.2 mA in the workload (hand-off report), against
                           61.9 mA in 2.0
Static drop, VDD / VSS     1.77% / 2.01% (sign-off), 1.58% / 1.80% (hand-off
                           report)
=========================  ===================================================

The figures are those of run r17. The chains are stitched afresh, so every
chain's order changes although the counts do not, and the chip's scan
patterns must be made again.

12.2 What stays
---------------

The abstract ``views/2.1/falcon_foe.lef`` has the outline and pins of 2.0,
so a chip floorplan made for 2.0 or 1.2 holds. The clocks and resets are
those of section 11.2. The chip must still hold the two clock pins within
80 ps of each other either way, and the crossings of 2.1 tolerate 101.5 ps
with ``axi_aclk`` late and 108.2 ps with it early (``make
lp-crossing-report``, run r17). The clock trees give 235.0 ps of insertion
on ``core_clk`` and 232.2 ps on ``axi_aclk``, with 34.2 ps of skew on
``core_clk`` at SS (run r17).

12.3 Power
----------

The sign-off workload draws 41.28 mW in 2.1 against 43.16 mW in 2.0, with
each SRAM taken at 2.95 mW as in section 11.4 (runs r17 and r13). The M9
grid is that of section 6. Below M9 the capture SRAMs have M8 lines along
their VDD pin rows, more stacks from M4 to M8 and their broken M8 straps
joined (specification, section 17.5). The worst drop is now on VSS, 2.01%
at bank A1, and VDD gives 1.77%, so the block leaves 0.49 points of the
2.5% limit on the worse rail, against 0.05 in 2.0. The chip's share of the
drop can be budgeted with that margin. The 46 spare groups of section 8
stand in the layout of 2.1 with none used.

---------------
13. Release 3.0
---------------

Release 3.0 is the design of release 2.1 laid out afresh in a 2:1 outline
for a second host chip. It does not drop into the slot of 1.2 to 2.1. Its
die, its pin positions and its M9 supply straps are new, and so are the
feed points that it requires of the host's grid. Each signal pin keeps its
edge and its order along that edge, which the sign-off's frozen check holds
against the routed 2.1 layout, so the host's bus plan can follow that of the
first chip. Ports, registers, bus behaviour, clocks, reset bounds and
constraints are those of 2.1, as section 11 and the interface
specification, section 11, give them. The layout is described in section
18 of the specification.

13.1 What the chip takes anew
-----------------------------

The chip must take the items below anew. ``make wide-views`` builds the
views under ``build/falcon_foe_1250_wide/`` and ``make wide-check-views``
checks them, and the LEF and Liberty files are kept in ``views/3.0/``.

=========================  ===================================================
Item                       Release 3.0
=========================  ===================================================
Abstract                   ``views/3.0/falcon_foe.lef``, a die of 184.14 um
                           by 94.23 um with the pins of section 13.2 and the
                           M9 straps of section 13.3
Timing model, slow         ``views/3.0/falcon_foe_SS.lib``
Timing model, fast         ``views/3.0/falcon_foe_FF.lib``
Feed points                15 a net on the M9 straps (section 13.3)
Scan chains                16 chains with the counts of 2.x: 440 flops on
                           chains 0, 2, 4, 6, 8, 10 and 12, 441 on chains 1,
                           3, 5, 7, 9, 11, 13 and 14, and 290 on the AXI
                           chain 15, in the new order of
                           ``build/falcon_foe_1250_wide/scan_chains.txt``
Supply current             59.19 mA in the workload (hand-off
                           report), against 59.19 mA in 2.1
Static drop, VDD / VSS     1.92% / 1.89% (sign-off)
=========================  ===================================================

The figures are those of run r20. The chains are stitched afresh
by location. Their order changes, and the chip's scan patterns must be made
again.

13.2 Outline and pins
---------------------

The core is a 2:1 rectangle of 179.82 um by 89.91 um inside the margin of
2.16 um, for a die of 184.14 um by 94.23 um (17,351.5 um2, against 17,407.6
um2 in 2.x). As before, the LEF obstructs every layer from M1 to M9 over
the whole die.

The signal pins keep the edges, layers and shapes of section 5 and their
order along each edge. The pins of an edge moved together and keep the
spacing of 2.x. Their spans are listed below in die coordinates.

=====  ============================================  ====  ==================  ==============
Edge   Ports                                         Pins  Span (um)           Move from 2.x
=====  ============================================  ====  ==================  ==============
West   ``sym_valid``, ``sym_start``,                 194   y 31.69 to 88.04    14.304 um down
       ``sym_data[191:0]``
East   ``est_valid``, ``est_lock``,                  26    y 57.90 to 72.11    14.304 um down
       ``est_offset[23:0]``
North  ``s_axi_*``, ``irq``, ``axi_aclk``,           115   x 90.54 to 173.48   15.36 um east
       ``axi_aresetn``
South  ``core_clk``, ``core_rst_n``, ``scan_en``,    36    x 90.54 to 151.79   15.36 um east
       ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
=====  ============================================  ====  ==================  ==============

``core_clk`` is 3.46 um east of the middle of the south edge.

13.3 Supply straps and feed points
----------------------------------

The supply pins are the M9 straps, drawn anew for the die, as listed below.

=================  ==========================================================
Layer              Shapes
=================  ==========================================================
M9 (pins)          straps 0.6 um wide over the full die height, a VDD and a
                   VSS strap in every 2.7 um, VDD centred at x = 4.86 um +
                   k 2.7 um, VSS 1.35 um east of each, 66 straps a net
M8                 straps 0.2 um wide on every other rail of their net
M3 to M7           via stack pads only, at most 1 um
M1, M2             rails on every row edge
=================  ==========================================================

The host's grid must reach the M9 straps from above at the feed points
below, which are the block's requirement on that grid. They form five
columns 43.2 um apart, centred on the die on the nearest strap of each net,
and three rows. The static drop of the block is measured from these
points, and it is held within 2.5% of the supply on each rail, with a goal
of 2.40% on the worse rail. The columns of 2.x, from x = 10.26 um and
11.61 um, would not serve. On this die their fifth column falls beyond the
core, and with four the metric SRAM in the south-east corner lies 24 to
42 um from the nearest column.

=====  =======================================  ============
Net    Columns, x (um)                          Rows, y (um)
=====  =======================================  ============
VDD    4.86, 48.06, 91.26, 134.46, 177.66       18, 54, 90
VSS    6.21, 49.41, 92.61, 135.81, 179.01       18, 54, 90
=====  =======================================  ============

A host grid with fewer feed points gives a larger drop. The drop of the
host's grid and package up to these points adds to that of the block and
must be budgeted at chip level. The sign-off gives 1.92% on VDD
and 1.89% on VSS (run r20).

13.4 What stays
---------------

The clocks and resets are those of section 11.2, and the port budgets of
section 4 are unchanged in ps. The chip must still hold the two clock pins
within 80 ps of each other either way, and the crossings of 3.0 tolerate
104.0 ps with ``axi_aclk`` late and 94.0 ps
with it early (``make wide-crossing-report``, run r20). The clock
trees give 242.0 ps of insertion on ``core_clk`` and
263.8 ps on ``axi_aclk``, with 30.7 ps of skew on
``core_clk`` at SS (run r20).

The sign-off workload draws 41.29 mW against 41.28 mW in 2.1, with
each SRAM taken at 2.95 mW as in section 11.4 (runs r20 and
r17). The block holds 45 spare groups of the cells of section 8, on a new
grid of 16 columns by 6 rows, with none used. They are named by their
column and row on that grid (specification, section 18.6).

13.5 Changes for a host of 2.x
------------------------------

A chip floorplan made for 1.2, 2.0 or 2.1 must change the items below to
take release 3.0.

* The slot's outline and its placement, for the die of 184.14 um by
  94.23 um.
* Every pin position. The edges and the order along each edge are
  unchanged.
* The vias of the host's grid onto the new M9 straps, at the feed points of
  section 13.3.
* The new LEF abstract and Liberty models of ``views/3.0/``.
* The scan chain order, because the chains are stitched afresh, and with it
  the scan patterns.
