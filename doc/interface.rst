Ports and registers
===================

This page gives what you see at the block's ports and in its registers. The formats and equations behind the values
are in the plan.

Ports
-----

Every input is registered at the block edge and every output comes from a register. Each port is driven by a
``sky130_fd_sc_hd__buf_2`` and loaded with 15 fF.

=====================  =====  ===  ======  =================  ====================================================
Port                   Width  Dir  Edge    Clock, budget      Meaning
=====================  =====  ===  ======  =================  ====================================================
``gate_valid``         1      in   west    core, 5.1 ns       a gate word is present
``gate_level``         6      in   west    core, 5.1 ns       level of each gate at the end of the step
``gate_edge``          6      in   west    core, 5.1 ns       the gate changed in the step
``gate_stamp``         42     in   west    core, 5.1 ns       edge time of gate g in bits 7g+6:7g, 1/128 step
``plant_angle``        16     in   west    core, 6.4 ns       electrical angle, 2π / 65536
``plant_speed``        24     in   west    core, 6.4 ns       electrical speed, signed, 2^-6 rad/s
``plant_vdc``          16     in   west    core, 6.4 ns       DC-link voltage, 2^-6 V
``phase_valid``        1      out  east    core, 5.8 ns       one cycle per switch step
``phase_current``      48     out  east    core, 5.8 ns       a, b, c from bit 0, signed, 2^-6 A
``phase_voltage``      48     out  east    core, 5.8 ns       a, b, c from bit 0, signed, 2^-5 V
``torque_valid``       1      out  east    core, 6.4 ns       one cycle per machine step
``torque_value``       16     out  east    core, 6.4 ns       signed, 2^-6 N·m
``host_clk``           1      in   north                      host clock, 25 MHz
``host_rst_n``         1      in   north   async              host domain reset, active low
``reg_req``            1      in   north   host, 16 ns        request level
``reg_write``          1      in   north   host, 16 ns        1 for a write
``reg_addr``           12     in   north   host, 16 ns        word address
``reg_wdata``          32     in   north   host, 16 ns        write data
``reg_ack``            1      out  north   host, 16 ns        acknowledge level
``reg_rdata``          32     out  north   host, 16 ns        read data, valid while ``reg_ack`` is high
``core_clk``           1      in   south                      core clock, 78 MHz
``core_rst_n``         1      in   south   async              core domain reset, active low, sampled on ``core_clk``
``scan_mode``          1      in   south   static             test mode
``scan_en``            1      in   south   core and host      shift enable
``scan_in``            8      in   south   core, bit 7 host   chain inputs
``scan_out``           8      out  south   core, bit 7 host   chain outputs (low in the RTL)
=====================  =====  ===  ======  =================  ====================================================

Phase and torque outputs hold their values between valid cycles. After a core reset they are zero.

Register port
-------------

The port is a four-phase handshake on ``host_clk``. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. The block raises ``reg_ack`` with ``reg_rdata`` valid. You drop ``reg_req`` and the block then
drops ``reg_ack``. Hold the request fields stable from the rising edge of ``reg_req`` until ``reg_ack`` rises. A
transfer takes about ten host cycles, most of it in the two synchronizers.

You must hold ``reg_req`` low while ``host_rst_n`` is low. A request raised in the first host cycle after the reset
ends is carried out once, as soon as the core is ready. The core reset takes effect at the second ``core_clk`` edge
after ``core_rst_n`` falls. The block takes a request only while the core is out of reset, so a request made during a
core reset waits and is carried out once after it. A write that the core has taken before its reset takes effect is
issued to the memory or register, acknowledged once and never replayed. A read whose data the core has not captured
by then is carried out again after the reset, so it is acknowledged once, with its own data. Every acknowledged write
was carried out exactly once, and no access is carried out without a request.

Word addresses
--------------

=================  =================================  ===========================================
Address            Contents                           Access
=================  =================================  ===========================================
0x000 - 0x7FF      four flux map macros, 512 words    read and write while halted
0x800 - 0x8FF      sine table                         read and write while halted
0x900 - 0x9FF      conductance sets                   read and write while halted
0xA00 - 0xA14      registers below
other              none                               reads return 0, writes are ignored
=================  =================================  ===========================================

Unlisted addresses in 0xA00 - 0xA14 behave as other addresses.

An access that the table allows only while halted is refused at any other time: a write changes nothing, a read
returns 0, the access is acknowledged, and ``FLAGS.refused`` is set. The engine counts as halted only while
``STATUS.halted`` is 1.

Registers
---------

Fields are right-aligned. Signed values are sign-extended on read. Unused bits read 0. Every register is cleared by a
core reset.

=======  =================  ======  =========================================================================
Address  Name               Access  Fields
=======  =================  ======  =========================================================================
0xA00    ``CONTROL``        RW      bit 0 ``run``
0xA01    ``STATUS``         RO      bit 0 ``running``, bit 1 ``halted``, bit 2 ``held`` (running, with the
                                    switch steps held until the first commit since the core reset), bit 3
                                    ``settling`` (settle count nonzero)
0xA02    ``FLAGS``          RW1C    bit 0 ``refused``, bit 1 ``underrun``, bit 2 ``overrun``,
                                    bits 5:3 ``shoot_through`` of legs c, b, a (bit 3 is leg a), bit 6 ``reseed``
0xA03    ``SET_SELECT``     RW*     bits 4:0 active conductance set
0xA04    ``R_S``            RW*     bits 16:0 stator resistance, 2^-16 Ω
0xA05    ``K_W``            RW*     bits 16:0 speed factor, ``round(T * 2^40 / 1.5)``, 75,177 at
                                    T = 102.56 ns
0xA06    ``K_TQ``           RW*     bits 16:0 torque factor, ``round(P * T * 2^36)`` for P pole pairs
0xA07    ``PSI_D0``         RW*     bits 23:0 map origin on the d axis, signed
0xA08    ``PSI_Q0``         RW*     bits 23:0 map origin on the q axis, signed
0xA09    ``GRID_SHIFT``     RW*     bits 3:0 map grid spacing, ``2^(GRID_SHIFT + 8)`` flux LSBs
0xA10    ``SWITCH_COUNT``   RO      live switch steps since the core reset, wraps at 2^32
0xA11    ``MACHINE_COUNT``  RO      machine steps since the core reset, wraps at 2^32
0xA12    ``PSI_D``          RO      bits 23:0 scaled flux ``psi_d``, signed
0xA13    ``PSI_Q``          RO      bits 23:0 scaled flux ``psi_q``, signed
0xA14    ``SETTLE``         RO      bits 3:0 settle count
=======  =================  ======  =========================================================================

RW* registers can be read at any time and written only while halted. A write at any other time is refused. Writes
to RO registers are ignored and set no flag. ``STATUS.running`` is 1 from the edge at which
the core sees ``run`` set until the halt takes effect, and ``STATUS.halted`` is its complement.

Where requests meet
-------------------

=========================================================  =========================================================
Case                                                       Outcome
=========================================================  =========================================================
host access to a memory while the engine runs              refused, so the engine's reads never meet a host access
host write to ``CONTROL.run`` in the middle of a step      takes effect at the next edge where a machine step and a
                                                           switch step end together
``run`` written to 1 before a pending halt takes effect    the halt is cancelled and the run goes on unbroken
host write to ``FLAGS`` in the cycle a unit sets a flag    the flag stays set
host read of a counter or of ``PSI_D`` while running       returns the value at the core cycle of the access
no gate word in a step's window (underrun)                 previous levels, no edges, ``FLAGS.underrun``
two or more gate words in one window (overrun)             the last word serves, ``FLAGS.overrun``
upper and lower gate of a leg on together (shoot-through)  the overlap counts as dead time, ``FLAGS.shoot_through``
gate words while halted or while switch steps are held     ignored
request during a core reset                                waits, then carried out once
core reset while the core carries out a request            a write completes and is acknowledged once, a read is
                                                           acknowledged once with its own data
host reset while the core carries out a request            the access completes or never starts, never in part
=========================================================  =========================================================

Gate word timing
----------------

A switch step's first cycle begins at edge ``c0``, and its outputs are registered at edge ``c0 + 10``, so
``phase_valid`` is high in the cycle after that edge. A gate word taken at edge ``t`` serves the step with
``c0 - 10 <= t <= c0 - 3``. A word that you drive in the cycle after the ``phase_valid`` cycle of step ``s`` is taken
at edge ``c0 + 12``, inside the window of step ``s + 2``.
