===================================
r14. Release run 2.0 (1,250 MHz)
===================================

Run r14 is the release run of Falcon-FOE 2.0, the 1,250 MHz grade. It
rebuilt commit 419eb11 in a clean clone with ``make signoff
SIGNOFF_OPTIONS="-j 8"``, which builds release 1.0 to GDS, the 1.1 ECO on
the 1.0 ``final.odb``, the 1.2 ECO on the 1.1 ``final.odb`` and the grade
from its own RTL, each with its views and reports, runs the whole sign-off
of each configuration and every own check of each layout. It then ran
``signoff run signoff/falcon_foe_1250.toml -j 8 --release`` on the same
build. The grade's figures of ``runs/signoff.csv`` were written by
``--record`` in run r13 on commit 2557fad, whose layout the release run
rebuilt. ``make signoff`` took 92 minutes on 8 cores and the
release run 14 minutes.

1. What the grade is
====================

The grade runs the 1.2 RTL at 0.800 ns on ``core_clk`` and 1.600 ns on
``axi_clk``. Run r12 (``runs/r12_trial_1250.rst``) placed the unchanged
1.2 RTL at that clock and found 37 failing endpoints (-60.5 ps), which
the repair after the clock tree closed, so the grade has no RTL change and
the cycle counts of 1.2. Its flow is that of 1.0 with three steps of its
own: the signal pins moved back onto their 1.0 shapes after the floorplan,
the 46 spare groups of 1.1 placed after the tree, and every SLVT data cell
with at least 100 ps of setup slack returned to LVT. The AXI chain's scan
ports are timed against ``axi_clk``.

2. Results
==========

Every sign-off gave SIGNOFF PASS: release 1.0 with 30 checks passed, 1.1
with 31, 1.2 with 31 and the grade with 31 (frozen, goals and record among
them), and the release run's report holds ``"release": true`` with nothing
left out (``r14_signoff_excerpt.txt``). The frozen check of the grade shows
0 changes on pins, pin order, outline and M9 against the routed 1.2
layout. The rebuilt final DEFs of 1.0, 1.1 and 1.2 equal those of r11, the
grade's equals that of r13 (record: 23 of 23), and the committed
``views/2.0`` equal the rebuilt views. ``make signoff`` ended with status 0:
every own check, view check, report, picture and drop map passed on all
four layouts, and ``make eco12-old-rtl`` failed on the 1.1 RTL as it must.

CI (``.ci/run``) on a clean clone of 331e2c3 with an empty HOME printed
"11 passed, 0 failed" in 9.5 minutes, with the grade's bench, coverage and
mutants, flow through placement, equivalence and early sign-off as its four
new steps.

3. Figures
==========

The table below gives the grade's figures in this run beside those of 1.2
in run r11.

==========================================  ================  ==============  ===============
Figure                                      Limit             1.2 (r11)       2.0 (r14)
==========================================  ================  ==============  ===============
Setup slack at SS (ps)                      0                 +32.2           +20.0
Hold slack at FF (ps)                       0                 +9.5            +7.7
Crossing skew tolerated, late / early (ps)  80                103.8 / 99.4    100.0 / 107.6
Insertion ``core_clk`` / ``axi_clk`` (ps)   350 / 420         236.1 / 232.0   220.8 / 233.2
Skew, ``core_clk`` (ps)                     80                28.1            22.7
SLVT share (%)                              28                5.62            11.69
Flops behind clock gates (%)                92                97.70           97.70
Tracking / acquisition power (%)            35                34.33           33.77
Idle / acquisition power (%)                15                4.42            4.83
Power, sign-off workload (mW)                                 36.41           43.16
Static drop, VDD / VSS (%)                  2.5               2.03 / 1.66     2.45 / 2.02
Acquisition at ten lanes (cycles)           28,840            28,718          28,718
Tracking latency (cycles)                   1,100             1,057           1,057
Cells, synthesized / placed                 86,000            38,716          39,159 / 47,237
==========================================  ================  ==============  ===============

The 1.2 power and drop take each SRAM at 2.5 mW, those of 2.0 at 2.95 mW.
The decisive setup path is the phase accumulator into the table index of
lane 4 (``frequency[0]`` to ``sine_index[3]``, +20.0 ps), the one that
failed first in the trial, and the decisive hold path is the result chain
from lane 5 into lane 4 (``chain_out[29]``, +7.7 ps at FF). The worst drop
is at the VDD pins of bank A0's SRAM (17.1 mV), in the north-west between
the feed points, as the drop map ``runs/ir_drop_2_0.png`` shows.

4. Not checked
==============

As in r11, the SRAM views are typical only and have no layout, current
density is not judged, and DRC and LVS see the SRAMs as black boxes. No
fault entry is listed, so the ``faults`` check had nothing to plant. The
grade's drop leaves 0.05 points on VDD, and no M8 reinforcement over the
capture banks was tried. The Vt recovery threshold of 100 ps was chosen,
not swept, and the SLVT cells left with 50 to 100 ps of slack were not
tried in LVT.
