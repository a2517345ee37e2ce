===============================================================
r08. Supply grid on M8 and M9, idle-lane operands, sign-off
===============================================================

Run r07 signed the block off with VDD and VSS straps on M7, a signal layer,
although the requirements put power on M8 and M9 only. This record covers
the new grid and its trials, the idle-lane operand check, the work on the
four surviving mutants, the placement against the plan's regions, and the
whole sign-off that followed (commit 03985f0, ``make signoff
SIGNOFF_OPTIONS="-j 8 --record"`` in a clean clone, 30 minutes on 8 cores).

1. Supply grid
==============

The r07 grid joined the rails to 0.288 um M7 straps every 5.4 um, because
the grid builder joins a rail only to a strap that crosses it and M8 runs
parallel to the rails. The floorplan check passed it, since it asked only
that M8 and M9 carry supply. M9 runs vertically in this kit, so the new grid
puts its straps across the rails and drops a via stack at each crossing of a
rail and an M9 strap of its net. The stacks are two cuts wide with
minimum-width pads on M3 to M8, and each takes about one track of a layer at
a rail. Thin M8 straps (0.2 um) lie on every other rail of their own net,
where they clear the stacks of the other net. The grid builder stops on the
gaps between M8 straps when M8 is in the grid that reaches the rails
(PDN-0179), so M8 goes in a second pass without trimming. The chip grid's
VSS feed points in the sign-off configuration moved onto the new straps.

Two grids were tried on the r07 netlist before the sign-off run, each with a
partial sign-off (grid, routing, power, ir, drc, lvs and timing groups). The
table below sets them against r07.

===========================  ==============  ===============  ===============
Figure                       r07, M7 straps  Trial 1: M9 0.8  Trial 2: M9 0.6
                                             um every 5.4 um  um every 2.7 um
===========================  ==============  ===============  ===============
Static drop VDD              1.60%, 11.2 mV  1.97%, 13.8 mV   2.03%, 14.2 mV
Static drop VSS              1.37%, 9.6 mV   2.06%, 14.4 mV   1.66%, 11.6 mV
Global-route overflow        23              5                8
Router markers               0               0                0
Setup slack (ps)             +18.2           +19.4            +29.1
Hold slack (ps)              +8.1            +8.1             +7.3
DRC                          clean           73 M7.W.2        clean
===========================  ==============  ===============  ===============

In trial 1 the worst drop sat at clock buffers, where one rail segment of
5.4 um carries a large current into single-cut stacks, and the SRAM stacks
of three cuts gave M7 pads of 0.71 um, above the deck's 0.64 um
(M7.W.2). Trial 2 halves the M9 pitch, so that a stack feeds each rail every
2.7 um, and holds the SRAM stacks to two cuts. Its worst VDD drop moves to
the M4 supply pins of bank A0, where the M8 straps break over the SRAM
stacks. Trial 2 is the grid of this run, and it meets the 2.5% budget on
both rails.

The floorplan check now fails on a supply wire on M3 to M7 longer than a
landing pad of 1 um, on a supply via with a larger pad, and on a supply pin
shape off M9. On the r07 placement it reports the lines below, and its
self-test fails it on a DEF with one M5 strap added.

::

    FAIL placed: pin supply pin VDD on M8
    FAIL placed: pin supply pin VSS on M8
    FAIL placed: 58 supply wires on M7 are longer than a landing pad (1.0 um), up to 104.54 um
    FAIL placed: supply vias with pads over 1.0 um: via7_8_288_1600_21_4_78_78 on M7
    FLOORPLAN CHECK FAIL: 4 faults

On this run's layout it reports ``on M3 to M7 only stacks, 133595 vias and
71834 pads of at most 1.0 um``.

2. Idle-lane operands
=====================

The new own check ``idle_operands`` records the operand, table and product
registers of every lane (152 a lane) in the gate-level workload and idle
runs. It counts their toggles where lanes are idle: the last coarse pass
and the last zoom pass (lanes 6 to 9, beyond hypothesis 255 and zoom index
15), the tracking window (lanes 1 to 9) and the idle window (all lanes).
Only the two acquisition windows test the operand enables, since in
tracking and idle the lane gates are closed as well. This run gave 0
toggles on 1,520 registers in 4 windows. With the enables of lane 9's
operand gates tied on, the self-test gives 17,472 toggles and fails.

3. Surviving mutants
====================

The mutant check leaves the four survivors of r07. The ``core_reset`` run
now also starts a block on the fourth and fifth core edges after the reset
release (the fourth must be ignored, the fifth taken), which the bench did
not test before, but that catches none of them. Each survivor was then
simulated against the design under the same stimulus, comparing every
output in every cycle: the 11 bench runs, a core reset swept across the
zoom start, 32 resets across a coarse pass each followed by a block and
register reads, and three seeds of random traffic with short blocks,
overwrites, enable toggles and resets in mid-block. The traces were equal
throughout, while the same comparison does show mutants that the bench
catches. The reasons are in section 2 of the design review (V-3 to V-6).
``u_sequencer.newest_valid`` has no effect at any port. It is kept, because
it gives the bank choice of the specification's section 5.1.

4. Placement against the plan's regions
=======================================

``make pictures`` colours the placed cells by unit and writes each unit's
area-weighted centroid, measured from the core's lower left corner. The
table below gives them for this run.

===========  ======  =========  ========  ======================
Unit         Cells   x (um)     y (um)    Plan's region
===========  ======  =========  ========  ======================
Capture      4,547   12.9       67.7      west, x 0 to 73 um
Broadcast    833     39.8       72.7      west side of the lanes
Lanes 0-9    25,582  80 to 146  24 to 92  x 73 to 128 um
Metric       5,925   84.7       17.1      east, x 128 to 156 um
Refinement   4,511   41.6       14.7      east, beside est pins
Sequencer    758     56.2       43.0      north band
Registers    1,599   52.3       52.0      north band
===========  ======  =========  ========  ======================

The macros, the pins and the capture unit stand where the plan puts them,
and the metric SRAM is in the south-east corner. The other units follow
wire length, since only the macros, pins and keep-outs bind global
placement. Refinement and most of the metric logic fill the free rows south
of the bank columns, the lanes shift east and form two rows instead of two
columns, and the sequencer and register file lie in the middle of the west
half, beside the capture logic and the configuration readers. Lane 0 is
still the lane nearest refinement (39.9 um against 65.3 um for lane 4). The
placement is kept as it is, because the block meets setup and hold with no
router marker and the requirements bind only the outline, the pin edges and
the layers. Region constraints were not tried.

5. Sign-off
===========

The whole sign-off gave SIGNOFF PASS (``r08_signoff_excerpt.txt``), and
every own check, the clock report, the floorplan check, the view checks and
the reports passed. The table below sets the main figures against r07.

==============================  ============  ============
Figure                          r07           r08
==============================  ============  ============
Setup slack, worst (ps)         +18.2         +29.1
Hold slack, worst (ps)          +8.1          +7.3
Static drop VDD                 1.60%         2.03%
Static drop VSS                 1.37%         1.66%
Tracking power / acquisition    34.45%        34.43%
Idle cell power / acquisition   4.46%         4.42%
Idle-lane operand toggles       not measured  0
Flops behind clock gates        97.71%        97.71%
SLVT share                      8.13%         5.81%
Clock skew, worst (ps)          26.2          26.4
Power, workload (mW)            36.30         36.29
Cell area (um2)                 6,662         6,666
Wire length (um)                248,485       247,945
Mutants caught, all / control   27/30, 19/20  27/30, 19/20
Sign-off                        PASS          PASS
==============================  ============  ============

Tracking power meets its limit by 0.57 points, and still rests on the kit's
typical-only SRAM views. The worst setup paths at SS and hold paths at FF of
each mode are listed below (slack in ns).

::

    func SS setup:
      0.0291 u_registers.cfg_gain[0]$_DFFE_PP_ -> u_refine.est_offset[23]$_DFFE_PP_
      0.0323 g_lane[4].u_lane.y_quadrature_cosine[0]$_DFFE_PP_ -> g_lane[4].u_lane.sum_yi[23]$_DFFE_PP_
      0.0326 g_lane[3].u_lane.y_quadrature_cosine[0]$_DFFE_PP_ -> g_lane[3].u_lane.sum_yi[23]$_DFFE_PP_
    func FF hold:
      0.0073 u_refine.previous_imag[0][11]$_DFFE_PP_ -> u_metric.shifted[1][21]$_DFFE_PP_
      0.0091 g_lane[4].u_lane.x_quadrature_cosine[1]$_DFFE_PP_ -> g_lane[4].u_lane.x_in_phase_cosine[11]$_DFFE_PP_
      0.0091 s_axi_wdata[4] -> u_registers.access_data[4]$_DFFE_PP_
    shift SS setup:
      0.4368 core_rst_n -> u_core_reset.synchronizer[0]$_DFF_P_
      0.9172 axi_aresetn -> _47168_/B
      8.8400 s_axi_awvalid -> u_registers.state[2]$_DFFE_PP_
    shift FF hold:
      0.0073 u_refine.previous_imag[0][11]$_DFFE_PP_ -> u_metric.shifted[1][21]$_DFFE_PP_
      0.0091 g_lane[4].u_lane.x_quadrature_cosine[1]$_DFFE_PP_ -> g_lane[4].u_lane.x_in_phase_cosine[11]$_DFFE_PP_
      0.0091 s_axi_wdata[4] -> u_registers.access_data[4]$_DFFE_PP_

The hand-off IR report (``make reports``) reads 1.86% on VDD and 1.50% on
VSS with the same feed points and the same worst nodes, at a supply current
of 52.05 mA (36.44 mW with every SRAM accessed each cycle). Its solver reads
about 1.2 mV lower than the sign-off command's, whose figure binds.

6. Not checked
==============

The SRAM views are typical only and have no layout, so power, the SRAMs'
share of the drop and every path into or out of them are estimates, and
DRC and LVS see the SRAMs as black boxes. Current density is not judged,
since the kit has no limits. The crossing report of ``make
crossing-report`` was added after this run's commit and did not run in it.
