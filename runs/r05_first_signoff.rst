===========================
r05. First whole sign-off
===========================

The sign-off command ran whole on the layout of r04 (commit e27e3a4, with the
sign-off configuration as it stood) in 16 minutes on 8 cores. Twenty-five
checks passed, among them bench, gatesim, coverage, mutants, equiv, rtl,
slack in both modes at SS and FF, clocks, electrical, routing, drc and lvs.
Four failed::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 10 unread inputs not listed under [[allow]] ...
    FAIL  crossings    4 of 5 items passed
          fail other/core_rst_n: axi_aresetn: matches no crossing that an
          earlier entry has not taken
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 2.7253 % (at most 2.5), 19.1 mV at clkbuf_5_3__f_core_clk (7.56, 89.1)
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for falcon_foe

1. Causes and fixes
===================

The unread inputs are address bits 1 and 0 and the protection types of the
AXI4-Lite port, which the specification ignores, so they are now listed with
that reason. In shift mode ``test_mode`` holds the AXI synchronizer's
asynchronous clear inactive, so ``axi_aresetn`` reaches no flop there and the
shift-mode entry no longer names it.

The worst drop lay at a clock buffer in the north-west of the die, 25 um from
the nearest of the six feed points, which all lay between x = 26 and 118 um
on a die 160 um wide. The feed points now stand on every fourth M9 strap of
each net (a pitch of 43.2 um) and every 36 um along it, 12 a net.

The record check needs a run with ``--record``, which the next whole run
makes.

2. Before and after
===================

The checks were run again alone (``--only structure,crossings,power,ir``).

==========  =========================  ==============
Check       r05                        After the fix
==========  =========================  ==============
structure   10 unread inputs unlisted  pass
crossings   1 entry matches nothing    pass
power       36.812 mW                  36.812 mW
ir          VSS 2.73%                  pass, 1.66%
==========  =========================  ==============

The mutant check passed its bars but left four survivors (in the sequencer,
the metric abort, a lane's product valid flag and the zoom start). The
testbench now catches the metric abort (r06).
