=================================================
r06. Scan enable on every gate, and sign-off pass
=================================================

The own checks ran for the first time on the layout of r04 and found two
misses. This record covers their causes, the fixes, and the whole sign-off
run that followed (commit b2d24c9, 13 minutes on 8 cores).

1. Scan shift
=============

All 7,401 shifted bits came out unknown on all 16 chains. Of the 873 clock
gates, the 851 that synthesis inferred had their test enable tied low, so in
shift mode the flops behind them got no clock. The scan swap stage now wires
the test enable of every gate to ``scan_en`` and removes the tie cells left
without a load. The check then reported an inverting repair buffer in chain
14 as a break, because it knew only ``INV`` and ``BUF`` cells; it now also
follows the ``CKINV`` and ``CKBUF`` cells that repair uses. After both fixes
the shift passes with no wrong bit.

2. Tracking power
=================

The power check measures three windows of the testbench workloads on the
final netlist at the typical corner. The table below splits the tracking
and acquisition windows by unit (mW), from a per-instance power report of
the activity of that layout. Flat logic holds the gates that synthesis named
after no unit.

=========================  =========  ============
Part                       Tracking   Acquisition
=========================  =========  ============
SRAMs                      3.19       2.14
Clock buffers and gates    1.21       4.24
Lane 0                     0.52       0.58
Lanes 1 to 9               0.05       5.03
Capture                    0.24       0.13
Other named units          0.63       0.86
Flat logic and repair      1.09       6.29
Total                      6.94       19.27
=========================  =========  ============

The SRAMs take 46% of the tracking power. A tracking window holds 128 writes
to three bank SRAMs, 128 replica reads and 128 reads of three bank SRAMs in
about 1,190 cycles, while acquisition reads three SRAMs every eighth cycle.
The SRAM figures rest on typical-only views and are estimates. Offering RVT
cells to the clock-tree and routing repairs (19,182 cells took RVT) moved the
ratio from 35.85% to 35.99%, because the leakage in every window is mostly
the SRAMs' own (1.03 mW of 1.12 mW). The change was taken back, and the
ratio stays pending in ``signoff/pending`` with its figure.

3. Sign-off
===========

Every check of the sign-off command passed (``r06_signoff_excerpt.txt``)::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS falcon_foe: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The table below gives the figures before and after the fixes.

==============================  ============  ============
Figure                          r05           r06
==============================  ============  ============
Setup slack, worst (ps)         +27.4         +22.9
Hold slack, worst (ps)          +8.6          +3.8
Static IR drop                  2.73% (VSS)   pass
Scan shift, wrong bits          7,401         0
SLVT share                      7.55%         7.48%
Flops behind clock gates        93.25%        93.25%
Idle cell power / acquisition   6.21%         6.13%
Tracking power / acquisition    35.85%        35.95%
==============================  ============  ============

The mutant check caught 28 of 30 and 19 of 20. Its three survivors (the
sequencer's ``newest_valid`` stuck at 1, lane 3's product valid flag reset to
1, and ``zoom_start`` without its reset) change nothing at any port: the
first only swaps which empty bank takes a block, the second leaves junk that
the first product of every pass clears before any result is taken, and the
third can be 1 only in a reset cycle, which the metric unit ignores. No test
can catch them, and they stay listed in the README.
