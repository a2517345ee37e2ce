==================================================================
r16. Via stacks and M8 lines at the capture SRAMs (release 2.1)
==================================================================

Run r16 is the trial of the release 2.1 grid below M9 that the Falcon-FOE
architecture asks for in section 12.5 before the rest of the power work.
Release 2.0 signs off with a static drop of 2.448% on VDD at the supply pins
of bank A0's SRAM, against the 2.1 goal of at most 2.40% (``ir_drop_pct``).
The M9 straps, pins and every M8-to-M9 via of 2.0 are frozen, so the margin
had to come from M8 and the stacks below it. The grid stage of the level is
``grade/2.1/power_grid.tcl``, which runs the 1.0 grid of
``flow/power_grid.tcl`` unchanged and then adds the shapes described in
section 2 to the database it wrote. Three trials ran on copies of the
level's baseline layout (``build/falcon_foe_1250_lp``, identical to 2.0).
The last one gives 2.004% on the worst rail, now VSS, and 1.781% on VDD,
with the frozen check and the router clean.

1. Cause
========

The sign-off's solver takes each SRAM's current at the middle of every
supply pin shape, so each of bank A0's 28 VDD pins on M4 (0.096 um wide,
16.6 um long) draws about 0.17 mA at x 18.52 um. The pins reach M9 only
through the 1.0 stacks (2 cuts, 1 on V5) at the seven VDD straps of M9 over
the macro. Only the strap at x 10.26 um, at the macro's west edge, carries a
feed point (10.26, 90.0). The M8 straps over the macro are cut at the pads of
the SRAM stacks, and the grid builder then removes every piece that touches
no M9 strap of its net (PDN-0200, 512 pieces over the die). The VDD strap at
y 89.91 um, for example, is missing between x 12.7 and 26.7 um. Each piece
left over the bank reaches a single M9 strap, so the other six VDD straps
are tied to the feed strap only by M8 outside the bank, 22 um apart, and by
the SRAM's own M4 pins.

The table below gives the current through the M4-to-M5 vias of bank A0 by
the x of the stacks, from the sign-off's current file of the control run
(section 3), as the sum over both directions. The stacks under the feed
strap carry 62% of it. In trial 1 the new stacks between these carry another
1.09 mA.

=============================  =========  ========  ========  ========  ========  ========  ========
Stacks at x (um)               10.4       13.0      15.7      18.4      21.1      23.8      26.5
=============================  =========  ========  ========  ========  ========  ========  ========
Control, 1.0 grid (mA)         3.67       0.47      0.47      0.48      0.12      0.10      0.60
Trial 1, A0 lined (mA)         1.54       0.63      0.46      0.87      0.31      0.09      0.03
=============================  =========  ========  ========  ========  ========  ========  ========

With the sign-off's resistances (M4 0.487 ohm/sq, M8 and M9 0.401 ohm/sq,
11.8 ohm a cut on V4 and V5, 8.2 ohm on V6 and V7, 6.3 ohm on V8), about
5 mV of the 17.1 mV are lost on the M9 strap between the feed point and the
bank's middle, about 4 mV in the edge stack of each pin row (29 ohm) and
about 6 mV along 8.1 um of the M4 pin to the solver's node.

2. Change
=========

For each SRAM of ``PDN_LP_MACROS`` the grid stage adds three kinds of shape
on the net ``PDN_LP_NET``:

* an M8 line along each supply pin row, over the row's stack pads, where it
  clears every shape of the other net by ``PDN_M8_SPACING``. It joins the
  stacks of the row under M8, so every M9 strap over the macro is tied to
  the feed strap through the 1.0 M8-to-M9 vias of the SRAM stacks;
* on each lined row, ``PDN_LP_STACKS`` new stacks from M4 to M8 between two
  stacks of the 1.0 grid. Each is a copy of the 1.0 stack nearest the
  macro's centre without its via to M9, moved by whole tracks of M5 and M7
  (0.192 um);
* a piece of M8 in each gap of a broken strap of the net over the macro,
  where the gap clears the other net.

A shape is not added where it would leave a gap narrower than the clearance
to a wire of its own net, or an edge less than the M8 minimum step (0.04 um)
from that of a shape it overlaps, unless a larger wire covers one of the
two. No shape is drawn on M9 and no via to M9 is added. The settings below
are those of trial 3.

==================  ========================  ==========================================================
Setting             Value                     Reason
==================  ========================  ==========================================================
PDN_LP_MACROS       ``u_capture.u_bank_*``    the six capture banks, which lay within 0.1 points of each
                                              other once A0 was lined (trial 1), while the replica and
                                              metric SRAMs stood at 1.81% and 1.08%
PDN_LP_NET          ``VDD``                   the rail over the goal (VSS stood at 2.02%), and lines of
                                              both nets would compete for the same M8 tracks
PDN_LP_M8_WIDTH     0.2 (um)                  the width of the M8 straps, so that a line merged with a
                                              strap that overlaps it stays below 0.5 um, where the M8
                                              spacing becomes 0.5 um
PDN_LP_STACKS       1                         one stack midway between two 1.0 stacks halves the M4 run,
                                              and it sits 0.384 um from the VSS stacks of the rows
                                              beside it, as the 1.0 stacks do
==================  ========================  ==========================================================

The cut counts are those of the 1.0 stack (``PDN_STACK_CUTS`` = 2, one cut
on V5 by the kit's M6_M5 via rule), so they have no setting of their own.
The stage prints one line for each macro, for example::

    supply: u_capture.u_bank_a0.u_macro: 8 M8 strap gaps joined, 12 of 28 VDD pin rows lined on M8, 69 stacks M4 to M8 added, 3 refused
    supply: u_capture.u_bank_b1.u_macro: 12 M8 strap gaps joined, 10 of 28 VDD pin rows lined on M8, 60 stacks M4 to M8 added, 0 refused

In trial 3 the six banks got 64 lines, 51 joined gaps and 375 stacks
(1,500 vias and 750 pads). The three stacks refused on each bank of column
A lie at x 11.64 um, where their M8 pad would end 10 nm from a VDD strap.
The floorplan check passes on the trial's placed layout: on M3 to M7 only
stacks, 135,095 vias and 72,584 pads of at most 1.0 um (133,595 and 71,834
in the control).

3. Trials
=========

Every trial ran the level's flow from the floorplan to the GDS at 4 threads
(``NUM_CORES=4 BACKEND_THREADS=4``), from a copy of the checkout taken
before the level's synthesis, placement and clock-tree settings were added,
so that the grid stage is the only change against the baseline. At 4
threads the placement and the clock tree differ from the baseline's (404
clock buffers against 475, 41.73 mW against 43.16 mW), so a control run of
the unchanged 1.0 grid at 4 threads is the reference of each trial. Its
worst drop is within 0.01 points of the baseline's, because the drop at the
banks comes mostly from the SRAMs' fixed 2.95 mW.

* Trial 1 lined bank A0 only. Its own drop fell by 4.2 mV and that of A1 by
  2.1 mV, and the worst VDD node moved to bank B1.
* Trial 2 lined all six banks. The router left 80 Min Step markers on M8,
  where a VDD stack pad ended 22 to 34 nm beyond a joined strap (y 82.45 um
  at bank A1 and y 44.43 um at bank B2) or 28 nm beyond the west end of a
  line (column B). The sign-off's drc passed it, since its sampled windows
  missed them. The trial was rejected.
* Trial 3 is trial 2 with the minimum-step rule of section 2 and each line
  extended over the whole pads of its end stacks.

The table gives the sign-off figures (``--only ir,power,grid,frozen,drc``)
of each run. Router markers are the flow's own count after detailed
routing.

=========================  ==============  ==============  ==============  ==============  ==============
Figure                     Baseline (2.0)  Control         Trial 1         Trial 2         Trial 3
=========================  ==============  ==============  ==============  ==============  ==============
Grid                       1.0             1.0             A0 lined        six banks       six banks
Power (mW)                 43.16           41.73           41.74           41.72           41.72
Drop VDD                   2.448%          2.438%          2.139%          1.779%          1.781%
                           17.1 mV, A0     17.1 mV, A0     15.0 mV, B1     12.5 mV, B1     12.5 mV, B1
Drop VSS                   2.019%          2.004%          2.004%          2.004%          2.004%
                           14.1 mV, A1     14.0 mV, A1     14.0 mV, A1     14.0 mV, A1     14.0 mV, A1
``ir_drop_pct``            2.448%          2.438%          2.139%          2.004%          2.004%
Frozen (pins, order,       not judged      pass            pass            pass            pass
outline, M9)
Grid check                 pass            pass            pass            pass            pass
Router markers             0               0               0               80              0
Sign-off drc               pass            pass            pass            pass            pass
=========================  ==============  ==============  ==============  ==============  ==============

The worst nodes lie at the macros' centres: A0 (18.52, 95.568), A1 (18.52,
72.48) and B1 (59.24, 72.864). The frozen check of the baseline stops with
"frozen.start is the final layout itself", since that layout is the 2.0
one. The next table gives the VDD drop of each SRAM in mV.

=================  ========  ========  ========  ========
SRAM               Baseline  Control   Trial 1   Trial 3
=================  ========  ========  ========  ========
bank A0            17.14     17.06     12.88     11.43
bank A1            16.91     16.82     14.73     12.01
bank A2            15.13     15.02     14.02     11.05
bank B0            14.79     15.00     14.43     11.79
bank B1            15.36     15.50     14.97     12.46
bank B2            13.42     13.43     13.07     10.77
replica            12.76     12.67     12.19     10.85
metric             8.29      7.56      7.54      7.43
=================  ========  ========  ========  ========

The worst standard cell on VDD went from 15.6 mV in the control (a clock
buffer at (48.28, 95.85) in the channel between the bank columns) to
14.1 mV in trial 1 and 12.0 mV in trial 3, since the lines also feed the
channel from the feed straps under the banks. The flow's own timing
after the ECO stage stayed positive in every run (setup at SS +13.0 ps in
trial 3 and +19.7 ps in the control, hold at FF +6.15 ps and +7.10 ps).

The drop maps before (baseline) and after (trial 3) are
``runs/ir_drop_stack_before.png`` and ``runs/ir_drop_stack_after.png``. Each
map takes its colour scale from its own worst drop, 0 to 18 mV before and 0
to 15 mV after.

4. DRC over the banks
=====================

The sign-off's drc runs the kit's deck on 38 of the die's 187 windows of
10 um, drawn with a weight on signal wires, and none of them lay over the
bank columns in any run. The same deck (``so_lp_drop3/drc/deck.drc``) was
therefore run on two cuts of the GDS of trial 3 and of the control, x 7.5 to
30 um and x 48 to 70.5 um, each from y 36 um to the top. No marker of a rule
outside the kit's stock classes lies inside a cut. The GCUT.AUX.1 and
V1.M2.EN.2 markers of both layouts lie within 0.1 um of a cut's edge, where
cells and wires are cut. Against the control, trial 3 adds 361 markers of
V5.M6.AUX.2 and 750 of V7.M8.AUX.2, about one for each new cut as the cuts
of the 1.0 stacks have, and 123 of M8.S.6, and has 896 fewer of M8.W.2.
These are stock classes, which the sign-off does not judge.

5. Commands and folders
=======================

Each trial ran as below, with the settings of section 2 in the environment::

    rsync -a --delete --exclude src --exclude checks build/falcon_foe_1250_lp/ build/lp_drop3/
    rm -f build/lp_drop3/stamps/power_grid.hash
    make GRADE=1250 GRADE_RELEASE=2.1 LP_BUILD_DIR=build/lp_drop3 \
        STAGE_SCRIPT_power_grid=grade/2.1/power_grid.tcl NUM_CORES=4 BACKEND_THREADS=4 \
        -o build/lp_drop3/synth/falcon_foe.v final gds
    signoff run signoff/falcon_foe_1250_lp.toml -D layout=build/lp_drop3 -j 4 \
        --only ir,power,grid,frozen,drc --out build/work/drop/so_lp_drop3
    $PYTHON_EXE scripts/drop_map.py --signoff build/work/drop/so_lp_drop3 \
        --layout build/lp_drop3/final.def --image build/lp_drop3/reports/ir_drop.png

The ``-o`` keeps synthesis from running again, since ``NUM_CORES`` is part
of its stamp. The drop map needs the power check in the sign-off's report,
hence ``power`` in ``--only``. ``make drop-map`` cannot take another
sign-off folder in the level's make, because ``grade/2.1/config.mk``
overrides ``SIGNOFF_RESULTS``, so the script ran directly. The table lists
the folders, all under ``build/``.

===========  ====================  ==========================
Run          Layout                Sign-off
===========  ====================  ==========================
Baseline     ``lp_drop0``          ``work/drop/so_lp_drop0``
Control      ``lp_drop0c``         ``work/drop/so_lp_drop0c``
Trial 1      ``lp_drop1``          ``work/drop/so_lp_drop1``
Trial 2      ``lp_drop2``          ``work/drop/so_lp_drop2``
Trial 3      ``lp_drop3``          ``work/drop/so_lp_drop3``
===========  ====================  ==========================

``lp_drop0`` is a copy of the baseline with its GDS streamed. Its
``final.def`` equals that of ``build/falcon_foe_1250_lp``. The DRC cuts and
their reports are in ``build/work/drop/drc_a0``. The flow took about 2
minutes a trial and each sign-off about 9 minutes.

6. Not tried and not checked
============================

* Lines and stacks on VSS, now the worst rail (2.004% at bank A1), and on
  the replica and metric SRAMs.
* Wider lines on the rows with room for them, more than one stack between
  two 1.0 stacks, and a second cut on V5.
* The sign-off's routing, antenna, lvs and timing groups on the trials. The
  router's markers and timing are the flow's own figures.
* The stamp of the grid stage hashes neither ``grade/2.1/power_grid.tcl``
  nor the ``PDN_LP_`` settings, so each trial deleted it. The level's
  settings must add both before the stage is used in the level's build.
* The drop at an SRAM rests on the solver's model, which takes the macro's
  current at the middle of each supply pin, and on Liberty power plus
  2.95 mW a macro. The figures are estimates.
