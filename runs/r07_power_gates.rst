========================================================
r07. Leaf gates and operand isolation for tracking power
========================================================

Run r06 passed the whole sign-off, but the project's power check put
tracking power at 35.95% of acquisition power, above the specification's
35%. This record covers the cause, the RTL change that the report called
for, and the clean rebuild and whole sign-off that followed (commit
26f4bef, ``make signoff``, 17 minutes on 8 cores).

1. Cause
========

The power check was run with per-instance reports, and
``scripts/power_split.py`` summed them by unit (mW, typical corner, routed
layout). A logic cell that synthesis named after no unit counts to the unit
whose registers its outputs reach.

=========================  ========  ========  ===========  ===========  ======  ======
Part                       Tracking  Tracking  Acquisition  Acquisition  Idle    Idle
                           r06       r07       r06          r07          r06     r07
=========================  ========  ========  ===========  ===========  ======  ======
SRAMs                      3.194     3.194     2.138        2.138        1.031   1.031
Clock buffers and gates    1.255     1.159     4.370        4.258        0.647   0.578
Lanes                      1.277     1.257     12.063       12.030       0.065   0.063
Capture                    0.405     0.324     0.135        0.051        0.126   0.042
Broadcast                  0.196     0.195     0.228        0.227        0.001   0.001
Metric                     0.019     0.020     0.343        0.346        0.014   0.016
Refinement                 0.399     0.332     0.096        0.021        0.015   0.020
Sequencer                  0.167     0.077     0.165        0.078        0.165   0.076
Registers                  0.167     0.054     0.167        0.054        0.167   0.054
Resets                     0.008     0.008     0.008        0.008        0.008   0.008
Other                      0.000     0.002     0.006        0.009        0.000   0.000
Total                      7.088     6.622     19.718       19.220       2.240   1.889
=========================  ========  ========  ===========  ===========  ======  ======

The SRAMs' share is fixed by the architecture: a tracking window writes a
block into three bank SRAMs (128 accesses each), reads 127 replica words
and reads the block back (128 accesses each), and the SRAMs' leakage is the
same in every window. Of the rest, two causes weighed on tracking more than
on acquisition:

* 460 flops were clocked every cycle in every window (0.45 mW), of which
  the sequencer's, the AXI registers' and capture's replica word-0 copies
  were most. Synthesis gates no enable that comes from the other clock,
  passes the asynchronous clear of the AXI reset synchronizer, or is late
  (its note SEQ-011 listed 82 such bits, besides registers that it did not
  take as gating candidates at all).
* The refinement unit's four segment subtractors read lane 0's running sums
  directly, so they toggled on every cycle of a pass although their result
  is taken only in the 16 sample cycles.

A power saved in every window helps the ratio only by 65% of its size, and
one saved in every lane makes it worse, since acquisition runs ten lanes.

2. Change
=========

Leaf gates in the RTL (``foe_clock_gate``, test enable on ``scan_en``) now
clock the two replica word-0 copies, the pass settings, the copy of the
tracking magnitude, the AXI settings and each of the five event counters
only when they change; a gate whose registers have a reset opens in reset.
The refinement unit forces the sampled sums to zero outside sample cycles,
with kept wires so that synthesis does not fold the masks away. No result
changes: the bench passed all eleven runs, and the placed netlist is
equivalent to the RTL.

The floorplan had sized the core from each netlist's area, so the new
netlist (8 um2 larger) moved the frozen outline to 156.17 um. The outline is
now given as the frozen 2,890 sites by 386 rows, and the netlist fills it to
54.04%.

3. Figures
==========

==============================  ============  ============
Figure                          r06           r07
==============================  ============  ============
Tracking power / acquisition    35.95%        34.45%
Idle cell power / acquisition   6.13%         4.46%
Flops behind clock gates        93.25%        97.71%
Acquisition power (mW)          19.72         19.22
Tracking power (mW)             7.09          6.62
Setup slack, worst (ps)         +22.9         +18.2
Hold slack, worst (ps)          +3.8          +8.1
Synthesis cells                 38,781        38,732
SLVT share                      7.48%         8.13%
Clock skew, worst (ps)          30.5          26.2
Mutants caught, all / control   28/30, 19/20  27/30, 19/20
Sign-off                        PASS          PASS
==============================  ============  ============

The whole sign-off passed (``r07_signoff_excerpt.txt``), and so did every
own check, the clock report and the floorplan check. The mutant check drew
a new set after the RTL change. Its one new survivor holds the test enable
of event counter 3's leaf gate at 1: the gate then stays open, and the
counter adds zero in the cycles without an event, so no port changes. The
other three survivors are those of r06.

The per-unit table of section 1 comes from ``scripts/power_split.py`` (``make
power-split``) on the final netlist and per-instance power reports of each
run's layout; its totals equal the power check's. The r06 layout was rebuilt
from commit f2b7ae8 for it, and gave the same power figures as r06.
