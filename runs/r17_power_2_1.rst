========================================================
r17. Power recovery of the 1,250 MHz grade (release 2.1)
========================================================

Run r17 is the record run of release 2.1, level ``falcon_foe_1250_lp``:
``signoff run signoff/falcon_foe_1250_lp.toml -j 8 --record`` on the layout
that ``make lp-final lp-views`` built on commit e579f2c with the views of
``views/2.1``. It gave SIGNOFF PASS with 30 checks passed (antenna, levels
and faults not applicable, record written) and wrote the 2.1 rows of
``runs/signoff.csv``. This record also holds the trials that led to the level's settings, each judged on its own database in a trial
folder (``make GRADE=1250 GRADE_RELEASE=2.1 LP_BUILD_DIR=build/lp_tN final``)
by the sign-off's power check (``--only power -D layout=build/lp_tN``) and by
the project's power check with the extracted wire loaded (``make ...
check-power_ratios``). The split of run r15 gives the 2.0 starting point.

1. Control
==========

With the settings of 2.0 the level rebuilt the routed 2.0 layout exactly:
``build/falcon_foe_1250_lp/final.def`` equalled ``build/falcon_foe_1250/final.def``
byte for byte, and its sign-off power was 43.16 mW. Every trial below starts
from that control, so each saving is the change's own. The sign-off's
per-instance power of the control, at the typical corner, puts 1.031 mW of
leakage in the eight SRAMs, 0.056 mW in the 41,713 LVT cells and 0.049 mW in
the 5,524 SLVT cells.

2. Changes
==========

Tree buffers sized by load
    The sign-off's per-instance power of the control put 2.71 mW into 256
    ``BUFx12f`` tree buffers and 0.39 mW into 49 ``BUFx16f``, because the
    tree builder was given ``BUFx12f`` alone. Given ``BUFx4f``, ``BUFx6f``,
    ``BUFx8`` and ``BUFx12f``, it sized each by its load: 125 ``BUFx12f``,
    122 ``BUFx4f``, 57 ``BUFx6f`` and 14 ``BUFx8`` (trial t1). The buffers
    drew 2.69 mW in place of 3.10 mW.

Placement and repairs priced by power
    Global placement and the repairs of the clock-tree stage price the
    power of the workload's port activity, dumped from the RTL at 0.8 ns
    (``grade/2.1/global_place.tcl``, ``tools/power_hooks.tcl``). Clock wire
    fell from 13,744 to 12,855 um and the repair buffers from 0.71 to
    0.62 mW (trial t3).

Power-weighted synthesis
    Split r15 showed the 851 small clock gates of synthesis drawing 1.81 mW
    in acquisition and the tree behind the root gates 2.69 mW. Synthesis
    with a power weight and the same port activity (``tools/synth_lp.tcl``)
    gates the same 5,747 register bits with 85 gates, and the layout builds
    a tree behind each. Gate power fell from 1.56 to 0.52 mW and combinational
    power by 0.46 mW, while flops rose by 0.17 mW (trial t7). The netlist has
    40,927 cells against 39,159, every register kept under its RTL name, and
    the placed netlist was proved equal to the RTL.

Grid below M9
    Run r16. It moves power by 0.01 mW.

Three changes did not pay and were taken back. The repair's power recovery
on the routed database (trials t2 and t4) resized 1,862 cells for 0.2% of
area and then took its own trial back, 4.99 ps short of a 5 ps setup
margin; with the power price set it changed nothing. A ``BUFx12f`` root
buffer in place of ``BUFx16f`` (trial t6) saved 0.10 mW but left the flow's
hold at FF at +3.9 ps. The repair's option to give spare slack to power
(trial t5) packed the cells so that the spare groups could no longer be
placed. The repair margins stay those of 2.0 (setup 0 ps, hold 10 ps). Sign-off hold
is +7.2 ps at FF, 1.0 ps under the flow's own, so the hold margin has no
room to give, and the 5,587 hold buffers of the final layout draw only
0.19 mW. The spare placement of the final settings also needed a wider reach
(9 um, one flop 8.4 um from its grid point), written in
``grade/2.1/config.mk``.

3. Savings by window
====================

The table gives each change's database as measured by the project's power
check with the wire loaded, in mW, and the sign-off's power of the workload.
Each row includes the changes above it.

=================================  =========  ===========  ========  =======  =======  ========
Database                           Sign-off   Acquisition  Tracking  dA       dT       Tracking
                                   power                                               ratio (%)
=================================  =========  ===========  ========  =======  =======  ========
2.0 (split r15)                    43.16      25.21        8.29                        32.89
Tree buffers (t1)                  42.79      24.81        7.97      -0.40    -0.32    32.14
Power-priced placement (t3)        42.69      24.68        7.92      -0.13    -0.05    32.10
Power-weighted synthesis (t7)      41.29      22.84        7.62      -1.84    -0.30    33.36
Grid below M9, final (r17)         41.28      22.83        7.63      -0.01    +0.01    33.41
=================================  =========  ===========  ========  =======  =======  ========

Together the changes take 2.38 mW off acquisition and 0.66 mW off tracking.
With the wire, 2.0 has 0.35 x 25.21 - 8.29 = 0.53 mW of room under the 35%
tracking limit, so the bound of the architecture's section 12.4 asks for at
least 0.35 x 2.38 - 0.53 = 0.30 mW off tracking, and the level has 0.66. The
clock power of the idle window fell from 0.88 mW (2.0, split r15) to
0.54 mW, so no tree change raised it.

4. Closure
==========

The steps of the final build are listed below, slack in ps at SS for setup
and FF for hold.

================  ========  =========  =======  ========  =====  ==================================
Stage             WNS       TNS        Hold     Overflow  DRC    Note
================  ========  =========  =======  ========  =====  ==================================
Synthesis         -55 est.  n/a        n/a      n/a       n/a    40,927 cells, 85 clock gates
Global place      -38.3     -1,010.0   n/a      n/a       n/a    ideal clocks
Detailed place    -49.0     -3,608.2   n/a      n/a       n/a    ideal clocks, scan stitched
Clock tree        +6.6      0          +6.8     n/a       n/a    after repair, spares, Vt recovery
Global route      +5.1      0          +10.1    4         n/a    after repair
Detailed route    +14.0     0          +8.2     n/a       0      flow extraction
Sign-off          +19.3     0          +7.2     n/a       0      41.28 mW, drop 2.01%
================  ========  =========  =======  ========  =====  ==================================

Global routing ended with 4 tracks of overflow on 4 gcell edges, over the
adjusted capacity only and with free tracks on each, as 2.0 ended with 5.
Detailed routing was started on it and left no violation.

5. Result
=========

The sign-off run of the final layout gave the figures below beside those
of 2.0.

==========================================  ================  ============  ============
Figure                                      Limit             2.0 (r13)     2.1 (r17)
==========================================  ================  ============  ============
Power, sign-off workload (mW)               42.0 (goal)       43.16         41.28
Static drop, worse rail (%)                 2.40 (goal)       2.45 VDD      2.01 VSS
Static drop, VDD (%)                        2.5               2.45          1.77
Setup slack at SS (ps)                      0                 +20.0         +19.3
Hold slack at FF (ps)                       0                 +7.7          +7.2
Crossing skew tolerated, late / early (ps)  80                100.0/107.6   101.5/108.2
Skew, ``core_clk`` at SS (ps)               80                22.7          34.2
SLVT share (%)                              28                11.69         6.60
Flops behind clock gates (%)                92                97.70         97.60
Synthesized cells                           86,000            39,159        40,927
Supply current, hand-off report (mA)                          61.9          59.2
==========================================  ================  ============  ============

The frozen check found no change to the pins, pin order, outline or M9 of
the routed 2.0 layout. Nothing was left unchecked in the record run. The
sign-off's drc samples windows of the die, and none lay over the bank
columns, so the grid change there rests on the router's own check and on
the deck run of r16.
