====================================
r03. First route at eight lanes
====================================

The placed design of r02 went through the clock tree, global and detailed
routing, the ECO stage, fill and the GDS merge, with 6 threads.

1. Result
=========

The table below gives the timing after each stage (ps, slow corner SS and
fast corner FF).

==========================  ===============  =========  ==========  =========
Point                       Setup SS (WNS)   Hold SS    Setup FF    Hold FF
==========================  ===============  =========  ==========  =========
Clock tree, before repair   -75.3            -38.4      +266.7      -33.9
Clock tree, after repair    +21.1            +21.4      +275.2      +10.0
Global route                +19.6            +24.7      +297.8      +10.0
Detailed route              +25.2            +21.4      +299.5      +6.7
==========================  ===============  =========  ==========  =========

Global routing first overflowed on 869 tracks and ended with none after three
extra iterations. Insertion delay was 213.5 ps for ``core_clk`` and 214.0 ps
for ``axi_clk`` at SS, with skews of 28.4 and 10.8 ps.

2. Router markers
=================

The router left four M4 spacing markers, each at the lowest M4 pin
(``rd_out[0]``) of an upper bank SRAM against the obstruction of the SRAM
abutting it below. A trial with a gap of 1.08 um between stacked SRAMs routed
with no marker, so the floorplan now keeps that gap (r04).

3. Clock tree choices
=====================

Taking the SRAM clock pins off the tree and hanging them on the register
tree afterwards clocked the SRAMs about 150 ps late (340 against 193 ps) and
broke hold at their inputs by 148 ps. Left on the tree, each SRAM is balanced
through its own clock gate and lands within the registers' spread, so the
pins stay on. The root gates are held at the die centre while the tree is
built, because the tree builder otherwise moved one to the west edge; this
costs about 23 ps of insertion.
