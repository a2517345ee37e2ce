..
   ======================================================================
   integration.rst
   Falcon-FOE notes for chip integration
   ======================================================================

============================
Falcon-FOE integration notes
============================

--------
1. Block
--------

Falcon-FOE is one flat hard macro on ASAP7 that sits between the equalizer
and carrier recovery of the DSP. Its outline is a 3:2 rectangle, a core of
156.06 um by 104.22 um inside a margin of 2.16 um (a die of 160.38 um by
108.54 um), frozen at RTL freeze. The LEF gives the frozen size. The block routes signals on M1 to M7
and carries its supply mesh on M8 and M9. Chip signals do not cross it.
Ports, registers and bus behaviour are specified in the interface
specification.

---------
2. Clocks
---------

The block has the two clocks listed below.

==============  ========  ==================  ===========  ==============  =====
Pin             Edge      Functional period   Shift mode   Insertion       Skew
==============  ========  ==================  ===========  ==============  =====
``core_clk``    south     0.941176 ns         10 ns        at most 350 ps  80 ps
``axi_aclk``    north     1.882353 ns         10 ns        at most 420 ps  80 ps
==============  ========  ==================  ===========  ==============  =====

``axi_aclk`` is ``core_clk`` divided by two outside the block. Its rising
edges must reach the pin together with every second rising edge of
``core_clk``, because the block times the paths between the two clocks as
synchronous paths with both clocks starting at time zero. The ``axi_aclk``
tree inside the block is balanced to the mean arrival of the ``core_clk``
tree at the crossing registers. The Liberty views cannot describe these
internal paths, so a difference between the two pin arrivals must stay
within the crossing margin recorded in runs/ from the routed timing (to be
measured). The uncertainty in the block's timing is 28 ps for setup and 8 ps
for hold.

---------
3. Resets
---------

``core_rst_n`` and ``axi_aresetn`` are active low and may come from
asynchronous sources. Each is synchronized inside on its own clock.
``core_rst_n`` must stay low across at least one rising edge of
``core_clk``. ``axi_aresetn`` takes effect at once, however short the pulse,
and its path to the VALID and READY outputs is bounded so that they are low
at the next edge of the master. Either domain may be reset alone, and the
order of release is free. ``test_mode`` must be 0 in functional operation,
because it holds both internal resets inactive.

After reset the engine stays idle until CONTROL.ENABLE is set. The replica
sequences are written through the replica window while ENABLE is 0, then the
configuration, and then ENABLE.

---------------
4. Port budgets
---------------

Each budget below counts from the mean arrival of its clock at the block's
registers, which is the arrival at the clock pin plus the insertion delay of
the block. The Liberty views include that insertion delay in their arcs. A
neighbour timed without the views should balance its own registers to the
same mean arrival.

================================  ============  ===============================  =====
Ports                             Clock         Budget                           Load
================================  ============  ===============================  =====
``sym_valid``, ``sym_start``,     ``core_clk``  data at the pins 0 to 380 ps
``sym_data``                                    after the edge
``est_valid``, ``est_lock``,      ``core_clk``  outside path up to 470 ps,       10 fF
``est_offset``                                  0 ps hold
``s_axi_*`` inputs                ``axi_clk``   data at the pins 0 to 850 ps
                                                after the edge
``s_axi_*`` outputs, ``irq``      ``axi_clk``   outside path up to 850 ps,       5 fF
                                                0 ps hold
================================  ============  ===============================  =====

Each input is timed with a ``BUFx4_ASAP7_75t_L`` driving it. The equalizer
abuts the west edge, and carrier recovery lies farther away beyond the east
edge, which is why the estimate has the larger budget.

------------
5. Pin edges
------------

The pins lie on the edges listed below, on M4 on the west and east edges and
on M5 on the north and south edges.

=====  =====================================================================  ====
Edge   Ports                                                                  Pins
=====  =====================================================================  ====
West   ``sym_valid``, ``sym_start``, ``sym_data[191:0]``                      194
East   ``est_valid``, ``est_lock``, ``est_offset[23:0]``                      26
North  ``s_axi_*``, ``irq``, ``axi_aclk``, ``axi_aresetn``                    115
South  ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,              36
       ``scan_in[15:0]``, ``scan_out[15:0]``
=====  =====================================================================  ====

--------
6. Power
--------

The block has one supply, VDD and VSS, at the library voltage of each corner
(0.63 V at SS, 0.70 V at TT, 0.77 V at FF). Its supply pins are the M9
straps of a mesh on M8 and M9, which via stacks join to the M1 and M2 rails
and to the M4 supply pins of the SRAMs. The chip grid connects to these M9
straps, which are 1.6 um wide with a VDD and a VSS strap in every 10.8 um.

The static drop inside the block is held within 2.5% of the supply on each
rail, measured from its M9 pins, with each SRAM taken at 2.5 mW as if it
were accessed every cycle. The drop of the chip grid and package up to those
pins adds to it and must be budgeted at chip level so that the sum meets the
chip limit. The power and IR reports of the sign-off run give the block's
current and drop (to be measured).

-------
7. Scan
-------

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The
16 chains are balanced within each clock domain, and the AXI-domain flops
take the highest-numbered chains so that no chain changes clock. In shift
mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
``scan_en`` drives the test enable of all clock gates. The chain lengths are
recorded with the scan insertion run (to be measured).

-----------------
8. Hand-off views
-----------------

``make views`` builds the views below in ``build/falcon_foe/views/`` from the routed
database, running the flow first where it has not run. They are build
products and are not kept in the repository.

=========================  ================================  ================================
View                       File                              Corner or mode
=========================  ================================  ================================
Layout                     ``../final.gds`` (``make gds``)
Abstract                   ``falcon_foe.lef``
Timing model, slow         ``falcon_foe_SS.lib``             SS, 0.63 V, 100 C
Timing model, fast         ``falcon_foe_FF.lib``             FF, 0.77 V, 0 C
Netlist                    ``falcon_foe.v``                  routed, with scan
Parasitics, slow           ``falcon_foe_SS.spef``            SS
Parasitics, fast           ``falcon_foe_FF.spef``            FF
Constraints                ``falcon_foe_func.sdc``           ``func``
Constraints                ``falcon_foe_shift.sdc``          ``shift``
=========================  ================================  ================================

Each Liberty view is written with one corner loaded and from constraints
without driving cells, so that the chip's own drivers are timed against it.
The SRAM views of the kit are typical only and are derated by 10% at
sign-off, and figures that rest on them are estimates. ``make signoff``
rebuilds the block from a clean checkout and gives the power and IR reports.
