=========================================
r15. Power split of the routed 2.0 layout
=========================================

Run r15 split the power of the routed 2.0 layout (``build/falcon_foe_1250``,
``final.v`` and ``final.def``, the layout of runs r13 and r14) by unit and by
group, before any change for release 2.1. It was made by one command::

    make grade-power-split

The target runs the project's power-ratio check again with two additions:
the whole ``workload`` run as a fourth window, and a per-instance report and
the capacitance of every net in each window. ``scripts/power_split.py`` then
sums the reports. The tables are in ``build/falcon_foe_1250/checks/power_split.txt``,
the reports and session logs in ``build/falcon_foe_1250/checks/power_split/``.
The run took 10 minutes 20 seconds on 3 threads, on a machine shared with
other runs. Activity is that of the gate-level bench at 0.8 ns from a
random start (seed 1), at the typical corner.

1. Windows
==========

The four windows are listed below. The workload window is the whole run,
from time 0 to the bench's end at the rising edge after cycle 41,124.

============  ========  ===========  ===========
Window        Run       From (ns)    To (ns)
============  ========  ===========  ===========
Acquisition   workload  3,057        26,032
Tracking      workload  31,777       32,727
Idle          idle      27,407       29,247
Workload      workload  0            32,899.6
============  ========  ===========  ===========

2. How the power is split
=========================

The clock network is traced from ``core_clk`` and ``axi_aclk`` through
buffers and clock gates to the flops and SRAMs. Every clock pin of the
netlist must be reached, or the split fails. The groups are:

* flops behind any clock gate (6,788) and free-running flops (160), as the
  gated-flop check counts them;
* the clock trunk, the 52 buffers of ``core_clk`` and 32 of ``axi_aclk``
  ahead of every gate;
* the clock tree behind the root gates (198 buffers) and behind the other
  gates (23 buffers);
* the 14 root gates of ``CTS_ROOT_GATES``, the 18 other gates of the RTL
  wrappers and the 851 gates that synthesis added;
* the clock wire, the share of each clock net's switching power that its
  wire capacitance takes, the rest being the sinks' pins;
* the combinational cells and the eight SRAMs.

A clock cell belongs to the unit of every flop and SRAM that it clocks, or
to the shared clock where these lie in more than one unit. Any other cell
belongs to its named unit, or else to the unit of the named cells that its
outputs reach, by majority. The sum of the parts equals the session's total
within 0.0017% in every window, and the split fails beyond 0.1%. It also
fails on an unparsed line, a missing report or session figure, an instance
that is in neither the netlist nor the fill and tap cells, and a netlist
instance without power. Each of these was seen to fail once on a damaged
copy of the reports.

3. The power check counts no wire
=================================

The power session (``scripts/power_report.tcl``) extracts the layout, but
``extract_parasitics`` alone does not hand the wire to the timer. The
check's figures therefore count the pins' capacitance only, and every net
showed a wire capacitance of zero in the first attempt of this run. For the
split the session now writes the extracted parasitics as SPEF, reads them
back, reads the activity again and reports the power a second time. The
check's own figures are unchanged.

The table compares the totals in mW with those of the Falcon-FOE
architecture, section 12.2, which were taken from the hand-off power
report. That report's windows are the power check's, and its workload row
is the IR session's, which counts the wire.

============  ==============  ================  ================
Window        Section 12.2    Split, pins only  Split, with wire
============  ==============  ================  ================
Acquisition   23.13           23.13             25.21
Tracking      7.81            7.81              8.29
Idle          2.15            2.15              2.24
Workload      19.73           17.97             19.52
============  ==============  ================  ================

Without the wire, the windows agree with section 12.2 group by group,
within 0.01 mW. The workload row of section 12.2 counts the wire, and the
split's 19.52 mW lies 0.21 mW (1.1%) below it. That remainder was not
traced. The IR session runs in another tool session and annotates the dump
by net, where this one annotates it by cell pin. With the wire, the
tracking ratio would be 32.89% and the idle ratio 4.81%, against 33.77%
and 4.83%.

4. By group
===========

The table gives each group in mW with the wire counted. A clock row holds
its cells' internal power, leakage and switching into the pins that they
drive.

=============================  ===========  ========  ======  ========
Group                          Acquisition  Tracking  Idle    Workload
=============================  ===========  ========  ======  ========
Flops, gated                   7.500        1.190     0.023   5.507
Flops, free-running            0.194        0.195     0.196   0.192
Combinational                  9.119        1.642     0.119   6.666
Clock trunk, ``core_clk``      0.560        0.560     0.560   0.560
Clock trunk, ``axi_aclk``      0.183        0.183     0.183   0.183
Clock tree behind root gates   2.688        0.461     0.002   1.959
Clock tree behind other gates  0.010        0.019     0.000   0.011
Clock gates, root              0.034        0.012     0.007   0.029
Clock gates, RTL wrappers      0.013        0.014     0.011   0.013
Clock gates, synthesis         1.811        0.260     0.025   1.378
Clock wire                     0.764        0.181     0.089   0.577
SRAMs (Liberty)                2.335        3.576     1.031   2.445
Total                          25.211       8.292     2.244   19.519
Leakage, in the rows above     1.141        1.170     1.181   1.135
=============================  ===========  ========  ======  ========

The clock network draws 6.06 mW in acquisition, 1.69 mW in tracking and
0.88 mW in idle. Its switching with the wire is that of the pins alone
scaled by each net's capacitance, exactly, and the trunk's switching gives
1.250 GHz on ``core_clk`` and 0.625 GHz on ``axi_aclk``.

5. By unit
==========

The table gives each unit in mW with the wire counted, with its clock
subtree. The shared clock is the part of the trunk that clocks more than
one unit.

============  ===========  ========  ======
Unit          Acquisition  Tracking  Idle
============  ===========  ========  ======
Lanes         20.075       2.134     0.134
Metric        1.108        0.032     0.030
Broadcast     0.563        0.487     0.002
Capture       0.263        0.667     0.241
Refinement    0.025        0.594     0.022
Shared clock  0.349        0.349     0.349
Sequencer     0.217        0.224     0.216
Registers     0.190        0.190     0.190
Other         0.064        0.017     0.007
Resets        0.022        0.022     0.021
SRAMs         2.335        3.576     1.031
============  ===========  ========  ======

Lane 0 draws 1.91 mW of the lanes' 2.13 mW in tracking, and each other
lane between 0.014 and 0.072 mW. The lanes take 87.8% of the acquisition
cell power and 45.2% of the tracking cell power.

6. What the split shows
=======================

Of the 4.72 mW of cell power in tracking, lane 0 draws 1.91 mW, capture,
refinement and broadcast 1.75 mW, the trunk with its wire about 0.83 mW and
the sequencer and registers 0.41 mW, so the tracking-side saving of section
12.4 has to come from these. The trunk ahead of the root gates draws
0.74 mW in every window, and the tree behind the root gates and the gates
that synthesis added draw 4.5 mW in acquisition but only 0.72 mW in tracking and 0.03 mW
in idle. The 160 free-running flops draw 0.195 mW in every window (9% of
idle), almost all of it at their clock pins. The ``axi_aclk`` trunk spends
32 buffers and 0.18 mW on 292 flops, with a depth that balances its
insertion against ``core_clk`` for the crossings. A saving inside every
lane cuts acquisition about ten times as much as tracking. The clock wire
(0.76 mW in acquisition) and every data wire are invisible to the power
check as it stands.

7. Not checked
==============

The second report of the session was run on the routed layout only, not on
a placed one with estimated wire. Unnamed cells go to the unit that they
reach most, so repair buffers on the broadcast fan-out count in the lane
that they mostly drive (lane 7 gets about 0.05 mW of them in tracking). The
SRAM figures are their typical Liberty power, an estimate. The sign-off's
own power figure was not split, and whether it counts the wire exactly as
this session does was not examined.
