..
   ======================================================================
   specification.rst
   Falcon-FOE block specification and floorplan
   ======================================================================

========================
Falcon-FOE specification
========================

---------
1. Design
---------

Falcon-FOE is the data-aided frequency-offset acquisition engine of a
coherent DSP. One instance sits between the equalizer and carrier recovery.
It is built as one flat hard macro on ASAP7 with eight SRAM macros, clocked
at 1.0625 GHz at the SS corner (0.63 V, 100 C). At the 10 lanes built it
has 38,732 standard cells after synthesis (record runs/r07). The plan
estimated about 50,000, but the lane rule of section 13 allows at most 10
lanes, and one lane measured about 2,400 cells where the plan assumed 4,500
(runs/r01). The top module and the sign-off level are both ``falcon_foe``.
Release 2.0 is a speed grade of the same design at 1.25 GHz, with a
sign-off level of its own (section 16), and release 2.1 is that grade at
lower power, with another level (section 17).

Training blocks of 1,024 symbols arrive eight symbols a cycle, as 128 beats.
The capture unit removes the known QPSK modulation and writes the block into
one bank of a ping-pong buffer. The correlator array reads the block back
one symbol a cycle and correlates it against ``LANES`` frequency hypotheses
at once, one in each lane. The metric unit turns the sums of each lane into
a 32-bit metric, stores the metrics in SRAM and finds the peak and the
largest sidelobe. A coarse sweep of 256 hypotheses and a zoom sweep of 16
give the first estimate.

The block then tracks. For each training block, lane 0 runs at the current
estimate and the refinement unit measures the residual slope of 16 segment
phases, which updates the estimate. The sequencer runs acquisition and
tracking, and the register file holds the AXI4-Lite registers and two SRAM
windows. Ports, registers and bus behaviour are specified in the interface
specification.

``LANES`` is the sizing parameter. The RTL works at all values from 6 to 10,
and the value built is 8, 9 or 10, chosen by the rule of section 13.

Estimates, flags, metrics, register values and event counts match the
reference model bit for bit. The model is not cycle-accurate, and cycle
counts are therefore specified as bounds (section 7).

-----------------
2. Number formats
-----------------

The model and the RTL use the formats below.

=========================  =================================================
Quantity                   Format
=========================  =================================================
Input component (I or Q)   6-bit two's complement, -32 to 31
Replica symbol             2-bit quadrant index q, one for each polarization
Stripped component         6-bit two's complement
Phase, frequency           24 bits, one turn is 2^24, frequency is the phase
                           advance per symbol
Table output               8-bit signed, magnitude at most 127
Lane sums                  four 24-bit signed sums (XR, XI, YR, YI)
Requantized sum            16-bit signed
Metric                     32-bit unsigned, saturating
Segment phase              16 bits, one turn is 2^16
Estimate                   24-bit signed, in units of 2^-24 turn per symbol
=========================  =================================================

A positive estimate means that the stripped samples rotate
counter-clockwise, so that samples exp(j 2 pi f n / 2^24) give the estimate
f.

-------------
3. Arithmetic
-------------

3.1 Strip
---------

The replica gives the quadrant index q of the transmitted symbol for each
symbol and polarization. The stripped sample is the received sample (I, Q)
multiplied by (-j)^q, as the following table shows.

===  ==========  ==========
q    Stripped I  Stripped Q
===  ==========  ==========
0    I           Q
1    Q           -I
2    -I          -Q
3    -Q          I
===  ==========  ==========

A negation of -32 gives +31.

3.2 Quarter-wave table
----------------------

The table has 256 entries T[i] = round(127 sin(2 pi (i + 0.5) / 1024)) for i
= 0 to 255, rounded half away from zero. No entry lies on a half. The top
ten phase bits p = phase[23:14] address it, with quadrant d = p[9:8], index
i = p[7:0] and mirrored index m = 255 - i. Sine and cosine follow from the
quadrant as below.

========  =======  =======
Quadrant  sin      cos
========  =======  =======
0         T[i]     T[m]
1         T[m]     -T[i]
2         -T[i]    -T[m]
3         -T[m]    T[i]
========  =======  =======

3.3 Rotation and lane sums
--------------------------

A lane at frequency f uses the phase n f mod 2^24 for symbol n of a pass (n
= 0 to 1,023), starting from phase 0 at symbol 0. It rotates each stripped
sample by (cos - j sin):

* real = I cos + Q sin
* imaginary = Q cos - I sin

Each lane accumulates four sums over the pass, XR and XI from polarization X
and YR and YI from polarization Y. A rotated component of one symbol is at
most 2 x 32 x 127 = 8,128 in magnitude. A sum over 1,024 symbols therefore
stays within 8,323,072, and the 24-bit sums cannot overflow.

3.4 Requantization
------------------

Each sum x is requantized with the shift S of REQUANT_SHIFT (0 to 8). The
result is y = x >>> S, an arithmetic shift that rounds down. When S > 0,
x[S-1] = 1 and either x >= 0 or x[S-2:0] is not zero, y is incremented. The
field x[S-2:0] is empty, and counts as zero, when S = 1. The result is then
saturated to -32,768 to 32,767. This is rounding half away from zero
followed by saturation, the rule of the slide "Algoritmo di arrotondamento e
saturazione" in "Progetto ed ottimizzazione di un filtro FIR mediante
cascata di celle biquadratiche", here with a shift of S bits and a 16-bit
result.

At the reset value S = 8 the requantizer cannot saturate, because the
largest sum gives 32,512. A smaller S resolves weak inputs better, but a
saturated zoom peak is flattened and can move the estimate by several zoom
steps.

3.5 Metric
----------

The metric is min(2^32 - 1, XR'^2 + XI'^2 + YR'^2 + YI'^2), where the primes
mark requantized values. The sum is formed at full precision and then
saturated, which happens only when all four values are -32,768.

3.6 Peak, sidelobe and lock
---------------------------

The coarse peak hpeak is the hypothesis with the largest coarse metric, and
the zoom peak zpeak the zoom hypothesis with the largest zoom metric. A tie
goes to the lower index. The sidelobe is the largest coarse metric with
\|h - hpeak\| > W, where W is SIDELOBE_WINDOW (0 to 255) and the distance
does not wrap around. It is 0 when no hypothesis lies outside the window.

The acquisition is locked when both conditions below hold for the coarse
peak metric (peak), compared as exact integers:

* 16 x peak >= R x sidelobe, with R the unsigned 4.4 value of LOCK_RATIO
* peak >= MIN_METRIC

The estimate of a locked acquisition is g(zpeak) from section 4. It lies
within 1,052,160 in magnitude and cannot wrap.

3.7 Tracking
------------

A tracking pass runs lane 0 at the pass frequency F, the current estimate.
The running sums of the lane are sampled after 64 (m + 1) symbols, giving
P_m = (XR, XI, YR, YI) for m = 0 to 15. The segment sums are the differences
D_m = P_m - P_(m-1), with P_(-1) = 0, taken for each component as signed
integers of magnitude at most 520,192. Outside the 16 sample cycles the
refinement unit forces the sampled sums to zero ahead of its subtractors
(operand isolation), because the lane's running sums change every cycle of
a pass. This changes no result.

For each segment and polarization a CORDIC in vectoring mode takes (x, y) =
(D.XR, D.XI) for X and (D.YR, D.YI) for Y, in 26-bit signed arithmetic, with
an angle z of 16 bits that wraps modulo 2^16:

1. If x < 0, then x = -x, y = -y and z = 32,768. Otherwise z = 0.
2. For i = 0 to 14, if y >= 0, then (x, y, z) becomes
   (x + (y >>> i), y - (x >>> i), z + A[i]). Otherwise it becomes
   (x - (y >>> i), y + (x >>> i), z - A[i]). Both updates use the old x
   and y, and >>> is an arithmetic shift that rounds down.
3. The phase phi is z, and the magnitude r is the final x (not negative).

The angles are A[i] = round(65536 atan(2^-i) / (2 pi)), listed below.

====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==
i     0     1     2     3     4    5    6    7   8   9   10  11  12  13  14
A[i]  8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1   1
====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==

Each polarization is unwrapped separately. u_0 is phi_0 read as a signed
16-bit value, and u_m = u_(m-1) + s(phi_m - phi_(m-1)), where s reads the
16-bit difference modulo 2^16 as a signed value.

Both polarizations share one least-squares slope over the segments, which
cancels their phase offsets. With the weights 2m - 15:

* slope sum N = sum over m of (2m - 15)(uX_m + uY_m), an exact signed
  integer within 32 bits
* correction C = (N x 3084) >>> 20, which is N / 340 in units of 2^-24
  turn per symbol
* magnitude M = sum of r over both polarizations and all 16 segments,
  unsigned within 32 bits

When M >= TRACK_MIN, the new estimate is (F + (C >>> G)) mod 2^24, read as a
signed 24-bit value, where G is CONTROL.GAIN (0 to 3). Because the pass
frequency F is kept with each pass, a correction measured against an older
estimate is applied only once.

When M < TRACK_MIN, the pass is weak and gives no new estimate, and section
5.3 gives what follows it. The segment sums collapse when the residual
offset turns the phase by about a whole turn within a segment, and M then
falls. A residual that turns by more than half a turn in a segment is
read with the wrong sign, so the update can move the estimate away from the
carrier before M falls below TRACK_MIN. TRACK_MAGNITUDE shows M of the last
pass, which helps in setting TRACK_MIN.

--------
4. Sweep
--------

The coarse sweep evaluates the hypotheses h = 0 to 255 at f(h) =
(2h - 255) x 4,096. They lie half a bin apart, where a bin is 2^24 / 1,024 =
16,384, and span plus or minus 1,044,480, which is 6.23% of the symbol rate.
In coarse pass p, lane k evaluates h = p x LANES + k, and the sweep takes
ceil(256 / LANES) passes.

The zoom sweep evaluates 16 hypotheses z = 0 to 15 at g(z) =
f(hpeak) + (2z - 15) x 512, which lie 1/16 bin apart. In zoom pass p, lane k
evaluates z = p x LANES + k, and the sweep takes ceil(16 / LANES) passes.

Lanes whose hypothesis lies beyond 255 (coarse) or 15 (zoom) are idle. Their
results are neither stored nor compared.

------------
5. Operation
------------

5.1 Capture
-----------

Capture accepts beats only while ENABLE is 1 and the core domain is out of
reset. A beat with ``sym_start`` begins a block at beat 0, and each
following beat without ``sym_start`` extends it. After its 128th beat the
block is complete. A block may have gaps of any length between its beats. A
beat without ``sym_start`` and no block in progress is ignored. A beat with
``sym_start`` while a block is still short of 128 beats discards the short
block and raises CAPTURE_ERROR.

When a block starts, its bank is chosen as follows:

1. never the bank that the engine reads
2. otherwise the bank that does not hold the newest complete block, so that
   the newest complete block survives
3. bank A when both banks are empty

A complete block is fresh until the engine takes it or discards it. The
engine takes the newest fresh block. A new block can therefore overwrite an
older complete block in the other bank.

5.2 Acquisition
---------------

Acquisition waits for a fresh block and takes it. It runs the coarse passes
back to back over the block and waits until the coarse peak is final,
because the zoom frequencies depend on it. It then runs the zoom passes back
to back and searches for the sidelobe by reading the coarse metrics back
from SRAM during the zoom passes.

A locked acquisition drives the estimate onto ``est_offset``, raises
``est_lock`` with an ``est_valid`` strobe, raises the events ESTIMATE and
LOCK_GAINED, and enters tracking. A failed acquisition raises ACQ_FAILED,
gives no strobe, and acquisition starts again on the next block.

5.3 Tracking
------------

For each fresh block, tracking waits until the previous update has finished,
runs one lane-0 pass at the current estimate, and updates the estimate
(section 3.7). A pass with M >= TRACK_MIN gives an ``est_valid`` strobe with
the new ``est_offset`` and raises ESTIMATE. A block that completes while a
pass runs waits in the other bank and is processed next. Only the newest
such block is kept.

A pass with M < TRACK_MIN is weak. From release 1.2 a single weak pass does
not end the lock, because one weak block (a fade, a polarization transient
or a corrupted block) would otherwise cost a whole acquisition of 28,718
cycles, about 27 us at ten lanes, without lock. A real loss of the carrier
keeps M low, so it shows again at the next pass. The outcome of a weak pass
depends on the pass before it, as the following table shows.

===================================  ===========================================================
Weak pass                            Outcome
===================================  ===========================================================
First since tracking was entered,    No estimate, no strobe and no event. ``est_offset`` and
or after a pass with M >= TRACK_MIN  ``est_lock`` keep their values. The engine stays in
                                     tracking and takes the next fresh block as after an update.
After a weak pass                    ``est_lock`` falls, no estimate is issued, LOCK_LOST is
                                     raised and the engine returns to acquisition.
===================================  ===========================================================

Releases 1.0 and 1.1 end the lock at the first weak pass, with the outcome
of the second row. TRACK_MAGNITUDE shows M after every pass, weak or not. A
weak pass that keeps the lock ends in the cycle in which an update would
have ended, so the spacing of section 7.3 holds for the block after it. A
GAIN or TRACK_MIN write takes effect at the same point of a pass as in
release 1.1, as the interface specification states.

The mark of a weak pass is one register in the refinement unit
(``weak_pass``). It is written and read at the update, so a pass never sees
its own mark, and a pass with M >= TRACK_MIN clears it. A locked
acquisition clears it as it enters tracking. This is the only way into
tracking, so ENABLE, the AXI reset and the core reset need no clear of their
own, and the register has no reset. Its value after power-up is unknown and
is never read before that first clear. Clearing it from ENABLE directly
would make it a new endpoint of a crossing from the AXI clock.

5.4 Decisions
-------------

Entering tracking, a failed acquisition and a lost lock are decisions. At a
decision, all fresh blocks that completed before it are discarded, and a
block that completes at it or later is used. A block left over from
acquisition therefore cannot delay the first tracking estimate.

The sequencer decides one ``core_clk`` edge before the ``est_valid`` strobe
of a locked acquisition, and one edge after the fall of ``est_lock`` at a
lost lock. Capture reports a block complete two edges after its last beat.
At the ports, a decision therefore means the following. A block whose last
beat is sampled at the third edge before the strobe of a locked acquisition,
or later, is used for the first tracking pass, and one sampled earlier is
discarded. At a lost lock, a block whose last beat is sampled at the edge
before the fall of ``est_lock``, or later, is used for the next acquisition,
and one sampled earlier is discarded.

A lost lock is the second weak pass in a row. A weak pass that keeps the
lock is not a decision, so a block that completed during it is kept and
processed next. In releases 1.0 and 1.1 every weak pass is a lost lock and
therefore a decision.

5.5 Enable
----------

The engine runs only while CONTROL.ENABLE is 1. Clearing ENABLE aborts all
work. The engine returns to idle, capture stops and forgets both banks, and
``est_lock`` falls with no event and no strobe. ``est_offset`` keeps its
value. Setting ENABLE again starts a new acquisition on the next block that
starts after it. A block whose start beat is sampled at the edge at which
the ENABLE write takes effect (the ``axi_aclk`` edge of the interface
specification, section 5.2), or later, is taken.

5.6 Results
-----------

The engine keeps the coarse and zoom peak, the peak metric and the sidelobe
metric of the last acquisition, locked or failed, and the magnitude M of the
last tracking pass. They are read through PEAK, PEAK_METRIC, SIDELOBE_METRIC
and TRACK_MAGNITUDE.

--------
6. Units
--------

Each unit below is one module, and each module is one file. The cell counts
are planning figures, which the first synthesis replaces (section 13).

=================  ==============================================  ==========
Module             Contents                                        Cells
=================  ==============================================  ==========
``foe_capture``    port register, block framing, replica read,     3,000
                   strip, bank write
``foe_broadcast``  bank read, 192-bit read register, symbol        1,200
                   select, broadcast register
``foe_lane``       frequency and phase registers, quarter-wave     4,500 each
                   table, operand register, eight 6 x 8
                   multipliers, four 24-bit sums, result register
``foe_metric``     requantizer, squares, saturating sum, pairing   5,000
                   register, peak and sidelobe search
``foe_refine``     segment differences, CORDIC, unwrap, slope,     3,500
                   estimate update, output registers
``foe_sequencer``  acquisition and tracking control, pass          1,500
                   schedule, lock decision, event counts
``foe_registers``  AXI4-Lite slave, registers, SRAM windows,       2,500
                   interrupt
wrappers           ``foe_sram_*``, ``foe_clock_gate``,             small
                   ``foe_reset_sync``
=================  ==============================================  ==========

At eight lanes the planned total is about 52,700 cells.

------------------------
7. Pipeline and schedule
------------------------

7.1 Passes
----------

A pass reads the 128 words of one bank, one word every eight cycles, and
broadcasts one symbol a cycle. Its stages are the SRAM read, the read
register, the symbol select into the broadcast register, the broadcast to
the operand register of each lane, and inside the lane the table lookup
(aligned with the operand), the multiplies, the pairwise sums and the
accumulation. The phase accumulator and the sums each close in one cycle.
The broadcast stage has a whole cycle for its wire because it fans out to
all lanes.

Passes of one sweep run back to back, and a pass occupies 1,024 cycles. At
the last symbol of a pass each lane moves its sums into its result register
and starts the next pass from zero. The result registers shift along a chain
from lane LANES-1 to lane 0 and into the metric unit during the next pass.
The metric unit stores two metrics a word in hypothesis order. An even
hypothesis waits in a pairing register for its odd partner, across a pass
boundary when LANES is odd, because the metric SRAM has no write mask.

7.2 Acquisition time
--------------------

The acquisition time runs from the last beat of the acquired block to the
first ``est_valid``, and it must be at most 35,500 cycles. Its bound is the
sum of the following parts:

* a start of 6 cycles, for the bank hand-over (2) and the read to the lane
  operand (4)
* 1,024 cycles for each coarse and zoom pass
* a gap of at most 40 cycles between the last coarse symbol and the first
  zoom symbol, for the lane pipeline, the result chain of LANES registers,
  the metric pipeline and the final peak
* a drain of at most 40 cycles after the last zoom symbol, for the same
  pipeline, the lock decision and the output registers

The sidelobe search reads 128 words during the zoom passes and adds no time.
The bound for each lane count is derived in the table below.

=====  ======  ====  ======  =========  ===========================
LANES  Coarse  Zoom  Passes  Bound      Against 35,500 cycles
=====  ======  ====  ======  =========  ===========================
6      43      3     46      47,190     misses
7      37      3     40      41,046     misses
8      32      2     34      34,902     meets with 598 to spare
9      29      2     31      31,830     meets with 3,670 to spare
10     26      2     28      28,758     meets with 6,742 to spare
=====  ======  ====  ======  =========  ===========================

Only 8, 9 and 10 lanes meet the bound, which is why section 13 chooses among
them.

7.3 Tracking latency
--------------------

In tracking, ``est_valid`` must follow the last beat of a block within 1,100
cycles. The last beat is counted at the clock edge at which it is on the
``sym_*`` ports. The budget is derived in the following table.

==================================================  ======  =============
Step                                                Cycles  Running total
==================================================  ======  =============
Block complete, bank handed over                    2       2
Read, select, broadcast to the lane operand         4       6
Symbols 1 to 1,023                                  1,023   1,029
Lane pipeline to the last running sum               4       1,033
Refinement, last sample to the result (at most)     30      1,063
Estimate output registers                           1       1,064
==================================================  ======  =============

The margin is 36 cycles. The refinement works on segments 0 to 14 while the
pass runs.

The bound holds for every block that completes after the previous update
has finished, because its pass then starts at once. That is the case for a
block that starts at least 1,200 cycles after the start of the previous
block, when the previous block arrived without gaps and did not itself wait
for an update. The previous update is then finished at most 127 + 1,064 =
1,191 cycles after the previous start. The new pass can begin 129 cycles
after its own start at the earliest. A spacing of 1,062 cycles would
suffice, and 1,200 leaves 138 cycles. A block that arrives closer waits for
the previous update, and its estimate can leave later (about 1,750 cycles
for two blocks 200 cycles apart). The blocks after a waiting one can wait
too, even at a spacing of 1,200 cycles or more, until one completes with the
engine free.

-----------
8. Memories
-----------

The block holds the eight macros listed below, each behind a wrapper with
its own clock gate, so that a macro is clocked only when it is accessed.

=========================  ===================  =====  ===========================
Use                        Macro                Count  Wrapper
=========================  ===================  =====  ===========================
Replica                    ``fakeram7_256x32``  1      ``foe_sram_256x32``
Capture bank A (SRAM 0-2)  ``fakeram7_128x64``  3      ``foe_sram_128x64``
Capture bank B (SRAM 3-5)  ``fakeram7_128x64``  3      ``foe_sram_128x64``
Metric                     ``fakeram_256x64``   1      ``foe_sram_256x64``
=========================  ===================  =====  ===========================

The word layouts are as follows:

* Replica word {sequence, beat} holds the quadrants of one beat. Bits
  [4s+1:4s] are q of symbol s in polarization X, and bits [4s+3:4s+2] are q
  of symbol s in polarization Y. Address bit 7 selects the sequence.
* Capture SRAM j of a bank holds bits [64j+63:64j] of the 192-bit stripped
  beat, in the layout of ``sym_data``. The word address is the beat.
* Metric word w holds the metric of the even hypothesis in bits [31:0] and
  of the odd one in bits [63:32]. Coarse hypothesis h is in word h >> 1 and
  zoom hypothesis z in word 128 + (z >> 1). Words 136 to 255 are unused.

Writes have no mask. A read returns the old content of the addressed word
after the clock edge, and the read data hold until the next access. The
macros start with unknown content. A bank is three SRAMs written together,
192 bits a beat. The SRAMs are single-ported. A block is therefore read only
after its last beat is written, and a bank that is being read is never
written. Replica word 0 of the selected sequence is read ahead and held, so
that the first beat of a block does not wait for the replica SRAM.

The ASAP7 SRAM views are typical only. Sign-off derates them by 10%, and
figures that rest on them are estimates.

---------------------------
9. Clocks, resets and modes
---------------------------

9.1 Clocks
----------

The block has the two clocks listed below. The uncertainty is 28 ps for
setup and 8 ps for hold.

============  ============  =================  =====  ========
Clock         Port          Functional period  Shift  Pin edge
============  ============  =================  =====  ========
``core_clk``  ``core_clk``  0.941176 ns        10 ns  south
``axi_clk``   ``axi_aclk``  1.882353 ns        10 ns  north
============  ============  =================  =====  ========

``axi_aclk`` is divided from ``core_clk`` outside the block, and each of its
rising edges is a ``core_clk`` rising edge. Both clocks are created from
time zero, and all paths between them are timed as synchronous paths. No
synchronizer sits between them.

The chip builds ``core_clk`` and ``axi_aclk`` from one root, through its own
tree and the divider, and holds the skew of a clock tree in the DSP within
80 ps. The two clock pins are two sinks of that tree, so the paths between
the clocks must tolerate 80 ps of skew between the pins either way, at SS
and at FF, in the ``func`` mode. From release 1.1 the functional constraints
carry this as uncertainty between the two clocks, 28 + 80 = 108 ps for setup
and 8 + 80 = 88 ps for hold, both ways. Release 1.0 tolerates 20.9 ps with
``axi_aclk`` late and 19.6 ps with it early (runs/r09), and release 1.1
104.4 ps and 100.4 ps (runs/r10). Release 2.0 runs both clocks faster with
the same uncertainties (section 16.2), and release 2.1 keeps its clocks.

9.2 Resets
----------

Each domain has its own active-low reset from an asynchronous source.

``core_rst_n`` passes a two-flop synchronizer on ``core_clk`` that asserts
and releases synchronously. Its output is stretched so that the internal
core reset lasts at least 3 core cycles, and while it is asserted all root
clock gates are forced open. The enable flops of the root gates are set at
the first reset edge, and the gated flops then see at least two reset edges,
so that no flop behind a closed gate keeps its state. Core flops use
synchronous reset or none, because the ASAP7 scan flops have no asynchronous
reset.

``axi_aresetn`` passes a two-flop synchronizer on ``axi_clk`` that asserts
asynchronously and releases after two ``axi_clk`` edges. The AXI flops reset
synchronously from its output. The VALID and READY outputs are ANDed with
its output, so that they fall as soon as ``axi_aresetn`` falls and stay low
until the first ``axi_clk`` edge after the release has passed. A reset pulse
of one cycle therefore cannot let a transfer be accepted and lost, and no
stale RVALID can reappear.

A core reset alone returns the engine to idle and clears the estimate
outputs and the core results. The engine starts again if ENABLE is still 1.
An AXI reset alone returns the registers to their reset values, which clears
ENABLE and stops the engine. The outcome of each at the ports and registers
is given in the interface specification.

9.3 Events across the domains
-----------------------------

The core keeps a 2-bit wrapping count for each of the five events, because
two events of a kind can fall within one AXI cycle. The AXI side adds the
difference to its counters and interrupt status. While either domain is in
reset, and in the first AXI cycle after, the AXI side only copies the
counts, so a reset raises no event. Which events around a reset are counted
is given in section 9.2 of the interface specification.

9.4 Modes
---------

The block has the two modes listed below.

=========  ===========  =============  ==================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ==================================
``func``   0            0              0.941176 ns and 1.882353 ns
``shift``  1            1              10 ns on both
=========  ===========  =============  ==================================

``test_mode`` holds both internal resets inactive, including the
asynchronous clear of the AXI reset synchronizer. ``scan_en`` drives the
test enable of all clock gates.

-------------------------
10. Scan and power intent
-------------------------

10.1 Clock gating
-----------------

Idle power is the main power risk, because the block idles between training
blocks once it is locked. A root clock gate (``foe_clock_gate``, an ICG
cell) sits near the root of the core tree for each of capture, broadcast,
each lane, metric and refinement. Each enable comes from a flop set one
cycle ahead, so that it settles early in the cycle. Synthesis infers the
leaf gates. The sequencer and the AXI domain have no root gate.

Synthesis leaves a register ungated where its enable comes from the other
clock, passes the asynchronous clear of the AXI reset synchronizer, or is
late. Registers of that kind that change seldom have leaf gates in the RTL,
each an instance of ``foe_clock_gate`` with ``scan_en`` on its test enable:

=====================  ==========================================  =================================
Unit                   Registers                                   Gate enable
=====================  ==========================================  =================================
``foe_capture``        the two copies of replica word 0            a window write to word 0 or 128
``foe_sequencer``      pass settings (base, lanes, zoom, collect)  the launch of a pass
``foe_sequencer``      copy of the tracking magnitude              reset, or the end of a tracking
                                                                   pass
``foe_registers``      settings and thresholds                     reset, or a register write
``foe_registers``      each of the five event counters             reset, or an event of its kind
=====================  ==========================================  =================================

A gate whose registers have a reset opens in reset, so that the reset
reaches them as it does the other registers.

The port register is the exception to early enables, because a valid-only
bus gives no warning of a block. Its valid and start bits are not gated. Its
192 data bits load only while ``sym_valid`` is 1, through a leaf gate. With
380 ps of input delay and 28 ps of uncertainty in a 941 ps cycle, about 533
ps remain for that enable path, and about 500 ps after the setup of the gate
and its earlier clock. The capture root gate opens from the registered
valid, and the replica word 0 is read ahead (section 8).

An idle lane keeps its operand register closed, so its multipliers see no
toggles. In tracking only lane 0 runs. Between training blocks in tracking
only the valid and start bits of the port register, the sequencer and the
AXI domain are clocked.

The power targets are listed below. Each figure comes from a testbench
workload on the final netlist at the typical corner.

===========================================  =========================
Target                                       Limit
===========================================  =========================
Idle standard-cell power                     15% of acquisition power
Tracking power                               35% of acquisition power
Flops behind clock gates                     at least 92%
===========================================  =========================

The workloads are acquisition (from the first pass to the estimate),
tracking (from the first beat of a block to its estimate, capture included)
and idle (at least 2,000 cycles locked with no symbols).

10.2 Scan
---------

The flops are swapped to scan flops after the floorplan and stitched by
location after a first placement into 16 balanced chains, from
``scan_in[k]`` to ``scan_out[k]``. No chain changes clock. The AXI-domain
flops take the highest-numbered chains, as many as their share of all flops
gives and at least one, and the core flops fill the rest. Chains of one
domain differ in length by at most one flop. The four flops of the two reset
synchronizers stay out of the chains (the two of the AXI reset have an
asynchronous clear), and no chain ends on the first stage of a
synchronizer. ``scan_out`` is tied low in
the RTL until the chains are stitched.

Flops that an ECO adds or puts to use stay off the chains, because a stitch
would rewire the routed chain ends of the frozen layout. In release 1.1
these are the 74 settings copies (section 14.1) and the 46 spare flops. In
release 1.2 the weak-pass register ``u_refine.weak_pass`` is the spare flop
``spare_4_0_flop_1``, a ``DFFHQNx1`` without scan input. Scan can neither
load nor observe it, and unlike a settings copy it holds its value between
updates, so its stuck-at faults are not covered by the scan test. The
testbench run ``lock_loss`` covers its function (section 12). Releases 2.0
and 2.1 are stitched afresh, and their chains hold the settings copies and
the weak-pass register too (section 16.6).

-------------
11. Floorplan
-------------

11.1 Outline
------------

The core, the area of the placement rows, is the 3:2 rectangle at 54%
starting utilization. It is computed again from the first synthesis and
frozen at RTL freeze. The macro area comes from the macros listed below.

=====================  ===============  =====  ===========
Macro                  Size (um)        Count  Area (um2)
=====================  ===============  =====  ===========
``fakeram7_128x64``    16.72 x 21.60    6      2,166.9
``fakeram7_256x32``    8.36 x 42.00     1      351.1
``fakeram_256x64``     16.72 x 42.00    1      702.2
Total                                   8      3,220.3
=====================  ===============  =====  ===========

The plan's estimate of about 6,500 um2 of standard cells at 52,700 cells
gave a core of 165 um by 110 um. The first synthesis at the chosen lane count
(section 13.2) measured 8,781.6 um2 of cells and SRAMs, so the core needs
8,781.6 / 0.54 = 16,262 um2. As a 3:2 rectangle on whole rows and sites this
is 156.06 um by 104.22 um (386 rows of 0.27 um). The die adds a margin of
2.16 um on each side of the core, for 160.38 um by 108.54 um. The margin
keeps the pins and their first wires clear of the rows, and lets the supply
straps run past the last rail to the die edge, where the chip grid meets
them. At eight rows and 40 sites it keeps the rows on the row and site grid
of the die.
This outline is the one frozen at RTL freeze. From then on the floorplan
takes it as 2,890 sites by 386 rows, and reports the utilization that a
netlist gives it.

11.2 Regions
------------

The data flow runs from west to east through the regions listed below.

=====================  ===============  ==================================================
Region                 Place            Contents
=====================  ===============  ==================================================
Capture                x 0 to 73 um     port channel along the west edge, both banks as
                                        columns in the north, strip and bank write in the
                                        channel between the banks, replica at the south
                                        end of that channel
Lanes                  x 73 to 128 um   LANES lanes in two columns, broadcast register on
                                        the west side at mid-height, lane 0 nearest the
                                        east
Metric and refinement  x 128 to 156 um  metric SRAM in the south-east corner with its
                                        pins facing west, refinement beside the estimate
                                        pins
Control                north band       sequencer and register file beside the AXI pins
=====================  ===============  ==================================================

At eight lanes the lanes hold about 4,440 um2 of cells in 7,700 um2, which
is 58%. That lies above the block average because the capture region holds
the macros, their halos and the channels.

11.3 Capture region
-------------------

A single west column of the replica and bank A would hold 42 + 3 x 21.6 =
106.8 um of macros in a core 104.22 um high, and would leave the 194 symbol
pins facing macros. The capture region is therefore laid out across. The
channels below are measured between macro edges and include the halos, and
the table derives the width of the region.

==============================================  ==========
Item, from the west edge of the core            Width (um)
==============================================  ==========
Port channel for the port register              8.00
Bank A column, pins facing east                 16.72
Channel between the banks                       24.00
Bank B column, pins facing west                 16.72
Halo east of bank B                             2.00
Space before the lanes                          5.56
Total                                           73.00
==============================================  ==========

A bank column is 3 x 21.6 + 2 x 1.08 = 66.96 um high and stands against the
north edge of the core. The stacked SRAMs of a column keep a gap of 1.08 um,
four rows, because the lowest M4 pin of an upper SRAM breaks the router's
spacing rule against the obstruction of an abutting one (runs/r03). Both
banks face the channel between them, which carries the strip, the bank write
and the broadcast read. The replica sits at the south end of that channel,
centred in it, and is 42 um high, so no column holds more than 67 um of
macros. Because the measured core is 104.22 um high rather than the planned
110 um, the replica and its halo reach 6.75 um above the foot of the bank
columns. The channel is therefore 24 um wide rather than the plan's 16 um, so
that 7.82 um remain on each side of the replica for the pins of the lowest
bank SRAMs (runs/r04). The replica pins face west, toward the free area below
bank A.

Each macro keeps a halo of 2 um. Beyond the halo, a further 3 um along the
pin edge of each macro is kept free of cells at global placement, for hold
buffers and pin access, because the SRAM inputs need about 50 ps of hold at
all corners. Five hold buffers on each of the 438 inputs of the two banks
take about 2,200 delay cells of 0.058 um2, or 128 um2 of the 1,037 um2 of
channel beside them.

11.4 Pins
---------

The pins lie on the four edges as listed below, on M4 on the west and east
edges and on M5 on the north and south edges, both at a pitch of 0.048 um.

=====  ===========  ====  ===========================================  =========
Edge   Length (um)  Pins  Ports                                        um a pin
=====  ===========  ====  ===========================================  =========
West   104          194   ``sym_valid``, ``sym_start``, ``sym_data``   0.54
East   104          26    ``est_valid``, ``est_lock``, ``est_offset``  4.00
North  156          115   ``s_axi_*`` (112), ``irq``, ``axi_aclk``,    1.36
                          ``axi_aresetn``
South  156          36    ``core_clk``, ``core_rst_n``, ``scan_en``,   4.33
                          ``test_mode``, ``scan_in``, ``scan_out``
=====  ===========  ====  ===========================================  =========

The densest edge, the west, has about 11 tracks for each pin.

11.5 Power grid and IR drop
---------------------------

Signals route on M1 to M7. The supply mesh of VDD and VSS lies on M8 and M9,
and the block's supply pins are its M9 straps. No supply wire runs on M3 to
M7, where only the landing pads of via stacks stand. The grid is built as
listed below.

=================  ==========================================================
Layer              Shapes
=================  ==========================================================
M1, M2             rails on every row edge, 0.018 um wide
M9 (vertical)      straps 0.6 um wide, a VDD and a VSS strap in every 2.7 um,
                   the first VDD strap 2.7 um into the core
M8 (horizontal)    straps 0.2 um wide on every other rail of their net, a VDD
                   and a VSS strap in every 1.08 um
Stacks M2 to M9    at every crossing of a rail and an M9 strap of its net, two
                   cuts wide, with pads of minimum width on M3 to M8
Stacks M4 to M9    at every crossing of an SRAM supply pin and an M9 strap of
                   its net, two cuts wide
=================  ==========================================================

M9 runs across the rails, so each rail is fed by a stack every 2.7 um. The
M8 straps lie over rails of their own net and keep 0.07 um from the straps
of the other net, so that they clear the stacks on the rails between them.
Over the SRAMs they break where the SRAM stacks cross them. A stack takes
about one track of each layer from M3 to M7 at each rail. The M9 pitch is set
from the drop budget: at 5.4 um the drop reached 2.06% on VSS (run r08).

Release 2.1 adds M8 lines and stacks below M9 at the capture SRAMs
(section 17.5).

The static drop must stay within 2.5% of the supply on each rail, measured
from the chip grid's feed points on the M9 straps (every 43.2 um across and
36 um along them), with 2.5 mW added for each SRAM as if it were accessed
every cycle (20 mW in all). The drop of the chip grid above the M9 pins adds
to this share.

11.6 Clock tree
---------------

``core_clk`` enters at the middle of the south edge, and its root gates
stand near the centre of the die. ``axi_aclk`` enters on the north edge. The
targets are listed below.

================================  ==========
Target                            Limit
================================  ==========
Insertion delay, ``core_clk``     350 ps
Insertion delay, ``axi_clk``      420 ps
Skew, each clock                  80 ps
================================  ==========

The ``axi_clk`` tree is balanced to the mean arrival of the ``core_clk``
tree at the crossing registers, so that hold repair stays small. Port
budgets count from the mean clock arrival at the registers, and insertion
delay cancels out of them. The port registers must stay within the sign-off
window of that mean.

11.7 Threshold voltage
----------------------

Cells are LVT, with SLVT swapped in on critical paths only. SLVT cells must
be at most 28% of the placed standard cells, not counting fill, tap and
decap cells.

11.8 Spare cells
----------------

Release 1.1 adds spare cells, so that a later functional fix can be made in
the metal layers alone. Each group holds the cells listed below. All are
LVT, every input is tied low by the group's own tie cell, and every output
is left open. The library has no multiplexer, and OA21 comes only at x2.

==========  =========================  ============
Kind        Cell                       Per group
==========  =========================  ============
Inverter    ``INVx2_ASAP7_75t_L``      3
NAND2       ``NAND2x1_ASAP7_75t_L``    2
NOR2        ``NOR2x1_ASAP7_75t_L``     2
AO21        ``AO21x1_ASAP7_75t_L``     1
OA21        ``OA21x2_ASAP7_75t_L``     1
Flop        ``DFFHQNx1_ASAP7_75t_L``   1
Tie low     ``TIELOx1_ASAP7_75t_L``    1
==========  =========================  ============

The groups stand on a grid of 12 columns by 8 rows over the core, one point
at the centre of each tile of 13.005 um by 13.028 um, the first at
(8.66, 8.67) um from the core origin. A point is dropped where the square of
5 um around it meets an SRAM with its halo, a pin keep-out, the port
channel, the channel between the banks or the capture region beside the
bank columns. This removes 42 points in the capture region and 8 on the
metric SRAM, so 46 groups remain, 6 of them below the banks. Every cell of a
group lies within 5 um of its grid point. The 460 spare logic cells are
1.02% of the 44,941 logic cells of the 1.0 layout and 0.99% of those of the
1.1 layout, fill, tap cells and SRAMs aside (runs/r10).

The clock pin of each spare flop is on the nearest leaf of the ``core_clk``
tree, behind the units' root gates too, so that a fix can use the flop
without new clock wiring. The leaves are at most 29.4 um from the flop, and
no leaf takes more than four spare flops (runs/r10). Release 2.0 places the
same 46 groups in its own layout, with none used (section 16.5), and so does
release 2.1, whose cells may lie up to 9 um from their point (section
17.3).

Release 1.2 uses nine spare cells of the groups ``spare_4_0`` and
``spare_4_1`` for the weak-pass register and its logic (section 15.1). The
cells left for a later fix are listed below. The used cells keep their names
and places, and every input that they do not use stays on the tie net.

==================  ===================================================  =====
Groups              Cells left                                           Cells
==================  ===================================================  =====
44 untouched        all ten of each                                      440
``spare_4_0``       three inverters, two NAND2, one NOR2                 6
``spare_4_1``       two NAND2, the AO21, the OA21 and the flop           5
Total                                                                    451
==================  ===================================================  =====

45 spare flops remain. The spare check (section 12) takes the ECO's list of
used cells and counts the cells and untouched groups left.

---------------------
12. Verification plan
---------------------

The self-checking top-level testbench compares the block with the reference
model and runs on the RTL and on the netlists. Each run is selected by name,
ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. The runs and
what each covers are listed below.

==================  ===========================================================
Run                 Covers
==================  ===========================================================
``workload``        sustained acquisition and then tracking, the acquisition
                    time (figure ``acq_cycles``) and the activity for power
``track_gaps``      tracking with gaps of 0, 1, 2 and many cycles between blocks,
                    two blocks 200 cycles apart, and the tracking latency (figure
                    ``track_latency_cycles``, the largest over blocks that meet
                    the spacing of section 7.3)
``edges``           offsets near +6.0% and -6.0%, with the peak in the last and
                    the first coarse pass
``fullscale``       full-scale input at the reset shift, and a smaller shift at
                    which the requantizer saturates
``capture``         short, long, gapped and back-to-back blocks, beats without a
                    start, and events on consecutive core cycles
``core_reset``      core reset alone in mid-traffic at both phases of
                    ``axi_aclk``, a one-cycle pulse, an access in the first cycle
                    after, a block start on the fourth (ignored) and fifth
                    (taken) core edge after the release, and a reset during a
                    locked idle with closed gates
``axi_reset``       AXI reset alone in mid-traffic with responses pending and a
                    request waiting, a one-cycle pulse, and an access in the first
                    cycle after
``registers``       every register and both windows, requests that meet on one
                    address or SRAM, SLVERR while the engine runs, byte strobes
``lock_loss``       a failed acquisition that retries, and a carrier jump in
                    tracking that loses the lock and re-acquires. From
                    release 1.2 one tracking run sends a faded block (weak,
                    lock kept), a good block, a faded block, a good block and
                    two jumped blocks, the second of which ends the lock. A
                    faded block after the new lock keeps it, which shows that
                    the locked acquisition cleared the mark.
``backlog``         blocks arriving during acquisition are discarded, and the
                    first tracking estimates meet the latency
``idle``            at least 2,000 cycles locked with no symbols and then one
                    block, which is the idle power workload
``setting_writes``  from release 1.1: GAIN and TRACK_MIN written during
                    tracking at -1 to 3 core cycles from BVALID to the update,
                    against the rule of the interface specification. In
                    release 1.2 TRACK_MIN is raised over two passes. The first
                    is seen by its missing strobe with ``est_lock`` held, the
                    second by the fall of ``est_lock`` at the offset of the
                    rule.
==================  ===========================================================

The cases live in ``tests/cases``. Release 1.2 reads its own folder,
``tests/cases/1.2``, which ``make eco12-cases`` writes with the patched
generator. There only ``lock_loss`` and ``setting_writes`` differ from 1.1,
and only the design files of 1.2 and 2.0 name the folder, so releases 1.0
and 1.1 still read their own cases. The weak-pass sequence is part of
``lock_loss`` because the sign-off allows no more than the twelve runs. ``make
eco12-old-rtl`` runs both rewritten runs on the 1.1 RTL with the 1.2
testbench, model and cases, and passes only when both end with ``BENCH
FAIL`` after loading their 1.2 case. This shows that they tell the two
rules apart.

Releases 2.0 and 2.1 run the 1.2 testbench, model and cases unchanged.
The sign-off runs the bench at the period of the first clock in the design
file, so the grade's runs and power windows are at 0.8 ns. Its own checks
and the workload report take the same period (``BENCH_PERIOD_NS`` = 0.8 in
``grade/config.mk``), and so do those of 2.1, whose make reads that file
too.

The checks outside the testbench are listed below.

=======================================  ==================================================
Check                                    Covers
=======================================  ==================================================
``scripts/lane_sweep.py``                the model against the RTL elaborated at each lane
                                         count from 6 to 10
``scripts/check_floorplan.py``           utilization, keep-outs, pin sides, macro
                                         orientation, scan chains and routing layers of the
                                         placed design against this specification, and no
                                         supply wire on M3 to M7 beyond a stack's pads. For
                                         releases 2.0 and 2.1 it holds the core and die to
                                         the frozen 1.0 outline in place of the utilization
                                         target (``--frozen-outline``)
Scan shift simulation                    a pattern shifted through every chain
Four-state simulation                    no control output unknown after reset
Power ratios                             the targets of section 10.1 from the three
                                         workloads. From release 2.1 the check counts the
                                         extracted wire (``--wire``, section 17.2), and the
                                         figures of 1.x and 2.0 are pin-only.
``scripts/power_split.py``               release 2.1: the power check's windows and the
                                         whole workload split by unit and group, failing
                                         where the parts miss the session's total by more
                                         than 0.1% (``make grade-power-split``)
Idle-lane operands                       no toggle of an idle lane's operand, table or
                                         product register in the gate-level windows
``scripts/check_views.py``               the LEF's size and pins, the Liberty views' arcs,
                                         and port slacks through each view against the
                                         flat layout
Crossing report                          the skew between the two clock pins that the
                                         crossing paths tolerate, at least 80 ps either
                                         way from release 1.1. Release 2.0 takes it on
                                         its trial and final layouts (``make
                                         grade-crossing-report``), and release 2.1 on its
                                         final layout (``make lp-crossing-report``).
``scripts/check_spares.py``              from release 1.1: the spare groups, their places
                                         against the grid and the keep-outs, their ties,
                                         open outputs and flop clocks. In release 1.2 it
                                         takes the ECO's list of used cells (``--used``).
                                         A listed cell must drive a load and have an
                                         input off the tie net, any other cell must stay
                                         tied with open outputs, and the cells and groups
                                         left are counted. In release 2.0 it checks the
                                         46 groups of the grade's layout with none used
                                         (``make grade-check-spares``). Release 2.1 runs it
                                         in the level's own make with a reach of 9 um
                                         (``make lp-check-spares``, section 17.3).
``scripts/compare_lef_pins.py``          release 2.0: the outline and every pin shape of
                                         the grade's LEF against the LEF of 1.2, the M9
                                         supply pins included (``make grade-lef-pins``).
                                         Release 2.1 compares its LEF with that of 2.0
                                         (``make lp-lef-pins``).
``scripts/mask_diff.py``                 release 1.2: the nets and layers that differ from
                                         the 1.1 layout. It fails on a change in a held
                                         layer (V5 to M9), in the cells, pins or supply
                                         wires, or on a removed net.
Sign-off                                 the testbench on RTL and netlists, coverage,
                                         mutants, equivalence, crossings, timing in both
                                         modes at SS and FF, power grid, IR drop, DRC and
                                         LVS
=======================================  ==================================================

Both checks of release 1.2 are seen to fail on a bad input by ``make
eco12-checks-selftest``: the spare check on a list without one used cell,
and the mask check on the 1.0 layout taken as the later one against 1.1
with M6 held. ``make grade-check-spares-selftest`` takes the tie cell out of
a spare group of the grade's layout and sees the spare check fail on it,
``make grade-check-floorplan-selftest`` sees the floorplan check fail
against a frozen die 1.08 um wider, and ``make grade-lef-pins-selftest``
sees the pin comparison fail on one VDD strap moved by 2.7 um.

----------------------------------
13. Lane count and first synthesis
----------------------------------

13.1 Rule
---------

The first synthesis runs at ``LANES`` = 8. From its total cell count N8 and
the cell count L of one lane, the count at n lanes is taken as N8 + (n - 8)
L. ``LANES`` is set to the value among 8, 9 and 10 whose count lies nearest
50,000, and a tie goes to the smaller value. Values 6 and 7 are excluded
because they miss the acquisition bound of section 7.2. The chosen value is
synthesized, its figures are recorded in runs/, and the outline of section
11.1 is computed again from them.

13.2 First synthesis figures
----------------------------

The table below gives the figures of the synthesis at the slow corner
(record runs/r01). The cell counts exclude the eight SRAMs, and the area
includes them.

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
Standard cells at 6, 7, 8, 9 and 10 lanes   29,133, 31,595, 33,999,
                                            36,373 and 38,789
Cells of one lane (L)                       about 2,400
Chosen ``LANES``                            10
Standard cells at the chosen count          38,789, of which 6,827 flops
Cell and SRAM area (um2)                    8,657.2
Core outline at 54% (um x um)               156.06 x 104.22
==========================================  ==========================

Even at 10 lanes the count lies 22% under the planned 50,000, because the
plan's estimate of 4,500 cells a lane was nearly twice the measured one. The
plan accepts only 6 to 10 lanes, so no value comes nearer.

13.3 RTL freeze
---------------

The RTL is frozen at commit e27e3a4, the first with ``LANES`` at 10. From
then on an RTL change needs a reason from a report, a review or a failing
test. The freeze fixes the items listed below.

=========================  ==================================================
Item                       Frozen value
=========================  ==================================================
Die                        160.38 um x 108.54 um
Core                       156.06 um x 104.22 um, at 54% for cells and SRAMs
Pin edges                  ``sym_*`` west, ``est_*`` east, AXI4-Lite,
                           ``irq``, ``axi_aclk`` and ``axi_aresetn`` north,
                           ``core_clk`` (mid edge), ``core_rst_n`` and test
                           pins south (section 11.4)
Vt                         LVT throughout, SLVT on at most 28% of the cells
=========================  ==================================================

Changes after the freeze:

=========  ==================================================================
Commit     Change and reason
=========  ==================================================================
db3239d    Leaf gates on seldom-written registers and operand isolation in
           refinement (sections 3.7 and 10.1). Reason: the power report of run
           r06 put tracking power at 35.95% of acquisition power, above the
           35% limit (runs/r07).
0e40394    Release 1.1, as the patch eco/patches/01_settings_copies.patch:
           copies of GAIN and TRACK_MIN on the refinement clock and of
           LOCK_RATIO and MIN_METRIC on the metric clock (section 14).
           Reason: the crossing report of run r09 put the skew that the
           crossings tolerate at 20.9 ps, against the 80 ps of section 9.1.
9f424c8    Release 1.2, as the patch eco/1.2/patches/01_weak_pass.patch: the
           weak-pass register in refinement (sections 5.3 and 15). Reason: a
           single weak tracking block cost a whole acquisition without lock.
=========  ==================================================================

Release 2.0 changes no RTL. Its only patch,
``grade/patches/00_design_clocks.patch``, changes the clock periods and the
constraints path in the design file (section 16.1). The grade keeps the
die, the core outline, the pin edges and the Vt rule of the table above.
Release 2.1 changes no RTL either and has no patch of its own (section
17.1).

-------------------------
14. Release 1.1 as an ECO
-------------------------

Release 1.1 is an ECO on the routed 1.0 database. The 1.0 RTL, constraints,
scripts and sign-off configuration stay as they are, so ``make`` still
builds release 1.0. The changes to the RTL, the constraints, the testbench
and the model are patches in ``eco/patches``, which ``make`` applies to a
copy of the sources in ``build/falcon_foe_eco/src``. The patched RTL is
synthesized only to give the register names and the netlist that the
equivalence proof compares with. The ECO's stages then work on a copy of
the 1.0 database, as listed below.

==========  ===================================================================
Stage       Work
==========  ===================================================================
edit        the 74 settings copies, their inverters and the clones of the
            buffers that fed both clocks, and the 46 spare groups, legalized
            into free sites with every 1.0 cell locked, then routed
repair      hold cells on the crossing paths under the 1.1 constraints, with
            every 1.0 cell held at its size and place
finish      the 1.0 fill script
==========  ===================================================================

14.1 Settings copies
--------------------

GAIN and TRACK_MIN are read by refinement at each tracking update, and
LOCK_RATIO and MIN_METRIC by the metric unit at each lock decision. In 1.0
these paths ran from the AXI registers into the adder of the estimate, the
magnitude compare, the ratio products and the floor compare, and the
GAIN path had 23.4 ps of setup slack at SS (runs/r09). Each is now copied
into a register on the reading unit's clock (``gain_setting``,
``track_min_setting``, ``ratio_setting`` and ``min_metric_setting``), which
loads on every clock of the unit, as ``shift_setting`` does. The arithmetic
then starts at a core register, and the crossing ends at the copy. A GAIN or
TRACK_MIN write reaches an update one core cycle later than in 1.0, as the
interface specification states. The copies are not on the scan chains,
because stitching them would rewire the routed chain ends of the frozen
layout. Each loads from a scanned register in every clocked cycle, so its
stuck-at faults show after two capture cycles.

14.2 Hold on the crossings
--------------------------

Hold into either domain is met with delay cells on the crossing paths. The
repair may use the hold buffers ``HB1xp67`` to ``HB4xp67``, which the rest
of the flow does not use, and every 1.0 cell is marked dont_touch during it,
so that no cell is resized or moved and the clock tree stays as built.

-----------------------------------
15. Release 1.2 as a metal-only ECO
-----------------------------------

Release 1.2 changes the end of tracking (section 5.3) and is made in the
metal layers of the routed 1.1 database, with spare cells that 1.1 placed.
No cell is added, removed, moved or resized, and the layers from V5 up keep
the masks of 1.1. The sources, patches, scripts and sign-off configurations
of 1.0 and 1.1 stay as they are, so ``make`` still builds release 1.0 and
``make eco`` release 1.1. Release 1.2 has its own folder ``eco/1.2``, make
include ``eco/1.2/eco.mk`` and build folder ``build/falcon_foe_eco_1_2``.
``make eco12-sources`` applies the 1.1 patches and then those of
``eco/1.2/patches`` to a fresh copy of the sources in
``build/falcon_foe_eco_1_2/src``. ``01_weak_pass.patch`` adds the register
to ``foe_refine``, and ``02_weak_pass_tests.patch`` gives the model the same
rule, rewrites two testbench runs and points the testbench at
``tests/cases/1.2``. The patched RTL is synthesized only for the register
names and the netlist that the equivalence proof compares with. The stages
listed below then work on the 1.1 ``final.odb``.

==========  ===================================================================
Stage       Work
==========  ===================================================================
edit        ``eco/1.2/edit.tcl`` finds the four 1.1 nets that the new logic
            reads and checks each against the registers it must come from,
            chooses the spare cells, rewires them and moves the two readers
            of the magnitude compare to the new lock decision. It removes the
            wiring of the 15 changed nets and lists them and the used spares.
route       ``eco/1.2/route.tcl`` turns the wires of every other net into
            fixed special wiring and routes only the changed nets, on M2 to
            M5. It fails on a router violation or a changed net left without
            a route.
splice      ``scripts/splice_routes.py`` copies the route of each changed net
            into the edited DEF, after checking that both files connect it to
            the same pins. Every other line stays as 1.1 wrote it.
finish      ``eco/1.2/finish.tcl`` checks placement and antennas, writes the
            database and netlist, extracts parasitics and reports timing at
            SS and FF, with the worst paths through the rewired cells.
==========  ===================================================================

A detailed route of the whole database may move wires of neighbouring nets
on any layer, which a metal-only change must not do. The route session
therefore sees every other net as fixed shapes, and its database is used
for nothing but the new routes, because it holds those nets as special
wiring. The edit removes no fill, and the scan chains are those of 1.1.

15.1 Weak-pass logic
--------------------

The new logic reads four nets of the 1.1 netlist: the magnitude compare
(``magnitude_ok``), the inverted decode of the UPDATE step, and the inverted
outputs of the sequencer's lock clear and acquisition load registers. The
decode is taken inverted because its true net runs on M6, and a branch of
it would change the M6 and V5 masks. The spare cells used are listed below,
with the logic that each gives.

======================  ========  ==================================================
Cell                    Kind      Output
======================  ========  ==================================================
``spare_4_1_nor2_1``    NOR2      inverted ``lock_kept``, from ``magnitude_ok`` and
                                  the flop's inverted output
``spare_4_1_inv_1``     inverter  ``lock_kept`` = ``magnitude_ok`` or not
                                  ``weak_pass``, to the next state of ``track_ok``
                                  and ``est_lock``
``spare_4_1_inv_2``     inverter  ``magnitude_low``
``spare_4_1_inv_3``     inverter  ``lock_clear``
``spare_4_1_nor2_2``    NOR2      ``update_now`` = UPDATE and not ``lock_clear``
``spare_4_0_nor2_1``    NOR2      hold term, ``weak_pass`` and not ``update_now``
``spare_4_0_ao21_1``    AO21      hold term, or ``update_now`` and
                                  ``magnitude_low``
``spare_4_0_oa21_1``    OA21      the AO21's output and not ``acq_load``, with A2
                                  left tied low
``spare_4_0_flop_1``    DFFHQNx1  ``weak_pass``, register ``u_refine.weak_pass``
======================  ========  ==================================================

The flop is chosen by its clock. It must sit on a leaf behind the
refinement root gate ``u_refine_gate.u_cell``, the clock of the RTL
register. A flop behind another unit's gate would miss its loads, and one on
an ungated leaf would differ from the RTL register in its next-state
function, so the equivalence proof would fail. The edit takes the spare flop on such a leaf that is nearest
the decision logic, ``spare_4_0_flop_1`` on ``clknet_leaf_14__07308_``. Its
clock pin stays where 1.1 connected it, so no clock wire changes. The
decision gates come from the group nearest the magnitude compare and the
next-state gates from the flop's own group. The used cells keep their spare
names, since the equivalence proof pairs registers by their function, and
it proves the layout against the synthesized netlist that holds
``u_refine.weak_pass`` (run r11). A renamed cell would count as one cell removed and
one added against goals of zero. The new logic reads only core registers,
so it adds no crossing path.

15.2 Frozen layout and masks
----------------------------

``signoff/falcon_foe_eco_1_2.toml`` signs off release 1.2 with the same
locked limits. Its ``[frozen]`` table starts from the 1.1 ``final.def``,
keeps the base layers, pins, pin order, outline and clock tree, holds the
layers V5 to M9, and sets goals of zero for cells added, removed, moved and
resized. The changes against 1.1 are listed below.

==========================  ===================================================
Item                        Change
==========================  ===================================================
Cells                       9 spare cells rewired, none added, removed,
                            moved or resized
Nets                        15 changed: 9 new, and 6 rewired (the four tapped
                            nets and the tie nets ``spare_4_0_low`` and
                            ``spare_4_1_low``)
Routes                      M2 to M5 only
Masks that change           M1 to M5 and V1 to V4 (9 masks)
Masks kept                  every base layer, and V5 to M9
==========================  ===================================================

The M1 shapes that differ are all lower enclosures of V1 vias onto cell
pins, so no M1 wire changes. ``scripts/mask_diff.py`` (``make eco12-masks``)
lists the nets and layers that differ from the 1.1 layout and fails on a
held layer. ``make signoff`` rebuilds and signs off 1.0, 1.1, 1.2, the
grade of section 16 and its release 2.1 of section 17 from a clean
checkout, each in its own build folder.

------------------------------------------
16. Release 2.0, the 1,250 MHz speed grade
------------------------------------------

Release 2.0 is a speed grade of release 1.2 for DSPs whose core clock runs
at 1.25 GHz. Its function, ports, registers, lane count, SRAMs, reset scheme
and modes are those of 1.2. It fits the slot of 1.2 in a chip, with the same
die, signal pin shapes, pin order and M9 supply straps. Unlike 1.1 and 1.2 it
is not an ECO but a new layout, built from the 1.2 RTL through GDS at the
periods of section 16.2. Releases 1.0, 1.1 and 1.2 stay as they are.

16.1 Level and sources
----------------------

The grade is the sign-off level ``falcon_foe_1250``. Its configuration
``signoff/falcon_foe_1250.toml`` includes the locked
``signoff/falcon_foe_1250.limits.toml``, and it builds in
``build/falcon_foe_1250/``. Its own files stand in ``grade/``, as listed
below.

==========================  ======================================================
File                        Contents
==========================  ======================================================
``grade/grade.mk``          make include, with the source copy and the
                            ``grade-*`` targets
``grade/config.mk``         settings that replace those of 1.0 in the grade's make
``grade/constraints/``      ``func``, ``shift`` and ports constraints at the
                            grade's periods
``grade/patches/``          ``00_design_clocks.patch``
``grade/floorplan.tcl``     the 1.0 floorplan, then the signal pins of 1.0
                            (section 16.5)
``grade/clock_tree.tcl``    the 1.0 clock-tree stage, then the spare groups
                            (section 16.5)
==========================  ======================================================

``make grade-sources`` copies the sources into ``build/falcon_foe_1250/src``
and applies the 1.1 patches, the 1.2 patches and then those of
``grade/patches``. The grade has one patch, and it changes only the design
file. It sets the clock periods to 0.8 ns and 1.6 ns and points the
constraints path at ``grade/constraints``. The RTL of the grade is therefore
exactly that of 1.2, and so are the testbench, the model and the cases of
``tests/cases/1.2``.

``make grade-TARGET`` runs the 1.0 target TARGET in a make of its own with
``GRADE=1250``. In that make ``grade/config.mk`` replaces the build folder,
the constraints and the flow settings that differ, and the 1.x builds never
read it.

16.2 Clocks and port budgets
----------------------------

The clocks keep their names, ports and edges, and only their periods change,
as listed below.

============  ============  ===================  =====  ====================
Clock         Port          Functional period    Shift  Uncertainty
============  ============  ===================  =====  ====================
``core_clk``  ``core_clk``  0.800 ns (1.25 GHz)  10 ns  8 ps hold, 28 ps
                                                        setup
``axi_clk``   ``axi_aclk``  1.600 ns (625 MHz)   10 ns  8 ps hold, 28 ps
                                                        setup
============  ============  ===================  =====  ====================

``axi_aclk`` is still ``core_clk`` divided by two outside the block, with
aligned rising edges. Paths between the clocks keep the uncertainty of
release 1.1, 108 ps for setup and 88 ps for hold either way, so the
crossings must still tolerate 80 ps between the two clock pins. The
insertion and skew targets of section 11.6 are unchanged.

The port budgets of the specification stay as they are in ps (380 ps on
``sym_*``, 470 ps on ``est_*`` with 10 fF, 850 ps on the AXI4-Lite ports and
``irq``), and so do the project's own budgets of 380 ps on ``scan_in`` and
470 ps on ``scan_out``. The time left inside the block for each kind of path
at the slow corner is derived in the table below, before the 5% derates and
from the mean clock arrival at the registers.

=====================================  ====================================================
Path                                   Time inside the block
=====================================  ====================================================
Core register to register              800 - 28 = 772 ps for clock-to-Q, logic, wire and
                                       setup, about 600 ps of logic (15 LVT or 20 SLVT
                                       stages of 35 to 45 ps)
``sym_*`` to the port register         800 - 380 - 28 = 392 ps, and about 330 ps for the
                                       ``sym_valid`` leaf-gate enable after the gate's
                                       setup and its earlier clock
Estimate register to ``est_*``         800 - 470 - 28 = 302 ps for clock-to-Q and the
                                       wire to the east pins
AXI4-Lite and ``irq``                  1,600 - 850 - 28 = 722 ps
Core to AXI and AXI to core            800 - 108 = 692 ps, less the slow-corner delay of
                                       the hold cells that the 88 ps hold uncertainty
                                       puts on the same paths
Root-gate enable                       about 800 - 28 - 125 = 650 ps before the gate's
                                       setup, with its clock about 125 ps early
=====================================  ====================================================

The closest pair of edges between the clocks is one core period apart, which
is why the crossings have 692 ps before their hold cells. The crossings are
therefore judged by the crossing report after the clock tree and hold
repair, because the hold cells appear only then.

16.3 Reset bounds
-----------------

The bounds on the reset inputs were derived from the 1.x periods, and the
grade's own ports constraints derive them again, as listed below.

=========================================  ========  ========  ======================================
Bound                                      1.x       2.0       Derivation
=========================================  ========  ========  ======================================
``core_rst_n`` to the synchronizer         470 ps    400 ps    half a core cycle
``axi_aresetn``, every other path          941 ps    800 ps    a core cycle
``axi_aresetn`` to the VALID and READY     1,882 ps  1,600 ps  an AXI cycle including the master's
outputs                                                        850 ps, which leaves 750 ps inside
=========================================  ========  ========  ======================================

The 1.x bound of 1,882 ps would leave 1,032 ps inside the block at 625 MHz,
where the master's next edge allows 750 ps. The locked limits of the grade
cap the longest ``set_max_delay`` at 1.6 ns.

16.4 Trial and pipeline
-----------------------

RTL stages were to be added only where a placed trial showed the need. The
1.2 sources were synthesized at 0.8 ns and placed on the 1.x floorplan with
SLVT allowed (run r12). Synthesis gave 39,167 cells, and its own timing
estimate missed 800 ps by 53 ps. Placed and before any timing repair, the
trial had a worst setup slack of -60.5 ps, a total of -729.3 ps and 37
failing endpoints, in the units listed below.

===========  =========  ===========  ===================================================
Unit         Endpoints  Worst slack  Worst path
===========  =========  ===========  ===================================================
Lanes        32         -60.5 ps     ``g_lane[4].u_lane.frequency[0]`` to
                                     ``sine_index[1]``, the phase accumulator's adder
                                     into the table index
Refinement   5          -21.9 ps     ``u_refine.segment[1]`` to ``unwrapped[0][20]``
Other units  0
===========  =========  ===========  ===================================================

The trial then went on through the flow. Its slacks after each stage are
listed below (run r12).

=========================================  ============  ==========================
Stage                                      Setup at SS   Hold at FF
=========================================  ============  ==========================
Placed, no repair, ideal clocks            -60.5 ps      n/a
Clock tree and repair at global route      +4.9 ps       -24.0 ps, on
                                                         ``scan_out[15]`` only
Routed, AXI chain's ports on ``axi_clk``   +12.7 ps      +8.7 ps
=========================================  ============  ==========================

The hold failure at global route lay on a scan port and is treated in
section 16.6. The routed trial's crossing report gives 102.6 ps with
``axi_aclk`` late and 103.0 ps with it early, and its clock trees give
220.5 ps of insertion on ``core_clk``, 231.1 ps on ``axi_clk`` and 26.1 ps
of skew at SS.

The placed paths closed with the repair after the clock tree, so no RTL
stage was added. The grade has no RTL change, and because none was written,
no review of RTL changes took place. The settings copies still feed
``est_offset``, ``est_valid``, ``est_lock`` and the weak-pass register with
no register between, so a GAIN or TRACK_MIN write takes effect at the same
update as in 1.2. The cycle counts of 1.2 hold, as listed below.

==========================================  =============  ==========  ==================
Figure (cycles)                             Limit          1.2 (r11)   2.0 (run r13)
==========================================  =============  ==========  ==================
Acquisition at ten lanes                    28,840         28,718      28,718
Tracking latency                            1,100          1,057       1,057
==========================================  =============  ==========  ==================

16.5 Floorplan, pins and spare cells
------------------------------------

The floorplan of section 11 is kept as it is. The outline of 160.38 um by
108.54 um, the macros, regions and keep-outs, and the power grid of section
11.5 with its M9 straps are those of 1.x.

The pin placer places the pins by the grade's own netlist, which would move
them. ``grade/floorplan.tcl`` therefore runs the 1.0 floorplan and then moves
each of the 371 signal pins back onto its shape in the 1.0 floorplan, which
1.1 and 1.2 kept. The stage fails unless every signal pin lies exactly on
that shape. A first grade run without this step failed the sign-off's frozen
check with 349 pins moved and 289 changes of pin order (run r12). The
frozen table of the grade's configuration holds the pins, the pin order, the
outline and the M9 layer against the routed 1.2 layout.

The clock-tree stage ``grade/clock_tree.tcl`` runs the 1.0 stage and then
places the 46 spare groups of section 11.8 before routing, on the same 12
by 8 grid with the same cells and the placement script of 1.1
(``eco/spares.tcl``). Their inputs are tied low, and each spare flop is
clocked from the nearest ``core_clk`` leaf and stays off the chains. Every
spare cell and tie net is marked dont_touch, because the later repairs would
otherwise remove the unloaded cells or buffer the ties.

16.6 Scan
---------

The grade is stitched afresh into 16 chains of 6,898 scan flops. Every
functional flop is on a chain, the 74 settings copies and the weak-pass
register included, so scan now loads and observes them. The four
reset-synchronizer flops and the 46 spare flops stay off the chains. Chain
15 holds the AXI registers and shifts on ``axi_aclk``, and the core flops
fill chains 0 to 14. Chains 0, 2, 4, 6, 8, 10 and 12 hold 440 flops, chains
1, 3, 5, 7, 9, 11, 13 and 14 hold 441, and the AXI chain 15 holds 290 (run
r13). The order stands in ``build/falcon_foe_1250/scan_chains.txt``.

The grade's ports constraints time ``scan_in[15]`` and ``scan_out[15]``
against ``axi_clk``, and the ports of the other 15 chains against
``core_clk``. Timed against ``core_clk``, the ports of the AXI chain carried
the 88 ps hold uncertainty between the clocks, although no scan path
crosses between them. The trial's repair could not meet that hold, which
stood at -24.0 ps at FF on ``scan_out[15]`` (run r12).

16.7 Power, IR drop and Vt
--------------------------

Each SRAM is taken at 2.95 mW as if it were accessed every cycle, in the
sign-off's IR analysis and in the hand-off IR report. The 2.5 mW of section
11.5 is an energy per access at 1.0625 GHz, and scaled to 1.25 GHz it gives
2.95 mW, or 23.6 mW for the eight SRAMs. The limit of 2.5% per rail is
unchanged. With the standard cells estimated at about 21 mW, the block
draws about 45 mW against the 36.4 mW of 1.2, and the 1.2 drop of 2.03% on
VDD, scaled with it, becomes about 2.5%, at the limit.

M9 carries the supply pins of the LEF, so its straps stay exactly as in 1.2.
No grid change was made, and M8 and M9 are those of 1.x. The first sign-off
of the grade gave a drop of 2.46% on VDD and 2.03% on VSS, worst at the SRAM
of bank A0 (x 18.5 um, y 95.6 um, run r12). The release gives 2.45% on VDD
and 2.02% on VSS at 43.16 mW in the sign-off workload (run r13), which
leaves 0.05 points on VDD and stays an open item of 2.0. The hand-off report
gives a supply current of 61.9 mA. Release 2.1 adds shapes below M9 at the
capture SRAMs (section 17.5).

Dynamic power scales about equally in the acquisition, tracking and idle
windows, so the faster clock moves the power ratios little. Leakage does
not scale with the clock and is the same in every window, but at the
typical corner of the power figures it is almost all the SRAMs' own. On the
routed 2.0 layout the eight SRAMs leak 1.031 mW, the 41,713 LVT cells
0.056 mW and the 5,524 SLVT cells 0.049 mW, so an SLVT cell leaks on average
about 6.6 times as much as an LVT cell (sign-off per-instance power of the
control layout of run r17, typical corner). All SLVT cells together raise the tracking ratio by about 0.14
points. SLVT goes only where a path needs it, within the 28% of section
11.7, for its leakage at the slow corner and as good practice, not for the
ratio. Synthesis and the repair after the tree pick SLVT for speed,
and the grade's clock-tree stage then returns every SLVT data cell with at
least 100 ps of setup slack at SS to its LVT twin (``VT_RECOVERY_SLACK`` in
``grade/config.mk``). Clock cells keep their Vt, and the repair at global
route takes back any path that falls short. In run r12 this returned 829 of
6,355 SLVT cells and lowered the share from 13.44% to 11.69%. The ratios are
measured on the grade's netlist at 0.8 ns (section 12).

---------------------------------------------
17. Release 2.1, power recovery of the grade
---------------------------------------------

Release 2.1 is the grade of section 16 at lower power, for the same
products and the same slot in a chip. Its function, ports, registers, lane
count, SRAMs, reset scheme, modes, clocks and constraints are those of 2.0,
and so are the die, the signal pin shapes, the pin order and the M9 supply
straps with their vias. It is a new layout from the unchanged RTL, in which
synthesis, placement and the clock tree weigh the power of the sign-off
workload, and the grid below M9 is reinforced at the capture SRAMs.
Releases 1.0 to 2.0 stay as they are.

17.1 Level and sources
----------------------

The release is the sign-off level ``falcon_foe_1250_lp``. Its configuration
``signoff/falcon_foe_1250_lp.toml`` includes the locked
``signoff/falcon_foe_1250_lp.limits.toml``, and it builds in
``build/falcon_foe_1250_lp/``. The limits are those of 2.0 with the three
entries below.

======================  =======================  ==============================================
Entry                   Value                    Reason
======================  =======================  ==============================================
Goal ``power_mw``       at most 42.0 mW          1.16 mW below 2.0, within the bound of
                                                 section 17.4
Goal ``ir_drop_pct``    at most 2.40%, worse     a margin below the limit of 2.5% a rail,
                        rail                     which stays
``size_ratio``          1.0                      the size check holds the ceiling of 86,000
                                                 synthesized cells itself, not 1.5 times it
======================  =======================  ==============================================

The level's own files stand in ``grade/2.1/``, as listed below.

==============================  ======================================================
File                            Contents
==============================  ======================================================
``grade/2.1/lp.mk``             make include, with the source copy and the ``lp-*``
                                targets
``grade/2.1/config.mk``         settings that replace those of 2.0 in the level's
                                make
``grade/2.1/global_place.tcl``  global placement priced by the workload's power
``grade/2.1/power_grid.tcl``    the 1.0 grid, then the shapes of section 17.5
==============================  ======================================================

``make lp-sources`` copies the sources into ``build/falcon_foe_1250_lp/src``
and applies the patches of 1.1, 1.2 and 2.0, then any in
``grade/2.1/patches``. Release 2.1 has none, so its RTL, testbench, model
and cases are those of 1.2 and its clock periods those of 2.0. ``make
lp-TARGET`` runs the 1.0 target TARGET in a make of its own with
``GRADE=1250 GRADE_RELEASE=2.1``, in which ``grade/config.mk`` and then
``grade/2.1/config.mk`` replace settings. With the settings of 2.0 this make
rebuilt the final DEF of 2.0 byte for byte, and every change of section
17.3 was judged against that control.

The frozen table of the configuration holds the pins, the pin order, the
outline and the M9 layer against the routed 2.0 layout. The frozen check
records every via on each layer that it spans, so no via to M9 can be added
or moved.

17.2 Where the power goes
-------------------------

Before any change the power of the routed 2.0 layout was split by unit and
by group in each window (``make grade-power-split``, run r15). The split
showed that the own power check extracts the layout but never hands the
extracted wire to the timer, so the check's figures of 1.x and 2.0 count the
pins' capacitance only. Release 2.1 runs the check with the wire
(``POWER_RATIO_OPTIONS`` = ``--wire`` in ``grade/2.1/config.mk``). The
figures of the earlier releases are kept as recorded and marked as
pin-only. The 2.0 windows are given both ways below, in mW (run r15).

============  =========  =========
Window        Pins only  With wire
============  =========  =========
Acquisition   23.13      25.21
Tracking      7.81       8.29
Idle          2.15       2.24
============  =========  =========

With the wire the tracking ratio of 2.0 is 32.89% and its idle ratio
4.81%, against 33.77% and 4.83% from the pins alone. The groups of 2.0 with
the wire are listed below, in mW (run r15).

===================================  ===========  ========  ======
Group                                Acquisition  Tracking  Idle
===================================  ===========  ========  ======
Flops behind clock gates             7.50         1.19      0.02
Free-running flops                   0.19         0.20      0.20
Combinational cells                  9.12         1.64      0.12
Clock trunk ahead of the root gates  0.74         0.74      0.74
Clock tree behind the root gates     2.69         0.46      0.00
Clock gates added by synthesis       1.81         0.26      0.03
Other clock gates and buffers        0.06         0.05      0.02
Clock wire                           0.76         0.18      0.09
SRAMs (Liberty)                      2.34         3.58      1.03
Total                                25.21        8.29      2.24
===================================  ===========  ========  ======

The lanes take 87.8% of the cell power in acquisition and 45.2% in
tracking. The clock network draws 6.06 mW in acquisition, 1.69 mW in
tracking and 0.88 mW in idle. The 2.0 tree built 256 of its 305 buffers as
x12f whatever they drove, and those buffers draw 2.71 mW in the sign-off's
per-instance power (run r17). Leakage is almost all the SRAMs' own (section
16.7), so the saving has to be dynamic.

17.3 Changes and their savings
------------------------------

The changes below were made in this order, each on the database of the one
before. Each was kept only when the own power check, wire counted, showed a
saving on its own database.

* Tree buffers sized by load. ``CTS_BUFFERS`` lists ``BUFx4f``,
  ``BUFx6f``, ``BUFx8`` and ``BUFx12f``, and the tree builder picks each
  buffer by its load. The root buffer and the root gates stay as in 2.0.
* Placement and the tree's repairs priced by power. The sign-off workload
  runs on the RTL at 0.8 ns from its first cycle, and the switching of the
  ports is dumped (``power_test/workload_ports.vcd``). Global placement
  (``grade/2.1/global_place.tcl``) and the repairs of the clock-tree stage
  read that activity and weigh the power of each move against its area.
* Power-weighted synthesis. Synthesis reads the same activity and counts 1%
  of power as worth 1% of area. It chooses clock gates by activity and
  builds 85 gates for 5,747 register bits. In 2.0 synthesis added 851
  small gates, which drew 1.81 mW in acquisition, and the tree behind the
  root gates drew 2.69 mW (run r15). Every register is kept under its RTL
  name.
* Grid below M9 at the capture SRAMs (section 17.5).

The savings are listed below in mW, from the own power check with the wire
on each change's database (trial runs of run r17). A is the acquisition
window and T the tracking window.

==================================  ==============  =====  =====  =====  =====  ========
Step                                Sign-off power  A      T      dA     dT     T / A
==================================  ==============  =====  =====  =====  =====  ========
2.0 (run r15)                       43.16           25.21  8.29                 32.89%
Tree buffers sized by load          42.79           24.81  7.97   -0.40  -0.32  32.14%
Power-priced placement and repair   42.69           24.68  7.92   -0.13  -0.05  32.10%
Power-weighted synthesis            41.29           22.84  7.62   -1.84  -0.30  33.36%
Grid below M9, final 2.1            41.28           22.83  7.63   -0.01  +0.01  33.41%
==================================  ==============  =====  =====  =====  =====  ========

Three changes did not pay and were taken back. The power recovery of the
timing repair on the routed database changed no cell, because the layout
tool took its own trial back. A root buffer of x12 in place of x16 saved
0.10 mW but lowered the flow's hold slack at FF to +3.9 ps. An option that
lets the repairs spend setup slack on power left the spare cells without a
legal place.

The power-priced placement packs the registers round their clock leaves,
and the legalizer then found room for one spare flop only 8.4 um from its
grid point. The spare stage and the spare check of 2.1 therefore allow a
cell 9 um from its point (``SPARE_PLACE_REACH``), against 5 um in 1.1 and
2.0. The grid points are still kept or dropped by the 5 um square of
section 11.8, so the 46 groups are those of 2.0. The spare check of the
level runs in the level's own make, where the list of tree buffers that it
follows from the clock is that of 2.1.

17.4 The tracking-ratio bound with wire
---------------------------------------

The tracking ratio is the tracking window's power over the acquisition
window's, SRAMs included. The SRAMs draw more in tracking than in
acquisition, so every group of cells has a tracking share below 35%, and a
cut of the same fraction in every window raises the ratio. The Falcon-FOE
architecture, section 12.4, derives the bound from the pin-only figures of
2.0, which leave 0.285 mW of room. With the wire, A is 25.21 mW and T is
8.29 mW (run r15), so savings dA and dT keep the ratio within 35% only if
dT is at least 0.35 dA less the room of 0.35 x 25.21 - 8.29 = 0.53 mW.

Release 2.1 takes 2.38 mW off acquisition, so it needs at least 0.30 mW off
tracking, and it takes 0.66 mW (run r17). The tree buffers give half of
that, because part of the tree runs in tracking, and power-weighted
synthesis gives most of the acquisition saving. Its ratio is 33.41%.

A tree change was accepted only if the idle window's clock power did not
rise, because tree that runs in every window raises the ratio. That power
fell from 0.88 mW in 2.0 (run r15, with the wire) to 0.54 mW in 2.1 (run
r17), and the root gates stay near the root.

17.5 Grid below M9
------------------

Release 2.0 meets the drop limit with 0.05 points to spare, at the VDD pins
of bank A0's SRAM (2.45%, run r13). The goal of 2.1 is 2.40% on the worse
rail, and M9 and every via to it are frozen, so the margin comes from M8
and the stacks below it. Over an SRAM the 1.0 grid breaks its M8 straps
where the SRAM stacks cross them, and each piece left reaches a single M9
strap, so the current of the SRAM's pins runs along its thin M4 pins to the
few straps that are fed (run r16).

The grid stage ``grade/2.1/power_grid.tcl`` runs the 1.0 grid of section
11.5 unchanged and then adds the shapes below on VDD at each of the six
capture SRAMs (``u_capture.u_bank_*``).

=====================  ==============================================================
Shape                  Where
=====================  ==============================================================
M8 line, 0.2 um        along each VDD pin row over its stack pads, where it clears
                       the other net. It ties every M9 strap over the macro to the
                       fed one through the M8-to-M9 vias of the 1.0 stacks.
Stack M4 to M8         one between each two 1.0 stacks of a lined row, a copy of a
                       1.0 stack without its via to M9
M8 piece               in each gap of a broken VDD strap over the macro, where it
                       clears the other net
=====================  ==============================================================

No shape is drawn on M9, and no via to M9 is added or moved. A shape is not
drawn where it would leave a gap below the M8 spacing or an edge less than
the M8 minimum step (0.04 um) from that of a shape it overlaps. The lines
stay 0.2 um wide, below the 0.5 um at which the M8 spacing rule grows. Run
r16 tried the grid on the 2.0 layout first. The drop of the release is
listed below.

=====  ==============================  ==============================
Rail   2.0 (run r13)                   2.1 (run r17)
=====  ==============================  ==============================
VDD    2.45%, 17.1 mV at bank A0       1.77%, 12.4 mV at bank B1
VSS    2.02%, 14.1 mV at bank A1       2.01%, 14.1 mV at bank A1
=====  ==============================  ==============================

VSS is now the worse rail, 0.39 points under the goal, and was not
treated. The frozen check shows 0 changes on M9 (run r17).

17.6 Verification
-----------------

The testbench of 1.2 with its models and cases is locked, and it passes
unchanged on the 2.1 RTL and netlists at 0.8 ns. Coverage and mutants run
on the 2.1 RTL, which is that of 1.2, and catch 90% of all mutants and 95%
of the control mutants with the same four survivors (run r17).
Equivalence of the placed netlist with the RTL is proven. The own checks
and power ratios run on the 2.1 netlist at 0.8 ns, with the power check
counting the wire.

A cheaper tree must keep the port registers within 5% of the period (40
ps) of the mean clock arrival, the crossings at 80 ps either way and hold
at FF, so the tree's skew target stays at 50 ps and a tree was kept only
after the crossing report and the sign-off's clocks check passed at SS and
FF. The tree of 2.1 gives the figures below (run r17).

==========================================  ========  =============  =============
Figure                                      Limit     2.0 (run r13)  2.1 (run r17)
==========================================  ========  =============  =============
Insertion ``core_clk`` at SS (ps)           350       220.8          235.0
Insertion ``axi_clk`` at SS (ps)            420       233.2          232.2
Skew ``core_clk`` at SS (ps)                80        22.7           34.2
Crossing skew tolerated, late / early (ps)  80        100.0 / 107.6  101.5 / 108.2
Hold slack at FF (ps)                       0         +7.7           +7.2
==========================================  ========  =============  =============

The chains are stitched afresh, with the counts of 2.0 (section 16.6), and
the scan shift gives 0 wrong bits. The 46 spare groups hold 460 cells,
0.95% of the logic cells, and the longest clock stub of a spare flop is
34.8 um (run r17).

--------------------------------
18. Release 3.0, the 2:1 outline
--------------------------------

Release 3.0 is the design of release 2.1 laid out afresh for a second host
chip, whose DSP leaves the block a 2:1 slot between the equalizer and
carrier recovery, no larger in area than the die of 2.x. Its function,
ports, registers, lane count, SRAMs, reset scheme, modes, clocks and
constraints are those of 2.1, and so are its power and drop goals. It is
not a drop-in for 2.x, because the die, the pin positions and the M9 supply
straps are new. Each signal pin keeps its edge and its order along that
edge, so that the host's bus plan can follow that of the first chip.
Releases 1.0 to 2.1 stay as they are.

18.1 Level and sources
----------------------

The release is the sign-off level ``falcon_foe_1250_wide``. Its
configuration ``signoff/falcon_foe_1250_wide.toml`` includes the locked
``signoff/falcon_foe_1250_wide.limits.toml``, and it builds in
``build/falcon_foe_1250_wide/``. The limits are those of 2.1, with the
goals of at most 42.0 mW of power and at most 2.40% of drop on the worse
rail, except for the die area. The goal ``die_area_um2`` is at most
17,407.6 um2 and has no lower bound, where 2.1 held the die to that of 1.2
from both sides.

The level's own files stand in ``grade/3.0/``, as listed below.

=============================  ======================================================
File                           Contents
=============================  ======================================================
``grade/3.0/wide.mk``          make include, with the source copy, the source
                               comparison and the ``wide-*`` targets
``grade/3.0/config.mk``        settings that replace those of 2.1 in the level's make
``grade/3.0/floorplan.tcl``    the outline, SRAMs, keep-outs and pins of sections
                               18.2 to 18.4
=============================  ======================================================

``make wide-sources`` copies the sources into
``build/falcon_foe_1250_wide/src`` and applies the patches of 1.1 and 1.2,
the 2.0 patch of ``grade/patches``, then those of ``grade/2.1/patches`` and
those of ``grade/3.0/patches``, in that order. With neither of the last two
folders holding a patch, the sources of 3.0 are those of 2.1 file for file.
``make wide-same-sources`` checks this. It compares the two patched source
trees, and the two design files after their folder names are swapped, and
it was seen to fail on a tree with one line added to ``foe_lane.sv``.
Synthesis of these sources with the settings of 2.1 gives the netlist of
2.1 byte for byte, with 40,927 cells (run r19).

``make wide-TARGET`` runs the 1.0 target TARGET in a make of its own with
``GRADE=1250 GRADE_RELEASE=3.0``, in which ``grade/config.mk``,
``grade/2.1/config.mk`` and then ``grade/3.0/config.mk`` replace settings.

No RTL change was written, so no review of RTL changes took place. The
settings copies still feed ``est_offset``, ``est_valid``, ``est_lock`` and
the weak-pass register with no register between (finding GR-1 of the design
review), and the cycle counts are those of 2.1.

18.2 Outline
------------

The 3:2 outline at 54% of section 11.1, frozen at RTL freeze, stays the
outline of 1.x and 2.x. The 2:1 outline is a product requirement of release
3.0 alone and was fixed at its first floorplan. Its core is a 2:1 rectangle
on whole rows and sites, and its die, with the margin of 2.16 um of section
11.1, may be no larger than the 17,407.6 um2 of 2.x. With sites of 0.054 um
and rows of 0.27 um, a 2:1 core has ten sites to a row. The largest such
core that fits is listed below beside that of 2.1.

=================================================  ==================  ==================
Figure                                             2.1                 3.0
=================================================  ==================  ==================
Core (um)                                          156.06 x 104.22     179.82 x 89.91
Rows and sites                                     386 of 2,890        333 of 3,330
Core area (um2)                                    16,264.6            16,167.6
Die (um)                                           160.38 x 108.54     184.14 x 94.23
Die area (um2)                                     17,407.6            17,351.5
Fill by the 8,898.0 um2 of cells and SRAMs         54.71%              55.04%
=================================================  ==================  ==================

One row more, 334 rows of 3,340 sites, would give a die of 184.68 um by
94.50 um (17,452.3 um2), 44.7 um2 over the slot. A 2:1 core at 54% needs
336 rows (54.06%) and a die of 185.76 um by 95.04 um (17,654.6 um2), 247
um2 over the slot. The slot therefore sets the fill, and 3.0 is filled to
55.04% where the 1.x outline asks 54%.

The floorplan stage takes the core as ``CORE_SITES`` = 3,330 by
``CORE_ROWS`` = 333, stops unless its width is twice its height within one
site, and reports the fill that the netlist gives. The floorplan check of
section 18.7 holds the core to 2:1 within one site and the fill to 55.0%
within one point.

18.3 Pins
---------

Each of the 371 signal pins keeps the edge, layer and shape that it has in
the 1.0 floorplan, which 2.0 and 2.1 kept, and the pins of an edge move
together. Their order along each edge and their spacing are therefore those
of 2.x. The west and east pins move down by 14.304 um (298 M4 tracks),
which is about the 14.31 um that the core lost at the top, because the
bank columns hang from the north edge. The north and south pins move east
by 15.36 um (320 M5 tracks), the growth of the capture region (section
18.4). The result is listed below in die coordinates.

=====  ============================================  =====  =====  ==================  ==============
Edge   Ports                                         Pins   Layer  Span (um)           Move from 2.x
=====  ============================================  =====  =====  ==================  ==============
West   ``sym_valid``, ``sym_start``, ``sym_data``    194    M4     y 31.69 to 88.04    14.304 um down
East   ``est_valid``, ``est_lock``, ``est_offset``   26     M4     y 57.90 to 72.11    14.304 um down
North  ``s_axi_*`` (112), ``irq``, ``axi_aclk``,     115    M5     x 90.54 to 173.48   15.36 um east
       ``axi_aresetn``
South  ``core_clk``, ``core_rst_n``, ``scan_en``,    36     M5     x 90.54 to 151.79   15.36 um east
       ``test_mode``, ``scan_in``, ``scan_out``
=====  ============================================  =====  =====  ==================  ==============

The north and south pins stand east of the capture region, which ends at
x 90.52 um, and the south pins west of the metric SRAM's pin strip, which
starts at x 160.26 um. The estimate pins stand above that strip, which
reaches y 49.16 um. ``core_clk`` lies 3.46 um east of the middle of the
south edge.

``grade/3.0/floorplan.tcl`` reads the pins of the 1.0 floorplan DEF
(``WIDE_PIN_SOURCE``), moves them by ``WIDE_PIN_SHIFT_X`` and
``WIDE_PIN_SHIFT_Y`` and writes the floorplan. It then reads the pins back
and fails if a pin has left its edge or its order, or stands over the
capture region on the north or south edge, beside the metric SRAM on the
east edge or under it on the south edge. The frozen table of the level's
configuration keeps only the pin order, against the routed 2.1 layout,
because the die, the pin positions and M9 are new.

18.4 Floorplan
--------------

The data flow still runs from west to east, and the regions keep their
order, as listed below in core coordinates.

=====================  =====================  ==================================================
Region                 Place                  Contents
=====================  =====================  ==================================================
Capture                x 0 to 88.36 um        port channel along the west edge, both banks as
                                              columns in the north, replica on the south edge
                                              in the middle of the channel between the banks,
                                              with strip and bank-write logic on each side
Lanes                  x 88.36 to about       LANES lanes in two columns, broadcast register on
                       152 um                 the west side at mid-height, lane 0 nearest the
                                              east
Metric and refinement  x about 152 to         metric SRAM in the south-east corner with its
                       179.82 um              pins facing west, refinement beside the estimate
                                              pins
Control                north band east of     sequencer and register file beside the AXI pins
                       the capture region
=====================  =====================  ==================================================

The height is what changes. A bank column of three 128x64 SRAMs is
3 x 21.6 + 2 x 1.08 = 66.96 um high and stands against the north edge of
the core, which leaves only 22.95 um of core below it. The replica SRAM
(256x32, 8.36 um by 42 um) no longer fits at the foot of the channel
between the banks as in 2.x. It stands on the south edge in the middle of
that channel, with its pins facing west, and overlaps the lowest SRAM of
each column by 19 um in height. A strip of logic lies on each side of it,
so that the pins of neither bank face the replica's back. The table below
derives the width of the capture region.

==================================================  ==========
Item, from the west edge of the core                Width (um)
==================================================  ==========
Port channel for the port register                  8.00
Bank A column, pins facing east                     16.72
Bank A halo and pin strip                           5.00
Strip and bank-write logic                          7.00
Replica pin strip and halo                          5.00
Replica                                             8.36
Replica halo                                        2.00
Strip and bank-write logic                          7.00
Bank B pin strip and halo                           5.00
Bank B column, pins facing west                     16.72
Halo east of bank B and space before the lanes      7.56
Total                                               88.36
==================================================  ==========

The channel between the banks is therefore 39.36 um wide, against 24 um in
2.x. The replica stands at x 43.902 um in die coordinates, on the site grid.
The metric SRAM (256x64, 16.72 um by 42 um) keeps the south-east corner with
its pins facing west. Each SRAM keeps the halo of 2 um and the soft keep-out
of 3 um along its pin edge of section 11.3. ``grade/3.0/floorplan.tcl``
finds the SRAMs by the name patterns ``u_capture.u_bank_a*``,
``u_capture.u_bank_b*``, ``u_capture.u_replica.*`` and
``u_metric.u_store.*``, reads their sizes from the masters and places them
with ``place_macro``. It stops if the channel leaves less than 5 um of logic
beside the replica, or if the capture region does not end at
``CAPTURE_WIDTH``.

The 2.1 netlist was placed first on this floorplan with the settings of
2.1, and its named paths were read at placement at the slow corner, with
ideal clocks, before anything else was changed (run r19, picture
``runs/placement_3_0_trial.png``). The 2.1 layout was rebuilt in the same
run for comparison. The worst setup slack of each group is listed below.

=====================================  ===========  ===========
Figure (run r19)                       2.1          3.0 trial
=====================================  ===========  ===========
Bank read to read register             +459.1 ps    +469.1 ps
Read register to broadcast register    +499.9 ps    +516.7 ps
Broadcast fan-out to the lanes         +307.2 ps    +321.1 ps
Estimate outputs to the east pins      +66.1 ps     +75.6 ps
Worst setup slack, placed              -49.0 ps     -77.8 ps
Failing endpoints, placed              282          73
Global-route overflow (tracks)         4            5
=====================================  ===========  ===========

The wider capture region moves the lanes further from the bank read ports,
but the paths of the broadcast keep more than 300 ps. The worst placed path
of 3.0 lies inside the metric unit's multiplier, and the repair after the
clock tree closes it, as it closes the lanes' multipliers in 2.1. The five
tracks of overflow are counted on the adjusted capacity, with free tracks
on each edge, and all lie on the column of gcells across the replica's west
edge. There the read bits of bank A2, the bank SRAM beside the replica,
cross the replica on M6 to the bank multiplexer east of it. No floorplan
change was called for, and detailed routing of the trial ended with 0
violations.

18.5 Supply grid
----------------

The grid keeps the layers, widths and pitches of section 11.5, and M9 is
drawn anew for the die, as listed below in die coordinates.

=================  ==========================================================
Layer              Shapes
=================  ==========================================================
M9 (vertical)      straps 0.6 um wide over the full die height, VDD at x =
                   4.86 um + k 2.7 um (2.7 um into the core), VSS at x =
                   6.21 um + k 2.7 um, 66 straps a net
M8 (horizontal)    straps 0.2 um wide on every other rail of their net,
                   0.07 um from the straps of the other net
Stacks             to the rails and to the SRAMs' M4 supply pins, as in
                   section 11.5
Below M9           at the six bank SRAMs, the M8 lines, extra stacks from M4
                   to M8 and joined M8 straps of section 17.5, on VDD and on
                   VSS
=================  ==========================================================

Release 3.0 treats both rails (``PDN_LP_NET`` in ``grade/3.0/config.mk``),
because 2.1 treated VDD only and VSS at bank A1 was its worse rail at 2.01%
(run r17). The pin rows of the 2:1 die leave some new M8 lines 102 nm off a
strap of their own net. Beside a strap of the other net 0.07 um away such a
step breaks rule M8.S.5, which asks 80 nm of space at an edge of 80 to
120 nm. The first 3.0 layout had one at bank A1 (y 57.64 um), and the
sign-off's drc sample found it. The grid stage therefore draws no new M8
shape that leaves a step of 80 to 120 nm against a shape of its own net
(``PDN_LP_M8_JOGS`` = 0.08 0.12). This drops one VDD line at each SRAM of
bank A.

The chip grid of the host must feed the M9 straps at the points below,
which are the sources of the sign-off's drop analysis. They form five
columns 43.2 um apart, centred on the die on the nearest strap of each net,
and three rows.

=====  =======================================  ============
Net    Columns, x (um)                          Rows, y (um)
=====  =======================================  ============
VDD    4.86, 48.06, 91.26, 134.46, 177.66       18, 54, 90
VSS    6.21, 49.41, 92.61, 135.81, 179.01       18, 54, 90
=====  =======================================  ============

The columns of 2.x start at x 10.26 um and 11.61 um. On this die their
fifth column would fall at 183.06 um on VDD, beyond the core, and at
184.41 um on VSS, beyond the die, and with four columns the metric SRAM
(x 165.3 to 182.0 um) would lie 24 to 42 um from the nearest one. The
centred columns put one over the metric SRAM, and the rows at y 54 and
90 um cross the bank columns.

The limit of 2.5% a rail and the goal of 2.40% on the worse rail apply,
with each SRAM at 2.95 mW as in section 16.7. The drop of the release is
listed below.

=====  ==============================  ==============================================
Rail   2.1 (run r17)                   3.0 (run r20)
=====  ==============================  ==============================================
VDD    1.77%, 12.4 mV at bank B1       1.92% at bank B1 (13.4 mV)
VSS    2.01%, 14.1 mV at bank A1       1.89% at bank A0 (13.2 mV)
=====  ==============================  ==============================================

18.6 Clock tree, scan and spares
--------------------------------

The clock tree keeps the settings of 2.1, with buffers of x4f to x12f sized
by their load and a tree skew target of 50 ps. Its root gates stand at the
centre of the new die. ``core_clk`` enters 3.46 um east of the middle of
the south edge, and ``axi_aclk`` on the north edge. The targets of section
11.6 are unchanged.

Scan is stitched afresh by location after global placement, into 16 chains
of 6,898 scan flops. Chain 15 holds the AXI registers and shifts on
``axi_aclk``. Every functional flop is on a chain, and the reset
synchronizers and the spare flops are not. With the flops of 2.x, the
chains keep the counts of section 16.6, in a new order
(``build/falcon_foe_1250_wide/scan_chains.txt``).

The spare grid is drawn anew for the 2:1 core, as 16 columns by 6 rows of
tiles of 11.239 um by 14.985 um, with one point at the centre of each tile.
A point is dropped by the rule of section 11.8, and the SRAMs with their
halos, the pin strips and the capture channels remove 51 of the 96 points.
The 45 groups left hold the ten cells of section 11.8 each, 450 cells in
all, or 0.93% of the logic cells (run r20). Every cell lies
within 5 um of its point (``SPARE_PLACE_REACH``), where 2.1 needed 9 um.
The ties, the open outputs and the clocking of the spare flops are those of
section 16.5.

18.7 Verification
-----------------

The testbench of 1.2 with its models and cases stays locked, and the
sign-off of 3.0 runs it unchanged on the 3.0 RTL and netlists at 0.8 ns.
Because the sources are those of 2.1 file for file, CI runs ``make
wide-same-sources`` and the sign-off's lock and design checks in place of a
second run of the same bench. CI then runs the flow of 3.0 through
placement, the proof of the placed netlist against the RTL, the early
sign-off of what it placed and the floorplan check.

The own checks of 2.1 run on 3.0, as listed below.

=======================================  ==================================================
Check                                    On release 3.0
=======================================  ==================================================
Scan shift simulation                    a pattern through each of the 16 chains
Four-state simulation                    no control output unknown after reset
``scripts/check_floorplan.py``           the settings of ``grade/3.0/config.mk``, the core
                                         at 2:1 within one site and the fill at 55.0%
                                         within one point (``--aspect 2 --aspect-sites 1
                                         --utilization 55.0 --utilization-tolerance
                                         1.0``)
Outline self-test                        ``make wide-outline-selftest`` runs the floorplan
                                         check on the floorplan without its top row of
                                         sites (core 179.82 um by 89.64 um), and it fails
                                         with "core 179.82 x 89.64 um has an aspect of
                                         2.006, not 2"
``scripts/check_spares.py``              45 groups with none used, reach 5 um (``make
                                         wide-check-spares``)
Clock and crossing reports               ``make wide-clock-report`` and ``make
                                         wide-crossing-report``
Power ratios                             the three windows with the extracted wire
Idle-lane operands                       no toggle of an idle lane's operands in the
                                         gate-level windows
Drop map and pictures                    ``make wide-drop-map`` and ``make wide-pictures``
Equivalence                              ``make wide-equivalence-final``, the routed
                                         netlist against the RTL
``scripts/drc_cuts.py``                  the sign-off's DRC deck on cuts around both bank
                                         columns and the metric SRAM, each run as slices
                                         10 um high that overlap by 1 um (``make
                                         wide-drc-cuts``). Cells and wires that touch a
                                         slice are kept whole, as in the sign-off's own
                                         windows, a marker counts in the slice that holds
                                         its centre, and rules that the sign-off's report
                                         counts as stock are not judged. It fails on the
                                         first 3.0 layout (M8.S.5 at bank A1).
=======================================  ==================================================

No comparison of LEF pins with an earlier release applies to 3.0, because
its pin positions and M9 are new. ``views/3.0/`` holds the LEF and the
Liberty views at SS and FF, which every sign-off of the level compares with
those that it rebuilds.

The clocks must meet the targets below, with the port registers within 5%
of the period (40 ps) of the mean clock arrival.

==========================================  ========  =============  ==============================================
Figure                                      Limit     2.1 (run r17)  3.0 (run r20)
==========================================  ========  =============  ==============================================
Insertion ``core_clk`` at SS (ps)           350       235.0          242.0
Insertion ``axi_clk`` at SS (ps)            420       232.2          263.8
Skew ``core_clk`` at SS (ps)                80        34.2           30.7
Crossing skew tolerated, late / early (ps)  80        101.5 / 108.2  104.0 / 94.0
Setup slack at SS (ps)                      0         +19.3          +23.1
Hold slack at FF (ps)                       0         +7.2           +4.3
==========================================  ========  =============  ==============================================
