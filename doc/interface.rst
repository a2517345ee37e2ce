..
   ======================================================================
   interface.rst
   Falcon-FOE ports, registers and bus behaviour
   ======================================================================

====================
Falcon-FOE interface
====================

--------
1. Ports
--------

The block takes training symbols from the equalizer on a valid-only bus,
gives its estimate to carrier recovery, and is configured through an
AXI4-Lite slave. Its ports are listed below. ``core_clk`` is 1.0625 GHz and
``axi_aclk`` is ``core_clk`` divided by two, with each rising edge of
``axi_aclk`` on a rising edge of ``core_clk``. Release 2.0 runs the same
ports at 1.25 GHz, and section 11 gives what differs.

===================  ===  =====  ============  =============================================
Name                 Dir  Width  Clock         Description
===================  ===  =====  ============  =============================================
``core_clk``         in   1                    core clock
``core_rst_n``       in   1      asynchronous  core reset, active low, synchronized inside
``axi_aclk``         in   1                    AXI4-Lite clock (``axi_clk``)
``axi_aresetn``      in   1      asynchronous  AXI reset, active low, synchronized inside
``sym_valid``        in   1      ``core_clk``  a beat is on ``sym_data``
``sym_start``        in   1      ``core_clk``  the beat is beat 0 of a training block
``sym_data``         in   192    ``core_clk``  eight symbols of both polarizations
``est_valid``        out  1      ``core_clk``  one-cycle strobe, a new estimate
``est_lock``         out  1      ``core_clk``  level, the engine is locked
``est_offset``       out  24     ``core_clk``  estimate, signed, in 2^-24 turn per symbol
``s_axi_awaddr``     in   12     ``axi_clk``   write address (bytes)
``s_axi_awprot``     in   3      ``axi_clk``   ignored
``s_axi_awvalid``    in   1      ``axi_clk``   write address valid
``s_axi_awready``    out  1      ``axi_clk``   write address ready
``s_axi_wdata``      in   32     ``axi_clk``   write data
``s_axi_wstrb``      in   4      ``axi_clk``   write byte strobes
``s_axi_wvalid``     in   1      ``axi_clk``   write data valid
``s_axi_wready``     out  1      ``axi_clk``   write data ready
``s_axi_bresp``      out  2      ``axi_clk``   write response
``s_axi_bvalid``     out  1      ``axi_clk``   write response valid
``s_axi_bready``     in   1      ``axi_clk``   write response ready
``s_axi_araddr``     in   12     ``axi_clk``   read address (bytes)
``s_axi_arprot``     in   3      ``axi_clk``   ignored
``s_axi_arvalid``    in   1      ``axi_clk``   read address valid
``s_axi_arready``    out  1      ``axi_clk``   read address ready
``s_axi_rdata``      out  32     ``axi_clk``   read data
``s_axi_rresp``      out  2      ``axi_clk``   read response
``s_axi_rvalid``     out  1      ``axi_clk``   read data valid
``s_axi_rready``     in   1      ``axi_clk``   read data ready
``irq``              out  1      ``axi_clk``   interrupt, level, active high
``scan_en``          in   1      static        scan shift enable, 0 in functional mode
``test_mode``        in   1      static        test mode, 0 in functional mode
``scan_in``          in   16     chain clock   scan chain inputs
``scan_out``         out  16     chain clock   scan chain outputs
===================  ===  =====  ============  =============================================

Symbol s of a beat occupies ``sym_data[24s+23:24s]``, and symbol 0 is the
earliest. Each component is 6-bit two's complement, placed as listed below.

==============  ======================
Component       Bits of symbol s
==============  ======================
X, in-phase     ``[24s+5:24s]``
X, quadrature   ``[24s+11:24s+6]``
Y, in-phase     ``[24s+17:24s+12]``
Y, quadrature   ``[24s+23:24s+18]``
==============  ======================

--------------
2. Port timing
--------------

Each port budget counts from the mean arrival of its clock at the block's
registers. The clock insertion delay inside the block therefore does not
enter it. The budgets are listed below. The clock uncertainty is 28 ps for
setup and 8 ps for hold, and each input is driven by ``BUFx4_ASAP7_75t_L``.

=====================================  ============  ===========  =========  ====
Ports                                  Clock         Direction    Max delay  Load
=====================================  ============  ===========  =========  ====
``sym_*``                              ``core_clk``  input        380 ps
``est_*``                              ``core_clk``  output       470 ps     10 fF
``s_axi_*`` inputs                     ``axi_clk``   input        850 ps
``s_axi_*`` outputs, ``irq``           ``axi_clk``   output       850 ps     5 fF
=====================================  ============  ===========  =========  ====

The minimum delay is 0 ps on all ports, and hold is checked with data that
changes at the clock edge. The time left inside the block follows from the
period less the budget and the setup uncertainty. It is 533 ps from the
``sym_*`` pins to the port register, 443 ps from the estimate registers to
the ``est_*`` pins, and 1,004 ps on each AXI4-Lite path. The ``sym_*``
inputs go straight to the port register, and the ``est_*`` and AXI4-Lite
outputs come straight from registers, except the AND of the VALID and READY
outputs with the AXI reset (section 9.2 of the specification).
``core_rst_n`` and ``axi_aresetn`` are asynchronous and have no budget. The
scan ports have no budget in the specification, and ``scan_out`` carries 5
fF.

-------------
3. Symbol bus
-------------

A beat is a cycle with ``sym_valid`` at 1. A training block is a beat with
``sym_start`` at 1 followed by 127 beats with ``sym_start`` at 0. Gaps of
any length may lie between the beats of a block. The bus has no
back-pressure, so a beat is either taken or ignored.

Beats are taken only while CONTROL.ENABLE is 1 and the core domain is out of
reset. A beat without ``sym_start`` and no block in progress is ignored. A
beat with ``sym_start`` while a block is short of 128 beats discards the
short block, raises CAPTURE_ERROR and begins a new block. The choice of bank
and the handling of complete blocks are given in section 5 of the
specification.

-------------------
4. Estimate outputs
-------------------

``est_offset`` changes only in the cycle of an ``est_valid`` strobe, when it
takes the new estimate, and at a core reset, when it goes to 0. A strobe
comes with each locked acquisition and with each tracking pass whose
magnitude M is at least TRACK_MIN. A pass with M below TRACK_MIN is weak and
gives no strobe. ``est_lock`` rises in the cycle of the strobe of a locked
acquisition. It falls with no strobe at a lost lock, when ENABLE is cleared
(also by an AXI reset) and at a core reset. ``est_offset`` keeps its value
when the lock is lost or ENABLE is cleared.

A lost lock is the second weak pass in a row. A weak pass that follows a
pass with M at least TRACK_MIN, or is the first since the lock was gained,
keeps ``est_lock`` at 1 and ``est_offset`` at the last estimate, so one
training block passes without a strobe while the lock holds. Releases 1.0
and 1.1 lose the lock at the first weak pass. The rule is given in section
5.3 of the specification.

The acquisition time and the tracking latency are specified in section 7 of
the specification.

------------------
5. AXI4-Lite slave
------------------

5.1 Handshakes
--------------

The slave handles one transfer at a time, and responses come in the order of
the requests.

A write needs both the address and the data. Once AWVALID and WVALID are
both 1, the slave raises AWREADY and WREADY together for one cycle. BVALID
rises in a later cycle and stays at 1 with BRESP until BREADY is 1. A read
is taken with ARREADY at 1 for one cycle. RVALID rises in a later cycle and
stays at 1 with RDATA and RRESP until RREADY is 1. The next request is taken
at the earliest in the cycle after the response handshake. A register access
is answered in the cycle after it is taken at the earliest. A window access
is served in the core domain and takes a few cycles more.

A write is waiting when AWVALID and WVALID are both 1. When a write and a
read are waiting in the same cycle, the write is taken first. The slave
picks at the ``axi_aclk`` edge at which it raises READY, so a write that
appears while ARREADY is already 1 waits for the read. A read is taken
while only one of AWVALID and WVALID is 1.

No request is taken while either domain is in reset (section 9). AWPROT and
ARPROT are ignored, and address bits [1:0] are ignored. An access reads or
writes the whole word that contains the address.

5.2 Responses
-------------

BRESP and RRESP are 00 (OKAY) or 10 (SLVERR). An access ends with SLVERR,
has no effect and reads 0 in the following cases:

* a window access while CONTROL.ENABLE is 1 or STATUS.BUSY is 1
* a replica window write with WSTRB other than 1111
* a metric window write
* a window access that the core has not completed when a core reset starts

All other accesses end with OKAY. A register write takes effect at the
``axi_aclk`` edge at which its ``s_axi_bvalid`` rises. A read of an unmapped
address returns 0, and a write to an unmapped address, to a read-only
register or to a read-only bit is ignored. A write to a register honours the
byte strobes, so bytes whose strobe is 0 keep their value. A read of a
register in the transfer that follows a write to it returns the written
value.

------------
6. Registers
------------

The registers are listed below. Bits that are not listed read 0. Offsets
0x03C and 0x054 to 0x3FC are unmapped.

======  ==================  ======  ===========  ============================================
Offset  Name                Access  Reset        Fields
======  ==================  ======  ===========  ============================================
0x000   ID                  RO      0x464F_0801  [31:16] 0x464F, [15:8] LANES, [7:0] 0x01
                                                 (reset shown for 8 lanes)
0x004   CONTROL             RW      0x0000_0000  [0] ENABLE, the engine runs while 1
                                                 [1] SEQUENCE, replica sequence for capture
                                                 [5:4] GAIN, tracking gain shift G
0x008   STATUS              RO      0x0000_0000  [0] LOCKED, ``est_lock``
                                                 [1] TRACKING, the engine is in tracking
                                                 [2] BUSY, the engine is not idle
                                                 [3] CORE_RESET, the core domain is in reset
0x00C   IRQ_STATUS          W1C     0x0000_0000  [4:0] one bit for each event (section 8)
0x010   IRQ_ENABLE          RW      0x0000_0000  [4:0] one bit for each event
0x014   REQUANT_SHIFT       RW      0x0000_0008  [3:0] S, a value above 8 in [3:0] stores 8
0x018   SIDELOBE_WINDOW     RW      0x0000_0002  [7:0] W
0x01C   LOCK_RATIO          RW      0x0000_0040  [7:0] R, unsigned 4.4 (0x40 is 4.0)
0x020   MIN_METRIC          RW      0x0010_0000  [31:0] least peak metric for a lock
0x024   TRACK_MIN           RW      0x0010_0000  [31:0] least tracking magnitude M
0x028   ESTIMATE            RO      0x0000_0000  [31:0] ``est_offset``, sign-extended
0x02C   PEAK                RO      0x0000_0000  [7:0] coarse peak h, [19:16] zoom peak z
0x030   PEAK_METRIC         RO      0x0000_0000  [31:0] coarse peak metric
0x034   SIDELOBE_METRIC     RO      0x0000_0000  [31:0] sidelobe metric
0x038   TRACK_MAGNITUDE     RO      0x0000_0000  [31:0] M of the last tracking pass
0x040   EVENT_COUNT_0       RO      0x0000_0000  [15:0] count of ESTIMATE, wrapping
0x044   EVENT_COUNT_1       RO      0x0000_0000  [15:0] count of LOCK_GAINED, wrapping
0x048   EVENT_COUNT_2       RO      0x0000_0000  [15:0] count of LOCK_LOST, wrapping
0x04C   EVENT_COUNT_3       RO      0x0000_0000  [15:0] count of ACQ_FAILED, wrapping
0x050   EVENT_COUNT_4       RO      0x0000_0000  [15:0] count of CAPTURE_ERROR, wrapping
0x400   REPLICA window      RW                   word w at 0x400 + 4w, w = 0 to 255
0x800   METRIC window       RO                   word w at 0x800 + 8w (bits 31:0) and
                                                 0x804 + 8w (bits 63:32), w = 0 to 255
======  ==================  ======  ===========  ============================================

ID[15:8] holds the built lane count. The ID reads 0x464F_0901 at 9 lanes and
0x464F_0A01 at 10. BUSY is 1 while the engine works on a block, from the
cycle in which it takes the block to the end of its acquisition or tracking
update, and after ENABLE is cleared until the engine has stopped. It is 0
while the engine waits for a block and during a core reset. LOCKED is
``est_lock``. TRACKING changes within 2 ``core_clk`` cycles of the
``est_valid`` strobe or the fall of ``est_lock`` that begins or ends
tracking. Because no request is taken during a core reset, CORE_RESET reads
1 only when a core reset starts just after a read of STATUS has been taken.

PEAK, PEAK_METRIC and SIDELOBE_METRIC change at the end of each acquisition,
locked or failed, and TRACK_MAGNITUDE at the end of each tracking pass, weak
or not. A weak pass that keeps the lock changes no output and raises no
event, so TRACK_MAGNITUDE is the only register that shows it. STATUS.LOCKED
and STATUS.TRACKING stay 1 through it.

A write to CONTROL.ENABLE takes effect at the edge that section 5.2 gives,
and the engine then starts or stops as section 5.5 of the specification and
section 10 describe. GAIN and TRACK_MIN are read at each tracking update and
may be written at any time. The update of a pass falls in the cycle of its
``est_valid`` strobe, of the fall of ``est_lock`` at a lost lock, or, for a
weak pass that keeps the lock, in the cycle in which its strobe would have
come. A write to either register takes effect on every update that falls at
least two ``core_clk`` cycles after the write's ``s_axi_bvalid`` is
asserted. An update that falls earlier, in the same cycle as BVALID or one
cycle after it, still uses the old value. For TRACK_MIN the value is used by
the magnitude check of the update, which decides whether the pass is weak
(section 4). Release 1.2 keeps this timing of release 1.1. Release 1.0 took
the new value one cycle sooner, from a strobe one cycle after BVALID.
SEQUENCE and the other configuration registers should be written only while
ENABLE is 0, because the point within a pass at which a change takes effect
is not specified.

---------------
7. SRAM windows
---------------

Two windows give access to the replica SRAM and the metric SRAM, under the
conditions of section 5.2. The macros have no reset, so a word that has not
been written reads an undefined value.

The replica window is read and write. Word w of the replica SRAM is at
0x400 + 4w. Sequence 0 lies at 0x400 to 0x5FC and sequence 1 at 0x600 to
0x7FC. A write needs all four byte strobes. The layout of a replica word is
given in section 8 of the specification.

The metric window is read only. The low half of metric word w is at
0x800 + 8w and the high half at 0x804 + 8w. The metric of coarse hypothesis
h is therefore at 0x800 + 4h, and that of zoom hypothesis z at 0xC00 + 4z.
Words 136 to 255 (0xC40 to 0xFFC) are not used by the engine. After an
acquisition is aborted by a cleared ENABLE or a reset, each metric holds its
old value or that of the aborted acquisition.

------------------------
8. Interrupts and events
------------------------

The core raises the five events listed below, at most one of a kind in a
core cycle.

===  =================  =====================================================
Bit  Event              Raised
===  =================  =====================================================
0    ESTIMATE           with each ``est_valid`` strobe
1    LOCK_GAINED        with the strobe of a locked acquisition
2    LOCK_LOST          at the second tracking pass in a row with M below
                        TRACK_MIN
3    ACQ_FAILED         at an acquisition that does not lock
4    CAPTURE_ERROR      at a block start while a block is short of 128 beats
===  =================  =====================================================

Each event adds one to its EVENT_COUNT register and sets its IRQ_STATUS bit
no later than the third ``axi_aclk`` edge after the ``core_clk`` edge at
which the event shows at the ports: the edge that loads the ``est_valid``
strobe (ESTIMATE, LOCK_GAINED), the edge after which ``est_lock`` is 0
(LOCK_LOST), or the edge that samples the block start (CAPTURE_ERROR).
ACQ_FAILED follows the end of the failed acquisition in the same way. Two
events of a kind within one AXI cycle add two. ``irq`` is 1 while any
IRQ_STATUS bit is set whose IRQ_ENABLE bit is 1. It is registered and
follows a change of either register at the next ``axi_aclk`` edge.
Writing 1 to an IRQ_STATUS bit clears it, and writing 0 leaves it. Clearing
ENABLE raises no event.

A weak pass that keeps the lock raises no event (section 4). Releases 1.0
and 1.1 raise LOCK_LOST at the first weak pass.

---------
9. Resets
---------

9.1 Timing
----------

The core flops are held in reset from the third ``core_clk`` edge after the
first edge at which ``core_rst_n`` is sampled low, and flops behind a root
clock gate that is closed at that edge, the estimate outputs among them,
from the fourth. They work normally again from the fifth edge after the
first edge at which ``core_rst_n`` is sampled high, and a reset holds them
for at least three edges. ``core_rst_n`` must stay low across at least one
rising edge of ``core_clk`` to be seen. The AXI side reads the internal core
reset as a level. A request that waits during a core reset gets its READY at
the first ``axi_aclk`` edge from the fifth ``core_clk`` edge after the first
edge at which ``core_rst_n`` is sampled high, and is taken at the next
``axi_aclk`` edge. A beat in the first cycle after the core reset ends is
taken normally. The READY outputs are registered, so a handshake that falls
on the first ``axi_aclk`` edge at which the core reset is seen still
completes. A register access taken there completes normally, because the
registers belong to the AXI domain. A window access taken there ends with
SLVERR while the core reset lasts, or is served once it has ended.

The AXI reset asserts as soon as ``axi_aresetn`` falls, however short the
pulse. All VALID and READY outputs then fall in time for the next
``axi_aclk`` edge of the master and stay 0. The AXI domain is out of reset
from the second ``axi_aclk`` edge after the first edge at which
``axi_aresetn`` is sampled high, and a request waiting then is taken as in
normal operation.

9.2 Effect of a reset of one domain
-----------------------------------

The outcome of a reset of each domain alone is listed below.

=========================  ==========================================  ==========================================
Item                       Core reset alone                            AXI reset alone
=========================  ==========================================  ==========================================
Engine                     idle, both banks forgotten, starts a new    stops, because ENABLE is 0, and forgets
                           acquisition after the reset while ENABLE    both banks
                           is 1
Block on the symbol bus    lost, beats ignored until the next start    lost, beats ignored while ENABLE is 0
                           after the reset
``est_valid``              0                                           no strobe
``est_lock``               0                                           falls, as for a cleared ENABLE
``est_offset``, ESTIMATE   0                                           keep their value
PEAK, PEAK_METRIC,         0                                           keep their value
SIDELOBE_METRIC,
TRACK_MAGNITUDE
Configuration registers    keep their value                            reset values
IRQ_STATUS, EVENT_COUNT,   keep their value, and the reset raises no   0
``irq``                    event
AXI4-Lite requests         not taken, a window access in progress      not taken, VALID and READY outputs at 0
                           ends with SLVERR
Pending responses          kept until their handshake                  dropped, and none appears after the reset
Replica and metric SRAMs   keep their content                          keep their content
=========================  ==========================================  ==========================================

An AXI reset stops the engine as a cleared ENABLE does, within 8
``core_clk`` cycles of the first ``axi_aclk`` edge after ``axi_aresetn``
falls. An event raised within an AXI reset is not counted. An event whose
strobe, fall of ``est_lock`` or block start comes at or after the first
``core_clk`` edge at which ``core_rst_n`` is sampled low, before the core
reset, may be lost. Every event raised after a core reset has ended is
counted. When both domains are reset, each behaves as above and the order in
which they are released is free.

----------------------
10. Requests that meet
----------------------

The outcome of each case in which requests meet on one address or resource
is listed below. Where the order is free, either outcome is correct.

==========================================  ================================================================
Case                                        Outcome
==========================================  ================================================================
W1C write to IRQ_STATUS in the cycle in     the bit stays set, and the event is counted
which its event sets the bit
Write and read waiting in one cycle         the write is taken first, so a read of the same register
                                            returns the written value
Write address without write data, and a     the read is taken
read waiting
Window access while the engine runs         SLVERR, no effect, read data 0
Window access after ENABLE is cleared but   SLVERR until STATUS.BUSY reads 0
while BUSY is 1
Counter, status or result read in the       the value before the update, and the next read returns the
cycle of its update                         updated value
Two events of a kind in one AXI cycle       the counter adds two, and the IRQ_STATUS bit is set
Block start while a block is short          the short block is discarded, CAPTURE_ERROR is raised, and the
                                            new block starts at beat 0
Block start while the engine reads one      the new block is written to the other bank, and a complete block
bank                                        waiting there is dropped without an event
Block completing during a tracking pass     it waits and is processed after the current update, also when
                                            the pass is weak and keeps the lock, and a newer complete block
                                            replaces it without an event
TRACK_MIN write near a tracking update      the update uses the new value when it falls at least two core
                                            cycles after BVALID, and the old value otherwise (section 6),
                                            whether or not the pass is weak. A raised value that reaches a
                                            pass with M below it makes the pass weak, which keeps the lock
                                            unless the pass before it was weak too. A pass that still
                                            takes the old value and meets it gives its strobe
ENABLE cleared, or a reset, after a weak    ``est_lock`` falls as for any cleared ENABLE or reset. Tracking
pass that kept the lock                     is entered again only by a locked acquisition, so the first weak
                                            pass after it keeps the lock
Block completing during acquisition         discarded at the decision that ends the acquisition
Block whose last beat is sampled near a     used from the third ``core_clk`` edge before the
decision                                    ``est_valid`` strobe of a locked acquisition, and from the edge
                                            before the fall of ``est_lock`` at a lost lock; discarded when
                                            earlier
ENABLE cleared during a pass                the engine stops within 8 core cycles of the write handshake,
                                            ``est_lock`` falls, a strobe or event within those cycles may
                                            still appear, and a decision within those cycles may leave its
                                            results in PEAK, PEAK_METRIC, SIDELOBE_METRIC, TRACK_MAGNITUDE
                                            and the metric SRAM without its strobe
Core reset with an AXI4-Lite request        a request not yet taken waits for the end of the reset, a
waiting                                     window access in progress ends with SLVERR, and the replica word
                                            it writes holds its old or its new value
AXI reset with responses pending            BVALID and RVALID fall at once, the responses are lost, and a
                                            replica word written by a window access in progress holds its
                                            old or its new value
Core reset and a block start in one cycle   the beat is ignored
==========================================  ================================================================

----------------------------
11. Release 2.0 at 1,250 MHz
----------------------------

Release 2.0 is a 1,250 MHz speed grade of release 1.2. Its ports,
registers, bus behaviour and outcomes are those of 1.2 as sections 1 to 10
give them, and every count in core or AXI cycles is unchanged. The items
that differ are listed below.

==========================================  =========================  =========================
Item                                        Release 1.2                Release 2.0
==========================================  =========================  =========================
``core_clk`` period                         0.941176 ns (1.0625 GHz)   0.800 ns (1.25 GHz)
``axi_aclk`` period                         1.882353 ns (531.25 MHz)   1.600 ns (625 MHz)
Time inside, ``sym_*`` to the port          533 ps                     392 ps
register
Time inside, estimate registers to          443 ps                     302 ps
``est_*``
Time inside, each AXI4-Lite path            1,004 ps                   722 ps
``core_rst_n``, from the pin                at most 470 ps             at most 400 ps
``axi_aresetn``, from the pin               at most 941 ps             at most 800 ps
``axi_aresetn`` to the VALID and READY      at most 1,882 ps           at most 1,600 ps
outputs
Clock of ``scan_in[15]`` and                ``core_clk``               ``axi_clk``
``scan_out[15]``
==========================================  =========================  =========================

The port budgets of section 2 are unchanged in ps, and the scan ports keep
the 380 ps in and 470 ps out of the project's own constraints. Chain 15
holds the AXI registers and shifts on ``axi_aclk``, so its two ports are
timed against ``axi_clk``. The ports of chains 0 to 14 stay on
``core_clk``. Both clocks still shift at 10 ns.

A GAIN or TRACK_MIN write still takes effect on every update that falls at
least two ``core_clk`` cycles after the write's ``s_axi_bvalid`` is asserted,
which is now 1.6 ns, and an update that falls earlier uses the old value
(section 6).
