..
   ======================================================================
   design_review.rst
   Findings of the design review and their cover
   ======================================================================

========================
Falcon-FOE design review
========================

----------------------
1. Review of the plan
----------------------

The plan of the block was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. The table below
keeps each finding with its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. DR-1 to DR-11 come
from the first review, and DR-12 to DR-16 from the second review of the
revised plan. The fixes are part of the specification.

+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| Finding | Failing case                         | Severity | Fix or reason for none              | Covered by                       |
+=========+======================================+==========+=====================================+==================================+
| DR-1    | After an idle gap in tracking, the   | high     | The valid and start bits of the     | bench run ``track_gaps`` and     |
|         | first beat of a block arrives before |          | port register are not gated, its    | bench run ``idle``               |
|         | the capture gate can open, so its    |          | data bits load straight from        |                                  |
|         | start bit is lost and the block      |          | sym_valid, replica word 0 is read   |                                  |
|         | gives no estimate.                   |          | ahead, and the capture root gate    |                                  |
|         |                                      |          | opens from the registered valid.    |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-2    | Back-to-back passes start the zoom   | high     | The first zoom pass waits until the | bench run ``edges``              |
|         | before the last coarse results are   |          | coarse peak is final, and the gap   |                                  |
|         | compared, so an offset of +6.0%      |          | is part of the acquisition time.    |                                  |
|         | centres the zoom on the wrong peak   |          |                                     |                                  |
|         | and the estimate is about 20,000     |          |                                     |                                  |
|         | units low.                           |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-3    | The replica and bank A in one west   | high     | An 8 um port channel along the west | ``scripts/check_floorplan.py``,  |
|         | column need 112.8 um with halos in a |          | edge, both banks as columns in the  | and runs/r04 (no global-route    |
|         | 110 um core and leave the 194 symbol |          | north facing a channel between      | overflow, no router marker)      |
|         | pins facing macros.                  |          | them, and the replica at the south  |                                  |
|         |                                      |          | end of that channel. The measured   |                                  |
|         |                                      |          | core is 104 um high, so the channel |                                  |
|         |                                      |          | is 24 um wide and the capture       |                                  |
|         |                                      |          | region 73 um.                       |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-4    | With BVALID at 1 when axi_aresetn    | medium   | The VALID and READY outputs are     | bench run ``axi_reset``          |
|         | falls, the synchronized reset clears |          | ANDed with the output of the AXI    |                                  |
|         | VALID and READY only at the third    |          | reset synchronizer, which asserts   |                                  |
|         | AXI edge, while the protocol         |          | asynchronously, and that arc is     |                                  |
|         | requires them low during reset.      |          | constrained with a written reason.  |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-5    | Two capture errors on consecutive    | medium   | Each event crosses as a 2-bit       | bench run ``capture``            |
|         | core edges flip a one-bit toggle     |          | count, and the AXI side adds the    |                                  |
|         | twice within one AXI cycle, so no    |          | difference.                         |                                  |
|         | interrupt is raised and the count is |          |                                     |                                  |
|         | two short.                           |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-6    | A one-cycle core reset can fall      | medium   | The internal core reset lasts at    | bench run ``core_reset``         |
|         | between AXI edges, and the cleared   |          | least 3 core cycles, and the AXI    |                                  |
|         | core counts then raise an interrupt  |          | side only copies the counts during  |                                  |
|         | for an event that did not happen.    |          | a reset of either domain and in the |                                  |
|         |                                      |          | first AXI cycle after it.           |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-7    | At seven lanes hypothesis 6 and its  | medium   | A pairing register holds an         | ``scripts/lane_sweep.py`` at 6   |
|         | word partner 7 end in different      |          | unpaired even metric across passes, | to 10 lanes, and the bench at    |
|         | passes, and idle lanes beyond h =    |          | and results of idle lanes are       | the chosen count                 |
|         | 255 overwrite the zoom words of a    |          | neither stored nor compared.        |                                  |
|         | metric SRAM without write mask.      |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-8    | A tracking power window from block   | medium   | The tracking window runs from the   | bench run ``workload``, and the  |
|         | completion to the estimate leaves    |          | first beat of a block to its        | ``scripts/power_ratios.py``      |
|         | the 128 capture beats out of all     |          | estimate.                           | (runs/r06 and r07)               |
|         | workloads, so the 35% ratio is       |          |                                     |                                  |
|         | measured low.                        |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-9    | With 350 ps of clock insertion, 470  | none     | No change. Port budgets count from  | sign-off checks ``clocks`` and   |
|         | ps of output delay appeared to leave |          | the mean clock arrival at the       | ``slack`` (runs/r05): port       |
|         | -36 ps for the estimate outputs.     |          | registers, so insertion delay       | registers near the mean, slack   |
|         |                                      |          | cancels and only the offset of the  | met                              |
|         |                                      |          | port registers from the mean        |                                  |
|         |                                      |          | remains.                            |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-10   | A requantize shift of 7 saturates a  | medium   | The shift resets to 8, at which the | bench run ``fullscale``          |
|         | full-scale zoom peak, so a zoom      |          | requantizer cannot saturate, and    |                                  |
|         | point two steps away wins and the    |          | the specification states the bias   |                                  |
|         | estimate is 2,048 units low.         |          | of a smaller shift.                 |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-11   | A block that completes 200 cycles    | medium   | Each pass keeps the frequency it    | bench run ``track_gaps``         |
|         | after the previous one is measured   |          | ran at, the estimate is that        |                                  |
|         | against the old estimate, and adding |          | frequency plus the correction, and  |                                  |
|         | its correction to the new estimate   |          | the latency bound is stated for     |                                  |
|         | applies the correction twice.        |          | blocks at least 1,200 cycles apart. |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-12   | A carrier jump of +0.75/64 turn per  | high     | A tracking pass whose magnitude sum | bench run ``lock_loss``          |
|         | symbol reads as -0.25 turn per       |          | M lies below TRACK_MIN drops the    |                                  |
|         | segment and drives the estimate the  |          | lock, raises LOCK_LOST and          |                                  |
|         | wrong way while est_lock stays at 1. |          | re-acquires, and a failed           |                                  |
|         |                                      |          | acquisition also retries.           |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-13   | A synchronous core reset does not    | high     | The core reset forces all root      | bench run ``core_reset``         |
|         | reach the flops behind closed root   |          | gates open and lasts at least 3     |                                  |
|         | gates, so est_lock stays at 1 after  |          | core cycles. Leaf gates written in  |                                  |
|         | a reset during a locked idle.        |          | the RTL open in reset where their   |                                  |
|         |                                      |          | registers have one.                 |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-14   | A one-cycle AXI reset lets the slave | medium   | The AXI reset synchronizer asserts  | bench run ``axi_reset``          |
|         | accept a transfer and lose it, and a |          | asynchronously, VALID and READY are |                                  |
|         | stale RVALID can reappear after the  |          | ANDed with its output, and the      |                                  |
|         | reset.                               |          | release is synchronous.             |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-15   | A block left over from acquisition   | medium   | At each decision, all fresh blocks  | bench run ``backlog``            |
|         | is tracked first, so the first       |          | that completed before it are        |                                  |
|         | tracking estimates miss the          |          | discarded.                          |                                  |
|         | 1,100-cycle latency bound.           |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| DR-16   | The lane-count rule of the plan      | medium   | LANES is chosen nearest 50,000      | runs/r01 (10 lanes, 38,789       |
|         | picks seven lanes, which need 40     |          | cells among 8, 9 and 10 only, and   | cells), and bench run            |
|         | passes and cannot meet 35,500        |          | the value comes from the first      | ``workload`` (figure             |
|         | cycles.                              |          | synthesis.                          | ``acq_cycles``)                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+

----------------------------------------
2. Findings of verification and layout
----------------------------------------

The table below keeps the findings that came from the project's own checks,
the mutant check and the layout, in the same form.

+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| Finding | Failing case                         | Severity | Fix or reason for none              | Covered by                       |
+=========+======================================+==========+=====================================+==================================+
| V-1     | The supply grid laid VDD and VSS     | medium   | M9 straps run across the rails and  | runs/r08, ``make check-          |
|         | straps on M7, a signal layer, and    |          | feed them, and the SRAMs' M4 pins,  | floorplan`` and its self-test    |
|         | the floorplan check passed them      |          | through via stacks; thin M8 straps  |                                  |
|         | because it asked only that M8 and M9 |          | lie over rails of their own net.    |                                  |
|         | carry supply.                        |          | The floorplan check fails on any    |                                  |
|         |                                      |          | supply wire on M3 to M7 longer than |                                  |
|         |                                      |          | a landing pad.                      |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-2     | No figure showed that the operands   | medium   | The own check ``idle_operands``     | ``make checks`` (runs/r08) and   |
|         | of idle lanes are held stable, as    |          | counts toggles of idle lanes'       | ``make checks-selftest``         |
|         | the requirements ask.                |          | operand, table and product          |                                  |
|         |                                      |          | registers in the gate-level         |                                  |
|         |                                      |          | windows.                            |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-3     | Mutant: ``u_sequencer.newest_valid`` | low      | It changes only which of the two    | written reason; same-stimulus    |
|         | stuck at 1 survives the bench.       |          | equal banks takes a block when      | comparison of the 11 bench runs  |
|         |                                      |          | neither holds a block that the      | and of probe sequences           |
|         |                                      |          | engine reads or will take, so the   | (runs/r08)                       |
|         |                                      |          | engine reads the same data at the   |                                  |
|         |                                      |          | same time and no port differs. The  |                                  |
|         |                                      |          | register has no effect at the       |                                  |
|         |                                      |          | ports. It is kept, because it makes |                                  |
|         |                                      |          | the bank choice the one of section  |                                  |
|         |                                      |          | 5.1 of the specification (bank A    |                                  |
|         |                                      |          | when both are empty) at the cost of |                                  |
|         |                                      |          | one flop.                           |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-4     | Mutant: lane 3's ``product_valid``   | low      | The stale products that it adds     | written reason; same-stimulus    |
|         | reset to 1 survives.                 |          | once after a reset are never read,  | comparison with 32 resets across |
|         |                                      |          | because every pass zeroes the sums  | a pass (runs/r08)                |
|         |                                      |          | with its first product before the   |                                  |
|         |                                      |          | result chain reads them at the pass |                                  |
|         |                                      |          | end, and lane 3 does not feed       |                                  |
|         |                                      |          | refinement.                         |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-5     | Mutant: ``zoom_start`` without reset | low      | A spurious pulse lasts at most one  | written reason; same-stimulus    |
|         | survives.                            |          | cycle, inside the core reset of at  | comparison with a reset swept    |
|         |                                      |          | least 3 cycles, and its only        | across the zoom start (runs/r08) |
|         |                                      |          | reader, the metric hypothesis       |                                  |
|         |                                      |          | counter, gives the reset priority.  |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-6     | Mutant: the test enable of event     | low      | The counter is then clocked in      | written reason                   |
|         | counter 3's leaf gate stuck at 1     |          | every cycle, but it loads its count |                                  |
|         | survives.                            |          | plus an event delta that is zero    |                                  |
|         |                                      |          | whenever the gate would be closed,  |                                  |
|         |                                      |          | so only clock power changes.        |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-7     | The placement differs from the       | low      | Only the macros, pins and keep-outs | ``make pictures`` and the unit   |
|         | regions of section 11.2 of the       |          | bind global placement, which then   | centroids in runs/r08            |
|         | specification: refinement and most   |          | places the units by wire length.    |                                  |
|         | of the metric logic lie south of the |          | Lane 0 is still the lane nearest    |                                  |
|         | bank columns, and the sequencer and  |          | refinement, and the routed block    |                                  |
|         | register file lie in the middle of   |          | meets timing with no router marker. |                                  |
|         | the west half.                       |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+

------------------------
3. Review of release 1.1
------------------------

The plan of release 1.1, the ECO on the 1.0 layout that makes the clock
crossings tolerate 80 ps of skew between the two clock pins and adds spare
cells, was reviewed in the same way. Its findings are listed below.

+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| Finding | Failing case                         | Severity | Fix or reason for none              | Covered by                       |
+=========+======================================+==========+=====================================+==================================+
| ECO-1   | Internal assertions cannot serve as  | high     | No white-box test is added. The     | mutant figures of the release    |
|         | better tests for the surviving       |          | four survivors keep their written   | 1.1 run (runs/r10)               |
|         | mutants: an assertion on an internal |          | reasons (V-3 to V-6), since the     |                                  |
|         | register in the top-level testbench  |          | bench sees only the ports.          |                                  |
|         | fails the sign-off's design check,   |          |                                     |                                  |
|         | the netlists have no such names, and |          |                                     |                                  |
|         | mutants are built without            |          |                                     |                                  |
|         | assertions.                          |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| ECO-2   | A pending row on slack cannot stand  | high     | Had 80 ps been missed after three   | release run and crossing report  |
|         | at a release: if the crossings fell  |          | attempts, the constraints would     | (runs/r10: 104.4 ps late, 100.4  |
|         | short of 80 ps, the slack items of   |          | carry the skew reached and 80 ps    | ps early)                        |
|         | the func mode would fail, a pending  |          | would stay a project target on the  |                                  |
|         | row would fail under --release and   |          | crossing report with its own        |                                  |
|         | would also hide every other miss of  |          | pending row. 80 ps was reached at   |                                  |
|         | that mode and corner.                |          | the first attempt, so no row is     |                                  |
|         |                                      |          | needed.                             |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| ECO-3   | Frozen-table exceptions that match   | high     | The clock tree stays in the         | frozen check of the release 1.1  |
|         | no change fail, and removals break   |          | comparison, and except names only   | run (runs/r10: 0 moved, resized  |
|         | the frozen placement: spare cells    |          | the added clock sinks (the settings | or removed)                      |
|         | named under placement, pins or       |          | copies and the spare flops) with a  |                                  |
|         | outline fail the listing, dropping   |          | reason. The copies are made by      |                                  |
|         | the clock-tree comparison leaves the |          | inserting registers and rewiring,   |                                  |
|         | tree unchecked, and an ECO that      |          | buffers that fed both clocks are    |                                  |
|         | copies new fan-in and removes old    |          | cloned, and every start cell is     |                                  |
|         | gates removes start cells.           |          | dont_touch during the hold repair.  |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| ECO-4   | Editing the frozen RTL, constraints  | high     | The 1.0 RTL, scripts, constraints   | make signoff from a clean        |
|         | and configuration in place loses the |          | and configuration stay as they are. | checkout, which rebuilds and     |
|         | 1.0 build: the flow no longer        |          | The RTL, constraint and test        | signs off both (runs/r10)        |
|         | rebuilds the released layout, and a  |          | changes are patches in eco/patches  |                                  |
|         | checkout without history cannot      |          | applied by make to a copy, and the  |                                  |
|         | fetch the release commit for the     |          | ECO has its own configuration that  |                                  |
|         | ECO's start database.                |          | includes the same locked limits.    |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+

------------------------
4. Review of release 1.2
------------------------

The plan of release 1.2, which ends the lock only at the second weak
tracking pass in a row and is made in the metal layers alone on the spare
cells of 1.1, was read against the released 1.1 design and the sign-off's
rules. Its findings are listed below.

+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| Finding | Failing case                         | Severity | Fix or reason for none              | Covered by                       |
+=========+======================================+==========+=====================================+==================================+
| ECO-5   | 1.2 patches placed in the 1.1 patch  | high     | The 1.2 change has its own folder,  | make signoff from a clean        |
|         | folder change the 1.1 build: the 1.1 |          | make include and build folder       | checkout, which rebuilds and     |
|         | make applies every patch there, so   |          | (eco/1.2,                           | signs off 1.0, 1.1 and 1.2       |
|         | its sign-off would compare the 1.1   |          | build/falcon_foe_eco_1_2), which    | (runs/r11)                       |
|         | layout with the 1.2 RTL.             |          | apply the 1.1 patches and then its  |                                  |
|         |                                      |          | own. eco/patches and eco/eco.mk are |                                  |
|         |                                      |          | unchanged.                          |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| ECO-6   | lock_loss and setting_writes end a   | high     | The 1.2 test patch rewrites both    | the 1.2 bench and gate runs of   |
|         | lock with one weak pass, and every   |          | runs, and the 1.2 cases stand in    | the release run, and make        |
|         | release reads one case folder, so    |          | tests/cases/1.2, which only the 1.2 | eco12-old-rtl, in which both     |
|         | rewriting the cases would break 1.0  |          | design file names.                  | runs fail on the 1.1 RTL         |
|         | and 1.1.                             |          |                                     | (runs/r11)                       |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| ECO-7   | A thirteenth bench run fails the     | high     | The weak-pass sequence is driven    | design and bench checks of the   |
|         | design check, which allows twelve.   |          | inside the rewritten lock_loss run. | 1.2 configuration (runs/r11)     |
|         |                                      |          | The bench keeps twelve runs, 10.4 s |                                  |
|         |                                      |          | together.                           |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| ECO-8   | The nearest spare flop may run       | high     | The edit takes only spare flops     | equivalence check and the        |
|         | behind another unit's root gate,     |          | whose clock is a leaf of the        | rewritten lock_loss run of the   |
|         | where it misses loads or clears, or  |          | refinement root gate's tree         | 1.2 sign-off (runs/r11)          |
|         | on an ungated leaf, whose next-state |          | (spare_4_0_flop_1 on                |                                  |
|         | function differs from a refinement   |          | clknet_leaf_14__07308_), and names  |                                  |
|         | register's.                          |          | the flop, leaf and RTL register in  |                                  |
|         |                                      |          | the run record. No clock pin moved. |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| ECO-9   | Renaming the used spare flop counts  | medium   | The used spares keep their names,   | frozen check and cell goals of   |
|         | one cell removed and one added       |          | the run record maps each to its     | the 1.2 release run (runs/r11)   |
|         | against goals of 0, and base_layers  |          | function, the edit removes no       |                                  |
|         | sees a cell gone and a new one.      |          | filler, and the memory is cleared   |                                  |
|         |                                      |          | only at tracking entry.             |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+

------------------------
5. Review of release 2.0
------------------------

The plan of release 2.0, a 1,250 MHz speed grade with the function of 1.2
in the die and pins of 1.2, built afresh from the RTL beside the released
builds, was read against the requirements, the released 1.2 design, its
locked testbench and the sign-off's rules. Its findings are listed below.

+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| Finding | Failing case                         | Severity | Fix or reason for none              | Covered by                       |
+=========+======================================+==========+=====================================+==================================+
| GR-1    | A GAIN or TRACK_MIN write takes      | high     | No register stands between the      | the locked setting_writes run on |
|         | effect at an update at least two     |          | settings copies and est_offset,     | the grade's RTL and netlists.    |
|         | core cycles after BVALID, and the    |          | est_valid, est_lock or the          | The grade has no RTL change, so  |
|         | copies load on every refinement      |          | weak-pass register, and work on     | the copies feed est_offset as in |
|         | clock. A register that cuts the      |          | that path moves ahead of the        | 1.2.                             |
|         | est_offset addition or the TRACK_MIN |          | update. The trial closed without an |                                  |
|         | compare makes the update read the    |          | RTL stage (run r12), so the path is |                                  |
|         | copy a cycle earlier, so the writes  |          | that of 1.2.                        |                                  |
|         | two cycles ahead (records 3, 8 and   |          |                                     |                                  |
|         | 11) take the old value and the       |          |                                     |                                  |
|         | locked setting_writes run fails.     |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| GR-2    | In 1.1 the worst crossings tolerated | medium   | The crossing paths are candidate    | make grade-crossing-report on    |
|         | 143.3 ps from AXI to core and 212.2  |          | cuts, and the crossings are judged  | the trial and final layouts, at  |
|         | ps from core to AXI. Both lose 141.2 |          | by the crossing report after the    | least 80 ps either way (trial in |
|         | ps with the period, which leaves 2.1 |          | clock tree and hold repair. The     | run r12; the final layout gives  |
|         | ps and 71.0 ps against 80 ps. The    |          | routed trial tolerated 102.6 ps     | 100.0 ps late and 107.6 ps early |
|         | hold cells that the 88 ps hold       |          | late and 103.0 ps early (run r12),  | in run r13)                      |
|         | uncertainty needs appear only after  |          | so no cut was needed.               |                                  |
|         | the clock tree and hold repair, so a |          |                                     |                                  |
|         | placed trial overstates the 692 ps   |          |                                     |                                  |
|         | budget.                              |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| GR-3    | With 2.95 mW SRAMs (23.6 mW) and     | medium   | M9 stays as in 1.2 and is held by   | the sign-off's ir check on the   |
|         | about 21 mW of standard cells, the   |          | the frozen table, and the drop is   | grade and its frozen check on M9 |
|         | block draws about 45 mW against 36.4 |          | budgeted at about 2.5%. No grid     |                                  |
|         | mW, and the 1.2 drop of 2.03% scales |          | change was made. With M8 and M9 as  |                                  |
|         | to about 2.5%, not 2.4%. M9 holds    |          | in 1.x the release gives 2.45% on   |                                  |
|         | the LEF's supply pins, so wider or   |          | VDD and 2.02% on VSS (run r13;      |                                  |
|         | denser M9 straps change the pins     |          | 2.46% in r12), and the margin of    |                                  |
|         | that the drop-in keeps, and wider    |          | 0.05 points stays open.             |                                  |
|         | straps brought 73 M7.W.2 errors in   |          |                                     |                                  |
|         | 1.x.                                 |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| GR-4    | The grade stitches its chains afresh | medium   | The grade keeps the die, signal     | the frozen check on pins, pin    |
|         | with the 74 settings copies and the  |          | pins, pin order, M9 supply straps   | order, outline and M9, the scan  |
|         | weak-pass register on them, so every |          | and feed points of 1.2, and the     | shift simulation, and section 11 |
|         | chain's length and order change, the |          | integration notes give the new      | of the integration notes         |
|         | chip's scan patterns must be made    |          | Liberty models, chain description   |                                  |
|         | again, and the supply current rises  |          | and supply current. Every           |                                  |
|         | by about 20%. The spare flops are    |          | functional flop is scanned, the     |                                  |
|         | non-scan cells with tied inputs and  |          | reset synchronizers and spare flops |                                  |
|         | the reset synchronizers stay off the |          | excepted.                           |                                  |
|         | chains, so the rule that every flop  |          |                                     |                                  |
|         | is on a chain cannot hold.           |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| GR-5    | The 1.x ports constraints bound      | medium   | The grade has its own ports         | the sign-off's sdc and slack     |
|         | core_rst_n to 470 ps, axi_aresetn to |          | constraints with 400, 800 and 1,600 | checks on the grade              |
|         | 941 ps and the arc from axi_aresetn  |          | ps, and its locked limits cap the   |                                  |
|         | to the VALID and READY outputs to    |          | longest set_max_delay at 1.6 ns.    |                                  |
|         | 1,882 ps. At 625 MHz the last leaves |          |                                     |                                  |
|         | 1,032 ps inside the block where the  |          |                                     |                                  |
|         | master's next edge allows 750 ps, so |          |                                     |                                  |
|         | a netlist that forces VALID and      |          |                                     |                                  |
|         | READY low too late still signs off.  |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+

The grade's trial closed without an RTL stage, so no RTL change was written
and no review of RTL changes took place. The grade's own runs found the two
faults below, which the review had not raised. They are kept in the form of
section 2.

+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| Finding | Failing case                         | Severity | Fix or reason for none              | Covered by                       |
+=========+======================================+==========+=====================================+==================================+
| V-8     | The pin placer placed the pins by    | high     | grade/floorplan.tcl runs the 1.0    | the frozen check on pins and pin |
|         | the grade's own netlist, and the     |          | floorplan and then moves each of    | order of the grade's sign-off    |
|         | first grade layout failed the frozen |          | the 371 signal pins back onto its   |                                  |
|         | check against the routed 1.2 layout  |          | 1.0 shape, which 1.1 and 1.2 kept,  |                                  |
|         | with 349 pins moved and 289 changes  |          | and fails unless every one lies     |                                  |
|         | of pin order (run r12).              |          | exactly there.                      |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-9     | Timed against core_clk, the ports of | medium   | The grade's ports constraints time  | the routed trial's hold of +8.7  |
|         | scan chain 15, which holds the AXI   |          | scan_in[15] and scan_out[15]        | ps at FF (run r12), and the      |
|         | registers and shifts on axi_aclk,    |          | against axi_clk and the ports of    | sign-off's sdc and slack checks  |
|         | carried the 88 ps hold uncertainty   |          | the other 15 chains against         | on the grade                     |
|         | between the clocks, although no scan |          | core_clk, with the same budgets.    |                                  |
|         | path crosses between them. The       |          |                                     |                                  |
|         | trial's repair left -24.0 ps of hold |          |                                     |                                  |
|         | at FF on scan_out[15] (run r12).     |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+

------------------------
6. Review of release 2.1
------------------------

The plan of release 2.1, the 1,250 MHz grade at lower power in the die,
pins and M9 of 2.0, built afresh from the RTL beside the released builds,
was read against the requirements, the released 2.0 design, its measured
power split and the sign-off's rules. Its findings are listed below with
what the work did about each and the figure that covers it.

+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+
| Finding | Failing case                   | Severity | Fix                            | Covered by               | Result                 |
+=========+================================+==========+================================+==========================+========================+
| PR-1    | Savings made in every window   | high     | The power goal is 42.0 mW. The | own power check with the | 2.38 mW off            |
|         | raise the tracking ratio,      |          | bound is stated again with the | wire on each change's    | acquisition and 0.66   |
|         | because the SRAMs draw more in |          | wire (specification, section   | database and on the      | mW off tracking, where |
|         | tracking, and the first goal   |          | 17.4), and each change's       | final netlist at 0.8 ns  | 0.30 mW was needed.    |
|         | of 41.5 mW gave 35.04% to      |          | saving is recorded in both     | (run r17)                | Ratio 33.41%, power    |
|         | 35.18%.                        |          | windows.                       |                          | 41.28 mW               |
+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+
| PR-2    | M8 straps over the capture     | high     | The drop goal is 2.40%. No via | the sign-off's ir and    | VSS 2.01%, VDD 1.77%,  |
|         | banks need new vias to M9,     |          | to M9 is added or moved. M8    | frozen checks, and the   | 0 changes on M9 (run   |
|         | which the frozen M9 holds, and |          | lines, stacks from M4 to M8    | drop maps before and     | r17)                   |
|         | the power saved leaves the     |          | and joined M8 straps at the    | after (run r16)          |                        |
|         | drop above the first goal.     |          | six capture SRAMs were tried   |                          |                        |
|         |                                |          | first on the 2.0 layout (run   |                          |                        |
|         |                                |          | r16).                          |                          |                        |
+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+
| PR-3    | The tree has no 57 ps of skew  | medium   | The skew target stays at 50    | the sign-off's clocks    | skew 34.2 ps,          |
|         | to spend, since the port       |          | ps, and a tree was kept only   | check, the crossing      | crossings 101.5 and    |
|         | registers must stay within 40  |          | after the crossing report and  | report and the clock     | 108.2 ps, hold +7.2    |
|         | ps of the mean arrival and the |          | the port-register arrivals     | report (run r17)         | ps, clocks check       |
|         | crossings had 20 ps of room.   |          | passed at SS and FF. The x12   |                          | passes                 |
|         |                                |          | root buffer was taken back     |                          |                        |
|         |                                |          | when hold fell to +3.9 ps.     |                          |                        |
+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+
| PR-4    | Root gates moved to their      | medium   | The root gates stay near the   | the power report by      | idle clock power 0.88  |
|         | sinks turn gated tree into     |          | root, and a tree change was    | window on each tree      | mW in 2.0 and 0.54 mW  |
|         | tree that runs in every        |          | kept only if the idle window's | change (runs r15 and     | in 2.1                 |
|         | window.                        |          | clock power did not rise.      | r17)                     |                        |
+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+
| PR-5    | The size check allows 1.5      | low      | The 2.1 limits set size_ratio  | the sign-off's size      | 40,927 synthesized     |
|         | times the ceiling, so 129,000  |          | = 1.0.                         | check on the 2.1 level   | cells, passes          |
|         | synthesized cells would pass   |          |                                | (run r17)                |                        |
|         | against 86,000.                |          |                                |                          |                        |
+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+

No RTL change was written, so no review of RTL changes took place, and
finding GR-1 holds because synthesis keeps every register under its RTL
name. The work of 2.1 found the five faults below, which the review had
not raised. They are kept in the form of section 2.

+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| Finding | Failing case                         | Severity | Fix or reason for none              | Covered by                       |
+=========+======================================+==========+=====================================+==================================+
| V-10    | The own power check extracts the     | medium   | The check takes --wire, which 2.1   | the power split of run r15 and   |
|         | layout but never hands the wire to   |          | sets in POWER_RATIO_OPTIONS. The    | the own power check of 2.1 with  |
|         | the timer, so its figures of 1.x and |          | figures of 1.x and 2.0 stay as      | the wire (run r17)               |
|         | 2.0 count pin capacitance only. With |          | recorded, marked as pin-only, and   |                                  |
|         | the wire, 2.0 draws 25.21 mW in      |          | the bound of the tracking ratio is  |                                  |
|         | acquisition and 8.29 mW in tracking, |          | stated again with the wire.         |                                  |
|         | not 23.13 and 7.81 mW (run r15).     |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-11    | The spare check follows the clock    | low      | The level's spare check runs in the | make lp-check-spares in make     |
|         | through the tree buffers of the make |          | level's own make, where the buffer  | signoff (run r17, 46 groups and  |
|         | that runs it. From the top make it   |          | list is that of 2.1.                | 460 cells)                       |
|         | knows the buffers of 2.0 but not the |          |                                     |                                  |
|         | x4f, x6f and x8 of 2.1, and it       |          |                                     |                                  |
|         | failed the 2.1 layout with 43 spare  |          |                                     |                                  |
|         | flops reported off the tree.         |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-12    | The sign-off's drc runs the deck on  | medium   | The grid stage draws no shape that  | the sign-off's routing check (0  |
|         | 38 sampled windows of 10 um out of   |          | breaks the M8 minimum step. The     | violations in run r17) and the   |
|         | 187, and none lay over the bank      |          | sign-off's routing check fails on   | DRC cuts of run r16              |
|         | columns. A grid trial with 80 Min    |          | any violation that the router       |                                  |
|         | Step markers of the router on M8     |          | leaves, and trial 2 had not been    |                                  |
|         | passed it (run r16).                 |          | run through it. Run r16 ran the     |                                  |
|         |                                      |          | deck on cuts around both bank       |                                  |
|         |                                      |          | columns and found no marker outside |                                  |
|         |                                      |          | the stock classes. The sampling     |                                  |
|         |                                      |          | stays open.                         |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-13    | The power-priced placement packs     | low      | The spare stage and check of 2.1    | the spare check of 2.1 (run      |
|         | registers round their clock leaves,  |          | allow 9 um (SPARE_PLACE_REACH). The | r17), longest spare clock stub   |
|         | and the legalizer found room for one |          | grid points are still kept or       | 34.8 um                          |
|         | spare flop only 8.4 um from its grid |          | dropped by the 5 um square, so the  |                                  |
|         | point, beyond the 5 um reach of 1.1  |          | 46 groups stay those of 2.0.        |                                  |
|         | and 2.0, so the spare stage stopped. |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+
| V-14    | The sign-off's rtl check passes but  | medium   | make equivalence-final proves the   | make lp-equivalence-final,       |
|         | rests 925 to 983 of its compare      |          | routed netlist against the RTL with | grade-equivalence-final and      |
|         | points (the lanes' cosine product    |          | scan held off. A copy of the 2.1    | equivalence-final on the build   |
|         | registers) on 20,000 random cycles,  |          | netlist with one OR gate made an    | of run r18 (proved); the changed |
|         | not on a proof, in every level. The  |          | AND gate failed it. The 1.1 and 1.2 | copy (failed)                    |
|         | own proof covered the placed netlist |          | netlists were not proved this way.  |                                  |
|         | only.                                |          |                                     |                                  |
+---------+--------------------------------------+----------+-------------------------------------+----------------------------------+

------------------------
7. Review of release 3.0
------------------------

The plan of release 3.0, the design of 2.1 laid out afresh in a 2:1 outline
for a second host chip, with a die no larger than that of 2.x and the pins
of 2.1 on their edges and in their order, was read against the
requirements and the plan of the released design. Its findings are listed
below with what the work did about each and the figure that covers it. All
five were fixed in the plan.

+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+
| Finding | Failing case                   | Severity | Fix                            | Covered by               | Result                 |
+=========+================================+==========+================================+==========================+========================+
| DV-1    | The 24 um channel of 2.x holds | medium   | The channel is 39.36 um, with  | the named paths of the   | bank read +469.1 ps,   |
|         | two bank halos with their pin  |          | the replica in its middle and  | trial at placement (run  | broadcast +516.7 ps,   |
|         | strips (2 x 5 um) and 14 um of |          | 7 um of logic on each side.    | r19), the floorplan      | fan-out +321.1 ps at   |
|         | logic. With the replica, its   |          | The capture region is 88.36 um | stage's channel check    | placement (run r19)    |
|         | halo and pin strip (15.36 um)  |          | wide, and the lanes lie about  | and the floorplan check  |                        |
|         | added it needs 39.36 um, and   |          | 15 um further from the bank    |                          |                        |
|         | the capture region 88.36 um,   |          | read ports.                    |                          |                        |
|         | more than first planned. The   |          |                                |                          |                        |
|         | replica overlaps the lowest    |          |                                |                          |                        |
|         | SRAM of each column by 19 um   |          |                                |                          |                        |
|         | in height, so with logic on    |          |                                |                          |                        |
|         | one side only, one of those    |          |                                |                          |                        |
|         | SRAMs faces the replica's back |          |                                |                          |                        |
|         | 7 um away.                     |          |                                |                          |                        |
+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+
| DV-2    | The outline of specification   | medium   | The 3:2 outline stays that of  | the sign-off's goal on   | die 17,351.5 um2, fill |
|         | section 11.1 is a 3:2 core at  |          | 1.x and 2.x. The 2:1 outline   | die_area_um2, the        | 55.04%. The check      |
|         | 54%, frozen at RTL freeze. A   |          | is a product requirement of    | floorplan check at 2:1   | fails on the core      |
|         | 2:1 core at 54% needs 336 rows |          | 3.0, fixed at its first        | and 55.0%, and make      | without its top row.   |
|         | and a die of 17,654.6 um2,     |          | floorplan, with the fill set   | wide-outline-selftest    |                        |
|         | over the slot of 17,407.6 um2, |          | by the slot. The locked limits |                          |                        |
|         | so the fill must rise. No      |          | hold the die to at most        |                          |                        |
|         | document gave that fill or its |          | 17,407.6 um2, and              |                          |                        |
|         | reason, and the floorplan      |          | specification section 18.2     |                          |                        |
|         | check would hold a target      |          | gives the outline, the fill    |                          |                        |
|         | stated nowhere.                |          | and the reason.                |                          |                        |
+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+
| DV-3    | Counted from x 10.26 um (VDD)  | medium   | Five columns 43.2 um apart,    | the sign-off's ir check  | VDD 1.92% at bank B1,  |
|         | and 11.61 um (VSS) in steps of |          | centred on the die on the      | with those sources, and  | VSS 1.89% at bank A0   |
|         | 43.2 um, the fifth feed column |          | nearest strap of each net, and | the drop map with the    | (run r20)              |
|         | falls at 183.06 um, beyond the |          | rows at y 18, 54 and 90 um.    | worst node of each rail  |                        |
|         | core, and at 184.41 um, beyond |          | The integration notes, section |                          |                        |
|         | the die. With four columns the |          | 13.3, give them as the block's |                          |                        |
|         | metric SRAM (x 165.3 to 182.0  |          | requirement on the host's      |                          |                        |
|         | um) lies 24 to 42 um from the  |          | grid.                          |                          |                        |
|         | nearest, where a column of 2.x |          |                                |                          |                        |
|         | ran beside it.                 |          |                                |                          |                        |
+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+
| DV-4    | The bank columns reach the     | low      | The north and south pins stay  | the floorplan stage's    | north x 90.54 to       |
|         | north edge, and the AXI and    |          | east of the capture region and | pin checks, the          | 173.48 um, south x     |
|         | south pins of 2.x stand east   |          | the estimate pins above the    | floorplan check's pin    | 90.54 to 151.79 um,    |
|         | of the capture region. Spread  |          | metric SRAM's strip, and the   | sides and keep-outs, and | east y 57.90 to 72.11  |
|         | over the whole north edge,     |          | control band lies east of the  | the frozen check on pin  | um                     |
|         | about 11 AXI pins would stand  |          | capture region. The floorplan  | order against 2.1        |                        |
|         | over each bank column, against |          | stage fails on a pin out of    |                          |                        |
|         | the rule that no macro blocks  |          | place.                         |                          |                        |
|         | a pin channel.                 |          |                                |                          |                        |
+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+
| DV-5    | The sources of 3.0 were first  | low      | The sources are the 1.2 RTL,   | make wide-same-sources   | sources equal to those |
|         | given as the 1.2 RTL with the  |          | the 2.0 patch, the patches of  | in CI, the sign-off's    | of 2.1, and the        |
|         | 2.0 patch. A patch of 2.1, had |          | 2.1 and those of 3.0, in that  | rtl check and make       | netlist of 2.1 byte    |
|         | there been one, would be left  |          | order. Neither release has a   | wide-equivalence-final   | for byte, 40,927 cells |
|         | out, and the 2.1 netlist       |          | patch.                         |                          | (run r19)              |
|         | placed first would not match   |          |                                |                          |                        |
|         | the level's RTL.               |          |                                |                          |                        |
+---------+--------------------------------+----------+--------------------------------+--------------------------+------------------------+

No RTL change was written, so no review of RTL changes took place, and
finding GR-1 holds because the RTL is that of 2.1. The work of 3.0 found
one fault that the review had not raised. On the first 3.0 layout a new M8
line at bank A1 left a step of 80 to 120 nm beside a VSS strap 0.07 um
away, which breaks rule M8.S.5, and the sign-off's drc sample found it. The
grid stage now refuses such steps (specification, section 18.5).
