Integration notes
=================

``avesta_engine`` is one axis engine of the drive emulator chip, hardened flat on sky130hd with six SRAM macros. It
takes gate events and plant state on its west edge, drives phase currents, voltages and torque from its east edge,
and is loaded by a host through a register port on its north edge, on a host clock of its own. Every input is
registered at the block edge and every output comes from a register. The ports and registers are specified in
Ports and registers, and the design in AVESTA-HIL axis engine.

Hand-off views
--------------

``make handoff`` writes the views below from the final, filled database into ``build/flow/handoff``, with their
checksums in ``SHA256SUMS``.

=======================================  ==========================================================================
File                                     Contents
=======================================  ==========================================================================
``avesta_engine.gds``                    layout as signed off, with fill cells and the SRAM layouts
``avesta_engine.lef``                    abstract with pins, obstructions and supply pins
``avesta_engine.v``                      netlist without fill, decap and tap cells
``avesta_engine_power.v``                netlist of every cell with its supply connections
``avesta_engine_ss_100C_1v60_aged.lib``  timing model at the aged slow corner
``avesta_engine_tt_025C_1v80.lib``       timing model at the typical corner
``avesta_engine_ff_n40C_1v95.lib``       timing model at the fast corner
``avesta_engine_<corner>.spef``          parasitics of the routed block at each of the three corners
``avesta_engine_func.sdc``               constraints of the functional mode
``avesta_engine_shift.sdc``              constraints of the scan shift mode
=======================================  ==========================================================================

The target checks its views before it finishes. The abstract must leave every signal pin clear and cover met1 to
met5 elsewhere, each model must have its arcs and the abstract's pins, and each SDC must time the hand-off netlist
on the slow parasitics exactly as the sign-off constraints time the final database.

To time the netlist flat you need the kit's cell views and the SRAM views. Sign-off reads the SRAM Liberty without
its 0.04 ns slew limit on the address and mask pins, which no kit driver meets at the slow corner, and holds those
pins to the SDC's 1.0 ns limit instead. The flow makes these copies in ``build/flow/views``.

Outline
-------

The block is a rectangle of 2417.30 x 1933.92 um with its origin at the south-west corner. The core, which holds every
cell and macro, runs from (10.12, 10.88) to (2407.18, 1923.04) um, so it is inset by 10.12 um on the west and east
and by 10.88 um on the south and north.

Nothing of yours may route over the block. Its signals use met1 to met5 and its supply straps met4 and met5, so the
abstract obstructs li1 and met1 to met5 over the whole block. The only openings are a notch around each signal pin on
its own layer, the pin's size plus the layer's spacing, open to the block edge. You must reach each pin from outside
the block on its own layer (met3 on the west and east edges, met2 on the north and south edges).

Pins
----

The spans below run along the edge from the first pin of each group to its last, measured from the south-west corner,
as the floorplan of the present RTL places them. The exact pin shapes are in the abstract.
Delays are those of the SDC and sign-off. They are measured from the clock edge as it reaches the block's registers,
at the mean arrival over them, so an input delay is how late your data may arrive at the pin, and an output delay is
how much of the period your side takes from the pin, setup included. Every minimum is 0 ns, so your inputs may change
at that edge and the block's outputs do not change before it. Sign-off drives every input with
``sky130_fd_sc_hd__buf_2`` and loads every output with 15 fF, and the models' arcs let you time other drivers and
loads.

=====  ====================================================  =====  ====================  ==========  ============
Edge   Ports                                                 Layer  Span (um)             Clock       Delay (ns)
=====  ====================================================  =====  ====================  ==========  ============
west   ``gate_valid``, ``gate_level``, ``gate_edge``,         met3   892.35 to 966.09      core_clk    input 5.1
       ``gate_stamp`` (55)
west   ``plant_angle``, ``plant_speed``, ``plant_vdc`` (56)  met3   967.15 to 1042.25     core_clk    input 6.4
east   ``phase_valid``, ``phase_current``,                   met3   835.23 to 966.09      core_clk    output 5.8
       ``phase_voltage`` (97)
east   ``torque_valid``, ``torque_value`` (17)               met3   967.15 to 989.21      core_clk    output 6.4
north  ``reg_req``, ``reg_write``, ``reg_addr``,             met2   2077.98 to 2148.96    host_clk    input 16
       ``reg_wdata`` (46)
north  ``reg_ack``, ``reg_rdata`` (33)                       met2   2077.06 to 2117.68    host_clk    output 16
north  ``host_clk``                                          met2   2149.81 (center)      clock
north  ``host_rst_n``                                        met2   2076.21 (center)      reset
south  ``core_clk``                                          met2   1094.57 (center)      clock
south  ``core_rst_n``                                        met2   339.25 (center)       reset
south  ``scan_mode``, ``scan_en``, ``scan_in`` (10)          met2   10.74 to 341.16       see Scan    see Scan
south  ``scan_out`` (8)                                      met2   1847.98 to 1854.56    see Scan    see Scan
=====  ====================================================  =====  ====================  ==========  ============

``core_clk`` is a 0.28 x 2.0 um pin in the channel between the two inductance-map macros, where the root clock buffer
stands beside it. ``scan_out`` leaves through the channel between the odd inductance-map macro and the conductance
sets.

To meet these delays with the timing model, bring the clock to the block's clock pins early by the model's clock
tree path, so that the block's registers see the same edge as the registers they talk to.

Clocks and resets
-----------------

============  =================  ========================================================================
Clock         Period             Logic
============  =================  ========================================================================
``core_clk``  12.82 ns (78 MHz)  everything except the host front end
``host_clk``  40 ns (25 MHz)     the host front end of the register port, asynchronous to ``core_clk``
============  =================  ========================================================================

Both clocks carry 0.38 ns of setup and 0.05 ns of hold uncertainty, and their slew at the pin may be at most 0.5 ns.
The block's clock tree targets 0.6 ns of skew and at most 3.5 ns of insertion delay, and the models' clock tree paths
give the insertion delay of the routed block.

Each reset is active low, and you may drive it from any clock or none. The host reset is asserted asynchronously and
released through a two-stage synchronizer on ``host_clk``. The core reset is sampled by a two-stage synchronizer on
``core_clk``, so it takes effect at the second ``core_clk`` edge after ``core_rst_n`` falls and ends at the second edge
after it rises. The clocks must run during a reset.

==============  ======================================  ============================================================
Reset           Minimum length                          Effect alone
==============  ======================================  ============================================================
``core_rst_n``  4 ``core_clk`` cycles (51.3 ns)         Clears every core register, so the engine halts. The SRAM
                                                        contents stay. A write that the core has already taken
                                                        completes and is acknowledged once, and a request that it
                                                        has not taken is carried out once afterwards.
``host_rst_n``  4 ``host_clk`` cycles (160 ns)          Clears the host front end and ``reg_ack``. The engine
                                                        keeps running.
==============  ======================================  ============================================================

You must hold ``reg_req`` low while ``host_rst_n`` is low.

Operation
---------

The engine is either halted or running. It is halted after a core reset, and only while it is halted does the
host have access to the memories and the machine constants.

=======  ===================================================  =====================================================
Mode     Entered by                                           Behaviour
=======  ===================================================  =====================================================
halted   a core reset, or ``CONTROL.run`` written to 0 and    Unit clocks are stopped, gate words ignored and the
         ``STATUS.halted`` read back as 1                     phase and torque outputs held. The memories and RW*
                                                              registers are open to the host.
running  ``CONTROL.run`` written to 1                         A switch step every 8 core cycles with
                                                              ``phase_valid`` and a machine step every 36 cycles
                                                              at two lanes with ``torque_valid``. Memory accesses
                                                              are refused.
=======  ===================================================  =====================================================

The host loads the block as follows:

#. With the engine halted, write the flux maps (0x000 to 0x7FF), the sine table (0x800 to 0x8FF) and the
   conductance sets (0x900 to 0x9FF) through the register port, one 32-bit word a request.
#. Write the machine constants ``SET_SELECT``, ``R_S``, ``K_W``, ``K_TQ``, ``PSI_D0``, ``PSI_Q0`` and
   ``GRID_SHIFT`` (0xA03 to 0xA09).
#. Write ``CONTROL.run`` to 1. After a core reset the engine holds its switch steps (``STATUS.held``) until its first
   companion set is committed, and then takes one gate word a switch step.
#. To change a memory or a constant, write ``CONTROL.run`` to 0, wait until ``STATUS.halted`` reads 1 (at most 72
   core cycles after the write takes effect), write, and run again.

A memory access while the engine runs is refused: a write changes nothing, a read returns 0, the request is
acknowledged and ``FLAGS.refused`` is set. The formats of the memories and registers are in Ports and registers.

The conductance maps may hold any ``G_d`` and ``G_q``. The phase network carries them in full: up to a ratio of 2.75
between the axes in its star of phase conductances, and beyond that ratio the rest of the stronger axis as a current
injected into the phases once a machine step, from that step's flux change. The part of that current below the LSB
of a phase current goes into the current's fraction, so the phase currents of such a machine keep to its flux state
however long it runs, also with no resistance in the phases.

The leg resistances of a conductance set and the stator resistance ``R_S`` act at their own values in both the phase
currents and the flux state, however small they are. Each phase current keeps a fraction of 2^-34 A below its LSB and
the flux one of 2^-24 V·T, so a steady winding voltage of one voltage LSB (2^-10 V) or more, such as the resistive drop
of a machine shorted by the zero vector, moves both at its own rate.

Scan
----

Every flop is a scan flop, on one of eight chains, and no chain crosses a clock domain. The chain lengths follow the
netlist and are reported by the scan stitching stage of the release run.

==========  ============  ==================  ===================
Chains      Clock         Input               Output
==========  ============  ==================  ===================
0 to 6      ``core_clk``  ``scan_in[6:0]``    ``scan_out[6:0]``
7           ``host_clk``  ``scan_in[7]``      ``scan_out[7]``
==========  ============  ==================  ===================

==============================  ============================================================================
Signal                          Scan shift mode
==============================  ============================================================================
``scan_mode``                   high for the whole test, which bypasses the reset synchronizers
``scan_en``                     high to shift, which also opens every clock gate, and low to capture
``core_clk``, ``host_clk``      40 ns each, in phase from one tester source
``core_rst_n``, ``host_rst_n``  held high
scan ports                      4.0 ns input and output delay on their chain's clock, ``scan_en`` on both
                                clocks
==============================  ============================================================================

In functional use you must tie ``scan_mode`` and ``scan_en`` low. The functional SDC holds them at 0 and still times
the scan ports at 4.0 ns on their chain's clock.

Power
-----

The block has one supply, ``VPWR``, and one ground, ``VGND``. Its grid has three layers.

=====  ==================================================  ======================================================
Layer  Shapes                                              Connection
=====  ==================================================  ======================================================
met1   0.48 um rails along every cell row                  vias to met4
met4   1.6 um straps running north to south, 27.14 um      vias to met1 and met5, and the SRAMs' own met4 rings
       pitch
met5   1.6 um straps running west to east, 27.2 um pitch,  the supply pins, reaching the west and east edges
       ``VGND`` at y = 24.48 + 27.2 k um and ``VPWR`` at
       y = 38.08 + 27.2 k um
=====  ==================================================  ======================================================

The block's ``VPWR`` and ``VGND`` pins are 1.6 um squares on met5 at the west and east end of each strap, and the
block has no supply pin elsewhere. You must feed every met5 strap at both its west and its east end, at those pins,
because sign-off computes the block's IR drop with a source at each of them and none elsewhere. Your grid's drop up to
the strap ends adds to the block's own, so the two together must stay within the chip's limit.

===========================================  =============================================  =====================
Figure                                       Conditions                                     Limit
===========================================  =============================================  =====================
static IR drop inside the block, each rail   fed at the met5 pins, workload activity while  2% of the supply
                                             the engine runs, 5 mW for each active SRAM
standard-cell power at full load             sustained workload, typical corner, routed
                                             parasitics
standard-cell power halted, clocks running   same                                           15% of full load
===========================================  =============================================  =====================

Fed so in run Z (the layout of the present RTL), at the typical corner over the workload's running window (831.5 to
985.9 us of the bench run), the block draws 93.54 mW, 41.74 mW of it in the SRAMs at their stated power, and its
static drop is 0.235% on ``VPWR`` (4.23 mV) and 0.227% on ``VGND`` (4.09 mV). Both worst points lie at the switch
solver's clock branches near the middle of the die, about 1,200 um from either end of their straps. The SRAMs' power
and views are typical only, so these figures are estimates.

Measured figures are in the README's table of targets, with the run that made them.

Timing models
-------------

Each model describes the functional mode from the routed database and its own extraction, written in a session of
its own so that no corner borrows another's delays. The cell and SRAM delay tables are scaled by the grade's late
derates for the maximum view and by its early derates for the minimum view, as sign-off derates them. So
clock-to-output arcs take late delays, and setup and hold arcs take late data against early clocks or the reverse.

=======================================  ===========================  ==========  ===========  ==============
Model                                    Cells, RC                    Cell late   Cell early   SRAM late
                                                                                               and early
=======================================  ===========================  ==========  ===========  ==============
``avesta_engine_ss_100C_1v60_aged.lib``  ss, 1.60 V, 100 C, max RC    1.113       0.95         1.166, 0.90
``avesta_engine_tt_025C_1v80.lib``       tt, 1.80 V, 25 C, nominal    1.05        0.95         1.10, 0.90
``avesta_engine_ff_n40C_1v95.lib``       ff, 1.95 V, -40 C, min RC    1.05        0.95         1.10, 0.90
=======================================  ===========================  ==========  ===========  ==============

The slow corner's 1.113 is 5% of variation times 6% of aging over fifteen years. Every model limits transitions to
1.0 ns on data pins and 0.5 ns on clock pins. Each input has scalar setup and hold arcs to its clock, each output a
clock-to-output arc indexed by load, and each clock pin its earliest and latest path to the registers
(``min_clock_tree_path``, ``max_clock_tree_path``). ``VPWR`` and ``VGND`` are supply pins.

The models leave out the following:

- The grade's net derates (1.05 late, 0.95 early) on the block's own wires.
- The driver and slew at each input. Checks are computed for an ideal edge at the pin, so a slow edge from your
  driver adds a little to the setup arcs.
- Scan shift. ``scan_mode`` and ``scan_en`` are held low, so they have no arcs. Use the netlist with the shift SDC
  for that mode.
- Hold arcs on the resets, because sign-off checks no hold on them. Their setup arcs bound only the release of
  ``host_rst_n`` and the sampling of ``core_rst_n``.
- Paths between registers inside the block, and between the two clocks, which sign-off covers.

Constraints
-----------

The hand-off SDC of each mode is ``constraints/func.sdc`` or ``constraints/shift.sdc`` as sign-off reads them on the
final database, written out by the timer. It holds the same clocks, uncertainties, exceptions, case settings,
drivers, loads and transition limits. It differs in three ways. It sources nothing. The grade's derates are written
out at the aged slow corner's values. Each port delay is a plain number against the clock pin of one register, the
one nearest the mean clock arrival, which is how the sign-off constraints express a budget against the mean. That
register is in the hand-off netlist, so you can use the SDC with the netlist and a SPEF, and it then times as
sign-off does.

At the typical and fast corners sign-off sets the late cell derate to 1.05 and the SRAM late derate to 1.10, so you
must replace those lines when you time there. The flow also times recovery and removal on the resets and the clock
gates' setup and hold. These are timer settings rather than SDC commands, so you must enable them in your timer.

Estimates
---------

The SRAMs come with a typical Liberty view only. Sign-off and the models use it at every corner, with the SRAM
derates above. Everything that rests on it is an estimate:

- timing into and out of every SRAM, that is the half-cycle read into the capture register beside each macro and
  the setup and hold of its address, data and control pins,
- the SRAMs' share of the clock tree's load at their clock pins,
- the SRAM power that the power run reports beside the standard-cell power, and the 5 mW of each active SRAM that
  the IR-drop analysis assumes.

No data arc of the models passes through an SRAM, because every port is registered in standard cells.
